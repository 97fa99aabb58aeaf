=====================================================
place-5 to place-7: SLVT in the repair, retimed units
=====================================================

Runs place-5 to place-7 answer the placed timing of run route-2, whose placement
had 4,150 failing endpoints and a worst slack of -259.3 ps once the clock gates
were split into clones beside their registers. Each run went through synthesis,
floorplan, global placement, scan stitching, detailed placement and the setup
repair. None was taken further. Pictures and excerpts of place-7 are in
``runs/place7/``, excerpts of place-6 in ``runs/place6/``.

Changes
=======

- place-5 kept the RTL of commit 9d2c28e and gave the flow the SLVT Liberty.
  Synthesis maps to RVT and LVT only, and the resizer may use SLVT.
- place-6 added the retimed RTL (commit f5b1363) and freed SLVT for the setup
  repair alone. Every path class of the route-2 report was taken in its unit.
  The unit resets and ``main_ready`` are registered by their loads, the member's
  notices to peer_tx are registered, peer_rx decodes its entry enables from the
  ``peer_in`` pins one cycle ahead, the bank stages are split per macro with
  their own enable flops, the cache beat is registered on entry, and the intake's
  line decision and the tag choice come from registers. The rates stay at 2.000
  cycles per line and the acknowledgment latency at 10 cycles. The chains are
  cut by x and run north to south, so that each ends near its ``scan_out`` pin.
  The core was still sized from the synthesized area, which had grown, so it
  came out 0.8 % larger than the frozen outline.
- place-7 is place-6 on the frozen outline, given as fixed die and core boxes
  (flow of commit 433d809).

Figures
=======

The table compares the three runs with the placement of route-2.

==================================  ==========  ==========  ==========  ==========
Item                                route-2     place-5     place-6     place-7
==================================  ==========  ==========  ==========  ==========
Synthesized cells                   83,523      83,523      85,818      85,818
Placed cells                        120,941     118,225     114,234     114,562
Core (um)                           174.04 x    174.04 x    174.80 x    174.04 x
                                    348.03      348.03      349.38      348.03
Failing endpoints at repair start   6,752       3,070       1,278       1,109
Worst setup slack, SS aged (ps)     -259.3      -70.1       -14.2       -141.1
Total negative slack (ps)           -461,087    -19,508     -247        -3,529
Failing endpoints after repair      4,147       971         35          50
Worst hold slack, fast corner (ps)  -10.1       -9.9        -11.1       -10.7
SLVT share of cells                 0.00 %      1.90 %      0.98 %      0.88 %
==================================  ==========  ==========  ==========  ==========

The SLVT shares come from ``make slvt-share`` on each run's placed database.
All remaining failing endpoints of place-6 and place-7 are the enable flops of
the peer_rx entry gates:

.. code-block:: text

   u_peer_rx.g_entry[1].g_slice[2].u_gate_low.enable_reg/D  894.0 1035.0 -141.1 (VIOLATED)
   u_peer_rx.g_entry[0].g_slice[1].u_gate_high.enable_reg/D 930.9 1066.6 -135.7 (VIOLATED)

The worst path starts at ``peer_in_header[23]``, which has 400 ps of the period
outside.

Diagnosis
=========

On the frozen outline the placed slack misses the target of -50 ps by 91 ps,
while the same netlist on a 0.8 % larger core met it at -14.2 ps. In both runs
only the entry enables miss. They are decoded from the ``peer_in`` pins in the
cycle of the beat, which keeps the acknowledgment latency at its limit of 10
cycles, and the decode then has 494 ps after the input delay. The spread
between the two runs shows how much the result depends on where global
placement puts the decode, so the decode needs slack of its own: the pin fields
it reads should be reduced to a few terms near the pins, or the decision moved
to the registered beat with an entry chosen a beat in advance. Neither was tried
in these runs.

Not checked in these runs: clock tree, routing, hold after the tree, IR drop,
DRC, LVS and the whole sign-off run (the route-2 record holds the last of
these, on the RTL of commit 9d2c28e).
