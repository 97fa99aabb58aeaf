#!/usr/bin/env bash
# ============================================================================
# prove.sh : equivalence proof of one unit against a changed copy
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: $0 NAME UNIT.sv CHANGE_FILE RULES_FILE [--sby PROOF.sby] [--split PORT] [--loose PORT]" >&2
    exit 2
}

[ $# -ge 4 ] || usage
name=$1
unit=$2
change=$3
rules=$4
shift 4
proof=formal/proof.sby
if [ "${1:-}" = "--sby" ]; then
    [ $# -ge 2 ] || usage
    proof=$2
    shift 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/formal/$name

fail() {
    echo "PROOF $name ERROR $*"
    exit 2
}

cd "$root"
for tool in sby yosys yosys-abc python3; do
    command -v "$tool" > /dev/null || fail "tool $tool is missing"
done
for file in "$unit" "$change" "$rules" "$proof"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Copies and miter
# ----------------------------------------------------------------------------

# The change file holds pairs of lines, the exact text and its replacement.
# A file without pairs leaves the changed copy as the gold one.
changes=()
while IFS= read -r line; do
    case "$line" in "#"*|"") continue ;; esac
    changes+=("$line")
done < "$change"
[ $(( ${#changes[@]} % 2 )) -eq 0 ] || fail "$change holds an odd number of lines"
arguments=()
for (( i = 0; i < ${#changes[@]}; i += 2 )); do
    arguments+=(--change "${changes[i]}" "${changes[i + 1]}")
done

rm -rf "$work"
mkdir -p "$work"
module=$(sed -n 's/^module \(pse_[a-z_0-9]*\) [#(].*/\1/p' "$unit" | head -n 1)
[ -n "$module" ] || fail "no module in $unit"
python3 formal/formal_copy.py "$unit" "$work/gold.sv" "${module}_gold" || fail "gold copy"
python3 formal/formal_copy.py "$unit" "$work/changed.sv" "${module}_changed" "${arguments[@]}" || fail "changed copy"
for size in 2048x39 256x128 256x64; do
    python3 formal/formal_copy.py "rtl/pse_sram_$size.sv" "$work/formal_sram_$size.sv" "formal_sram_$size" \
        || fail "wrapper copy $size"
done
python3 formal/miter.py "$work/gold.sv" "${module}_gold" "${module}_changed" "$rules" "$work/miter.sv" "$@" \
    || fail "miter"
cp rtl/pse_secded_*.sv "$work/"
cp "$proof" "$work/proof.sby"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$work"
set +e
sby -f proof.sby > sby.log 2>&1
set -e
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby.log | tail -n 1)
grep -E "summary: (Elapsed clock|engine_|  failed assertion)" sby.log | sed 's/^SBY *[0-9:]* //' | head -n 6
# An induction proof whose base case holds but whose induction step fails
# has a state that breaks a rule, reachable or not, and is not proved.
if [ "$status" = UNKNOWN ] && grep -q "returned pass for basecase" sby.log \
        && grep -q "returned FAIL for induction" sby.log; then
    status=INDUCTION
fi
case "$status" in
    PASS)      echo "PROOF $name PASS: no output differs (log $work/sby.log)" ;;
    FAIL)      echo "PROOF $name FAIL: counterexample in $work/proof/engine_0"; exit 1 ;;
    INDUCTION) echo "PROOF $name FAIL: the induction step breaks a rule (trace in $work/proof/engine_0)"; exit 1 ;;
    *)         fail "sby status '${status:-none}' (log $work/sby.log)" ;;
esac
