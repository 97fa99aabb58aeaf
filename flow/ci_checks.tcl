# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed database
# ============================================================================
#
# Usage: CHECK_ODB=FILE openroad -exit flow/ci_checks.tcl
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Run from the project root.

source flow/setup.tcl

set odb_file $::env(CHECK_ODB)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set failures 0
proc fail {message} {
    incr ::failures
    puts "ci_checks: FAIL $message"
}

if {![file exists $odb_file]} {
    puts "ci_checks: FAIL $odb_file is missing"
    exit 1
}

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
    foreach lib [glob -directory $library_dir asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
    read_liberty $library_dir/$macro.lib
}
read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# Every message while the SDC is read counts as a fault: a name that matches
# nothing only warns.
set ::env(SIGNOFF_CORNER) SS
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    utl::teeStringBegin
    set status [catch {read_sdc constraints/pse_$mode.sdc} message]
    set text [utl::teeStringEnd]
    if {$status} {
        fail "$mode: the SDC does not read: $message"
        continue
    }
    foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            fail "$mode: $line"
        }
    }

    # OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
    # shift every register behind a gate reads as unconstrained. Sign-off
    # times them, and unconstrained endpoints are checked in func only.
    set checks {-no_clock -generated_clocks -loops}
    if {$mode eq "func"} {
        lappend checks -unconstrained_endpoints
    }
    utl::teeStringBegin
    check_setup {*}$checks
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            fail "$mode: $line"
        }
    }
    puts "ci_checks: $mode constraints read"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci_checks: [expr {[llength $boxes] / 2}] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {$open_pins < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are not connected"
}
# Before detailed placement the cells sit off their rows, so the grid itself
# is checked without them (-floorplanning).
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "ci_checks: $odb_file failed $failures checks"
    exit 1
}
puts "ci_checks: $odb_file passed"
