===============================================
route-13: both passes of the buffer step routed
===============================================

Run route-13 took route-12's build (route-10's placement, tree, global
route and detailed route, copied) through the ECO stage and the final stage
at commit 7543118, then ran ``make signoff`` there at the same commit. It
is the first run in which pass 2 of the buffer step routed. The stamps of
every stage up to detailed routing match their inputs; a comment change in
``flow/eco.tcl`` (commit 97d45e8) made ``make`` redo the threshold swaps on
the routed database and their selection, then the buffer step and what
follows it. Excerpts are in ``runs/route13/``.

Changes from route-12
=====================

- Later router attempts of a pass run in a new process (commit 55623c7):
  route-12's pass 2 lost its database when its second attempt in the same
  process ran out of memory. No attempt stopped in route-13, so the loop
  was not used.
- A second round of clock buffer twins after the parasitic estimate, and
  no twin onto a buffer whose input already reads over the limit (commit
  58e511a).

Attempt before the run
======================

``make final`` at commit 093af12 stopped in pass 1 at its first
``repair_design`` with EST-0104 (inconsistent parasitics state), 17
minutes in, after the second round of twins (14 twins). That round
estimated only its twins' nets again, and the resizer refuses to start
while any net's parasitics are marked stale. Commit 7543118 runs the same
sequence after each round (the placement's estimate, the extraction read
over it, the twins' nets estimated again), and ``make final`` was started
again at that commit.

The ECO stage
=============

The figures are the flow's own timing with its extraction, over the slow and
fast corners (``runs/route13/eco.txt``, ``runs/route13/twins.txt``):

.. code-block:: text

   routed database (5_2_drt.odb)     setup -12.3 ps, hold -11.7 ps, 1,975 pins over the limit
   swaps on it, selected             setup +16.4 ps, hold -11.7 ps, 1,165 pins over
   pass 1, edits                     2,043 scan flops one drive stronger; 59 twins, then 14 in the
                                     second round (948 to 924 pins over); setup +10.9 ps,
                                     hold +14.3 ps, 4 pins over; 3,428 new cells, 2,516 resized
                                     or moved; wires of all 132,199 nets removed
   pass 1, router                    4,770 s at ten threads, peak 47.7 GB by its own count;
                                     markers per pass 35,992, 5,170, 3,508, 143, 19, 1, 0
   pass 1 database, extracted        setup -46.9 ps (TNS -1,418.1 ps), hold -5.0 ps, 164 pins over
   swaps on it (5_2_beco.odb)        setup +15.0 ps, hold -5.0 ps, 59 pins over; 696 cells faster
   selection after pass 1            the buffered database is kept as 5_2_pass1.odb
   pass 2, edits                     51 scan flops one drive stronger (59 to 24 pins over); 7 twins,
                                     none in the second round; setup +10.2 ps, hold +5.1 ps,
                                     7 pins over; 46 new cells, 56 resized or moved; wires of
                                     301 nets removed, the non-default rule taken off 26 nets
   pass 2, router                    one attempt, 2,486 s at ten threads, peak 47.6 GB;
                                     markers per pass 1,285, 100, 92, 0
   pass 2 database, extracted        setup +2.1 ps, hold +5.1 ps, 31 pins over
   swaps on it (5_2_beco2.odb)       setup +15.1 ps, hold +5.1 ps, 28 pins over; 113 cells faster
   selection after pass 2            the buffered database is kept as 5_2_route.odb

Pass 1 cost more when routed than in route-12 (setup +10.9 to -46.9 ps
against +10.1 to -31.8 ps; hold +14.3 to -5.0 ps against +13.4 to
+0.1 ps). Pass 2 then met its hold margin of 5 ps on its own routed wires
and kept setup at the swaps' 15 ps margin.

Sign-off
========

``make signoff`` (commit 7543118; the sign-off command ran beside the own
checks) gives SIGNOFF FAIL: 24 checks pass, slack and clocks fail and
electrical is open (``runs/route13/signoff.txt``). Routing, drc, lvs, ir
and the rest pass.

.. code-block:: text

   worst slack (ps)   setup    hold
   SS                 +15.7   +25.0
   TT                +178.4   +23.5
   FF                +229.9   +10.9
   FF_aged           +199.8    +5.1   u_member.snap_entry[12] into the macro pin u_sram1 wd_in[12]
   shift mode        hold the same; setup +656.0 ps at SS
   transitions over 75 ps: 28 pins at SS (worst 106.6 ps), none at TT, FF or FF_aged
   port registers at SS: u_peer_tx.join_slot[3][3] 51.1 ps before their mean (570.4 ps), limit 50 ps

- **slack** fails only on its pending row: every setup and hold check of
  both modes at the four corners passes, so sign-off asks for the row
  ``pse:slack`` to be removed. It is removed (``signoff/pending``).
  Against route-12, hold at FF_aged goes from -0.4 to +5.1 ps and setup at
  SS from +0.3 to +15.7 ps.
- **clocks** fails on port skew at SS: one of 886 port registers,
  ``u_peer_tx.join_slot[3][3]``, is 51.1 ps before the port register mean
  (route-12: 43.5 ps). The other corners read 35.0, 27.2 and 28.0 ps.
- **electrical** is open on 28 pins at SS in both modes. They lie on
  eleven nets: seven are the QN nets of SDFHx1 scan flops
  (``u_bank1.cr_data[450]``, ``u_intake.beat_data[167]``, ``[120]``,
  ``[68]``, ``[71]``, ``[97]``, ``u_peer_rx.bank_start_delta[267]`` and
  ``u_peer_rx.entry_low[603]``; each read in the final database is still
  SDFHx1, and each QN net has three or four pins), the others are repair
  buffer and logic pins in ``u_regs`` and ``u_peer_rx``. Why pass 2's flop
  sizing, which sized 51 flops whose QN net read over the design limit on
  pass 1's extraction, left these was not read.

Port skew
=========

``make clock-skew`` reads the same miss: clk's port registers stand
51.1 ps before the register mean at SS, and the skew over every sink is
100.2 ps against the limit of 100 ps (route-12: 43.5 and 89.7 ps). The
south region moved earliest: its sinks arrive from 515.1 ps (route-12:
528.0 ps), mean 552.3 ps (557.6 ps), while the register mean moved from
574.5 to 570.4 ps. The early register's clock comes through the pass 1
twin ``clktwin_1_13`` to the leaf buffer
``clkbuf_leaf_19_clktap_south_middle_net`` and a clone of its clock gate
(an ``openroad`` read of the final database). A twin takes half its
buffer's sinks, so both halves arrive earlier; the rounds of twins in
route-13 (59 and 14 in pass 1, 7 in pass 2, against 59 in route-12's pass
1 alone) made the early side earlier. The twin rule has no bound on the
arrival that it moves. Which of the 21 new twins moved the south branches
was not read.

Own checks
==========

On the final database (``make signoff``; each check also failed on its bad
case):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - passes: 32 chains of 707 or 708 flops
   * - ``make clock-skew``
     - fails: clk 100.2 ps at SS against 100 ps (TT 71.3, FF 56.5, FF_aged
       58.1 ps); port registers 51.1 ps before the register mean at SS
   * - ``make cell-classes``
     - passes: 133,722 standard cells in 17 classes, none unclassified:
       22,651 scan flops, 57,969 logic, 33,464 repair buffers, 851 port
       buffers, 14,471 hold buffers, 616 input delay cells, 1,851 clock
       gates and clones, 1,835 tree cells (route-12: 133,569)
   * - ``make slvt-share``
     - passes: 3.37 % of 133,722 cells
   * - ``make clock-route``
     - fails: 286 of 1,334 trunk nets (route-12: 278 of 1,313)
   * - ``make handoff``, ``make four-state``, ``make command-status``,
       ``make depth-rate``, ``make mutant-proofs``, ``make check-grade``,
       ``make check-floorplan``
     - pass

``make signoff`` ended MAKE SIGNOFF FAIL (``runs/route13/own_checks.txt``).

Clock routing
=============

``make clock-route`` fails on 286 of 1,334 trunk nets. A scratch reading of
the run's ``build/own/clock_route.csv`` (not committed): 112 are hops from
leaf delay buffers (``clkpad_leaf``) to their gates, with no wire on M6 or
M7; 34 are nets of twins; 140 are other trunk nets, 15 of them with no wire
on M6 or M7 at all. Route-13 has route-12's tree and placement, so no clock
routing change ran in it. Commit 844240e, made during the run, moves the
leaf delay buffers beside their gates in the tree stage (record
`clock-pads-1 <clock-pads-1.rst>`_); it has not been routed.

What the run decides
====================

- Pass 2, which keeps the wires of the nets that it does not change, closes
  the timing that routing the whole block again in pass 1 opened: hold at
  FF_aged from -0.4 ps (route-12) to +5.1 ps, setup at SS from +0.3 to
  +15.7 ps, and every setup and hold check of sign-off passes.
- The transitions halve (56 to 28 pins at SS) and the other corners clear
  (4, 3 and 3 pins to none).
- More twins cost port skew: the rounds of twins made the south branches
  earlier, and the early port register went over the 50 ps limit by
  1.1 ps.
- A router process of ten threads peaks at 47.6 GB in each pass on this
  block (48 GB of memory and 16 GB of swap): nothing large can run beside
  it.

Open after the run
==================

- Port skew at SS: 51.1 ps against 50 ps, on ``u_peer_tx.join_slot[3][3]``.
- 28 pins over the transition limit at SS, most on SDFHx1 QN nets.
- Clock routing: 286 trunk nets; the tree-stage fix of commit 844240e has
  not been routed.
