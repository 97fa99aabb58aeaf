#!/bin/sh
# ============================================================================
# merged_extraction.sh : the clock trunk lift's merged nets, extracted
# ============================================================================
#
# Usage: tests/cases/clock_lift/merged_extraction.sh LIFT_ODB WORK
#
# LIFT_ODB is a database that the lift's trunk router run wrote
# (5_2_lift_trunk_routed.odb). The plain merge (the bad case) must leave a
# pin apart from its net in the extraction, as it did on run route-16's
# database; the flow's merge, which writes each merged net's wire again,
# must leave none. Prints PASS only then. Needs openroad and the
# platform's extraction rules (RCX_RULES, or the installed flow's).
set -u
here=$(cd "$(dirname "$0")" && pwd)
odb=$1
work=$2
rules=${RCX_RULES:-/opt/orfs/flow/platforms/asap7/rcx_patterns.rules}
mkdir -p "$work"
for mode in plain rewritten; do
    LIFT_ODB=$odb LIFT_MODE=$mode LIFT_SPEF=$work/$mode.spef RCX_RULES=$rules \
        openroad -no_init -no_splash -exit "$here/merged_extraction.tcl" > "$work/$mode.log" 2>&1
    grep -q "^merged_extraction: .* merged nets ($mode) extracted" "$work/$mode.log" || {
        echo "merged_extraction: FAIL the $mode extraction did not finish (see $work/$mode.log)"
        exit 1
    }
done
if python3 "$here/spef_apart.py" "$work/plain.spef.nets" "$work/plain.spef" > "$work/plain.apart"; then
    echo "merged_extraction: FAIL the plain merge left no pin apart; the bad case shows nothing"
    exit 1
fi
grep -q "pins apart, 0 nets unreadable" "$work/plain.apart" || {
    echo "merged_extraction: FAIL the plain merge's extraction was not read"; exit 1; }
if ! python3 "$here/spef_apart.py" "$work/rewritten.spef.nets" "$work/rewritten.spef" > "$work/rewritten.apart"; then
    echo "merged_extraction: FAIL the flow's merge left pins apart:"
    tail -5 "$work/rewritten.apart"
    exit 1
fi
echo "merged_extraction: PASS plain merge: $(tail -1 "$work/plain.apart" | sed 's/^spef_apart: //'); flow's merge: $(tail -1 "$work/rewritten.apart" | sed 's/^spef_apart: //')"
