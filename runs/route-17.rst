=====================================================================
route-17: the clock trunk lift's merge written again in the router's form
=====================================================================

Run route-17 takes route-16's build on from the lift's trunk router run:
the lift's merge in a stage of its own (``flow/clock_lift_merge.tcl``),
which writes each merged net's wire again, two attempts at a router run on
the merged database, the filler and final stages, and the whole ``make
signoff``. Excerpts and the layout picture are in ``runs/route17/``.

What the build reuses
=====================

Make redoes a stage when the content of its inputs changes. Up to the lift's
trunk router run (``5_2_lift_trunk_routed.odb``) the stages' inputs are the
same at commit a4b7be3 as in route-16 (the lift's stamp was compared with its
files before the run), so this build keeps route-16's databases of them
(``runs/route-16.rst``), and through them route-15's up to pass 1 of the
buffer step (``runs/route-15.rst``): the tree and global route stages ran
there at ten threads, the others at eight. A clean build was not run.

Why route-16's merge left nets apart
====================================

The sign-off extraction of route-16 gave 23 lifted clock nets partial
parasitics. Read on its SPEF (``SS.spef``, union of each net's resistors
from its driver), 32 pins of those nets were apart from the driver. One of
them, ``clkleaf_clk_242/A`` on ``clktwin_0_458_net``, read on
``5_2_lift_trunk_routed.odb`` and ``6_final.odb``: the stub's top M6 segment
runs from x 91.344 to 91.420 um, the trunk's M6 segments from 91.072 to
91.344 and from 91.344 to 94.944 um on the same track, and the merge's M6
patch from 91.292 to 91.388 um over both; the shapes touch and overlap, and
the merge's own check read the net as one piece, but the extraction left the
stub with its own two resistors. Pins where the stub's M6 segment and the
trunk's meet end to end were joined; most pins apart had the stub's segment
lying over the trunk's. Which rule of the extractor's wire ordering drops
the stacked segment was not read.

A scratch script (the merge on ``5_2_lift_trunk_routed.odb``, every other
net's wire removed, the extraction with sign-off's via resistances) gave the
same 32 pins apart in 23 of the 311 nets. With each merged net's wire written
again (collinear segments of one layer, track and width joined into one
interval, split at the via centres on the track, duplicate vias once, one
path a piece) it gave none. ``tests/cases/clock_lift/merged_extraction.sh``
is that comparison as a test (commit 9819387); on route-16's trunk database
with the rewrite of commit ad563b8 it printed PASS (plain merge: 311 nets,
32 pins apart; the flow's merge: 311 nets, 0 pins apart).

The merge stage
===============

``make .../5_2_route.odb`` at commit 9819387 (merge, then a router run on the
merged database):

.. code-block:: text

   merge           both router reports clean; 311 nets merged and written again in
                   20,031 paths; each one piece with its pins; 13 trunk nets with wire
                   below M6 beyond pin access (the same 13 as route-16)
   router          four threads: pin access 22 min; markers after the first pass 2,731
                   (2,475 of them Min Area on M2 to M5), after the second 2,531; stopped
                   in its third pass on DRT-1231 (no access point) at
                   u_peer_rx.g_entry[3].g_slice[0].target_low_reg/D and
                   u_member.g_correct[0].u_dec0.data[24]_reg/D

The rewrite had read the wires with the path iterator, which does not return
the router's rectangle patches, so the stubs lost their minimum-area
patches. Commit ad563b8 reads the patches (layer and point from the wire
decoder, offsets from the wire's opcode array) and writes them back. On the
trunk database after the merge, a scratch comparison of the shapes of the
311 merged nets and of 277 other routed nets, per net and layer, before and
after the rewrite found no difference (3,384 patches before and after).

``make .../5_2_route.odb`` at commit ad563b8:

.. code-block:: text

   merge           311 nets merged and written again in 22,998 paths; each one piece
                   with its pins; the same 13 trunk nets below M6
   router          four threads: markers per pass 57, 56, 56 (cut spacing on V4 to V6,
                   M6 end of line, keep-out and spacing, one M6 short); killed by the
                   kernel for want of memory 13 s into its fourth pass, at 45.7 GB by
                   the router's count

The router mended nothing in three passes and cannot finish on this machine,
so commit a4b7be3 takes the merged database as the ECO stage's result
(``5_2_route.odb``); ``flow/clock_lift_clean.tcl`` stays outside the build.

Sign-off
========

``make signoff`` at commit a4b7be3 in this build (final stage 10:55, sign-off
run and own checks to about 12:25); ``runs/route17/signoff.txt`` and
``runs/route17/own_checks.txt``:

.. code-block:: text

   SIGNOFF FAIL pse (not signed off): 24 passed; failed: routing, drc, lvs
   slack       setup +11.2 ps at SS (cache_data[75] to u_intake.beat_data[75]_reg/D),
               +182.9 TT, +238.4 FF, +208.1 FF_aged; hold +30.2 SS, +21.0 TT, +12.6 FF,
               +6.1 ps FF_aged
   clocks      port skew of clk 36.6 ps at SS, 28.3 TT, 24.0 FF, 24.6 FF_aged; register
               clock pins at most 38.3 ps at TT
   electrical  pass, no pending row: no pin over 75 ps at any corner (worst
               place85717/A 72.9 ps at SS)
   parasitics  pass at every corner (route-16: 23 nets partial)
   ir          VDD 1.81 %, VSS 1.98 %;  power 109.0 mW;  137,685 cells
   routing     FAIL: 58 router rule violations on lifted clock nets (M6 end of line,
               keep-out, spacing and corner spacing, cut spacing on V4 to V6, one M6
               short clktwin_0_28_net to clktwin_0_305_net); route-16: 94
   drc         FAIL: M6.S.2 4, V5.S.1-2-3 1, V6.S.1-2-3 1 (as route-16)
   lvs         FAIL: 1 short, clktwin_0_28_net to clktwin_0_305_net (as route-16)

Own checks: MAKE SIGNOFF FAIL. Pass: four-state, command-status, depth-rate,
mutant-proofs, check-grade, floorplan, slvt-share (3.23 % of 137,685),
scan-shift, cell-classes (17 classes, none unclassified), handoff. Fail:

- ``make clock-route``: 13 of 1,111 trunk nets with wire below M6 beyond pin
  access (route-14: 170 of 1,338).
- ``make clock-skew``: clk 103.1 ps at SS against the project's 100 ps (75.4
  TT, 61.3 FF, 63.0 FF_aged); apb_pclk within. Route-15 read 92.9 ps at SS.
- ``make clock-slew``: 88 of 29,639 clock pins over 45 ps at SS (worst
  clktwin_0_373/A 68.6 ps), 12 at TT, FF and FF_aged.

What is open after this run: the 58 router rule violations, the M6 short and
the six GDS spacings that the merged stubs leave beside trunk wires drawn by
the trunk router run, which does not see them; a router run on the merged
database did not mend them and ran out of memory. The clock skew and clock
transition misses. The mixed build.
