# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
# Usage: CHECK_SYNTH_STAT=FILE CHECK_ODB=FILE openroad -exit scripts/check_floorplan.tcl
# Routing settings come from MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# MIN_CLK_ROUTING_LAYER and MAX_CLK_ROUTING_LAYER. Run from the project root.

source flow/setup.tcl

set synth_report $::env(CHECK_SYNTH_STAT)
set placed_odb   $::env(CHECK_ODB)

set target_utilization 52.0
set utilization_margin 1.5
set target_aspect      2.0
set chain_count        32

set failures 0
proc fail {message} {
    incr ::failures
    puts "check_floorplan: FAIL $message"
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}

foreach path [list $synth_report $placed_odb] {
    if {$path eq "" || ![file exists $path]} {
        puts "check_floorplan: FAIL '$path' is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

# Cells and macros as synthesis counted them (Liberty areas)
set handle [open $synth_report]
set text [read $handle]
close $handle
if {![regexp {Chip area for top module '\\pse': ([0-9.]+)} $text -> synth_area]} {
    puts "check_floorplan: FAIL no top area in $synth_report"
    exit 1
}

read_db $placed_odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  [pse_microns [$core dx]]
set core_height [pse_microns [$core dy]]
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "utilization at floorplan %.1f %%, not %.0f %%" $utilization $target_utilization]
} else {
    pass [format "utilization at floorplan %.1f %% (synthesized cells and macros over core)" $utilization]
}

set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $target_aspect) > 0.02} {
    fail [format "core aspect %.3f, not %.1f" $aspect $target_aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_count 0
set failures_before $failures
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is placed in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "$name has no keep-out"
    } elseif {[pse_microns [$halo xMin]] < $::pse_macro_halo - 1e-6} {
        fail "$name keep-out [pse_microns [$halo xMin]] um"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is outside the core"
    }
}
if {$macro_count != 13} {
    fail "$macro_count macros, not 13"
} elseif {$failures == $failures_before} {
    pass "13 macros in R0 or MY, fixed, inside the core, with keep-outs"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pse_pin_box {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return {}
    }
    set box [lindex [$pin getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pse_check_edge {groups edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set previous ""
    set count 0
    set errors 0
    foreach group $groups {
        foreach bterm [pse_port_bits $group] {
            set shape [pse_pin_box $bterm]
            if {![llength $shape]} {
                fail "[$bterm getName] has no pin"
                incr errors
                continue
            }
            lassign $shape layer x0 y0 x1 y1
            set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
            if {$edge eq "north"} {
                set on_edge [expr {$y1 == [$die yMax]}]
                set position [expr {($x0 + $x1) / 2}]
                set in_order [expr {$previous eq "" || $position > $previous}]
                set wanted VERTICAL
            } else {
                set on_edge [expr {$x0 == [$die xMin]}]
                set position [expr {($y0 + $y1) / 2}]
                set in_order [expr {$previous eq "" || $position < $previous}]
                set wanted HORIZONTAL
            }
            if {!$on_edge} {
                fail "[$bterm getName] is not on the $edge edge"
                incr errors
            } elseif {!$in_order} {
                fail "[$bterm getName] is out of order on the $edge edge"
                incr errors
            } elseif {$direction ne $wanted} {
                fail "[$bterm getName] is on $layer, which is not [string tolower $wanted]"
                incr errors
            }
            set previous $position
            incr count
        }
    }
    if {!$errors} {
        pass "$count pins on the $edge edge in order"
    }
    return $count
}

set placed [expr {[pse_check_edge $::pse_north_pins north] + [pse_check_edge $::pse_west_pins west]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    fail "$placed of $signal_ports signal ports are checked for a side"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs reached from a net, through the buffers and inverters that
# placement added
proc pse_scan_next {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            lappend next $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next {*}[pse_scan_next [$output getNet]]
            }
        }
    }
    return $next
}

# Whether a net reaches the port, through buffers and inverters
proc pse_reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [pse_reaches_port [$output getNet] $name]} {
                return 1
            }
        }
    }
    return 0
}

set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            fail "chain $chain is open after $length flops"
            break
        }
        set next [pse_scan_next $net]
        if {![llength $next] && [pse_reaches_port $net "scan_out\[$chain\]"]} {
            break
        }
        if {[llength $next] != 1} {
            fail "chain $chain has [llength $next] scan inputs on net [$net getName]"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            fail "chain $chain reaches [$inst getName] twice"
            break
        }
        dict set seen [$inst getName] 1
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {$last ne "" && [regexp {_sync\.stage1(\[[0-9]+\])?_reg$} [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    lappend lengths $length
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
if {$longest - $shortest > 1} {
    fail "chains from $shortest to $longest flops"
} elseif {$stitched != $scan_flops || $scan_flops == 0} {
    fail "$stitched of $scan_flops scan flops are on chains"
} else {
    pass "$scan_flops scan flops in $chain_count chains of $shortest to $longest"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layers [dict create \
    MIN_ROUTING_LAYER     {M1 M2} \
    MAX_ROUTING_LAYER     {M7} \
    MIN_CLK_ROUTING_LAYER {M6} \
    MAX_CLK_ROUTING_LAYER {M7}]
dict for {name allowed} $layers {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    } elseif {$::env($name) ni $allowed} {
        fail "$name is $::env($name), not [join $allowed { or }]"
    }
}
pass "routing settings read: signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clocks [expr {[info exists ::env(MIN_CLK_ROUTING_LAYER)] ? $::env(MIN_CLK_ROUTING_LAYER) : {?}}]-[expr {[info exists ::env(MAX_CLK_ROUTING_LAYER)] ? $::env(MAX_CLK_ROUTING_LAYER) : {?}}]"

if {$failures} {
    puts "check_floorplan: $placed_odb failed $failures checks"
    exit 1
}
puts "check_floorplan: $placed_odb passed"
