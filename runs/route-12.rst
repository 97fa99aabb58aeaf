=====================================================================
route-12: scan flop sizes and twins by tree level in the buffer step
=====================================================================

Run route-12 took route-10's build (place-12's placement, and the tree,
global route and detailed route of commit 8a71692, copied from route-8's
build) through the ECO stage of commits 46afe27 and 69a9998 and the filler
and final stages, then ran ``make signoff`` there at commit 69a9998 with
``PSE_BUFFER_PASSES=1``. The stamps of every stage up to detailed routing,
of the flow's extraction and of the threshold swaps on the routed database
match their inputs, so ``make`` redid only the buffer step and what follows
it. Pass 2 of the buffer step ran and was killed by the kernel for want of
memory (section Pass 2), so the final database is pass 1's. Excerpts are in
``runs/route12/``.

Changes from route-10
=====================

Route-10 and trial route-10b (`route-10 <route-10.rst>`_) left three
causes, each acted on:

- **Scan flops with weak QN drive.** Route-10b's 25 pins over the limit at
  SS were all on ``u_intake.beat_data`` SDFHx1 QN nets. ``SDF*`` is in
  ``DONT_USE_CELLS``, so the resizer never sizes a scan flop, and
  ``repair_design`` can only buffer such a net with buffers timed on the
  placement's estimate. The buffer step now gives each SDFH flop whose QN
  net reads over the design limit on extracted wires the next drive of its
  own flavour (x1 to x4 grow by one to six sites), in up to three rounds,
  before the twins and the repairs.
- **A twin of the trunk hub.** Route-10b's second pass twinned ``clkhub``,
  and ``make clock-skew`` then put the port registers 54.4 ps from the mean
  at SS. A buffer now gets a twin only at level 2 or below: the count of
  buffer stages with more than one load between it and the registers, clock
  gates, macros and the tree builder's dummy loads, with chains of
  single-load delay buffers counted as their load. On route-10's routed
  database route-10's 59 twinned buffers stand at level 0 to 2 (56 at 0 or
  1), the region taps and tiers at 3 and 4, the hub at 6 and the trunk at 7
  (an ``openroad`` read of ``5_2_drt.odb`` with the step's procedure).
- **A second pass of the buffer step.** Route-10b met hold and setup at
  every corner with a second pass that rerouted only its changed nets. The
  ECO stage now runs the step twice (``flow/eco_buffers.tcl``, set by
  ``PSE_BUF_*``): pass 1 on the routed database, every wire removed, as
  before; pass 2 on the database that the selection kept after pass 1, with
  its own extraction, a hold margin of 5 ps and a transition margin of
  10 %, and only the nets of new, resized or moved cells and of the twins
  rerouted, with no non-default rule. Each pass's database is kept only
  where it gains (``flow/eco_keep_buffers.sh``, which now writes the kept
  database and its figures: ``5_2_pass1``, ``5_2_route``).

Attempts before the run
=======================

- ``make final`` at commit 73bba51 took only buffers whose sinks are no
  buffers as leaves and made 12 twins in pass 1 where route-10 made 59:
  the leaf balance's BUFx2 delay buffers ahead of early clock gates made
  most leaf buffers look like tree buffers, and 318 pins stayed over the
  limit after ``repair_design`` (route-10: 28). It was stopped in pass 1.
- ``make final`` at commit a627efe let delay buffer chains through and made
  15 twins; the tree builder's leaf buffers also drive the flow's
  ``clkleaf`` buffers. It was stopped in pass 1. The level rule of commit
  46afe27 followed, checked on route-10's database first.

The ECO stage
=============

The figures are the flow's own timing with its extraction, over the slow and
fast corners (``runs/route12/eco.txt``):

.. code-block:: text

   routed database (5_2_drt.odb)     setup -12.3 ps, hold -11.7 ps, 1,975 pins over the limit (route-10's)
   swaps on it, selected             setup +16.4 ps, hold -11.7 ps, 1,165 pins over (route-10's 5_2_eco.odb)
   pass 1, edits                     2,043 scan flops one drive stronger (1,975 to 1,322 pins over);
                                     59 twins (the buffers that route-10 twinned);
                                     repair_design 1,658 buffers in 1,237 nets, 563 cells sized
                                     (route-10: 5,533 buffers); setup -66.0 ps after it, +10.1 ps
                                     after the setup repair; 90 input delay cells sized back, 43 of
                                     their nets buffered; 1,561 hold buffers (RSZ-0064: not every
                                     endpoint reached the margin); setup +10.1 ps, hold +13.4 ps,
                                     28 pins over; 3,321 new cells and 2,516 resized or moved
                                     (route-10: 7,253 new cells)
   pass 1, router                    4,788 s at ten threads, up to 46.9 GB by its own count;
                                     markers per pass 35,506, 5,256, 3,888, 166, 2, 0
   pass 1 database, extracted        setup -31.8 ps (TNS -759.2 ps), hold +0.1 ps, 129 pins over
   swaps on it (5_2_beco.odb)        setup +15.4 ps, hold +0.1 ps, 56 pins over; 19 cells slower, 517 faster
   selection after pass 1            the buffered database is kept as 5_2_pass1.odb

Routing the whole block again cost less than in route-10 (setup +10.1 to
-31.8 ps against +10.9 to -48.5 ps; hold +13.4 to +0.1 ps against +13.5 to
-1.1 ps), with under half the new cells. The swaps won the setup back.

Pass 2
======

Pass 2 ran on ``5_2_pass1.odb`` with its extraction (``5_pass1.spef``):

.. code-block:: text

   before                            setup +15.4 ps, hold +0.1 ps, 56 pins over
   edits                             59 scan flops one drive stronger (56 to 10 pins over); 13 twins;
                                     14 transition buffers, 15 cells sized; 87 hold buffers;
                                     setup +10.3 ps, hold +5.1 ps, 8 pins over; 114 new cells,
                                     64 resized or moved; wires of 398 nets removed, the
                                     non-default rule taken off 26 nets
   router, attempt 1                 DRT-1231 on u_peer_tx.entry_high[128]_reg/D about 12 minutes
                                     into the first pass (973 markers at 60 %, 46.2 GB); the net
                                     u_peer_tx.write_high[128] lost its wires
   router, attempt 2                 in the same process; 47.1 GB at a tenth of the first pass
                                     (the first attempt read 23.9 GB there); killed by the kernel
                                     for want of memory (48 GB and 16 GB of swap), make Error 137

The router does not give back the memory of a stopped attempt. Commit
55623c7 runs each later attempt in a new process (``flow/eco_route.tcl``);
it has not routed yet. Its retry loop was tried with a stand-in router
script only.

The eight pins that pass 2's edits left over the limit are the inputs of
leaf buffers and twins under the ``north_east`` region tap (77.5 to
85.7 ps in the edits' timing). Each twin is a copy of its buffer (BUFx24)
on the same input net: with three twins from pass 1 and three from pass 2,
that net drives six more BUFx24 inputs. A twin sized to the half of the
sinks that it takes, or a twin of the input net's driver, would spare it;
neither has run.

Commit 69a9998 then took pass 1's database to the final stage
(``PSE_BUFFER_PASSES=1``), and ``make signoff`` ran on it.

Sign-off
========

``make signoff`` (commit 69a9998, with ``PSE_BUFFER_PASSES=1`` in its
environment; the sign-off command ran beside the own checks, and the whole
run took 42 minutes where route-10's took about 80) gives SIGNOFF OPEN: 25
checks pass, slack and electrical are open
(``runs/route12/signoff.txt``). Routing, drc, lvs, clocks, ir and the rest
pass.

.. code-block:: text

   worst slack (ps)   setup    hold
   SS                  +0.3   +20.6
   TT                +177.0   +23.5
   FF                +227.8   +11.4
   FF_aged           +198.1    -0.4   1 endpoint: u_bank1.g_slice[2].hold_part[124] QN into
                                      u_bank1.en_word[380] D (route-10's worse endpoint)
   shift mode        the same hold miss at FF_aged; setup +658.1 ps at SS
   transitions over 75 ps: 56 pins at SS (worst 105.1 ps), 4 at TT, 3 at FF and FF_aged
   port registers 43.5 ps before the register mean at SS (make clock-skew), clock skew 89.7 ps

Against route-10's sign-off, hold at FF_aged goes from -1.1 ps on 2
endpoints to -0.4 ps on 1 (the scan input of ``u_regs`` under the
``apb_pclk`` twin now meets it), and the pins over the limit go from 45 to
56 at SS and from 6 to 4 and 3 at the other corners. Setup at SS falls from
+4.6 to +0.3 ps, on the input ``peer_in_header[15]`` into
``u_peer_rx.in_arg[6]``, timed against the reference register
``u_intake.g_line[1].low_data[99]`` (574.5 ps); the swaps' setup margin of
15 ps was met in the flow (+15.4 ps).

Of the 56 pins at SS, 16 are QN and SI pins of ``u_intake.beat_data`` scan
flops and 6 the inputs of hold buffers on the same nets, 5 are CLK pins of
the ``apb_pclk`` clock gates ``u_regs._10473_`` and ``u_regs._10476_`` and
their clones, and 29 are QN, SI and logic pins on other flop outputs in
both banks and ``u_peer_rx`` and repair buffer pins. Nine of those flops,
read in the final database, are all still SDFHx1 (for example
``u_intake.beat_data[80]``, 101.6 ps, whose QN net drives the hold buffer
``hold120346`` and the next flop's SI): pass 1 sized the flops whose QN
net read over the limit on route-10's routed wires, and routing the whole
block again moved other nets over it. Pass 2 sized 59 more flops on pass
1's own wires, and its database was lost with the router.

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
     - passes: clk 89.7 ps at SS (limit 100 ps; route-10: 92.7 ps), port
       registers 43.5 ps before the register mean; ``apb_pclk`` 57.1 ps at
       SS
   * - ``make cell-classes``
     - passes: 133,569 standard cells in 17 classes, none unclassified:
       22,651 scan flops, 57,969 logic, 33,444 repair buffers, 851 port
       buffers, 14,360 hold buffers, 615 input delay cells, 1,851 clock
       gates and clones, 1,814 tree cells (route-10: 137,501)
   * - ``make slvt-share``
     - passes: 3.28 % of 133,569 cells
   * - ``make clock-route``
     - fails: 278 of 1,313 trunk nets (route-10: 277); no change to the
       clock routing ran
   * - ``make handoff``, ``make four-state``, ``make command-status``,
       ``make depth-rate``, ``make mutant-proofs``, ``make check-grade``,
       ``make check-floorplan``
     - pass

``make signoff`` ended MAKE SIGNOFF FAIL on the clock-route check alone
(``runs/route12/own_checks.txt``).

Clock routing
=============

``make clock-route`` fails on 278 of 1,313 trunk nets (route-10: 277). No
change to the clock routing ran in route-12; the causes read in route-10's
record stand (`route-10 <route-10.rst>`_, section Clock routing).

A scratch reading of route-12's ``build/own/clock_route.csv`` (not
committed) sorts the 278 failing nets:

.. code-block:: text

   no wire on M6 or M7 at all                   127   (113 hops from clkpad_leaf delay buffers to
                                                       their clock gates; median 1.5 um of wire a net)
   wire on M6 and M7, some off them             151   (median 2.4 um off M6 and M7 a net, 90 % under 7.3 um)
   passing nets with no wire on M6 or M7        821   (median 0.4 um of wire: cells that abut)

So the delay buffer hops fail because the buffer stands a little over a
micron from its gate: the leaf balance of ``flow/cts.tcl`` inserts it at
the gate's clock pin and legalization moves it, and a net of one or two
gcells gets no guide on M6 and M7. The global router's own rule was read
in its source: it gives the clock layers to a clock net that drives no
register clock pin (``isNonLeafClock``), and a clock gate's CLK pin is not
a register clock in the kit's Liberty (``is_register_clock`` 0 for
ICGx8DC and ICGx1, 1 for SDFHx1; an ``openroad`` query), so nets into clock
gates do get the clock layers; a trunk net with a register among its
loads does not (53 failing nets carry a load that is no tree cell, a
register, a macro or a dummy load, and 6 of them have no wire on M6 or
M7; which of those loads are registers was not read). No fix has run.

What the run decides
====================

- Scan flops one drive stronger take the place of most transition buffers:
  pass 1 made 1,658 transition buffers where route-10 made 5,533, and 3,321
  new cells in all where route-10 made 7,253. The routed cost of pass 1
  fell (setup -31.8 ps against -48.5 ps, hold +0.1 ps against -1.1 ps).
- Sizing flops on the wires of a database that is then routed again does
  not hold: routing the whole block again put other SDFHx1 QN nets over the
  limit (56 pins at SS against route-10's 45). A pass that keeps the other
  nets' wires is the place for it, as pass 2 is.
- The twin rule by tree level kept route-10's 59 twins in pass 1 and made
  13 in pass 2; no tap, tier, hub or trunk buffer got a twin, and the port
  registers of the final database (pass 1's) stood 43.5 ps from the
  register mean at SS (route-10: 44.5 ps).
- The router of a pass that keeps wires can stop on an untouched pin
  (DRT-1231), and a second attempt in the same process does not fit in
  memory at ten threads.

Open after the run
==================

- Pass 2 in a new router process (commit 55623c7) has not run. Its edits
  read setup +10.3 ps, hold +5.1 ps and 8 pins over the limit.
- A twin copies its buffer (BUFx24), so the net that feeds a buffer and its
  twins grows with each twin: the 8 pins of pass 2's edits are inputs of
  leaf buffers and twins under the ``north_east`` region tap. Commit 58e511a
  adds a second round of twins after the estimate and gives no twin to a
  buffer whose input already reads over the limit. Scratch runs of the step
  up to that round (no router): on pass 1's database with pass 2's
  settings, 13 twins and 2 more in the second round, the tap's net at
  40.3 ps, and 5 pins over the limit, all data pins (13 before the second
  round; without the input guard the round twinned the ``apb_pclk`` twins
  again, and their input read 127.1 ps); on route-10's routed database with
  pass 1's settings, the same 59 twins and 14 more, 948 to 924 pins over
  before the transition repair.
- ``u_bank1``'s clock gate ``u_gate_en.u_icg`` of slice 2 hangs on bank 0's
  tier, 79 ps after its launch registers at FF_aged; that is the hold miss
  of route-10 and route-12.
- Clock routing: 278 trunk nets, no fix run.
