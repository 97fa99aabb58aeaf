=====================================================================
route-16: pass 2 of the buffer step and the clock trunk lift
=====================================================================

Run route-16 takes route-15's build on from the end of pass 1 of the ECO
stage's buffer step with the flow's defaults: pass 2 of the buffer step
(the default again), the new clock trunk lift with its transition repair
(commit 8e2605f), the filler and final stages, and the whole ``make
signoff``. Excerpts and the layout picture are in ``runs/route16/``.

What the build reuses
=====================

Make redoes a stage when the content of its inputs changes. Synthesis,
floorplan, placement, the tree stage, global and detailed routing, the ECO
stage's swaps and pass 1 of the buffer step have the same inputs at commit
8e2605f as in route-15 (each stage's checksum was compared with its stamp
before the run), so this build keeps route-15's databases of them
(``runs/route-15.rst``): the tree and global route stages ran there at ten
threads, the others at eight. A clean build of the same commit was not run.

Pass 2 of the buffer step
=========================

``make .../5_2_route.odb`` with the Makefile of the two-pass default (eight
threads), on route-15's ``5_2_pass1.odb`` and its extraction:

.. code-block:: text

   edits           4 scan flop sizings, 9 clock twins (8 and 1 in the second round),
                   no port register padded or moved (port skew 39.2 ps on the flow's
                   estimate); repair_design: 57 slew violations, 27 cells resized,
                   17 buffers; 26 new cells, 30 resized or moved, wires of 96 nets
                   removed, the non-default rule taken off 26 nets; 766 s
   figures         before: setup +15.2 ps, hold +4.0 ps, 61 pins over the transition
                   limit; after the edits: setup +15.9 ps, hold +5.1 ps, 5 pins over
                   (placement estimate of the changed nets)
   router          one attempt, 2,636 s, peak 45.5 GB by the router's count; markers
                   per pass 806, 17, 10, 0
   extracted       setup +12.3 ps, hold +5.1 ps, 28 pins over
   swaps           24 cells faster; setup +15.8 ps, hold +5.1 ps, 19 pins over
   selection       kept over 5_2_pass1.odb (61 pins over)

In route-14 pass 2 left no pin over; here 19 stay over at SS in the flow's
timing (``beco2_electrical.txt``): ``place82702/A`` 127.1 ps,
``u_bank0.fx_base[187]_reg/D`` 121.0 ps, ``wire120632/A`` 114.3 ps,
``place84792/A`` 109.8 ps, ``place84928/A`` 103.3 ps, ``_1926_/B`` 98.3 ps,
then 13 between 75.9 and 82.0 ps (scan enable pins of one
``load_slew`` buffer among them). The worst nets' routed wire runs three to
five times the distance from driver to load (read on ``5_2_route.odb`` of
pass 2, now ``5_2_kept.odb``):

.. code-block:: text

   place82702/A    driver wire119909 (BUFx5, SL) 31.0 um away, 146.3 um of wire
   wire120632/A    driver place85169 (BUFx6f, SL) 33.9 um away, 150.5 um
   place84792/A    driver wire120476 (BUFx5, SL) 28.2 um away, 121.9 um
   place84928/A    driver wire120653 (BUFx4f, SL) 38.4 um away, 140.7 um
   _1926_/B        driver wire119956 (BUFx4, SL) 27.5 um away, 135.0 um

Each pair stands in the channel between ``u_bank0.u_data0`` and
``u_bank0.u_data1`` (x 18.8 to 45.2 um), 25 to 30 um apart in y, and each
wire runs out to x 1.5 um, round the west side of ``u_bank0.u_data0``, on
M5 to M7: the channel has no vertical track left. A scratch run on the
extraction that swapped the worst driver for BUFx12f, BUFx16f and BUFx24
read 110.8, 108.4 and 106.9 ps at ``place82702/A``, so no size of driver
mends such a wire. Pass 2's repair timed its changed nets on the
placement's estimate, which has no detour, so it took them as mended.

The build then held pass 2's result as ``5_2_route.odb``; with the lift the
Makefile names it ``5_2_kept.odb``, and the file was renamed by hand (the
same rule's output under its new name).

Clock trunk lift
================

Trials on a crop
----------------

A crop of route-15's ``5_2_pass1.odb`` (the cells within x 100 to 135 um and
y 328 to 356 um, with their nets' wires; the other cells, the ports and the
nets left without two pins removed, a global route made anew) held 22
trunk nets that the clock route rule fails. On it:

- With the signal and clock layers set to M6 and M7, the router found no
  path to the M1 pins of the trunk nets whose wires were removed (DRT-0255
  in its first pass). The layer range cannot be narrowed for some nets
  alone.
- The lift's phases, in one process with the router twice: the stub router
  run ended with 2 violations, both an M6 block pin 0.063 um from a supply
  strap of 0.288 um (the spacing to a wide shape is 0.072 um); after the
  merge 20 of the 22 nets had no wire below M6 beyond pin access, and 2 had
  0.9 and 1.9 um (one of them the net at the strap). The block pins now keep
  0.08 um from supply straps, clock wires and each other.
- The merge's own check, that each lifted net is one piece with all its
  pins, read two pieces on one net when the M6 patch was written as a
  rectangle, which the wire reader that the check uses does not return; the
  patch is now a segment of the layer's width.
- The Makefile's steps on the crop (``FLOW_WORK`` of its own, the kept
  database as input): the stub router run left 3 violations, each a block
  pin beside a supply strap (code before the 0.08 um keep-out), and the
  merge failed on them as it should. The merge of that trunk database
  without the check of the router reports left 0 nets apart from their
  pins and 3 failing trunk nets.
- ``tests/cases/clock_lift/swapped_stubs.tcl`` on the crop's trunk
  database: with two nets' first stubs swapped, the merge found both nets
  apart from a pin and failed, as it should.

The crop has cut nets and no timing, and it was routed at four threads;
its figures only show the steps at work.

On route-16's build
-------------------

``make .../5_2_route.odb`` at commit 8e2605f (eight threads), then, after the
trunk router run was killed, at commit 6c494bd (the lift's router runs at
four threads):

.. code-block:: text

   extraction      5_kept.spef of 5_2_kept.odb (the flow's extraction)
   repair          19 pins over the transition limit on the extraction; 13 BUFx6f
                   (one for each net, the six load_slew scan enable pins on one);
                   legalization moved them by at most 6.2 um; 0 pins over on the
                   global route's estimate of every net afterwards
   stubs           311 trunk nets with wire below M6 beyond pin access; 1,512 stub
                   nets with an M6 block pin each
   stub router     eight threads, 2,257 s, peak 45.3 GB by the router's count;
                   markers per pass 326, 108, 112, 11, 0
   trunk           311 trunk nets on their M6 block pins; no stub without wires
   trunk router    eight threads (commit 8e2605f): markers per pass 502, 28, 7, then
                   killed by the kernel in its third pass at 49.0 GB resident;
                   four threads (commit 6c494bd): 4,007 s, peak 47.5 GB by the
                   router's count; markers per pass 502, 28, 7, 0
   merge           both router reports clean; 311 nets merged, each one piece with all
                   its pins; 13 trunk nets still with wire below M6 beyond pin access
                   (the merge's own reading of the clock route rule)


After the merge, 13 trunk nets keep wire below M6 beyond pin access, each
from the trunk router run, which dipped to M5 or lower on its way between
block pins: ``clktrunk_1_net`` 36.4 um, ``clktwin_0_357_net`` 14.6 um,
``clknet_4_1__leaf_clktap_south_middle_net`` 12.7 um,
``clknet_3_1_0_clktap_north_east_net`` 7.6 um and nine nets of 0.1 to
1.2 um (``runs/route16/lift.txt``).

Final stage and picture
=======================

``make signoff`` at commit 6c494bd ran ``make final`` first (filler and
final stages, 05:20 to about 05:30). The picture ``runs/route16/layout.png``
is of ``6_final.odb`` (``flow/pictures.tcl``).

Sign-off
========

``make signoff`` at commit 6c494bd in this build, from 05:20; the sign-off
run's summary and failing items are in ``runs/route16/signoff.txt``:

.. code-block:: text

   SIGNOFF FAIL pse (not signed off): 22 passed; failed: routing, drc, lvs,
   parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

   slack       setup +5.8 ps at SS (u_peer_rx.read_next[0]_reg to
               u_peer_rx.rebuild_stripe[2]_reg/D), +183.7 TT, +238.7 FF, +208.6 FF_aged;
               hold +30.3 SS, +21.0 TT, +13.2 FF, +6.0 ps FF_aged; the same in shift
   clocks      port skew of clk 36.2 ps at SS, 27.9 TT, 23.6 FF, 24.3 FF_aged; register
               clock pins at most 38.3 ps at TT
   electrical  no pin over 75 ps at any corner (worst place85717/A 72.9 ps at SS,
               clktwin_0_373/A 61.0 ps at TT); the check fails only on its pending row,
               which nothing fails under
   ir          VDD 1.81 %, VSS 1.98 %
   power       109.0 mW
   routing     FAIL: 94 router rule violations, all on clock nets: cut shorts on V4
               (3), V5 (18) and V6 (15), M6 spacing and corner spacing, one M6 short
               (clktwin_0_28_net and clktwin_0_305_net at 12.904, 184.656 um)
   drc         FAIL: M6.S.2 4, V5.S.1-2-3 1, V6.S.1-2-3 1
   lvs         FAIL: 1 short, clktwin_0_28_net to clktwin_0_305_net
   parasitics  FAIL: 23 of 139,647 loaded nets with no or partial parasitics at each
               corner (clktwin_0_458_net, clktwin_0_305_net and more; each net named is a lifted one)
   rtl, equiv, gatesim, crossings, macros, grid, power, structure: pass

The merge's own check read each of the 311 lifted nets as one piece with
all its pins, by their shapes; the sign-off extraction and the project's
own extraction (``make clock-skew``, ``make clock-slew``) still give 22 to
23 of them no parasitics. Slack, clocks and electrical time those nets
without their full wires, so their figures for the clock paths through
them are not final.

``make signoff`` ended with MAKE SIGNOFF FAIL (``runs/route16/own_checks.txt``):
the sign-off run failed, and of the own checks ``make clock-route``, ``make
clock-skew``, ``make clock-slew`` and ``make cell-classes`` failed; the
others passed (four-state, command-status, depth-rate, mutant-proofs,
check-grade, floorplan, slvt-share 3.23 %, scan-shift, handoff).

- ``make clock-route``: 13 of 1,111 trunk nets with wire below M6 beyond pin
  access (route-15: 313 of 1,106), the 13 that the merge named.
- ``make clock-skew``: it stopped in its late-sink bad case, whose run
  found 22 tree nets of clk and one of apb_pclk without parasitics, before
  it measured.
- ``make clock-slew``: 23 clock nets have no parasitics, at every corner.
- ``make cell-classes``: the 13 ``tranbuf_N`` buffers of the repair fell in
  no class. The commit after the run adds the name to the repair buffers;
  ``make cell-classes`` at that commit on the same database passes (137,685
  standard cells, 34,882 repair buffers).

What is open after this run: the lift's merge (routing, drc, LVS and
parasitics), and with it the clock skew and clock transition measurements;
13 trunk nets off M6 and M7; the mixed build.
