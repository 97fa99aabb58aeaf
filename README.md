# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. Release 1.0 is commit 2157747 (run
route-6). The RTL now carries the mends of eight defects found at the
ports (commits 0899795 to 9ce41b7: a join answer at FAIL_HOLDER, a leave
acknowledgment beside a new leave, acknowledgment starvation in the peer
transmit unit, the own node before CTRL is copied, a main reset across a
configuration copy, the protocol count of RBLD_DATA, and the report of an
uncorrectable map entry in MAP_ERROR). Run route-15 lays out the mended RTL
from synthesis. Its tree stage now twins every clock net over 35 ps at SS
and buffers the apb_pclk pin (commit 41fac76), for the 45 ps clock
transition limit, which a new own check (`make clock-slew`) measures at
every corner. Route-15 has run synthesis, placement, the tree, global
route and detailed route (no router marker), and the ECO stage's
threshold swaps on the routed database (setup +16.9 ps, hold -6.7 ps, 126
pins over the transition limit, flow extraction); the ECO stage's buffer
step, the final stage and sign-off have not run, so
the figures of the targets table come from route-14, on the RTL before the
mends, except where a row names route-15.

The last whole run, route-14, took the tree and global route of trial
clock-pads-1 through the detailed route, ECO and final stages of commit
26d28f5. Its sign-off run gave SIGNOFF FAIL with 25 checks passed: clocks
and electrical failed only on their pending rows, since every one of their
items passed (port skew 25.9 ps at SS against 50 ps; no pin over the 75 ps
transition limit at any corner). Setup was met at every corner (+13.2 ps at
SS) and hold at every corner (+3.7 ps at FF_aged, +8.9 ps at FF). Two of
the project's own checks failed on it: `make clock-route` (170 of 1,338
clock trunk nets leave M6 and M7 away from their pins) and `make
clock-skew` (100.7 ps at SS against the project's 100 ps). `make
clock-slew` did not exist then.

![Layout of run route-15 after detailed routing, cells by unit and macros](runs/route15/layout.png)

## Targets and results

The figures below come from the runs named; the records are in `runs/`. Runs
place-4, route-1 and route-2 are on the frozen RTL (commit 9d2c28e); route-2
uses the flow of commit 63664f7 and was signed off at commit d3a9e64. Place-9
and route-3 are on the RTL of commit 6c0bc5f; route-3 uses the flow of commit
f790f5f and was signed off there. Place-10 and route-4 are on the RTL of commit
1236686 with the flow of commit 0072058 and the global route stage of commit
49fc5c3, signed off at commit ed4e4ce. Place-11 and route-5 are on the RTL of
commit 4c4bd99 with the flow of commit f0416c0, without the ECO stage, whose
router failed, and were signed off at commit 870d2c0. Place-12 and route-6,
the run of release 1.0, are on the same RTL with the flow of commit 2157747,
which keeps the routed database where the ECO loses, and were signed off there
by `make signoff`. Route-6e took route-6's routed database through the ECO,
filler and final stages of commit c9bc613 and was signed off there by `make
signoff`. Route-8 took route-6's placement (place-12) through the tree,
route, ECO, filler and final stages of commit 8a71692 and was signed off there
by `make signoff`. Route-9 took route-8's build through the buffer step of
the ECO stage of commit 5715328 (`make final`, stopped after the selection
kept route-8's database); a scratch chain then ran the flavour swaps on the
buffered database and the final stage, and sign-off judged slack and
electrical only (a partial run). Route-10 took route-8's build through the
ECO stage of commit 4c8caf2, which runs the buffer step on the routed
database and the swaps after it, and through the final stage, and was signed
off there by `make signoff`. Route-12 took route-10's build through pass 1
of the ECO stage's buffer step of commit 46afe27 (pass 2's router was killed
for want of memory) and the final stage of commit 69a9998 with
`PSE_BUFFER_PASSES=1`, and was signed off there by `make signoff`.
Route-13 took route-12's build through the ECO stage (both passes of the
buffer step) and the final stage of commit 7543118, and was signed off there
by `make signoff`. Route-7 (stopped at global route), the trial route-8b
(stopped at global route) and the trial clock-pads-1 (tree and global route
stages only) have their run records too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | met at every corner: +13.2 ps at SS, from the input `cache_data[186]` to `u_intake.beat_data[186]` (routed, sign-off; route-13: +15.7 ps) | route-14 |
| Placed slack within 5% of the period | WNS >= -50 ps | +28.5 ps, TNS 0, placed with a 40 ps setup margin (place-12 on the RTL before the mends: +31.1 ps) | route-15 (placement, RTL 9ce41b7) |
| Hold, every corner | >= 0 | met: +20.6 ps at SS, +19.1 ps at TT, +8.9 ps at FF, +3.7 ps at FF_aged, in func and shift (routed, sign-off; route-13: +5.1 ps at FF_aged; route-12: -0.4 ps) | route-14 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 120,112 placed with the mends (route-15; the peer transmit unit's round-robin pick adds about 4,500); 114,607 placed (place-12); 133,486 routed with both passes of the ECO buffer step: 22,651 scan flops, 57,969 logic, 33,470 repair buffers, 14,221 hold buffers, 620 input delay cells, 1,839 tree cells (route-13: 133,722; route-8 without the step: 130,248) | place-12, route-14, `make cell-classes` |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, ordered by clock leaf driver, shift passes | route-8, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 19 of 20 (2 more of the control draw proved equivalent by the sign-off run); survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs` on commit ed16c7c); survivor 108 of the control draw (the map's uncorrectable flag without its reset) has no test and no proof, see Open items | `make ci` on commit 41fac76 |
| Crossings | every crossing listed | 7 of 7 items passed | route-8 (sign-off) |
| SLVT share | <= 32 % of cells | passed: 3.26 % of 133,486 routed cells (route-13: 3.37 % of 133,722) | route-14, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | VDD 1.85 %, VSS 1.82 %, ideal supplies at the M9 pins (route-13: 2.04 % and 1.81 %) | route-14 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | data: no pin over 75 ps at any corner (route-14, sign-off; route-13: 28 pins at SS, worst 106.6 ps). Clock (`scripts/clock_slew.tcl`, extracted wires, on route-15's routed database before the ECO stage; not yet on a final database, listed in `signoff/pending`): 49 of 29,511 clock pins over 45 ps at SS (worst 72.2 ps), 18 at TT (65.7 ps), 17 at FF and at FF_aged (65.1 ps), nearly all inputs of tree buffers and the outputs of the SRAM leaf buffers; register clock pins at most 40.5, 30.1, 25.8 and 25.8 ps. Route-14's sign-off held only register clock pins to 45 ps, at TT (32.2 ps). On route-15's tree with placement estimates, 38 of 29,511 clock pins read over 45 ps at SS (worst 68.5 ps: 21 inputs of tree buffers whose nets the twins load, the outputs of the 13 SRAM leaf buffers at 59.5 ps, 3 SRAM clock pins at 45.1 ps and one other buffer output), and 9 tree buffer inputs at TT (58.9 ps), FF (56.9 ps) and FF_aged (56.9 ps) (trial A without the tree stage's twins: 1,456 at SS, worst 117.0 ps) | route-14 (sign-off), route-15 (`5_2_drt.odb` and tree, `scripts/clock_slew.tcl`) |
| Clock routing on M6 and M7 | every net ahead of the last buffer | route-15 after detailed routing (no ECO yet): 312 of 1,067 trunk nets fail, 189 of them nets of the tree stage's 551 twins and 117 of the tree builder (route-14 at the same stage: 141 of 1,254). Route-14's final database: 170 of 1,338 trunk nets leave M6 and M7 away from their pins: 136 tree builder nets from a BUFx24 to their clock gates, 33 twin nets, one port register pad (route-13: 286 of 1,334, 112 of them leaf delay buffer hops, none now) | route-15 (`scripts/clock_route.tcl` on `5_2_drt.odb`), route-14 (`make clock-route`) |
| Clock skew (project limit 100 ps) | none stated | fails: clk 100.7 ps at SS (mean 575.1 ps), with extracted wires and sign-off's mean of early and late arrival; port registers within 25.9 ps of the register mean (route-13: 100.2 ps and 51.1 ps) | route-14, `make clock-skew` |
| Clock port skew | 50 ps | met: 25.9 ps at SS, 18.8 ps at TT, 17.0 ps at FF, 17.1 ps at FF_aged, over 886 port registers (route-13: 51.1 ps at SS) | route-14 (sign-off clocks) |
| Global route overflow | none | none | route-8 |
| DRC, LVS, antennas | clean | router 0 violations, routing rules, LVS and drc pass with no sampled marker beyond the stock classes; the kit has no antenna rules | route-14 (sign-off) |
| RTL against the routed netlist | every register | passes | route-6 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; clocks and electrical fail only on their pending rows, now removed, since all their items pass; no whole run with the new list has ended (route-13: SIGNOFF FAIL with clocks failing and electrical open) | route-14 (`make signoff`, commit b7df7cf) |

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
| `make signoff` | every result rebuilt from the committed files to GDS, the whole `signoff run signoff/pse.toml`, then the own checks, each with its verdict; it passes only on SIGNOFF PASS with every own check passing, and reports SIGNOFF OPEN as open (hours; outside CI) |
| `make bench` | `signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants` |
| `make sim` | the twelve bench runs in Verilator alone |
| `make command-status` | the directed run of the command status (outside CI) |
| `make depth-rate` | the workload at depth 3 (2.67 cycles per line expected) |
| `make four-state` | Icarus from reset: no control output may be X or Z |
| `make mutant-proofs` | equivalence proofs of the surviving mutants 7 and 21 in mode func, each with its bad cases (Yosys and sby; about seven minutes; outside CI) |
| `make slvt-share` | the SLVT share of the placed cells (`SLVT_ODB` for another database) |
| `make scan-shift`, `make clock-route`, `make clock-skew`, `make clock-slew`, `make cell-classes` | own checks on the final database (`OWN_ODB`); the cell count by class and unit |
| `make model` | the two Murphi models (Debian package rumur; about six minutes; outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one saved database a stage; `make route` routes (`5_2_drt.odb`), then runs the ECO stage (also `make eco`), each step in a process of its own with a database of its own: the flow's extraction, threshold swaps on the routed database and their selection, pass 1 of the buffer step (scan flops one drive stronger, clock buffer twins, transition repair and delay buffers, the block routed again from its guides) with its extraction, threshold swaps on its database and its selection, then pass 2 (the same repairs, only the changed nets routed again), its swaps and its selection (`5_2_route.odb`); `PSE_BUFFER_PASSES=1` ends the stage after pass 1; `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-14 (6_final.odb, `make signoff` at commit b7df7cf) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 707 or 708 flops; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 170 of 1,338 trunk nets have wire outside M6 and M7 (route-13: 286 of 1,334; route-8: 252 of 1,254); every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | fails: clk 100.7 ps at SS (mean 575.1 ps, port registers within 25.9 ps of the register mean; route-13: 100.2 ps; route-12 passed with 89.7 ps); apb_pclk 57.2 ps at SS. On route-3 it gives sign-off's figures and fails (184.1 ps) |
| Transition of every clock network pin from the clock ports to the register and macro clock pins at most 45 ps at SS, TT, FF and FF_aged, from extracted wires | `make clock-slew` | not run on a routed database yet; a leaf clock buffer swapped for HB1xp67 fails it at FF; every pin with its transition is written to `build/own/clock_slew_CORNER.csv`, and `CLOCK_SLEW_PARASITICS=estimate` takes placement estimates for a database before routing |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | 133,486 standard cells in 17 classes: 22,651 scan flops, 57,969 logic, 33,470 repair buffers, 14,221 hold buffers, 620 input delay cells, 1,839 tree cells, and the rest in `build/own/cell_classes/6_final.txt` |
| SLVT share at most 32 % | `make slvt-share` | passed: 3.26 % of 133,486 routed cells |
| Utilization, aspect, keep-outs, pin sides and order, macro orientation, chains, layers | `make check-floorplan` | passed (`make check-floorplan` after `make signoff`, whose run of it failed on synthesis reports missing from route-14's copied build; `runs/route14/own_checks.txt`) |
| Grade derates and clock limit in the SDC at SS and FF_aged | `make check-grade` | passed (`make signoff`) |
| CMD_STATUS.busy and command_done of RBLD_REQ (interface, Commands) | `make command-status` | passes since the fix of this miss; it failed on the RTL of commit 9d2c28e |
| The ECO stage's selections keep a database only where it gains | `make check-eco-select`, `make check-eco-keep-buffers` (in `make ci`) | pass on their cases: a truncated log, a log without the transition counts, a missing router report and missing databases or figures fail; a setup loss, more pins over the limit or a router marker keep the database before; the database kept and its figures are written for the next selection (two mutants of the pass selection, wrong figures and the wrong database, each fail it) |
| `make signoff` passes only on SIGNOFF PASS | `make check-signoff-verdict` (in `make ci`) | passes on its cases: a log that ends with SIGNOFF OPEN is refused as open, one that ends with SIGNOFF FAIL, a truncated log and a non-zero exit after SIGNOFF PASS fail, and SIGNOFF PASS with exit 0 passes |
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
route-1 to route-15 give the causes. The main ones are:

- The layout of the mended RTL. Route-15 has run up to the ECO stage's
  threshold swaps; the buffer step (with clock pins now repaired to 45 ps
  less the margin), the final stage and `make signoff` have not run, so no
  sign-off figure exists for the mended RTL. The figures of route-14 in the
  targets table are of the RTL before the mends.
- The 45 ps clock limit. Sign-off holds only register clock pins to it, at
  TT. `make clock-slew` holds every clock network pin to it at every corner
  but has not run on a final database. On route-15's routed database
  before the ECO stage (extracted wires), 49 clock pins read over it at SS
  (worst 72.2 ps) and 17 or 18 at the other corners: inputs of tree buffers
  whose nets the tree stage's 551 twins load, and the SRAM leaf buffers (a
  BUFx8 into each SRAM's clock pin). Register clock pins read at most
  40.5 ps at SS. The ECO stage
  twins only buffers at tree level 2 or below, so over-limit pins higher in
  the tree stay as they are.
- Timing of the peer transmit unit. The round-robin pick over 32 tags per
  node and store (defect 3's mend) added about 4,500 cells; route-15 placed
  at +28.5 ps and global-routed at +14.8 ps of setup, against +30.7 ps placed
  on the RTL before the mends. Its routed database reads -9.5 ps of setup
  and -7.0 ps of hold in the flow's extraction before the ECO stage
  (route-14: +0.3 and -10.5 ps), which the ECO stage's swaps and repairs
  address; the threshold swaps alone took setup to +16.4 ps.
- Tests of the mends. Each mend's phase fails on the RTL before it, except
  the second half of the failed-holder mend (a join map write that lands
  after the sweep has passed its slot is written lost), which no port-level
  case reaches once the first half refuses the answer. The race phases of
  the leave and join mends sweep a few cycles around delays measured on the
  present pipeline, and a pipeline shift beyond them would leave the race
  untested without failing. Mutant 108 of the control draw (the map's
  uncorrectable flag without its reset) survives; every unit's reset comes
  from one synchronizer, so the register file is in reset on the same edges,
  and only a one-edge reset in test mode, which the specification rules out,
  shows it. It has no proof.
- Port skew on route-15. On its routed database before the ECO stage
  (extracted wires, `scripts/clock_skew.tcl` at SS), clk's sinks spread over
  90.8 ps, but the port register `u_peer_rx.beat_low_reg` arrives 58.3 ps
  after the port registers' mean, against sign-off's 50 ps. The ECO stage's
  port register pads delay only drivers whose port registers are early.
- `cfg_node_id` in the register file now has no load (the peer units' ports
  that it reaches were already unused); synthesis removes it.

- Clock skew over every sink. `make clock-skew` reads 100.7 ps at SS
  against the project's 100 ps in route-14 (route-13: 100.2 ps), from
  519.7 ps in the south region to 620.4 ps. The port registers, which the
  ECO stage now guards (a delay buffer ahead of each clock driver whose port
  registers arrive more than 45 ps before their mean in the flow's timing),
  stand within 25.9 ps of their mean; nothing bounds the spread over the
  other sinks after the tree stage.
- The input window. The inputs are timed against a reference register, and
  a path from a port gets no common path pessimism removal, so the
  reference's early arrival against the capture register's late one costs a
  share of the whole insertion delay on each side. Route-6, route-7 and
  route-6e each missed one side with about 840 ps of insertion delay at SS.
  Route-8 builds the trunk by hand from the floorplan, which took the mean
  arrival at SS from 758.8 to 570.7 ps. Sign-off also picks the reference
  register for each corner alone, so the swaps keep 15 ps of setup margin.
  Route-13 meets setup at SS by 15.7 ps on an internal path; route-12's
  worst was the input `peer_in_header[15]` at +0.3 ps.
- The ECO stage. Route-4 to route-6 repaired on the routed database with
  buffers and sizes, and each time the router failed. The stage now swaps
  threshold flavours, which share every shape of a cell and need no router,
  and runs the buffer step in two passes. Pass 1 removes every wire and
  routes the block again from its guides (4,526 s at ten threads, peak
  47.8 GB, no marker in route-14); its routed database reads less setup
  than its edits (+10.4 to -46.6 ps in route-14), which the swaps win back.
  Pass 2 removes only the changed nets' wires (67 in route-14; 2,592 s,
  peak 47.8 GB, no marker); its routed database read hold +3.7 ps, under
  the step's margin of 5 ps, and sign-off read the same at FF_aged. A
  router attempt that stops on a pin without access (DRT-1231, as in
  route-12's pass 2) is followed by one in a new process (commit 55623c7);
  no attempt stopped in route-13 or route-14. The router's peak of 47.8 GB
  leaves no room for any other large job on this 48 GB machine.
- Clock routing. `make clock-route` fails on 170 of 1,338 trunk nets in
  route-14 (route-13: 286 of 1,334). Three fixes have run: the leaf delay
  buffers beside their loads (commit 844240e) took the failing hops from
  leaf delay buffers from 110 to none; the trunk nets' guides cut down to
  their pins' global route cells and joined by M6 and M7 legs (commit
  e7f3a52) gave every trunk net wire on M6 or M7 in the detailed route
  stage (route-10's routed database: 121 nets without); a tree stage with
  clusters of six in place of ten ran as a scratch trial only, and left one
  leaf 185 ps late. What fails is the tree builder's nets from a BUFx24 to
  ten or so clock gates that stand in a column (136 nets, against 141 in
  route-14's detailed route stage and 142 in route-10's), which the router
  joins on M3 and M4 runs of one to four microns, and 33 nets of the ECO
  stage's twins. The class stays in `signoff/pending`.
- DRC. The V1.S.2 markers of route-3 and route-5 are gone with the V1
  keep-outs around the clock gates' CLK pin cuts; the drc check failed only on
  its stale pending row, which is removed.
- Mutants 7 and 21 of the full draw still survive in the sign-off run, which
  cannot prove them, and `make mutant-proofs` proves that they change no output
  while test_mode is low. With test_mode high every clock gate is open, and
  both then differ at the outputs. The top-level wiring between the three units
  of the proof of 21 was read, not proved.
- The purge relies on a time bound for messages from the purged engine still
  in the peer in queue (design review, row P2), and on the hub discarding
  messages to a port that it holds down (row P4).
- The route-3 record's hold buffer count was corrected: its database holds
  19,818, not the 923 of the repair's last log line.
