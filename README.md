# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. Release 1.0 is commit 2157747 (run
route-6). The latest whole run, route-8, took route-6's placement through the
tree, route, ECO and final stages of commit 8a71692, whose clock trunk is built
by hand to four tier buffers, and ran `make signoff` there: the mean clock
arrival at SS fell from 758.8 to 570.7 ps. The sign-off run gives SIGNOFF OPEN
with 25 checks passed and slack and electrical open, each in
`signoff/pending` with its cause; routing, drc and lvs pass. The misses:

- Setup is met at every corner (+8.5 ps at SS), and hold at SS (+16.7 ps)
  and TT (+13.5 ps). Hold misses by 0.7 ps at FF on 2 endpoints and by
  11.0 ps at FF_aged on 15, the worst from `apb_pwdata[0]` into
  `u_regs.age_tick[0]`, the others within 3.6 ps. The cache inputs, which
  route-6 had missed by 71.2 ps of hold at SS and route-6e by 31.3 ps at
  FF_aged and 9.0 ps of setup at SS, now meet setup
  and miss hold only on two `cache_slot` bits by 1.6 ps at FF_aged (see Open
  items).
- 1,165 pins exceed the 75 ps transition at SS (worst 126.3 ps, at clock gate
  CLK pins; 1,132 in route-6e), and 127 at FF (up to 118.0 ps).
- Run route-9 added a buffer step to the ECO stage (clock buffer twins,
  transition repair and delay buffers, the block routed again from its
  guides with no router marker). The flow runs it after the flavour swaps,
  and its selection kept route-8's database (setup -19.1 ps in the flow's
  timing). A scratch chain that ran the swaps after it reached, in a
  partial sign-off run: 53 pins over 75 ps at SS (worst 97.8 ps) and 4 at
  FF, setup -2.3 ps at SS on 12 cache inputs, hold -1.4 ps at FF and -4.5 ps
  at FF_aged on a scan input path of `u_regs` (record `runs/route-9.rst`).
  The ECO stage's order has not been changed to match it yet.
- The own clock-route check fails: 252 of 1,254 clock trunk nets leave M6
  and M7 away from their pins. `make signoff` ended MAKE SIGNOFF FAIL on it
  and on the cell-classes check, which did not know the names of the new
  trunk buffers; commit 62d44b8 names them, and `make cell-classes` then
  passes on route-8's database (`make signoff` was not run again).

![Layout of run route-8, cells by unit and macros](runs/route8/layout.png)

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
electrical only (a partial run). Route-7 (stopped at global route) and the trial route-8b
(stopped at global route) have their run records too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | met at every corner: +8.5 ps at SS (routed, sign-off; route-6e: -9.0 ps at SS on 28 endpoints from `cache_data`); with the ECO buffer step and the swaps after it, -2.3 ps at SS on 12 `cache_data` endpoints (partial sign-off run) | route-8; route-9 scratch chain |
| Placed slack within 5% of the period | WNS >= -50 ps | +31.1 ps, TNS 0, placed with a 40 ps setup margin (+39.6 ps in place-11) | place-12 (RTL 4c4bd99) |
| Hold, every corner | >= 0 | +16.7 ps at SS, +13.5 ps at TT, -0.7 ps at FF (2 endpoints), -11.0 ps at FF_aged (15 endpoints, the worst `apb_pwdata[0]` into `u_regs.age_tick[0]`, the others within 3.6 ps) (routed, sign-off; route-6e: -11.9 ps at SS, -31.3 ps at FF_aged on 196, 97 of them on `cache_data`); with the ECO buffer step and the swaps after it, +25.7 ps at SS, +11.6 ps at TT, -1.4 ps at FF (1 endpoint) and -4.5 ps at FF_aged (3, a scan input path of `u_regs`) (partial sign-off run) | route-8; route-9 scratch chain |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 114,607 placed, 130,248 routed (12,799 hold buffers, 572 input delay buffers, 1,755 tree cells); 136,034 with the ECO buffer step (14,075 hold buffers, 36,220 repair buffers, 1,814 tree cells) | place-12, route-8, route-9 scratch chain, `make cell-classes` |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, ordered by clock leaf driver, shift passes | route-8, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 20 of 20; survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs`); 111 caught by the idle macro check | route-6 (commit 2157747) |
| Crossings | every crossing listed | 7 of 7 items passed | route-8 (sign-off) |
| SLVT share | <= 32 % of cells | passed: 3.52 % of 130,248 routed cells; 3.45 % of 136,034 with the ECO buffer step | route-8, route-9 scratch chain, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | VDD 2.05 %, VSS 2.08 %, ideal supplies at the M9 pins (route-6: 1.66 % and 1.69 %) | route-8 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | 1,165 pins over 75 ps at SS, worst 126.3 ps at clock gate CLK pins (354 CLK pins, 170 flop QN and 167 SI pins among them); 179 pins at TT and 127 at FF up to 118.0 ps at clock gate pins; register clock pins within 45 ps at TT (31.0 ps) (route-6e: 1,132 pins, 151.2 ps); with the ECO buffer step and the swaps after it, 53 pins at SS (worst 97.8 ps, logic and repair buffer pins on long nets), 2 at TT and 4 at FF and FF_aged (clock gate CLK pins of `u_regs._10473_`, up to 78.0 ps) (partial sign-off run) | route-8 (sign-off); route-9 scratch chain |
| Clock routing on M6 and M7 | every net ahead of the last buffer | 252 of 1,254 trunk nets leave M6 and M7 away from their pins (306 of 1,873 in route-6); 275 of 1,313 with the ECO buffer step, whose clock buffer twins drive clock gates | route-8, route-9 scratch chain, `make clock-route` |
| Clock skew (project limit 100 ps) | none stated | clk 85.6 ps at SS (mean 570.7 ps), 65.4 ps at TT, 55.1 ps at FF, with extracted wires and sign-off's mean of early and late arrival (route-6: 72.5 ps at SS, mean 758.8 ps); 87.6 ps at SS with the ECO buffer step, port registers 42.5 ps before the register mean | route-8, route-9 scratch chain, `make clock-skew` |
| Clock port skew | 50 ps | 31.2 ps at SS, 23.2 ps at TT, 22.5 ps at FF, 22.8 ps at FF_aged (route-6: 36.2 ps at SS) | route-8 (sign-off clocks) |
| Global route overflow | none | none | route-8 |
| DRC, LVS, antennas | clean | router 0 violations, routing rules, LVS and drc pass with no sampled marker beyond the stock classes; the kit has no antenna rules | route-8 (sign-off) |
| RTL against the routed netlist | every register | passes | route-6 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack and electrical open; figures recorded (route-6e: the same, with setup missed as well) | route-8 (`make signoff`, commit 8a71692) |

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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one saved database a stage; `make route` routes (`5_2_drt.odb`), then runs the ECO stage (also `make eco`), which swaps threshold flavours on the routed database with extracted wires in a process of its own and needs no router (`5_2_route.odb`), and keeps the ECO database only where it gains; `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-8 (6_final.odb, `make signoff` at commit 8a71692) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 707 or 708 flops; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 252 of 1,254 trunk nets have wire outside M6 and M7; every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | passed: clk 85.6 ps at SS (mean 570.7 ps, port registers within 31.2 ps of the register mean), 55.1 ps at FF; apb_pclk 44.4 ps at SS. On route-3 it gives sign-off's figures and fails (184.1 ps) |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | 130,248 standard cells: 22,651 scan flops, 57,969 logic, 31,786 repair buffers, 851 port buffers, 12,799 hold buffers, 572 input delay buffers, 1,851 clock gates and clones, 1,755 tree cells. In `make signoff` it failed: the seven new trunk buffers (clktier, clkbranch, clkhub) fell in no class. The class list now names them (commit 62d44b8), and the figures are from `make cell-classes` on route-8's database with it |
| SLVT share at most 32 % | `make slvt-share` | passed: 3.52 % of 130,248 routed cells (3.07 % in route-6e) |
| Utilization, aspect, keep-outs, pin sides and order, macro orientation, chains, layers | `make check-floorplan` | passed (`make signoff`) |
| Grade derates and clock limit in the SDC at SS and FF_aged | `make check-grade` | passed (`make signoff`) |
| CMD_STATUS.busy and command_done of RBLD_REQ (interface, Commands) | `make command-status` | passes since the fix of this miss; it failed on the RTL of commit 9d2c28e |
| The ECO stage's buffered database kept only where it gains | `make check-eco-keep-buffers` (in `make ci`) | passes on its cases: a truncated log and a missing router report fail, and a setup loss, more pins over the limit or a router marker keep the database before the buffers |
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
route-1 to route-9 give the causes. The main ones are:

- Hold. Route-9's scratch chain misses hold by 1.4 ps at FF and 4.5 ps at
  FF_aged on a scan input path of `u_regs` (3 endpoints), and setup by
  2.3 ps at SS on 12 cache inputs. Route-8 misses hold by 0.7 ps at FF on 2
  endpoints and by 11.0 ps at FF_aged on 15, the worst from `apb_pwdata[0]`
  into `u_regs.age_tick[0]` (-9.6 ps on `cache_slot[10]` and -5.2 ps on
  `apb_pwdata[5]` at global route already). Route-8's ECO stage swapped
  threshold flavours only; its hold swaps left 45
  endpoints under its 5 ps margin in the flow's timing, and a delay buffer
  needs the router: in trial route-8h, 15 buffers on route-8's routed
  database changed the wires only locally but left 62 router violations
  after about an hour at the machine's whole memory.
- The cache input window, nearly closed in route-8. The cache inputs are timed
  against a reference register, and a path from a port gets no common path
  pessimism removal, so the reference's early arrival against the capture
  register's late one costs a share of the whole insertion delay on each side.
  Route-6 (repairs free: hold -71.2 ps), route-7 (hold buffers kept: setup
  -93.5 ps at global route, stopped) and route-6e (threshold swaps) each
  missed one side with about 840 ps of insertion delay at SS and 18 stages
  between the `clk` pin and the capture registers. Route-8 builds the trunk
  by hand from the floorplan (a tier buffer for each tier's three taps, two
  branches, a hub, and repeaters every 100 um from the pin), which took the
  mean arrival at SS from 758.8 to 570.7 ps; the tree stage then met setup
  (+21.3 ps) and hold (+3.5 ps) with placement parasitics. Sign-off met
  setup on every cache input, and hold on all but `cache_slot[10]` and
  `cache_slot[0]` at FF_aged (-1.6 and -1.3 ps).
- The ECO stage. Route-4 to route-6 repaired on the routed database with
  buffers and sizes, and each time the router failed: route-4's ECO did not
  finish, route-5's reported 1,608,724 violations in its first pass, and
  route-6's converged only to 10 shorts and read setup -149.3 ps against -21.7
  ps before. Route-6e's ECO stage then only swapped threshold flavours, which
  share every shape of a cell, and needs no router; its extraction runs in a
  process of its own, since `extract_parasitics` rewrites the wires of the
  database it reads. Route-9 added a buffer step after the swaps
  (`flow/eco_buffers.tcl`). Removing only the changed nets' wires (3,825),
  the router stopped four times with DRT-1231 on pins of untouched flops;
  removing every wire and routing the block from its guides took 76 minutes
  at ten threads and ended with no marker. Routed, the buffered database read
  setup -19.1 ps, as route-8's first route had read -12.3 ps before its
  swaps, so the selection (`flow/eco_keep_buffers.sh`) kept route-8's
  database; with the swaps run after the buffer step by a scratch chain, the
  partial sign-off run read the figures above. The stage's order (buffers,
  extraction, swaps, selection) is the next change; it has not been run by
  `make`.
- Transition. Route-9's scratch chain (buffer step, then swaps) left 53 pins
  over 75 ps at SS and 4 at FF: logic and repair buffer pins on long nets,
  and the clock gates of `u_regs._10473_` under `apb_pclk`. Before it:
  1,165 pins exceed 75 ps at SS in route-8 (1,132 in route-6e),
  the worst 126.3 ps at clock gate CLK pins: 354 of them are CLK pins below
  BUFx24 tree buffers that drive 11 to 20 clock pins, mostly ICGx8DC gates of
  5.5 fF each, and 337 are flop QN and SI pins. The shorter trunk left fewer
  leaf delay buffers between the tree buffers and the gates (940 against
  1,545), so more gates hang on the tree buffers directly. The ECO stage made
  the drivers of 1,589 nets faster; it could not add buffers. Trial route-8b
  (six-sink clusters and a 30 % repair margin after the tree) added 20,549
  buffers and lost 20 ps of setup and 24 ps of hold at the tree, and was
  stopped; clusters of six alone were not tried.
- Clock routing. The detailed router leaves M6 and M7 on 252 of 1,254 clock
  trunk nets in route-8 (306 of 1,873 in route-6). 110 of them carry under
  3 um of wire between abutting leaf delay buffers, which the router joins on
  M3 with a shape that reaches past 1.0 um from either pin; 137 are nets of
  the tree builder's buffers, 45 of them with more than 5 um off M6 and M7,
  and some leaf nets have no M6 or M7 wire at all (read from route-8's CSV).
  No fix has run.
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
