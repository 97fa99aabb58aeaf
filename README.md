# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. Release 1.0 is commit 2157747 (run
route-6). The latest whole run, route-13, took route-12's build (route-6's
placement, and the tree and routes of commit 8a71692, whose clock trunk is
built by hand to four tier buffers) through the ECO stage and the final
stage of commit 7543118, and ran `make signoff` there. The ECO stage runs
the threshold swaps on the routed database, then the buffer step twice:
pass 1 (scan flops one drive stronger, clock buffer twins up to level 2 of
the tree in two rounds, transition repair and delay buffers, the block
routed again from its guides) and pass 2 on pass 1's database, which
reroutes only the nets that it changes, each followed by the swaps. It is
the first run in which pass 2 routed. The sign-off run gives SIGNOFF FAIL
with 24 checks passed: clocks fails and electrical is open, each in
`signoff/pending` with its cause; slack failed only on its pending row,
since every setup and hold check passes, and that row is removed. The
misses:

- Port skew at SS is 51.1 ps against 50 ps, on one of 886 port registers
  (`u_peer_tx.join_slot[3][3]`). The rounds of clock buffer twins made the
  south branches earlier; route-12 had 43.5 ps. `make clock-skew` fails
  with it: clk's skew is 100.2 ps at SS against the project's 100 ps.
- 28 pins exceed the 75 ps transition at SS (route-12: 56), the worst
  106.6 ps, most on the QN nets of SDFHx1 scan flops; none at TT, FF or
  FF_aged (route-12: 4, 3 and 3).
- The own clock-route check fails: 286 of 1,334 clock trunk nets leave M6
  and M7 away from their pins (route-12: 278 of 1,313). In route-12 the 113
  failing hops from leaf delay buffers to their clock gates each had a pin
  gap of 1.0 um or more; commit 844240e moves those buffers beside their
  loads in the tree stage, which has run up to global route only (trial
  clock-pads-1). The other failing nets leave M6 and M7 within a few
  microns of their pins, and some trunk nets get no M6 or M7 guide from
  the global router.

Setup is met at every corner (+15.7 ps at SS) and hold at every corner
(+5.1 ps at FF_aged, +10.9 ps at FF).

![Layout of run route-13, cells by unit and macros](runs/route13/layout.png)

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
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | met at every corner: +15.7 ps at SS, from `u_member.purge_hot[3]` to `u_member.notice_generation[0]` (routed, sign-off; route-12: +0.3 ps on the input `peer_in_header[15]`) | route-13 |
| Placed slack within 5% of the period | WNS >= -50 ps | +31.1 ps, TNS 0, placed with a 40 ps setup margin (+39.6 ps in place-11) | place-12 (RTL 4c4bd99) |
| Hold, every corner | >= 0 | met: +25.0 ps at SS, +23.5 ps at TT, +10.9 ps at FF, +5.1 ps at FF_aged, in func and shift (routed, sign-off; route-12: -0.4 ps at FF_aged on 1 endpoint; route-8: -11.0 ps on 15) | route-13 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 114,607 placed (place-12); 133,722 routed with both passes of the ECO buffer step: 22,651 scan flops, 57,969 logic, 33,464 repair buffers, 14,471 hold buffers, 616 input delay cells, 1,835 tree cells (route-12: 133,569; route-8 without the step: 130,248) | place-12, route-13, `make cell-classes` |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, ordered by clock leaf driver, shift passes | route-8, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 20 of 20; survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs`); 111 caught by the idle macro check | route-6 (commit 2157747) |
| Crossings | every crossing listed | 7 of 7 items passed | route-8 (sign-off) |
| SLVT share | <= 32 % of cells | passed: 3.37 % of 133,722 routed cells (route-12: 3.28 % of 133,569) | route-13, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | VDD 2.04 %, VSS 1.81 %, ideal supplies at the M9 pins (route-12: 1.84 % and 1.81 %) | route-13 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | 28 pins over 75 ps at SS, worst 106.6 ps, on eleven nets, most of them QN nets of SDFHx1 scan flops in `u_bank1`, `u_intake` and `u_peer_rx`; none at TT, FF or FF_aged; register clock pins within 45 ps at TT (36.6 ps) (route-12: 56 at SS, 4 at TT, 3 at FF and FF_aged; route-8 before the ECO buffer step: 1,165 at SS) | route-13 (sign-off) |
| Clock routing on M6 and M7 | every net ahead of the last buffer | 286 of 1,334 trunk nets leave M6 and M7 away from their pins (route-12: 278 of 1,313); 112 of them are hops from leaf delay buffers to clock gates, which commit 844240e moves beside their loads (not yet routed) | route-13, `make clock-route` |
| Clock skew (project limit 100 ps) | none stated | fails: clk 100.2 ps at SS (mean 570.4 ps), with extracted wires and sign-off's mean of early and late arrival; port registers 51.1 ps before the register mean (route-12: 89.7 ps and 43.5 ps) | route-13, `make clock-skew` |
| Clock port skew | 50 ps | 51.1 ps at SS (missed, one of 886 port registers), 35.0 ps at TT, 27.2 ps at FF, 28.0 ps at FF_aged (route-12: 43.5 ps at SS) | route-13 (sign-off clocks) |
| Global route overflow | none | none | route-8 |
| DRC, LVS, antennas | clean | router 0 violations, routing rules, LVS and drc pass with no sampled marker beyond the stock classes; the kit has no antenna rules | route-13 (sign-off) |
| RTL against the routed netlist | every register | passes | route-6 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; clocks fails on port skew, electrical is open, slack failed only on its pending row, now removed; figures recorded (route-12: SIGNOFF OPEN with slack and electrical open) | route-13 (`make signoff`, commit 7543118) |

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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one saved database a stage; `make route` routes (`5_2_drt.odb`), then runs the ECO stage (also `make eco`), each step in a process of its own with a database of its own: the flow's extraction, threshold swaps on the routed database and their selection, pass 1 of the buffer step (scan flops one drive stronger, clock buffer twins, transition repair and delay buffers, the block routed again from its guides) with its extraction, threshold swaps on its database and its selection, then pass 2 (the same repairs, only the changed nets routed again), its swaps and its selection (`5_2_route.odb`); `PSE_BUFFER_PASSES=1` ends the stage after pass 1; `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-13 (6_final.odb, `make signoff` at commit 7543118) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 707 or 708 flops; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 286 of 1,334 trunk nets have wire outside M6 and M7 (route-12: 278 of 1,313; route-8: 252 of 1,254); every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | fails: clk 100.2 ps at SS (mean 570.4 ps, port registers 51.1 ps before the register mean; route-12 passed with 89.7 ps); apb_pclk 54.3 ps at SS. On route-3 it gives sign-off's figures and fails (184.1 ps) |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | 133,722 standard cells: 22,651 scan flops, 57,969 logic, 33,464 repair buffers, 851 port buffers, 14,471 hold buffers, 616 input delay cells, 1,851 clock gates and clones, 1,835 tree cells |
| SLVT share at most 32 % | `make slvt-share` | passed: 3.37 % of 133,722 routed cells |
| Utilization, aspect, keep-outs, pin sides and order, macro orientation, chains, layers | `make check-floorplan` | passed (`make signoff`) |
| Grade derates and clock limit in the SDC at SS and FF_aged | `make check-grade` | passed (`make signoff`) |
| CMD_STATUS.busy and command_done of RBLD_REQ (interface, Commands) | `make command-status` | passes since the fix of this miss; it failed on the RTL of commit 9d2c28e |
| The ECO stage's selections keep a database only where it gains | `make check-eco-select`, `make check-eco-keep-buffers` (in `make ci`) | pass on their cases: a truncated log, a log without the transition counts, a missing router report and missing databases or figures fail; a setup loss, more pins over the limit or a router marker keep the database before; the database kept and its figures are written for the next selection (two mutants of the pass selection, wrong figures and the wrong database, each fail it) |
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
route-1 to route-13 give the causes. The main ones are:

- Port skew. Route-13 misses the 50 ps port skew at SS by 1.1 ps on one
  port register, `u_peer_tx.join_slot[3][3]` (519.3 ps against the mean
  of 570.4 ps), and `make clock-skew` fails with it (100.2 ps against
  100 ps). The south branches arrive earlier than in route-12 (earliest
  sink 515.1 ps against 528.0 ps): route-13 made 80 clock buffer twins in
  three rounds where route-12 made 59 in one, a twin takes half of its
  buffer's sinks, and the twin rule does not bound the arrival that it
  moves. Route-12 had 43.5 ps. Which new twins moved the south branches
  was not read.
- Transition. Route-13 leaves 28 pins over 75 ps at SS (route-12: 56) and
  none at the other corners. Seven of their eleven nets are three- or
  four-pin QN nets of SDFHx1 scan flops that stayed SDFHx1; pass 2 sized
  the 51 flops whose QN net read over the design limit on pass 1's
  extraction, and why these were left was not read.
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
  routes the block again from its guides (4,770 s at ten threads, peak
  47.7 GB, no marker in route-13); its routed database reads less setup
  and hold than its edits (+10.9 to -46.9 ps and +14.3 to -5.0 ps in
  route-13), which the swaps and pass 2 win back. Pass 2 removes only the
  changed nets' wires (301 in route-13; 2,486 s, peak 47.6 GB, no
  marker). A router attempt that stops on a pin without access (DRT-1231,
  as in route-12's pass 2) is followed by one in a new process (commit
  55623c7); no attempt stopped in route-13.
- Clock routing. `make clock-route` fails on 286 of 1,334 trunk nets in
  route-13 (278 in route-12). 112 are hops from leaf delay buffers to their
  clock gates; in route-12 every such failing hop had a pin gap of 1.0 um
  or more, since the legaliser had put the buffer rows away from its gate.
  Commit 844240e moves the buffers beside their loads in the tree stage;
  trial clock-pads-1 ran it to global route, with every gap within
  0.64 um and the tree's timing unchanged, and it has not been routed. Of
  the others, some trunk nets get no M6 or M7 guide from the global
  router (nine in clock-pads-1's global route, 11 in route-12's), though no
  pin of theirs is a register clock, and the detailed router leaves M6 and
  M7 for M3 to M5 within a few microns of the pins of the rest. No routed
  fix of those has run.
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
