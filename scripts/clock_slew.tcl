# ============================================================================
# clock_slew.tcl : clock network transitions against the clock limit
# ============================================================================

set clock_ports {clk apb_pclk}
set platform    [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

proc fail {message} {
    puts "clock_slew: FAIL $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_SLEW_LIMIT_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner   $::env(CHECK_CORNER)
set limit_ps $::env(CHECK_SLEW_LIMIT_PS)
if {![string is double -strict $limit_ps] || $limit_ps <= 0} {
    fail "transition limit '$limit_ps' is not a positive number of ps"
}
set mode [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne "" ? $::env(CHECK_PARASITICS) : "extract"}]
if {$mode ni {extract estimate}} {
    fail "CHECK_PARASITICS '$mode' is neither extract nor estimate"
}
set listed [expr {[info exists ::env(CHECK_WORST)] ? $::env(CHECK_WORST) : 10}]
set csv_path [expr {[info exists ::env(CHECK_CSV)] ? $::env(CHECK_CSV) : "build/own/clock_slew_$corner.csv"}]
if {![file exists $::env(CHECK_ODB)]} {
    fail "$::env(CHECK_ODB) is missing"
}

# ----------------------------------------------------------------------------
# Database and libraries of the corner
# ----------------------------------------------------------------------------

# FF_aged differs from FF only in the grade derates.
set kit_corners [dict create SS SS FF FF FF_aged FF TT TT]
if {![dict exists $kit_corners $corner]} {
    fail "corner '$corner' is not one of [dict keys $kit_corners]"
}
set kit_corner [dict get $kit_corners $corner]
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]

set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
        dict set flavours [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
}
set libraries {}
foreach flavour [dict keys $flavours] {
    set tag ${flavour}_${kit_corner}
    foreach group [list AO_${tag}_nldm_211120.lib.gz INVBUF_${tag}_nldm_220122.lib.gz OA_${tag}_nldm_211120.lib.gz \
                        SEQ_${tag}_nldm_220123.lib SIMPLE_${tag}_nldm_211120.lib.gz] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        fail "$library is missing"
    }
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {[catch {source constraints/pse_func.sdc} message]} {
    fail "constraints/pse_func.sdc: $message"
}
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set routed 0
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getWire] ne "NULL"} {
        set routed 1
    }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$mode eq "estimate"} {
    # The grade routes clock nets on M6 and M7.
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement, clock wires as M6 (CHECK_PARASITICS=estimate), not extracted"
} elseif {$spef ne ""} {
    if {![file exists $spef]} {
        fail "$spef is missing"
    }
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set parasitics "SPEF $spef"
} elseif {$routed} {
    # Extracted parasitics are written and read back as a SPEF: read straight
    # from extract_parasitics, every net stays bare in the timer.
    set spef_out [expr {[info exists ::env(CHECK_SPEF_OUT)] ? $::env(CHECK_SPEF_OUT) : "build/own/clock_slew_$corner.spef"}]
    file mkdir [file dirname $spef_out]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_out
    if {[catch {read_spef $spef_out} message]} {
        fail "cannot read $spef_out: $message"
    }
    set parasitics "extracted from the routed wires ($spef_out)"
} else {
    fail "the clock nets have no routed wires and no SPEF is given (CHECK_PARASITICS=estimate estimates them from placement)"
}
sta::worst_slack_cmd max

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] < 1} {
    fail "cannot read report_parasitic_annotation"
}
set unannotated [dict create]
foreach text [split $annotation \n] {
    set text [string map {\\ {}} [string trim $text]]
    if {$text ne "" && ![string match Found* $text]} {
        dict set unannotated $text 1
    }
}

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------

# The network is followed from each port through buffers, inverters and
# clock gates. Every pin on its nets is judged: the tree cells' inputs and
# outputs and every sink (register, latch, macro or any other load).
proc pin_kind {inst pin} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]}                                   { return macro }
    if {[string match ICG* $name]}                           { return [expr {$pin eq "GCLK" ? "gate_out" : "gate_in"}] }
    if {[regexp {^(BUF|HB)} $name]}                          { return [expr {$pin eq "Y" ? "buffer_out" : "buffer_in"}] }
    if {[regexp {^(INV|CKINV)} $name]}                       { return [expr {$pin eq "Y" ? "inverter_out" : "inverter_in"}] }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name] && $pin eq "CLK"}   { return register }
    return other
}

proc tree_output {inst pin} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $pin eq "CLK"}        { return GCLK }
    if {[regexp {^(BUF|HB|INV|CKINV)} $name] && $pin eq "A"} { return Y }
    return ""
}

set kinds {buffer_in buffer_out inverter_in inverter_out gate_in gate_out register macro other}
set pins {}
set bare {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port is missing or unconnected"
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            lappend pins [list $port [pin_kind $inst $pin] [string map {\\ {}} "[$inst getName]/$pin"] \
                [[$inst getMaster] getName]]
            if {![$iterm isInputSignal]} continue
            incr loads
            set output [tree_output $inst $pin]
            if {$output ne ""} {
                lappend pending [[$inst findITerm $output] getNet]
            }
        }

        # A net with loads and no parasitics is timed on its pin loads alone.
        if {$loads && $mode eq "extract"} {
            set drivers [lmap iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            foreach bterm [$net getBTerms] {
                lappend drivers [$bterm getName]
            }
            foreach driver $drivers {
                if {[dict exists $unannotated $driver]} {
                    lappend bare [$net getName]
                }
            }
        }
    }
}
if {[llength $bare]} {
    fail "[llength $bare] clock nets have no parasitics, first [lindex $bare 0]"
}
if {![llength $pins]} {
    fail "no pin found on the clock networks of $clock_ports"
}

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

set rows {}
set missing {}
foreach entry $pins {
    lassign $entry port kind name master
    set pin [sta::find_pin $name]
    set slew ""
    if {$pin ne "NULL" && $pin ne ""} {
        set slew [get_property $pin slew_max]
    }
    if {![string is double -strict $slew]} {
        lappend missing $name
        continue
    }
    lappend rows [list $port $kind $name $master $slew]
}
if {[llength $missing]} {
    fail "[llength $missing] clock pins without a transition, first [lindex $missing 0]"
}
set rows [lsort -real -decreasing -index 4 $rows]

proc count_over {rows limit} {
    set count 0
    foreach row $rows {
        if {[lindex $row 4] > $limit} {
            incr count
        }
    }
    return $count
}

file mkdir [file dirname $csv_path]
set csv [open $csv_path w]
puts $csv "clock,kind,pin,cell,transition_ps"
foreach row $rows {
    lassign $row port kind name master slew
    puts $csv [format "%s,%s,\"%s\",%s,%.2f" $port $kind $name $master $slew]
}
close $csv

puts "clock_slew: $::env(CHECK_ODB), corner $corner, parasitics $parasitics"
puts "clock_slew: worst transition (rise or fall, late) of every pin on the clock networks, limit $limit_ps ps"
puts [format "clock_slew: %-9s %-13s %6s %8s %6s  %s" clock kind count "max ps" over "worst pin"]
foreach port $clock_ports {
    foreach kind $kinds {
        set group [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $port] $kind]
        if {![llength $group]} continue
        set over [count_over $group $limit_ps]
        puts [format "clock_slew: %-9s %-13s %6d %8.1f %6d  %s" $port $kind [llength $group] \
            [lindex $group 0 4] $over [lindex $group 0 2]]
    }
}
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
    lassign $row port kind name master slew
    puts [format "clock_slew: worst %7.1f ps %-9s %-13s %s (%s)" $slew $port $kind $name $master]
}
puts "clock_slew: [llength $rows] pins written to $csv_path"

set over [count_over $rows $limit_ps]
set worst [lindex $rows 0]
set note [expr {$mode eq "estimate" ? ", parasitics estimated" : ""}]
if {$over} {
    fail [format "%d of %d clock pins over %.1f ps at %s, worst %.1f ps at %s%s" $over [llength $rows] \
        $limit_ps $corner [lindex $worst 4] [lindex $worst 2] $note]
}
puts [format "clock_slew: ok   %d clock pins within %.1f ps at %s, worst %.1f ps at %s%s" [llength $rows] \
    $limit_ps $corner [lindex $worst 4] [lindex $worst 2] $note]
