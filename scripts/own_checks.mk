# ============================================================================
# own_checks.mk : scan, clock and cell class checks
# ============================================================================

OWN_ODB          ?= build/flow/results/asap7/pse/base/6_final.odb
SCAN_SHIFT_ODB   ?= $(OWN_ODB)
CLOCK_ROUTE_ODB  ?= $(OWN_ODB)
CLOCK_SKEW_ODB   ?= $(OWN_ODB)
CLOCK_SLEW_ODB   ?= $(OWN_ODB)
CELL_CLASSES_ODB ?= $(OWN_ODB)

# No skew limit is stated for the design. Sign-off holds ASAP7 port registers
# within 5% of the period or 30 ps of their mean clock arrival, read as the
# larger (50 ps at 1 GHz), and twice that is the spread allowed over every
# sink.
CLOCK_SKEW_LIMIT_PS ?= 100
CLOCK_SKEW_CORNERS  ?= SS TT FF FF_aged

# The grade's clock transition limit, at every sign-off corner. Parasitics are
# extracted from the routed wires; estimate takes them from placement for a
# database before routing, whose figures are not sign-off figures.
CLOCK_SLEW_LIMIT_PS   ?= 45
CLOCK_SLEW_CORNERS    ?= SS TT FF FF_aged
CLOCK_SLEW_PARASITICS ?= extract

OWN_WORK     := build/own
OWN_CASES    := $(OWN_WORK)/cases
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: scan-shift clock-route clock-skew clock-slew cell-classes

# ============================================================================
# Scan shift
# ============================================================================

scan-shift:
	@mkdir -p $(OWN_CASES)
	scripts/scan_shift.sh $(SCAN_SHIFT_ODB) --out $(OWN_WORK)/scan_shift/good
	CHECK_ODB=$(SCAN_SHIFT_ODB) CHECK_OUTPUT=$(OWN_CASES)/scan_swap.odb CHECK_CASE=swap \
	    $(OWN_OPENROAD) tests/cases/scan_shift_bad.tcl
	! scripts/scan_shift.sh $(OWN_CASES)/scan_swap.odb --out $(OWN_WORK)/scan_shift/swap
	CHECK_ODB=$(SCAN_SHIFT_ODB) CHECK_OUTPUT=$(OWN_CASES)/scan_open.odb CHECK_CASE=open \
	    $(OWN_OPENROAD) tests/cases/scan_shift_bad.tcl
	! scripts/scan_shift.sh $(OWN_CASES)/scan_open.odb --out $(OWN_WORK)/scan_shift/open

# ============================================================================
# Clock routing
# ============================================================================

clock-route:
	@mkdir -p $(OWN_CASES)
	CHECK_ODB=$(CLOCK_ROUTE_ODB) CHECK_REPORT=$(OWN_WORK)/clock_route.txt CHECK_CSV=$(OWN_WORK)/clock_route.csv \
	    $(OWN_OPENROAD) scripts/clock_route.tcl
	CHECK_ODB=$(CLOCK_ROUTE_ODB) CHECK_OUTPUT=$(OWN_CASES)/clock_route_m3.odb \
	    $(OWN_OPENROAD) tests/cases/clock_route_bad.tcl
	! CHECK_ODB=$(OWN_CASES)/clock_route_m3.odb $(OWN_OPENROAD) scripts/clock_route.tcl

# ============================================================================
# Clock skew
# ============================================================================

clock-skew:
	@mkdir -p $(OWN_CASES)
	CHECK_CASE=late_sink CHECK_ODB=$(CLOCK_SKEW_ODB) CHECK_OUTPUT=$(OWN_CASES)/clock_skew_late_sink.odb \
	    $(OWN_OPENROAD) tests/cases/clock_skew_bad.tcl > $(OWN_WORK)/clock_skew_late_sink_case.log
	! CHECK_ODB=$(OWN_CASES)/clock_skew_late_sink.odb CHECK_CORNER=FF CHECK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	    $(OWN_OPENROAD) scripts/clock_skew.tcl > $(OWN_WORK)/clock_skew_late_sink.log
	sink=$$(sed -n 's/^clock_skew_bad: late sink \([^ ]*\) .*/\1/p' $(OWN_WORK)/clock_skew_late_sink_case.log); \
	    test -n "$$sink" && grep -F ' latest ' $(OWN_WORK)/clock_skew_late_sink.log | grep -qF "$$sink"
	CHECK_CASE=bare_spef CHECK_OUTPUT=$(OWN_CASES)/clock_skew_bare.spef $(OWN_OPENROAD) tests/cases/clock_skew_bad.tcl
	! CHECK_ODB=$(CLOCK_SKEW_ODB) CHECK_CORNER=SS CHECK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	    CHECK_SPEF=$(OWN_CASES)/clock_skew_bare.spef $(OWN_OPENROAD) scripts/clock_skew.tcl > $(OWN_WORK)/clock_skew_bare.log
	grep -q 'tree nets have no parasitics' $(OWN_WORK)/clock_skew_bare.log
	status=0; \
	for corner in $(CLOCK_SKEW_CORNERS); do \
	    CHECK_ODB=$(CLOCK_SKEW_ODB) CHECK_CORNER=$$corner CHECK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	        CHECK_SPEF_OUT=$(OWN_WORK)/clock_skew_$$corner.spef $(OWN_OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

# ============================================================================
# Clock transitions
# ============================================================================

CLOCK_SLEW = CHECK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CHECK_PARASITICS=$(CLOCK_SLEW_PARASITICS) \
             $(OWN_OPENROAD) scripts/clock_slew.tcl

# The measurement runs first; its exit status is kept while the weak leaf
# case runs, and the target fails on either. With extracted wires the case
# reads the measured database's extraction at FF: on route-15's final
# database the case's own extraction left the swapped leaf's input and
# output nets without parasitics (HB1xp67's pins stand elsewhere than the
# buffer's, so the routed wires no longer reach them), and the case stopped
# on that, not on its transitions.
CLOCK_SLEW_CASE_SPEF = $(if $(filter extract,$(CLOCK_SLEW_PARASITICS)),CHECK_SPEF=$(OWN_WORK)/clock_slew_FF.spef)

clock-slew:
	@mkdir -p $(OWN_CASES)
	rm -f $(OWN_WORK)/clock_slew_weak_leaf.csv $(OWN_WORK)/clock_slew_status
	status=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	    CHECK_ODB=$(CLOCK_SLEW_ODB) CHECK_CORNER=$$corner CHECK_CSV=$(OWN_WORK)/clock_slew_$$corner.csv \
	        CHECK_SPEF_OUT=$(OWN_WORK)/clock_slew_$$corner.spef $(CLOCK_SLEW) || status=1; \
	done; \
	echo $$status > $(OWN_WORK)/clock_slew_status
	CHECK_ODB=$(CLOCK_SLEW_ODB) CHECK_OUTPUT=$(OWN_CASES)/clock_slew_weak_leaf.odb \
	    $(OWN_OPENROAD) tests/cases/clock_slew_bad.tcl > $(OWN_WORK)/clock_slew_weak_leaf_case.log
	! CHECK_ODB=$(OWN_CASES)/clock_slew_weak_leaf.odb CHECK_CORNER=FF CHECK_CSV=$(OWN_WORK)/clock_slew_weak_leaf.csv \
	    $(CLOCK_SLEW_CASE_SPEF) $(CLOCK_SLEW) > $(OWN_WORK)/clock_slew_weak_leaf.log
	grep -q "clock pins over" $(OWN_WORK)/clock_slew_weak_leaf.log
	pin=$$(sed -n 's/^clock_slew_bad: weak leaf \([^ ]*\) .*/\1/p' $(OWN_WORK)/clock_slew_weak_leaf_case.log); \
	    test -n "$$pin" && awk -F, -v pin="\"$$pin\"" -v limit=$(CLOCK_SLEW_LIMIT_PS) \
	    '$$3 == pin && $$5 > limit { found = 1 } END { exit !found }' $(OWN_WORK)/clock_slew_weak_leaf.csv
	test "$$(cat $(OWN_WORK)/clock_slew_status)" = 0

# ============================================================================
# Cell classes
# ============================================================================

cell-classes:
	@mkdir -p $(OWN_CASES) $(OWN_WORK)/cell_classes
	CHECK_ODB=$(CELL_CLASSES_ODB) CHECK_REPORT=$(OWN_WORK)/cell_classes/$(basename $(notdir $(CELL_CLASSES_ODB))).txt \
	    $(OWN_OPENROAD) scripts/cell_classes.tcl
	CHECK_ODB=$(CELL_CLASSES_ODB) CHECK_OUTPUT=$(OWN_CASES)/cell_classes_master.odb CHECK_CASE=master \
	    $(OWN_OPENROAD) tests/cases/cell_classes_bad.tcl
	! CHECK_ODB=$(OWN_CASES)/cell_classes_master.odb $(OWN_OPENROAD) scripts/cell_classes.tcl
	CHECK_ODB=$(CELL_CLASSES_ODB) CHECK_OUTPUT=$(OWN_CASES)/cell_classes_name.odb CHECK_CASE=name \
	    $(OWN_OPENROAD) tests/cases/cell_classes_bad.tcl
	! CHECK_ODB=$(OWN_CASES)/cell_classes_name.odb $(OWN_OPENROAD) scripts/cell_classes.tcl
