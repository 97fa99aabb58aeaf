=====================================================================
route-5: scan order, input delays, clock repeaters and the ECO stage
=====================================================================

Run route-5 took the RTL of commit 4c4bd99 from synthesis to GDS with the flow
of commit f0416c0 (``make final``, stages rebuilt by their content stamps),
including the ECO stage on the routed database, and ran ``signoff run
signoff/pse.toml --record -j 8`` whole on it. Excerpts are in
``runs/route5/``.

Placement (place-11)
====================

Synthesis of the RTL with the purge flush and its fix (commits 1236686 and
4c4bd99) gave 31,525 um2. Placement, unchanged from place-10, ended at +39.6
ps with its 40 ps margin (TNS 0, hold -10.8 ps with ideal clocks), with 114,770
cells and 62.2 % utilization.

Tree stage
==========

Route-4's sign-off had 115 to 179 ps of transition at tap inputs and clock gate
pins. Its tree database showed the causes: trunk nets of 146 to 168 um below
the last trunk repeater, a bank1_map leaf buffer 95 um from its eight gates,
and nineteen ICGx8DC gates (5.5 fF each) on one BUFx24. The trunk now has a
repeater every 60 um, a pass after the tree builder puts repeaters on every
clock net that reaches further than 60 um, and the tree builder's clusters
hold ten sinks at most (commit 6353054). The pass placed 15 repeaters and left
five nets at 60 to 84 um, where a macro pushed the repeater out.

The extra trunk stages raised the insertion delay. After the tree builder the
region means lay between 649.3 and 782.6 ps (554.8 to 662.7 ps in route-4), and
the balance padded them to a leaf target of 801.2 ps with 1,421 delay buffers.

.. code-block:: text

   clk leaf arrivals after balancing (late, SS, placement parasitics)
     region        leaves   mean ps    min ps    max ps   skew ps
     bank0_map        179     791.3     739.0     813.3      74.2
     north_middle     515     799.5     777.7     837.0      59.3
     south_middle     255     790.8     769.9     832.0      62.2
   clk sinks: leaf means 739.0 to 837.0 ps, 1421 delay buffers

The scan chains were reordered by leaf driver for the first time (commit
ed4e4ce): hops between leaf drivers fell from 17,187 to 4,772, and the chain
wire grew from 37,895 to 59,069 um. The reorder left 272 nets over the
transition limit, which a repair after it now mends (commit 153b418, 733
buffers). The hold repair then started from 7,093 failing endpoints and a worst
of -59.2 ps, against 17,944 and -132.4 ps in route-4, but it again spent its cap
of 12,556 buffers. The input delay pass put one HB4xp67 on each of 557 inputs;
one buffer gained 93.5 ps of hold, so no input needed a second.

Two faults of the tree stage showed in its report:

* The last setup repair turned some input delay buffers into fast SLVT
  buffers, and the cache inputs again missed hold (-65.3 ps at
  ``cache_data[250]``).
* ``scan_in[0]`` misses setup by 54.2 ps into ``u_regs.age_tick[9]/SI``. The
  mode func SDC times ``scan_in`` on ``clk``, referenced to the mean ``clk``
  arrival, while chain 0 starts on ``apb_pclk`` flops, and the crossing's 1 ns
  bound then leaves only the budget above the 812 ps reference. The longer tree
  shrank that budget by about 140 ps against route-4. The shift mode already
  times ``scan_in[0]`` on ``apb_pclk``.

Global and detailed route
=========================

Global route had no overflow after four extra iterations. Its figures were
setup -67.2 ps (the ``scan_in[0]`` path only, TNS -107.0 ps) and hold -80.5 ps.
The router converged in six passes and 74 minutes at ten threads (35,390,
5,154, 3,892, 104, 11 and 0 violations), with a peak of 47.2 GB of the 48 GB.

ECO stage
=========

The flow's own extraction of the routed database gave setup -36.6 ps (TNS
-72.7 ps, the ``scan_in[0]`` path) and hold -73.8 ps. The ECO stage then
added 19 clock buffer twins (commit f0416c0), the worst sink before them at
134.4 ps, repaired 1,957 transition misses with 1,424 buffers and 1,101 resized
cells, and inserted 398 hold buffers against 584 failing endpoints. Its hold
repair stopped at -34.6 ps on ``u_intake.beat_data[179]/D`` and spun there for
over 1,000 iterations. It then left 7,093 nets for the router.

The router read guides for every net and rerouted the whole block, not only
the changed nets. Its first pass was clean up to 20 % of the block at 46.5 GB,
and then reported 1,608,724 violations, while memory reached the whole 48 GB
and 6 GB of swap. The stage was stopped at 50 % of that pass, 22 minutes in.
The cause was not found in the time left. The signed-off database of route-5
is therefore its routed database without the ECO, finished by the stock
fill, report and GDS steps in a separate work folder.

Sign-off run
============

The whole run took 38 minutes at eight jobs, in a separate checkout of commit
870d2c0 whose build folder held route-5's results. There the lock check had no
locked limits to compare, so ``signoff run --only lock`` was run in the main
checkout and passed. The lines are in ``runs/route5/signoff.txt``.

.. code-block:: text

   SIGNOFF FAIL pse (not signed off): 24 passed; failed: drc; open: slack,
   electrical

Hold misses on 91 endpoints at SS (578 in route-4), the worst -71.7 ps on the
cache inputs, and on 323 at FF_aged, the worst -53.6 ps. Setup misses on four
endpoints at SS: ``scan_in[0]`` by 47.4 ps, ``cache_valid`` into
``u_intake.cache_ready_reg`` by 38.8 ps and ``peer_in_header[23]`` by 8.4 ps,
both behind an input delay buffer placed without regard to setup room, and one
APB request register path by 8.2 ps. The port register skew of ``clk`` is 45.3
ps at SS against 50 ps, and the mean clock arrival rose from 598.7 to 720.8 ps.
Transitions miss on 1,496 pins at SS, the worst 222.3 ps at ``input189/A``
behind an input delay buffer at its pin, and 72 clock gate pins miss at FF, up
to 109.5 ps. The drc check found 2 markers of V1.S.2 in the sampled windows,
the class found on route-3.

===============  ==============================  ==============================
Check            route-4                         route-5
===============  ==============================  ==============================
Setup, SS        +3.7 ps                         -47.4 ps, 4 endpoints
Hold, SS         -82.9 ps, 578 endpoints         -71.7 ps, 91 endpoints
Hold, FF_aged    -69.7 ps, 1,087 endpoints       -53.6 ps, 323 endpoints
Port skew, clk   29.3 ps                         45.3 ps
Clock skew       73.7 ps                         88.2 ps
Clock latency    598.7 ps                        720.8 ps
Transitions, SS  1,367 pins, worst 178.6 ps      1,496 pins, worst 222.3 ps
DRC (sampled)    none beyond stock classes       2 markers of V1.S.2
IR drop          passes                          VDD 1.83 %, VSS 1.58 %
Power, TT        106.6 mW                        103.2 mW
Routed cells     130,670                         130,496
Hold buffers     12,572                          12,556
===============  ==============================  ==============================

Own checks
==========

Their lines are in ``runs/route5/own_checks.txt``. Scan shift passes through
all 32 chains after the reorder. Clock skew passes at every corner (88.2 ps at
SS, 59.9 ps at FF). Clock routing fails on 268 of 1,733 trunk nets. The SLVT
share is 2.18 %. The cell count by class is 22,651 scan flops, 57,970 logic
cells, 31,865 repair buffers, 12,556 hold buffers, 557 input delay buffers,
1,837 clock gates and clones and 2,224 tree cells.

The hand-off views were built from this database (``make handoff``, with the
view checks, which pass and fail on each bad case).

What the run showed
===================

The scan order and the input delays cut the hold misses at SS from 578 to 91
endpoints, and the clock repeaters removed the long clock nets. The longer
trunk, though, raised the clock latency by 122 ps, which costs the inputs hold
and the port registers skew. Three faults of the flow stand out for the next
pass: the first input delay pass ignores setup room, the last setup repair of
the tree stage undoes input delays, and the ECO stage's router reroutes the
whole block and fails. After the run, the timing of ``scan_in[0]`` in mode
func was corrected (commit 26fe403), and the first input pass now checks setup
room and the delay buffers are kept untouched (commit b21a49a). Neither has
run in a flow stage; the second was tried only on route-5's tree database.
The ECO router is unchanged.
