=================
Fillmore-PSE runs
=================

Each run that decided something has a short record in this folder. The table
below lists them in order. Slack is the worst setup slack at SS with the aging
derate in mode ``func``, hold the worst hold slack at the fast corner, both from
the flow's own timing at the stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 9b2c565
     - detailed placement
     - -1265.1
     - -3,925,524
     - -12.2
     - 0.099 (global placement)
     - not routed
     - 15,997
     - `place-1 <place-1.rst>`_
   * - place-2
     - 5b3b8e7
     - detailed placement
     - -699.3
     - -1,456,674
     - -10.5
     - 0.099 (global placement)
     - not routed
     - 16,377
     - `place-2 <place-2.rst>`_
   * - place-3
     - f4560e7
     - detailed placement and setup repair
     - -239.3
     - -448,033
     - -11.1
     - not recorded
     - not routed
     - 16,396
     - `place-3 <place-3.rst>`_
   * - place-4
     - 9d2c28e
     - detailed placement and setup repair
     - -134.7
     - -85,162
     - -11.8
     - not recorded
     - not routed
     - 17,183
     - `place-4 <place-4.rst>`_
   * - route-1
     - 9d2c28e
     - GDS and the whole sign-off run
     - -726.0 (sign-off)
     - -892,700
     - -321.0 (SS), -276.0 (FF_aged)
     - 0 (global route)
     - 6,426 router violations, 79 sampled DRC markers
     - not recorded
     - `route-1 <route-1.rst>`_
   * - route-2
     - 9d2c28e (flow 63664f7)
     - GDS and the whole sign-off run
     - -474.0 (sign-off)
     - -884,100
     - -84.9 (SS), -69.2 (FF_aged)
     - 0 (global route, 4 extra iterations)
     - 0 router violations, 3 sampled DRC markers
     - 20,055
     - `route-2 <route-2.rst>`_
   * - place-5
     - 9d2c28e (flow with SLVT)
     - detailed placement and setup repair
     - -70.1
     - -19,508
     - -9.9
     - not recorded
     - not routed
     - 18,893
     - `place-7 <place-7.rst>`_
   * - place-6
     - f5b1363 (core sized from utilization)
     - detailed placement and setup repair
     - -14.2
     - -247
     - -11.1
     - not recorded
     - not routed
     - 18,572
     - `place-7 <place-7.rst>`_
   * - place-7
     - f5b1363 (flow 433d809)
     - detailed placement and setup repair
     - -141.1
     - -3,529
     - -10.7
     - not recorded
     - not routed
     - 18,586
     - `place-7 <place-7.rst>`_
   * - place-8
     - 2d62d6e
     - detailed placement and setup repair
     - -4.4
     - -9.2
     - -10.5
     - not recorded
     - not routed
     - 18,653
     - `place-9 <place-9.rst>`_
   * - place-9
     - 6c0bc5f
     - detailed placement and setup repair
     - +0.2
     - 0
     - -9.6
     - not recorded
     - not routed
     - 18,615
     - `place-9 <place-9.rst>`_
   * - route-3
     - 6c0bc5f (flow f790f5f)
     - GDS and the whole sign-off run
     - -46.3 (sign-off)
     - -5,028
     - -103.8 (SS), -97.4 (FF_aged)
     - 0 (global route, 2 extra iterations)
     - 0 router violations, 2 sampled DRC markers
     - 20,451
     - `route-3 <route-3.rst>`_
   * - place-10
     - 1236686
     - detailed placement and setup repair (40 ps margin)
     - +11.4
     - 0
     - -11.0
     - not recorded
     - not routed
     - 18,662
     - `route-4 <route-4.rst>`_
   * - route-4
     - 1236686 (flow 0072058, global route 49fc5c3)
     - GDS and the whole sign-off run; ECO stage not finished
     - +3.7 (sign-off)
     - 0
     - -82.9 (SS), -69.7 (FF_aged)
     - 0 (global route, 3 extra iterations)
     - 0 router violations, no sampled DRC marker beyond stock classes
     - 20,100
     - `route-4 <route-4.rst>`_
   * - place-11
     - 4c4bd99
     - detailed placement and setup repair (40 ps margin)
     - +39.6
     - 0
     - -10.8
     - not recorded
     - not routed
     - 18,630
     - `route-5 <route-5.rst>`_
   * - route-5
     - 4c4bd99 (flow f0416c0)
     - GDS and the whole sign-off run; ECO stage failed in its router
     - -47.4 (sign-off)
     - -102.7
     - -71.7 (SS), -53.6 (FF_aged)
     - 0 (global route, 4 extra iterations)
     - 0 router violations, 2 sampled markers of V1.S.2
     - 20,013
     - `route-5 <route-5.rst>`_
   * - place-12
     - 4c4bd99
     - detailed placement and setup repair (40 ps margin)
     - +31.1
     - 0
     - -11.4
     - not recorded
     - not routed
     - 18,627
     - `route-6 <route-6.rst>`_
   * - route-6 (release 1.0)
     - 4c4bd99 (flow 2157747)
     - GDS and the whole sign-off run; the ECO database was not kept
     - -15.3 (sign-off)
     - -101.3
     - -71.2 (SS), -45.3 (FF_aged)
     - 0 (global route, 4 extra iterations)
     - 0 router violations, no sampled DRC marker beyond stock classes
     - 20,095
     - `route-6 <route-6.rst>`_
   * - route-6e
     - 4c4bd99 (flow c9bc613; route-6's routed database)
     - GDS and the whole sign-off run, after the threshold-swap ECO stage
     - -9.0 (sign-off)
     - -53.9
     - -11.9 (SS), -31.3 (FF_aged)
     - 0 (route-6's global route)
     - 0 router violations, routing, drc and lvs pass
     - 20,095
     - `route-6e <route-6e.rst>`_
   * - route-7
     - 4c4bd99 (tree 5c11825, global route c5302f3)
     - global route; stopped in detailed routing
     - -93.5 (global route)
     - -1,777.4
     - -16.3
     - 0 (global route, extra iterations)
     - not routed
     - not recorded
     - `route-7 <route-7.rst>`_
   * - route-8
     - 4c4bd99 (flow 8a71692; route-6's placement)
     - GDS and the whole sign-off run
     - +8.5 (sign-off)
     - 0
     - -0.7 (FF), -11.0 (FF_aged)
     - 0 (global route)
     - 0 router violations, routing, drc and lvs pass
     - 20,008
     - `route-8 <route-8.rst>`_
   * - route-8b
     - 4c4bd99 (flow 869f9f0; route-6's placement)
     - tree; stopped in global route
     - +1.3 (tree)
     - 0
     - -20.9
     - not reached
     - not routed
     - not recorded
     - `route-8 <route-8.rst>`_ (section Trial route-8b)
   * - route-9
     - 4c4bd99 (flow 5715328; route-8's build)
     - buffer step of the ECO stage, routed; its database lost the selection
     - -19.1 (flow's extraction)
     - -142.1
     - -4.5 (flow)
     - not rerun
     - 0 router markers
     - not recorded
     - `route-9 <route-9.rst>`_
   * - route-9, swaps after the buffers
     - 4c4bd99 (scratch chain on route-9's buffered database)
     - GDS; sign-off's slack and electrical only
     - -2.3 (sign-off)
     - -15.2
     - -1.4 (FF), -4.5 (FF_aged)
     - not rerun
     - 0 router markers
     - not recorded
     - `route-9 <route-9.rst>`_ (section Flavour swaps after the buffers)
   * - route-10
     - 4c4bd99 (flow 4c8caf2; route-8's build)
     - GDS; whole sign-off run
     - +4.6 (sign-off)
     - 0
     - +2.3 (FF), -1.1 (FF_aged)
     - not rerun
     - 0 router markers
     - 20,583 (sign-off)
     - `route-10 <route-10.rst>`_
   * - route-12
     - 4c4bd99 (flow 46afe27 and 69a9998; route-10's build)
     - GDS; whole sign-off run
     - +0.3 (sign-off)
     - 0
     - +11.4 (FF), -0.4 (FF_aged)
     - not rerun
     - 0 router markers
     - 20,326 (sign-off)
     - `route-12 <route-12.rst>`_
   * - clock-pads-1
     - 4c4bd99 (flow 093af12 with commit 844240e; route-12's placement)
     - global route (trial)
     - +15.0
     - 0
     - -7.7
     - none
     - not routed
     - not recorded
     - `clock-pads-1 <clock-pads-1.rst>`_
   * - route-13
     - 4c4bd99 (flow 7543118; route-12's build)
     - GDS; whole sign-off run
     - +15.7 (sign-off)
     - 0
     - +10.9 (FF), +5.1 (FF_aged)
     - not rerun
     - 0 router markers
     - 20,346 (sign-off)
     - `route-13 <route-13.rst>`_
   * - route-14
     - 4c4bd99 (flow 26d28f5; clock-pads-1's tree and global route)
     - GDS; whole sign-off run
     - +13.2 (sign-off)
     - 0
     - +8.9 (FF), +3.7 (FF_aged)
     - none (clock-pads-1)
     - 0 router markers
     - 20,327 (sign-off)
     - `route-14 <route-14.rst>`_
   * - route-15
     - 9ce41b7 (flow 41fac76; ECO and final stages df39c54)
     - GDS; whole sign-off run (ECO buffer step pass 1 only)
     - +12.7 (sign-off)
     - 0
     - +13.2 (FF), +4.0 (FF_aged)
     - none
     - 0 router markers
     - 21,082 (sign-off)
     - `route-15 <route-15.rst>`_
   * - route-16
     - 9ce41b7 (route-15's build to pass 1; pass 2 021012b, lift 8e2605f and 6c494bd)
     - GDS; whole sign-off run (routing, drc, lvs and parasitics fail on the lift)
     - +5.8 (sign-off)
     - 0
     - +13.2 (FF), +6.0 (FF_aged)
     - none
     - 94 router rule violations (sign-off routing)
     - 21,089 (sign-off)
     - `route-16 <route-16.rst>`_
   * - route-17
     - 9ce41b7 (route-16's build to the lift's trunk run; merge ad563b8, Makefile a4b7be3)
     - GDS; whole sign-off run (routing, drc and lvs fail on the lift's stubs)
     - +11.2 (sign-off)
     - 0
     - +12.6 (FF), +6.1 (FF_aged)
     - none
     - 58 router rule violations (sign-off routing)
     - 21,089 (sign-off)
     - `route-17 <route-17.rst>`_

On the frozen RTL (commit 9d2c28e) the bench gives local and peer rates of
2.000 cycles per line and an acknowledgment latency of 10 cycles (``make sim``);
on commit 9de2f12 the latency was 9 cycles. The RTL of place-9 (commit 6c0bc5f)
gives the same three figures. The depth-3 figure comes from ``make
depth-rate``: 2.667 cycles per line, as derived in the specification.
