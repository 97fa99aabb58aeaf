# ============================================================================
# clock_lift_clean.tcl : the router run on the clock trunk lift's merged
# database
# ============================================================================

# Outside the build: the Makefile of commit ad563b8 runs it on
# 5_2_lift_merged.odb to write 5_2_route.odb. In run route-17 it was killed
# by the kernel for want of memory in its fourth pass at four threads
# (45.7 GB by the router's count just before), with 57, 56 and 56 markers
# after its first three, so the router did not mend them; the Makefile now
# takes the merged database as the ECO stage's result.
#
# Runs in a process of its own on the merged database (PSE_LIFT_IN) and
# writes PSE_LIFT_OUT with the router's report PSE_LIFT_DRC. Every net keeps
# its wires; the router is to repair what the merged stubs break, since the
# trunk router run did not see them (flow/clock_lift_merge.tcl).
#
# A router run on a routed database can stop with DRT-1231 (a pin without an
# access point) on a net that the run did not change, once a repair reaches
# it. The Makefile of commit ad563b8 then runs this script again with
# PSE_LIFT_UNROUTE_PINS, the pins that the first run named: their nets lose
# their wires before the router starts, so that it routes them from their
# guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSE_LIFT_IN) 5_1_grt.sdc

if {[info exists ::env(PSE_LIFT_UNROUTE_PINS)] && $::env(PSE_LIFT_UNROUTE_PINS) ne ""} {
    set block [ord::get_db_block]
    foreach pin [regexp -all -inline {\S+} $::env(PSE_LIFT_UNROUTE_PINS)] {
        set i [string last / $pin]
        set name [string range $pin 0 [expr {$i - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "clock_lift_clean: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$i + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock_lift_clean: pin $pin has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "clock_lift_clean: [$net getName] (pin $pin) loses its wires"
    }
}

set t1 [clock seconds]
detailed_route -output_drc [file join $::env(REPORTS_DIR) $::env(PSE_LIFT_DRC)] \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "clock_lift_clean: router run on $::env(PSE_LIFT_IN) took [expr {[clock seconds] - $t1}] s"
global_connect
check_placement -verbose
orfs_write_db [file join $::env(RESULTS_DIR) $::env(PSE_LIFT_OUT)]
