# ============================================================================
# synth.tcl : Yosys synthesis of pse with clock gating
# ============================================================================

yosys -import

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports $::env(OBJECTS_DIR)

set units {pse_peer_rx pse_peer_tx pse_bank pse_member pse_intake pse_map pse_tags pse_regs}

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# RTL
set slang_args [list --top $::env(DESIGN_NAME) --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach macro $::env(PSE_MACROS) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis, units kept apart
# ----------------------------------------------------------------------------

# Each unit stays a module until mapping is done, so that cells can be counted
# by unit. Wrappers, codecs and synchronizers merge into the unit above them.
# The front end names each instance's module UNIT$PATH.
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# Register arrays become flops before synthesis, and state machines keep
# their RTL encoding. Widened arrays and one-hot states gave RTL names to
# other bits (age[1][0] held RTL age[16][0] in run route-1), and sign-off
# pairs registers by name.
yosys proc
memory_collect
memory_map
opt_clean

synth -top $::env(DESIGN_NAME) -flatten -nofsm -run :fine
synth -top $::env(DESIGN_NAME) -flatten -run fine: -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
opt -purge

# Flops are named after their register (u_bank0.fx_q[5]_reg), which the scan
# stitch reads to find synchronizer stages.
yosys rename -wire -suffix _reg t:\$_*DFF*

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Registers that share an enable get one gate. SE is tied low here and joined
# to scan_en when the flops are swapped for scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(PSE_CLOCK_GATE_MIN_FLOPS)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# SLVT is left to the timing repair, which swaps it in on critical cells only
# (at most 32% of cells may be SLVT).
set liberty_args {}
foreach lib $::env(LIB_FILES) {
    if {[string match *_SLVT_* [file tail $lib]]} continue
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Flops come from the first threshold flavour only.
set flop_library [lsearch -inline -glob $::env(LIB_FILES) *SEQ_$::env(PRIMARY_VT)_*]
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

setundef -zero

set constraints [file join $::env(OBJECTS_DIR) abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

# Cells get public names, so that the flat names keep the unit path.
yosys rename -enumerate

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

tee -o $reports/synth_cells_by_module.txt stat -top $::env(DESIGN_NAME) {*}$liberty_args

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
