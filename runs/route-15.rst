======================================================================
route-15: the mended RTL from synthesis, clock twins in the tree stage
======================================================================

Run route-15 lays out the RTL with the eight port-level defects mended
(commits 0899795 to 9ce41b7, listed below) from synthesis, in a new build.
Synthesis and placement ran at commit 9ce41b7, the tree stage at commit
41fac76, and global and detailed routing at the same commit. The tree and
global route stages ran at ten threads, the detailed route stage at eight
(the make default). The ECO stage, the final stage and sign-off ran at commit df39c54 (see below).
Excerpts and the layout picture are in ``runs/route15/``.

RTL changes from route-14
=========================

Each mend has a testbench phase that fails on the RTL of commit bad2392 and
passes after it (the commit messages give the failing lines).

- A join answer from a holder already declared failed is refused, and a join
  map write for a failed holder is written lost (``pse_intake``).
- A leave acknowledgment skips the leave entry started in the previous
  cycle, whose slot is written one cycle late (``pse_intake``).
- Normal acknowledgments are picked round robin over the tags of a node, and
  an acknowledgment offer stays until a beat takes it (``pse_peer_tx``).
- No node counts as the engine's own node until CTRL is copied after a main
  reset, and a configuration copy updates only the bytes written since an
  APB reset (``pse_regs``, ``pse_intake``).
- The main side of each handshake arms only once ``main_ready`` has risen
  after a main reset (``pse_cdc_handshake``).
- An unrequested RBLD_DATA counts one protocol error (``pse_regs``).
- MAP_ERROR reports the slot of an uncorrectable map entry (``pse_regs``).

Synthesis and placement
=======================

.. code-block:: text

   synthesis       90,812 cells, 32,026.4 um2 (RTL of bad2392 in a dry run of make place:
                   86,538 cells, 31,524.5 um2)
   placement       120,112 cells, utilization 63.3 %, setup +28.5 ps, TNS 0, hold -11.2 ps
                   before the tree (dry run: 114,598 cells, +30.7 ps; the mends without
                   the peer transmit unit's: 114,936 cells, +40.4 ps)

The peer transmit unit grew from 15,873 to 20,348 placed cells with the
round-robin pick over 32 tags per node and store.

Tree stage
==========

The own clock transition check (``scripts/clock_slew.tcl`` with placement
estimates, clock wires as M6) was run at SS on each tree database:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 45 ps at SS
     - Worst (ps)
     - Setup (ps)
     - Hold (ps)
   * - dry run (flow of bad2392, old RTL)
     - 3,006 of 29,948
     - 123.6
     - not read
     - not read
   * - trial A (commit 921d759: BUFx3 leaf delay buffers, a buffer at the apb_pclk pin)
     - 1,456 of 30,099
     - 117.0
     - +20.9
     - +5.5
   * - trial B (A with clusters of five)
     - 876 of 29,620
     - 117.0
     - +18.4
     - -48.6
   * - route-15 (commit 41fac76: A with twins at 35 ps and a second apb_pclk buffer)
     - 38 of 29,511
     - 68.5
     - +26.3
     - -4.3

In trial A, 120 nets of the tree builder's BUFx24 with 11 to 23 clock gates
read up to 117 ps, and the apb_pclk port net read 103.5 ps, because the tree
builder moves the driver of each net that it builds to the net's root: the
new buffer ended 90 um from the pin. Trial B's smaller clusters left one
leaf of ``bank0_pair1`` at 889.7 ps against a mean of 639 ps, as the scratch
trial with clusters of six did before, and its hold repair stopped at its
cap (RSZ-0060). The run therefore keeps clusters of ten, and the tree stage
twins every clock net over 35 ps at SS (the ECO stage's twin round, now
shared in ``flow/clock_twins.tcl``), up to three rounds, before the balance:
551 twins. The pins left over 45 ps at SS are 21 inputs of tree buffers,
whose nets the twins load (68.5 ps at ``clktwin_0_373/A``), the outputs of
the 13 SRAM leaf buffers (a BUFx8 into each SRAM's clock pin, 59.5 ps), 3
SRAM clock pins (45.1 ps) and one other buffer output. At TT, FF and
FF_aged 9 tree buffer inputs read over it (58.9, 56.9 and 56.9 ps). The leaf means after
the balance span 606.4 to 680.1 ps (trial B: 617.6 to 889.7 ps).

Global route
============

From ``5_1_grt.log``:

.. code-block:: text

   overflow        none; M2 30.7 %, M3 48.0 %, M4 16.2 %, M5 27.6 %, M6 8.3 %, M7 9.9 %
                   of the resources; 1,288,838 um of wire on 135,472 nets
   timing          setup +14.8 ps, TNS 0, hold -5.9 ps before and after the stage's repair
   runtime         11.5 minutes at ten threads, peak 4.7 GB

Detailed route stage
====================

From ``5_2_route.log`` (``runs/route15/flow.txt``):

.. code-block:: text

   guides          1,047 trunk nets on their pins' cells, 3,530 M6 or M7 legs; 14 nets
                   that had no M6 or M7 guide; 20 local nets left as they were
   router          63 minutes of routing, 74.6 minutes in all, peak 46.7 GB at eight threads
                   (route-14: 59 and 74 minutes, 47.1 GB at ten); markers per pass 38,082,
                   5,975, 4,186, 107, 6, 0
   wires           1,050,199 um, 1,384,419 vias; M6 49,359 um, M7 58,516 um
   timing          setup -9.5 ps, TNS -18.7 ps, hold -7.0 ps, 1,481 pins over the transition
                   limit (flow extraction, first lines of the ECO stage's 5_2_eco.log;
                   route-14: +0.3 ps, hold -10.5 ps, 2,082 pins)

The router's peak resident size was 46.7 GB (44.5 GiB), with 47.2 GiB on the
machine and no other large job running.

The clock route check (``scripts/clock_route.tcl``, run by hand on
``5_2_drt.odb``) fails on 312 of 1,067 trunk nets (route-14's detailed
route stage: 141 of 1,254):

.. list-table::
   :header-rows: 1

   * - Driver
     - Failing
     - Trunk nets
   * - tree stage twins (``clktwin_0_*``)
     - 189
     - 538
   * - tree builder buffers (``clkbuf_*``)
     - 117
     - 296
   * - taps, tiers, region pads and repeaters
     - 6
     - 40
   * - leaf delay buffers (``clkpad_leaf_*``)
     - 0
     - 183
   * - trunk, hub, branches and ports
     - 0
     - 10

The failing twin nets carry 3.8 cells on average and 2.3 um of wire off
M6 and M7 each, 2.1 um of it on M3; the failing tree builder nets carry 4.2
cells and 2.1 um off M6 and M7, 2.4 um of wire on M3. The twins that bring
the clock pins near the transition limit thus more than double the clock
route check's failing nets; the trade stands open.

The clock transition check (``scripts/clock_slew.tcl``, run by hand on
``5_2_drt.odb`` with its own extraction, written once and read at each
corner):

.. code-block:: text

   SS        49 of 29,511 clock pins over 45 ps, worst 72.2 ps at clktwin_0_373/A;
             31 tree buffer inputs, 14 buffer outputs (13 SRAM leaf buffers), 4 SRAM
             clock pins; register clock pins at most 40.5 ps
   TT        18 over, worst 65.7 ps; register clock pins at most 30.1 ps
   FF        17 over, worst 65.1 ps; register clock pins at most 25.8 ps
   FF_aged   17 over, worst 65.1 ps; register clock pins at most 25.8 ps

The clock skew script (``scripts/clock_skew.tcl`` at SS, with the same
extraction) reads clk's arrivals from 539.7 to 630.5 ps over every sink,
90.8 ps against the project's 100 ps (route-14's final database: 100.7 ps).
The port registers, however, spread over 82.3 ps, and
``u_peer_rx.beat_low_reg`` arrives 58.3 ps after their mean, beyond
sign-off's port skew limit of 50 ps; the ECO stage's port register pads
delay only early drivers, so this late one stays unless the stage learns
to move it. apb_pclk spreads over 73.8 ps.

Its clock path, read from ``5_2_drt.odb``, runs from the ``bank0_pair1``
region tap at (83.6, 233.0) down through the tree builder's buffers, the
long-net repeater ``clkrep107073`` that the tree stage put on a net of 11
sinks up to 109 um apart, the twin ``clktwin_0_7`` and the leaf buffer
``clkleaf_clk_167`` to the register at (54.5, 190.4), in the channel
between the two banks' macros, 43 um below the tap and at the edge of its
region. The repeater stage is the likely cause of the lateness; its delay
was not read. This was read after the run and nothing was changed for it.

ECO stage, first step
=====================

The ECO stage's extraction and threshold swaps ran on ``5_2_drt.odb``
(``make .../5_2_select.odb`` at commit 41fac76, eight threads, 23 minutes),
and its selection kept the swapped database:

.. code-block:: text

   eco: routed, setup -9.5 ps, TNS -18.7 ps, hold -7.0 ps
   eco: routed, 1481 pins over the transition limit
   eco: transition pass 0, 2890 drivers over 65.0 ps, 2683 cells faster
   eco: transition pass 1, 581 drivers over 65.0 ps, 483 cells faster
   eco: swaps 62 slower, 3200 faster
   eco: after the ECO, setup 16.9 ps, TNS 0.0 ps, hold -6.7 ps
   eco: after the ECO, 126 pins over the transition limit

ECO stage, buffer step
======================

``make final`` from this build ran the buffer step three times:

- At commit 41fac76, pass 1's log showed five port registers of
  ``u_peer_rx`` 64.4 to 74.1 ps after the port registers' mean at the slow
  corner (``beat_low``, ``in_header[21]`` to ``[23]``, ``in_valid``), which
  the step could only report. The run was stopped before its router, and
  the step learnt to move such a register to a nearby leaf net (commit
  b700fdc). A scratch run of the new section on ``5_2_select.odb`` moved
  all five to one leaf net 21 to 24 um away, and took the port registers'
  spread from 69.6 to 29.4 ps on the placement estimate.
- At commit b700fdc, every move of the first register was undone, since
  the four late registers not yet moved counted against it, and the step
  then stopped on a candidate net's register whose timing the undo had
  left stale (commit e01d6da mends both).
- At commit e01d6da, the moves stood (below), and pass 1's router, in the
  step's own process beside the timer and the extraction read at four
  corners, was killed by the kernel for want of memory at 90 % of its first
  iteration (46.1 GB by the router's count, 49.0 GB resident, 17.7 minutes
  in). Commit df39c54 runs the router in a process of its own, and makes
  one pass the default, since pass 2 no longer fitted in the session's time
  with the final stage and sign-off.

Pass 1 at commit df39c54 (``5_2_eco_buffers.log``):

.. code-block:: text

   eco_buffers: 1989 scan flop sizings
   eco_buffers: 48 clock buffer twins
   eco_buffers: 7 clock buffer twins in the second round
   eco_buffers: 887 port registers of clk, mean 630.9 ps, earliest 603.1 ps, latest 705.1 ps (slow corner)
   beat_low_reg       clkleaf_clk_92_net  (22.6 um): 24.5 ps from the mean (after clkleaf_clk_93_net,
                      whose pins would read 35.2 ps, over 35, was undone)
   in_header[21]_reg  clkleaf_clk_159_net (25.1 um): 29.0 ps
   in_header[22]_reg  clkleaf_clk_142_net (26.8 um): 27.6 ps
   in_header[23]_reg  clkleaf_clk_161_net (26.3 um): 18.1 ps
   in_valid_reg       clkleaf_clk_161_net (26.5 um): 19.2 ps
   eco_buffers: 5 late port registers moved; mean 630.7 ps, earliest 603.1 ps, latest 668.6 ps, skew 37.9 ps
   eco_buffers: after the port register moves, setup -21.5 ps, TNS -85.2 ps, hold -59.9 ps
   eco_buffers: after hold repair, setup 10.0 ps, TNS 0.0 ps, hold 15.0 ps
   eco_buffers: after hold repair, 0 pins over the transition limit
   eco_buffers: 4136 new cells, 2414 resized or moved

Its router (``5_2_eco_buffers_attempt1.log``, attempt 1 in a process of its
own, eight threads) removed every wire and routed the block again from its
guides with 881 clock nets given a new global route:

.. code-block:: text

   router          90.3 minutes of routing, 103.5 minutes for the attempt, peak 45.1 GB
                   by the router's count (the detailed route stage: 63 minutes, 45.6 GB);
                   markers per pass 39,160, 6,065, 4,064, 188, 8, 0; no attempt stopped
   routed          setup -48.7 ps, TNS -211.3 ps, hold +4.0 ps, 210 pins over the
                   transition limit (its own extraction, first lines of 5_2_beco.log)
   swaps           666 cells faster; setup +15.2 ps, TNS 0, hold +4.0 ps, 61 pins over
                   the transition limit
   selection       kept over 5_2_select.odb (setup +16.9 ps, hold -6.7 ps, 126 pins
                   over): 5_2_pass1.odb, copied to 5_2_route.odb (one pass)

As in route-14, the routed database of the pass reads less setup than its
edits (+10.0 ps), and the swaps win it back. Pass 2, which left no pin over
the transition limit in route-14 (route-13: 28 at SS), did not run here.

Final stage
===========

The filler and final stages of commit df39c54 (``make final``) wrote
``6_final.odb`` and the GDS at 23:08; the third ``make final`` of the
session, which reached them, began at 20:27. The picture
``runs/route15/layout.png`` is of ``6_final.odb`` (``flow/pictures.tcl``).

Sign-off
========

``make signoff`` at commit df39c54 in this build (the layout was up to date,
so ``make final`` did nothing), 23:08 to 00:14; the sign-off run's
summary is in ``runs/route15/signoff.txt`` and the own checks' verdicts in
``runs/route15/own_checks.txt``:

.. code-block:: text

   SIGNOFF FAIL pse (not signed off): 26 passed; failed: electrical; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

   slack       setup +12.7 ps at SS (cache_data[75] to u_intake.beat_data[75]_reg/D),
               +183.7 TT, +239.1 FF, +208.6 FF_aged; hold +30.0 SS, +21.1 TT,
               +13.2 FF, +4.0 ps FF_aged (u_peer_rx.entry_high[557]_reg/QN to
               u_regs.response_data[45]_reg/D); the same in shift
   clocks      port skew of clk 25.7 ps at SS (u_peer_rx.in_header[22]_reg, one of the
               moved registers), 20.9 TT, 18.2 FF, 18.5 FF_aged; register clock pins
               at most 30.7 ps at TT
   electrical  FAIL: 61 pins over 75 ps at SS (worst place84629/A 212.0 ps, place82702/A
               144.3 ps), 16 at TT, 12 at FF and FF_aged, in func and shift
   ir          VDD 1.80 %, VSS 1.99 %
   power       108.9 mW (workload, TT)
   rtl, equiv  pass; drc, lvs, routing pass (0 router violations, 0 opens, 0 shorts)

The electrical check had no pending row when the run began; the row was
added after it, with its figures and cause. The two worst pins are the
inputs of BUFx3 repair buffers on two-pin nets whose drivers, BUFx3 repair
buffers of the SLVT flavour, stand 31 to 37 um away in the channel between
the two west macro columns; their routes were not read. Pass 2 of the
buffer step, which repairs pins over the limit on its own extraction, did
not run.

``make signoff`` ended with MAKE SIGNOFF FAIL (``runs/route15/own_checks.txt``):
the sign-off run failed, and of the own checks ``make clock-route`` and
``make clock-slew`` failed; the others passed (four-state, command-status,
depth-rate, mutant-proofs, check-grade, floorplan, slvt-share 3.23 %,
scan-shift, clock-skew, cell-classes 137,646 cells, handoff).

- ``make clock-route``: 313 of 1,106 trunk nets leave M6 and M7 away from
  their pins (312 of 1,067 after detailed routing).
- ``make clock-skew``: clk 92.9 ps at SS (mean 570.7 ps), 68.7 TT, 56.4 FF,
  57.9 FF_aged; port registers within 25.7 ps of the register mean at SS;
  apb_pclk 66.6 ps at SS. Passes against 100 ps.
- ``make clock-slew`` stopped in its bad case: on this database the weak
  leaf case ended with ``2 clock nets have no parasitics, first
  clktwin_0_194_net`` instead of pins over the limit, so the step failed
  before it measured; HB1xp67's pins stand elsewhere than the buffer's, so
  the routed wires no longer reach them. Commit 4eaea5c runs the
  measurement first and lets the case read its extraction; ``make
  clock-slew`` at that commit on ``6_final.odb`` then failed on the
  measurement, and its case failed as it should (37 pins over at FF, worst
  131.5 ps at a register of the weak leaf). The script (first by hand, then
  in that run, the same figures; ``runs/route15/clock_slew_final.txt``) reads 60 of 29,621
  clock pins over 45 ps at SS (worst 69.2 ps at ``clktwin_0_60/A``), 17 at
  TT (61.9 ps) and 17 at FF and FF_aged (60.5 ps). Register clock pins
  read at most 40.8, 30.7, 26.6 and 26.6 ps. At SS the pins over are 41
  inputs of BUFx24 tree buffers whose nets the tree stage's twins load, 14
  buffer outputs (the 13 SRAM leaf buffers, BUFx8), 4 SRAM clock pins and
  one apb_pclk repeater input. Before the ECO stage 49 pins read over at SS
  (72.2 ps); pass 1's twins (55) were all at tree level 2 or below.

What is open after this run: the 61 data pins over 75 ps (pass 2 of the
buffer step, then sign-off again), the clock pins over 45 ps above the
twins' reach and at the SRAM leaf buffers, the clock route check, and the
the port register move has no test of its own.
