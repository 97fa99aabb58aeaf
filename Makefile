# ============================================================================
# Makefile : Fillmore-PSE build, flow and checks
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE    ?= $(shell command -v yosys)

FLOW_WORK    ?= build/flow
RESULTS      := $(FLOW_WORK)/results/asap7/pse/base
REPORTS      := $(FLOW_WORK)/reports/asap7/pse/base
LOGS         := $(FLOW_WORK)/logs/asap7/pse/base
STAMPS       := $(FLOW_WORK)/stamps
GRADE        := build/grade

FLOW_CORES   ?= 8
PSE_MACROS   := fakeram_256x128 fakeram_256x64 fakeram7_2048x39

# The platform sets DONT_USE_CELLS with '=', so the list is given on the
# command line. DFFHQx4 has no scan twin. SLVT cells are freed only for the
# setup repair (flow/place.tcl), which keeps them to cells on failing paths,
# for leakage and aging at this grade.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) PYTHON_EXE=$(PYTHON_EXE) \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all grade synth floorplan place gplace cts grt route eco final flow-reports check-grade check-floorplan check-eco-select check-eco-keep-buffers \
        check-signoff-verdict ci-flow ci clean-flow bench sim command-status depth-rate four-state slvt-share signoff FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stage is redone when the content of its inputs changes, not their time:
# each stamp is rewritten only when the checksum of its files differs.
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

GRADE_INPUTS     := flow/grade/grade_setup.tcl
SYNTH_INPUTS      = $(sort $(wildcard rtl/*.sv)) flow/synth.tcl flow/config.mk \
                    constraints/pse_func.sdc constraints/pse_boundary.sdc \
                    constraints/pse_crossings.sdc
FLOORPLAN_INPUTS := flow/setup.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl \
                    flow/scan/scan_swap.tcl
PLACE_INPUTS     := flow/setup.tcl flow/scan/scan_stitch.tcl flow/gates.tcl flow/place.tcl
CTS_INPUTS       := flow/setup.tcl flow/layout.mk flow/cts_pre.tcl flow/cts.tcl \
                    flow/clock_pads.tcl flow/clock_twins.tcl flow/scan/scan_order.tcl
ROUTE_INPUTS     := flow/route.tcl
DRT_INPUTS       := flow/drt.mk flow/route_pre.tcl flow/clock_guides.tcl
EXTRACT_INPUTS   := flow/eco_extract.tcl
ECO_INPUTS       := flow/eco.mk flow/setup.tcl flow/wire_digest.tcl flow/eco.tcl
BUFFERS_INPUTS   := flow/eco_buffers.mk flow/setup.tcl flow/eco_buffers.tcl flow/eco_route.tcl \
                    flow/eco_buffers_extract.tcl flow/clock_guides.tcl flow/clock_twins.tcl
SELECT_INPUTS    := flow/eco_select.sh flow/eco_keep_buffers.sh
LIFT_INPUTS      := flow/clock_lift.tcl flow/clock_lift_route.tcl flow/clock_guides.tcl
MERGE_INPUTS     := flow/clock_lift_merge.tcl
FINAL_INPUTS     := flow/final.tcl

$(eval $(call stamp,grade,$(GRADE_INPUTS)))
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,drt,$(DRT_INPUTS)))
$(eval $(call stamp,extract,$(EXTRACT_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))
$(eval $(call stamp,select,$(SELECT_INPUTS)))
$(eval $(call stamp,buffers,$(BUFFERS_INPUTS)))
$(eval $(call stamp,lift,$(LIFT_INPUTS)))
$(eval $(call stamp,merge,$(MERGE_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

# ============================================================================
# Grade set-up
# ============================================================================

grade: $(GRADE)/pse_grade.sdc

$(GRADE)/pse_grade.sdc $(GRADE)/pse_grade.mk: $(STAMPS)/grade.sum
	tclsh flow/grade/grade_setup.tcl $(PLATFORM_DIR) $(GRADE) $(PSE_MACROS)

# ============================================================================
# Flow stages
# ============================================================================

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum $(GRADE)/pse_grade.sdc $(GRADE)/pse_grade.mk
	$(ORFS) do-yosys do-1_synth
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -4

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

gplace: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

# The router's memory grew to 47 GB of 48 at 12 threads in run route-1; fewer
# malloc arenas keep the freed blocks of its workers in use. V1 keep-outs
# (flow/route_pre.tcl) are drawn before detailed routing. The routed database
# is 5_2_drt.odb.
$(RESULTS)/5_2_drt.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.sum
	rm -f $(RESULTS)/5_2_drt.odb $(RESULTS)/5_2_route.odb
	MALLOC_ARENA_MAX=8 PRE_DETAIL_ROUTE_TCL=$(abspath flow/route_pre.tcl) \
	    $(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_drt.odb

# The ECO stage runs on the routed database (5_2_drt.odb) in processes of
# its own and writes 5_2_route.odb:
#   - the flow's extraction of the routed wires (flow/eco_extract.tcl);
#   - threshold swaps (flow/eco.tcl) on the routed database: 5_2_eco.odb,
#     and the selection of it or the routed database, whichever gains
#     (flow/eco_select.sh): 5_2_select.odb;
#   - pass 1 of the buffer step (flow/eco_buffers.tcl) on the routed
#     database: scan flop sizes, clock buffer twins, transition repair and
#     delay buffers, with the block routed again from its guides:
#     5_2_buffered.odb; its extraction (flow/eco_buffers_extract.tcl) and
#     threshold swaps on it: 5_2_beco.odb; kept over 5_2_select.odb where it
#     gains (flow/eco_keep_buffers.sh): 5_2_pass1.odb;
#   - pass 2 of the buffer step on 5_2_pass1.odb with its extraction, which
#     routes only the nets that it changes: 5_2_buffered2.odb; its extraction
#     and threshold swaps on it: 5_2_beco2.odb; kept over 5_2_pass1.odb where
#     it gains: 5_2_kept.odb;
#   - the clock trunk lift (flow/clock_lift.tcl) on 5_2_kept.odb with its
#     extraction: a buffer for each net with data pins over the transition
#     limit, then the trunk nets that the router took below M6 routed again
#     from M6 block pins above their pins, in two router runs, and merged
#     (flow/clock_lift_merge.tcl): 5_2_route.odb.
# Each step writes a database or extraction of its own, so make restarts at
# the step whose inputs changed. Threshold swaps change no shape, so each
# router report stands for the swaps made on its database; the swaps follow
# the buffer step, whose routing costs setup that they win back (run
# records route-9 and route-10).
eco: $(RESULTS)/5_2_route.odb

ECO_RUN     = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)
BUFFERS_RUN = MALLOC_ARENA_MAX=8 $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_buffers.tcl)
EXTRACT_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_buffers_extract.tcl)
ROUTE_RUN   = MALLOC_ARENA_MAX=8 $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl)

# Router attempts of a buffer pass, each in a new process: the first on the
# database that the pass's edits wrote, each later one after an attempt
# stopped on a pin without access (flow/eco_route.tcl): $(1) the pass's
# database stem, $(2) its log stem, $(3) its router report.
define buffers_retry
	for attempt in 1 2 3 4; do \
	    test -f $(RESULTS)/$(1)_retry.odb || break; \
	    mv $(RESULTS)/$(1)_retry.odb $(RESULTS)/$(1)_attempt.odb; \
	    PSE_BUF_RETRY=$(1)_attempt.odb PSE_BUF_ATTEMPT=$$attempt PSE_BUF_OUT=$(1).odb \
	        PSE_BUF_LOG=$(2)_attempt$$attempt PSE_BUF_DRC=$(3) \
	        $(ROUTE_RUN) RUN_LOG_NAME_STEM=$(2)_attempt$$attempt || test -f $(RESULTS)/$(1)_retry.odb; \
	done
	rm -f $(RESULTS)/$(1)_attempt.odb
	test -s $(RESULTS)/$(1).odb
endef

$(RESULTS)/5_eco.spef: $(RESULTS)/5_2_drt.odb $(STAMPS)/extract.sum
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_eco_extract
	test -s $@

$(RESULTS)/5_2_eco.odb: $(RESULTS)/5_2_drt.odb $(RESULTS)/5_eco.spef $(STAMPS)/eco.sum
	rm -f $@
	PSE_ECO_IN=5_2_drt.odb PSE_ECO_SPEF=5_eco.spef PSE_ECO_OUT=5_2_eco.odb PSE_ECO_REPORTS=eco \
	    $(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco
	test -s $@

$(RESULTS)/5_2_select.odb: $(RESULTS)/5_2_eco.odb $(STAMPS)/select.sum
	rm -f $@ $(RESULTS)/5_2_select.txt
	flow/eco_select.sh $(RESULTS) $(LOGS)/5_2_eco.log $(REPORTS)/5_route_drc.rpt

# One pass of the buffer step (flow/eco_buffers.tcl), its router attempts
# and its extraction: $(1) pass, $(2) input database, $(3) its
# extraction, $(4) the pass's database stem, $(5) its log stem, $(6) its
# router report, $(7) the wires removed (all or changed), $(8) settings of
# the pass, $(9) the pass's extraction.
define buffers_pass
	rm -f $(RESULTS)/$(4).odb $(RESULTS)/$(4)_retry.odb $(RESULTS)/$(9) $(REPORTS)/$(6)
	PSE_BUF_PASS=$(1) PSE_BUF_IN=$(2) PSE_BUF_SPEF=$(3) PSE_BUF_OUT=$(4).odb \
	    PSE_BUF_LOG=$(5) PSE_BUF_DRC=$(6) PSE_BUF_REROUTE=$(7) $(8) \
	    $(BUFFERS_RUN) RUN_LOG_NAME_STEM=$(5)
	test -s $(RESULTS)/$(4)_retry.odb
	$(call buffers_retry,$(4),$(5),$(6))
	PSE_EXTRACT_IN=$(4).odb PSE_EXTRACT_OUT=$(9) \
	    $(EXTRACT_RUN) RUN_LOG_NAME_STEM=$(5)_extract
	test -s $(RESULTS)/$(9)
endef

$(RESULTS)/5_2_buffered.odb: $(RESULTS)/5_2_drt.odb $(RESULTS)/5_eco.spef $(STAMPS)/buffers.sum
	$(call buffers_pass,1,5_2_drt.odb,5_eco.spef,5_2_buffered,5_2_eco_buffers,5_eco_buffers_drc.rpt,all,,5_buffered.spef)

$(RESULTS)/5_2_beco.odb: $(RESULTS)/5_2_buffered.odb $(STAMPS)/eco.sum
	rm -f $@
	PSE_ECO_IN=5_2_buffered.odb PSE_ECO_SPEF=5_buffered.spef PSE_ECO_OUT=5_2_beco.odb PSE_ECO_REPORTS=beco \
	    $(ECO_RUN) RUN_LOG_NAME_STEM=5_2_beco
	test -s $@

$(RESULTS)/5_2_pass1.odb: $(RESULTS)/5_2_select.odb $(RESULTS)/5_2_beco.odb $(STAMPS)/select.sum
	rm -f $@ $(RESULTS)/5_2_pass1.txt $(RESULTS)/5_pass1.spef
	flow/eco_keep_buffers.sh $(RESULTS) 5_2_select 5_2_beco 5_2_pass1 $(LOGS)/5_2_beco.log \
	    $(REPORTS)/5_eco_buffers_drc.rpt
	PSE_EXTRACT_IN=5_2_pass1.odb PSE_EXTRACT_OUT=5_pass1.spef \
	    $(EXTRACT_RUN) RUN_LOG_NAME_STEM=5_2_pass1_extract
	test -s $(RESULTS)/5_pass1.spef

# PSE_BUFFER_PASSES = 2 (the default) runs pass 2 after pass 1; 1 ends the
# ECO stage after pass 1 (5_2_pass1.odb is copied to 5_2_route.odb). Pass 2
# repairs the data pins that pass 1's routed wires leave over the transition
# limit (see runs/route-14.rst and runs/route-15.rst).
PSE_BUFFER_PASSES ?= 2
ifeq ($(PSE_BUFFER_PASSES),1)
$(RESULTS)/5_2_kept.odb: $(RESULTS)/5_2_pass1.odb
	rm -f $@ $(RESULTS)/5_2_kept.txt
	cp $(RESULTS)/5_2_pass1.txt $(RESULTS)/5_2_kept.txt
	cp $(RESULTS)/5_2_pass1.odb $@
else ifeq ($(PSE_BUFFER_PASSES),2)
$(RESULTS)/5_2_kept.odb: $(RESULTS)/5_2_pass1.odb $(RESULTS)/5_2_beco2.odb $(STAMPS)/select.sum
	rm -f $@ $(RESULTS)/5_2_kept.txt
	flow/eco_keep_buffers.sh $(RESULTS) 5_2_pass1 5_2_beco2 5_2_kept $(LOGS)/5_2_beco2.log \
	    $(REPORTS)/5_eco_buffers2_drc.rpt
else
$(error PSE_BUFFER_PASSES is 1 or 2, not '$(PSE_BUFFER_PASSES)')
endif

# Pass 2 repairs hold with a margin of PSE_ECO_BUFFER2_HOLD_MARGIN and
# transitions with one of PSE_ECO_DESIGN2_MARGIN (flow/eco_buffers.mk).
PASS2_SETTINGS = PSE_ECO_BUFFER_HOLD_MARGIN=$(PSE_ECO_BUFFER2_HOLD_MARGIN) \
                 PSE_ECO_DESIGN_MARGIN=$(PSE_ECO_DESIGN2_MARGIN)
$(RESULTS)/5_2_buffered2.odb: $(RESULTS)/5_2_pass1.odb $(STAMPS)/buffers.sum
	$(call buffers_pass,2,5_2_pass1.odb,5_pass1.spef,5_2_buffered2,5_2_eco_buffers2,5_eco_buffers2_drc.rpt,changed,$(PASS2_SETTINGS),5_buffered2.spef)

$(RESULTS)/5_2_beco2.odb: $(RESULTS)/5_2_buffered2.odb $(STAMPS)/eco.sum
	rm -f $@
	PSE_ECO_IN=5_2_buffered2.odb PSE_ECO_SPEF=5_buffered2.spef PSE_ECO_OUT=5_2_beco2.odb PSE_ECO_REPORTS=beco2 \
	    $(ECO_RUN) RUN_LOG_NAME_STEM=5_2_beco2
	test -s $@

# The clock trunk lift (flow/clock_lift.tcl) on the database that the buffer
# passes kept (5_2_kept.odb): the trunk nets that the router took below M6
# beyond pin access are routed again, their pins first to M6 block pins
# above them (stubs), then the nets on those pins (trunk), each router run in
# a process of its own (flow/clock_lift_route.tcl). The merge
# (flow/clock_lift_merge.tcl) joins them, writes each merged net's wire again
# in the router's form and writes 5_2_lift_merged.odb, copied as
# 5_2_route.odb; it fails where a router run left a violation or a merged
# net is not one piece with its pins. The merged stubs still break router
# rules where the trunk run, which does not see them, drew beside them.
# The lift's router runs take LIFT_CORES threads (4): in run route-16 the
# trunk run at eight threads grew from 42.6 to 49 GB in its third pass and
# was killed by the kernel for want of memory (the stub run at eight had
# peaked at 45.3 GB).
LIFT_CORES ?= 4
LIFT_RUN   = $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_lift.tcl)
LIFT_ROUTE = MALLOC_ARENA_MAX=8 $(ORFS) NUM_CORES=$(LIFT_CORES) run RUN_SCRIPT=$(abspath flow/clock_lift_route.tcl)

$(RESULTS)/5_kept.spef: $(RESULTS)/5_2_kept.odb $(STAMPS)/buffers.sum
	rm -f $@
	PSE_EXTRACT_IN=5_2_kept.odb PSE_EXTRACT_OUT=5_kept.spef \
	    $(EXTRACT_RUN) RUN_LOG_NAME_STEM=5_2_kept_extract
	test -s $@

$(RESULTS)/5_2_lift_repair.odb: $(RESULTS)/5_2_kept.odb $(RESULTS)/5_kept.spef $(STAMPS)/lift.sum
	rm -f $@
	PSE_LIFT_PHASE=repair PSE_LIFT_IN=5_2_kept.odb PSE_LIFT_SPEF=5_kept.spef PSE_LIFT_OUT=5_2_lift_repair.odb \
	    $(LIFT_RUN) RUN_LOG_NAME_STEM=5_2_lift_repair
	test -s $@

$(RESULTS)/5_2_lift_stubs.odb: $(RESULTS)/5_2_lift_repair.odb $(STAMPS)/lift.sum
	rm -f $@
	PSE_LIFT_PHASE=stubs PSE_LIFT_IN=5_2_lift_repair.odb PSE_LIFT_OUT=5_2_lift_stubs.odb \
	    $(LIFT_RUN) RUN_LOG_NAME_STEM=5_2_lift_stubs
	test -s $@

$(RESULTS)/5_2_lift_stubs_routed.odb: $(RESULTS)/5_2_lift_stubs.odb $(STAMPS)/lift.sum
	rm -f $@ $(REPORTS)/5_lift_stubs_drc.rpt
	PSE_LIFT_IN=5_2_lift_stubs.odb PSE_LIFT_OUT=5_2_lift_stubs_routed.odb PSE_LIFT_DRC=5_lift_stubs_drc.rpt \
	    $(LIFT_ROUTE) RUN_LOG_NAME_STEM=5_2_lift_stubs_route
	test -s $@

$(RESULTS)/5_2_lift_trunk.odb: $(RESULTS)/5_2_lift_stubs_routed.odb $(STAMPS)/lift.sum
	rm -f $@
	PSE_LIFT_PHASE=trunk PSE_LIFT_IN=5_2_lift_stubs_routed.odb PSE_LIFT_OUT=5_2_lift_trunk.odb \
	    $(LIFT_RUN) RUN_LOG_NAME_STEM=5_2_lift_trunk
	test -s $@

$(RESULTS)/5_2_lift_trunk_routed.odb: $(RESULTS)/5_2_lift_trunk.odb $(STAMPS)/lift.sum
	rm -f $@ $(REPORTS)/5_lift_trunk_drc.rpt
	PSE_LIFT_IN=5_2_lift_trunk.odb PSE_LIFT_OUT=5_2_lift_trunk_routed.odb PSE_LIFT_DRC=5_lift_trunk_drc.rpt \
	    $(LIFT_ROUTE) RUN_LOG_NAME_STEM=5_2_lift_trunk_route
	test -s $@

$(RESULTS)/5_2_lift_merged.odb: $(RESULTS)/5_2_lift_trunk_routed.odb $(STAMPS)/lift.sum $(STAMPS)/merge.sum
	rm -f $@
	PSE_LIFT_IN=5_2_lift_trunk_routed.odb PSE_LIFT_OUT=5_2_lift_merged.odb \
	    PSE_LIFT_DRC="5_lift_stubs_drc.rpt 5_lift_trunk_drc.rpt" \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_lift_merge.tcl) RUN_LOG_NAME_STEM=5_2_lift_merge
	test -s $@

# The merged database is the ECO stage's result. A router run on it
# (flow/clock_lift_clean.tcl, outside the build; the Makefile of commit
# ad563b8 runs it) was killed by the kernel for want of memory in its fourth
# pass at four threads in run route-17, its markers at 57, 56 and 56 after
# the first three.
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_lift_merged.odb
	rm -f $@
	cp $(RESULTS)/5_2_lift_merged.odb $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# A buffer pass's selection, seen to fail on a truncated log, a missing
# router report and missing databases or figures, to keep the database that
# the pass started from on a loss of setup, more pins over the transition
# limit or a router marker, and to write the figures of the database that it
# keeps
EKB_CASES = tests/cases/eco_buffers
EKB_WORK  = $(FLOW_WORK)/eco_keep
EKB       = flow/eco_keep_buffers.sh $(EKB_WORK) in buffered out
EKB_CLEAN = tests/cases/eco_select/clean_drc.rpt
check-eco-keep-buffers:
	rm -rf $(EKB_WORK) && mkdir -p $(EKB_WORK)
	! $(EKB) $(EKB_CASES)/gain.log $(EKB_CLEAN)
	cp $(EKB_CASES)/selected.txt $(EKB_WORK)/in.txt
	echo in > $(EKB_WORK)/in.odb
	! $(EKB) $(EKB_CASES)/gain.log $(EKB_CLEAN)
	echo buffered > $(EKB_WORK)/buffered.odb
	$(EKB) $(EKB_CASES)/gain.log $(EKB_CLEAN) | grep -q "buffered database buffered is kept as out"
	grep -qx buffered $(EKB_WORK)/out.odb
	grep -qx "eco: selected, setup 2.1 ps, TNS 0.0 ps, hold 0.4 ps" $(EKB_WORK)/out.txt
	grep -qx "eco: selected, 3 pins over the transition limit" $(EKB_WORK)/out.txt
	$(EKB) $(EKB_CASES)/setup_loss.log $(EKB_CLEAN) | grep -q "in is kept as out"
	grep -qx in $(EKB_WORK)/out.odb
	cmp -s $(EKB_CASES)/selected.txt $(EKB_WORK)/out.txt
	$(EKB) $(EKB_CASES)/slew_loss.log $(EKB_CLEAN) | grep -q "in is kept as out"
	$(EKB) $(EKB_CASES)/gain.log tests/cases/eco_select/short_drc.rpt | grep -q "in is kept as out"
	! $(EKB) $(EKB_CASES)/truncated.log $(EKB_CLEAN)
	! $(EKB) $(EKB_CASES)/gain.log tests/cases/eco_select/missing_drc.rpt

# The swaps' selection, seen to fail on a truncated log, a log without the
# transition counts and a missing router report, and to write the figures
# of the database that it keeps
ES_WORK = $(FLOW_WORK)/eco_select
ES      = flow/eco_select.sh $(ES_WORK)
check-eco-select:
	rm -rf $(ES_WORK) && mkdir -p $(ES_WORK)
	touch $(ES_WORK)/5_2_eco.odb $(ES_WORK)/5_2_drt.odb
	$(ES) tests/cases/eco_select/gain.log tests/cases/eco_select/clean_drc.rpt | grep -q "ECO database is kept"
	grep -qx "eco: selected, setup -3.2 ps, TNS -6.1 ps, hold -12.4 ps" $(ES_WORK)/5_2_select.txt
	grep -qx "eco: selected, 40 pins over the transition limit" $(ES_WORK)/5_2_select.txt
	$(ES) tests/cases/eco_select/loss.log tests/cases/eco_select/clean_drc.rpt | grep -q "routed database is kept"
	grep -qx "eco: selected, setup -21.7 ps, TNS -284.5 ps, hold -71.3 ps" $(ES_WORK)/5_2_select.txt
	grep -qx "eco: selected, 1165 pins over the transition limit" $(ES_WORK)/5_2_select.txt
	$(ES) tests/cases/eco_select/gain.log tests/cases/eco_select/short_drc.rpt | grep -q "routed database is kept"
	! $(ES) tests/cases/eco_select/truncated.log tests/cases/eco_select/clean_drc.rpt
	! $(ES) tests/cases/eco_select/no_slews.log tests/cases/eco_select/clean_drc.rpt
	! $(ES) tests/cases/eco_select/gain.log tests/cases/eco_select/missing_drc.rpt

# The verdict of the sign-off command in make signoff: only SIGNOFF PASS with
# exit 0 passes, SIGNOFF OPEN is refused as open, and a failed or truncated
# log fails
SV_CASES = tests/cases/signoff_verdict
SV_WORK  = build/signoff_verdict
SV       = scripts/signoff_verdict.sh
check-signoff-verdict:
	rm -rf $(SV_WORK) && mkdir -p $(SV_WORK)
	$(SV) $(SV_CASES)/pass.log 0 | grep -qx "PASS  signoff"
	status=0; $(SV) $(SV_CASES)/open.log 0 > $(SV_WORK)/open.txt || status=$$?; test $$status -eq 2
	grep -q "^OPEN  signoff" $(SV_WORK)/open.txt
	status=0; $(SV) $(SV_CASES)/fail.log 1 > $(SV_WORK)/fail.txt || status=$$?; test $$status -eq 1
	status=0; $(SV) $(SV_CASES)/pass.log 1 > $(SV_WORK)/pass_status.txt || status=$$?; test $$status -eq 1
	status=0; $(SV) $(SV_CASES)/truncated.log 0 > $(SV_WORK)/truncated.txt || status=$$?; test $$status -eq 1

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Pictures and short excerpts of the placement reports for runs/place
flow-reports: $(RESULTS)/3_place.odb
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_DIR=$(FLOW_WORK)/pictures $(OPENROAD_RUN) flow/pictures.tcl
	$(PYTHON_EXE) flow/pictures.py $(FLOW_WORK)/pictures
	mkdir -p runs/place
	cp $(FLOW_WORK)/pictures/layout.png $(FLOW_WORK)/pictures/density.png runs/place/
	{ echo "# written by make flow-reports from the synthesis report"; \
	  grep -m1 -A14 "=== design hierarchy ===" $(REPORTS)/synth_cells_by_module.txt; \
	  grep "Chip area for top" $(REPORTS)/synth_cells_by_module.txt; } > runs/place/synth_cells.txt
	{ echo "# written by make flow-reports from the placement reports"; \
	  cat $(REPORTS)/place_summary.txt; echo; cat $(REPORTS)/scan_chains.txt | tail -3; } > runs/place/summary.txt
	{ echo "# written by make flow-reports: worst setup paths of clk at placement (slow corner, aged)"; \
	  head -3 $(REPORTS)/place_paths.txt; \
	  awk '/^Startpoint:/ { block = $$0; inside = 1; keep = 0; next } \
	       inside { block = block "\n" $$0 } \
	       /^Path Group: clk$$/ { keep = 1 } \
	       inside && /slack \(/ { inside = 0; if (keep && shown < 4) { print block "\n"; shown++ } }' \
	      $(REPORTS)/place_paths.txt; } > runs/place/worst_paths.txt
	grep -q "Path Group: clk" runs/place/worst_paths.txt

clean-flow:
	rm -rf $(FLOW_WORK) $(GRADE)

# ============================================================================
# Own checks
# ============================================================================

ROUTING_SETTINGS = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
                   $(shell sed -n 's/^export \(M[A-Z_]*CLK_ROUTING_LAYER\) *= *\(.*\)/\1=\2/p' $(GRADE)/pse_grade.mk 2>/dev/null)

OPENROAD_RUN = openroad -no_init -no_splash -exit

check-grade: grade $(RESULTS)/1_synth.odb
	CHECK_SDC=constraints/pse_func.sdc $(OPENROAD_RUN) scripts/check_grade.tcl
	CHECK_SDC=constraints/pse_shift.sdc $(OPENROAD_RUN) scripts/check_grade.tcl
	! CHECK_SDC=tests/cases/grade_without_aging.sdc $(OPENROAD_RUN) scripts/check_grade.tcl
	! CHECK_SDC=tests/cases/grade_without_clock_slew.sdc $(OPENROAD_RUN) scripts/check_grade.tcl

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	env $(ROUTING_SETTINGS) CHECK_SYNTH_STAT=$(REPORTS)/synth_cells_by_module.txt CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_OUTPUT=$(FLOW_WORK)/floorplan_bad.odb \
	    $(OPENROAD_RUN) tests/cases/floorplan_bad.tcl
	! env $(ROUTING_SETTINGS) CHECK_SYNTH_STAT=$(REPORTS)/synth_cells_by_module.txt CHECK_ODB=$(FLOW_WORK)/floorplan_bad.odb \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl

# ============================================================================
# CI: flow through global placement
# ============================================================================

ci-flow: check-grade $(RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD_RUN) flow/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan
	signoff run signoff/pse.toml --early $(RESULTS)/3_3_place_gp.odb

ci: bench four-state check-eco-select check-eco-keep-buffers check-signoff-verdict ci-flow

# ============================================================================
# Model, bench and sign-off
# ============================================================================

include model/model.mk
include flow/drt.mk
include flow/eco.mk
include flow/eco_buffers.mk
include scripts/own_checks.mk
include flow/handoff/handoff.mk
include formal/formal.mk

# Every result rebuilt from the committed files, the whole sign-off run and
# the own checks (hours; outside CI)
signoff:
	scripts/make_signoff.sh

# Bench, coverage and mutants of the RTL through the sign-off command
bench:
	signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The bench alone in Verilator, outside the sign-off command
SIM_DIR   := build/sim
SIM_FILES := $(shell $(PYTHON_EXE) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
SIM_RUNS  := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

# The bench does not override parameters, so another depth is simulated from a
# copy of the top level with a changed default.
DEPTH ?= 4

$(SIM_DIR)/depth$(DEPTH)/Vpse_tb: $(SIM_FILES)
	mkdir -p $(SIM_DIR)/depth$(DEPTH)
	sed 's/parameter int PEER_QUEUE_DEPTH = 4/parameter int PEER_QUEUE_DEPTH = $(DEPTH)/' rtl/pse.sv > $(SIM_DIR)/depth$(DEPTH)/pse.sv
	grep -q 'PEER_QUEUE_DEPTH = $(DEPTH)' $(SIM_DIR)/depth$(DEPTH)/pse.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    --top-module pse_tb -Mdir $(SIM_DIR)/depth$(DEPTH) -j 8 \
	    $(filter-out rtl/pse.sv,$(SIM_FILES)) $(SIM_DIR)/depth$(DEPTH)/pse.sv > $(SIM_DIR)/depth$(DEPTH).log 2>&1

sim: $(SIM_DIR)/depth$(DEPTH)/Vpse_tb
	for run in $(SIM_RUNS); do $(SIM_DIR)/depth$(DEPTH)/Vpse_tb +test=$$run +period_ns=1 | grep -E "BENCH|FIGURE"; done

# CMD_STATUS.busy and command_done of RBLD_REQ and CLEAR_LOST, outside CI
command-status: $(SIM_DIR)/depth$(DEPTH)/Vpse_tb
	$(SIM_DIR)/depth$(DEPTH)/Vpse_tb +test=command_status +period_ns=1 | tee $(SIM_DIR)/command_status.log | grep -E "ERROR|BENCH"
	grep -q "^BENCH PASS" $(SIM_DIR)/command_status.log

# The peer rate at the depths below the plan (three entries must give 2.67 cycles per line)
depth-rate:
	$(MAKE) --no-print-directory DEPTH=3 $(SIM_DIR)/depth3/Vpse_tb
	$(PYTHON_EXE) scripts/depth_rate.py $(SIM_DIR)/depth3/Vpse_tb 2.67
	! $(PYTHON_EXE) scripts/depth_rate.py $(SIM_DIR)/depth3/Vpse_tb 2.00

# No control output may be unknown after reset (Icarus, four-state)
four-state:
	scripts/four_state.sh
	! scripts/four_state.sh --bench tests/cases/four_state_undriven_reset_tb.sv

# SLVT share of the placed cells, at most 32 %
SLVT_ODB ?= $(RESULTS)/3_place.odb
slvt-share: $(SLVT_ODB)
	CHECK_ODB=$(SLVT_ODB) $(OPENROAD_RUN) scripts/slvt_share.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_ODB=$(SLVT_ODB) CHECK_OUTPUT=$(FLOW_WORK)/slvt_share_bad.odb \
	    $(OPENROAD_RUN) tests/cases/slvt_share_bad.tcl
	! CHECK_ODB=$(FLOW_WORK)/slvt_share_bad.odb $(OPENROAD_RUN) scripts/slvt_share.tcl
