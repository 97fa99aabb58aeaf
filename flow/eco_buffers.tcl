# ============================================================================
# eco_buffers.tcl : buffers on the routed database, routed again
# ============================================================================

# The buffer step of the ECO stage runs in two passes, each in a process of
# its own, and the threshold swaps (flow/eco.tcl) run on what each writes:
#   - pass 1 reads the routed database (5_2_drt.odb) with the flow's
#     extraction of its wires (5_eco.spef) and writes 5_2_buffered.odb; every
#     wire is removed and the router routes the whole block from the guides;
#   - pass 2 reads the database that the selection kept after pass 1
#     (5_2_pass1.odb) with its own extraction (5_pass1.spef) and writes
#     5_2_buffered2.odb; only the nets that its edits change lose their
#     wires.
# PSE_BUF_PASS, PSE_BUF_IN, PSE_BUF_SPEF, PSE_BUF_OUT, PSE_BUF_LOG (the log's
# stem), PSE_BUF_DRC (the router's report) and PSE_BUF_REROUTE (all or
# changed) set a pass. A pass repairs what a swap cannot:
#   - scan flops whose output net reads over the transition limit: the same
#     flop one drive stronger (see the flop section below);
#   - clock pins over the 45 ps clock limit less a margin: a leaf clock
#     buffer whose sinks read over it gets a twin on the same input, which
#     takes the farther half of its sinks, so no sink goes deeper into the
#     tree (run route-8: 36 leaf nets of BUFx24 buffers with 10 to 20 clock
#     pins, mostly ICGx8DC gates of 5.5 fF, at 92 fF the buffer alone gives
#     79 ps at SS);
#   - data pins over the limit (repair_design: flop QN and SI pins, input
#     delay cells and repair buffers on long nets);
#   - hold and setup misses (repair_timing), hold with delay buffers.
# Only new and resized cells move in legalization. The global route of the
# changed nets is made anew (global_route -start_incremental and
# -end_incremental). The detailed route runs in processes of its own
# (flow/eco_route.tcl; see the route section below).
#
# The repairs time the nets that they change with the placement's estimate
# (see the parasitics section below).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_twins.tcl]
set pass    $::env(PSE_BUF_PASS)
set reroute $::env(PSE_BUF_REROUTE)
if {$pass ni {1 2} || $reroute ni {all changed}} {
    error "eco_buffers: PSE_BUF_PASS '$pass' or PSE_BUF_REROUTE '$reroute' unknown"
}
load_design $::env(PSE_BUF_IN) 5_1_grt.sdc

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set t0      [clock seconds]
puts "eco_buffers: pass $pass on $::env(PSE_BUF_IN) with $::env(PSE_BUF_SPEF), wires removed: $reroute"

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(PSE_BUF_SPEF)]
}

proc pse_figures {title} {
    sta::delays_invalid
    puts [format "eco_buffers: %s, setup %.1f ps, TNS %.1f ps, hold %.1f ps" $title \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Pins over the SDC's transition limit, over every corner
proc pse_slew_count {title} {
    puts "eco_buffers: $title, [sta::max_slew_violation_count] pins over the transition limit"
}

pse_figures "before"
pse_slew_count "before"
report_check_types -max_slew -max_capacitance -violators \
    > [file join $reports eco_buffers${pass}_electrical_before.txt]

# Threshold flavours of a cell share its layout, so a swap between them keeps
# the cell in place and its wires as they are.
proc pse_footprint {inst} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# Each cell's footprint and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [pse_footprint $inst] {*}[$inst getLocation]]
}

global_route -start_incremental


# ----------------------------------------------------------------------------
# Scan flops over the limit: one drive stronger
# ----------------------------------------------------------------------------

# ASAP7's SDFHx1 drives QN weakly, and its QN net carries the next flop's SI
# as well as the logic. Trial route-10b's second pass left 25 pins over the
# limit at SS, all on u_intake.beat_data SDFHx1 QN nets (worst 107.5 ps).
# SDF* is in DONT_USE_CELLS (synthesis maps plain flops, and flow/scan swaps
# them for scan flops), so the resizer never sizes a scan flop and
# repair_design can only buffer such a net; its buffers, timed on the
# placement's estimate, read over the limit again once routed. A flop whose
# QN net reads over the design limit here, on extracted wires, becomes the
# next drive of its own flavour (x1 to x4 grow by one to six sites); up to
# three rounds.
set design_limit [expr {75.0 * (1.0 - $::env(PSE_ECO_DESIGN_MARGIN) / 100.0)}]
set sized 0
for {set round 1} {$round <= 3} {incr round} {
    set sized_round 0
    foreach inst [$block getInsts] {
        if {![regexp {^SDFHx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] all drive flavour]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [pse_net_slew $net] <= $design_limit} continue
        replace_cell [$inst getName] [lindex [get_lib_cells */SDFHx[expr {$drive + 1}]_ASAP7_75t_$flavour] 0]
        incr sized_round
    }
    puts "eco_buffers: flop round $round, $sized_round scan flops one drive stronger"
    incr sized $sized_round
    if {!$sized_round} break
}
puts "eco_buffers: $sized scan flop sizings"
pse_figures "after the scan flops"
pse_slew_count "after the scan flops"

# ----------------------------------------------------------------------------
# Clock pins over the limit: a twin for the leaf buffer that drives them
# ----------------------------------------------------------------------------

set clock_limit [expr {45.0 - $::env(PSE_ECO_CLOCK_SLEW_MARGIN)}]
set ::twins 0
set twin_nets [pse_twin_round $pass $clock_limit eco_buffers]
global_connect
puts "eco_buffers: $::twins clock buffer twins"

# ----------------------------------------------------------------------------
# Parasitics of the edits
# ----------------------------------------------------------------------------

# The resizer gives a net that it changes parasitics of its own only where
# they come from an estimate: with the extraction alone it timed the nets of
# its buffers with wire load models (EST-0027), that is with no wire. In run
# route-9 a transition buffer of this step (wire117761, BUFx2) read fine so,
# and drove 11.8 fF once routed (60.2 ps), and the path from
# u_peer_tx.g_store[0].pick_tag_hot[15] lost 30 ps (setup +10.5 ps after the
# edits, -19.1 ps after routing); the twin of an apb_pclk leaf buffer moved
# the arrivals of its sinks likewise, and the scan input path into
# u_regs.u_config_xfer.request_data[0] went from met to -4.5 ps at the fast
# corner. So the placement's estimate is made for every net, the extraction
# is read over it for the nets that the edits have not changed, and the
# resizer renews the estimate of each net that it changes. (The global
# route's estimate serves no better: on this database the resizer stopped
# with RSZ-0074 on a net whose global route did not reach its pins, in a
# trial of this step.)
#
# The same sequence follows each round of twins. The resizer refuses to start
# while any net's parasitics are marked stale (EST-0104): after the second
# round, an estimate of the twins' nets alone left such nets (make final of
# commit 093af12, pass 1, at the first repair_design).
proc pse_edit_parasitics {twin_nets} {
    estimate_parasitics -placement
    pse_figures "placement estimate"
    pse_slew_count "placement estimate"
    # The extraction still holds the twins' sinks on their old nets (STA-1651,
    # one line each), whose estimate replaces it here.
    suppress_message STA 1651
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(PSE_BUF_SPEF)]
    }
    unsuppress_message STA 1651
    foreach name $twin_nets {
        est::estimate_parasitic_net [get_nets $name]
    }
}
set twin_nets [lsort -unique $twin_nets]
pse_edit_parasitics $twin_nets
pse_figures "after the clock twins"
pse_slew_count "after the clock twins"

# A twin's input pin loads the net that feeds its buffer, which the
# twins' round reads without wires. In run route-12, pass 2's twins left
# the inputs of leaf buffers and twins under the north_east region tap at
# 77.5 to 85.7 ps once estimated, and their driver (level 2) had read
# 61.6 ps in the round (a scratch run of the round on pass 1's database).
# A second round after the estimate twins such drivers.
set first_round $::twins
set more [lsort -unique [pse_twin_round $pass $clock_limit eco_buffers]]
global_connect
puts "eco_buffers: [expr {$::twins - $first_round}] clock buffer twins in the second round"
set twin_nets [lsort -unique [concat $twin_nets $more]]
pse_edit_parasitics $twin_nets
pse_figures "after the second round of twins"
pse_slew_count "after the second round of twins"

# ----------------------------------------------------------------------------
# Port registers after the twins
# ----------------------------------------------------------------------------

# Sign-off holds the clock arrival of every register on a clk port path
# within 50 ps of their mean, at each corner. A twin takes half of its
# buffer's sinks, so both halves arrive earlier, and the twin rule does not
# bound the arrival that it moves: in run route-13, whose buffer step made 80
# twins, u_peer_tx.join_slot[3][3] arrived 51.1 ps before the mean at SS, its
# clock through the pass 1 twin clktwin_1_13 (route-12, 59 twins: 43.5 ps).
# So after the twins, each clock driver (clock gate, leaf buffer or twin)
# whose port registers arrive more than PSE_ECO_PORT_EARLY_PS before their
# mean at the slow corner gets a delay buffer ahead of it, beside its input
# pin, as the tree stage's leaf balance does (flow/cts.tcl). A register that
# arrives as late past the mean moves to a nearby leaf net that arrives
# nearer the mean (see the moves below).

# Port registers of clk: the registers clocked by clk that the inputs timed
# against clk reach (the peer and cache interfaces and the scan inputs of
# the chains on clk), and those that reach its outputs (with every scan
# output). A chain's first and last flops lie wherever the scan order put
# them: in route-13, u_peer_tx.join_slot[3][3], the earliest port register
# at SS, was one of them.
proc pse_port_registers {} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} continue
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set registers $name 0
        }
    }
    set chain_inputs {}
    for {set chain 1} {$chain < 32} {incr chain} {
        lappend chain_inputs "scan_in\[$chain\]"
    }
    set inputs [get_ports [concat {peer_in_valid peer_in_header[*] peer_in_data[*] peer_out_credit
                                   cache_valid cache_last cache_leave cache_slot[*] cache_data[*]} $chain_inputs]]
    set outputs [get_ports {peer_out_valid peer_out_header[*] peer_out_data[*] peer_in_credit
                            cache_ready cache_ack_valid cache_ack_error cache_ack_slot[*] scan_out[*]}]
    set found [dict create]
    foreach object [concat [sta::get_fanout -from $inputs -endpoints_only -flat] \
                           [sta::get_fanin -to $outputs -startpoints_only -flat]] {
        # Ports have no instance part in their name.
        set full [get_full_name $object]
        set slash [string last / $full]
        if {$slash < 0} continue
        set name [string range $full 0 [expr {$slash - 1}]]
        if {[dict exists $registers $name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# Late arrival in ps of the rising clock at a register's clock pin, over both
# corners (the slow one)
proc pse_clock_arrival {register} {
    set pin [sta::find_pin $register/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco_buffers: no clock pin on $register"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "eco_buffers: no clock arrival at $register/CLK"
    }
    return [expr {[$path arrival] * 1e12}]
}

# Arrivals {register ps}, their mean, earliest and latest
proc pse_port_arrivals {registers} {
    sta::worst_slack_cmd max
    set arrivals [lmap register $registers {list $register [pse_clock_arrival $register]}]
    set values [lmap pair $arrivals {lindex $pair 1}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    return [list $arrivals $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The instance of a register that the timer names
proc pse_register_inst {register} {
    # The database keeps the escapes of a name that the netlist escaped.
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $register]]
    }
    if {$inst eq "NULL"} {
        error "eco_buffers: no instance $register in the database"
    }
    return $inst
}

set port_registers [pse_port_registers]
if {[llength $port_registers] < 100} {
    error "eco_buffers: only [llength $port_registers] port registers of clk found"
}
set early $::env(PSE_ECO_PORT_EARLY_PS)
lassign [pse_port_arrivals $port_registers] arrivals mean lowest highest
puts [format "eco_buffers: %d port registers of clk, mean %.1f ps, earliest %.1f ps, latest %.1f ps (slow corner)" \
    [llength $port_registers] $mean $lowest $highest]
set drivers [dict create]
foreach pair $arrivals {
    lassign $pair register arrival
    if {$arrival < $mean - $early} {
        set inst [pse_register_inst $register]
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco_buffers: no driver of the clock net of $register"
        }
        dict lappend drivers [[$driver getInst] getName] [format "%s %.1f" $register $arrival]
    } elseif {$arrival > $mean + $early} {
        puts [format "eco_buffers: port register %s arrives at %.1f ps, %.1f ps after the mean" \
            $register $arrival [expr {$arrival - $mean}]]
    }
}
set port_pad_nets {}
set ::pse_port_pads 0
dict for {name early_registers} $drivers {
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    lassign [$iterm getAvgXY] found x y
    set index [incr ::pse_port_pads]
    set pad clkpad_port_${pass}_$index
    # The database keeps the escapes of a name that the netlist escaped.
    set load [sta::find_pin [string map {\\ ""} $name]/$input]
    if {$load eq "NULL" || $load eq ""} {
        error "eco_buffers: no pin $name/$input in the timer"
    }
    insert_buffer -buffer_cell $::env(PSE_CLOCK_PAD_CELL) -load_pins $load \
        -location [list [pse_microns $x] [pse_microns $y]] -buffer_name $pad -net_name ${pad}_net
    # The new buffer drives the pin now; insert_buffer may number the names
    # that it is given.
    set pad_net [$iterm getNet]
    set pad_inst [[$pad_net getFirstOutput] getInst]
    $pad_net setSigType CLOCK
    lappend port_pad_nets [$pad_net getName] [[[$pad_inst findITerm A] getNet] getName]
    puts "eco_buffers: [$pad_inst getName] ahead of $name for [llength $early_registers] early port registers: $early_registers"
}
if {[llength $port_pad_nets]} {
    set twin_nets [lsort -unique [concat $twin_nets $port_pad_nets]]
    pse_edit_parasitics $twin_nets
    lassign [pse_port_arrivals $port_registers] arrivals mean lowest highest
}
puts [format "eco_buffers: %d clock drivers padded for port registers; mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    [dict size $drivers] $mean $lowest $highest [expr {max($mean - $lowest, $highest - $mean)}]]
pse_figures "after the port register pads"

# Late port registers. Run route-15's routed database had one port register,
# u_peer_rx.beat_low_reg, 58.3 ps after the port registers' mean at SS
# (scripts/clock_skew.tcl on its own extraction), clocked through a
# long-net repeater that the tree builder put on a net of 11 sinks up to
# 109 um apart, from a region tap 43 um away across the channel between two
# banks' macros. No delay buffer makes a clock earlier, so such a register
# is moved to another leaf net: one driven by a clock buffer below the same
# clock gate (or below none, as the register was), whose driver stands
# within PSE_ECO_PORT_MOVE_UM of the register's clock pin, whose register
# sinks arrive on average within half of PSE_ECO_PORT_EARLY_PS of the mean,
# nearest first. A move stands if, on the placement's estimate of both
# nets, the register then arrives within PSE_ECO_PORT_EARLY_PS less
# PSE_ECO_PORT_MOVE_MARGIN_PS of the mean, no port register is newly further
# than PSE_ECO_PORT_EARLY_PS from it, and no input pin of the new net reads
# over the clock limit less its margin unless it did before; else it is
# undone and the next leaf net is tried, up to five. The moved register's
# paths gain or lose the clock that it gains, and the step's timing repair
# below sees them. The register keeps its place, so the scan order and the
# gating (the same clock gate or none) stay as they are.

# The first cell above a clock net that is not a buffer (a clock gate), or
# the clock port that drives the net through buffers only
proc pse_clock_gate_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return "port [lsort $ports]"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "cell [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "open [$inst getName]"
        }
    }
    error "eco_buffers: no clock gate or port within 64 buffers of [$net getName]"
}

# Mean late arrival (ps) of the register clock pins on a net, or -1 where it
# has none
proc pse_net_register_arrival {net} {
    set values {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lappend values [pse_clock_arrival [string map {\\ ""} [$inst getName]]]
    }
    if {![llength $values]} {
        return -1
    }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# The port registers other than the moved one that were within the limit of
# the mean before a trial and are beyond it after: a move may not push one
# out, but the late registers not yet moved stay beyond it
proc pse_pushed_out {before mean after new_mean limit moved} {
    set within [dict create]
    foreach pair $before {
        if {abs([lindex $pair 1] - $mean) <= $limit} {
            dict set within [lindex $pair 0] 1
        }
    }
    set pushed {}
    foreach pair $after {
        lassign $pair register arrival
        if {$register ne $moved && [dict exists $within $register] && abs($arrival - $new_mean) > $limit} {
            lappend pushed $register
        }
    }
    return $pushed
}

set move_um     $::env(PSE_ECO_PORT_MOVE_UM)
set move_margin $::env(PSE_ECO_PORT_MOVE_MARGIN_PS)
set ::pse_port_moves 0
set moved_nets {}
sta::worst_slack_cmd max
lassign [pse_port_arrivals $port_registers] arrivals mean lowest highest
foreach pair $arrivals {
    lassign $pair register arrival
    if {$arrival <= $mean + $early} continue
    # Arrivals are computed anew after the last trial's edit.
    sta::worst_slack_cmd max
    set clock_pin [[pse_register_inst $register] findITerm CLK]
    set old_net [$clock_pin getNet]
    set gate [pse_clock_gate_of $old_net]
    lassign [$clock_pin getAvgXY] found rx ry
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getName] eq [$old_net getName]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [pse_microns [expr {abs($dx - $rx) + abs($dy - $ry)}]]
        if {$distance > $move_um} continue
        set net_arrival [pse_net_register_arrival $net]
        if {$net_arrival < 0 || abs($net_arrival - $mean) > $early / 2.0} continue
        if {[pse_clock_gate_of $net] ne $gate} continue
        lappend candidates [list $distance $net $net_arrival]
    }
    puts [format "eco_buffers: port register %s (%s), %.1f ps after the mean, %d leaf nets to try" \
        $register $gate [expr {$arrival - $mean}] [llength $candidates]]
    set done 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
        lassign $candidate distance net net_arrival
        set slew_before [pse_net_slew $net]
        $clock_pin disconnect
        $clock_pin connect $net
        est::estimate_parasitic_net [get_nets [$old_net getName]]
        est::estimate_parasitic_net [get_nets [$net getName]]
        sta::delays_invalid
        lassign [pse_port_arrivals $port_registers] trial trial_mean trial_lowest trial_highest
        set new_arrival [pse_clock_arrival $register]
        set slew_after [pse_net_slew $net]
        set offset [expr {$new_arrival - $trial_mean}]
        set pushed [pse_pushed_out $arrivals $mean $trial $trial_mean $early $register]
        set fits [expr {abs($offset) <= $early - $move_margin && ![llength $pushed]
                        && $slew_after <= max($clock_limit, $slew_before)}]
        puts [format "eco_buffers: %s on %s (%.1f um, its registers at %.1f ps): %.1f ps from the mean, new net's pins at most %.1f ps, %d other port registers pushed beyond %.0f ps, %s" \
            $register [$net getName] $distance $net_arrival $offset $slew_after [llength $pushed] $early \
            [expr {$fits ? "kept" : "undone"}]]
        if {$fits} {
            lappend moved_nets [$old_net getName] [$net getName]
            incr ::pse_port_moves
            set done 1
            break
        }
        $clock_pin disconnect
        $clock_pin connect $old_net
        est::estimate_parasitic_net [get_nets [$old_net getName]]
        est::estimate_parasitic_net [get_nets [$net getName]]
        sta::delays_invalid
    }
    if {!$done} {
        puts "eco_buffers: port register $register stays on [$old_net getName]"
    }
}
if {[llength $moved_nets]} {
    set twin_nets [lsort -unique [concat $twin_nets $moved_nets]]
    pse_edit_parasitics $twin_nets
}
lassign [pse_port_arrivals $port_registers] arrivals mean lowest highest
puts [format "eco_buffers: %d late port registers moved; mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $::pse_port_moves $mean $lowest $highest [expr {max($mean - $lowest, $highest - $mean)}]]
pse_figures "after the port register moves"

# ----------------------------------------------------------------------------
# Data pins over the limit, setup and hold
# ----------------------------------------------------------------------------

# The figures after the step come from a new extraction
# (flow/eco_buffers_extract.tcl), read by the swaps that follow.
#
# Input delay cells are delays. The repair sizes them like any driver (in a
# trial on route-8's database an HB4xp67 became a BUFx2, and cache_data[245]
# lost 70 ps of hold at SS), and a kept cell stops it (RSZ-3006 when a kept
# cell is a load of a net that it buffers, RSZ-3009 in hold repair, run
# route-6). So each input delay cell that the repairs sized gets its master
# back, and a BUFx2 beside it then drives its net where that net reads over
# the limit.
set delay_masters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^inpad_[0-9]+$} [$inst getName]]} {
        dict set delay_masters [$inst getName] [[$inst getMaster] getName]
    }
}
proc pse_restore_delays {masters limit} {
    set block [ord::get_db_block]
    set restored 0
    set buffered 0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
        replace_cell $name [lindex [get_lib_cells */$master] 0]
        incr restored
        set net [[$inst findITerm Y] getNet]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst > $limit} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
                -location [list [pse_microns $x] [pse_microns $y]] \
                -buffer_name inpad_eco[incr ::pse_eco_pads] -net_name inpad_eco${::pse_eco_pads}_net
            incr buffered
        }
    }
    puts "eco_buffers: $restored input delay cells sized back, $buffered of their nets buffered"
}
# Pass 2's names follow pass 1's (inpad_eco1001 and on).
set ::pse_eco_pads [expr {($pass - 1) * 1000}]

repair_design -slew_margin $::env(PSE_ECO_DESIGN_MARGIN) -cap_margin $::env(PSE_ECO_DESIGN_MARGIN) -verbose
pse_figures "after repair_design"
pse_slew_count "after repair_design"

# No buffer removal: with the global route of the routed database loaded,
# the resizer joins the routes of the two nets of a buffer that it removes,
# and stopped with GRT-0703 on a net whose route reached no pin position
# (make final of commit 8ceed13, on route-8's routed database).
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal -setup_margin $::env(PSE_ECO_BUFFER_SETUP_MARGIN) \
    -repair_tns 100 -verbose
set_dont_use $slvt_cells
pse_figures "after setup repair"

# The setup repair may take out a buffer of the transition repair. On
# route-8's database the second transition repair cost 12 ps of setup (a
# trial of the edits), so the setup repair runs again.
repair_design -slew_margin $::env(PSE_ECO_DESIGN_MARGIN) -cap_margin $::env(PSE_ECO_DESIGN_MARGIN) -verbose
pse_figures "after the second repair_design"
pse_slew_count "after the second repair_design"
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal -setup_margin $::env(PSE_ECO_BUFFER_SETUP_MARGIN) \
    -repair_tns 100 -verbose
set_dont_use $slvt_cells
pse_figures "after the second setup repair"

# The input delay cells get their masters back, and a last setup pass sizes
# other cells only, with the input delay cells kept, as in flow/cts.tcl.
# Their nets are data nets, held to the 75 ps data limit less the same margin.
pse_restore_delays $delay_masters [expr {75.0 - $::env(PSE_ECO_CLOCK_SLEW_MARGIN)}]
set_dont_touch [get_cells inpad_*]
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -setup_margin $::env(PSE_ECO_BUFFER_SETUP_MARGIN) -repair_tns 100 -verbose
set_dont_use $slvt_cells
unset_dont_touch [get_cells inpad_*]
pse_figures "after the input delay cells"
pse_slew_count "after the input delay cells"

report_check_types -max_slew -violators > [file join $reports eco_buffers${pass}_electrical_edits.txt]

if {[catch {repair_timing -hold -hold_margin $::env(PSE_ECO_BUFFER_HOLD_MARGIN) \
        -setup_margin $::env(PSE_ECO_BUFFER_SETUP_MARGIN) \
        -max_buffer_percent $::env(PSE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    # The changes made before a failure still need their routes, so the stage
    # goes on and the figures after the ECO show what was left.
    puts "eco_buffers: hold repair stopped: $message"
}
pse_figures "after hold repair"
pse_slew_count "after hold repair"

# ----------------------------------------------------------------------------
# Legalization: only new and resized cells move (not threshold swaps)
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [pse_footprint $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count of the cells that the edits added, resized or moved
set new 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr new
    } elseif {[dict get $before $name] ne [list [pse_footprint $inst] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "eco_buffers: $new new cells, $changed resized or moved"

# Pass 1 (PSE_BUF_REROUTE all): every signal and clock net loses its wires
# and keeps its guide: the global route of the changed nets is new, that of
# the others is the flow's. Run route-9's first run removed only the wires of
# the changed nets' (3,825) and stopped four times with DRT-1231 on pins of
# untouched flops (scan enable and scan input pins), twice in the router's
# third pass, about 35 minutes in; the router judges a pin's access against
# the wires that it keeps, and the sign-off tool's notes report that removing
# every wire and keeping the guides routed clean.
#
# Pass 2 (PSE_BUF_REROUTE changed): only the nets of new, resized or moved
# cells and of the clock twins lose their wires, and no net keeps a
# non-default rule. Routing the whole block again costs setup and hold
# across it (route-10: setup +10.9 ps after the edits, -48.5 ps routed).
# Trial route-10b so removed the wires of 1,245 nets and took the rule off
# 26 nets; its router ended with no marker and no DRT-1231 in 63 minutes, and
# a sign-off run of slack read setup +14.5 ps at SS and hold +5.1 ps at
# FF_aged against the flow's +7.6 and +5.1 ps after its swaps. New nets get
# no rule; the trial did not test the change of rule apart.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [pse_footprint $inst] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $twin_nets {
    dict set touched $name [$block findNet $name]
}
set nets {}
if {$reroute eq "all"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
} else {
    set nets [dict values $touched]
    set ndr 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr
        }
    }
    puts "eco_buffers: non-default rule taken off $ndr nets"
}
set destroyed 0
foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco_buffers: wires of $destroyed nets removed"

global_route -end_incremental
puts "eco_buffers: edits and global route took [expr {[clock seconds] - $t0}] s"

# The clock trunk nets whose global route is new (those of new, resized or
# moved cells and of the twins) get guides on their pins' cells, as in the
# detailed route stage (flow/clock_guides.tcl, flow/route_pre.tcl); the
# others keep the guides that the routed database holds.
source [file join [file dirname [info script]] clock_guides.tcl]
set clock_touched {}
dict for {name net} $touched {
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_touched $name
    }
}
puts "eco_buffers: [llength $clock_touched] clock nets with a new global route"
if {[llength $clock_touched]} {
    pse_clock_guides $clock_touched
}

# ----------------------------------------------------------------------------
# Detailed route (flow/eco_route.tcl)
# ----------------------------------------------------------------------------

# The router runs in a new process on the database written here, with the
# suffix _retry (the Makefile's router attempts). In run route-15, pass 1's
# router in this process, beside the timer and the extraction read at four
# corners, was killed by the kernel for want of memory in its first
# iteration (46.1 GB by the router's count, 49.0 GB resident); the detailed
# route stage alone had peaked at 46.7 GB on the same block.
orfs_write_db [file join $::env(RESULTS_DIR) [file rootname $::env(PSE_BUF_OUT)]_retry.odb]
puts "eco_buffers: database for the router written; edits took [expr {[clock seconds] - $t0}] s"
