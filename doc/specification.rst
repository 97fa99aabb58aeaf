==========================
Fillmore-PSE specification
==========================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 1
   :local:

Design
======

Fillmore-PSE is the parity stripe engine of one cache half in a storage array
controller. An array has up to eight controllers, numbered 0 to 7, and each
controller carries two engines, one for each cache half. The engines that serve
the same cache half reach each other through a fabric hub. Dirty cache lines are
not mirrored. Each dirty line is instead a member of an XOR stripe with up to six
lines from other controllers, and an eighth controller, the holder, keeps the
stripe's 512-bit parity.

Every engine is a member and a holder at once. As a member it takes the cache's
deltas and sends each one to the holder of its stripe. As a holder it applies the
deltas that arrive from peers to its parity store and acknowledges them. A holder
is never a member of its own stripes, so local deltas always leave through the
peer port and only peer deltas reach the parity store.

The block is one flat level, ``pse``, with about 113,000 placed cells and 13 SRAM
macros. It runs at 1.0 GHz at the SS corner (0.63 V, 100 C, aged) for a ten-year
continuous-duty grade on ASAP7. Ports, message formats and registers are given in
the Fillmore-PSE interface.

Normal operation
----------------

The cache presents each write as a delta (old data XOR new data) of one 64-byte
line in two 256-bit beats, both with the line's 11-bit slot. The intake holds the
line while the local map is read. When the slot's entry is valid, the engine
allocates one of its 32 tags and sends a DELTA message with the stripe number and
tag to the holder that the entry names. The holder reads the stripe's parity word,
corrects it, XORs the delta into it, re-encodes it and writes it back. It then
returns the tag in the header of its next outgoing beat. The member's tag table
matches the acknowledgment and reports the line once on the completion port.

The first line of a slot that has no map entry starts a join. The engine sends
JOIN_REQ to the next holder in the rotation that the register file sets, and that
holder allocates a position for the controller in one of its stripes and answers
with JOIN_RSP. The map entry is written from the answer, and the line then goes
to the holder as above. A line marked with ``cache_leave`` is the final delta of a
slot that is being cleaned. Its acknowledgment also means that the holder has
removed the slot from the stripe, and the member then clears the map entry.

Firmware reads a stripe for rebuild through the register file. The holder returns
the corrected parity and the membership entry, which lists the slot of each member
controller and the stripe's generation count.

Main figures
------------

The figures that define the engine are listed below.

===================================  ============================================
Item                                 Value
===================================  ============================================
Main clock ``clk``                   1.0 GHz
APB clock ``apb_pclk``               100 MHz, asynchronous to ``clk``
Local delta rate                     one line every 2 cycles (32 GB/s)
Peer update rate                     one line every 2 cycles (32 GB/s)
Acknowledgment latency               10 cycles, limit 10
Stripes per holder                   512, in two banks
Slots per engine                     2048
Tags per engine                      32
``PEER_QUEUE_DEPTH``                 4, legal from 2 to 6
SRAM macros                          13
Placed cells                         112,802 at RTL freeze (run place-4)
===================================  ============================================

Units
=====

The RTL has one module per file. The units are listed below, the hardest first.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``pse_bank`` (two)
     - parity update pipeline, same-stripe forwarding, memory sweep
   * - ``pse_secded_enc72``
     - Hsiao (72,64) check-bit encoder
   * - ``pse_secded_dec72``
     - Hsiao (72,64) decoder with single-error correction
   * - ``pse_secded_enc39``
     - Hsiao (39,32) check-bit encoder
   * - ``pse_secded_dec39``
     - Hsiao (39,32) decoder with single-error correction
   * - ``pse_peer_rx``
     - input registers, peer in queue, credit return, message decode, rebuild
       request store, dispatch to banks and membership
   * - ``pse_peer_tx``
     - peer out queue, arbiter, acknowledgment stores, join response and drop
       notice stores, rebuild response buffer, header build, credit count,
       output registers
   * - ``pse_intake``
     - cache handshake, line FIFO, side buffer, join and leave control
   * - ``pse_map``
     - map lookup and writes, failed-holder sweep, memory sweep
   * - ``pse_tags``
     - 32 tags, acknowledgment matching, completion port, age limit
   * - ``pse_member``
     - stripe allocation for joins, member removal on leave, rebuild snapshot,
       purge, live bits
   * - ``pse_regs``
     - APB4 slave, configuration copy, commands, counters, interrupts, error
       injection, rebuild buffer
   * - ``pse_cdc_handshake``
     - qualified transfer between ``apb_pclk`` and ``clk``
   * - ``pse_sram_2048x39``
     - map macro wrapper with error injection
   * - ``pse_sram_256x128``
     - data and membership macro wrapper with error injection
   * - ``pse_sram_256x64``
     - check macro wrapper with error injection
   * - ``pse_clock_gate``
     - ICG cell wrapper
   * - ``pse_sync``
     - two-stage synchronizer
   * - ``pse_reset_sync``
     - reset synchronizer with asynchronous assertion

Parity update pipeline
======================

Each bank holds 256 stripes. Its four 256x128 data macros and one 256x64 check
macro are single-port and are read and written together as one 576-bit word. The
bank is chosen by stripe bit 0 and the row by stripe bits 8 to 1. The parity word
is eight 64-bit words, each protected by its own (72,64) code.

Cycle table
-----------

The table below follows one uncontended delta. Cycle 0 is the cycle in which
DELTA_HI is on the ``peer_in`` pins. peer_rx dispatches the operation in cycle 2,
and the bank registers the start and starts the operation in cycle 3.

=====  =====  ===============================================================
Cycle  Stage  Action
=====  =====  ===============================================================
0      pin    DELTA_HI on ``peer_in``
1      RX     beat registered, queue entry complete, acknowledgments in the
              header passed to the tag table
2      DS     dispatch decided in peer_rx, queue entry freed
3      IS     start registered in the bank, row address and enables to its five
              macros, delta registered in peer_rx from the started entry
4      RD     576-bit word out of the macros, eight syndromes computed, word and
              syndromes registered, delta registered into the bank
5      CR     correction and double-error flag for each 72-bit word, forward
              select computed from registered stripe numbers and valid bits,
              corrected word registered
6      FX     forward select and XOR with the delta (one AO222 and XOR per bit),
              result registered in ``fx_q``
7      EN     64 check bits encoded over ``fx_q``, 576-bit write word registered
8      WR     write word on the macro pins and written at the end of the cycle,
              ``hold_q`` loaded with the written word, acknowledgment bit set
9      AK     acknowledgment chosen and built into the next ``peer_out`` header
10     pin    header with ``ack_valid`` on ``peer_out``
=====  =====  ===============================================================

An operation started in cycle s therefore reads its row at the end of s and
writes it at the end of s + 5. The start register (DS to IS) keeps the path from
the queue head across the die off the macro pins. Because peer_rx
applies the start rule below to its own dispatches of the last five cycles, the
bank's copy of the rule never refuses a registered start. The membership unit's
answer to a leave check is registered once in each bank for the same reason.

Start rule
----------

A bank starts at most one operation per cycle. It may start in any cycle when no
earlier operation of the bank is still before or in its WR cycle. Otherwise it
starts only an even number of cycles after its previous start. Every pending
operation then started an even number of cycles before the new one, so reads
fall at even offsets and writes at odd offsets, and a read never falls on the
clock edge of an earlier operation's write. An idle bank never waits for a clock
phase, so an uncontended delta is always dispatched in cycle 2 and started in
cycle 3.

With an operation pending, a bank takes a new one every two cycles, which is the
full peer rate. A head-of-queue operation that arrives in an odd cycle waits one
cycle, and the queue absorbs that cycle. The peer in queue dispatches at most one
message per cycle, so the two banks never start in the same cycle.

Forwarding rule
---------------

Under the start rule, the operations still pending when an operation starts in
cycle s are those started in s - 2 (called P) and s - 4 (called Q). The operation
reads its row before either has written it, so it takes the newer value from the
pipeline. At its FX cycle (s + 3), P's result is still in ``fx_q`` because no
other operation passed through FX in s + 2, and Q's written word is in
``hold_q`` because Q wrote at the end of s + 1. The select is computed in CR
from the registered stripe numbers and valid bits as follows.

=============================================================  ======================
Condition in CR                                                FX base
=============================================================  ======================
CLEAR operation                                                zero
P exists, same stripe, P not suppressed                        ``fx_q``
otherwise, ``hold_q`` valid and same stripe                    ``hold_q``
otherwise                                                      corrected memory word
=============================================================  ======================

The youngest matching source wins because it already contains every older
result. ``hold_q`` always holds the last word that was actually written, so it is
also correct when the matching operation is older than Q. A suppressed operation
(section `Double errors and leave abort`_) is never a forward source. P's leave
result arrives in P's EN cycle, which is the CR cycle of the next operation, so
the select takes that input in the same cycle.

Operation kinds
---------------

The bank runs three kinds of operation, listed below.

==========  ==================================================================
Kind        Result written back
==========  ==================================================================
DELTA       base XOR delta, acknowledged in the WR cycle
REBUILD     base with a zero delta, also sent to the rebuild response in the
            WR cycle together with its double-error flag
CLEAR       zero, used when a join allocates a stripe that is not live
==========  ==================================================================

A rebuild is dispatched only when the bank and the membership unit are idle and
the rebuild response buffer is free. An RBLD_REQ waits in the rebuild request
store while the rebuild response buffer is busy, and deltas dispatched meanwhile
are in its snapshot. Once the buffer is free, a pending rebuild goes ahead of the
next delta. Its parity and its membership snapshot therefore include every delta
dispatched before it and none after it, and the corrected word is written back.

Double errors and leave abort
-----------------------------

Single-bit errors are corrected and the corrected word is written back. When the
memory word is used (no forward) and any of its 72-bit words has a double error,
the operation is suppressed. It writes nothing, it is not a forward source, a
DELTA gets an error acknowledgment and a REBUILD reports the error in its
response. A later operation on the same stripe reads the same word and is
suppressed in turn, so a stripe with an uncorrectable word is never written with
valid check bits until a CLEAR operation replaces it.

A leave also needs the membership unit, which reports in the operation's EN
cycle (dispatch + 4) whether the leaving member was listed. When it was not, the
bank operation is suppressed in the same way and the acknowledgment is an error.
A leave whose parity word has a double error still removes the member from the
membership entry (generation + 1, live bit cleared with the last member), and
its acknowledgment is an error.

Memories
========

The 13 macros are the kit's fakeram views, each behind a project wrapper with
error injection. Their use is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - map
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - one entry per slot
   * - bank0 and bank1, data0 to data3
     - ``fakeram_256x128``
     - 16.72 x 84
     - parity bits 128k + 127 to 128k of the bank's stripes
   * - bank0 and bank1, check
     - ``fakeram_256x64``
     - 16.72 x 42
     - eight check bytes per row
   * - member0, member1
     - ``fakeram_256x128``
     - 16.72 x 84
     - membership entries, macro chosen by stripe bit 0

The kit's behavioural fakeram models OR the write data into the array, so
simulation uses the project's own models of the three macros.

A macro's chip enable is high only in a cycle in which the macro is read or
written for a lookup, an operation, a scan or a sweep. While no line, message,
command or sweep is in progress, every chip enable stays low, so an idle engine
draws no macro access power. The testbench holds the engine to this rule for 20
cycles after the memory sweep of every run and after the workload.

Parity banks
------------

Data macro k of a bank holds parity bits 128k + 127 to 128k of each stripe. Check
byte i of the check macro (bits 8i + 7 to 8i) holds the (72,64) check bits of
parity word i, which is parity bits 64i + 63 to 64i.

Map entry
---------

The map entry of each slot has the layout below, protected by a (39,32) code.

========  ==============  =====================================================
Bits      Field           Meaning
========  ==============  =====================================================
0         valid           the slot is in a stripe
3:1       holder          node that holds the stripe
12:4      stripe          stripe number at the holder
28:13     generation      generation from the JOIN_RSP
29        lost            the slot's stripe was lost, deltas fail
31:30     zero
38:32     check           Hsiao (39,32) check bits over bits 31:0
========  ==============  =====================================================

Membership entry
----------------

The membership entry of each stripe has the layout below. Controller k is 0 to
7, and the holder's own position is never used.

==============  =================  ==============================================
Bits            Field              Meaning
==============  =================  ==============================================
12k + 11        valid              controller k is a member
12k + 10:12k    slot               controller k's slot
111:96          generation         incremented by every join and leave
119:112         check A            (72,64) check bits over bits 63:0
127:120         check B            (72,64) check bits over bits 111:64, zero
                                   extended to 64 bits
==============  =================  ==============================================

Each stripe also has a live bit in a flop (512 in all). It is set by a join and
cleared by reset, by the leave of the last member and by a purge. A delta to a
stripe that is not live gets an error acknowledgment and starts no bank
operation.

Check-bit codes
---------------

Every code is a Hsiao code in which all-zero data has all-zero check bits. The
decoder outcome depends on the syndrome (stored check bits XOR the check bits of
the stored data) as follows.

===========================================  ==================================
Syndrome                                     Outcome
===========================================  ==================================
zero                                         no error
equal to the column of a data bit            that bit is flipped, single error
equal to the column of a check bit           data unchanged, single error
any other nonzero value                      double error, data unchanged
===========================================  ==================================

Memory sweep
------------

After ``rst_n`` every memory is swept to zero with valid check bits, which takes
2,048 cycles for the map and 256 cycles for the banks and the membership
macros. The engine is ready (``main_ready``) when every sweep has ended.

Member side
===========

The intake takes a line in two beats, holds up to three lines in its line FIFO
during the lookup and starts one map lookup every two cycles. The other map
cycles serve map writes and sweeps. A lookup result leads to one of the actions
below.

===================================  ================================================
Lookup result                        Action
===================================  ================================================
valid, not lost                      allocate a tag (stall while none is free), send
                                     DELTA with stripe, tag and leave flag
lost, or uncorrectable entry         complete the line at once with
                                     ``cache_ack_error``, no tag, no message
valid, holder declared failed        as lost
a leave line, not valid              complete the line at once with
                                     ``cache_ack_error``, no tag, no message
not valid, no join in flight         allocate a tag for the join, send JOIN_REQ to
                                     the next holder in the rotation, park the line
not valid, a join in flight          park the line
slot has a join or leave in flight   park the line
===================================  ================================================

Parked lines wait in a side buffer of two lines and are looked up again once the
map has been written for their slot. Lines of other slots pass them, and the
intake stalls only when a line must park and the side buffer is full. The FIFO
and the side buffer share four line buffers.

A DELTA or JOIN_REQ leaves the intake through a load register and an output
stage of two entries, and ``pse_peer_tx`` takes it from the registers of the
entry that is read next. A message is decided, and its tag allocated, in any
cycle in which the output stage will still have an entry free when the message
reaches it, which keeps the ready of ``pse_peer_tx`` off the line decision and
the tag allocation.

Line pipeline
-------------

The table below follows the first line of a joined slot without contention.
Cycle 0 is the cycle in which its first beat is taken on the cache pins.

=====  ==============================================================
Cycle  Action
=====  ==============================================================
0      first beat taken, ``cache_ready`` for the next beat computed
       with this line counted
1      first beat in the entry register, line buffer allocated, lookup
       request registered
2      second beat in the entry register, lookup on the map port
3      map read
4      entry registered in the map, line decision, tag handed out
5      message and tag in the load register, tag written into the table
6      message in the output stage, ``local_valid`` to ``pse_peer_tx``
8      DELTA_LO on ``peer_out``
=====  ==============================================================

``cache_ready`` is computed one cycle ahead without knowing the next decision,
so a first beat is taken only when the FIFO will have a position and a line
buffer free for it after the line still in the entry register. With three FIFO
positions this keeps one line every two cycles. A line that completes without a
tag (lost slot, uncorrectable entry, failed holder) waits one cycle in the tag
table's direct register and is on ``cache_ack_valid`` in cycle 6.

Joins
-----

At most one join is in flight per engine. The rotation visits the holders set in
HOLDERS, skipping the engine's own node and failed holders. The holder keeps one
join request store per node and one allocation pointer per node, and it scans
its membership table from that pointer for a stripe in which the node's position
is free. When it finds one it writes the position as valid with the slot,
increments the generation and sets the live bit. If the stripe was not live it
first has the bank clear its parity with a CLEAR operation and waits until that
operation is dispatched. It then posts JOIN_RSP (joined) with stripe, tag,
generation and slot. A full table answers JOIN_RSP (full).

The member writes its map entry from a joined answer, frees the join's tag and
looks up its parked lines again. A full answer sends the join to the next holder.
After one whole round of full answers, the parked lines of that slot complete
with ``cache_ack_error`` and the next line of the slot starts a new round. A
holder that is declared failed or leaves HOLDERS while a round runs drops out of
it. A round with no eligible holder ends at once in the same way, with no
message.

Leaves
------

A leave is a DELTA with the leave flag. The slot counts as in flight from the
leave's lookup until its acknowledgment. At the holder the membership unit runs a
fixed four-cycle read, correct, clear, re-encode and write on the stripe's entry
in step with the bank operation. It clears the member's position, increments the
generation and clears the live bit when no position remains. On a good
acknowledgment the member clears its map entry. After an error acknowledgment
the slot is marked lost.

Tag table
---------

A tag is free, waiting (holder, slot, leave flag, join flag) or done (status),
and a done tag waits for the completion port. An acknowledgment from holder H for
tag T completes T when T is waiting on H, and is otherwise a protocol error. The
completion port takes one completion per cycle and has no back-pressure, so
completions wait in the table. Completions leave in any order, also for lines
of one slot. Join tags never complete on the port.

An acknowledgment is registered as it enters the tag table, so a line whose
acknowledgment is in the header of a ``peer_in`` beat in cycle a is on
``cache_ack_valid`` in cycle a + 4 when the port is free. A tag handed out in
cycle t is written into the table in cycle t + 1 and is neither free nor waiting
during that cycle. If its holder is declared failed by then, the tag completes
with ``cache_ack_error`` at once, as a waiting tag of that holder does.

Credit loop and peer rate
=========================

One credit stands for one queue entry, which holds one whole message of one or
two beats. A two-beat delta with its first beat on the pins in cycle c - 1 and
its last beat in cycle c is registered in c + 1, reaches the queue head and is
dispatched in c + 2, which frees its entry at the end of c + 2, and
``peer_in_credit`` is high in c + 3. The engine's part of the loop is therefore
four cycles from the first beat. The testbench hub starts the next message on
the freed entry no earlier than four cycles after the cycle in which it sees the
credit, so with that hub an entry goes round in 8 cycles from first beat to first
beat.

An entry carries one line per round trip R, so D entries carry D / R lines per
cycle, except at R = 2D + 1, which gives D / (R + 1) because the start rule's
one-cycle wait then falls in every round. The port itself caps the rate at one
line every two cycles. The table below gives the peer rate for each legal depth
with R = 8, and the longest round trip at which the depth still keeps the full
rate (2D cycles).

=====  ================  ===============  ==================================
Depth  Lines per cycle   Cycles per line  Longest round trip at full rate
=====  ================  ===============  ==================================
2      0.25              4.0              not reached
3      0.375             2.67             not reached
4      0.5               2.0              8
5      0.5 (cap)         2.0              10
6      0.5 (cap)         2.0              12
=====  ================  ===============  ==================================

Depths 2 and 3 miss the 2.0 cycles per line goal, so the depth is chosen within
4 to 6. The cells are counted at the first synthesis and estimated as placed
(scan flops, about five hold buffers on each of the 1,580 macro inputs, tree and
repair buffers), and the depth is set within 4 to 6 to come nearest to 50,000
placed cells. If the count at depth 4 is already above 50,000, the planned size
is corrected and the depth stays at 4. The depth-3 figure is checked by a
simulation at that depth. The cell counts and the chosen depth are in the run
records.

A beat that never takes an entry (a NONE message, a stray DELTA_HI, or a first
beat lost to a missing second) also returns its credit. A NONE message or a stray
DELTA_HI on the pins in cycle c returns it in c + 3, the same cycle as an entry
freed at the head, and a first beat in cycle c that loses its second returns it
in c + 4. These credits are counted from a register behind the input decode, so
that the decode stays off the credit register.

The engine counts hub credits for ``peer_out`` in a 4-bit counter that starts at
0 and saturates at 15. A message leaves only while the counter is above zero.

Acknowledgment latency and throughput
=====================================

Without contention the acknowledgment of a delta leaves ten cycles after its
DELTA_HI (section `Cycle table`_), which is the limit. This holds for deltas
that arrive in either clock phase and for both banks, because an idle bank starts
in any cycle. A normal acknowledgment rides in the header of any outgoing beat,
and when no message is waiting the engine sends a NONE message that carries it
(one credit).

The peer stream needs one bank operation every two cycles, which one bank alone
sustains under the start rule. The local stream needs one map lookup every two
cycles. Acknowledgments ride in the beats of other messages and need no beats of
their own while local deltas flow.

Under load, acknowledgments wait in two stores in peer_tx, one for normal and one
for error acknowledgments, each with one bit for every member and tag. Each store
offers one acknowledgment and keeps offering it until a beat takes it. The next
offer is picked round robin, first over the members after the member last picked
and then over that member's tags after the tag last picked for it.

Every outgoing beat other than an error NONE takes the current normal offer.
While normal acknowledgments of M members wait, each one leaves after at most 32M
other normal acknowledgments, counted from the cycle in which it is queued (cycle
AK in section `Cycle table`_). With seven members this is 224.

An error acknowledgment needs a message start of its own. While error
acknowledgments wait, message starts alternate between an error NONE and the head
of the peer out queue, so at most one queued message starts ahead of each error
NONE. An error acknowledgment with E other error acknowledgments ahead of it
therefore leaves after at most 2E + 1 other message starts, counted in the same
way, and E is at most 32M when error acknowledgments of M members wait. Both
bounds count beats and message starts rather than cycles, because the hub's
credits set how often a message can start.

The testbench measures these figures in two runs. The workload run prints
``FIGURE local_cycles_per_line`` and ``FIGURE peer_cycles_per_line`` with both
streams running at once on distinct stripes, each taken as the cycles between
the last beat of the first and of the last of at least 256 lines, divided by the
number of lines less one. The latency run prints ``FIGURE ack_latency_cycles``,
the largest number of cycles from a DELTA_HI on ``peer_in`` to its
acknowledgment on ``peer_out`` without contention, over deltas in both clock
phases and both banks. No other run prints these names. The goals are 2.0 cycles
per line or less for both rates and 10 cycles or less for the latency.

Error handling
==============

An error completion on ``cache_ack_error`` always means that the line's delta is
not in the parity. A good completion means that it is.

Error-correcting codes
----------------------

Every memory is protected, and a detected error is handled as listed below.
Every corrected or uncorrectable event is counted and raises its interrupt bit.
An event is counted when an operation uses the word. A bank word replaced by a
forwarded result and membership rows read by a join or purge scan are not
counted.

==============  ======================================  =================================
Memory          Single error                            Double error
==============  ======================================  =================================
parity banks    corrected, written back                 operation suppressed, error
                                                        acknowledgment or rebuild error
map             corrected in the lookup, not written    the line completes with an error
                back (the next write repairs it)        as for a lost slot, the slot is
                                                        reported in MAP_ERROR
membership      corrected, written back by a leave or   reported in a rebuild snapshot
                join                                    (bit 113)
==============  ======================================  =================================

An uncorrectable map entry hides the holder and stripe of its slot, so the
engine cannot send a leave for it. The holder goes on listing the slot in that
stripe, whose parity still holds the slot's data from before the failure. The
slot's later lines never reach that stripe, so its parity no longer matches the
cache, and a rebuild of any other member of the stripe returns wrong data. The
position is never freed. Every map read that finds a double error (a lookup,
a failed-holder sweep or a CLEAR_LOST) therefore reports the slot in register
MAP_ERROR, which tells firmware that a rebuild from the stripe listing this
engine's node with that slot is wrong. A failed-holder sweep writes an
uncorrectable entry that it reads as lost.

Error injection (register INJECT) flips bit 0, or bits 0 and 1, of the next word
written to the selected macro.

Protocol errors
---------------

A beat or message that a state does not expect is counted in CNT_PROTOCOL,
raises the protocol interrupt bit and is dropped. A dropped message still frees
its queue entry and returns its credit. The cases are listed in the Fillmore-PSE
interface, section Protocol errors.

Error acknowledgments
---------------------

A holder answers with an error acknowledgment in three cases: a delta to a
stripe that is not live, a delta whose used parity word has a double error, and a
leave from a member that the stripe does not list. Each error acknowledgment
travels alone in a NONE message with the error flag set and completes the
member's line with ``cache_ack_error``.

Age limit
---------

Each waiting tag has a 2-bit age that advances on a tick every AGE_TICK cycles.
At age 3 the tag raises the timeout interrupt bit and counts once in CNT_TIMEOUT.
It is not completed. It stays waiting until its acknowledgment arrives or its
holder is declared failed, and firmware has no command to release it. No
acknowledgment from before a main reset reaches the engine, because the hub holds
its port down until the recovery has ended (section `Reset of an engine in the
array`_).

Failed holder
-------------

FAIL_HOLDER(H) declares holder H failed. From then on acknowledgments and joined
or full answers from H are dropped and counted as protocol errors, and H is
skipped in the join rotation. Every tag waiting on H completes with
``cache_ack_error``. A join in flight to H is treated as a full answer. The map
is then swept in the free map cycles, and every valid entry that names H is
marked lost. A lookup that finds a valid entry naming a failed holder before the
sweep reaches it is treated as lost, so no tag is ever allocated for H.
RESTORE_HOLDER(H) clears the failed mark.

Lost slots
----------

A slot is marked lost (valid 0, lost 1) by the failed-holder sweep, by a
dropped notice (JOIN_RSP with status dropped) from a holder that purged the
stripe, and by an error acknowledgment of one of its deltas, since the parity then
lacks that delta. Completions of a holder declared failed are left to the sweep. Every marked entry is counted in CNT_LOST and raises the lost interrupt
bit. Each later line of a lost slot completes at once with ``cache_ack_error``
until firmware runs CLEAR_LOST for that slot. The next line of the slot then
joins a stripe again, and as after every join its delta must be the full line.

CLEAR_LOST writes the entry to zero when it is lost or uncorrectable and leaves
any other entry unchanged. It reads an uncorrectable entry once more, so that
read is counted and reported as above. When the next line of the slot joins, its
old stripe still lists it, because no leave was sent.

Purge
-----

PURGE_MEMBER(E) removes engine E's old lines from every stripe that this engine
holds and drops everything that is still stored here for E, so that nothing from
before E's reset reaches E once the hub releases its port. The membership unit
runs it in the three steps below, and STATUS.purge_busy and CMD_STATUS.busy stay
set from its start to the end of the last step.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - Step
     - States
     - Action
     - Ends when
   * - flush
     - PURGE_FLUSH
     - E's entry in the join request store is cleared. A join of E whose scan
       has already started writes its position and then ends without JOIN_RSP.
     - no join of E is pending or running
   * - sweep
     - PURGE_SCAN, PURGE_OP_REQUEST, PURGE_OP_WAIT, PURGE_NOTICE
     - A background sweep over the 512 stripes (256 rows of two stripes), at
       the lowest priority and paused by every other membership operation,
       looks for entries that list E. For each such stripe it posts a dropped
       notice to every other listed member M, naming the stripe and M's slot,
       and waits while the drop notice store for M is busy. It then writes the
       entry to zero with valid check bits and clears the live bit.
     - the last row has been read without a hit
   * - drain
     - PURGE_DRAIN
     - Nothing is removed. The purge waits while an entry of the intake's
       output stage or of the peer out queue holds a message to E, or the
       rebuild response buffer holds a response for E.
     - none is left

The parity of a purged stripe is cleared by the CLEAR operation of the next join
to that stripe.

The one-hot copy of E is held in a register for the whole purge and registered
once more in ``pse_intake``, ``pse_peer_rx`` and ``pse_peer_tx``. While it is
set, the stores below are cleared in every cycle:

* the normal and error acknowledgment stores for E, so a delta from E is still
  applied but never acknowledged,
* the join response store and the drop notice store for E,
* E's entry in the rebuild request store.

An RBLD_REQ of E that reaches the queue head during the purge is held for one
cycle and can still start its rebuild if it is picked at once. A rebuild started
in the last three cycles of the drain is not yet seen by the flag that ends it.
Both cases need a message of E in the peer in queue, which the time bound below
excludes.

A JOIN_REQ from E is refused while the purge runs and is counted as a protocol
error. PURGE_MEMBER(E) is therefore issued only while the hub holds E's port
down. On a live E it would also drop E's join answers and the acknowledgments of
its applied deltas. Entries already in the peer out queue for E leave in order. The hub
discards them, and frees their entries, while it holds E's port down, so the
drain step waits on hub credits. If the hub kept its credits the purge would not
end until the port is released. A new entry counts as addressed to E in the
cycle after its write, until its registered match is known, and the flag that
ends the drain is registered once more in the membership unit.

A DELTA or JOIN_REQ to E that the intake decided before FAIL_HOLDER(E) can still
wait in the intake's two-entry output stage while the hub keeps this engine's
credits. Each entry of that stage keeps a registered match with the copy of E,
loaded from the load stage when the entry is written, and the drain waits while
a held entry or the entry being written matches, as it does on the peer out
queue. FAIL_HOLDER(E) has ended before PURGE_MEMBER(E) is written, and from then
on no new message to E enters the stage, because the intake treats a map entry
naming a failed holder as lost and skips a failed holder in the join rotation.

The purge does not flush the peer in queue. It relies on every message that E
sent before its reset having been dispatched, and the acknowledgment of each of
its deltas having been posted, before the purge ends. The hub holds E's port
down from E's reset, so no later message of E is taken. The head of the peer in
queue never waits on ``peer_out`` or a hub credit, only on the bank start rule,
a CLEAR, a rebuild that drains its bank and, for a leave, a membership write.
Each entry therefore leaves within about 10 cycles, and a full queue of
``PEER_QUEUE_DEPTH`` 4 empties within about 40 cycles of E's reset. This figure is
derived from the dispatch rules and was not measured. The recovery procedure
below places the failed-holder map sweep (at least 2,048 cycles, one map entry a
cycle at most) and the purge sweep (at least 256 cycles) between E's reset and
the end of the purge, provided that FAIL_HOLDER(E) is written after E's reset.

Reset of an engine in the array
-------------------------------

A main reset loses the parity store, the membership table and the map, so the
array treats it as the failure of that engine (E). The hub holds E's port down
from E's reset, sending it no beats and no credits and discarding what the other
engines send to it, until the steps below have ended on every other controller.

1. Firmware writes FAIL_HOLDER(E) and waits until CMD_STATUS.busy falls, so that
   the map sweep is finished. The lines that the controller held at E complete
   with errors and their slots become lost.
2. Firmware writes PURGE_MEMBER(E) and waits until CMD_STATUS.busy falls. E's old
   lines leave the stripes held there, and nothing for E is left in the engine.

The hub then releases E's port. Firmware on E's controller writes HOLDERS,
AGE_TICK and CTRL again and sets CTRL.enable. The other controllers run
RESTORE_HOLDER(E) after the release to take E back into the rotation, and
CLEAR_LOST for each of their lost slots, whose lines then join again with full
lines.

Clocks and resets
=================

The engine has two clock domains, and its clocks and resets are listed below.

===============  =============================  ==================================
Name             Kind                           Value
===============  =============================  ==================================
``clk``          main clock                     1.0 ns in mode func, 10 ns in
                                                mode shift
``apb_pclk``     APB clock, asynchronous        10 ns in both modes
``rst_n``        main reset, active low         asserted asynchronously, released
                                                through two synchronizer stages
                                                and one registered copy per unit
``apb_presetn``  APB reset, active low          asserted asynchronously, released
                                                through two synchronizer stages
===============  =============================  ==================================

Functional registers use a synchronous reset from their domain's synchronized
reset, because the kit's scan flop has no reset pin. Only the reset synchronizers
use flops with an asynchronous reset, and in ``test_mode`` their outputs are
bypassed by the raw reset pins so that scan controls the resets. Data-path
registers have no reset.

The synchronized main reset is registered once more for each unit, so that no
single flop drives the reset across the whole die. Every copy samples the same
synchronizer stage, so all units enter and leave reset in the same cycle, one
cycle after the synchronizer output. The copies are bypassed by ``rst_n`` in
``test_mode`` like the synchronizer.

Crossings
---------

Every crossing is either a two-stage synchronizer of a single bit or held data
qualified by a four-phase handshake (``pse_cdc_handshake``). The source raises
its request with the data held. The destination synchronizes the request,
captures the data and raises its acknowledgment. The source synchronizes the
acknowledgment and lowers its request, and the destination then lowers its
acknowledgment. A source starts a new transfer only when both request and
synchronized acknowledgment are low. Data and response registers have no reset.

Configuration (CTRL, HOLDERS, AGE_TICK, INJECT) lives in the APB domain and is
copied into the main domain on a handshake. Commands are sent in the same way.
Counters, status and the rebuild response are read from the main domain on a
handshake. The APB side starts a main-domain transfer only while ``main_ready``,
synchronized into the APB domain, is 1, and it ends the access with PSLVERR and
drops its request if ``main_ready`` falls during the transfer. Because the APB
side sees ``main_ready`` fall two or three ``apb_pclk`` cycles late, it can start
a transfer just after a main reset. The main side of every handshake therefore
takes a request only once ``main_ready`` has risen after its reset and the
request has been seen low, so such a transfer is discarded.

Each reset alone
----------------

The effect of each reset, when asserted alone, is listed below.

===============  ====================================  =================================
Reset            Cleared                               Kept
===============  ====================================  =================================
``rst_n``        every memory (swept), live bits,      APB registers, including CTRL,
                 tags, queues, credits, counters,      HOLDERS, AGE_TICK, INJECT,
                 failed mask, acknowledgment and       IRQ_STATUS and IRQ_ENABLE
                 request stores, and the main copy
                 of the configuration (enable 0,
                 no own node)
``apb_presetn``  APB registers to their reset values,  every main-domain state, which
                 APB side of every handshake           runs on with its last
                                                       configuration copy
===============  ====================================  =================================

After a main reset the configuration is copied again only on the next APB write
to it, so firmware rewrites CTRL, HOLDERS and AGE_TICK and the engine stays idle
until it does. After an APB reset alone the APB registers no longer match the
main copy until firmware writes them again. A copy then updates only the bytes
that firmware has written since the APB reset, so the main domain keeps its
copy of the others.

While ``rst_n`` or the memory sweep is active, no port behind the main domain
accepts a transfer. ``cache_ready`` is low, ``peer_in_credit`` gives no pulse,
``peer_out_valid`` and ``cache_ack_valid`` are low and incoming peer beats are
ignored. ``peer_out_credit`` pulses are not counted while the synchronized reset
is active and are counted from its release, the memory sweep included. APB
accesses to main-domain registers and commands end with PSLVERR. When the sweep
ends the engine pulses ``peer_in_credit`` once per cycle, ``PEER_QUEUE_DEPTH``
times, to advertise its entries. The hub's port is reset with ``rst_n`` and
returns its own credits only after it has seen that first pulse, so no credit
pulse arrives during the sweep and no credit is lost on either side. While ``apb_presetn`` or its synchronizer is active, ``apb_pready`` is low.

Minimum reset length
--------------------

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``apb_presetn`` for at
least 4 ``apb_pclk`` cycles. The synchronizer output falls at once. Every
functional register of the APB domain takes its reset value at the first edge of
``apb_pclk`` that follows, and every functional register of the main domain at
the second edge of ``clk``, after the unit copies have fallen at the first. The
remaining cycles are margin. The forward-select, double-error, ECC event and
acknowledgment-valid flags of a bank have no reset of their own, because the
reset tree reaches the banks too late for their decode. They follow the stage
valid bits and are zero from the fourth edge of a main reset on, within the
minimum length.

The handshakes set no longer limit. A main reset lowers the destination's
acknowledgment at its second edge, and ``main_ready`` then stays low for the whole
memory sweep (more than 2,048 cycles), far longer than the two ``apb_pclk``
cycles the APB side needs to see it fall. An APB reset lowers the source's request
at its first ``apb_pclk`` edge. The main side sees the request fall and lowers
its acknowledgment within three ``clk`` cycles (3 ns), well inside the 40 ns of
the shortest APB reset, so the handshake is idle when the APB reset ends.

Handshake recovery
------------------

A handshake between the domains recovers from a reset of one side in the middle
of a transfer as listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Recovery
   * - main reset during an APB access to a main-domain register or a command
     - The APB side sees ``main_ready`` fall, drops its request and ends the
       access with PSLVERR. The main side takes no request before
       ``main_ready`` rises (section Crossings).
   * - main reset during a configuration copy
     - The copy is discarded. The main copy is reset anyway, so firmware
       writes HOLDERS, AGE_TICK and then CTRL again.
   * - APB reset during any transfer
     - The request falls with the reset and the main side lowers its
       acknowledgment. A command or configuration word that the main side had
       already captured takes effect, one that it had not captured is lost, and
       a read response is discarded. Every command can be repeated without
       harm.
   * - both resets
     - Both sides start idle.

Modes
=====

The engine has two modes, set by the test pins as listed below.

=========  ===============  ============  ======================================
Mode       ``test_mode``    ``scan_en``   Clocks
=========  ===============  ============  ======================================
func       0                0             ``clk`` 1.0 ns, ``apb_pclk`` 10 ns
shift      1                1             both 10 ns (100 MHz)
=========  ===============  ============  ======================================

In ``test_mode`` every clock gate is transparent and the reset synchronizers are
bypassed. Full scan uses 32 chains from ``scan_in`` to ``scan_out``, balanced to
within one flop. The shift procedure holds ``rst_n`` and ``apb_presetn`` at 1,
because an asserted reset would clear the chains through the bypassed
synchronizers, so no reset is timed in mode shift.

Floorplan
=========

The outline is a rectangle twice as tall as wide at 52% starting utilization,
counted as cell and macro area over the core. The figures below come from the
per-bit estimate. The outline is recomputed from the first synthesis and fixed at
RTL freeze, and the measured figures are in the run records. The per-bit estimate
was low, and section Size derives the cell count from the registers.

Outline
-------

Each bit of a bank carries four registers (CR, FX, EN and hold), its share of the
syndrome and encoder trees, a correction XOR, a forward select and the FX XOR,
about 3.0 um2 with the kit's scan flop and XOR2x2. The estimate is built up as
follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - two banks, with their hold buffers
     - 3,800
   * - two peer queues at depth 4
     - 1,900
   * - remaining logic
     - 3,300
   * - cells after synthesis and repair
     - about 9,000
   * - macros (10 x 1,404.5, 2 x 702.2, 1 x 3,387.0)
     - 18,836
   * - core at 52%
     - about 53,500
   * - core outline, 164 um x 328 um
     - 53,792

Outline at RTL freeze
---------------------

The RTL is frozen at commit 9d2c28e. From then on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. The
frozen netlist has 83,589 cells and 31,176 um2 of cell and macro area after
synthesis (run place-4). At 52% utilization and an aspect ratio of 2 it gives
the outline below, which replaces the estimate above.

==========================  ==========================
Item                        Value
==========================  ==========================
Core                        174.04 um x 348.03 um
Core area                   60,572 um2
Die, with 2 um margins      178.11 um x 352.21 um
Die area                    62,731 um2
Placed cells                112,802 (run place-4)
==========================  ==========================

The port band is 72.0 um tall and the pair channels are 26.43 um wide on this
outline. The placed count is about twice the plan's estimate at
``PEER_QUEUE_DEPTH`` 4, the smallest depth that keeps the peer rate.

Two RTL changes followed the freeze, each with its reason in its commit. The
command status of a rebuild read was fixed for a failing test, and the units
were retimed for the placed timing report of run route-2, in which 4,150
endpoints failed. The outline stays as above. The flow gives it as fixed die and
core boxes (the die snapped to 178.125 um x 352.25 um), so the retimed netlist
(85,818 cells and 31,459 um2 after synthesis) stands at 51.9% utilization.

Tiers
-----

The core has four horizontal tiers separated by channels of 12 um, with the map
on the east edge, as listed below.

==============  ======================  ================================================
Region          Place, height           Content
==============  ======================  ================================================
Port band       north, 40 um,           pin registers, peer in queue under the
                full width              ``peer_in`` pins (west), peer out queue under
                                        ``peer_out`` (middle), intake, line FIFO and tag
                                        table under ``cache`` (east)
Bank 0 tier     below the port band,    data macros in two facing pairs, each pair
                84 um                   around a 20 um channel with that pair's bank
                                        logic, check macro facing east into the map
                                        channel
Bank 1 tier     below bank 0, 84 um     the same for bank 1
South tier      south edge, 84 um       membership macros facing a shared channel,
                                        register file, crossings and rebuild buffer
                                        next to the west pins
Map             east edge, top under    ``fakeram7_2048x39`` in R0 with its pins facing
                the port band channel,  west, beside a 16 um channel with the lookup
                166.6 um                logic and the check-bit logic of both banks
==============  ======================  ================================================

The height of a macro tier is the 84 um height of the 256x128 macro. Three tiers
and three 12 um channels take 288 um of the 328 um core, which leaves 40 um for
the port band. The map (166.6 um) fits beside the two bank tiers and the channel
between them (180 um) with 13.4 um to spare.

The width of a bank tier row is built up as follows.

=========================================  ===========
Item                                       Width (um)
=========================================  ===========
five macros, 5 x 16.72                     83.6
two pair channels, 2 x 20                  40.0
map channel                                16.0
map                                        20.33
total                                      159.93
margin in the 164 um core                  4.07
=========================================  ===========

The macros of neighbouring pairs and the check macro stand back to back on their
edges without pins, so no halo is placed on those edges. Macros are placed in R0
or MY only, since their pins are on one M4 edge.

Channels and pins
-----------------

The bank logic of one data pair (256 parity bits at about 3.0 um2, with its share
of the hold buffers) is about 860 um2. A 20 um x 84 um channel has 1,680 um2, so
the pair's logic takes about 51% of it against the 65% limit on local density.
The narrowest channel that meets the limit is about 16 um. The two peer queues
(1,900 um2) take 29% of the 6,560 um2 port band. The density of every channel and
of the port band is checked at the floorplan, not only the core utilization.

The north edge carries 848 pins on M5, whose 0.048 um pitch gives 3,416 tracks
across 164 um, so one track in four carries a pin. The west edge carries 158 pins
on M4 over 328 um. The pin order is given in the Fillmore-PSE interface, section
Pin order.

Size
====

The size of the engine follows from its registers. The function needs 22,609
flops, and the other cells scale with them or with the logic between them. The
derivation below counts the flops of each unit from its registers (width times
depth), the logic from its datapath at typical ASAP7 cells per bit, and the
cells that the flow adds at the ratios measured in run route-3. At
``PEER_QUEUE_DEPTH`` 4 it gives about 111,300 placed and 132,100 routed cells,
which is the planned size. Runs place-9 and route-3 have 114,739 and 135,545.

Cell classes
------------

Each cell falls in exactly one class, found from its master and, for a cell
that the flow adds, from the name that the tool gives it. ``make
cell-classes`` counts a database by class and by unit (``CELL_CLASSES_ODB``
names the database) and fails on a cell that fits no class by its master or
its name. The classes and their counts in runs place-9 and route-3 are listed
below. The placed and routed counts leave out taps, fillers, decaps and
macros.

================  ==========================================  =======  =======  ==========
Class             Cells                                       place-9  route-3  Area (um2)
================  ==========================================  =======  =======  ==========
scan flop         ``SDFH``, ``SDFL``                           22,605   22,605     8,240.6
other sequential  other flops and latches                           4        4         1.5
clock gate        ``ICG`` from synthesis                          236      236       165.2
gate clone        ``ICG`` named ``*_clone_N``                   1,539    1,539     1,077.1
lockup latch      ``scan_lockup_N``                                 1        1         0.2
logic             other kit logic                              57,452   57,452     6,093.4
tie cell          ``TIEHI``, ``TIELO``                              9        9         0.4
port buffer       ``inputN``, ``outputN``                         856      856        62.8
repair buffer     ``placeN``, ``wireN``, ``load_slewN`` and    32,037   31,981     2,970.1
                  the resizer's other names
hold buffer       ``holdN``                                         0   19,818     1,448.4
tree cell         ``clkbuf_*``, ``clkload*``, ``delaybuf_*``        0    1,044       391.1
placed or routed                                              114,739  135,545    20,450.8
tap cell          ``TAPCELL``                                   7,605    7,605       221.8
filler, decap     ``FILLER``, ``DECAP``                             0  148,319    19,278.8
macro             fakeram                                          13       13    18,836.3
================  ==========================================  =======  =======  ==========

The area is that of route-3. Cells that the flow adds carry no unit in
their names, so the per-unit counts below charge each of them to the unit
that holds most of the loads at the end of its buffer chain or tree.

Cells per bit and flow ratios
-----------------------------

The logic of a datapath is counted with the typical figures below.

==============================================  ==============
Structure                                       Cells per bit
==============================================  ==============
(72,64) syndrome tree, 26 inputs per check bit  3.25
(72,64) encoder                                 3.1
single-bit correction (decode and XOR)          2
2:1 select                                      1
4:1 select                                      3
8:1 select                                      7
equality compare                                1.3
inverter on a flop output                       0.45 per flop
control logic                                   4 per flop
==============================================  ==============

The inverters are needed because the kit's flops have only an inverted
output. Synthesis of the RTL of route-3 gave 10,523 inverters for 22,609
flops. Control logic covers state machines, counters and fields narrower than
64 bits.

The flow's additions are taken at the ratios of the route-3 database, listed
below. The base of a ratio is the unit's flops, or for the other repair
buffers its cells of logic, flops, gates and clones.

===============================  =========  ======  ================================
Addition                         route-3    Ratio   Base
===============================  =========  ======  ================================
gate clones                      1,539      0.068   flops
repair buffers, scan enable      4,468      0.198   flops
repair buffers, other            27,513     0.336   logic, flops, gates and clones
hold buffers, scan hops          11,963     0.529   flops
hold buffers, other              7,855      0.347   flops
tree cells                       1,044      0.046   flops
port buffers                     856                one for each buffered port bit
===============================  =========  ======  ================================

The scan enable buffers drive the 22,605 SE pins at the 75 ps transition
limit. The scan hop hold buffers feed only SI pins of the chains. Of the other
hold buffers, 686 are charged to macro inputs and the rest lie on functional
paths and input ports. The tree cells include 264 dummy loads that the tree
builder adds for balance.

Size by unit
------------

The tables below give the derivation for each unit. The base is bits for
registers and datapath logic, and flops or cells for the flow's additions.
The rows of place-9 and route-3 count the cells named in the unit and the
flow's cells charged to it, input port buffers included.

Each parity bank is derived as follows. The measured rows are those of
``u_bank0``, and ``u_bank1`` has 16,152 placed and 19,389 routed cells.

===================================================  ======  =====  ======
Item                                                   Base  Ratio   Cells
===================================================  ======  =====  ======
flops: CR, FX base, FX delta, EN, WR and hold words   3,072      1   3,072
flops: syndromes and check-bit write                    128      1     128
flops: control and stage fields                         180      1     180
logic: syndrome trees, 8 words of (72,64)               512   3.25   1,664
logic: encoders, 8 words                                512    3.1   1,587
logic: single-bit correction                            576      2   1,152
logic: forward select and FX XOR                        512      2   1,024
logic: macro write data and sweep zero                  576      1     576
logic: inverters on flop outputs                      3,380   0.45   1,521
logic: control                                          180      4     720
clock gates from the RTL                                                31
gate clones                                           3,380  0.068     230
repair buffers: scan enable                           3,380  0.198     668
repair buffers: other                                11,885  0.336   3,993
placed, derived                                                     16,546
hold buffers: scan hops                               3,380  0.529   1,788
hold buffers: other                                   3,380  0.347   1,174
tree cells                                            3,380  0.046     156
routed, derived                                                     19,664
placed, place-9                                                     14,952
routed, route-3                                                     18,368
===================================================  ======  =====  ======

The peer receive unit is derived as follows.

=====================================  =====  =====  ======
Item                                    Base  Ratio   Cells
=====================================  =====  =====  ======
flops: peer in queue, 4 entries x 512  2,048      1   2,048
flops: delta copy for the bank start     512      1     512
flops: input beat                        256      1     256
flops: rebuild requests                   72      1      72
flops: control and header fields         238      1     238
logic: queue head read, 4:1              512      3   1,536
logic: queue delta read, 4:1             512      3   1,536
logic: live bit selects, 2 x 512:1     1,024      1   1,024
logic: inverters on flop outputs       3,126   0.45   1,407
logic: control                           238      4     952
clock gates from the RTL                                 45
gate clones                            3,126  0.068     213
repair buffers: scan enable            3,126  0.198     618
repair buffers: other                  9,839  0.336   3,306
placed, derived                                      13,763
hold buffers: scan hops                3,126  0.529   1,654
hold buffers: other                    3,126  0.347   1,086
tree cells                             3,126  0.046     144
routed, derived                                      16,647
placed, place-9                                      15,084
routed, route-3                                      18,048
=====================================  =====  =====  ======

The peer transmit unit is derived as follows.

==================================================  ======  =====  ======
Item                                                  Base  Ratio   Cells
==================================================  ======  =====  ======
flops: peer out queue, 4 entries x 512               2,048      1   2,048
flops: acknowledgment maps, 2 x 256                    512      1     512
flops: rebuild word and entry                          624      1     624
flops: output beat                                     256      1     256
flops: join and drop stores, 8 nodes                   448      1     448
flops: tag pickers                                     128      1     128
flops: control and header fields                       324      1     324
logic: queue write select, 3 sources                   512    1.5     768
logic: queue read, 4:1                                 512      3   1,536
logic: output select                                   256      1     256
logic: acknowledgment set and clear                    512      2   1,024
logic: acknowledgment pick, first tag of 16 groups     512      3   1,536
logic: store reads, 8:1 of 52 bits, 2 stores           104      7     728
logic: inverters on flop outputs                     4,340   0.45   1,953
logic: control                                         324      4   1,296
clock gates from the RTL                                               24
gate clones                                          4,340  0.068     295
repair buffers: scan enable                          4,340  0.198     858
repair buffers: other                               13,756  0.336   4,622
placed, derived                                                    19,236
hold buffers: scan hops                              4,340  0.529   2,296
hold buffers: other                                  4,340  0.347   1,508
tree cells                                           4,340  0.046     200
routed, derived                                                    23,240
placed, place-9                                                    23,275
routed, route-3                                                    26,390
==================================================  ======  =====  ======

The intake is derived as follows.

=====================================  ======  =====  ======
Item                                     Base  Ratio   Cells
=====================================  ======  =====  ======
flops: line FIFO, 4 lines x 512         2,048      1   2,048
flops: output entries, 2 x 512          1,024      1   1,024
flops: cache beat                         256      1     256
flops: leave slots, 8 x 11                 88      1      88
flops: control and slot fields            464      1     464
logic: line FIFO read, 4:1                512      3   1,536
logic: entry load and output, 2 x 2:1   1,024      1   1,024
logic: slot compares, 32 x 11 bits        352    1.3     458
logic: inverters on flop outputs        3,880   0.45   1,746
logic: control                            464      4   1,856
clock gates from the RTL                                  37
gate clones                             3,880  0.068     264
repair buffers: scan enable             3,880  0.198     767
repair buffers: other                  10,801  0.336   3,629
placed, derived                                       15,197
hold buffers: scan hops                 3,880  0.529   2,053
hold buffers: other                     3,880  0.347   1,348
tree cells                              3,880  0.046     179
routed, derived                                       18,777
placed, place-9                                       14,827
routed, route-3                                       18,694
=====================================  ======  =====  ======

The membership unit is derived as follows.

====================================================  =====  =====  ======
Item                                                   Base  Ratio   Cells
====================================================  =====  =====  ======
flops: live bits, 512 stripes                           512      1     512
flops: pipeline and snapshot entries, 5 x 112           560      1     560
flops: decoder words                                    224      1     224
flops: join stores and pointers                         160      1     160
flops: control and stripe fields                        394      1     394
logic: syndrome trees, 2 macros x 2 words of (72,64)    256   3.25     832
logic: encoders, 2 words                                128    3.1     397
logic: single-bit correction, 4 words                   256      2     512
logic: live bit set, clear and select                   512      3   1,536
logic: slot compares and update, 8 positions            112      3     336
logic: entry forward selects                            560      1     560
logic: inverters on flop outputs                      1,850   0.45     832
logic: control                                          394      4   1,576
clock gates from the RTL                                                22
gate clones                                           1,850  0.068     126
repair buffers: scan enable                           1,850  0.198     366
repair buffers: other                                 8,579  0.336   2,883
placed, derived                                                     11,828
hold buffers: scan hops                               1,850  0.529     979
hold buffers: other                                   1,850  0.347     643
tree cells                                            1,850  0.046      85
routed, derived                                                     13,535
placed, place-9                                                     12,813
routed, route-3                                                     14,495
====================================================  =====  =====  ======

The register file is derived as follows.

============================================  =====  =====  ======
Item                                           Base  Ratio   Cells
============================================  =====  =====  ======
flops: rebuild parity buffer                    512      1     512
flops: rebuild response and member entry        371      1     371
flops: event counters                           392      1     392
flops: control, configuration and crossings     435      1     435
logic: APB read select over about 1,200 bits  1,200      1   1,200
logic: counter increments                       392      2     784
logic: rebuild buffer load, 2:1                 512      1     512
logic: inverters on flop outputs              1,710   0.45     770
logic: control                                  435      4   1,740
clock gates from the RTL                                        13
gate clones                                   1,710  0.068     116
repair buffers: scan enable                   1,710  0.198     338
repair buffers: other                         6,845  0.336   2,300
placed, derived                                              9,483
hold buffers: scan hops                       1,710  0.529     905
hold buffers: other                           1,710  0.347     594
tree cells                                    1,710  0.046      79
routed, derived                                             11,061
placed, place-9                                              7,677
routed, route-3                                              9,106
============================================  =====  =====  ======

The tag table is derived as follows.

=========================================  =====  =====  =====
Item                                        Base  Ratio  Cells
=========================================  =====  =====  =====
flops: tag slots, 32 x 11                    352      1    352
flops: tag holders and ages, 32 x 5          160      1    160
flops: control and tag state, 32 x 6 bits    296      1    296
logic: slot reads, 2 x 32:1 of 11 bits        22     31    682
logic: acknowledgment match, 32 tags          32      5    160
logic: age counters                           64      3    192
logic: allocation and completion picks        64      3    192
logic: inverters on flop outputs             808   0.45    364
logic: control                               296      4  1,184
clock gates from the RTL                                    32
gate clones                                  808  0.068     55
repair buffers: scan enable                  808  0.198    160
repair buffers: other                      3,669  0.336  1,233
placed, derived                                          5,062
hold buffers: scan hops                      808  0.529    428
hold buffers: other                          808  0.347    281
tree cells                                   808  0.046     37
routed, derived                                          5,808
placed, place-9                                          5,173
routed, route-3                                          5,684
=========================================  =====  =====  =====

The local map is derived as follows.

==================================================  ====  =====  =====
Item                                                Base  Ratio  Cells
==================================================  ====  =====  =====
flops: control, slot, stripe and generation fields   119      1    119
logic: (39,32) decode, correct and encode             32    7.5    240
logic: address selects, 4 x 11                        44      1     44
logic: inverters on flop outputs                     119   0.45     54
logic: control                                       119      4    476
clock gates from the RTL                                             1
gate clones                                          119  0.068      8
repair buffers: scan enable                          119  0.198     24
repair buffers: other                                942  0.336    317
placed, derived                                                  1,283
hold buffers: scan hops                              119  0.529     63
hold buffers: other                                  119  0.347     41
tree cells                                           119  0.046      5
routed, derived                                                  1,392
placed, place-9                                                  1,198
routed, route-3                                                  1,351
==================================================  ====  =====  =====

The top level holds the rebuild parity select between the banks and the reset
copies, and is derived as follows.

===================================  =====  =====  =====
Item                                  Base  Ratio  Cells
===================================  =====  =====  =====
flops: reset copies and ready flags     12      1     12
logic: rebuild parity select, 2:1      512      2  1,024
logic: inverters on flop outputs        12   0.45      5
logic: reset and ready logic                          40
gate clones                             12  0.068      1
repair buffers: scan enable             12  0.198      2
repair buffers: other                1,082  0.336    364
placed, derived                                    1,448
hold buffers: scan hops                 12  0.529      6
hold buffers: other                     12  0.347      4
tree cells                              12  0.046      1
routed, derived                                    1,459
placed, place-9                                    2,766
routed, route-3                                    2,934
===================================  =====  =====  =====

Check against route-3
---------------------

The derivation is compared with the measured counts below. The row "other"
holds the port buffers that drive outputs, the reset synchronizers with their
tie cells and the lockup latch, and in route-3 the tree's dummy loads.

=========  ======  =======  =======  =====  =======  =======  =====
Unit        Flops   Placed  place-9  Diff.   Routed  route-3  Diff.
=========  ======  =======  =======  =====  =======  =======  =====
u_bank0     3,380   16,546   14,952   +11%   19,664   18,368    +7%
u_bank1     3,380   16,546   16,152    +2%   19,664   19,389    +1%
u_peer_rx   3,126   13,763   15,084    -9%   16,647   18,048    -8%
u_peer_tx   4,340   19,236   23,275   -17%   23,240   26,390   -12%
u_intake    3,880   15,197   14,827    +2%   18,777   18,694    +0%
u_member    1,850   11,828   12,813    -8%   13,535   14,495    -7%
u_regs      1,710    9,483    7,677   +24%   11,061    9,106   +21%
u_tags        808    5,062    5,173    -2%    5,808    5,684    +2%
u_map         119    1,283    1,198    +7%    1,392    1,351    +3%
top level      12    1,448    2,766   -48%    1,459    2,934   -50%
other           4      867      822             867    1,086
total      22,609  111,259  114,739  -3.0%  132,114  135,545  -2.5%
=========  ======  =======  =======  =====  =======  =======  =====

The total is met within 3%, and most units within 12%. The peer transmit
unit has 7,708 repair buffers in place-9 against about 5,500 derived. Of
them, 3,454 are driven by its own logic, 756 by the logic of the top level
(mostly the rebuild select) and 307 by the queue read pointer, which selects
512 bits. In the register file the control logic is below 4 cells per flop.
In place-9 the top level has 1,692 repair buffers ahead of its own logic,
1,010 of them driven by that logic and 664 by the banks' rebuild words. The measured counts rest on the
load rule above, so a buffer that serves two units is charged to one.

Estimate of 50,000 cells
------------------------

The figure of about 50,000 placed cells given with the block's requirements
was an estimate, and so was the cell area of section Outline, which was
counted per parity bit. Both were low for the following reasons:

* It gave a bank four registers per parity bit. A bank holds six 512-bit words
  (CR, FX base, FX delta, EN, WR and hold).
* It counted only the banks and the peer queues by the bit. Outside the bank
  words and the queue entries the design holds 11,753 of its 22,609 flops (the
  line FIFO and output entries of the intake, the delta copy, the
  acknowledgment maps, the rebuild words of peer transmit and of the register
  file, and the membership pipeline). Their scan flops alone take about
  4,300 um2, more than the 3,300 um2 left for the rest of the logic.
* It counted hold buffers only at the macro inputs, five for each of the
  1,580 inputs. Route-3 has 19,818 hold buffers, 11,963 of them on scan hops
  and 686 at macro inputs.
* It left out the repair buffers that the 75 ps transition limit needs (31,981
  in route-3, 0.39 for each cell), the gate clones and the inverters on the
  flop outputs.

The estimate gave about 9,000 um2 of cells, against 18,615 um2 placed in
place-9 and 20,451 um2 routed in route-3. Depth 4 is the smallest depth that
keeps the peer rate, so the planned size is corrected to the derivation above
and the depth stays at 4.

Physical implementation
=======================

The flow is ORFS on the asap7 platform, driven by the project's make targets and
Tcl scripts, one for each stage. Its plan is listed below.

=============  ===================================================================
Item           Plan
=============  ===================================================================
Grade set-up   a script run at build time from the installed kit adds the +7% late
               derate to every cell delay (data and clock) on top of OCV at SS and
               FF_aged, puts the 75 ps data and 45 ps clock transition limits in
               the SDC, and sets the clock routing layers. A project check fails
               when the SDC read at SS or FF_aged lacks the aging factor or the
               clock limit. Sign-off judges every pin against 75 ps at each corner
               but register clock pins against 45 ps only at TT, so a project
               check compares every clock network pin with 45 ps at SS, TT, FF
               and FF_aged on the routed database.
Corners        SS (aged, setup), TT, FF (hold without the aging derate), FF_aged
               (hold with it)
Derates        5% early and late on cells and nets, 10% on the macros because their
               Liberty is typical only. Aging multiplies the late cell derate by
               1.07.
Routing        signals on M1 to M7, with M1 for pin access and wires on M2 to M7.
               Clock nets from the root to the last buffer ahead of the flops on M6
               and M7 only, apart from vias and pin access. A clock-route report
               lists every such net and its layers.
Power grid     M1 and M2 rails, M5 and M6 straps over the macros to reach their M4
               pins, an M8 and M9 mesh with the supply pins on M9. Static drop at
               most 3% on each rail with 3 mW per 256x128 or 256x64 macro and 5 mW
               for the map at full activity.
Clock          clock gates from the wrapper throughout, macros on the register
               tree, trunks on M6 and M7
Scan           32 chains balanced to one flop and ordered by placement, a lockup
               latch where a chain changes clock, no chain ending on the first
               stage of a synchronizer, shift at 100 MHz
Threshold      RVT for flops and clock buffers, LVT for repair, SLVT at most 32% of
               the cells
=============  ===================================================================

Port budgets, uncertainties, drivers and loads are those of the sign-off limits
and are listed in the Fillmore-PSE interface, section Port timing.

Protocol models
===============

The message protocol and the bank pipeline are each described by a small Murphi
model, checked with ``make model`` (outside CI, about six minutes). The protocol
model has two engines that are both member and holder, one slot each, one stripe
per holder, a peer in queue of two entries and a hub with one buffer for each
port. It covers deltas, joins, leaves, rebuild reads, normal and error
acknowledgments, credits, a main reset with FAIL_HOLDER and PURGE_MEMBER, and a
message that a state does not expect is an error. The purge has the flush, sweep
and drain steps of section `Purge`_. It runs at two sizes: one tag and one main
reset (13.6 million states), and two tags without reset (13.6 million states).
The two engines are symmetric, so the main reset is applied to engine 0 only.
The bank pipeline model follows one bank cycle by cycle with two rows and one-bit
words, the start rule, ``fx_q``, ``hold_q``, the select computed in CR,
double-error suppression and leave abort (7.9 million states). Both check
ownership, data (parity equals the XOR of the members' lines), order and
deadlock. With four checker threads the three runs took 158 s, 229 s and 68 s.
Each model was seen to fail on a deliberate fault: the pipeline without the hold
register source, a holder whose delta dispatch waits for a peer out entry, which
deadlocks, and a purge that keeps the join response store of the purged engine,
whose stale JOIN_RSP then completes the restarted engine's join and breaks the
data invariant (171,976 states).

Counterexamples and decisions
-----------------------------

The protocol model found three faults in the recovery after a main reset. Each
decision is listed below with its status.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Counterexample
     - Decision
     - Status
   * - A JOIN_RSP posted before engine E's reset reaches E after it restarts and
       completes a new join with the same tag and slot.
     - The hub discards messages to a port that it holds down and frees their
       entries. PURGE_MEMBER(E) clears the stores for E, refuses E's JOIN_REQ
       while it runs and ends only when nothing for E is left in the intake's
       output stage, the peer out queue or the rebuild response buffer (section
       `Purge`_).
     - built, covered by the errors run (member_reset_flush and
       member_reset_intake)
   * - RESTORE_HOLDER(E) issued before the hub releases E's port leaves a join
       tag waiting forever.
     - Firmware order on every other engine: FAIL_HOLDER(E) with its sweep
       finished, PURGE_MEMBER(E), release of the port by the hub, then
       RESTORE_HOLDER(E).
     - procedure stated
   * - A lookup that finds an entry still naming a failed holder, before the
       sweep reaches it, takes a tag that never completes.
     - Such an entry is treated as lost and the line completes at once with an
       error and no tag.
     - built, covered by the errors run

The model also fixed the hub's credit return (when it forwards a message) and its
flush of both directions on a main reset of an engine.

What the models leave out
-------------------------

The models are cut down to the smallest size at which requests collide, and they
leave out the following:

* data widths, since one parity bit stands for every bit of an XOR stripe,
* more than two engines, so dropped notices of a purge (which need a third
  member) are not reached,
* time, so the bound on which the purge relies is a guard of the model's purge
  end (the peer in queue holds nothing from the purged engine) and not a count
  of cycles, and the one-cycle windows of the registered purge flag are merged
  into single steps,
* the hub's credit for a message that it discards at a held-down port, which the
  model returns at once, so its purge never waits on hub credits,
* the intake's output stage, since a member's message goes straight into its
  peer out queue, so the drain's wait on that stage is checked only by the errors
  run (member_reset_intake),
* ``full`` join answers and parked lines, reached only with two slots per engine
  (50 million states, 266 seconds, outside ``make model``),
* the second acknowledgment of a two-beat message,
* the ECC codes themselves, replaced by a flag for an uncorrectable word,
* generation counts, the age limit, the tag wait after reset and the completion
  port's timing,
* the register file, the clock crossings and the APB clock,
* in the bank model, the membership contents, replaced by a free choice of the
  leave result.
