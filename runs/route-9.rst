=====================================================================
route-9: buffers on the routed database, routed incrementally
=====================================================================

Run route-9 took route-8's build (place-12's placement, and the tree, global
route, detailed route and flavour swaps of commit 8a71692) through the new
buffer step of the ECO stage of commit 5715328 in a clean checkout (``make
final``), the buffer step at ten threads. Route-8's build folder was copied,
and the stamps of every stage before the buffer step match its inputs in that
commit, so ``make`` redid only the selection and the buffer step. The
buffered database lost its selection (setup -19.1 ps), so ``make final``
would have gone on with route-8's database, and it and ``make signoff`` were
stopped there. A scratch chain then ran the flavour swaps on the buffered
database and the filler and final stages, and sign-off's slack and electrical
checks ran on it (section Flavour swaps after the buffers).
Excerpts are in ``runs/route9/``.

Why a buffer step
=================

Route-8's sign-off left two classes open that a threshold swap cannot mend
(`route-8 <route-8.rst>`_):

- 1,165 pins over the 75 ps transition at SS. Read on route-8's final
  database with sign-off's SS extraction (a scratch script, not in the
  repository), they lie on 285 nets: 36 clock nets whose BUFx24 tree buffer
  drives 10 to 20 clock pins, mostly ICGx8DC gates of 5.5 fF (92 fF in all
  on the worst; the buffer's own output reads 79 ps at SS at that load), 174
  nets of SDFHx1 scan flop outputs (function and scan input loads), 10 input
  delay cells (HB4xp67) driving 20 to 30 um to the port's input buffer, and
  repair buffers and gates on nets of 100 um and more.
- Hold at FF (-0.7 ps) and FF_aged (-11.0 ps), which needs delay buffers.

Trial route-8h had shown that the router can route a few buffers on the
routed database from an incremental global route without routing the block
again, and that its 62 remaining markers were all spacing of the tree
builder's non-default-rule nets to the rails at their pin access, found in
the first pass before any change was routed (``trial_drc.rpt`` of that
trial).

The step (``flow/eco_buffers.tcl``, commits 94cab3e to 5715328)
================================================================

It reads the selected database (``5_2_route.odb``) with the flavour swaps'
extraction and, in one process:

1. gives each clock buffer whose sinks read over 65 ps a twin on the same
   input, which takes the farther half of the sinks and stands midway
   between the buffer and their centre, so no sink goes deeper into the tree;
2. runs ``repair_design`` (15 % margin) and the setup repair (10 ps margin),
   twice;
3. gives each input delay cell that a repair sized its master back, with a
   BUFx2 beside it where its net read over the limit, and sizes other cells
   for setup with the input delay cells kept;
4. repairs hold (10 ps margin, setup margin 10 ps);
5. legalizes with every cell locked whose footprint and place did not change,
   routes the changed nets globally (``global_route -start_incremental`` and
   ``-end_incremental``), removes every wire, and routes the block from the
   guides; a net whose pin the router finds without access (DRT-1231) loses
   its wires and the router runs again.

The buffered database is extracted in a process of its own
(``flow/eco_buffers_extract.tcl``), timed (``flow/eco_check.tcl``), and kept
only with no router marker, no slack made worse unless it stays met, and no
more pins over the limit (``flow/eco_keep_buffers.sh``, with cases that fail
on a truncated log and a missing router report).

Attempts before the run
=======================

Each attempt ran ``make final`` in the same copied build, so the stages
before the buffer step were not redone.

- A scratch run of the first version of the edits (not committed; it did
  not set the flow's excluded cells) gave 59 twins, 1,027 buffers and 1,859
  resized cells from ``repair_design``, and 10 pins over the limit in the
  flow's timing, but sized the input delay cell ``inpad_28`` from an
  HB4xp67 into a BUFx2: ``cache_data[245]`` then read -58.8 ps of hold at SS.
  It was stopped before routing.
- Commit 94cab3e kept the input delay cells and hold buffers from sizing
  (dont_touch). ``repair_design`` stopped with RSZ-3006: a kept cell was a
  load of a net that it buffered.
- Commit 0572fb6 let the repairs size them and gave each input delay cell
  its master back after them. Its edits ended at setup -2.1 ps and hold
  +10.0 ps in the flow's timing and were stopped before routing. A scratch
  run of the same edits with path reports showed the second transition
  repair taking setup from +10.1 to -2.1 ps (buffers on
  ``u_peer_tx.entry_low[18]``), and drivers of nets that the resizer had
  split still reading the whole net's extracted wire.
- Commit d5ca774 repaired setup after each transition repair and restored
  the input delay cells before a sizing-only setup pass. Its router stopped
  at the first DRT-1231 (``u_regs.rebuild_parity[121]_reg/SE``), because
  the script looked the instance up without the escapes that the database
  keeps.
- Commit 9ab399d removed the wires of the 3,825 changed nets only. The router
  stopped four times with DRT-1231 on pins of untouched flops: two scan
  enable pins in its first pass (as in route-8h), then
  ``u_intake.entry_data[619]_reg/SI`` and ``u_bank0.cr_data[429]_reg/SE`` in
  its third pass, after 17,788 and 5,418 markers (18,849 and 6,481 in the
  last attempt); the step then failed, after 1 h 53 min.
- Commit 5715328 (this run) removes every wire and routes the block from the
  guides.

The buffer step
===============

The edits took 355 s with the flow's timing on the swaps' extraction, in
which the nets that the resizer changes carry its own estimate
(``runs/route9/eco_buffers.txt``):

.. code-block:: text

   before                    setup  +8.5 ps, hold -11.7 ps, 1,165 pins over the limit
   59 clock buffer twins     setup  -7.9 ps, hold -14.2 ps,   763 pins over
   repair_design             4,431 buffers in 2,529 nets, 103 cells sized;
                             setup -37.8 ps, 28 pins over
   setup repair              setup +10.1 ps
   second repair_design      3 buffers; setup -2.1 ps; second setup repair +10.1 ps
   input delay cells         32 sized back, 17 of their nets buffered; hold -13.7 ps
   hold repair               1,276 hold buffers; setup +10.5 ps, hold +10.0 ps, 46 pins over
   in all                    5,786 new cells, 50 resized or moved

The 46 pins that still read over the limit are mostly drivers of nets that
the resizer had split, which keep the whole net's extracted wire in its view.

The router, from the guides after every wire was removed, took 4,540 s at ten
threads (peak 47.7 GB of 47): 35,527, 5,491, 3,585, 93, 18, 12, 12 and 0
markers in its eight passes (route-8's full detailed route: 35,433 after its
first pass, 0 after 66 minutes). The step's own extraction then read:

.. code-block:: text

   after the buffers         setup -19.1 ps (TNS -142.1 ps), hold -4.5 ps, 172 pins over the limit

The worst setup paths are the peer transmit tag pick
(``u_peer_tx.g_store[0].pick_tag_hot[15]`` into ``pick_index[0][3]`` and three
``pick_tag_hot`` bits, -15.9 to -19.1 ps), ``cache_data[39]`` (-11.2 ps) and
``u_bank1.rebuild_valid`` into ``u_peer_tx.rebuild_word[200]`` (-10.1 ps);
the worst hold path lies in ``u_regs`` (-4.5 ps), every other within 0.6 ps.
Of the 172 pins over the limit, 6 are clock gate CLK pins of ``apb_pclk`` in
``u_regs`` (up to 83.9 ps; route-8's sign-off had 354 CLK pins) and none is a
flop QN or SI pin (337 in route-8's sign-off); the others are logic and
repair buffer pins on long nets, the worst 111.2 ps. As in route-8, where the
routed setup read -12.3 ps against +10.0 ps at global route, the whole route
cost the setup that placement-level estimates had shown. The selection kept
route-8's database (``eco_keep_buffers: the buffers lose``), and ``make
final`` and ``make signoff`` were stopped, since they would have repeated
route-8.

Flavour swaps after the buffers (scratch chain)
===============================================

Since the flavour swaps had taken route-8's routed setup from -12.3 to +8.5 ps,
a scratch chain (not in the flow; a copy of route-9's build in a second
checkout of commit 5715328) ran them on the buffered database: the ECO stage's
script (``flow/eco.tcl``) read ``5_2_buffered.odb`` as its routed database,
with the buffer step's extraction, then the flow's filler, final and GDS
targets ran as ``make final`` runs them, at twelve threads, and ``signoff run
signoff/pse.toml --only slack,electrical,clocks`` judged the result (a partial
run, so no sign-off; its clocks check had not ended when this record was
written, and is not reported).

.. code-block:: text

   swaps      setup -19.1 -> +5.5 ps, hold -4.5 ps (16 endpoints under the 5 ps margin),
              8 cells slower, 342 faster; 137 drivers still over 65 ps; wires unchanged
   sign-off   worst slack (ps)   setup    hold
              SS                  -2.3   +25.7   12 endpoints, cache_data into u_intake.beat_data (-15.2 ps in all)
              TT                +705.8   +11.6
              FF                +780.2    -1.4   1 endpoint
              FF_aged           +766.9    -4.5   3 endpoints, u_regs.poll_response[4] into
                                                 u_regs.u_config_xfer.request_data[0] SI
   transitions over 75 ps: 53 pins at SS (worst 97.8 ps, _1331_/B), 2 at TT, 4 at FF and FF_aged
                           (clock gate CLK pins of u_regs._10473_ and its clones, up to 78.0 ps)

On the chain's final database, ``make cell-classes`` (in the second checkout)
counts 136,034 standard cells in 17 classes, none unclassified: 22,651 scan
flops, 57,969 logic, 36,220 repair buffers, 851 port buffers, 14,075 hold
buffers, 589 input delay cells (17 of them the new ``inpad_eco`` buffers),
1,851 clock gates and clones and 1,814 tree cells (59 of them twins), against
130,248 in route-8. ``make slvt-share`` passes with 4,688 SLVT cells
(3.45 %). ``make clock-skew`` passes: clk 87.6 ps at SS (route-8: 85.6 ps),
64.3 ps at TT, 52.9 ps at FF and 54.3 ps at FF_aged, with the port registers
42.5 ps before the register mean at SS (route-8: 31.2 ps); the twins bring
their sinks' clock earlier. ``make clock-route`` fails on 275 of 1,313 trunk
nets (route-8: 252 of 1,254): the 59 twins' nets are new trunk nets, since
they drive clock gates, and the global router gives nets whose loads are
clock gates the signal layers. Each check also failed on its bad case.

Against route-8's sign-off (1,165 pins over the limit at SS, hold -11.0 ps at
FF_aged on 15 endpoints, setup +8.5 ps) the buffers and swaps together leave 53
pins, 3 hold endpoints and 12 setup endpoints, all within 5 ps except the
transitions. The setup misses are cache inputs (the window of route-8's
record), and the hold misses a scan input path in ``u_regs``.

Reading
=======

- The buffer step mends what it was built for. Of route-8's 1,165 pins over
  the limit at SS, 354 CLK pins and 337 flop QN and SI pins, the chain's
  sign-off run leaves 53: 6 CLK pins, all on the ``apb_pclk`` gates of
  ``u_regs._10473_`` and its clones, whose buffer got a twin but still
  drives them over 75 ps, one QN and one SI pin, and logic and repair
  buffer pins of long nets.
- Routing the whole block again costs setup, as route-8's first route did
  (-12.3 ps there, -19.1 ps here against +10.5 ps in the edits' timing), and
  the flavour swaps win it back. The flow runs the swaps before the buffer
  step, and its selection then compares the buffered database, unswapped,
  with the swapped one, so it discarded the step. Running the swaps after
  the buffer step, as the scratch chain did, is the order that the figures
  support; the flow was not changed to it in this run, and the order has not
  been run by ``make``.
- The setup misses (-2.3 ps at SS) are the cache input window again, and the
  hold misses (-4.5 ps at FF_aged) a scan input path in ``u_regs`` between
  ``apb_pclk`` registers; in the flow's timing of a trial of the edits their
  clock arrivals differed by about 64 ps (73.0 and 137.3 ps at the fast
  corner).
- A whole sign-off run of the chain's database was not made; the partial run
  reported slack and electrical only.

Open
====

- The ECO stage's order: buffer step, extraction, flavour swaps, then the
  selection against the routed database.
- Transitions on long logic nets at SS (53 pins) and the ``apb_pclk`` gates
  of ``u_regs`` (4 pins at FF).
- Setup of the cache inputs at SS (12 endpoints, -2.3 ps) and hold of one
  scan input path at FF and FF_aged (-4.5 ps).
- Clock routing: 275 of 1,313 trunk nets fail in the chain's database; the
  twins added nets of the kind that already failed in route-8.
- The layout picture of the chain's database is ``runs/route9/layout.png``.
