=========================================================================
route-14: clock pads beside their loads, trunk guides, port register pads
=========================================================================

Run route-14 took the tree and global route of trial clock-pads-1 (commit
844240e's tree stage on route-12's placement; its ``4_cts.odb`` and
``5_1_grt.odb`` with the stamps of every stage up to global route, copied;
each stamp matches its inputs at the commits below) and ran the detailed
route stage at commit e7f3a52, then the ECO stage, the final stage and
``make signoff`` at commit 26d28f5 (the two commits change only the detailed
route and ECO stages' inputs). Every stage ran at ten threads. Excerpts are
in ``runs/route14/``.

Changes from route-13
=====================

- Leaf delay buffers beside the pins that they drive, in the tree stage
  (commit 844240e, ``flow/clock_pads.tcl``; trial clock-pads-1).
- Clock trunk guides on their pins' global route cells, joined by M6 and
  M7 legs, before every detailed route: on every trunk net in the detailed
  route stage (``flow/route_pre.tcl``) and on the trunk nets that each
  pass of the ECO buffer step routes globally anew (commit e7f3a52,
  ``flow/clock_guides.tcl``).
- After the twins, each clock driver whose port registers arrive more than
  45 ps before their mean at the slow corner (the flow's late arrival) gets
  a BUFx2 ahead of it (commit 26d28f5, ``flow/eco_buffers.tcl``, section
  Port registers after the twins).
- The threshold swaps also swap a scan flop one flavour faster where its QN
  net reads over the transition limit less the margin (commit 26d28f5,
  ``flow/eco.tcl``).

Scratch tests before the ECO stage
==================================

The port register step was run alone (an ``openroad`` script that sources
that section of ``flow/eco_buffers.tcl``, not committed) on route-13's
``5_2_route.odb`` with its extraction. It found 886 port registers of clk,
as many as sign-off counts; its first draft, without the scan inputs and
outputs of the chains, found 854 and missed ``u_peer_tx.join_slot[3][3]``,
route-13's earliest port register, which is the end of a chain. In the
flow's late arrival at the slow corner, which reads about 10 % above
sign-off's mean of early and late arrival, the port registers stood at a
mean of 638.8 ps, the earliest 66.5 ps before it. The step padded six
clock drivers and left the earliest 37.3 ps before the mean.

Detailed route stage
====================

From ``5_2_route.log`` of the run (``runs/route14/drt.txt``):

.. code-block:: text

   guides          1,134 trunk nets on their pins' cells, 2,986 M6 or M7 legs; 9 nets that had
                   no M6 or M7 guide; 120 local nets left as they were
   router          59 minutes of routing, 74 minutes in all, peak 47.1 GB at ten threads
                   (route-10: 66 and 81 minutes, 46.3 GB); markers per pass 35,400, 5,364,
                   3,775, 122, 8, 1, 1, 0
   timing          setup +0.3 ps, hold -10.5 ps, 2,082 pins over the transition limit
                   (flow extraction; route-13 on route-10's routed database: -12.3, -11.7, 1,975)

``make clock-route``'s script on this routed database (run by hand, not
committed) against the same read of route-10's routed database, which
route-12 and route-13 started from:

.. code-block:: text

                                  route-10 (5_2_drt)   route-14 (5_2_drt)
   trunk nets failing             252 of 1,254         141 of 1,254
   leaf delay buffer hops         110                  0 of 927
   nets with no M6 or M7 wire     121                  0
   tree builder nets (BUFx24)     142                  141
   wire off M6 and M7             1,027.3 um           424.5 um

The leaf delay buffers' move and the guides end the first two classes.
The third does not move: each failing net is a net of the tree builder from
a BUFx24 to its clock gates and leaf buffers, with 10.3 of them on average
against 6.4 on the 171 such nets that pass. The failing segments are M3 and
M4 runs of one to four microns between clock gates that stand in a column a
few rows apart.

The ECO stage
=============

The figures are the flow's own timing with its extraction, over the slow and
fast corners (``runs/route14/eco.txt``, ``runs/route14/twins.txt``):

.. code-block:: text

   routed database (5_2_drt.odb)     setup +0.3 ps, hold -10.5 ps, 2,082 pins over the limit
   swaps on it, selected             setup +15.9 ps, hold -8.9 ps, 501 pins over; 10 cells slower,
                                     3,317 faster (3,287 of them in the transition passes, most
                                     of them scan flops; route-13: 1,165 pins over)
   pass 1, edits                     2,034 scan flops one drive stronger; 59 twins, then 14 in the
                                     second round; one port register pad (ahead of
                                     clkleaf_clk_222; the flow's port skew 49.0 to 42.9 ps);
                                     setup +10.4 ps, hold +12.4 ps, 4 pins over; 3,182 new
                                     cells, 2,506 resized or moved; wires of all 132,205 nets
                                     removed; 167 trunk nets given guides on their pins' cells
   pass 1, router                    4,526 s at ten threads, peak 47.8 GB by its own count;
                                     markers per pass 35,739, 5,198, 3,879, 112, 0
   pass 1 database, extracted        setup -46.6 ps (TNS -603.1 ps), hold +0.3 ps, 145 pins over
   swaps on it (5_2_beco.odb)        setup +15.0 ps, hold +0.3 ps, 10 pins over; 731 cells faster
   selection after pass 1            the buffered database is kept as 5_2_pass1.odb
   pass 2, edits                     no scan flop over the limit; 4 twins and 1 in the second
                                     round; five port register pads (the flow's port skew 63.6 to
                                     39.0 ps); setup +10.5 ps, hold +5.2 ps, 0 pins over; 50 new
                                     cells, 8 resized or moved; wires of 67 nets removed, the
                                     non-default rule taken off 26 nets
   pass 2, router                    one attempt, 2,592 s at ten threads, peak 47.8 GB;
                                     markers per pass 313, 12, 8, 0
   pass 2 database, extracted        setup +6.0 ps, hold +3.7 ps, 0 pins over
   swaps on it (5_2_beco2.odb)       setup +15.0 ps, hold +3.7 ps, 0 pins over; 33 cells faster
   selection after pass 2            the buffered database is kept as 5_2_route.odb

Against route-13, the routed pass 1 lost less (setup +10.4 to -46.6 ps with
TNS -603.1 ps, against +10.9 to -46.9 ps with -1,418.1 ps; hold +12.4 to
+0.3 ps, against +14.3 to -5.0 ps), and the flop swaps left 10 pins over
the limit after pass 1 where route-13 left 59, so pass 2 sized no flop and
rerouted 67 nets (route-13: 301). Pass 2's routed database read hold
+3.7 ps, under the step's margin of 5 ps.

The port register step read the flow's late arrival at the slow corner. In
pass 1 the port registers stood 49.0 ps from their mean before the step,
and it padded the one driver past 45 ps. Pass 1's routed wires moved them
again (63.6 ps before pass 2's step, with ``u_peer_tx.join_slot[3][3]``
earliest once more), and pass 2 padded the five drivers past 45 ps.

Scratch tree trial: clusters of six
===================================

The failing tree builder nets of the detailed route stage carry the region
trees' clusters of ten. A scratch tree stage (commit 26d28f5 with
``-sink_clustering_size 6`` in ``CTS_ARGS``, on the same placement, four
threads, not committed; 43 minutes beside the ECO stage) gave 210 BUFx24
nets of six tree cell loads in place of 135 of ten; about 100 nets of the
tree's upper levels still drive seven to 20. After the balance one leaf of
the bank1_pair1 region read 880.5 ps, 185 ps after the latest leaf of
route-14's tree (leaf means 623.1 to 880.5 ps against 624.8 to 695.6 ps),
and why was not read. It was not routed, so its effect on the clock route
check is not known.

Sign-off
========

``make signoff`` (commit b7df7cf, which adds only the port register pads'
name to the cell class check; the sign-off command ran beside the own
checks) gives SIGNOFF FAIL with 25 checks passed; clocks and electrical
fail only on their pending rows (``runs/route14/signoff.txt``):

.. code-block:: text

   worst slack (ps)   setup    hold
   SS                 +13.2   +20.6   setup: the input cache_data[186] into u_intake.beat_data[186]
   TT                +179.4   +19.1
   FF                +232.3    +8.9
   FF_aged           +201.9    +3.7   u_peer_tx.join_gen[0][8] into the SI of u_peer_tx.join_stripe[6][1]
   shift mode        hold the same; setup +634.3 ps at SS
   transitions over 75 ps: none at any corner
   port registers of clk: 25.9 ps from their mean at SS (u_peer_tx.peer_out_data[22], late),
                          18.8 ps at TT, 17.0 ps at FF, 17.1 ps at FF_aged; limit 50 ps
   IR drop 1.85 %; cells 133,486; clock pin transition at TT 32.2 ps (limit 45)

- **clocks** passes every item: port skew at SS is 25.9 ps (route-13:
  51.1 ps), and sign-off asks for the row ``pse:clocks`` to be removed.
- **electrical** passes every item: no pin exceeds the transition or load
  limits at any corner (route-13: 28 pins at SS), and sign-off asks for the
  row ``pse:electrical`` to be removed.
- Both rows are removed (``signoff/pending``). ``signoff run --only
  electrical`` on the same build with the new pending list passes 17 of 17
  items (SIGNOFF PARTIAL, as for any run of some checks). A whole sign-off
  run with the new list (commit f386da7) passed 20 checks, slack, drc,
  ir and routing among them, and was stopped unfinished before clocks
  ended, at the end of the session's work; it has no verdict.
- Hold at FF_aged is +3.7 ps, under the ECO stage's margin of 5 ps (route-13:
  +5.1 ps), on a scan input hop.

Own checks
==========

On the final database (``make signoff``; each check also failed on its bad
case; ``runs/route14/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-route``
     - fails: 170 of 1,338 trunk nets (route-13: 286 of 1,334): 136 tree
       builder nets from a BUFx24, 33 twin nets and one port register pad's
       net; 8 of them have no wire on M6 or M7; 456.1 um of wire off M6 and
       M7 in all (route-13: 1,017.8 um). No leaf delay buffer hop fails (927).
   * - ``make clock-skew``
     - fails: clk 100.7 ps over every sink at SS against the project's
       100 ps (TT 72.1, FF 56.8, FF_aged 58.5 ps); port registers within
       25.9 ps of the register mean (route-13: 100.2 and 51.1 ps)
   * - ``make slvt-share``
     - passes: 3.26 % of 133,486 cells
   * - ``make cell-classes``
     - passes: 133,486 standard cells in 17 classes (22,651 scan flops,
       57,969 logic, 33,470 repair buffers, 14,221 hold buffers, 620 input
       delay cells, 1,839 tree cells, among them the six port register pads)
   * - ``make check-floorplan``
     - failed in ``make signoff``: the build's synthesis reports were
       missing, since the build was copied from trial clock-pads-1's, which
       had none. With them copied from route-13's build (the same synthesis
       and placement; ``3_place.odb`` compares equal), it passes.
   * - scan shift, four-state, command status, depth rate, mutant proofs,
       grade, hand-off
     - pass

What is open after route-14
===========================

- ``make clock-route``: the tree builder's nets to columns of clock gates
  and the twins' nets (section Own checks). The scratch tree with clusters
  of six is not usable as it stands (one leaf 185 ps late).
- ``make clock-skew``: 100.7 ps over every sink at SS against the project's
  100 ps; the port register step bounds the port registers only.
- A whole sign-off run that reads the pending list without ``pse:clocks``
  and ``pse:electrical`` to its verdict.
- Hold at FF_aged is +3.7 ps, under the ECO stage's 5 ps margin.
