# ============================================================================
# floorplan.tcl : macro tiers, channels and keep-outs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [pse_microns [$core xMin]]
set core_y0 [pse_microns [$core yMin]]
set core_x1 [pse_microns [$core xMax]]
set core_y1 [pse_microns [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros [pse_macros]

proc pse_width {inst} {
    return [pse_microns [[$inst getMaster] getWidth]]
}

proc pse_height {inst} {
    return [pse_microns [[$inst getMaster] getHeight]]
}

# ----------------------------------------------------------------------------
# Tiers
# ----------------------------------------------------------------------------

# South tier on the south edge, bank 1 above it, bank 0 above that, each
# separated by a channel. The port band takes what is left under the north
# pins.
set tier_height [pse_height [dict get $macros bank0_data0]]
set south_y     $core_y0
set bank1_y     [expr {$south_y + $tier_height + $::pse_tier_gap}]
set bank0_y     [expr {$bank1_y + $tier_height + $::pse_tier_gap}]
set port_band   [expr {$core_y1 - $bank0_y - $tier_height}]
if {$port_band < 40.0} {
    error "floorplan: port band of [format %.1f $port_band] um is too short"
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# A bank row holds four data macros, the check macro, the map and three
# channels: one inside each data pair and the map channel. The width left by
# the macros is shared by the logic each channel holds, from the per-bit count.
set data_width  [pse_width [dict get $macros bank0_data0]]
set check_width [pse_width [dict get $macros bank0_check]]
set map_width   [pse_width [dict get $macros map]]
set free_width  [expr {$core_width - 4 * $data_width - $check_width - $map_width}]

set pair_bits [dict get $::pse_channel_bits pair]
set map_bits  [dict get $::pse_channel_bits map]
set pair_width [expr {$free_width * $pair_bits / (2.0 * $pair_bits + $map_bits)}]
set map_channel [expr {$free_width - 2 * $pair_width}]

# Narrowest channel at the density limit
set pair_need [expr {$pair_bits * $::pse_area_per_bit / ($tier_height * $::pse_channel_density)}]
set map_need  [expr {$map_bits * $::pse_area_per_bit / ($tier_height * $::pse_channel_density)}]
puts [format "floorplan: pair channel %.1f um (needs %.1f), map channel %.1f um (needs %.1f), port band %.1f um" \
    $pair_width $pair_need $map_channel $map_need $port_band]
if {$pair_width < $pair_need || $map_channel < $map_need} {
    error "floorplan: channels narrower than the per-bit count needs"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pins of every macro are on its west edge, so MY faces them east. Each data
# pair faces its channel, the check macro faces the map channel and the map
# faces west into it.
proc pse_place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

foreach bank {0 1} {
    set y [set bank${bank}_y]
    set x $core_x0
    foreach pair {0 1} {
        pse_place [dict get $macros bank${bank}_data[expr {2 * $pair}]] $x $y MY
        set x [expr {$x + $data_width + $pair_width}]
        pse_place [dict get $macros bank${bank}_data[expr {2 * $pair + 1}]] $x $y R0
        set x [expr {$x + $data_width}]
    }
    set check_height [pse_height [dict get $macros bank${bank}_check]]
    pse_place [dict get $macros bank${bank}_check] $x [expr {$y + ($tier_height - $check_height) / 2}] MY
}

# The map stands on the east edge, its top level with bank 0's.
set map_y [expr {$bank0_y + $tier_height - [pse_height [dict get $macros map]]}]
pse_place [dict get $macros map] [expr {$core_x1 - $map_width}] $map_y R0

# Membership pair on the south tier's east side, facing a shared channel as
# wide as a data pair's. The register file and crossings keep the west side
# next to the APB pins.
set member1_x [expr {$core_x1 - $data_width}]
set member0_x [expr {$member1_x - $pair_width - $data_width}]
pse_place [dict get $macros member0] $member0_x $south_y MY
pse_place [dict get $macros member1] $member1_x $south_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A halo on every macro keeps cells off its edges, and the tapcell step cuts
# the rows under it (MACRO_ROWS_HALO_X/Y).
set halo [pse_dbu $::pse_macro_halo]
dict for {role inst} $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [file join $::env(REPORTS_DIR) floorplan_macros.txt] w]
puts $report [format "core %.2f x %.2f um, port band %.1f um" $core_width $core_height $port_band]
puts $report [format "pair channel %.2f um, map channel %.2f um, member channel %.2f um" \
    $pair_width $map_channel $pair_width]
dict for {role inst} $macros {
    lassign [pse_box $inst] x0 y0 x1 y1
    puts $report [format "%-13s %-30s %-16s %-3s %8.2f %8.2f %8.2f %8.2f" $role [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}
close $report
