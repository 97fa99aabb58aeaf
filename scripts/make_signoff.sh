#!/usr/bin/env bash
# ============================================================================
# make_signoff.sh : full rebuild, sign-off run and own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/logs
verdicts=()
failed=0

# One step: its log goes to build/logs, its verdict to the summary.
step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/logs/$name.log" 2>&1; then
        verdicts+=("PASS  $name")
    else
        verdicts+=("FAIL  $name (build/logs/$name.log)")
        failed=1
    fi
    tail -n 3 "build/logs/$name.log"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Every later step reads the final database, so a failed build stops here.
if ! make final > build/logs/flow.log 2>&1; then
    tail -n 20 build/logs/flow.log
    echo "MAKE SIGNOFF FAIL: the flow did not reach the GDS (build/logs/flow.log)"
    exit 1
fi

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# The sign-off command runs beside the own checks, which read the final
# database and write under build/ apart from it (about 35 and 45 minutes in
# run route-10, one after the other); its verdict is taken after them.
echo "== signoff: signoff run signoff/pse.toml --record (beside the own checks)"
signoff run signoff/pse.toml --record > build/logs/signoff.log 2>&1 &
signoff_pid=$!

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

final_odb=build/flow/results/asap7/pse/base/6_final.odb

step four-state   make four-state
step command-status make command-status
step depth-rate   make depth-rate
step mutant-proofs make mutant-proofs
step check-grade  make check-grade
step floorplan    make check-floorplan
step slvt-share   make slvt-share SLVT_ODB=$final_odb
step scan-shift   make scan-shift OWN_ODB=$final_odb
step clock-route  make clock-route OWN_ODB=$final_odb
step clock-skew   make clock-skew OWN_ODB=$final_odb
step clock-slew   make clock-slew OWN_ODB=$final_odb
step cell-classes make cell-classes OWN_ODB=$final_odb
step handoff      make handoff

wait "$signoff_pid"
signoff_status=$?
tail -n 3 build/logs/signoff.log
open=0
verdict=$(scripts/signoff_verdict.sh build/logs/signoff.log "$signoff_status")
case $? in
    0) ;;
    2) open=1 ;;
    *) failed=1 ;;
esac
verdicts=("$verdict" "${verdicts[@]}")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
printf '%s\n' "${verdicts[@]}"
if [ "$failed" -ne 0 ]; then
    echo "MAKE SIGNOFF FAIL"
    exit 1
fi
if [ "$open" -ne 0 ]; then
    echo "MAKE SIGNOFF OPEN: not signed off"
    exit 1
fi
echo "MAKE SIGNOFF PASS"
