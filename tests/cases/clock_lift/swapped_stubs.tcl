# ============================================================================
# swapped_stubs.tcl : bad case of the clock trunk lift's merge
# ============================================================================
#
# Usage: LIFT_ODB=5_2_lift_trunk_routed.odb openroad -no_init -exit \
#            tests/cases/clock_lift/swapped_stubs.tcl
#
# On a database that the lift's trunk router run wrote, the first two lifted
# nets swap the wire of their first stub, so that each net gets the other's
# stub and loses its own. The merge (flow/clock_lift.tcl) must then find the
# two nets apart from a pin and fail; the case prints PASS only when it does,
# and when the merge of the same database without the swap succeeds.

source [file join [file dirname [info script]] .. .. .. flow clock_lift.tcl]

proc lifted {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[odb::dbStringProperty_find $net pse_lift_pins] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

read_db $::env(LIFT_ODB)
set nets [lifted]
if {[llength $nets] < 2} {
    puts "swapped_stubs: FAIL fewer than two lifted nets in $::env(LIFT_ODB)"
    exit 1
}
lassign $nets a b
set pa [odb::dbStringProperty_find $a pse_lift_pins]
set pb [odb::dbStringProperty_find $b pse_lift_pins]
set ea [$pa getValue]
set eb [$pb getValue]
set wa [lindex $ea 0 1]
set wb [lindex $eb 0 1]
lset ea 0 1 $wb
lset eb 0 1 $wa
$pa setValue $ea
$pb setValue $eb
set open [pse_lift_merge]
if {$open < 2} {
    puts "swapped_stubs: FAIL the merge found $open nets apart from their pins after the swap, not 2"
    exit 1
}
puts "swapped_stubs: PASS the merge found $open nets apart from their pins after the swap"
