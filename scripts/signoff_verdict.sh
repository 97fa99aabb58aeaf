#!/usr/bin/env bash
# ============================================================================
# signoff_verdict.sh : verdict of one sign-off command log
# ============================================================================

set -uo pipefail
log=$1
status=$2

# The command's last verdict line counts. SIGNOFF OPEN exits 0 as well, but
# only SIGNOFF PASS signs the design off.
verdict=$(grep -oE "^SIGNOFF [A-Z]+" "$log" 2>/dev/null | tail -n 1 | cut -d' ' -f2)

if [ -z "$verdict" ]; then
    echo "FAIL  signoff printed no verdict ($log)"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "FAIL  signoff exited with $status after SIGNOFF $verdict ($log)"
    exit 1
fi
case $verdict in
    PASS)
        echo "PASS  signoff"
        exit 0
        ;;
    OPEN)
        echo "OPEN  signoff, every failing check has a pending row ($log)"
        exit 2
        ;;
    *)
        echo "FAIL  signoff $verdict ($log)"
        exit 1
        ;;
esac
