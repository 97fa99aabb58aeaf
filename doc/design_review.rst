==========================
Fillmore-PSE design review
==========================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed against the requirements before design work began, and the
changed plan was reviewed a second time. The table below keeps each failing case
that the two reviews showed, its severity, the fix now in the Fillmore-PSE
specification or the reason for none, and the test or run that covers it. Rows R1
to R12 come from the review of the plan and rows S1 to S6 from the second review
of the plan.

Rows P1 to P6 come from a review of the purge flush, the RTL change by which
PURGE_MEMBER(E) also waits for or clears the messages and stores for engine E.
That review was made by reading the change in ``pse_member``, ``pse_peer_rx``,
``pse_peer_tx`` and ``pse`` and by bench runs. The errors run passes with the
change and fails on the RTL before it. The failing cases of P1 and P3 were first
shown by probe tests in a copy of the testbench and are now the errors run's
member_reset_intake case, and the other rows rest on reading alone. No
synthesis, timing, scan or four-state run of the changed RTL was made for this
review.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Each beat of a delta took a credit while a queue entry held a whole
       message. At depth 4 with an 8-cycle credit loop only one line every 4
       cycles flowed, and every two-beat rebuild response lost a credit for good.
     - serious
     - One credit stands for one message of one or two beats, and a delta is one
       two-beat message on consecutive cycles.
     - workload, credits
   * - R2
     - With DELTA_LO and DELTA_HI as separate messages, four members could each
       land a first half in a depth-4 queue, which then held four halves that
       could never dispatch.
     - serious
     - As R1. The beats of one message are consecutive, so a queue entry always
       holds a whole message.
     - credits, protocol model
   * - R3
     - A second line of a new slot was looked up before the first line's join
       answer had written the map, so the slot joined two stripes. A new write
       after a leave went to the old stripe.
     - serious
     - The intake keeps the slots with a join or leave in flight. Their lines wait
       in a side buffer and are looked up again after the map write, while lines
       of other slots pass.
     - joins, protocol model
   * - R4
     - The sizing rule could pick depth 2 or 3 to come nearest to 50,000 cells,
       where the peer rate is 4.0 or 2.67 cycles per line against a goal of 2.0.
     - serious
     - The depth is chosen within 4 to 6 only, from a placed-cell estimate with
       scan, hold buffers and the clock tree. Otherwise the planned size is
       corrected.
     - cell count report in runs/, workload at depth 3
   * - R5
     - Reads on a fixed clock phase delayed half of the uncontended deltas by one
       cycle, giving 10 cycles to the acknowledgment with no margin.
     - minor
     - An idle bank starts in any cycle, and a read never falls on the edge of an
       earlier write. The latency is 9 cycles.
     - latency
   * - R6
     - The hub pulsed its first credits on the raw release of ``rst_n`` while the
       engine's counter was still in synchronized reset, so up to three credits
       were lost until the next reset.
     - serious
     - The engine counts no credit before its own reset is released and
       advertises its entries after the memory sweep. The hub returns its credits
       only after that first pulse.
     - reset_main, reset_both
   * - R7
     - A holder's main reset zeroed its parity and membership while the members'
       maps still named it. Their next deltas were applied to zero parity and
       acknowledged as good.
     - serious
     - A live bit for each stripe, error acknowledgments for deltas to stripes
       that are not live, and the FAIL_HOLDER command. The hub holds the reset
       engine's port down until every other controller has run it.
     - reset_main, errors
   * - R8
     - A holder could not report a failed delta. Timed-out tags were never freed
       and after 32 of them the intake stopped. A late acknowledgment after a
       reset could match a reused tag.
     - serious
     - Error acknowledgment in a NONE message with an error flag. A tag waits
       until its acknowledgment or FAIL_HOLDER (see S5). No acknowledgment
       from before a main reset arrives, because the hub holds the engine's
       port down until the recovery has ended.
     - errors, ecc, reset_main
   * - R9
     - In an array of four or fewer controllers every holder could answer full,
       and the rotation retried forever while leave lines behind it could never
       free a position.
     - serious
     - After one whole round of full answers the line completes with an error and
       later lines pass.
     - joins
   * - R10
     - The 12 um pair channels had to hold about 863 um2 of bank logic per pair,
       86% of the channel and more than its rows.
     - serious
     - Channels sized from a per-bit count, about 20 um for each pair, the check
       macro facing the map channel, core about 164 um x 328 um. Channel density
       is checked at the floorplan.
     - floorplan and first placement records in runs/
   * - R11
     - The 45 ps clock limit was held only at register clock pins at the typical
       corner, and nothing failed if the SDC lacked the 1.07 aging factor.
     - minor
     - The grade script puts both transition limits in the SDC. Sign-off holds
       every pin to 75 ps at each corner, and the 45 ps clock limit at register
       clock pins at TT only, so a project check compares every clock network
       pin with 45 ps at every corner. A project check fails when the SDC at SS
       or FF_aged lacks the aging factor or the clock limit.
     - the grade check in CI, seen to fail once on an SDC without the factor;
       the clock transition check, seen to fail on a weak leaf buffer
   * - R12
     - The cell ceiling of 100,000 lets the size check pass 150,000 synthesized
       cells.
     - minor
     - No change. The ceiling applies to the synthesized netlist, whose count
       moves by half with synthesis settings alone. The placed count is held to
       about 50,000 by the sizing rule of R4 and reported.
     - cell count report in runs/
   * - S1
     - Two engines share the hub's queues and credits. When each engine's peer
       in queue held requests whose responses needed room in its full peer out
       queue, neither queue drained and both engines stopped.
     - serious
     - Responses are built from reserved stores (join responses, drop notices,
       rebuild response, acknowledgment bitmaps), peer in never waits for peer
       out, and each member has at most one join in flight.
     - credits, protocol model with two nodes that are both member and holder
   * - S2
     - After a holder failed, idle dirty slots joined a new stripe with only
       their latest change, so the new parity did not cover their data.
     - serious
     - The failed-holder sweep marks their map entries lost. Deltas of a lost
       slot fail until CLEAR_LOST, and the first delta after a join is the full
       line because old data counts as zero.
     - errors
   * - S3
     - A reset engine's old lines stayed in the stripes of other holders, whose
       parity then covered data that no longer existed.
     - serious
     - The PURGE_MEMBER command clears every stripe that lists the member and
       sends dropped notices to the other members, whose map entries become
       lost.
     - errors
   * - S4
     - A word with a double error was written back with newly computed check
       bits, so the error was hidden from every later read.
     - serious
     - Write-back and forwarding are suppressed for that operation. A rebuild
       reports the error in RBLD_MEMBER bits 112 and 113.
     - ecc
   * - S5
     - ``cache_ack_error`` after the age limit did not tell the cache whether the
       delta had been applied, since the acknowledgment could still arrive.
     - serious
     - The age limit only raises an interrupt. A line completes only on its
       acknowledgment or FAIL_HOLDER, and firmware cannot release a tag, so an
       error always means that the delta is not in the parity.
     - errors
   * - S6
     - The bank start rule let a bank settle into one update every three cycles,
       below the peer rate.
     - serious
     - With an operation pending, a bank starts only an even number of cycles
       after its previous start.
     - workload, latency, bank pipeline model
   * - P1
     - The hub keeps this engine's credits while engine E resets, so the peer out
       queue is full of messages to other nodes. A DELTA or JOIN_REQ to E that the
       intake decided before FAIL_HOLDER(E) waits in the intake's two-entry output
       stage, which the purge does not look at. PURGE_MEMBER(E) ends, the hub
       releases E's port and the message reaches the restarted E. A DELTA can then
       be applied to a stripe that E has given to new members, and a JOIN_REQ gives
       E a position for a slot that this engine has already given up. In the probe
       the hub kept the credits for about 6,800 cycles, the purge ended in cycle
       9779 and the DELTA to member 2 was on ``peer_out`` in cycle 9791 (the
       JOIN_REQ in cycle 9620 in the second probe). The RTL before the change fails
       the same way.
     - serious
     - The drain step of PURGE_MEMBER(E) also waits while the intake's output
       stage holds a message to E. Each entry keeps a registered match with a
       registered copy of E, and the drain waits on it as on the peer out queue.
     - errors (member_reset_intake, fails on the RTL before the fix)
   * - P2
     - Messages from E that are already in this engine's peer in queue at E's reset
       are neither dropped nor waited for. A DELTA, JOIN_REQ or RBLD_REQ of E
       dispatched after the purge would be applied to a stripe with new members,
       start a join with E's old tag and slot, or send a rebuild response to the
       restarted E. Only a time bound prevents it, because the queue drains in a few
       cycles per entry while the FAIL_HOLDER sweep and the 256-row purge scan come
       first. An RBLD_REQ of E that reaches the queue head during the purge is still
       stored, since the new mask covers only the requests already pending, and a
       rebuild started in the last three cycles of the drain is not yet seen by
       ``purge_waiting``.
     - minor
     - None yet. The bound must either become structural (the purge waits until no
       peer in entry comes from E, or such entries are dropped as the stored rebuild
       requests are) or be stated with its figures in the specification.
     - open
   * - P3
     - PURGE_MEMBER(E) of an engine whose port the hub does not hold down now loses
       E's traffic. A JOIN_REQ of E during the purge is refused as a protocol error
       and never answered, a join of E that is running ends without its answer, and
       the acknowledgments for E are cleared in every cycle of the purge, including
       those of deltas that were applied. In the probe PURGE_MEMBER(1) ran with
       member 1 live and a JOIN_REQ from member 1 during the purge was still
       unanswered after the purge ended, while the same probe passes on the RTL
       before the change. The outcome in the Fillmore-PSE interface for a delta and
       a purge of one of the stripe's members (applied and acknowledged) no longer
       holds for a delta of E itself.
     - minor
     - The Fillmore-PSE interface states that PURGE_MEMBER(E) is issued only
       while the hub holds E's port down and after FAIL_HOLDER(E) has ended,
       and what E sees otherwise.
     - errors (member_reset_intake, JOIN_REQ of E during its purge only)
   * - P4
     - The purge now ends only after E's messages have left through the hub, and the
       hub releases E's port only after every purge has ended. A hub that kept the
       messages for a port that it holds down, instead of discarding them and
       returning their credits, would leave the purge and the release waiting on
       each other. The specification's decision states the discard, but the credit
       rules of the Fillmore-PSE interface do not state it or the return of the
       credit, and they still let the hub release the port once E is declared
       failed.
     - minor
     - The interface's credit rules and its recovery table now state that the hub
       discards a message for a port that it holds down, returns its credit, and
       releases the port only after every PURGE_MEMBER(E) has ended. The engine
       itself cannot end the purge if a hub breaks that rule.
     - errors (hub that discards and returns credits only), otherwise open
   * - P5
     - A JOIN_REQ of E that was accepted before the purge, or that starts in the
       cycle in which the purge begins, runs to its end. It writes a position for E
       and sets the stripe live, and the purge scan then removes the stripe and
       sends dropped notices to its other members. Those members lose slots that E
       had never shared with them, and their lines fail until CLEAR_LOST.
     - minor
     - None yet. A join of E that has not yet written its position can be ended
       without a write when the purge begins.
     - open
   * - P6
     - New logic sits on paths of a design with almost no placed setup margin, and
       it has not been timed. ``entry_valid`` of the peer out queue, which drives
       the queue room, the source grant and ``local_ready``, gains two loads. Each
       entry's node register gains an 8-to-1 select, an AND is added ahead of both
       round-robin picks of the rebuild request store, and ``join_accept_node`` and
       ``join_notice`` gain a term. ``purge_hot`` and ``purge_waiting`` each cross
       between the south tier and the port band from flop to flop.
     - minor
     - None yet. The changed RTL must be synthesized and placed, and the worst paths
       through the queue room, ``local_ready`` and the rebuild pick compared with
       run route-3.
     - open
