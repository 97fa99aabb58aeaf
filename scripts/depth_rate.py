#!/usr/bin/env python3
# ==============================================================================
# depth_rate.py : peer rate of the workload run at another queue depth
# ==============================================================================
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

binary = sys.argv[1]
expected = float(sys.argv[2])
tolerance = 0.05

run = subprocess.run([binary, "+test=workload", "+period_ns=1"], capture_output=True, text=True, timeout=300)
figures = re.findall(r"^FIGURE peer_cycles_per_line ([0-9.]+)$", run.stdout, re.MULTILINE)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if len(figures) != 1:
    print("depth_rate: FAIL no single peer_cycles_per_line figure in the workload run")
    sys.exit(1)
measured = float(figures[0])
verdict = "PASS" if abs(measured - expected) <= tolerance else "FAIL"
print(f"depth_rate: {verdict} peer_cycles_per_line {measured:.3f}, expected {expected:.2f}")
sys.exit(0 if verdict == "PASS" else 1)
