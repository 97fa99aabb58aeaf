=======================================================================
clock-pads-1: leaf delay buffers beside their loads, up to global route
=======================================================================

Scratch trial clock-pads-1 ran the tree stage (``make cts``) and the global
route stage (``make grt``) of commit 093af12 with the change of commit
844240e applied, on route-12's placement (its ``3_place.odb`` and the
stamps of the stages before it, copied), at four threads. It routed
nothing in detail. Its purpose was the first of the two classes of route-12's
clock route failures (`route-12 <route-12.rst>`_, section Clock routing).

The cause read on route-12
==========================

An ``openroad`` read of route-12's final database gave, for each of the 927
leaf delay buffers (``clkpad_leaf_*``, one BUFx2 ahead of an early clock
gate or leaf buffer), the gap between the box of its output pin and the box
of its load pin, in x and in y, and set them against ``make clock-route``'s
verdict on the buffer's net:

.. code-block:: text

   both gaps under 1.0 um                   796 nets, all pass
   a gap of 1.0 um or more (mostly in y)    131 nets, 113 fail (every failing hop of this kind)

The failing segments are vertical M3 runs of 1.0 to 2.1 um: the legaliser
had put the buffer four to eleven rows from its gate, since the buffer is
inserted at the gate's pin and the gate's neighbours take the nearest
sites. The check's pin access reach is 1.0 um around each pin box, and a
segment must lie wholly within one such box. No buffer moved between the
tree stage and the final database (the same read on route-12's
``4_cts.odb``).

The change
==========

``flow/clock_pads.tcl`` (commit 844240e) moves each leaf delay buffer whose
output pin lies more than ``PSE_CLOCK_PAD_REACH`` (0.5 um) from its load
pin, in x or in y, onto sites in the load's row or the three rows on either
side, where the sum of the gaps is least, never over a fixed cell or
another clock cell; it then holds every leaf delay buffer and its load
fixed and legalises, so that only logic cells move. ``flow/cts.tcl`` calls
it after the leaf balance and again after the last repair, since the
repairs' legalisations moved some buffers again.

Results
=======

From ``build/flow/logs/asap7/pse/base/4_1_cts.log`` and ``5_1_grt.log`` of
the trial (not committed):

.. code-block:: text

   after the leaf balance     313 of 927 buffers had a gap over 0.5 um; all moved, largest gap sum 0.64 um
   after the last repair      88 had a gap over 0.5 um again; all moved, largest gap sum 0.64 um
   tree                       leaf means 624.8 to 695.6 ps, 940 delay buffers (route-12: 624.7 to 695.6 ps)
   tree stage timing          setup +22.4 ps, hold +3.3 ps (route-12: +21.3 ps, +3.5 ps)
   global route timing        setup +15.0 ps, hold -7.7 ps (route-12: +10.0 ps, -9.6 ps)
   global route               no overflow; M6 8.12 % and M7 10.18 % used (route-12: 8.04 %, 10.14 %)
   stage time                 tree 32 minutes, global route 24 minutes, at four threads

A test of the procedure alone on route-12's ``4_cts.odb`` moved 2,183
other cells, 1,018 um in all, at most 4.2 um each. The hops have not been
routed, so whether all 113 now pass is not known; every route-12 hop whose
gaps were both under 1.0 um passed.

The other class: trunk nets that leave M6 and M7 near pins
==========================================================

The trial also read the guides of the trunk nets before and after the
repair at global route (a hook around ``flow/route.tcl``, not committed):
the same nine trunk nets had no M6 or M7 guide in both. They are leaf nets
of the tree builder with ten or eleven loads (leaf delay buffers, clock
gates and a dummy load), and none of their pins is a register clock in the
kit's Liberty (an ``openroad`` query of ``is_register_clock``), which is
what the global router's source reads for its clock layer range. Why the
router gave them no M6 or M7 was not found. The other trunk nets' guides
reach M6 and M7, and the detailed router leaves them for M3 to M5 within
a gcell or two of a pin (route-12: 357 of those 422 failing segments, 85 %, have their centre
within 2 um of a pin of their net, most of them ICGx8DC CLK, BUFx2 A and
BUFx24 pins).

Guide trial (stopped)
=====================

``flow/clock_guides.tcl`` (not called by the flow) replaces the M1 to M5
guides of each clock trunk net by the global route cell of each of its
pins, on M1 to M7, keeps its M6 and M7 guides, and joins the pieces to the
driver's with M7 and M6 legs, nearest first. A trunk net that got no M6 or
M7 guide and whose pins span four cells or more gets only its pins' cells
and the legs. A first version that only joined each pin's cell to the
nearest upper guide stopped the router with DRT-0218 (a guide not
connected to its net), since the global route also joins its upper guides
through M1 to M5.

A scratch run (an ``openroad`` script, not committed) took route-12's
``5_2_route.odb``, removed the wires of the 278 trunk nets that route-12's
clock route check failed, gave them these guides (276 nets, 1,544 legs, 11
nets with no M6 or M7 guide before, 2 local nets left as they were) and ran
the detailed router at four threads, with the flow's eight passes. It
stopped 21 minutes into its first pass, at 70 % with 247 markers and about
41 GB, with DRT-1231 on ``u_peer_tx.entry_high[128]_reg/D``: the same
untouched pin on which route-12's pass 2 stopped on that database. A first
attempt at six threads beside the sign-off run of route-13 had been killed
by the kernel for want of memory. Nothing that the guides make has been
judged. A second attempt, with the wires of that pin's net
(``u_peer_tx.write_high[128]``) removed too, as the flow's later router
attempts do, ran at six threads and was stopped at 20 % of its first pass
(no marker yet, 37 GB), since its remaining time ran past the end of the
session's work; its figures are none.
