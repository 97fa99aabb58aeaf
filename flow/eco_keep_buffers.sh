#!/usr/bin/env bash
# ============================================================================
# eco_keep_buffers.sh : keep a pass of the buffer step only where it gains
# ============================================================================
# Usage: flow/eco_keep_buffers.sh RESULTS_DIR IN BUFFERED OUT BUFFERED_ECO_LOG ROUTER_REPORT
#
# IN, BUFFERED and OUT are stems of databases in RESULTS_DIR. IN.txt holds
# the figures of IN.odb, the database that the pass started from, as the
# lines 'eco: selected, ...' (written by flow/eco_select.sh, or by this
# script for the pass before). BUFFERED_ECO_LOG is the log of the swaps on
# the pass's database (flow/eco.tcl), whose 'after the ECO' lines give the
# figures of BUFFERED.odb with the extraction of its own wires.
# ROUTER_REPORT is the pass's report of detailed routing. BUFFERED.odb is
# kept when its router report holds no marker, no slack gets worse unless it
# stays met, and fewer or as many pins are over the transition limit;
# otherwise IN.odb is. The database kept is copied to OUT.odb and its figures
# are written to OUT.txt.
#
# The passes: 5_2_select and 5_2_beco give 5_2_pass1 (pass 1), and
# 5_2_pass1 and 5_2_beco2 give 5_2_route (pass 2).

set -euo pipefail
results=$1
in=$2
buffered=$3
out=$4
buffered_log=$5
drc=$6

fail() { echo "eco_keep_buffers: FAIL $*" >&2; exit 1; }

# The line 'eco: TITLE, setup S ps, TNS T ps, hold H ps'
figures_line() {
    local line
    line=$(grep -E "^eco: $1, setup -?[0-9.]+ ps, TNS -?[0-9.]+ ps, hold -?[0-9.]+ ps$" "$2" | tail -n 1) || true
    [ -n "$line" ] || fail "no line 'eco: $1' in $2"
    echo "$line"
}
# The line 'eco: TITLE, N pins over the transition limit'
slews_line() {
    local line
    line=$(grep -E "^eco: $1, [0-9]+ pins over the transition limit$" "$2" | tail -n 1) || true
    [ -n "$line" ] || fail "no line 'eco: $1, N pins over' in $2"
    echo "$line"
}
numbers() {
    sed -E 's/.*setup (-?[0-9.]+) ps, TNS -?[0-9.]+ ps, hold (-?[0-9.]+) ps$/\1 \2/' <<< "$1"
}
pins() {
    sed -E 's/.*, ([0-9]+) pins over.*/\1/' <<< "$1"
}

[ -f "$results/$in.txt" ] || fail "no figures $results/$in.txt"
[ -f "$buffered_log" ] || fail "no log $buffered_log"
[ -f "$drc" ] || fail "no router report $drc"
[ -f "$results/$in.odb" ] || fail "no database $results/$in.odb"
[ -f "$results/$buffered.odb" ] || fail "no database $results/$buffered.odb"

before=$(figures_line selected "$results/$in.txt")
before_slews=$(slews_line selected "$results/$in.txt")
after=$(figures_line "after the ECO" "$buffered_log")
after_slews=$(slews_line "after the ECO" "$buffered_log")
read -r setup_before hold_before < <(numbers "$before")
read -r setup_after hold_after < <(numbers "$after")
slews_before=$(pins "$before_slews")
slews_after=$(pins "$after_slews")
violations=$(grep -c "^violation type:" "$drc" || true)

echo "eco_keep_buffers: $in setup $setup_before ps, hold $hold_before ps, $slews_before pins over;" \
     "$buffered setup $setup_after ps, hold $hold_after ps, $slews_after pins over, $violations router markers"
keep=$(awk -v sb="$setup_before" -v sa="$setup_after" -v hb="$hold_before" -v ha="$hold_after" \
           -v nb="$slews_before" -v na="$slews_after" -v v="$violations" \
    'BEGIN { print (v == 0 && (sa >= sb || sa >= 0) && (ha >= hb || ha >= 0) && na <= nb) ? 1 : 0 }')
if [ "$keep" -eq 1 ]; then
    cp "$results/$buffered.odb" "$results/$out.odb"
    printf '%s\n%s\n' "$after" "$after_slews" | sed 's/^eco: after the ECO,/eco: selected,/' > "$results/$out.txt"
    echo "eco_keep_buffers: the buffered database $buffered is kept as $out"
else
    cp "$results/$in.odb" "$results/$out.odb"
    printf '%s\n%s\n' "$before" "$before_slews" > "$results/$out.txt"
    echo "eco_keep_buffers: the buffers lose, $in is kept as $out"
fi
