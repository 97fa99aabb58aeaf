===================================
place-1: first placement, full size
===================================

The first full-size run took the RTL of commit 9b2c565 through synthesis, scan
flop replacement, the designed floorplan, the power grid and placement with the
32 chains stitched after global placement (``make place``, eight threads).
Pictures and excerpts are in ``runs/place/``.

Figures
=======

The run gave the figures below.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Synthesized cells                75,753 (20,712 flops, 146 clock gates)
Placed cells                     102,312 (about 33,500 buffers from the flow)
Core                             171.45 x 342.90 um
Utilization                      51.5 % at the floorplan, 59.6 % placed
Bank pair channel density        62.1 to 63.3 %
Global placement overflow        0.099
Scan                             32 chains of 647 or 648 flops, one lockup latch
Worst setup slack, SS aged       -1265.1 ps (TNS -3,925,524 ps)
Worst hold slack, fast corner    -12.2 ps, before the clock tree
===============================  ==========================================

Diagnosis
=========

The slack is set by the RTL, not by placement. The synthesized netlist already
missed by about 780 ps. The worst path runs from the intake's side buffer state
through its line decision into the peer transmit arbiter and back into the
intake, 45 logic levels and 2.2 ns:

.. code-block:: text

   Startpoint: u_intake.side_index[0][0]_reg
   Endpoint: u_peer_tx.entry_high[305]_reg
        2205.2   data arrival time
        -1265.1   slack (VIOLATED)

The worst slack at a flop of each unit was: peer_tx -1265 ps, tags -1253 ps,
intake -1056 ps, peer_rx -521 ps (credit return), regs -485 ps, member -407 ps,
map -350 ps, bank1 -271 ps and bank0 -223 ps (the 512-bit delta from the peer in
queue head to the bank tiers). The flow's check also found nine combinational
loops, all in the handshake between the intake and the peer transmit unit.

The placed count is twice the planned 50,000 cells. The flops alone are 20,712:
each bank carries seven 512-bit registers (delta, read data, corrected word, FX,
write word and hold), and both peer queues hold four 537-bit entries. The
transition limit of 75 ps adds most of the 33,500 buffers. Since depth 4 is the
smallest depth that keeps the rate, the planned size is corrected and
``PEER_QUEUE_DEPTH`` stays at 4.

Fix that followed
=================

The intake now sends each message from a registered stage, and the transmit
unit's ready depends on its own state only. The next free tag is picked a cycle
ahead. The delta reaches the banks from a register in peer_rx one cycle after the
start, and the bank's own copy of the delta at IS is removed. The member,
register file and map decisions were registered where the contract's cycle
numbers allowed it. Run place-2 has the result.

Not checked in this run: clock tree, routing, antennas, IR drop, DRC and LVS.
Test nets (``test_mode``, ``scan_en``) were not buffered, because the flow holds
them by case analysis; ``test_mode`` reached the clock gates' SE pins with about
1.7 ns of transition.
