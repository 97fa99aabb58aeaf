# ============================================================================
# cell_classes.tcl : cell counts and area by class and unit
# ============================================================================
#
# Usage: CHECK_ODB=FILE [CHECK_REPORT=FILE] openroad -exit scripts/cell_classes.tcl

proc fail {message} {
    puts "cell_classes: FAIL $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "database '[expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {}}]' is missing"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_ODB) holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Report order. The last four carry no logic and are left out of the placed
# count, as the flow's own summary leaves them out.
set classes {
    scan_flop other_sequential clock_gate gate_clone lockup_latch logic tie_cell
    port_buffer repair_buffer repair_inverter hold_buffer input_delay tree_cell
    tap_cell filler decap macro
}
set physical {tap_cell filler decap macro}

# Kit cell families without their drive suffix
set combinational_families {
    A2O1A1I A2O1A1O1I AND2 AND3 AND4 AND5 AO21 AO211 AO22 AO221 AO222 AO31
    AO32 AO322 AO33 AO331 AO332 AO333 AOI21 AOI211 AOI22 AOI221 AOI222 AOI31
    AOI311 AOI32 AOI321 AOI322 AOI33 AOI331 AOI332 AOI333 BUF CKINVDC FA HA
    HB1 HB2 HB3 HB4 INV MAJ MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5
    O2A1O1I OA21 OA211 OA22 OA221 OA222 OA31 OA33 OA331 OA332 OA333 OAI21
    OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331
    OAI332 OAI333 OR2 OR3 OR4 OR5 XNOR2 XOR2
}
set buffer_families   {BUF HB1 HB2 HB3 HB4}
set inverter_families {INV CKINVDC}

# Names that the flow's tools give to the cells they add. The resizer names
# a buffer by the repair that made it, and its hold repair and port buffering
# use hold, input and output. The tree builder uses clkbuf, clkload and
# delaybuf, and the clock gate split in flow/gates.tcl appends _clone_N. The
# clock structure of flow/cts_pre.tcl and its balance in flow/cts.tcl name
# their buffers clkleaf, clktap, clktier, clkbranch, clkhub, clktrunk, clkrep
# and clkpad, the ECO stage
# its clock twins clktwin and the delay buffers ahead of clock drivers of
# early port registers clkpad_port, and the input delays inpad (inpad_eco
# for the buffers that the ECO stage puts after an input delay cell). The
# clock trunk lift's transition repair (flow/clock_lift.tcl) names its
# buffers tranbuf_N.
set repair_names {place wire load_slew max_cap max_length fanout rebuffer split gain tranbuf_}
set repair_pattern "^([join $repair_names |])\[0-9\]+\$"
set hold_pattern   {^hold[0-9]+$}
set port_pattern   {^(input|output)[0-9]+$}
set tree_pattern   {^(clkbuf_|clkload[0-9]|delaybuf_|clk(leaf|tap|tier|branch|trunk)_|clkhub$|clkrep[0-9]|clktwin_[0-9]|clkpad_(region|leaf|port)_[0-9])}
set input_pattern  {^inpad_(eco)?[0-9]+$}
set clone_pattern  {_clone_[0-9]+$}
set lockup_pattern {^scan_lockup_[0-9]+$}

proc family {master_name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
    regsub {x[0-9p]+[A-Za-z0-9]*$} $base {} base
    return $base
}

proc classify {inst} {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set name [$inst getName]
    set family [family $master_name]

    if {[$master isBlock]} {
        return macro
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $master_name]} {
        return tap_cell
    }
    if {$type eq "CORE_SPACER" && $family eq "FILLER"} {
        return filler
    }
    if {$type eq "CORE_SPACER" && $family eq "DECAP"} {
        return decap
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return ""
    }
    if {$family in {TIEHI TIELO}} {
        return tie_cell
    }
    if {$family eq "ICG"} {
        return [expr {[regexp $::clone_pattern $name] ? "gate_clone" : "clock_gate"}]
    }
    if {$family in {SDFH SDFL}} {
        return scan_flop
    }
    if {$family in {DLL DHL} && [regexp $::lockup_pattern $name]} {
        return lockup_latch
    }
    if {$family in {DFFHQ DFFHQN DFFLQ DFFLQN DFFASRHQN DLL DHL}} {
        return other_sequential
    }
    if {$family ni $::combinational_families} {
        return ""
    }

    # A flow name on a cell that is not a buffer or inverter is not one of
    # the flow's additions and stays unclassified.
    set buffer   [expr {$family in $::buffer_families}]
    set inverter [expr {$family in $::inverter_families}]
    if {[regexp $::hold_pattern $name]} {
        return [expr {$buffer ? "hold_buffer" : ""}]
    }
    if {[regexp $::input_pattern $name]} {
        return [expr {$buffer ? "input_delay" : ""}]
    }
    if {[regexp $::port_pattern $name]} {
        return [expr {$buffer ? "port_buffer" : ""}]
    }
    # The setup repair's gate cloning copies a logic gate under a name of its own.
    if {[regexp {^clone[0-9]+$} $name]} {
        return logic
    }
    if {[regexp $::repair_pattern $name]} {
        return [expr {$buffer ? "repair_buffer" : ($inverter ? "repair_inverter" : "")}]
    }
    if {[regexp $::tree_pattern $name]} {
        return [expr {$buffer || $inverter ? "tree_cell" : ""}]
    }

    # Logic keeps the names that synthesis gave it, so a cell that some other
    # step added under a new name fails here rather than counting as logic.
    if {![regexp {^u_[a-z_0-9]+\.} $name] && ![regexp {^_[0-9]+_$} $name]} {
        return ""
    }
    return logic
}

proc unit_of {name} {
    return [expr {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit] ? $unit : "top"}]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts [dict create]
set areas  [dict create]
set unit_counts [dict create]
set unit_areas  [dict create]
set class_of [dict create]
set unclassified [dict create]
foreach inst [$block getInsts] {
    set class [classify $inst]
    set master [$inst getMaster]
    if {$class eq ""} {
        dict lappend unclassified [$master getName] [$inst getName]
        continue
    }
    dict set class_of $inst $class
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set unit [unit_of [$inst getName]]
    dict incr counts $class
    dict incr unit_counts "$unit $class"
    foreach {table key} [list areas $class unit_areas "$unit $class"] {
        dict set $table $key [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] + $area : $area}]
    }
}

if {[dict size $unclassified]} {
    dict for {master_name names} $unclassified {
        puts [format "cell_classes: %-28s %6d cells, first %s" $master_name [llength $names] [lindex $names 0]]
    }
    fail "[dict size $unclassified] masters or names fall in no class"
}

# ----------------------------------------------------------------------------
# Flow cells by the unit they drive
# ----------------------------------------------------------------------------

# A cell that the flow added carries no unit in its name. It is charged to
# the unit that holds most of the loads at the end of its buffer chain or
# tree, found through the other added cells on the way. Port and macro loads
# count under their own names, and a cell without loads counts as unloaded.
set added_classes {port_buffer repair_buffer repair_inverter hold_buffer input_delay tree_cell lockup_latch}
set load_unit [dict create]

proc load_unit_of {inst} {
    if {[dict exists $::load_unit $inst]} {
        return [dict get $::load_unit $inst]
    }
    dict set ::load_unit $inst top
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            dict incr votes ports
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set load [$sink getInst]
            set class [dict get $::class_of $load]
            if {$class in $::added_classes} {
                dict incr votes [load_unit_of $load]
            } elseif {$class eq "macro"} {
                dict incr votes "[unit_of [$load getName]] macros"
            } else {
                dict incr votes [unit_of [$load getName]]
            }
        }
    }
    set best unloaded
    set best_votes 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $best_votes} {
            set best $unit
            set best_votes [dict get $votes $unit]
        }
    }
    dict set ::load_unit $inst $best
    return $best
}

set charged [dict create]
dict for {inst class} $class_of {
    if {$class ni $added_classes || [unit_of [$inst getName]] ne "top"} continue
    dict incr charged "[load_unit_of $inst] $class"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc count_of {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set lines {}
lappend lines "cell_classes: $::env(CHECK_ODB)"
lappend lines ""
lappend lines [format "%-18s %8s %10s" class cells area_um2]
set placed_cells 0
set placed_area  0.0
set all_cells 0
foreach class $classes {
    set cells [count_of $counts $class]
    set area  [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    lappend lines [format "%-18s %8d %10.1f" $class $cells $area]
    incr all_cells $cells
    if {$class ni $physical} {
        incr placed_cells $cells
        set placed_area [expr {$placed_area + $area}]
    }
}
lappend lines [format "%-18s %8d %10.1f" standard_cells $placed_cells $placed_area]
lappend lines [format "%-18s %8d" all_instances $all_cells]

# Units by name, with the classes that occur in a named unit
set units {}
set unit_classes {}
foreach key [dict keys $unit_counts] {
    lassign $key unit class
    if {$unit ni $units} {
        lappend units $unit
    }
    if {$unit ne "top" && $class ni $unit_classes} {
        lappend unit_classes $class
    }
}
set unit_classes [lmap class $classes {expr {$class in $unit_classes ? $class : [continue]}}]
set units [concat [lsort [lsearch -all -inline -not $units top]] top]

lappend lines ""
set header [format "%-16s" unit]
foreach class $unit_classes {
    append header [format " %9s" [string range $class 0 8]]
}
append header [format " %9s %10s" cells area_um2]
lappend lines $header
foreach unit $units {
    set row [format "%-16s" $unit]
    set cells 0
    set area 0.0
    foreach class $classes {
        set count [count_of $unit_counts "$unit $class"]
        if {$class in $unit_classes} {
            append row [format " %9d" $count]
        }
        if {$class ni $physical} {
            incr cells $count
            if {$count} {
                set area [expr {$area + [dict get $unit_areas "$unit $class"]}]
            }
        }
    }
    append row [format " %9d %10.1f" $cells $area]
    lappend lines $row
}
lappend lines "(cells and area_um2: standard cells, without taps, fillers, decaps and macros)"

lappend lines ""
lappend lines [format "%-20s %9s %9s %9s %9s %9s %9s %9s" charged_to port_buf repair_buf repair_inv hold_buf input_dly tree lockup]
set charged_units {}
foreach key [dict keys $charged] {
    set unit [lrange $key 0 end-1]
    if {$unit ni $charged_units} {
        lappend charged_units $unit
    }
}
foreach unit [lsort $charged_units] {
    set row [format "%-20s" $unit]
    foreach class $added_classes {
        append row [format " %9d" [count_of $charged "$unit $class"]]
    }
    lappend lines $row
}

foreach line $lines {
    puts $line
}
if {[info exists ::env(CHECK_REPORT)]} {
    set report [open $::env(CHECK_REPORT) w]
    puts $report [join $lines \n]
    close $report
}

if {$placed_cells == 0} {
    fail "no standard cells in $::env(CHECK_ODB)"
}
puts "cell_classes: ok   $placed_cells standard cells in [llength $classes] classes, none unclassified"
