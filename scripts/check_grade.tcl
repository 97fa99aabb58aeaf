# ============================================================================
# check_grade.tcl : aging derate and clock slew limit in an SDC
# ============================================================================
#
# Usage: CHECK_SDC=FILE [CHECK_ODB=FILE] openroad -exit scripts/check_grade.tcl
# Reads the SDC at SS and at FF_aged, as sign-off does, and fails unless the
# late cell derate carries the aging factor and both clocks have the 45 ps
# limit. Run from the project root.

set sdc_file $::env(CHECK_SDC)
set odb_file build/flow/results/asap7/pse/base/1_synth.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb_file $::env(CHECK_ODB)
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set expected_late   [expr {1.05 * 1.07}]
set expected_macro  [expr {1.10 * 1.07}]
set clock_slew      45.0
set data_slew       75.0
set macros          {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_grade: FAIL $message"
}

foreach path [list $sdc_file $odb_file] {
    if {![file exists $path]} {
        puts "check_grade: FAIL $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design and Liberty of both aged corners
# ----------------------------------------------------------------------------

read_db $odb_file
define_corners SS FF_aged
foreach {corner kit} {SS SS FF_aged FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach lib [glob -directory $library_dir asap7sc7p5t_*_${flavour}_${kit}_nldm_2*.lib*] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# SDC at each aged corner
# ----------------------------------------------------------------------------

foreach corner {SS FF_aged} {
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_MODE) check
    if {[catch {read_sdc $sdc_file} message]} {
        fail "$corner: the SDC does not read: $message"
        continue
    }
    set written [file join [pwd] build/grade/check_grade_$corner.sdc]
    file mkdir [file dirname $written]
    write_sdc -no_timestamp $written
    set handle [open $written]
    set text [read $handle]
    close $handle

    # Late derate on every cell
    # write_sdc folds equal cell and net derates into one line.
    set late ""
    foreach line [split $text \n] {
        if {[regexp {^set_timing_derate (-cell_delay )?-late ([0-9.]+)\s*$} $line -> -> value]} {
            set late $value
        }
    }
    if {$late eq ""} {
        fail "$corner: no late cell derate"
    } elseif {abs($late - $expected_late) > 1e-4} {
        fail "$corner: late cell derate $late, not [format %.4f $expected_late] (OCV with aging)"
    }

    # Late derate on each typical-only macro
    foreach macro $macros {
        if {![regexp "set_timing_derate -cell_delay -late (\[0-9.\]+) \\\[get_lib_cells \\{?\[^ \]*/$macro\\}?\\\]" $text -> value]} {
            fail "$corner: no late derate on $macro"
        } elseif {abs($value - $expected_macro) > 1e-4} {
            fail "$corner: late derate $value on $macro, not [format %.4f $expected_macro]"
        }
    }

    # Transition limits
    foreach clock {clk apb_pclk} {
        if {![regexp "set_max_transition -clock_path (\[0-9.\]+) \\\[get_clocks \\{?$clock\\}?\\\]" $text -> value]} {
            fail "$corner: no clock transition limit on $clock"
        } elseif {$value > $clock_slew} {
            fail "$corner: clock transition limit $value ps on $clock, above $clock_slew"
        }
    }
    if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $text -> value] || $value > $data_slew} {
        fail "$corner: no data transition limit of $data_slew ps"
    }
    puts "check_grade: $corner read [llength [split $text \n]] lines of constraints"
}

if {[llength $failures]} {
    puts "check_grade: $sdc_file failed [llength $failures] checks"
    exit 1
}
puts "check_grade: $sdc_file passed at SS and FF_aged"
