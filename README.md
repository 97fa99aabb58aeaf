# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. The RTL was frozen at commit 9d2c28e and
changed since only for reports and review findings, each named in its commit.
Run route-4 took the RTL of commit 1236686 to GDS with a clock structure built
from the floorplan: it meets setup at every corner in the whole sign-off run
and holds clock skew to 73.7 ps at SS, but hold misses by 82.9 ps at SS on the
cache inputs and transitions, clock routing and the items in
`signoff/pending` stay open. The ECO stage on the routed database exists
(`make eco`) and was run on route-4 as described in `runs/route-4.rst`. Every
miss stands in `signoff/pending`.

![Layout of run route-4, cells by unit and macros](runs/route4/layout.png)

## Targets and results

The figures below come from the runs named; the records are in `runs/`. Runs
place-4, route-1 and route-2 are on the frozen RTL (commit 9d2c28e); route-2
uses the flow of commit 63664f7 and was signed off at commit d3a9e64. Place-9
and route-3 are on the RTL of commit 6c0bc5f; route-3 uses the flow of commit
f790f5f and was signed off there. Place-10 and route-4 are on the RTL of commit
1236686 with the flow of commit 0072058 and the global route stage of commit
49fc5c3, signed off at commit ed4e4ce.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | met at SS, TT, FF and FF_aged in both modes (routed, sign-off; -46.3 ps at SS in route-3) | route-4 |
| Placed slack within 5% of the period | WNS >= -50 ps | +11.4 ps, TNS 0, placed with a 40 ps setup margin (+0.2 ps in place-9) | place-10 (RTL 1236686) |
| Hold, every corner | >= 0 | -82.9 ps at SS (578 endpoints), -69.7 ps at FF_aged (1,087), the worst on input ports such as `cache_data` into the intake (routed, sign-off; -103.8 ps and -97.4 ps in route-3) | route-4 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 115,051 placed, 130,670 routed (12,572 hold buffers, 2,996 tree cells) | place-10, route-4, `make cell-classes` |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, shift passes | route-4, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 20 of 20; survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs`); 111 now caught by the idle macro check | `make bench` command with `-j 3` on the change after commit ed72159 |
| Crossings | every crossing listed | 7 of 7 items passed | route-4 (sign-off) |
| SLVT share | <= 32 % of cells | 0.58 % of 114,739 placed cells (0.00 % of 127,427 routed cells in route-2) | place-9, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | passes, ideal supplies at the M9 pins (VDD 2.71 %, VSS 2.48 % in route-3) | route-4 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | 1,367 pins over 75 ps at SS, worst 178.6 ps at the clock pin of an intake gate clone (1,775 and 275.9 ps in route-3) | route-4 (sign-off) |
| Clock routing on M6 and M7 | every net ahead of the last buffer | 452 of 2,407 trunk nets leave M6 and M7 near their pins (226 of 555 in route-3) | route-4, `make clock-route` |
| Clock skew (project limit 100 ps) | none stated | clk 73.7 ps at SS, 59.4 ps at TT, 57.7 ps at FF, 58.0 ps at FF_aged, with extracted wires and sign-off's mean of early and late arrival (184.1 ps at SS in route-3 by the corrected script) | route-4, `make clock-skew` |
| Clock port skew | 50 ps | 29.3 ps at SS (57.5 ps in route-3) | route-4 (sign-off clocks) |
| Global route overflow | none | none, after 3 extra iterations | route-4 |
| DRC, LVS, antennas | clean | router 0 violations, LVS passes, no sampled DRC marker beyond the stock classes (2 of V1.S.2 in route-3); the kit has no antenna rules | route-4 |
| RTL against the routed netlist | every register | passes | route-4 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; slack (hold) and electrical open; drc and clocks failed only on pending rows that no longer fail; figures recorded | route-4 (commit ed4e4ce) |

`PEER_QUEUE_DEPTH` is 4, the smallest depth that keeps the peer rate. The
placed count at depth 4 is about twice the plan's estimate, so the planned size
is corrected and the depth stays at 4 (see `runs/place-1.rst`).

## RTL freeze

The RTL is frozen at commit 9d2c28e. An RTL change from then on needs a reason
from a report, a review finding or a failing test, named in its commit. At 52%
utilization and an aspect ratio of 2 the frozen netlist (83,589 cells, 31,176
um2 after synthesis) gives a core of 174.04 x 348.03 um (60,572 um2) and a die
of 178.11 x 352.21 um (62,731 um2). The specification gives the same figures in
its section Floorplan. From run route-2 on, synthesis maps register
arrays to flops first (a flow change for the rtl check), which gives 83,523
cells and 31,186 um2; the core is the same, and the die, snapped from it, is
178.13 x 352.25 um (62,744 um2).

Two RTL changes followed the freeze, each with its reason in its commit: the
command status of a rebuild read (commit c73ca2c, for the failing `make
command-status`) and the retiming of the units (commit f5b1363, for the placed
timing report of route-2). The flow now gives the outline as fixed die and core
boxes, so the retimed netlist (85,818 cells, 31,459 um2) stands at 51.9 %
utilization. Two more changes followed: the peer_rx entry enables as the AND of
a register-decoded and a pin-decoded flop (commit 2d62d6e, for the placed
timing report of place-7) and the refusal of a command while another runs
(commit 6c0bc5f, against the interface document). The netlist of commit
6c0bc5f has 85,962 cells and 31,464 um2. Runs route-1 and route-2 are on the RTL
of commit 9d2c28e, and route-3 on that of commit 6c0bc5f.

## Use

The tools come with the machine image: `signoff` (the project's sign-off
command, which the project needs), Yosys, OpenROAD with ORFS in
`/opt/orfs/flow`, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` with an empty home folder |
| `make ci` | bench, coverage and mutants through `signoff`, the four-state check, then the flow through global placement, its checks and `signoff run --early` |
| `make signoff` | every result rebuilt from the committed files to GDS, the whole `signoff run signoff/pse.toml`, then the own checks, each with its verdict (hours; outside CI) |
| `make bench` | `signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants` |
| `make sim` | the twelve bench runs in Verilator alone |
| `make command-status` | the directed run of the command status (outside CI) |
| `make depth-rate` | the workload at depth 3 (2.67 cycles per line expected) |
| `make four-state` | Icarus from reset: no control output may be X or Z |
| `make mutant-proofs` | equivalence proofs of the surviving mutants 7 and 21 in mode func, each with its bad cases (Yosys and sby; about seven minutes; outside CI) |
| `make slvt-share` | the SLVT share of the placed cells (`SLVT_ODB` for another database) |
| `make scan-shift`, `make clock-route`, `make clock-skew`, `make cell-classes` | own checks on the final database (`OWN_ODB`); the cell count by class and unit |
| `make model` | the two Murphi models (Debian package rumur; about six minutes; outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow, one saved database a stage; `make eco` repairs the routed database with extracted wires and reroutes what changed; `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-4 (6_final.odb) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 707 or 708 flops; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 452 of 2,407 trunk nets have wire outside M6 and M7; every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | passed: clk 73.7 ps at SS (mean 598.6 ps, port registers within 29.3 ps of the register mean), 57.7 ps at FF; apb_pclk 44.6 ps at SS. On route-3 it now gives sign-off's figures and fails (184.1 ps) |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | 130,670 standard cells: 22,639 scan flops, 57,766 logic, 32,013 repair buffers, 12,572 hold buffers, 2,996 tree cells |
| SLVT share at most 32 % | `make slvt-share` | passed: 0.58 % of 114,739 placed cells (place-9) |
| Utilization, aspect, keep-outs, pin sides and order, macro orientation, chains, layers | `make check-floorplan` | passed on a clean build (`make ci` on commit 20044a8) |
| Grade derates and clock limit in the SDC at SS and FF_aged | `make check-grade` | passed (`make ci` on commit 20044a8) |
| CMD_STATUS.busy and command_done of RBLD_REQ (interface, Commands) | `make command-status` | passes since the fix of this miss; it failed on the RTL of commit 9d2c28e |
| Peer rate at depth 3 | `make depth-rate` | 2.667 cycles per line, as derived |
| Surviving mutants 7 and 21 change no output in mode func (test_mode low) | `make mutant-proofs` | proved: 7 on the bank, 21 on the map, the intake and the peer transmit unit, each under the input rule that the unit before it is proved to meet (`make mutant-proofs` on this change). Each of the four bad cases fails with a counterexample, the map's at step 2,048, after the memory sweep. Both mutants do show with test_mode high, so neither is equivalent without that condition |

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | synthesis, grade set-up, floorplan, power grid, scan, placement, clock tree, route and finish scripts |
| `scripts/` | own checks and `make signoff` |
| `formal/` | equivalence proofs of surviving mutants: unit copies, miters and their rules |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and the integration datasheet |
| `runs/` | run records, pictures and report excerpts |

## Open items

Each miss stands in `signoff/pending` with its figure. The records of runs
route-1 to route-4 give the causes. The main ones are:

- Hold. Route-4 misses hold by 82.9 ps at SS and 69.7 ps at FF_aged, the worst
  on the cache inputs into the intake. The input delays at the pins did not
  run (the pass read a path handle as a slack), and the hold repair spent its
  cap on scan hops. Both are fixed in the flow (commit ed4e4ce: input delays,
  and scan chains ordered by leaf driver, which cut hops between leaf drivers
  from 16,977 to 4,945 on route-4's tree) but have not run in a flow stage.
- The ECO stage (`make eco`) was run dry on route-3 up to the reroute and
  started on route-4, whose router pass had not finished when the work landed.
  The signed-off database is the one without the ECO.
- Transition. 1,367 pins exceed 75 ps at SS, the worst 178.6 ps at two intake
  gate clone clock pins; the cause is not yet read. Repair with global route
  parasitics was too slow to keep (see `runs/route-4.rst`), so transitions are
  left to the ECO stage.
- Clock routing. The detailed router leaves M6 and M7 near the pins on 452 of
  2,407 clock trunk nets. On route-3, 30 such nets had global route guides
  below M6 and the rest were pin access and short M5 jogs; no fix has run.
- DRC. The sampled windows of route-4 hold no V1.S.2 marker, but the cause
  found on route-3 (a router V1 20.6 nm from the in-cell V1 of an ICGx8DC clock
  pin, eight such pairs in the whole route-3 design) is not removed, so a
  marker can stand outside the sampled windows.
- Mutants. Mutant 111 of the control draw (the membership macros always
  enabled) is caught by the testbench's idle check of the macro chip enables,
  a rule that the specification's memory section now states. Mutants 7 and 21
  of the full draw still survive in the sign-off run, which cannot prove them,
  and `make mutant-proofs` proves that they change no output while test_mode is
  low. With test_mode high every clock gate is open, and both then differ at
  the outputs. The top-level wiring between the three units of the proof of
  21 was read, not proved.
- The purge relies on a time bound for messages from the purged engine still
  in the peer in queue (design review, row P2), and on the hub discarding
  messages to a port that it holds down (row P4).
- The hand-off views (`make handoff`) and `doc/integration.rst` were built and
  checked on route-3; release 1.0 has not been made.
- The route-3 record's hold buffer count was corrected: its database holds
  19,818, not the 923 of the repair's last log line.
