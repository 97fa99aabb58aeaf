# Fillmore-PSE

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. Each engine is a member and a holder at once: it sends the cache's
line deltas to the holders of their XOR stripes, and it applies the deltas that
peers send it to its own parity store with a read, correct, XOR, re-encode and
write-back pipeline. It is one flat level, `pse`, with 13 SRAM macros, built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C with a ten-year aging derate.

The design is **not signed off**. Release 1.0 is commit 2157747 (run
route-6). The RTL carries the mends of eight defects found at the ports
(commits 0899795 to 9ce41b7, listed in `runs/route-15.rst`). The present
layout is run route-17: the mended RTL through the flow of commit a4b7be3,
whose ECO stage runs two passes of the buffer step and then the clock trunk
lift (`flow/clock_lift.tcl`, merged by `flow/clock_lift_merge.tcl`), which
gives each net with data pins over the 75 ps transition limit a buffer and
routes the clock trunk nets that the router took below M6 again from M6
pins above their pins.

Route-17's sign-off run (`make signoff` at commit a4b7be3) gives SIGNOFF
FAIL with 24 checks passed. Electrical passes with no pending row (no pin
over 75 ps at any corner, worst 72.9 ps at SS), parasitics pass at every
corner, setup and hold are met at every corner (+11.2 ps at SS, +6.1 ps at
FF_aged), port skew is 36.6 ps at SS against 50 ps, and `make clock-route`
fails on 13 of 1,111 trunk nets (route-14: 170). Routing, drc and LVS fail
on the lift's merged stubs: 58 router rule violations on lifted clock nets
(M6 end of line and spacing, cut spacing, one M6 short between
`clktwin_0_28_net` and `clktwin_0_305_net`), four M6.S.2, one V5 and one V6
spacing, and that short. See Open items.

![Layout of run route-17, final database, cells by unit and macros](runs/route17/layout.png)

## Targets and results

The figures below come from the runs named. Each run has a record in
`runs/`, and `runs/README.rst` lists them with the commits of their RTL and
flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS aged | 1.0 GHz, setup slack >= 0 | met at every corner in the sign-off run: +11.2 ps at SS, from `cache_data[75]` to `u_intake.beat_data[75]`; +182.9 ps at TT, +238.4 ps at FF, +208.1 ps at FF_aged | route-17 |
| Placed slack within 5% of the period | WNS >= -50 ps | +28.5 ps, TNS 0, placed with a 40 ps setup margin (place-12 on the RTL before the mends: +31.1 ps) | route-15 (placement, RTL 9ce41b7) |
| Hold, every corner | >= 0 | met in the sign-off run: +30.2 ps at SS, +21.0 ps at TT, +12.6 ps at FF, +6.1 ps at FF_aged, in func and shift | route-17 |
| Local delta rate | <= 2.0 cycles per line | 2.000 | bench, workload (`make sim` on commit 428859b) |
| Peer update rate | <= 2.0 cycles per line | 2.000 | bench, workload |
| Acknowledgment latency | <= 10 cycles | 10 | bench, latency |
| Peer rate at depth 3 | 2.67 cycles per line (derived) | 2.667 | `make depth-rate` |
| Placed cells | about 50,000 (an estimate; about 111,300 placed and 132,100 routed as derived in the specification, section Size) | 120,112 placed with the mends (route-15; the peer transmit unit's round-robin pick adds about 4,500); 137,685 routed (sign-off size) | route-15 (placement), route-17 |
| Utilization at the floorplan | 52 % | 52.0 % | place-4 |
| Outline | 2:1 rectangle | core 174.04 x 348.03 um, die 178.11 x 352.21 um | place-4 |
| Scan | 32 chains within one flop, lockup latch at the clock change | 32 chains of 707 or 708 flops, one lockup latch, ordered by clock leaf driver, shift passes | route-8, `make scan-shift` |
| Bench coverage | 90 % lines and branches | passed | `make ci` on commit 29119af |
| Mutants | 26 of 30, 14 of 20 in control | passed: 28 of 30 and 19 of 20 (2 more of the control draw proved equivalent by the sign-off run); survivors 7 and 21 of the full draw, proved to change no output while test_mode is low (`make mutant-proofs` on commit ed16c7c); survivor 108 of the control draw (the map's uncorrectable flag without its reset) has no test and no proof, see Open items | `make ci` on commit 41fac76 |
| Crossings | every crossing listed | 7 of 7 items passed | route-8 (sign-off) |
| SLVT share | <= 32 % of cells | passed: 3.23 % of 137,685 routed cells | route-17, `make slvt-share` |
| No control output unknown after reset | none | none | `make four-state` |
| Static IR drop | <= 3 % per rail | VDD 1.81 %, VSS 1.98 %, ideal supplies at the M9 pins | route-17 (sign-off ir) |
| Maximum transition | 75 ps data, 45 ps clock | data met: no pin over 75 ps at any corner, worst `place85717/A` 72.9 ps at SS (sign-off electrical passes, no pending row). Clock: sign-off reads register clock pins at most 38.3 ps at TT; `make clock-slew` reads 88 of 29,639 clock network pins over 45 ps at SS (worst `clktwin_0_373/A` 68.6 ps) and 12 at TT, FF and FF_aged | route-17 (sign-off electrical and clocks, `make clock-slew`) |
| Clock routing on M6 and M7 | every net ahead of the last buffer | fails: 13 of 1,111 trunk nets have wire below M6 beyond pin access on the final database (route-14: 170 of 1,338); the clock trunk lift routed 311 such nets again, and 13 kept wire below M6 from its trunk router run (0.1 to 36.4 um) | route-17 (`make clock-route`) |
| Clock skew (project limit 100 ps) | none stated | fails the project's limit: clk 103.1 ps at SS, 75.4 ps at TT, 61.3 ps at FF, 63.0 ps at FF_aged; apb_pclk within | route-17, `make clock-skew` |
| Clock port skew | 50 ps | met: 36.6 ps at SS, 28.3 ps at TT, 24.0 ps at FF, 24.6 ps at FF_aged, over 887 port registers | route-17 (sign-off clocks) |
| Global route overflow | none | none | route-8 |
| DRC, LVS, antennas | clean | fail: the routing check finds 58 router rule violations on lifted clock nets (M6 end of line, keep-out and spacing, cut spacing on V4 to V6, one M6 short), drc four M6.S.2, one V5 and one V6 spacing, and LVS the short `clktwin_0_28_net` to `clktwin_0_305_net`; the kit has no antenna rules | route-17 (sign-off) |
| RTL against the routed netlist | every register | passes (sign-off rtl, 7 of 7 items) | route-17 (sign-off rtl) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; routing, drc and lvs fail on the lift's merged stubs; `make signoff` fails | route-17 (`make signoff`, commit a4b7be3) |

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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, one saved database a stage; `make route` routes (`5_2_drt.odb`), then runs the ECO stage (also `make eco`), each step in a process of its own with a database of its own: the flow's extraction, threshold swaps on the routed database and their selection; pass 1 of the buffer step (scan flops one drive stronger, clock buffer twins, delay buffers for early port registers and moves of late ones to a nearer leaf net, transition repair and delay buffers, then the block routed again from its guides in a router process of its own) with its extraction, swaps and selection; pass 2 (the same repairs, only the changed nets routed again) with its extraction, swaps and selection (`5_2_kept.odb`; `PSE_BUFFER_PASSES=1` skips pass 2); then the clock trunk lift on the kept database's extraction: a buffer for each net with data pins over 75 ps, and the clock trunk nets with wire below M6 beyond pin access routed again, first from each pin to an M6 block pin above it, then between those pins, two router runs in processes of their own, then merged (each merged net's wire written again in the router's form, `flow/clock_lift_merge.tcl`) and repaired by a third router run (`5_2_route.odb`); `FLOW_WORK` moves its folder, `FLOW_CORES` sets its threads (8) |
| `make handoff` | the views for chip integration from the final database into `build/handoff/`, and their checks (see `doc/integration.rst`) |
| `make flow-reports` | the pictures and report excerpts of a placement |

`build/` is best made a link to a cache folder before the first build. A stage
is redone when the content of its inputs changes, not their dates.

## Own checks

The sign-off command judges most of the design. The project's own scripts cover
the rest, and each has been seen to fail on a bad input in `tests/cases/`.

| Check | Command | Result on run route-17 (6_final.odb, `make signoff` at commit a4b7be3) unless named |
|---|---|---|
| Scan shift through all 32 chains, both clocks, Icarus on the final netlist | `make scan-shift` | passed, 32 chains of 710 or 711 flops, one lockup latch; a swapped and an open chain fail |
| No control output unknown after reset (Icarus, RTL) | `make four-state` | passed |
| Clock nets ahead of the last buffer on M6 and M7 only | `make clock-route` | fails: 13 of 1,111 trunk nets have wire below M6 beyond pin access (route-14: 170 of 1,338); every trunk net with its wire per layer is written to `build/own/clock_route.csv` |
| Clock skew, insertion delay and port registers at SS, TT, FF and FF_aged (limit 100 ps), from extracted wires, by tier | `make clock-skew` | fails: clk 103.1 ps at SS (75.4 TT, 61.3 FF, 63.0 FF_aged); apb_pclk within (route-15: clk 92.9 ps at SS). On route-3 it gives sign-off's figures and fails (184.1 ps) |
| Transition of every clock network pin from the clock ports to the register and macro clock pins at most 45 ps at SS, TT, FF and FF_aged, from extracted wires | `make clock-slew` | fails: 88 of 29,639 pins over at SS (worst `clktwin_0_373/A` 68.6 ps), 12 at TT, FF and FF_aged; its bad case, the leaf buffer with the most register clock pins swapped for HB1xp67, failed it at FF on route-15 (37 pins over, worst 131.5 ps); every pin with its transition is written to `build/own/clock_slew_CORNER.csv`, and `CLOCK_SLEW_PARASITICS=estimate` takes placement estimates for a database before routing |
| Cells by class and unit, each cell in exactly one class | `make cell-classes` | passed: 137,685 standard cells in 17 classes, none unclassified; the rest in `build/own/cell_classes/6_final.txt` |
| SLVT share at most 32 % | `make slvt-share` | passed: 3.23 % of 137,685 routed cells |
| Utilization, aspect, keep-outs, pin sides and order, macro orientation, chains, layers | `make check-floorplan` | passed |
| Grade derates and clock limit in the SDC at SS and FF_aged | `make check-grade` | passed |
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

Each miss stands in `signoff/pending` with its figure; the run records give
the causes. The main ones are:

- The clock trunk lift's stubs. In route-17 routing, drc and LVS fail on
  58 router rule violations on lifted clock nets, one M6 short between
  `clktwin_0_28_net` and `clktwin_0_305_net`, and six GDS spacings: the
  stubs' wires are set aside during the trunk router run, which draws beside
  them. A router run on the merged database (`flow/clock_lift_clean.tcl`,
  outside the build; the Makefile of commit ad563b8 runs it) read 57, 56 and
  56 markers in its first three passes and was killed for want of memory in
  its fourth at four threads. The next step is to keep the stubs in place as
  the trunk net's own fixed shapes during the trunk run. The merge's rewrite
  of each merged net's wire (in the router's form) mends the partial
  parasitics of route-16; `tests/cases/clock_lift/merged_extraction.sh`
  shows it on a trunk-routed database (needs a routed database; not in CI).
  `flow/clock_lift.tcl`'s merge phase is no longer run by the Makefile.
- Clock skew: clk reads 103.1 ps at SS in `make clock-skew` against the
  project's 100 ps (route-15: 92.9 ps); nothing in the flow bounds it.
- The data transition limit is met in route-17 (worst 72.9 ps at SS) by
  the lift's repair, which buffered 13 nets whose wires ran round the west
  macro column; the row of `signoff/pending` for it is removed. The channel
  between the two west macro columns has no vertical track left, and any
  net routed again there may take the same detour.
- The 45 ps clock limit. Sign-off holds only register clock pins to it, at
  TT (38.3 ps in route-17). `make clock-slew` holds every clock network pin
  to it at every corner; on route-17 it reads 88 of 29,639 pins over at SS
  (68.6 ps), the inputs of tree buffers whose nets the tree stage's twins
  load and the SRAM leaf buffers, which the ECO stage's twins (tree level 2
  or below) do not reach.
- Clock routing. 13 of 1,111 trunk nets keep wire below M6 after the lift,
  from its trunk router run (0.1 to 36.4 um each).
- The build of route-17. Make keeps a stage whose inputs' content is
  unchanged, so route-17 keeps route-16's databases up to the lift's trunk
  router run and, through them, route-15's from synthesis to pass 1 of the
  buffer step; route-15 ran the tree and global route stages at ten threads
  where `make` runs eight. A clean build of commit a4b7be3 was not run, so
  the figures above are those of that mixed build.
- The clock trunk lift. Its block pins keep 0.08 um from supply straps,
  clock wires and each other; signal wires under them are routed again by
  the router. The lift moves clock wire from M2 to M5 onto M6 and M7, which
  changes clock arrivals that only sign-off and the own clock checks
  measure; the step itself reads no timing. Its merge fails on a router
  violation or a net apart from one of its pins, seen on a crop of
  route-15's database (a trial left three spacing violations to a supply
  strap and was refused; `tests/cases/clock_lift/swapped_stubs.tcl` swaps
  two nets' stubs and the merge refuses them), and no committed test runs
  it in CI, since it needs a routed database.
- The transition repair of the lift puts one BUFx6f halfway, by distance,
  from a driver to its loads over the limit; the router may route the two
  halves round the same congestion.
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
  the same clock gate or none, whose registers arrive near the mean, and
  pads early drivers. The move was judged on placement estimates and has no
  test of its own; sign-off's rtl check proves every register's clock and
  edge equal to the RTL's on the result.
- `cfg_node_id` in the register file has no load (the peer units' ports that
  it reaches are unused); synthesis removes it.
- Clock skew over every sink. Nothing in the flow bounds the spread over
  sinks other than the port registers after the tree stage, so the margin
  that `make clock-skew` reads against the project's 100 ps is held by no
  step.
- The input window. The inputs are timed against a reference register, and
  a path from a port gets no common path pessimism removal, so the
  reference's early arrival against the capture register's late one costs a
  share of the whole insertion delay on each side. The trunk built by hand
  from the floorplan keeps the mean arrival near 570 ps at SS, and the swaps
  keep 15 ps of setup margin, since sign-off picks the reference register
  for each corner alone.
- The router's memory. A router run of this block peaks at about 45 GB of
  the machine's 48, so no other large job runs beside one; each router run
  of the ECO stage has a process of its own.
- Mutants 7 and 21 of the full draw survive in the sign-off run, which
  cannot prove them, and `make mutant-proofs` proves that they change no
  output while test_mode is low. With test_mode high every clock gate is
  open, and both then differ at the outputs. The top-level wiring between
  the three units of the proof of 21 was read, not proved.
- The purge relies on a time bound for messages from the purged engine still
  in the peer in queue (design review, row P2), and on the hub discarding
  messages to a port that it holds down (row P4).
