===========================================
place-2: placement after the RTL path fixes
===========================================

Run place-2 took the RTL of commit 5b3b8e7 through ``make ci`` (synthesis,
floorplan, power grid, global placement and its checks, ``signoff run --early``)
and then detailed placement by the flow's own stages. Pictures and excerpts are
in ``runs/place2/``.

Figures
=======

The table compares the two placements.

=================================  ==================  ==================
Item                               place-1             place-2
=================================  ==================  ==================
Synthesized cells                  75,753              80,068
Placed cells                       102,312             105,532
Scan flops                         20,712              21,442
Worst setup slack, SS aged         -1265.1 ps          -699.3 ps
Total negative slack               -3,925,524 ps       -1,456,674 ps
Worst hold slack, fast corner      -12.2 ps            -10.5 ps
Combinational loops                9                   0
Power grid connectivity            not checked         clean
``signoff run --early``            not run             PARTIAL, no failure
=================================  ==================  ==================

The worst functional endpoints at placement are listed below.

.. code-block:: text

   scan_out[27] (output)                 470.0 1169.3 -699.3 (VIOLATED)
   u_peer_rx.peer_in_credit_reg/D        941.1 1603.9 -662.8 (VIOLATED)
   u_peer_rx.protocol_error_reg/D        940.9 1580.2 -639.4 (VIOLATED)
   u_tags.waiting[1]_reg/D               940.0 1520.4 -580.4 (VIOLATED)
   u_bank0.u_data0.u_macro/addr_in[4]    920.0 1495.4 -575.4 (VIOLATED)

Diagnosis
=========

The long handshake between the intake and the transmit unit is gone, and the
slack halved. Three groups now set it. The scan output path is timed in mode
``func`` because the flow leaves ``scan_en`` free to get hold repair on shift
paths; it has no function there and is held to its own budget in mode
``shift``. The credit return and the acknowledgment path into the tag table both
start at peer_rx's input registers on the north edge and cross the port band. The
row address to the bank macros is decided combinationally from the queue head in
IS, as the cycle table states, and travels from the port band to the bank tiers.

The next fixes follow from this. The credit pulse and the acknowledgment can be
registered once more at the cost of one cycle in the credit loop, which the
round trip of eight cycles does not allow at depth 4, so the decision logic in
front of them must be cut instead. The macro address needs a register near the
bank tiers, or the queue head placed nearer to them. Both are open.

The first global placement of this run failed the CI check on the power grid:
the mesh's M7 straps, 21.6 um apart, crossed neither membership macro, and their
supply pins stayed unconnected (PSM-0069). Each macro now carries M7 straps of
its own, and the grid is clean.

Not checked in this run: clock tree, routing, antennas, IR drop, DRC and LVS.
