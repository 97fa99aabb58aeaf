# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. The RTL passes its bench, and the full-size
design has been placed once, with the worst setup slack 1.27 ns short of the
period. Routing and the whole sign-off run have not been done yet.

![Placement of the first full-size run](runs/place/layout.png)

## Targets and results

The figures below come from commit c5fa780 and earlier, each from the run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, WNS >= 0 | WNS -1265.1 ps at placement (not routed) | place-1 |
| Placed slack within 5% of the period (trial netlist) | WNS >= -50 ps | -1265.1 ps, missed | place-1 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 9 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | make depth-rate |
| Placed cells | about 50,000 (estimate) | 102,312 at depth 4 | place-1 |
| Utilization at the floorplan | 52 % | 51.5 % | place-1 |
| Outline | 2:1 rectangle | 171.45 x 342.90 um core | place-1 |
| Scan | 32 balanced chains | 32 chains of 647 or 648 flops | place-1 |
| Hold, fast corner | >= 0 | -12.2 ps before the clock tree | place-1 |
| Bench coverage | 90 % lines and branches | passed | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 19 of 30, control passed | signoff mutants |
| SLVT share | <= 32 % of cells | not measured | none |
| Static IR drop | <= 3 % per rail | not measured | none |
| Maximum transition | 75 ps data, 45 ps clock | not met at placement | place-1 |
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
| `make ci` | bench, coverage and mutants through `signoff`, then the flow through global placement, its checks and `signoff run --early` |
| `make bench` | `signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants` |
| `make sim` | the twelve bench runs in Verilator alone |
| `make depth-rate` | the workload at depth 3 (2.67 cycles per line expected) |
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
| `scripts/` | own checks (grade, floorplan, depth rate) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run records, pictures and report excerpts |

## Open items

Each miss stands in `signoff/pending`. The main ones are the setup slack (the
RTL's handshake between the intake and the peer transmit unit set the first
placement), the cell count, mutants at 19 of 30, and everything after placement:
clock tree, routing, the whole sign-off run, the own scan-shift, four-state and
clock-route scripts, and RTL freeze.
