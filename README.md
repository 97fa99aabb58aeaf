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
from synthesis to GDS. Its tree stage twins every clock net over 35 ps at
SS and buffers the apb_pclk pin (commit 41fac76), for the 45 ps clock
transition limit, which an own check (`make clock-slew`) measures at every
corner; its ECO stage (commit df39c54) moves late port registers to a
nearer leaf net and ran one pass of the buffer step.

Route-15's sign-off run (`make signoff` at commit df39c54) gave SIGNOFF FAIL
with 26 checks passed and one failed: electrical, with 61 pins over the
75 ps data transition limit at SS (worst 212.0 ps), 16 at TT and 12 at FF
and FF_aged; pass 2 of the ECO stage's buffer step, which left none over
in route-14 (route-13: 28 at SS), did not run here. Setup is met at every
corner (+12.7 ps at SS) and hold at every corner (+4.0 ps at FF_aged);
port skew is 25.7 ps at SS against 50 ps (the five late port registers
moved), register clock pins read at most 30.7 ps at TT, and drc, LVS, IR
drop, the RTL and netlist proofs pass. Of the project's own checks, `make
clock-route` fails (313 of 1,106 clock trunk nets leave M6 and M7), `make
clock-slew` (in `make signoff` it stopped in its bad case; run again after
the case was mended in commit 4eaea5c) reads 60 clock pins over 45 ps at
SS (worst 69.2 ps) and 17 at TT, FF and FF_aged; `make clock-skew` passes (92.9 ps at SS against
100 ps).

![Layout of run route-15, final database, cells by unit and macros](runs/route15/layout.png)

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
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | met at every corner: +12.7 ps at SS, from the input `cache_data[75]` to `u_intake.beat_data[75]`; +183.7 ps at TT, +239.1 ps at FF, +208.6 ps at FF_aged (routed, sign-off; route-14 on the RTL before the mends: +13.2 ps) | route-15 |
| Placed slack within 5% of the period | WNS >= -50 ps | +28.5 ps, TNS 0, placed with a 40 ps setup margin (place-12 on the RTL before the mends: +31.1 ps) | route-15 (placement, RTL 9ce41b7) |
| Hold, every corner | >= 0 | met: +30.0 ps at SS, +21.1 ps at TT, +13.2 ps at FF, +4.0 ps at FF_aged, in func and shift (routed, sign-off; route-14: +3.7 ps at FF_aged) | route-15 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 120,112 placed with the mends (route-15; the peer transmit unit's round-robin pick adds about 4,500); 137,646 routed after one pass of the ECO buffer step: 22,743 scan flops, 61,783 logic, 34,852 repair buffers, 13,147 hold buffers, 736 input delay cells, 1,579 tree cells (route-14 on the RTL before the mends: 133,486) | route-15, `make cell-classes` |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, ordered by clock leaf driver, shift passes | route-8, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 19 of 20 (2 more of the control draw proved equivalent by the sign-off run); survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs` on commit ed16c7c); survivor 108 of the control draw (the map's uncorrectable flag without its reset) has no test and no proof, see Open items | `make ci` on commit 41fac76 |
| Crossings | every crossing listed | 7 of 7 items passed | route-8 (sign-off) |
| SLVT share | <= 32 % of cells | passed: 3.23 % of 137,646 routed cells (route-14: 3.26 % of 133,486) | route-15, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | VDD 1.80 %, VSS 1.99 %, ideal supplies at the M9 pins (route-14: 1.85 % and 1.82 %) | route-15 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | fails. Data (sign-off electrical): 61 pins over 75 ps at SS (worst 212.0 ps at `place84629/A`), 16 at TT (195.1 ps), 12 at FF and FF_aged (186.5 ps); pass 2 of the ECO buffer step did not run (route-14: none over). Clock (`scripts/clock_slew.tcl`, extracted wires, every clock network pin): 60 of 29,621 pins over 45 ps at SS (worst 69.2 ps), 17 at TT (61.9 ps), 17 at FF and FF_aged (60.5 ps): 41 inputs of BUFx24 tree buffers whose nets the tree stage's twins load, the outputs of the 13 SRAM leaf buffers (59.9 ps), 4 SRAM clock pins (45.7 ps) and one apb_pclk repeater input at SS; register clock pins at most 40.8 ps at SS, 30.7 ps at TT (sign-off clocks: 30.7 ps), 26.6 ps at FF and FF_aged. Both are listed in `signoff/pending` | route-15 (sign-off electrical; `make clock-slew` at commit 4eaea5c on `6_final.odb`) |
| Clock routing on M6 and M7 | every net ahead of the last buffer | fails: 313 of 1,106 trunk nets leave M6 and M7 away from their pins on the final database (312 of 1,067 after detailed routing, 189 of them nets of the tree stage's 551 twins and 117 of the tree builder); route-14: 170 of 1,338 | route-15 (`make clock-route`) |
| Clock skew (project limit 100 ps) | none stated | met: clk 92.9 ps at SS (mean 570.7 ps), 68.7 ps at TT, 56.4 ps at FF, 57.9 ps at FF_aged, with extracted wires and sign-off's mean of early and late arrival; port registers within 25.7 ps of the register mean; apb_pclk 66.6 ps at SS (route-14: 100.7 ps, failed) | route-15, `make clock-skew` |
| Clock port skew | 50 ps | met: 25.7 ps at SS, 20.9 ps at TT, 18.2 ps at FF, 18.5 ps at FF_aged, over 887 port registers, after the ECO stage moved five late ones (64.4 to 74.1 ps after the mean in the flow's timing before) to nearer leaf nets (route-14: 25.9 ps at SS) | route-15 (sign-off clocks) |
| Global route overflow | none | none | route-8 |
| DRC, LVS, antennas | clean | router 0 violations, routing rules, LVS and drc pass; the kit has no antenna rules | route-15 (sign-off) |
| RTL against the routed netlist | every register | passes: 330 of 330 outputs, 22,623 of 22,802 registers' next states (the rest as the check counts them), every clock and reset | route-15 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, electrical fails (61 pins over 75 ps at SS; its row in `signoff/pending` was added after the run); `make signoff` then fails, with `make clock-route` and `make clock-slew` failing among the own checks (route-14: SIGNOFF FAIL, 25 passed) | route-15 (`make signoff`, commit df39c54) |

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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one saved database a stage; `make route` routes (`5_2_drt.odb`), then runs the ECO stage (also `make eco`), each step in a process of its own with a database of its own: the flow's extraction, threshold swaps on the routed database and their selection, pass 1 of the buffer step (scan flops one drive stronger, clock buffer twins, delay buffers for early port registers and moves of late ones to a nearer leaf net, transition repair and delay buffers, then the block routed again from its guides in a router process of its own) with its extraction, threshold swaps on its database and its selection (`5_2_route.odb`); `PSE_BUFFER_PASSES=2` adds pass 2 (the same repairs, only the changed nets routed again), its swaps and its selection; `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-15 (6_final.odb, `make signoff` at commit df39c54) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 710 or 711 flops, one lockup latch; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 313 of 1,106 trunk nets have wire outside M6 and M7 (route-14: 170 of 1,338; route-13: 286 of 1,334); every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | passed: clk 92.9 ps at SS (mean 570.7 ps, port registers within 25.7 ps of the register mean), 68.7 ps at TT, 56.4 ps at FF, 57.9 ps at FF_aged; apb_pclk 66.6 ps at SS (route-14: 100.7 ps at SS, failed). On route-3 it gives sign-off's figures and fails (184.1 ps) |
| Transition of every clock network pin from the clock ports to the register and macro clock pins at most 45 ps at SS, TT, FF and FF_aged, from extracted wires | `make clock-slew` | fails (commit 4eaea5c, on route-15's final database): 60 of 29,621 pins over at SS (69.2 ps) and 17 at TT, FF and FF_aged (`runs/route15/clock_slew_final.txt`); its bad case, the leaf buffer with the most register clock pins swapped for HB1xp67, fails it at FF (37 pins over, worst 131.5 ps). In `make signoff` at df39c54 it stopped in that case, whose own extraction left the swapped leaf's nets without parasitics; the case now reads the measured extraction; every pin with its transition is written to `build/own/clock_slew_CORNER.csv`, and `CLOCK_SLEW_PARASITICS=estimate` takes placement estimates for a database before routing |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | 137,646 standard cells in 17 classes: 22,743 scan flops, 61,783 logic, 34,852 repair buffers, 13,147 hold buffers, 736 input delay cells, 1,579 tree cells, 885 port buffers, and the rest in `build/own/cell_classes/6_final.txt` (route-14: 133,486) |
| SLVT share at most 32 % | `make slvt-share` | passed: 3.23 % of 137,646 routed cells |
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

- Transition of data pins. Route-15's sign-off run fails electrical on 61
  pins over 75 ps at SS (worst 212.0 ps at `place84629/A`, a two-pin net
  from a BUFx3 repair buffer 37 um away in the channel between the two west
  macro columns), 16 at TT and 12 at FF and FF_aged. The ECO stage ran one
  pass of the buffer step: pass 1 had to run again after the kernel killed
  its router for want of memory (the router now runs in a process of its
  own, commit df39c54), and pass 2, which left no pin over in route-14
  (route-13: 28 at SS), did not fit in the time left (`PSE_BUFFER_PASSES` is 1).
  Running pass 2 (`make final PSE_BUFFER_PASSES=2`, about an hour and a
  half) and sign-off again is the next step.
- The 45 ps clock limit. Sign-off holds only register clock pins to it, at
  TT (30.7 ps in route-15). `make clock-slew` holds every clock network pin
  to it at every corner. On route-15's final database it (commit 4eaea5c,
  after its bad case was mended; in `make signoff` at df39c54 it stopped in
  that case) reads 60 of 29,621 clock pins over at SS (worst 69.2 ps at
  `clktwin_0_60/A`), 17 at TT (61.9 ps), FF and FF_aged (60.5 ps); register
  clock pins at most 40.8, 30.7, 26.6 and 26.6 ps. The ECO stage twins only
  buffers at tree level 2 or below, so over-limit pins higher in the tree,
  the inputs of tree buffers whose nets the tree stage's twins load, and
  the SRAM leaf buffers stay as they are.
- Timing of the peer transmit unit. The round-robin pick over 32 tags per
  node and store (defect 3's mend) added about 4,500 cells. Route-15 meets
  setup by 12.7 ps at SS after the ECO stage, on an input path of the
  intake; its routed database read -9.5 ps before the stage.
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
- Port skew. The ECO stage moves a port register that arrives more than
  45 ps after the port registers' mean to a leaf net within 50 um, under
  the same clock gate or none, whose registers arrive near the mean (commit
  e01d6da). In route-15 it moved five `u_peer_rx` registers (64.4 to 74.1 ps
  late in the flow's timing at SS), and sign-off read 25.7 ps at SS. Sign-off's
  rtl check proves every register's clock and edge equal to the RTL's on
  the result (22,791 of 22,791), the moved ones among them.
- `cfg_node_id` in the register file now has no load (the peer units' ports
  that it reaches were already unused); synthesis removes it.

- Clock skew over every sink. `make clock-skew` reads 92.9 ps at SS on
  route-15 against the project's 100 ps (route-14: 100.7 ps, route-13:
  100.2 ps). Nothing in the flow bounds the spread over sinks other than
  the port registers after the tree stage, so the margin of 7.1 ps is not
  held by any step.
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
  and runs the buffer step: pass 1 removes every wire and routes the block
  again from its guides, pass 2 (`PSE_BUFFER_PASSES=2`) only the changed
  nets. In route-15, pass 1's router, run inside the step's process beside
  the timer and the extraction read at four corners, was killed by the
  kernel for want of memory; each router attempt now runs in a process of
  its own (commit df39c54), and attempt 1 routed the block in 103.5 minutes
  at eight threads, peak 45.1 GB by the router's count, with no marker. Its
  routed database read setup -48.7 ps against +10.0 ps after the edits,
  which the swaps won back (+15.2 ps). Pass 2 did not run in route-15 for
  want of time; in route-14 it removed 67 nets' wires, routed them with no
  marker and left hold at +3.7 ps. The router's peak leaves no room for any
  other large job on this 48 GB machine.
- Clock routing. `make clock-route` fails on 313 of 1,106 trunk nets in
  route-15, whose tree stage twins every clock net over 35 ps (route-14:
  170 of 1,338; route-13: 286 of 1,334). Three fixes have run: the leaf delay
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
