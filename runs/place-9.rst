=======================================================
place-8 and place-9: peer_rx entry enables off the pins
=======================================================

Runs place-8 and place-9 answer place-7, whose only failing endpoints were the
enable flops of the peer_rx entry gates, 50 of them at -141.1 ps. Both runs
went through synthesis, floorplan, global placement, scan stitching, detailed
placement and the setup repair on the frozen outline (core 174.04 x 348.03 um),
with the flow of commit 433d809. Pictures and excerpts of place-9 are in
``runs/place9/``.

Cause
=====

In place-7 the failing path left ``peer_in_header[23]`` at the north-west
corner (x 7 um, y 352 um) with 400 ps of the period outside. The decode of the
pin fields together with the write pointer was placed next to the slice-0 enable
flops at y 78 to 90 um, 280 um from the pin, and its result then climbed 200 um
again to the flops of slices 1 to 3 at y 281 to 302 um.

.. code-block:: text

   400.0 v input external delay
   406.0 v peer_in_header[23] (in)
   743.8 v place95150/Y (BUFx12f_ASAP7_75t_SL)       306 ps of wire to the decode
   960.9 ^ rebuffer103895/Y (BUFx10_ASAP7_75t_SL)    four gate levels
  1035.0 ^ u_peer_rx.g_entry[1].g_slice[2].u_gate_low.enable_reg/D   slew 225 ps
   894.0   data required time                        slack -141.1

Fix
===

Each entry write enable is now the AND of two flops loaded in the cycle before
the registered beat is stored (commit 2d62d6e). A target flop in each slice is
decoded from registers only (the next write pointer and whether that entry is
free), so it can sit by its slice. Two beat flops, one for a first beat or
single message and one for a second beat, are decoded from the pins with the
type field, ``peer_in_valid`` and ``main_ready``. The AND has a whole cycle to
reach the gate clones. The function is the same cycle for cycle: ``make sim``
passes all twelve runs at 2.000 cycles per line with an acknowledgment latency
of 10 cycles, and ``make four-state``, ``make depth-rate`` and ``make
command-status`` pass.

Place-9 adds the command refusal of commit 6c0bc5f (a command written while
another runs ends with PSLVERR, as the interface document states), a small
change in the APB register unit that was made for the bench and not for timing.

Figures
=======

The table compares the runs with place-7.

==================================  ==========  ==========  ==========
Item                                place-7     place-8     place-9
==================================  ==========  ==========  ==========
RTL commit                          f5b1363     2d62d6e     6c0bc5f
Synthesized cells                   85,818      86,067      85,962
Placed cells                        114,562     115,197     114,739
Utilization (cells, taps, macros)   62.1 %      62.3 %      62.2 %
Failing endpoints at repair start   1,109       2,885       2,894
Worst slack at repair start (ps)    -570.6      -779.0      -475.9
Worst setup slack, SS aged (ps)     -141.1      -4.4        +0.2
Total negative slack (ps)           -3,529      -9.2        0.0
Failing endpoints after repair      50          4           0
Worst hold slack, fast corner (ps)  -10.7       -10.5       -9.6
SLVT share of cells                 0.88 %      not kept    0.58 %
==================================  ==========  ==========  ==========

The figures after repair come from the flow's placement report
(``place_paths.txt`` and ``place_endpoints.txt``), the SLVT share from ``make
slvt-share`` on the run's placed database. Place-8's database was overwritten by
place-9 before its SLVT share was taken. The four endpoints that place-8 left
were a register clock gate enable in u_regs at -4.4 ps and three
``u_intake.leave_match`` flops at -2.7 to -0.5 ps.

Place-9 meets the target of -50 ps with no failing endpoint. Its worst path
runs from the peer_tx acknowledgment map to the tag pick of the store, at
+0.2 ps:

.. code-block:: text

   Startpoint: u_peer_tx.ack_map[0][167]_reg
   Endpoint: u_peer_tx.g_store[0].pick_tag_hot[29]_reg
     935.7   data arrival time
     935.9   data required time
       0.2   slack (MET)

The start of the repair differs by 300 ps between the two runs, which shows how
much global placement alone moves the unrepaired paths. Both ended within
5 ps of zero.

Not checked in these runs: clock tree, routing, hold after the tree, IR drop,
DRC, LVS and the whole sign-off run.
