# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. The RTL passes its bench, and the full-size
design has been placed twice. At the second placement the worst setup slack is
still 0.70 ns short of the period. Routing and the whole sign-off run have not
been done yet.

![Placement of run place-2](runs/place2/layout.png)

## Targets and results

The figures below come from the runs named; the records are in `runs/`. Run
place-2 and the `make ci` figures are on commit 5b3b8e7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, WNS >= 0 | WNS -699.3 ps at placement (not routed) | place-2 |
| Placed slack within 5% of the period (trial netlist) | WNS >= -50 ps | -699.3 ps, missed (-1265.1 ps at place-1) | place-2 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 9 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | make depth-rate |
| Placed cells | about 50,000 (estimate) | 105,532 at depth 4 | place-2 |
| Utilization at the floorplan | 52 % | 51.5 % | place-2 |
| Outline | 2:1 rectangle | 172.75 x 345.33 um core, aspect 1.999 | place-2 |
| Scan | 32 balanced chains | 32 chains of 670 or 671 flops | place-2 |
| Hold, fast corner | >= 0 | -10.5 ps before the clock tree | place-2 |
| SLVT share | <= 32 % of cells | 0.00 % | place-2, scripts/slvt_share.tcl |
| No control output unknown after reset | none | none | make four-state |
| Bench coverage | 90 % lines and branches | passed | make ci, signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, control passed | make ci, signoff mutants |
| Static IR drop | <= 3 % per rail | not measured | none |
| Maximum transition | 75 ps data, 45 ps clock | not met at placement | place-2 |
| Clock routing on M6 and M7 | every net ahead of the last buffer | not routed | none |
| DRC, LVS, antennas | clean | not run | none |

`PEER_QUEUE_DEPTH` is 4, the smallest depth that keeps the peer rate. The
placed count at depth 4 is twice the plan's estimate, so the planned size is
corrected and the depth stays at 4 (see `runs/place-1.rst`).

## Use

The tools come with the machine image: `signoff` (the project's sign-off
command, which the project needs), Yosys, OpenROAD with ORFS in
`/opt/orfs/flow`, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` with an empty home folder |
| `make ci` | bench, coverage and mutants through `signoff`, the four-state check, then the flow through global placement, its checks and `signoff run --early` |
| `make bench` | `signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants` |
| `make sim` | the twelve bench runs in Verilator alone |
| `make depth-rate` | the workload at depth 3 (2.67 cycles per line expected) |
| `make four-state` | Icarus from reset: no control output may be X or Z |
| `make slvt-share` | the SLVT share of the placed cells |
| `make model` | the two Murphi models (Debian package rumur; about six minutes; outside CI) |
| `make place` | synthesis, floorplan, power grid and placement |
| `make flow-reports` | the pictures and report excerpts in `runs/place/` |

`build/` is best made a link to a cache folder before the first build.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | synthesis, grade set-up, floorplan, power grid, scan and placement scripts |
| `scripts/` | own checks (grade, floorplan, depth rate, four-state, SLVT share) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run records, pictures and report excerpts |

## Open items

Each miss stands in `signoff/pending`. The main ones are the setup slack (the
credit return, the acknowledgment path into the tag table and the row address
to the bank macros each cross the die in one cycle), the cell count, mutants at
24 of 30, the purge's flush of queued messages found by the protocol model, and
everything after placement: clock tree, routing, the whole sign-off run, the own
scan-shift, clock-route and IR scripts, and RTL freeze.
