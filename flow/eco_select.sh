#!/usr/bin/env bash
# ============================================================================
# eco_select.sh : keep the swaps' database only where it gains
# ============================================================================
# Usage: flow/eco_select.sh RESULTS_DIR ECO_LOG ROUTER_REPORT
#
# flow/eco.tcl prints the figures of the routed database (5_2_drt.odb) and of
# its own (5_2_eco.odb) with the flow's extraction. The swaps' database
# becomes 5_2_select.odb when the router's report holds no marker and no
# slack gets worse unless it stays met; otherwise the routed database does.
# The figures of the database kept are written to 5_2_select.txt as the lines
# 'eco: selected, ...', which flow/eco_keep_buffers.sh reads.

set -euo pipefail
results=$1
log=$2
drc=$3

fail() { echo "eco_select: FAIL $*" >&2; exit 1; }

# The line 'eco: TITLE, setup S ps, TNS T ps, hold H ps'
figures_line() {
    local line
    line=$(grep -E "^eco: $1, setup -?[0-9.]+ ps, TNS -?[0-9.]+ ps, hold -?[0-9.]+ ps$" "$log" | tail -n 1) || true
    [ -n "$line" ] || fail "no line 'eco: $1' in $log"
    echo "$line"
}
# The line 'eco: TITLE, N pins over the transition limit'
slews_line() {
    local line
    line=$(grep -E "^eco: $1, [0-9]+ pins over the transition limit$" "$log" | tail -n 1) || true
    [ -n "$line" ] || fail "no line 'eco: $1, N pins over' in $log"
    echo "$line"
}
numbers() {
    sed -E 's/.*setup (-?[0-9.]+) ps, TNS -?[0-9.]+ ps, hold (-?[0-9.]+) ps$/\1 \2/' <<< "$1"
}

[ -f "$log" ] || fail "no log $log"
routed=$(figures_line routed)
routed_slews=$(slews_line routed)
after=$(figures_line "after the ECO")
after_slews=$(slews_line "after the ECO")
read -r setup_before hold_before < <(numbers "$routed")
read -r setup_after hold_after < <(numbers "$after")

[ -f "$drc" ] || fail "no router report $drc"
[ -f "$results/5_2_eco.odb" ] || fail "no database $results/5_2_eco.odb"
[ -f "$results/5_2_drt.odb" ] || fail "no database $results/5_2_drt.odb"
violations=$(grep -c "^violation type:" "$drc" || true)

keep=$(awk -v sb="$setup_before" -v sa="$setup_after" -v hb="$hold_before" -v ha="$hold_after" -v v="$violations" \
    'BEGIN { print (v == 0 && (sa >= sb || sa >= 0) && (ha >= hb || ha >= 0)) ? 1 : 0 }')
echo "eco_select: routed setup $setup_before ps, hold $hold_before ps; after the ECO setup $setup_after ps, hold $hold_after ps, $violations router violations"
if [ "$keep" -eq 1 ]; then
    cp "$results/5_2_eco.odb" "$results/5_2_select.odb"
    printf '%s\n%s\n' "$after" "$after_slews" | sed 's/^eco: after the ECO,/eco: selected,/' > "$results/5_2_select.txt"
    echo "eco_select: the ECO database is kept"
else
    cp "$results/5_2_drt.odb" "$results/5_2_select.odb"
    printf '%s\n%s\n' "$routed" "$routed_slews" | sed 's/^eco: routed,/eco: selected,/' > "$results/5_2_select.txt"
    echo "eco_select: the ECO loses, the routed database is kept"
fi
