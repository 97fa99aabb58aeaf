===================================
Fillmore-PSE integration datasheet
===================================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 1
   :local:

Block
=====

Fillmore-PSE (``pse``) is the parity stripe engine of one cache half, delivered
to chip integration as one hard block on ASAP7 with 13 SRAM macros inside. It
runs at 1.0 GHz at the SS corner (0.63 V, 100 C, aged) and takes its APB4
register port on a 100 MHz clock of its own. Ports, messages and registers are
given in the Fillmore-PSE interface, and the function in the Fillmore-PSE
specification.

Release 1.0 of the block is commit 2157747, built from run route-6; the
commits after it change only records, documents and the pending list.
Every figure below names its run. All come from route-6, apart from two
observations of route-3 on the timing view that were not repeated. Route-6
laid out the RTL of commit 4c4bd99 to GDS with the flow of commit 2157747 in a
clean checkout. That flow places clock repeaters every 60 um, builds tree
clusters of ten sinks, reorders the scan chains by clock leaf driver, places
input delay buffers at the pins where setup room allows, and draws V1
keep-outs around the cuts in the clock gate CLK pins before detailed routing.
The ECO stage of route-6 ran in the router's process, but the router rerouted
the whole block and lost timing (setup -149.3 ps, hold -74.3 ps and 10 shorts
after the ECO, against -21.7 and -71.3 ps before it). The flow's selection
(``flow/eco_select.sh``) therefore passed the routed database without the ECO
to the filler and final stages, and the views of release 1.0 are built from
that database.

The block is not signed off. The whole sign-off run of route-6 ended with the
line below, and its open items are listed in section `Open items`_.

.. code-block:: text

   SIGNOFF FAIL pse (not signed off): 24 passed; failed: drc; open: slack,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record

After release 1.0, run route-6e took route-6's routed database through the
new ECO stage (commit c9bc613), which swaps threshold flavours of cells on the
routed wires and changes no shape, and ran the whole sign-off:

.. code-block:: text

   SIGNOFF OPEN pse (not signed off): 25 passed; open: slack, electrical; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Route-6e misses setup by 9.0 ps at SS on 28 endpoints and hold by 11.9 ps at
SS (2 endpoints), 4.7 ps at FF (2) and 31.3 ps at FF_aged (196), and 1,132
pins exceed the transition limit at SS (run record route-6e). The figures in
the rest of this datasheet are those of route-6 and release 1.0, unless a
figure names route-6e. The cells' places, the wires, the pins and the clock
tree of route-6e are those of route-6.

Run route-8 then took route-6's placement through the tree, route, ECO and
final stages of commit 8a71692, whose clock trunk is built by hand to four
tier buffers, and ran the whole sign-off with the same result line (25 passed;
slack and electrical open). It meets setup at every corner and hold at SS and
TT, and misses hold by 0.7 ps at FF (2 endpoints) and 11.0 ps at FF_aged (15),
the worst from ``apb_pwdata[0]``; 1,165 pins exceed the transition limit at SS
(run record route-8). Its clock arrives earlier than route-6's: the mean
arrival at the port registers of ``clk`` is 570.6 ps at SS, 410.3 ps at TT,
326.9 ps at FF and 336.8 ps at FF_aged, and the port budgets below count from
these means for route-8. Route-8 is not a release; its views were built and
checked by ``make handoff`` in its ``make signoff`` run, but the tables below
are those of route-6.

Run route-12 took route-8's routed database through the ECO stage's buffer
step (scan flops one drive stronger, clock buffer twins, transition and
hold buffers, the block routed again) and the final stage, and ran the
whole sign-off with the same result line; it missed hold by 0.4 ps at
FF_aged on one endpoint (run record route-12).

Run route-13 took route-12's build through both passes of the buffer step
(the second reroutes only the nets that it changes) and the final stage;
its sign-off run failed on port skew (51.1 ps at SS) and had 28 pins over
the transition limit at SS (run record route-13).

Run route-14 took a new tree (leaf delay buffers beside their loads),
detailed route and ECO stage to the final stage on the RTL before the
mends of eight port-level defects; its sign-off run passed every item of
clocks and electrical, with setup +13.2 ps at SS and hold +3.7 ps at
FF_aged (run record route-14).

The latest whole run, route-16, takes route-15's build (the mended RTL)
through both passes of the ECO stage's buffer step, the clock trunk lift
and the final stage, and ran the whole sign-off: SIGNOFF FAIL, with 22 checks passed. No pin is
over the 75 ps transition limit, setup (+5.8 ps at SS) and hold (+6.0 ps at
FF_aged) are met at every corner, and the port registers of ``clk`` stand
within 36.2 ps of their mean at SS; but the lift's merge leaves routing,
drc, LVS (one short between two clock nets) and parasitics failing (run
record route-16). Route-16 is
not a release; its views were built by ``make handoff`` in its ``make
signoff`` run, and the tables below stay those of route-6.

The views are built by ``make handoff`` (section `Building the views`_).

Physical data
=============

The outline is a fixed rectangle, twice as tall as wide. Its figures are listed
below.

=============================  ==========================================
Item                           Value (run route-6)
=============================  ==========================================
Die (LEF SIZE)                 178.125 um x 352.25 um, 62,745 um2
Core                           2.052 to 176.094 um in x, 2.16 to 350.19 um
                               in y
Routed cells                   131,062, 20,095 um2 of cell area
SRAM macros                    13, every one inside the block
Signal routing                 M1 (pin access) and M2 to M7
Supply mesh                    M8 and M9, supply pins on M9
Obstructions in the LEF        M1 to M9, each over the whole block
=============================  ==========================================

The abstract blocks every metal layer over the whole block, so the chip top
routes nothing across it and reaches it only at its pins. The GDS holds the
three fakeram macros as empty cells, because the kit has no layout of them.
The flow merges them that way, and the sign-off run of route-6 took them as
black boxes given by their LEF pins. A chip GDS must merge the memory layouts
of the production SRAMs in their place.

Pins
====

Signal pins stand on the north and west edges in the order of the
Fillmore-PSE interface, section Pin order. Each pin is a 0.4 um stub on the die
edge, and the layers alternate from pin to pin as listed below.

=====  =====  =======================================  ==========================  ==========
Edge   Pins   Layers                                   Span                        Pitch
=====  =====  =======================================  ==========================  ==========
north  848    M5 at even positions, M7 at odd ones      x = 2.172 to 176.016 um,    0.205 um
              (``peer_in_valid``, position 0, on M5)    west to east                (mean)
west   158    M4 at even positions, M6 at odd ones      y = 349.068 to 3.280 um,    2.202 um
              (``clk``, position 0, on M4)              north to south              (mean)
=====  =====  =======================================  ==========================  ==========

The first pins of the north groups are at positions 0 (``peer_in_valid``), 282
(``peer_out_valid``), 564 (``cache_valid``) and 835 (``cache_ack_valid``), as
the interface document gives them. The supply pins are listed below.

======  =============  =====================================================
Pin     Layer          Shapes
======  =============  =====================================================
VDD     M9             8 straps, 1.6 um wide, x = 6.452 + 21.6 k um
                       (k = 0 to 7), y = 2.151 to 350.199 um
VSS     M9             8 straps, 1.6 um wide, x = 3.252 + 21.6 k um
                       (k = 0 to 7), y = 2.151 to 350.56 um
======  =============  =====================================================

The pins and straps above are those of the LEF of route-6, and ``make
check-handoff`` found every one of them as routed in the database of that run.

Clocks
======

The block has two clocks, both propagated through trees of its own. Insertion
delays at the register clock pins in mode ``func`` on route-6 are listed below,
in ps, for the rising edge. Earliest and latest carry the early and late
derates of each corner. The mean is the average over every register of the
midpoint between its early and late arrival, and it is the reference from
which the port budgets count.

=========  ========  ==========  ========  ==========  ==========  ========
Corner     ``clk``                         ``apb_pclk``
---------  ------------------------------  --------------------------------
           earliest  mean        latest    earliest    mean        latest
=========  ========  ==========  ========  ==========  ==========  ========
SS         649.2     758.8       879.3     158.3       205.4       243.5
TT         478.9     543.1       619.8     113.8       143.9       166.5
FF         377.7     430.1       499.8     89.2        113.1       132.5
FF_aged    377.7     443.5       527.4     89.2        116.2       138.8
=========  ========  ==========  ========  ==========  ==========  ========

The clocks are asynchronous to each other. Every crossing is a two-stage
synchronizer or held data qualified by a handshake, and the block's SDC bounds
each crossing by a 1 ns maximum delay without clock latency. The chip top must
keep the two clocks asynchronous (no path between them is timed at the top).
In mode ``shift`` both clocks run at 10 ns and in phase.

The own skew check of route-6 (``make clock-skew``) takes the mean of the
early and late arrival at each sink. It measured ``clk`` at SS from 722.5 to
795.0 ps (72.5 ps of skew, against its 100 ps limit) and at FF from 406.8 to
461.3 ps (54.5 ps), with the port registers of ``clk`` up to 36.2 ps late
against the register mean at SS (``u_peer_tx.peer_out_header[5]_reg``). The
sign-off run of route-6 measured the same 36.2 ps of port register skew for
``clk`` at SS, within its 50 ps limit.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The main reset is registered once
more in each unit. Their behaviour is listed below.

===============  =================  ============================================  ======================================
Reset            Minimum length     Asserted alone                                Kept
===============  =================  ============================================  ======================================
``rst_n``        4 ``clk`` cycles   every memory is swept (2,048 cycles for the   APB registers, including CTRL,
                                    map, 256 for the others), live bits, tags,    HOLDERS, AGE_TICK, INJECT, IRQ_STATUS
                                    queues, credits, counters, failed mask and    and IRQ_ENABLE
                                    the main copy of the configuration cleared
``apb_presetn``  4 ``apb_pclk``     APB registers to their reset values, APB      every main-domain state, on its last
                 cycles             side of every handshake idle                  configuration copy
===============  =================  ============================================  ======================================

The order against the hub's credits is fixed, and the chip must keep it:

* The hub's port is reset with ``rst_n``.
* While ``rst_n``, its synchronizer or the memory sweep is active, ``cache_ready``
  is low, ``peer_in_credit`` gives no pulse, ``peer_out_valid`` and
  ``cache_ack_valid`` are low, and incoming peer beats are ignored.
* ``peer_out_credit`` pulses are counted only from the release of the
  synchronized reset on.
* When the sweep ends, the engine pulses ``peer_in_credit`` once per cycle,
  ``PEER_QUEUE_DEPTH`` times (4), to advertise its entries. The hub returns its
  own credits only after it has seen this first pulse.
* After a main reset, firmware writes CTRL, HOLDERS and AGE_TICK again, and the
  array treats the engine as failed until every other controller has run
  FAIL_HOLDER, as the specification, section Reset of an engine in the array,
  describes.

The reset pins are timed as asynchronous inputs. In mode ``func`` the SDC
bounds each by a 1 ns maximum delay without clock latency and checks no
removal from it. In mode ``shift`` the SDC holds both pins inactive, as the
shift procedure does, so no reset is timed in that mode.

Port budgets
============

The budgets below are those that sign-off applies. They count from the mean
clock arrival of section `Clocks`_, with a minimum delay of 0 ps at every port,
a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.

=======================================  =====  ===========  ============  ==========
Ports                                    Mode   Input delay  Output delay  Clock
=======================================  =====  ===========  ============  ==========
``peer_*``                               func   400 ps       400 ps        ``clk``
``cache_*``                              func   500 ps       500 ps        ``clk``
``apb_*``                                func   4 ns         4 ns          ``apb_pclk``
``scan_en``, ``scan_in[31:1]``,          func   100 ps       100 ps        ``clk``
``scan_out``
``scan_in[0]``                           func   100 ps                     ``apb_pclk``
every port                               shift  4 ns         4 ns          ``clk``,
                                                                           ``apb_pclk``
=======================================  =====  ===========  ============  ==========

``scan_in[0]`` is timed on ``apb_pclk`` in both modes, because chain 0 starts
on the ``apb_pclk`` flops (section `Scan`_).

At SS, for example, a peer input must therefore settle no later than 400 ps
after the ``clk`` edge as it reaches the block's registers, which is
758.8 + 400 = 1,158.8 ps after that edge at the ``clk`` pin (mean arrival of
route-6). It must hold until at least 758.8 ps after the edge at the pin. The
routed block of route-6 does not meet the cache budgets yet. Sign-off found
-71.2 ps of hold at SS from ``cache_data[52]`` (28 endpoints) and -15.3 ps of
setup at SS from ``cache_data[39]`` (21 endpoints). Every one of these
endpoints is a register of the intake reached from a cache input, so until
the block's repair is done the chip must settle the cache inputs at least
16 ps earlier and hold them at least 72 ps longer than the budgets above.

Power
=====

The power figures of route-6 are listed below. The macros have typical-only
views and no power data, so every figure that includes them is an estimate.

=====================================  ==============================================
Item                                   Value (run route-6)
=====================================  ==============================================
Workload power at TT                   103.8 mW, activity of the testbench's
                                       workload run (both streams at full rate)
SRAM power in the drop analysis        3 mW per 256x128 or 256x64 macro, 5 mW for
                                       the 2048x39 map, at full activity
Static IR drop, VDD                    1.66 % (limit 3 %)
Static IR drop, VSS                    1.69 % (limit 3 %)
Supply pins                            VDD and VSS on M9, section `Pins`_
=====================================  ==============================================

The workload activity comes from a simulation without cell delays, so glitch
power is left out. The drop was computed with ideal supplies at the eight M9
straps of each rail. The chip's own drop up to those straps adds to the
block's, so the chip grid must keep its drop to the block's M9 pins below the
1.34 % (VDD) and 1.31 % (VSS) left of the 3 % limit, or the limit must be
shared out again between the levels.

Scan
====

The block has full scan in 32 chains, shifted at 100 MHz. The chains of
route-6 are listed below.

===========  ================  =======================  =========================
Chains       Flops per chain   Output                   Clock
===========  ================  =======================  =========================
0            708               true                     ``apb_pclk`` flops first,
                                                        then ``clk`` after the
                                                        lockup latch
1 to 26      708               true                     ``clk``
27 to 31     707               inverted                 ``clk``
===========  ================  =======================  =========================

The chains hold 22,651 scan flops. The kit's scan flop has only an inverted
output, so a chain with an odd count of flops delivers its bits inverted.
Chain 0 starts on the ``apb_pclk`` flops, so ``scan_in[0]`` is timed on
``apb_pclk``. The one lockup latch (``scan_lockup_0``, after
``u_regs.request_response[18]``) is open while ``apb_pclk`` is low and holds
the last ``apb_pclk`` bit for the first ``clk`` flop.

The shift procedure is as follows:

#. Hold ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1 and
   ``apb_presetn`` = 1 for the whole shift. In ``test_mode`` every clock gate
   is transparent and the reset pins bypass the synchronizers, so a low reset
   pin would reset the flops during the shift.
#. Run ``clk`` and ``apb_pclk`` together at 10 ns and in phase.
#. Change ``scan_in`` and sample ``scan_out`` while both clocks are low.
#. Shift at least 708 cycles to load or unload every chain.

The shift simulation of route-6 (``make scan-shift``) passed on every chain
with 836 cycles at 10 ns. No capture procedure and no test patterns are
delivered, and no ATPG was run.

Timing model
============

The Liberty view is written at SS, 0.63 V, 100 C, with the aging derate, in
mode ``func`` and with the extracted parasitics of the routed block. It comes
as two files that are read together, the late one for setup and the early one
for hold (``read_liberty -max pse_SS_late.lib`` and ``read_liberty -min
pse_SS_early.lib`` in OpenSTA). The derates inside are those of the grade
set-up script, listed below.

================================  ==========  ===========
Delays                            Early       Late
================================  ==========  ===========
Cells                             0.95        1.1235 (1.05 x 1.07)
Nets                              0.95        1.05
SRAM macros (typical views)       0.90        1.177 (1.10 x 1.07)
================================  ==========  ===========

The view holds these arcs:

* setup and hold of every input against ``clk`` or ``apb_pclk``, as single
  values at an ideal input transition,
* clock to output of every output, as tables over the output load,
* the combinational APB read paths from ``apb_paddr``, ``apb_psel``,
  ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata[31:28]`` to ``apb_prdata``,
  ``apb_pready`` and ``apb_pslverr``,
* the earliest and latest clock tree delay of each clock pin.

``test_mode`` and ``scan_en`` carry no arc, because the mode holds them, and
the unread APB inputs (``apb_pprot``, ``apb_pstrb[3:2]``, ``apb_pwdata[27:16]``)
carry none either. The reset pins' setup arcs count from the 1 ns bound of the
SDC, not from the clock edge. The scan inputs carry the arcs of mode ``func``
only.

OpenROAD's ``write_timing_model`` sets the SDC's derates aside while it times
the block, and it gives each output a single delay for setup and hold. On
route-3 its own file gave the setup and hold of the ``clk`` inputs 38 to 85 ps
more slack than the derated flat timing, and that comparison was not repeated
on route-5 or route-6. The hand-off script therefore keeps that file only for
the list of arcs and the shape of the load tables. It times every arc again
with the derates in the same session, writes those values in, late and early,
and scales each output table to the timed delay at 4 fF plus the pin's own
wire.

``make check-handoff`` times a small top that instantiates the block by its LEF
and both Liberty views (OpenROAD), and the routed block flat from its netlist
and SPEF (OpenSTA), with the same ports constrained, and compares the setup and
hold slack of 22 ports of every interface within 2 ps. On route-6 every one
agreed to the 0.1 ps that the check prints, and the 2,188 arcs of the late and
early views matched. The arcs were timed at the conditions of this check (ideal input
transitions, 4 fF on each output), so it shows that the views are read back as
written and match the block, and it does not test other transitions or loads.

Building the views
==================

``make handoff`` reads the final database (6_final.odb, .gds and .spef in
``build/flow/results/asap7/pse/base``) and writes the views into
``build/handoff``, listed below. ``HANDOFF_RESULTS`` names another folder, and
``make handoff HANDOFF_RESULTS=/path/to/copy`` builds from a copy of a run.

=====================================  ===============================================
File                                   Content
=====================================  ===============================================
``gds/pse.gds``                        the flow's merged GDS, checked against the
                                       database's masters (``gds/pse_cells.txt``)
``lef/pse.lef``                        abstract from ``write_abstract_lef``
``lib/pse_SS_late.lib``,               derated Liberty views at SS, section
``lib/pse_SS_early.lib``               `Timing model`_
``netlist/pse.v``                      routed netlist without fill, decap and tap
                                       cells
``netlist/pse_physical.v``             routed netlist with every cell and the supply
                                       connections
``spef/pse_SS.spef``, ``_TT``,         extracted parasitics
``_FF``
``sdc/pse_MODE_CORNER.sdc``            each mode's SDC as read at each corner, with
                                       the grade fragment resolved, and its clock
                                       arrivals (``.clocks``)
``grade/``                             the grade set-up script and the fragment and
                                       flow settings it wrote
``clock_route/clock_route.txt``        clock-route report of ``scripts/clock_route.tcl``
                                       and its verdict
``MANIFEST.txt``                       sources, commit, verdict and checksum of every
                                       view
=====================================  ===============================================

ASAP7 has one set of extraction rules, so one extraction serves every corner.
The SPEF files are copies of the flow's extraction, which on route-6 equalled
the one that the sign-off run made, apart from its date line. The SDC files
are written by ``write_sdc`` from a session with the routed block, its SPEF and
the corner's Liberty, after the mode's SDC was read as sign-off reads it, so
the port delays name the reference register that sign-off picks at that
corner. The clock-route script's verdict is recorded in the manifest and does
not stop the build.

The steps of ``make handoff`` on route-6 took the times below.

======================================  =================  ==========
Step                                    Sessions           Time
======================================  =================  ==========
LEF abstract and netlists               1                  13 s
GDS check and copy                      1                  3 s
Liberty views at SS                     1                  123 s
SDC of both modes at four corners       8                  59 to 84 s
                                                           each
SPEF copies and clock route             4                  3 s
Flat timing for the check               1 (OpenSTA)        53 s
View checks with their bad cases        6                  about 9 s
Whole ``make handoff``                  at most 3 at once  5 min 12 s
======================================  =================  ==========

The step log times the view checks on the good views only (1 s and 2 s), and
the make log gives no total. The times of the checks with their bad cases and
of the whole target were therefore read from the times of their log files. The
grade files are copied without a timed step.

Each timing session holds about 2.3 GB, so three run at once by default
(``HANDOFF_JOBS``), each on one thread. Every step's log and time are in
``build/handoff/logs``.

What was run
============

``make handoff`` was run on the database of route-6 by ``make signoff`` in the
clean checkout, without ``HANDOFF_RESULTS``, and it ran ``make check-handoff``
at its end. Both checks passed on the views, and each failed on its bad cases:
a late view with one output (``peer_out_valid``) 40 ps late, an early view
without the arcs of ``cache_valid``, a LEF with two north pins swapped, and a
LEF with ``apb_psel`` on M3. The manifest records the clock-route verdict of
route-6 as a fail (306 of 1,873 trunk nets), and it names the commit as 2157747
with uncommitted changes, because the sign-off run had written its figures
into ``runs/signoff.csv`` of that checkout. The flow's SPEF was compared with
the sign-off run's SS extraction by checksums of both files without their
date lines. In the clean checkout the sign-off run's lock check found no
locked limits to compare and was not applicable; ``signoff run --only lock``
in the main checkout passes (2 of 2 items).

The following were not run: views at TT, FF or FF_aged and a view in mode
``shift`` (``HANDOFF_MODEL_CORNERS`` can add corners, and only SS was built
and checked), a chip top with real drivers and input transitions, LVS of the
physical netlist at a top, and the views of a database after an ECO, because
the ECO database of route-6 was not kept (section `Block`_).

Open items
==========

The open items of the block, all from run route-6, are listed below.

==========================  ====================================================
Item                        State (run route-6)
==========================  ====================================================
ECO stage                   ran in the router's process and repaired on the
                            routed wires, but the router rerouted the whole
                            block (55,614 violations after its first pass, 10
                            shorts when it stopped) and lost timing, so no ECO
                            is in the database
Setup at SS                 -15.3 ps, 21 endpoints, every one from a cache
                            input into the intake, the worst from
                            ``cache_data[39]`` to ``u_intake.beat_data[39]``
Hold                        -71.2 ps at SS (input ``cache_data[52]``, 28
                            endpoints), -17.4 ps at TT (11), -18.6 ps at FF
                            (15) and -45.3 ps at FF_aged (279)
Transitions                 1,974 pins over 75 ps at SS, worst 156.4 ps at
                            ``hold105234/A`` and the input delay buffer
                            ``inpad_238104813``, 55 clock gate pins at FF up
                            to 116.1 ps (``u_intake.u_gate_rsp.u_icg_clone_3``)
Clock routing               306 of 1,873 trunk nets leave M6 and M7
DRC                         failed only on its stale pending row, no marker
                            beyond the classes of the stock blocks in the 130
                            sampled windows; with the row removed, ``signoff
                            run --only drc`` on the same GDS passes
SRAM layouts                empty cells in the GDS, section `Physical data`_
==========================  ====================================================

Setup passes at TT, FF and FF_aged, and in mode ``shift``. The port register
skew of ``clk`` (36.2 ps at SS, against 50 ps) and reset removal in mode
``shift`` are not open items on route-6. The V1.S.2 markers of route-3 and
route-5 are gone with the keep-outs.

The timing view has single setup and hold values taken at an ideal input
transition, so a chip driver with a slow edge is not reflected in them. Its
output tables keep the shape that ``write_timing_model`` gave them and are
exact at 4 fF only. On route-3, reading the block's SPEF under an instance
with ``read_spef -path`` left 989 drivers partly unannotated in OpenSTA, on the
nets at the block's ports, which made port paths up to 40 ps faster, and this
was not tried again on route-5 or route-6. Flat chip timing must therefore be
checked for annotation before its port slack is trusted.
