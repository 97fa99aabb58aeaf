# ============================================================================
# grade_setup.tcl : grade derates and limits from the installed kit
# ============================================================================
#
# Usage: tclsh flow/grade/grade_setup.tcl PLATFORM_DIR OUTPUT_DIR MACRO...
# Writes OUTPUT_DIR/pse_grade.sdc (read by every mode's SDC) and
# OUTPUT_DIR/pse_grade.mk (clock routing layers for the flow).

if {[llength $argv] < 3} {
    puts stderr "usage: grade_setup.tcl PLATFORM_DIR OUTPUT_DIR MACRO..."
    exit 2
}
lassign $argv platform_dir output_dir
set macros [lrange $argv 2 end]

# ----------------------------------------------------------------------------
# Grade figures
# ----------------------------------------------------------------------------

set ocv_derate       0.05
set macro_derate     0.10
set aging_factor     1.07
set data_slew_ps     75
set clock_slew_ps    45
set clock_layers     {M6 M7}

# ----------------------------------------------------------------------------
# Corners of the kit
# ----------------------------------------------------------------------------

# The standard-cell Liberty names end in the corner (..._RVT_SS_nldm_...).
set library_dir [file join $platform_dir lib NLDM]
set kit_corners {}
foreach path [glob -nocomplain -directory $library_dir asap7sc7p5t_SEQ_RVT_*_nldm_*.lib*] {
    if {[regexp {_RVT_([A-Z]+)_nldm_} [file tail $path] -> corner]} {
        lappend kit_corners $corner
    }
}
set kit_corners [lsort -unique $kit_corners]
foreach needed {SS TT FF} {
    if {$needed ni $kit_corners} {
        puts stderr "grade_setup: corner $needed not found in $library_dir (found: $kit_corners)"
        exit 1
    }
}

# Setup is signed off at SS aged, and hold at FF both fresh and aged.
set aged_corners  {SS FF_aged}
set fresh_corners {TT FF}

# ----------------------------------------------------------------------------
# Macros with a typical view only
# ----------------------------------------------------------------------------

set typical_macros {}
foreach macro $macros {
    set views [glob -nocomplain -directory $library_dir ${macro}.lib ${macro}_*.lib]
    if {[llength $views] == 0} {
        puts stderr "grade_setup: no Liberty view of $macro in $library_dir"
        exit 1
    }
    set handle [open [lindex $views 0]]
    set text [read $handle]
    close $handle
    if {![regexp {default_operating_conditions\s*:\s*(tt[^;\s]*)} $text -> conditions]} {
        puts stderr "grade_setup: $macro has no typical operating conditions"
        exit 1
    }
    if {[llength $views] == 1} {
        lappend typical_macros $macro
    }
}

# ----------------------------------------------------------------------------
# SDC fragment
# ----------------------------------------------------------------------------

file mkdir $output_dir
set late_fresh       [format %.4f [expr {1.0 + $ocv_derate}]]
set late_aged        [format %.4f [expr {(1.0 + $ocv_derate) * $aging_factor}]]
set early            [format %.4f [expr {1.0 - $ocv_derate}]]
set macro_late_fresh [format %.4f [expr {1.0 + $macro_derate}]]
set macro_late_aged  [format %.4f [expr {(1.0 + $macro_derate) * $aging_factor}]]
set macro_early      [format %.4f [expr {1.0 - $macro_derate}]]

set sdc [open [file join $output_dir pse_grade.sdc] w]
puts $sdc "# ============================================================================"
puts $sdc "# pse_grade.sdc : grade derates and limits, written by grade_setup.tcl"
puts $sdc "# ============================================================================"
puts $sdc ""
puts $sdc "# kit corners: $kit_corners"
puts $sdc "# macros with a typical view only: $typical_macros"
puts $sdc ""
puts $sdc "# Corner of this session"
puts $sdc "# Without SIGNOFF_CORNER (the flow) the aged figures apply, so that setup"
puts $sdc "# is repaired at SS aged and hold at FF aged."
puts $sdc "set grade_corner SS"
puts $sdc "if {\[info exists ::env(SIGNOFF_CORNER)\]} {"
puts $sdc "    set grade_corner \$::env(SIGNOFF_CORNER)"
puts $sdc "}"
puts $sdc "if {\[info exists ::SIGNOFF_CORNER\]} {"
puts $sdc "    set grade_corner \$::SIGNOFF_CORNER"
puts $sdc "}"
puts $sdc ""
puts $sdc "switch -- \$grade_corner {"
puts $sdc "    [join $aged_corners { - }] {"
puts $sdc "        set grade_cell_late  $late_aged"
puts $sdc "        set grade_macro_late $macro_late_aged"
puts $sdc "    }"
puts $sdc "    [join $fresh_corners { - }] {"
puts $sdc "        set grade_cell_late  $late_fresh"
puts $sdc "        set grade_macro_late $macro_late_fresh"
puts $sdc "    }"
puts $sdc "    default {"
puts $sdc "        error \"pse_grade.sdc: unknown corner \$grade_corner\""
puts $sdc "    }"
puts $sdc "}"
puts $sdc ""
puts $sdc "# Transition limits"
puts $sdc "set_max_transition $data_slew_ps \[current_design\]"
puts $sdc "set_max_transition $clock_slew_ps -clock_path \[all_clocks\]"
puts $sdc ""
puts $sdc "# OCV on cells and nets, aging on the late cell delays"
puts $sdc "set_timing_derate -early $early"
puts $sdc "set_timing_derate -late  $late_fresh"
puts $sdc "set_timing_derate -late  -cell_delay \$grade_cell_late"
puts $sdc ""
puts $sdc "# Macros with a typical view only"
foreach macro $typical_macros {
    puts $sdc "set_timing_derate -early -cell_delay $macro_early \[get_lib_cells */$macro\]"
    puts $sdc "set_timing_derate -late  -cell_delay \$grade_macro_late \[get_lib_cells */$macro\]"
}
close $sdc

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set mk [open [file join $output_dir pse_grade.mk] w]
puts $mk "# ============================================================================"
puts $mk "# pse_grade.mk : grade settings for the flow, written by grade_setup.tcl"
puts $mk "# ============================================================================"
puts $mk ""
puts $mk "export MIN_CLK_ROUTING_LAYER = [lindex $clock_layers 0]"
puts $mk "export MAX_CLK_ROUTING_LAYER = [lindex $clock_layers end]"
close $mk

puts "grade_setup: corners $kit_corners, aged $aged_corners, typical-only macros $typical_macros"
