#!/usr/bin/env bash
# ============================================================================
# eco_keep_buffers.sh : keep the buffered database only where it gains
# ============================================================================
# Usage: flow/eco_keep_buffers.sh RESULTS_DIR BUFFERS_LOG CHECK_LOG ROUTER_REPORT
#
# The buffer step (flow/eco_buffers.tcl) prints the figures of the database
# before it, with the swaps' extraction; flow/eco_check.tcl prints those of
# the buffered database with its own extraction. The buffered database
# replaces 5_2_route.odb when its router report holds no marker, no slack
# gets worse unless it stays met, and fewer or as many pins are over the
# transition limit.

set -euo pipefail
results=$1
buffers_log=$2
check_log=$3
drc=$4

fail() { echo "eco_keep_buffers: FAIL $*" >&2; exit 1; }

# setup and hold (ps) of the line 'PREFIX TITLE, setup S ps, TNS T ps, hold H ps'
figures() {
    local line
    line=$(grep -E "^$1: $2, setup -?[0-9.]+ ps, TNS -?[0-9.]+ ps, hold -?[0-9.]+ ps$" "$3" | tail -n 1) || true
    [ -n "$line" ] || fail "no line '$1: $2' in $3"
    sed -E 's/.*setup (-?[0-9.]+) ps, TNS -?[0-9.]+ ps, hold (-?[0-9.]+) ps$/\1 \2/' <<< "$line"
}
# pins over the transition limit of the line 'PREFIX TITLE, N pins over the transition limit'
slews() {
    local line
    line=$(grep -E "^$1: $2, [0-9]+ pins over the transition limit$" "$3" | tail -n 1) || true
    [ -n "$line" ] || fail "no line '$1: $2, N pins over' in $3"
    sed -E 's/.*, ([0-9]+) pins over.*/\1/' <<< "$line"
}

[ -f "$buffers_log" ] || fail "no log $buffers_log"
[ -f "$check_log" ] || fail "no log $check_log"
[ -f "$drc" ] || fail "no router report $drc"
[ -f "$results/5_2_buffered.odb" ] || fail "no database $results/5_2_buffered.odb"

read -r setup_before hold_before < <(figures eco_buffers before "$buffers_log")
slews_before=$(slews eco_buffers before "$buffers_log")
read -r setup_after hold_after < <(figures eco "after the buffers" "$check_log")
slews_after=$(slews eco "after the buffers" "$check_log")
violations=$(grep -c "^violation type:" "$drc" || true)

echo "eco_keep_buffers: before setup $setup_before ps, hold $hold_before ps, $slews_before pins over;" \
     "after the buffers setup $setup_after ps, hold $hold_after ps, $slews_after pins over, $violations router markers"
keep=$(awk -v sb="$setup_before" -v sa="$setup_after" -v hb="$hold_before" -v ha="$hold_after" \
           -v nb="$slews_before" -v na="$slews_after" -v v="$violations" \
    'BEGIN { print (v == 0 && (sa >= sb || sa >= 0) && (ha >= hb || ha >= 0) && na <= nb) ? 1 : 0 }')
if [ "$keep" -eq 1 ]; then
    cp "$results/5_2_buffered.odb" "$results/5_2_route.odb"
    echo "eco_keep_buffers: the buffered database is kept"
else
    echo "eco_keep_buffers: the buffers lose, the database before them is kept"
fi
