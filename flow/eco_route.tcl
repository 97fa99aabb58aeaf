# ============================================================================
# eco_route.tcl : detailed route of a pass of the ECO buffer step
# ============================================================================

# Each attempt runs in a new process on the database that the buffer step
# (flow/eco_buffers.tcl) or the previous attempt wrote with the suffix
# _retry (PSE_BUF_RETRY, attempt PSE_BUF_ATTEMPT), as the Makefile's router
# attempts run it. Where the router stops on a pin without access
# (DRT-1231), each such pin's net loses its wires, the database is written
# as PSE_BUF_OUT with the suffix _retry, and the process ends with status 3;
# the Makefile then runs the next attempt, up to the fourth.
#
# The router does not give its memory back after such a stop: in run
# route-12, pass 2's first attempt stopped with DRT-1231 on
# u_peer_tx.entry_high[128]_reg/D after 12 minutes of routing at 46 GB, and
# the second attempt in the same process (23.9 GB at a tenth of the first
# iteration in the first attempt, 47.1 GB in the second) was killed by the
# kernel for want of memory.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSE_BUF_RETRY) 5_1_grt.sdc
set ::pse_route_attempt $::env(PSE_BUF_ATTEMPT)
set route_log [file join $::env(LOG_DIR) $::env(PSE_BUF_LOG).log]
set route_out [file join $::env(RESULTS_DIR) $::env(PSE_BUF_OUT)]

proc pse_no_access_nets {log} {
    set block [ord::get_db_block]
    set file [open $log]
    set text [read $file]
    close $file
    set nets {}
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set i [string last / $pin]
        # The database keeps the escapes of a name that the netlist escaped.
        set name [string range $pin 0 [expr {$i - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco_buffers: no instance $name for the router's pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$i + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

set t1 [clock seconds]
set drc [file join $::env(REPORTS_DIR) $::env(PSE_BUF_DRC)]
if {[catch {detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1} message]} {
    set nets [pse_no_access_nets $route_log]
    if {$::pse_route_attempt >= 4 || ![llength $nets]} {
        error "eco_buffers: detailed route attempt $::pse_route_attempt failed: $message"
    }
    foreach net $nets {
        puts "eco_buffers: router attempt $::pse_route_attempt, wires of [$net getName] removed (pin without access)"
        odb::dbWire_destroy [$net getWire]
    }
    orfs_write_db [file rootname $route_out]_retry.odb
    puts "eco_buffers: router attempt $::pse_route_attempt stopped; the next runs in a new process"
    exit 3
}
puts "eco_buffers: detailed route attempt $::pse_route_attempt took [expr {[clock seconds] - $t1}] s"
global_connect
check_placement -verbose

orfs_write_db $route_out
