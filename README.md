# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. The RTL was frozen at commit 9d2c28e and
changed since only for reports and review findings, each named in its commit.
Run route-5 took the RTL of commit 4c4bd99 to GDS with the flow of commit
f0416c0: scan chains ordered by clock leaf driver, input delay buffers at the
pins and clock repeaters that keep every clock net within 60 um. Its whole
sign-off run gives SIGNOFF FAIL. Hold misses by 71.7 ps at SS on 91 endpoints
(578 in route-4), the worst on the cache inputs, 1,496 pins exceed the 75 ps
transition at SS, and setup misses by 47.4 ps on four paths from `scan_in[0]`,
whose timing in mode func is corrected since (commit 26fe403, not yet run).
The ECO stage failed in its router on route-5, so the signed-off database has
no ECO. Every miss stands in `signoff/pending`, and release 1.0 has not been
made.

![Layout of run route-5, cells by unit and macros](runs/route5/layout.png)

## Targets and results

The figures below come from the runs named; the records are in `runs/`. Runs
place-4, route-1 and route-2 are on the frozen RTL (commit 9d2c28e); route-2
uses the flow of commit 63664f7 and was signed off at commit d3a9e64. Place-9
and route-3 are on the RTL of commit 6c0bc5f; route-3 uses the flow of commit
f790f5f and was signed off there. Place-10 and route-4 are on the RTL of commit
1236686 with the flow of commit 0072058 and the global route stage of commit
49fc5c3, signed off at commit ed4e4ce. Place-11 and route-5 are on the RTL of
commit 4c4bd99 with the flow of commit f0416c0, without the ECO stage, whose
router failed, and were signed off at commit 870d2c0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | -47.4 ps at SS on 4 endpoints: `scan_in[0]` (timed on the wrong clock in mode func, corrected in commit 26fe403 and not yet run), two inputs behind input delay buffers (-38.8 and -8.4 ps) and one APB register path (-8.2 ps); route-4 met setup at every corner (routed, sign-off) | route-5 |
| Placed slack within 5% of the period | WNS >= -50 ps | +39.6 ps, TNS 0, placed with a 40 ps setup margin (+11.4 ps in place-10) | place-11 (RTL 4c4bd99) |
| Hold, every corner | >= 0 | -71.7 ps at SS (91 endpoints), -53.6 ps at FF_aged (323), the worst on `cache_data` into the intake (routed, sign-off; -82.9 ps on 578 and -69.7 ps on 1,087 in route-4) | route-5 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 114,770 placed, 130,496 routed (12,556 hold buffers, 557 input delay buffers, 2,224 tree cells) | place-11, route-5, `make cell-classes` |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, ordered by clock leaf driver, shift passes | route-5, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 20 of 20; survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs`); 111 now caught by the idle macro check | route-5 (sign-off mutants, commit 870d2c0) |
| Crossings | every crossing listed | 7 of 7 items passed | route-5 (sign-off) |
| SLVT share | <= 32 % of cells | 2.18 % of 130,496 routed cells | route-5, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | VDD 1.83 %, VSS 1.58 %, ideal supplies at the M9 pins | route-5 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | 1,496 pins over 75 ps at SS, worst 222.3 ps behind an input delay buffer; 72 clock gate pins at FF up to 109.5 ps (1,367 pins and 178.6 ps in route-4) | route-5 (sign-off) |
| Clock routing on M6 and M7 | every net ahead of the last buffer | 268 of 1,733 trunk nets leave M6 and M7 near their pins (452 of 2,407 in route-4) | route-5, `make clock-route` |
| Clock skew (project limit 100 ps) | none stated | clk 88.2 ps at SS, 68.3 ps at TT, 59.9 ps at FF, 61.2 ps at FF_aged, with extracted wires and sign-off's mean of early and late arrival (73.7 ps at SS in route-4) | route-5, `make clock-skew` |
| Clock port skew | 50 ps | 45.3 ps at SS (29.3 ps in route-4) | route-5 (sign-off clocks) |
| Global route overflow | none | none, after 4 extra iterations | route-5 |
| DRC, LVS, antennas | clean | router 0 violations, LVS passes, 2 sampled DRC markers of V1.S.2 (none in route-4); the kit has no antenna rules | route-5 |
| RTL against the routed netlist | every register | passes | route-5 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; drc fails; slack and electrical open; figures recorded | route-5 (commit 870d2c0) |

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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one saved database a stage; `make route` (also `make eco`) routes, saves the routed database (`5_2_drt.odb`), then runs the ECO stage in the router's process, which repairs with extracted wires and routes what changed (`5_2_route.odb`); `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-5 (6_final.odb, without the ECO stage) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 707 or 708 flops; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 268 of 1,733 trunk nets have wire outside M6 and M7; every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | passed: clk 88.2 ps at SS (mean 720.8 ps, port registers within 45.3 ps of the register mean), 59.9 ps at FF; apb_pclk 45.7 ps at SS. On route-3 it gives sign-off's figures and fails (184.1 ps) |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | 130,496 standard cells: 22,651 scan flops, 57,970 logic, 31,865 repair buffers, 12,556 hold buffers, 557 input delay buffers, 2,224 tree cells |
| SLVT share at most 32 % | `make slvt-share` | passed: 2.18 % of 130,496 routed cells |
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
route-1 to route-5 give the causes. The main ones are:

- Hold. Route-5 misses hold by 71.7 ps at SS on 91 endpoints and by 53.6 ps
  at FF_aged on 323, the worst on the cache inputs into the intake. The scan
  order and the input delays at the pins cut the misses at SS from 578, but
  the tree stage's last setup repair made some input delay buffers fast, and
  the hold repair spent its cap of 12,556 buffers again. The delay buffers are
  now kept untouched (commit b21a49a, not yet run).
- Setup. Route-5 misses by 47.4 ps on `scan_in[0]`, whose func timing is
  corrected since (commit 26fe403, not yet run), and by up to 38.8 ps on two
  inputs whose delay buffers the first input pass placed without regard to
  setup room. That pass now checks the room (commit b21a49a, not yet run).
- The ECO stage (`make eco`). On route-5 it added 19 clock buffer twins,
  repaired 1,957 transition misses and placed 398 hold buffers, but its router
  rerouted the whole block and reported 1,608,724 violations in its first pass
  at 46.5 GB, and was stopped. On route-4 it had not finished when the work
  landed. The signed-off databases of both runs are without the ECO, and the
  cause is not yet found.
- Transition. 1,496 pins exceed 75 ps at SS, the worst 222.3 ps behind an
  input delay buffer, and 72 clock gate pins at FF up to 109.5 ps. The ECO
  stage repairs them, but it did not reach the database.
- Clock latency. The clock repeaters raised the mean arrival from 598.7 to
  720.8 ps at SS, which costs the inputs hold and brings the port register
  skew to 45.3 ps of the 50 ps allowed.
- Clock routing. The detailed router leaves M6 and M7 near the pins on 268 of
  1,733 clock trunk nets. On route-3, 30 such nets had global route guides
  below M6 and the rest were pin access and short M5 jogs; no fix has run.
- DRC. The sampled windows of route-5 hold 2 markers of V1.S.2. The cause found
  on route-3 (a router V1 20.6 nm from the in-cell V1 of an ICGx8DC clock pin)
  is not removed; keep-outs around those cuts before routing were not run.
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
- The hand-off views (`make handoff`) were built and checked on route-5, whose
  database has no ECO. Release 1.0 has not been made, since closure has not
  ended.
- The route-3 record's hold buffer count was corrected: its database holds
  19,818, not the 923 of the repair's last log line.
