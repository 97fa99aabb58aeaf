#!/usr/bin/env bash
# ============================================================================
# four_state.sh : unknown control outputs after reset
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=tests/four_state_tb.sv
time_limit=600

usage() {
    echo "usage: $0 [--bench FILE]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --bench) [ $# -ge 2 ] || usage; bench=$2; shift 2 ;;
        *)       usage ;;
    esac
done

fail() {
    echo "FOUR_STATE FAIL $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

cd "$root"
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "tool $tool is missing"
done
[ -f "$bench" ] || fail "bench $bench is missing"

sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "no file list in design.json"
models=(tb/models/*.v)
for file in $sources "${models[@]}"; do
    [ -f "$file" ] || fail "source $file is missing"
done

echo "four_state: $(command -v iverilog), $(iverilog -V 2>&1 | head -n 1)"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus reports partial support of constant selects in always_comb with
# "sorry" and carries on, so only its exit status decides.
if ! iverilog -g2012 -s pse_four_state_tb -o "$work/four_state.vvp" \
        $sources "${models[@]}" "$bench" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" || true
    fail "compile"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

status=0
timeout "$time_limit" vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"

if [ "$status" -eq 124 ]; then
    fail "time-out after $time_limit s"
fi
if grep -q '^FOUR_STATE FAIL' "$work/sim.log"; then
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -qx 'FOUR_STATE PASS' "$work/sim.log"; then
    fail "simulation ended with status $status and no verdict"
fi
