#!/usr/bin/env bash
# ============================================================================
# eco_select.sh : keep the ECO database only where it gains
# ============================================================================
# Usage: flow/eco_select.sh RESULTS_DIR ROUTE_LOG ECO_DRC_REPORT

set -euo pipefail
results=$1
log=$2
drc=$3

# Figures of the flow's extraction before and after the ECO
figures() {
    local line
    line=$(grep -E "^eco: $1, setup -?[0-9.]+ ps, TNS -?[0-9.]+ ps, hold -?[0-9.]+ ps$" "$log" | tail -n 1) || true
    if [ -z "$line" ]; then
        echo "eco_select: FAIL no line 'eco: $1' in $log" >&2
        exit 1
    fi
    sed -E 's/.*setup (-?[0-9.]+) ps, TNS -?[0-9.]+ ps, hold (-?[0-9.]+) ps$/\1 \2/' <<< "$line"
}
read -r setup_before hold_before < <(figures routed)
read -r setup_after hold_after < <(figures "after the ECO")

if [ ! -f "$drc" ]; then
    echo "eco_select: FAIL no router report $drc" >&2
    exit 1
fi
violations=$(grep -c "^violation type:" "$drc" || true)

# The router's output is the ECO's until the first selection.
if [ ! -e "$results/5_2_eco.odb" ]; then
    mv "$results/5_2_route.odb" "$results/5_2_eco.odb"
fi

keep=$(awk -v sb="$setup_before" -v sa="$setup_after" -v hb="$hold_before" -v ha="$hold_after" -v v="$violations" \
    'BEGIN { print (v == 0 && (sa >= sb || sa >= 0) && (ha >= hb || ha >= 0)) ? 1 : 0 }')
echo "eco_select: routed setup $setup_before ps, hold $hold_before ps; after the ECO setup $setup_after ps, hold $hold_after ps, $violations router violations"
if [ "$keep" -eq 1 ]; then
    cp "$results/5_2_eco.odb" "$results/5_2_route.odb"
    echo "eco_select: the ECO database is kept"
else
    cp "$results/5_2_drt.odb" "$results/5_2_route.odb"
    echo "eco_select: the ECO loses, the routed database is kept"
fi
