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
