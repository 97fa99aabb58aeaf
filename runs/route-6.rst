============================================================
route-6: the ECO stage in the router's process, V1 keep-outs
============================================================

Run route-6 took the RTL of commit 4c4bd99 from synthesis to GDS in a clean
checkout, moved from commit to commit as the flow changed during the run
(``make grt``, ``make final`` at ten threads). Every stage's inputs are those of
commit 2157747, at which ``make signoff`` found every stage current and ran the
whole sign-off with ``--record``, the own checks and ``make handoff``. Route-6
is the run of release 1.0. Excerpts are in ``runs/route6/``.

Placement (place-12)
====================

Synthesis gave 86,538 cells and 31,525 um2, as for route-5. Placement ended at
+31.1 ps with its 40 ps margin (TNS 0, hold -11.4 ps with ideal clocks), with
114,607 cells and 62.2 % utilization. The func SDC now times ``scan_in[0]`` on
``apb_pclk`` (commit 26fe403).

Tree stage
==========

The tree was built twice. In the first build the hold repair stopped at once
with RSZ-3009 (``insert_buffer failed on drvr_pin 'cache_data[2]'``): the input
delay buffers were kept untouched from their placement on (commit b21a49a), and
a hold repair that meets a kept buffer on a port net gives up. The catch around
the repair printed the error and went on with 7,249 failing endpoints. The
buffers are now kept only through the last setup pass, which only sizes, and
any end of the hold repair other than its cap stops the stage (commit 33e3817).

In the second build the leaf arrivals after balancing lay between 798.2 and
874.1 ps at SS (739.0 to 837.0 ps in route-5), with 31 clock repeaters and
1,545 delay buffers. The first input pass, which now checks setup room, put one
HB4xp67 on each of 550 inputs and measured 96.4 ps of hold for it. The hold
repair started from 7,249 failing endpoints and ended at -5.1 ps against its 15
ps margin without the cap's error. Its log counts 4,441 hold buffers, but the
routed database holds 13,017 cells of the hold repair's naming (``make
cell-classes``; 12,556 in route-5), so the log's figure does not count cells.
The stage ended at setup -17.6 ps and hold -14.1 ps with placement parasitics.

Global route
============

Global route had no overflow after four extra iterations. Its repair took
setup from -63.2 to -12.7 ps, but hold went from -30.5 to -81.1 ps: the repair
made the hold and input delay buffers on the cache inputs fast SLVT cells, for
example on ``cache_data[68]`` into ``u_intake.beat_data[68]``.

.. code-block:: text

   cache_data[68] (in)                               9.1  705.2
   hold115681/Y (BUFx12f_ASAP7_75t_SL)              18.6  723.8
   hold105296/Y (BUFx6f_ASAP7_75t_SL)               17.3  741.0
   inpad_205104780/Y (BUFx4_ASAP7_75t_SL)           27.0  768.0
   ...
   slack (VIOLATED)                                      -81.1

Detailed route and the ECO stage
================================

V1 keep-outs were drawn around the 11,106 cuts in the CLK pins of the clock
gates (commit 97e3dcb). The router converged in six passes and 49 minutes at
ten threads (35,472, 5,502, 4,032, 163, 10 and 0 violations), with a peak of
45.8 GB. The routed database was saved as ``5_2_drt.odb``.

The ECO stage now runs in the router's process (commit e4fb589), since on the
platform's small example design a second router call there kept the routes of
387 of 442 nets, where a new process had ended in a connectivity error. The
flow's extraction gave setup -21.7 ps (TNS -284.5 ps) and hold -71.3 ps. The
stage added 24 clock buffer twins, repaired 2,198 transition misses with 1,541
buffers and 1,343 resized cells, changed the threshold of 321 cells for setup,
and inserted 958 hold buffers against 1,273 failing endpoints. The hold repair
stopped at -58.2 ps on ``u_intake.beat_data[96]/D``, a cache input whose setup
room is spent.

On this block the second router call did not route only the changes. It
rerouted every region again, starting from 55,614 violations, and stopped at
its limit of eight passes with 10 shorts left (58 minutes, peak 47.8 GB, 5 GB
of swap). The extraction after it read worse figures on every count.

.. code-block:: text

   eco: routed, setup -21.7 ps, TNS -284.5 ps, hold -71.3 ps
   eco: after the ECO, setup -149.3 ps, TNS -8180.8 ps, hold -74.3 ps
   router passes after the ECO: 55614 6095 3517 438 103 29 18 10 10

The flow therefore passes the ECO database on only where it gains (commit
2157747, ``flow/eco_select.sh``), and for route-6 it passed the routed
database without the ECO to the filler and final stages:

.. code-block:: text

   eco_select: routed setup -21.7 ps, hold -71.3 ps; after the ECO setup -149.3 ps, hold -74.3 ps, 10 router violations
   eco_select: the ECO loses, the routed database is kept

This is the third way of running the ECO that failed in its router: route-4's
did not finish, route-5's new process rerouted everything over the old wires,
and route-6's own-process call rerouted everything and lost timing.

Sign-off run
============

``make signoff`` ran the whole sign-off with ``--record`` in the clean
checkout after ``make final`` had built the GDS; its lines are in
``runs/route6/signoff.txt``.

.. code-block:: text

   SIGNOFF FAIL pse (not signed off): 24 passed; failed: drc; open: slack,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record

The drc check failed only on its pending row: the deck found no marker outside
the classes of the stock blocks in its 130 sampled windows, and the V1.S.2
markers of route-3 and route-5 are gone with the keep-outs. The row is now
removed, and ``signoff run --only drc`` on the same GDS with the new pending
list is recorded below (section `After the run`_).

Setup misses on 21 endpoints at SS by up to 15.3 ps, and hold on 28 endpoints
at SS by up to 71.2 ps, on 11 at TT, 15 at FF and 279 at FF_aged. Every worst
path runs from ``cache_data`` into ``u_intake.beat_data``. The input delays
refer to ``u_tags.age[20][0]_reg/CLK``, which the clock reaches at 683.7 ps at
SS, while the capture clock of ``u_intake.beat_data[52]`` arrives at 853.2 ps,
through a leaf delay buffer that the balance added. The hold buffers in front
of these registers are the SLVT cells that the global route repair made of
them. The clock port skew fell to 36.2 ps, and the clock check passes at every
corner.

===============  ==============================  ==============================
Check            route-5                         route-6
===============  ==============================  ==============================
Setup, SS        -47.4 ps, 4 endpoints           -15.3 ps, 21 endpoints
Hold, SS         -71.7 ps, 91 endpoints          -71.2 ps, 28 endpoints
Hold, FF_aged    -53.6 ps, 323 endpoints         -45.3 ps, 279 endpoints
Port skew, clk   45.3 ps                         36.2 ps
Port reg. mean   720.8 ps                        758.8 ps
Transitions, SS  1,496 pins, worst 222.3 ps      1,974 pins, worst 156.4 ps
Clock gate pins  72 at FF, up to 109.5 ps        55 at FF, up to 116.1 ps
DRC (sampled)    2 markers of V1.S.2             none beyond stock classes
IR drop          VDD 1.83 %, VSS 1.58 %          VDD 1.66 %, VSS 1.69 %
Power, TT        103.2 mW                        103.8 mW
===============  ==============================  ==============================

Own checks
==========

Their lines are in ``runs/route6/own_checks.txt``. Scan shift passes through
all 32 chains. Clock skew passes at every corner (72.5 ps at SS against 88.2
ps in route-5, 54.5 ps at FF), with a mean clock arrival of 758.8 ps at SS.
Clock routing fails on 306 of 1,873 trunk nets (268 of 1,733 in route-5). The
SLVT share is 3.08 %. The cell count by class is 22,651 scan flops, 57,970
logic cells, 31,787 repair buffers, 851 port buffers, 13,017 hold buffers, 547
input delay buffers, 1,851 clock gates and clones and 2,374 tree cells, 131,062
standard cells in all. ``make handoff`` built the views from this database, and
the view checks pass (22 port arcs within 2.0 ps of flat timing, 1,006 signal
pins in the routed order, layer and direction); ``runs/route6/handoff.txt``
holds the step times and the summary of ``make signoff``, which ends with
MAKE SIGNOFF FAIL from the sign-off run and the clock-route check.

What the run showed
===================

The V1 keep-outs removed the only DRC class of the block, and the tree stage's
input delays and hold repair cut the hold misses at SS from 91 to 28
endpoints. What is left is one group of paths: the cache inputs into the
intake's beat registers, whose capture clock the balance made 170 ps later
than the input delays' reference. Their hold cannot be bought with data delay
without losing setup. The next fix belongs in the tree (an earlier leaf for
those registers, whose clock passes a leaf delay buffer now) and in the
global route repair, which must keep hold and input delay buffers out of its
threshold swaps. The ECO stage cannot fix the last violations with this router,
which reroutes the whole block after any netlist change; an ECO limited to
threshold swaps, which keep every wire, was not tried.

After the run
=============

With the ``pse:drc`` row removed from ``signoff/pending``, ``signoff run
signoff/pse.toml --only drc`` on route-6's GDS passes (``PASS drc 3 of 3 items
passed``; 55,813 markers lie in 16 rules that stock blocks break too and are
not judged, and the deck ran on 130 of the 648 windows). This is a partial
run, not a sign-off.
