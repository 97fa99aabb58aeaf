=====================================================================
route-8: a shorter clock trunk for the cache input window
=====================================================================

Run route-8 took route-6's placement database (place-12, RTL of commit
4c4bd99, flow of commit 2157747 up to placement) through the tree, global
route, detailed route, ECO, filler and final stages of commit 8a71692 in a
clean checkout (``make route``, ``make final``, ``make signoff``), the tree and
global route at ten threads, detailed route at ten and the final stage at
eight. The placement database and its stamps were copied from route-6's build;
the inputs of the stages up to placement are the same in both commits.
Excerpts are in ``runs/route8/``.

Why the trunk changed
=====================

Route-6, route-7 and route-6e missed the cache input window from one side or
the other (`route-7 <route-7.rst>`_, section Reading). The cache inputs are timed
against a reference register at the mean clock arrival, and a path from a port
gets no common path pessimism removal, so the early reference arrival against
the late capture arrival costs a share of the whole insertion delay on each
side. Route-6e's sign-off report at SS shows 18 stages between the ``clk`` pin
and ``u_intake.beat_data[153]_reg`` (833.8 ps late), each trunk stage 35 to
65 ps with only 13 to 23 ps of transition against the 45 ps clock limit:

- the trunk from the pin had a repeater every 60 um, and the long-net pass two
  more where a trunk buffer had been legalised away from its place;
- the tree builder built the trunk from the last repeater to the twelve taps
  as one net, put six taps up to 208 um apart on each of its two second-level
  buffers, and the long-net pass then split those nets with up to three
  repeaters in a row.

Commit 6dc08a2 let nets of at most two sinks (three in commit 8a71692, if all
are buffer inputs) reach 100 um. On route-4's routed database read again with
its own parasitics at SS, a trunk net of 80.5 um had 27.6 ps of transition and
one of 168.2 um 74.5 ps (read with the flow's SPEF of that run and the SS
Liberty files by a scratch script that is not in the repository). Commit 8a71692 builds the trunk by hand from the
floorplan: a tier buffer at the middle of each tier's three taps, a branch
buffer over two neighbouring tiers, a hub over the branches, and a root buffer
at the pin with repeaters every 100 um to the hub, each at a free point outside
the macros' halos. The tree builder now builds only the region trees.

A first run of commit 6dc08a2 was stopped in its tree stage when its region
balance read a target of 706.7 ps; the latest region mean after the tree
builder was 819.1 ps in route-6. A trial of commit 8a71692's tree on the same
placement (scratch run, through the leaf balance only) read 631.1 ps, and
route-8 was started from it.

Tree and global route
=====================

.. code-block:: text

   cts_pre: trunk of 3 buffers from the clk pin to the hub at 87.6 188.3, 2 branches, 4 tiers
   cts: region balance pass 0, target 631.1 ps (route-6: 819.1 ps)
   clk sinks: leaf means 624.7 to 695.6 ps, 940 delay buffers (route-6: 798.2 to 874.1 ps, 1,545)
   cts: 572 input delay buffers on 547 ports (route-6: 550 on 550)
   tree stage:   setup +21.3 ps, hold  +3.5 ps (route-6: -17.6 and -14.1 ps)
   global route: setup +10.0 ps, TNS 0, hold -9.6 ps, no overflow
                 (route-6: -63.2 ps before its setup repair, then -12.7 ps and hold -81.1 ps)

Every region's mean arrival now lies within 11 ps of 649 ps at SS with
placement parasitics, against about 830 ps in route-6. Global route needed no
setup repair, so its repair did not touch the hold buffers, which in route-6
had cost 50 ps of hold. The worst hold paths at global route are
``cache_slot[10]`` (-9.6 ps) and ``apb_pwdata[5]`` (-5.2 ps). Global route had
1,758 pins over the transition limit with its parasitics (route-6: 1,568).

Trial route-8b: six-sink clusters and a repair margin
======================================================

Route-6e's sign-off had 106 clock gate CLK pins at 75 to 126 ps at SS, below
BUFx24 leaf buffers that drive ten ICGx8DC gates (5.5 fF each), and 398 flop QN
and SI pins up to 134 ps. Commit 869f9f0 set the tree builder's clusters to six
sinks and gave the repair after the scan reorder a 30 % transition and
capacitance margin. It ran beside route-8 at four threads and was stopped in
global route, when detailed routing of route-8 needed the memory. Its tree
stage had inserted 20,549 buffers in 9,476 nets in that repair (route-8: 843
in 314), its capped hold repair then placed 19 buffers, and it ended at setup
+1.3 ps and hold -20.9 ps. One leaf lay at 880.5 ps against a target of
657.1 ps. Commit 596fb02 reverted it (``runs/route8/trial_8b.txt``).

Detailed route and ECO
======================

Detailed routing took 80 minutes at ten threads (peak 46.3 GB) and ended with
0 violations. The ECO stage read setup -12.3 ps and hold -11.7 ps on the routed
wires (both corners of the flow), swapped 5 cells faster for setup, 33 slower
for hold and 1,589 faster for transitions, and ended at setup +8.5 ps and hold
-11.7 ps; 2,089 drivers still read over 65 ps in its second transition pass.
The wire digest was the same before the swaps and before the write (2,395,209
shapes). ``eco_select`` kept the ECO database (``runs/route8/eco.txt``).

Sign-off
========

``make signoff`` at commit 8a71692 (``runs/route8/signoff.txt``) gave SIGNOFF
OPEN with 25 checks passed and slack and electrical open; routing, drc, lvs,
clocks, corners, ir, rtl and gatesim pass.

.. code-block:: text

   worst slack (ps)   setup    hold
   SS                  +8.5   +16.7
   TT                +172.8   +13.5
   FF                +224.2    -0.7   2 endpoints: apb_pwdata[0] to u_regs.age_tick[0]
   FF_aged           +193.8   -11.0   15 endpoints, the others within 3.6 ps
   transitions over 75 ps: 1,165 pins at SS (worst 126.3 ps, u_tags._7286__clone_3/CLK),
                           179 at TT, 127 at FF and FF_aged (worst 118.0 ps)
   port skew of clk: 31.2 ps at SS (mean 570.6 ps), 23.2 at TT, 22.5 at FF, 22.8 at FF_aged
   IR drop: VDD 2.05 %, VSS 2.08 %; power 102.8 mW

Route-6e, with the longer trunk, had setup -9.0 ps at SS on 28 endpoints, hold
-11.9 ps at SS and -31.3 ps at FF_aged on 196, 97 of them on ``cache_data``.
Route-8 meets setup and hold on every ``cache_data`` input; at FF_aged two
``cache_slot`` bits miss hold by 1.6 and 1.3 ps. The ten worst FF_aged hold
paths in the report are ``apb_pwdata[0]`` into ``u_regs.age_tick[0]``
(-11.0 ps; -5.2 ps on ``apb_pwdata[5]`` at global route), four register paths
in ``u_regs``, one from ``u_intake`` into ``u_tags``, two into a bank 0 macro
and the two ``cache_slot`` bits, each of the others within 3.6 ps.

354 of the 1,165 transition misses at SS are CLK pins, 324 of them on clock
gates. Those read on the database hang on BUFx24 tree buffers driving 11 to 20
clock pins, 8 to 19 of them ICGx8DC gates of 5.5 fF each. Route-6e had 106
clock gate pins among its 1,132. The shorter trunk left 940 leaf delay buffers
(1,545 in route-6), so more gates hang on the tree buffers directly. 170 flop
QN and 167 SI pins follow.

Own checks
==========

Scan shift, four-state, command status, depth rate, mutant proofs, grade,
floorplan, SLVT share (3.52 %), clock skew and the hand-off views pass
(``runs/route8/own_checks.txt``). Clock skew at SS is 85.6 ps over every sink
(72.5 ps in route-6), the latest sink a bank 0 macro at 620.0 ps; the port
registers lie within 31.2 ps of the register mean. ``make signoff`` ends MAKE
SIGNOFF FAIL on two checks:

- clock-route: 252 of 1,254 trunk nets leave M6 and M7 beyond pin access
  (306 of 1,873 in route-6). 110 are nets under 3 um between abutting leaf
  delay buffers, 137 nets of the tree builder's buffers (45 with more than
  5 um off M6 and M7, the worst 60.1 um on M4 and 47.5 um on M5, and several
  leaf nets without M6 or M7 wire), and 5 trunk, tier, branch and repeater
  nets.
- cell-classes: the seven new trunk buffers (``clktier_*``, ``clkbranch_*``,
  ``clkhub``) fell in no class. Commit 62d44b8 names them; ``make
  cell-classes`` on route-8's database then passes with 130,248 cells in 17
  classes (22,651 scan flops, 57,969 logic, 31,786 repair buffers, 851 port
  buffers, 12,799 hold buffers, 572 input delay buffers, 1,851 clock gates and
  clones, 1,755 tree cells). ``make signoff`` was not run again.

Open
====

- Hold at FF and FF_aged on the APB write data and a few register paths: the
  ECO stage cannot add a delay buffer.
- Transitions at clock gate CLK pins: clusters of six sinks without the repair
  margin of route-8b were not tried.
- Clock routing on M6 and M7 (above); the router's reasons for the leaf nets on
  M4 and M5 were not read.
- The layout picture is ``runs/route8/layout.png``.

Trial route-8h: delay buffers routed on the routed database
============================================================

A scratch script, not part of the flow, tested whether the router now keeps an
ECO local, since the extraction no longer runs in the session that routes (see
`route-6e <route-6e.rst>`_). It read route-8's ECO database
(``5_2_route.odb``) with the ECO stage's SPEF, put a BUFx2 in front of each of
15 D pins with a hold slack under 5 ps and a setup slack over 80 ps at its pin
(``u_regs.age_tick[0]`` and ``[5]``, cache intake and peer receive registers),
placed the new cells with every other cell locked, removed the wires of the
nets whose loads had moved, and ran ``global_route -start_incremental`` /
``-end_incremental`` and ``detailed_route`` at ten threads.

The edits took 88 s. The router repeated pin access for the whole block and,
two minutes into its first iteration (42.1 GB), stopped with DRT-1231: the SE
pin of ``u_regs.rebuild_parity[121]_reg``, whose net the script had not
touched, had no access point. Its first iteration had reported 10 % and 20 %
of its work done, with 0 violations and as much memory as the full routing of
route-8; whether it was rerouting untouched nets was not read.

A second trial removed the wires of that SE pin's net (9 pins) before
routing, as the closing notes of the sign-off tool advise for DRT-1231. Its
first iteration reached 50 % (62 violations at 30 %) and stopped again with
DRT-1231 on the SE pin of ``u_bank0.rebuild_parity[195]_reg``, another
untouched net (8 pins), whose wires it then removed before routing again.
That attempt ran all its iterations: 181, 161, 161, 65, 62, 62 and 62
violations, about 11 minutes for each of the first two at 46 GB (peak
47.7 GB of 47), and both attempts together took 2,985 s. The database then held
2,395,354 wire shapes against 2,395,209 before the edits, so the router changed
the wires locally and did not route the block again; but 62 violations were
left, and the trial's timing was not read. A router ECO on this block thus
costs about an hour and the whole memory for a few buffers, and it has not yet
ended clean. The script is not in the repository; the record above is all that
it left.
