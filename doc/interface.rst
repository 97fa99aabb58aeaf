======================
Fillmore-PSE interface
======================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 1
   :local:

Ports
=====

Fillmore-PSE has three wide interfaces on the north edge (peer in, peer out and
the cache) and its APB4 register port, clock, reset and test pins on the west
edge. Every port of the main domain is sampled or launched on the rising edge of
``clk``, and every APB port on the rising edge of ``apb_pclk``. Widths are in
bits. The design behind the ports is described in the Fillmore-PSE
specification.

Clock and reset
---------------

The clock and reset pins are listed below.

===============  ===  =====  ==========  ====  ==========================================
Port             Dir  Width  Clock       Edge  Function
===============  ===  =====  ==========  ====  ==========================================
``clk``          in   1                  west  main clock
``rst_n``        in   1      async       west  main reset, active low
===============  ===  =====  ==========  ====  ==========================================

Cache intake
------------

The cache intake ports are listed below. A transfer takes place in a cycle in
which ``cache_valid`` and ``cache_ready`` are both 1.

=====================  ===  =====  =====  =====  ==========================================
Port                   Dir  Width  Clock  Edge   Function
=====================  ===  =====  =====  =====  ==========================================
``cache_valid``        in   1      clk    north  a beat is offered
``cache_ready``        out  1      clk    north  the engine takes the beat (registered)
``cache_last``         in   1      clk    north  second beat of a line
``cache_leave``        in   1      clk    north  the line is the slot's final delta
``cache_slot``         in   11     clk    north  slot of the line
``cache_data``         in   256    clk    north  delta bits 255:0 (first beat) or 511:256
                                                 (second beat)
=====================  ===  =====  =====  =====  ==========================================

Cache completion
----------------

The completion ports are listed below. The port has no back-pressure.

=====================  ===  =====  =====  =====  ==========================================
Port                   Dir  Width  Clock  Edge   Function
=====================  ===  =====  =====  =====  ==========================================
``cache_ack_valid``    out  1      clk    north  one line completes in this cycle
``cache_ack_error``    out  1      clk    north  the line's delta is not in the parity
``cache_ack_slot``     out  11     clk    north  slot of the completed line
=====================  ===  =====  =====  =====  ==========================================

Peer in
-------

The peer in ports, from the hub to the engine, are listed below.

=====================  ===  =====  =====  =====  ==========================================
Port                   Dir  Width  Clock  Edge   Function
=====================  ===  =====  =====  =====  ==========================================
``peer_in_valid``      in   1      clk    north  a beat is on the port
``peer_in_credit``     out  1      clk    north  one pulse per freed queue entry
                                                 (registered)
``peer_in_header``     in   24     clk    north  beat header
``peer_in_data``       in   256    clk    north  beat data
=====================  ===  =====  =====  =====  ==========================================

Peer out
--------

The peer out ports, from the engine to the hub, are listed below. The outputs are
registered.

=====================  ===  =====  =====  =====  ==========================================
Port                   Dir  Width  Clock  Edge   Function
=====================  ===  =====  =====  =====  ==========================================
``peer_out_valid``     out  1      clk    north  a beat is on the port
``peer_out_credit``    in   1      clk    north  one pulse per hub entry freed
``peer_out_header``    out  24     clk    north  beat header
``peer_out_data``      out  256    clk    north  beat data
=====================  ===  =====  =====  =====  ==========================================

APB4
----

The APB4 ports are listed below. The port follows the AMBA APB4 protocol with a
12-bit address and 32-bit data. ``apb_pprot`` is ignored. Address bits 1:0 are
ignored.

=================  ===  =====  ==========  ====  ==========================================
Port               Dir  Width  Clock       Edge  Function
=================  ===  =====  ==========  ====  ==========================================
``apb_pclk``       in   1                  west  APB clock
``apb_presetn``    in   1      async       west  APB reset, active low
``apb_psel``       in   1      apb_pclk    west  select
``apb_penable``    in   1      apb_pclk    west  access phase
``apb_pwrite``     in   1      apb_pclk    west  write access
``apb_paddr``      in   12     apb_pclk    west  byte address
``apb_pwdata``     in   32     apb_pclk    west  write data
``apb_pstrb``      in   4      apb_pclk    west  byte strobes
``apb_pprot``      in   3      apb_pclk    west  protection type, ignored
``apb_prdata``     out  32     apb_pclk    west  read data
``apb_pready``     out  1      apb_pclk    west  access ends
``apb_pslverr``    out  1      apb_pclk    west  access ends with an error
=================  ===  =====  ==========  ====  ==========================================

Test
----

The test ports are listed below.

===============  ===  =====  =====  ====  ================================================
Port             Dir  Width  Clock  Edge  Function
===============  ===  =====  =====  ====  ================================================
``test_mode``    in   1      clk    west  clock gates transparent, reset synchronizers
                                          bypassed
``scan_en``      in   1      clk    west  scan shift
``scan_in``      in   32     clk    west  scan chain inputs, one per chain
``scan_out``     out  32     clk    west  scan chain outputs, one per chain
===============  ===  =====  =====  ====  ================================================

Pin order
=========

The north edge carries the hub's port list, 848 pins. The pin groups are placed
from west to east in the order below, and within a group the bits run in
ascending order from west to east. The first pin of each group is counted from
the west end, starting at 0.

====  ======================  =========  ====  =========  ==========
No.   Pin group               Bits       Pins  First pin  Interface
====  ======================  =========  ====  =========  ==========
1     ``peer_in_valid``                  1     0          peer in
2     ``peer_in_credit``                 1     1          peer in
3     ``peer_in_header``      0 to 23    24    2          peer in
4     ``peer_in_data``        0 to 255   256   26         peer in
5     ``peer_out_valid``                 1     282        peer out
6     ``peer_out_credit``                1     283        peer out
7     ``peer_out_header``     0 to 23    24    284        peer out
8     ``peer_out_data``       0 to 255   256   308        peer out
9     ``cache_valid``                    1     564        intake
10    ``cache_ready``                    1     565        intake
11    ``cache_last``                     1     566        intake
12    ``cache_leave``                    1     567        intake
13    ``cache_slot``          0 to 10    11    568        intake
14    ``cache_data``          0 to 255   256   579        intake
15    ``cache_ack_valid``                1     835        completion
16    ``cache_ack_error``                1     836        completion
17    ``cache_ack_slot``      0 to 10    11    837        completion
====  ======================  =========  ====  =========  ==========

The west edge carries 158 pins. The groups below are placed from north to south
in this order, with bits ascending from north to south.

====  =================  =========  ====
No.   Pin group          Bits       Pins
====  =================  =========  ====
1     ``clk``                       1
2     ``rst_n``                     1
3     ``apb_pclk``                  1
4     ``apb_presetn``               1
5     ``apb_psel``                  1
6     ``apb_penable``               1
7     ``apb_pwrite``                1
8     ``apb_paddr``      0 to 11    12
9     ``apb_pwdata``     0 to 31    32
10    ``apb_pstrb``      0 to 3     4
11    ``apb_pprot``      0 to 2     3
12    ``apb_prdata``     0 to 31    32
13    ``apb_pready``                1
14    ``apb_pslverr``               1
15    ``test_mode``                 1
16    ``scan_en``                   1
17    ``scan_in``        0 to 31    32
18    ``scan_out``       0 to 31    32
====  =================  =========  ====

Port timing
===========

The port budgets below are counted from the mean clock arrival at the
registers, with a minimum delay of 0 ps at every port. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

===============  =====  ===========  ============
Ports            Mode   Input delay  Output delay
===============  =====  ===========  ============
``peer_*``       func   400 ps       400 ps
``cache_*``      func   500 ps       500 ps
``apb_*``        func   4 ns         4 ns
all              shift  4 ns         4 ns
===============  =====  ===========  ============

Setup uncertainty is 30 ps on ``clk`` and 300 ps on ``apb_pclk``, and hold
uncertainty is 10 ps on both. In mode shift both clocks run at 10 ns.

Peer messages
=============

Each peer port moves one beat per cycle, and the two beats of a two-beat message
are on consecutive cycles. The 24-bit header has the same layout on both ports,
given below.

=======  ============  ====================================================================
Bits     Field         Meaning
=======  ============  ====================================================================
23:21    type          message type
20:18    node          destination on ``peer_out``, source on ``peer_in`` (the hub replaces
                       it). For NONE on ``peer_out`` it equals ``ack_node``.
17:9     arg           stripe number, or tag and flags
8        ack_valid     an acknowledgment rides in this beat
7:5      ack_node      member acknowledged on ``peer_out``, acknowledging holder on
                       ``peer_in`` (the hub replaces it)
4:0      ack_tag       the member's tag of the acknowledged delta
=======  ============  ====================================================================

The message types are listed below. Data bits not named are zero.

====  ===========  ============  ==========================================  ====================================
Type  Name         Beats         arg                                         Data
====  ===========  ============  ==========================================  ====================================
0     NONE         1             bit 8 error flag (with ``ack_valid`` = 1)   zero
1     DELTA_LO     first of 2    stripe                                      delta bits 255:0
2     DELTA_HI     second of 2   bit 8 leave, bits 7:5 zero, bits 4:0 tag    delta bits 511:256
3     JOIN_REQ     1             bits 4:0 tag                                bits 10:0 slot
4     JOIN_RSP     1             stripe                                      see the JOIN_RSP table
5     RBLD_REQ     1             stripe                                      zero
6     RBLD_DATA    2             stripe                                      parity bits 255:0, then 511:256
7     RBLD_MEMBER  1             stripe                                      see the RBLD_MEMBER table
====  ===========  ============  ==========================================  ====================================

The data of JOIN_RSP is laid out as follows.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
4:0      tag           tag of the JOIN_REQ (zero in a dropped notice)
9:8      status        0 joined, 1 full, 2 dropped
31:16    generation    stripe generation after the join
42:32    slot          slot of the member
=======  ============  ======================================================

A dropped notice is a JOIN_RSP with status 2 that a holder sends without a
request when a purge removes the stripe (arg) that listed the slot.

The data of RBLD_MEMBER is laid out as follows.

=======  ==================================================================
Bits     Meaning
=======  ==================================================================
111:0    membership entry, corrected (layout in the Fillmore-PSE
         specification, section Membership entry)
112      the parity word had a double error
113      the membership entry had a double error
114      the stripe is live
=======  ==================================================================

Acknowledgments
---------------

Every beat of any message, the second beat of a two-beat message included, can
carry one acknowledgment in its header. A normal acknowledgment rides in the
next outgoing beat when no other one waits. When no message is waiting and a
credit is free, the engine sends a NONE message to carry it. An error
acknowledgment always travels alone, as a NONE message with ``ack_valid`` = 1 and
arg bit 8 = 1, and is never carried in another message's beat. Waiting
acknowledgments leave in round-robin order over members and tags, and the
Fillmore-PSE specification, section Acknowledgment latency and throughput, gives
the bound on each wait. Acknowledgments in incoming headers are taken at the
register stage and never queued. This holds also for a beat that is dropped as a
protocol error.

A holder sends an error acknowledgment for a delta to a stripe that is not live,
for a delta whose stored parity word has a double error, and for a leave from a
member that the stripe does not list. In every other case it sends a normal
acknowledgment once the parity word is written and, for a leave, the membership
entry no longer lists the member.

Protocol errors
---------------

The cases below are protocol errors. Each is counted once in CNT_PROTOCOL, also
a message of two beats, sets the protocol bit of IRQ_STATUS and is dropped. A
dropped message still frees its queue entry and returns its credit.

* DELTA_HI, or the second beat of RBLD_DATA, without its first beat in the
  previous cycle,
* a first beat that is not followed by its second beat in the next cycle (the
  incomplete message is dropped and the following beat starts a new message),
* RBLD_DATA or RBLD_MEMBER without an outstanding rebuild request to that holder
  for that stripe,
* JOIN_RSP joined or full without an outstanding join to that holder with that
  tag,
* JOIN_REQ from the engine's own node (none from a main reset until
  CTRL.node_id has been copied into the main domain),
* JOIN_REQ from a node that is being purged (while PURGE_MEMBER of that node
  runs),
* a second JOIN_REQ or RBLD_REQ from a node whose previous one is still pending,
* an acknowledgment for a tag that is not waiting on that holder,
* an acknowledgment from a holder declared failed,
* a beat that arrives while no queue entry is free.

Credits
=======

One credit stands for one message of one or two beats, which takes one queue
entry. The rules on both ports are as follows:

* ``peer_in_credit`` is a registered one-cycle pulse for each peer in queue entry
  that the engine frees, the entry of a dropped message included.
* When the memory sweep after ``rst_n`` has ended, the engine pulses
  ``peer_in_credit`` ``PEER_QUEUE_DEPTH`` times, once per cycle, to advertise its
  entries. The hub returns its own credits only after it has seen this first
  pulse.
* ``peer_out_credit`` pulses once for each hub entry freed. The engine counts
  these pulses in a counter that starts at 0, saturates at 15 and counts nothing
  until its synchronized reset is released.
* A message starts on ``peer_out`` only while the count is above zero, and one
  message takes one credit. Each error acknowledgment and each NONE takes a
  credit.
* The hub holds the port of a reset engine down from its reset, sending it no
  beats and no credits, until firmware on every other controller has run
  FAIL_HOLDER and then PURGE_MEMBER for it (section Recovery of a reset engine).
  The hub discards every message and acknowledgment for a port that it holds
  down and frees its entry, which returns the credit to the sender.

Cache contract
==============

A line is a delta of 64 bytes (old data XOR new data) in two beats. The first
beat carries delta bits 255:0 with ``cache_last`` = 0, and the second carries bits
511:256 with ``cache_last`` = 1. Both beats carry the same slot and the same
``cache_leave``. ``cache_ready`` is low during a main reset and the memory sweep
that follows it, and while CTRL.enable is 0 in the main domain.

The cache must keep the rules below, because a holder XORs every delta into the
parity without knowing the data:

* The first delta of a slot after a join is the full line, since the old data
  counts as zero. A slot joins when its line finds no valid map entry, which is
  the case for its first line after reset, after a good leave, after a failed
  join round and after CLEAR_LOST.
* The leave delta is the full old line, since the new data counts as zero. After
  its good completion the slot is no longer in a stripe.
* A leave is sent only for a slot that has been written since its last leave.

Each line is reported exactly once on the completion port, with
``cache_ack_valid`` high for one cycle. ``cache_ack_error`` = 0 means that the
delta is in the parity, and ``cache_ack_error`` = 1 means that it is not.
Completions come in any order, also for lines of one slot, because holders
acknowledge deltas in any order. The cache counts the completions of a slot.
The engine reports at most one completion per cycle, and a completion can follow
its line by any time, since it waits for the holder's acknowledgment.

A line completes with an error when its holder sends an error acknowledgment,
when its holder is declared failed while the line waits, when its slot is lost
or its map entry cannot be corrected, when it is a leave line and its slot has
no valid entry, and when every holder in one round of the rotation answered its
join with full or dropped out of the round. An acknowledgment that takes longer
than the age limit does not complete the line.

An error acknowledgment also marks the slot lost in the map, because the stripe's
parity then lacks that delta. Later lines of the slot complete with an error until
firmware clears the mark with CLEAR_LOST, and the next line then joins as the full
line.

Registers
=========

The register file is an APB4 slave on ``apb_pclk``. Registers at 0x000 to 0x020
live in the APB domain. Registers from 0x100 are read from the main domain on a
handshake. Byte strobes apply to RW and RW1C registers, and CMD takes the whole
word.

Register map
------------

The registers are listed below. Counters and MAP_ERROR reset to zero on a main
reset only, and the rebuild response registers have no reset.

=============  ====================  =======  ===========  ===========================================
Address        Name                  Access   Reset        Content
=============  ====================  =======  ===========  ===========================================
0x000          ID                    RO       0x50534501   block identifier
0x004          CTRL                  RW       0x00000000   [2:0] node_id, [8] enable
0x008          HOLDERS               RW       0x00000000   [7:0] holders in the join rotation
0x00C          AGE_TICK              RW       0x00000100   [15:0] cycles of ``clk`` per age tick
                                                           (0 counts as 1)
0x010          IRQ_STATUS            RW1C     0x00000000   event bits, table below
0x014          IRQ_ENABLE            RW       0x00000000   same bits as IRQ_STATUS
0x018          CMD                   WO       0x00000000   [31:28] opcode, [27:0] argument
0x01C          CMD_STATUS            RO       0x00000000   command status, table below
0x020          INJECT                RW       0x00000000   [3:0] memory, [4] single, [5] double
0x100          CNT_PROTOCOL          RO       0            protocol errors
0x104          CNT_ECC_CORR          RO       0            corrected ECC events, every memory
0x108          CNT_ECC_UNCORR        RO       0            uncorrectable ECC events
0x10C          CNT_ERR_ACK_SENT      RO       0            error acknowledgments sent
0x110          CNT_ERR_COMPL         RO       0            error completions on the cache port
0x114          CNT_TIMEOUT           RO       0            tags that reached the age limit
0x118          CNT_LOST              RO       0            map entries marked lost
0x11C          STATUS                RO       0x00000000   main-domain status, table below
0x120          MAP_ERROR             RC       0x00000000   uncorrectable map entry, table below
0x200 - 0x23C  RBLD_PARITY[0:15]     RO       none         rebuild parity, word n = bits 32n + 31 to
                                                           32n
0x240 - 0x24C  RBLD_MEMBER[0:3]      RO       none         RBLD_MEMBER data bits 127:0, word n =
                                                           bits 32n + 31 to 32n
=============  ====================  =======  ===========  ===========================================

Bits not named read as zero and are ignored on write. A read of an RC register
clears it. Counters saturate at 2\ :sup:`32` - 1. The
block has no interrupt pin, so IRQ_ENABLE does not change IRQ_STATUS and
firmware polls IRQ_STATUS.

The interrupt bits of IRQ_STATUS are listed below. A bit is set by its event and
cleared by writing 1.

===  ===================  ======================================================
Bit  Name                 Set by
===  ===================  ======================================================
0    protocol             a protocol error
1    ecc_corrected        a corrected ECC event in any memory
2    ecc_uncorrectable    an uncorrectable ECC event in any memory
3    timeout              a tag reaching the age limit
4    lost                 a map entry marked lost
5    command_done         the end of a command
6    rebuild_done         the arrival of a complete rebuild response, or the
                          end of a rebuild read by FAIL_HOLDER
===  ===================  ======================================================

The bits of CMD_STATUS, STATUS and MAP_ERROR are listed below.

=============  =====  ================  ==================================================
Register       Bits   Name              Meaning
=============  =====  ================  ==================================================
CMD_STATUS     0      busy              a command is in transfer or running
CMD_STATUS     1      main_ready        main domain out of reset and swept
CMD_STATUS     2      rebuild_busy      a rebuild read waits for its response
CMD_STATUS     3      rebuild_error     the last rebuild response reported a double
                                        error (RBLD_MEMBER bit 112 or 113), or the
                                        read was ended by FAIL_HOLDER
STATUS         0      init_done         the memory sweep has ended
STATUS         8      purge_busy        a purge is running (flush, sweep or drain)
STATUS         9      sweep_busy        a map sweep (memory sweep or failed holder)
                                        is running
STATUS         23:16  failed            holders declared failed
MAP_ERROR      10:0   slot              slot whose map entry was read with a double
                                        error, zero while valid is 0
MAP_ERROR      31     valid             a slot is reported
=============  =====  ================  ==================================================

MAP_ERROR reports every map read that finds a double error. It holds the first
slot reported until a read of MAP_ERROR, and until then later events are only
counted in CNT_ECC_UNCORR. An event in the cycle of that read is held as the
next report. The Fillmore-PSE specification, section Error-correcting codes,
gives the reads and what a report means for the slot's stripe.

The memory select of INJECT takes the values below. Single injection flips bit 0
of the next word written to that macro, and double injection flips bits 0 and 1.
The request is used once, in the main domain, and a new write to INJECT arms a
new one. Writes to CTRL, HOLDERS and AGE_TICK copy INJECT without arming it.
With both bits set the injection is double, and selects 13 to 15 inject nothing.

=======  ========================
Value    Macro
=======  ========================
0        map
1 - 4    bank 0 data0 to data3
5        bank 0 check
6 - 9    bank 1 data0 to data3
10       bank 1 check
11       member0
12       member1
=======  ========================

Access timing
-------------

Each kind of access ends as listed below.

==========================================  ==================================================
Access                                      Outcome
==========================================  ==================================================
read of a register at 0x000 to 0x020        no wait state
write to IRQ_STATUS or IRQ_ENABLE           no wait state
write to CTRL, HOLDERS, AGE_TICK or INJECT  no wait state. CTRL, HOLDERS, AGE_TICK and INJECT
                                            are then copied together into the main domain
                                            once ``main_ready`` is 1. The main domain takes
                                            only the bytes of CTRL, HOLDERS and AGE_TICK
                                            written since the last APB reset. A main reset
                                            discards a copy not yet taken, so firmware
                                            writes HOLDERS, AGE_TICK and then CTRL after it.
write to CMD                                ``apb_pready`` low until the main domain has taken
                                            the command. PSLVERR, with no effect, if busy,
                                            if ``main_ready`` is 0 or falls during the
                                            transfer, or if the opcode is not defined.
read from 0x100                             ``apb_pready`` low until the value returns. PSLVERR
                                            if ``main_ready`` is 0 or falls during the
                                            transfer, and the read data is then undefined.
read of CMD                                 zero, no wait state
write to a read-only register               ignored, no error
any access to an unmapped address           PSLVERR, zero data
==========================================  ==================================================

Commands
--------

A write to CMD starts a command, and CMD_STATUS.busy stays set until it has
ended. Its end sets IRQ_STATUS.command_done. The commands are listed below.

CMD_STATUS is kept up to date by a status poll of the main domain that repeats
continuously over its own handshake. A poll that was already under way during
the write to CMD can carry the state from before the command was taken, so busy
is held at 1 from the end of the write until a poll that started after it has
returned with the command ended. A read of CMD_STATUS at once after the write
therefore returns busy = 1 for every command, and for a command that ends at
once (RESTORE_HOLDER) busy falls within 12 ``apb_pclk`` cycles of the end of the
write, which is the poll under way and one more poll.

======  ================  ==========================  =========================================
Opcode  Command           Argument                    Effect and end
======  ================  ==========================  =========================================
1       FAIL_HOLDER       [2:0] holder H              declare H failed, complete every tag
                                                      waiting on H with an error, mark every
                                                      map entry naming H lost. Ends with the
                                                      map sweep.
2       RESTORE_HOLDER    [2:0] holder H              clear the failed mark of H. Ends at once.
3       CLEAR_LOST        [10:0] slot                 clear the slot's map entry to zero if it
                                                      is lost or uncorrectable. Ends with the
                                                      map write.
4       PURGE_MEMBER      [2:0] node E                remove E from every stripe held here,
                                                      send dropped notices to the other members,
                                                      zero the entries and clear their live
                                                      bits. Drop the acknowledgments, join
                                                      responses, drop notices and requests
                                                      stored for E and refuse E's JOIN_REQ
                                                      while it runs. Ends when the sweep is done
                                                      and no message for E is left in the
                                                      intake's output stage, the peer out queue
                                                      or the rebuild response buffer.
5       RBLD_REQ          [2:0] holder, [12:4]        send RBLD_REQ for the stripe to the
                          stripe                      holder. Ends when the request is sent.
                                                      CMD_STATUS.rebuild_busy then stays set
                                                      until RBLD_MEMBER arrives or
                                                      FAIL_HOLDER ends the read.
======  ================  ==========================  =========================================

A rebuild read is issued while no other is busy. An RBLD_REQ written while
CMD_STATUS.rebuild_busy is set ends with PSLVERR. The response fills RBLD_PARITY
from the two RBLD_DATA beats and RBLD_MEMBER from the RBLD_MEMBER message, and
its end sets IRQ_STATUS.rebuild_done. FAIL_HOLDER of the holder of an outstanding
rebuild read ends it. CMD_STATUS.rebuild_busy then falls, and
CMD_STATUS.rebuild_error and IRQ_STATUS.rebuild_done are set. The holder of a
rebuild read may be the engine's own node, and the request then goes to the hub
like any other.

PURGE_MEMBER(E) ends only after the hub has taken every message for E that was
waiting in the intake's output stage or the peer out queue, so it waits on hub
credits. CMD_STATUS.busy can therefore stay set for as long as the hub keeps this
engine's credits. The purge relies on every message that E sent before its reset
having left this engine's peer in queue before it ends, which the order below
ensures (the Fillmore-PSE specification, section Purge, gives the figures).

Recovery of a reset engine
--------------------------

When engine E has had a main reset, firmware on every other controller runs the
commands below in order, each after the previous one has ended with
CMD_STATUS.busy at 0.

=====  ===================  ======================================================
Order  Command              Condition and effect
=====  ===================  ======================================================
1      FAIL_HOLDER(E)       written after E's reset. Ends when its map sweep is
                            finished (at least 2,048 cycles).
2      PURGE_MEMBER(E)      ends when nothing for E is left in the engine.
3      RESTORE_HOLDER(E)    written only after the hub has released E's port,
                            which it does once steps 1 and 2 have ended on every
                            other controller.
=====  ===================  ======================================================

Each lost slot is then cleared with CLEAR_LOST, and its next line joins again as
a full line.

PURGE_MEMBER(E) is issued only while the hub holds E's port down and after
FAIL_HOLDER(E) has ended on this engine. If it is issued while E's port is up,
E's traffic during the purge is lost. A JOIN_REQ of E is refused and never
answered, a running join of E ends without JOIN_RSP, and the acknowledgments of
E's applied deltas are not sent, so E's lines wait on their tags.

Meeting requests
================

This section gives the outcome wherever two requests can meet on one stripe,
slot, tag, queue entry, memory row or register, or states that their order is
free.

Stripe at the holder
--------------------

The cases on one stripe are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two deltas to one stripe back to back
     - Both are applied. The second starts two cycles after the first and takes
       the first's result from ``fx_q``. The order of their two acknowledgments
       on ``peer_out`` is free.
   * - two deltas to one stripe started four cycles apart
     - Both are applied. The second takes the first's written word from
       ``hold_q``.
   * - deltas to the two banks in alternate messages
     - All are applied at the full rate. The two banks never start in the same
       cycle.
   * - a rebuild read during updates
     - An RBLD_REQ waits in the rebuild request store while the rebuild
       response buffer is busy, and deltas dispatched meanwhile are in its
       snapshot. Once the buffer is free, the rebuild waits until the bank and
       the membership unit are idle, then goes ahead of the next delta. Its
       parity and membership include every delta dispatched before it and none
       after it.
   * - a delta after a double error on the stripe
     - It is suppressed as well and gets an error acknowledgment.
   * - a leave and a delta from another member
     - Both are applied in queue order and both are acknowledged.
   * - a leave of a member that the stripe does not list
     - Parity and membership are unchanged, and the acknowledgment is an error.
   * - the last member's leave and a later join
     - The join finds the stripe not live and clears its parity before it
       answers.
   * - joins from two nodes
     - They are served one at a time in a free order, and both can take
       positions in the same stripe.
   * - rebuild requests from two nodes
     - They are served one at a time in a free order.
   * - a delta and a purge of one of the stripe's members
     - A delta dispatched before the purge reaches the stripe is applied and
       acknowledged. One dispatched after it gets an error acknowledgment,
       because the stripe is no longer live.
   * - a delta from node E while PURGE_MEMBER(E) runs
     - Applied if the sweep has not yet removed the stripe, but its
       acknowledgment, normal or error, is cleared and never sent.
   * - a join of node E in flight when PURGE_MEMBER(E) starts
     - A join whose scan has started writes its position and ends without
       JOIN_RSP, and the purge sweep then removes the position. A join still
       waiting in the store is dropped.
   * - a JOIN_REQ from node E while PURGE_MEMBER(E) runs
     - Protocol error, dropped and never answered.
   * - an RBLD_REQ from node E while PURGE_MEMBER(E) runs
     - Held in the rebuild request store for one cycle and then dropped
       without a count. If it is picked in that cycle its rebuild starts, and the
       purge waits until the response has left, unless the rebuild starts in the
       last three cycles of the drain.

Slot at the member
------------------

The cases on one slot are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two lines of one slot back to back with a valid entry
     - Both go to the holder in line order, each with its own tag. Their
       completions come in a free order.
   * - a second line while the slot's join is in flight
     - The line waits in the side buffer and is looked up again after the map
       write.
   * - a join and a leave of one slot
     - The leave line waits until the join's map write, then goes as a leave to
       the new stripe.
   * - a new line while the slot's leave is in flight
     - The line waits for the leave's acknowledgment. After a good one the map
       entry is cleared and the line joins. After an error the slot is marked
       lost and the line completes with ``cache_ack_error``.
   * - a line of a lost slot
     - It completes at once with an error and no message is sent.
   * - a dropped notice for a slot with a delta in flight
     - The entry is marked lost. The delta completes as its acknowledgment
       says, and later lines fail until CLEAR_LOST.
   * - CLEAR_LOST for a slot that is neither lost nor uncorrectable
     - No change.
   * - a completion without a tag (lost slot, uncorrectable entry, failed
       holder, failed join round) and a tag completion waiting together
     - The port sends one completion in every cycle while any waits. The
       completion without a tag goes first unless the previous completion
       was also one without a tag, and the two kinds alternate while both
       wait, so that neither holds back the other. Lines that complete
       together without a tag, such as the parked lines of a failed join
       round, leave in consecutive cycles when no tag completion waits.

Tag
---

The cases on one tag are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - an acknowledgment for a tag that timed out
     - It completes the line normally, good or error as acknowledged.
   * - an acknowledgment for a free tag or for a tag waiting on another holder
     - Protocol error, dropped.
   * - an acknowledgment from a failed holder
     - Protocol error, dropped.
   * - an acknowledgment after a main reset for a tag from before it
     - None arrives, because the hub holds the port of a reset engine down
       until the recovery has ended.
   * - FAIL_HOLDER while a join is in flight to that holder
     - The join counts as a full answer and goes to the next holder. The failed
       holder's answer to the join is a protocol error if it reaches the engine
       after the command. A joined answer taken before it leaves the slot lost,
       and the parked line completes with an error.
   * - FAIL_HOLDER while deltas wait on that holder
     - Every one of them completes with an error.
   * - a lookup naming a failed holder before the sweep reaches its entry
     - The line completes as for a lost slot and no tag is allocated.

Queue entries and acknowledgment stores
---------------------------------------

The cases on queue entries and acknowledgment stores are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two error acknowledgments at once
     - Each is sent in its own NONE message, in a free order, and each is
       counted.
   * - a normal acknowledgment with no message to carry it
     - It is sent in a NONE message when a credit is free.
   * - a dropped message
     - Its entry is freed and its credit returned.
   * - a beat while no entry is free
     - Protocol error, dropped, no credit returned.
   * - ``peer_in`` beats during reset or the memory sweep
     - Ignored, no credit.
   * - ``peer_out_credit`` pulses during reset
     - Not counted.
   * - a JOIN_REQ or RBLD_REQ while ``peer_out`` is full
     - It is kept in the per-node store. The peer in queue never waits for
       ``peer_out``.

Memory rows
-----------

The cases on one memory row are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a bank read and an earlier write of one row
     - Never on the same clock edge, by the start rule. The pending result is
       forwarded.
   * - a map lookup and a map write of one slot
     - The slot's lines are parked while its join or leave is in flight, so the
       lookup follows the write.
   * - a leave and a join scan on one membership row
     - The leave's write completes before the join reads that row.
   * - an injection request and the next write
     - The injection applies to the first write of the selected macro after the
       request reaches the main domain.

Registers and commands
----------------------

The cases on registers and commands are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a command while another is busy
     - PSLVERR, no effect.
   * - an RBLD_REQ while a rebuild is busy
     - PSLVERR, no effect.
   * - an APB write to CTRL during a copy
     - No wait state. The write is copied once the running copy has ended, and
       the main domain ends with the later value.
   * - a write to CTRL and a command
     - The main domain takes them in the order of the APB accesses.
   * - a clearing write to IRQ_STATUS and an event of that bit in one cycle
     - The bit stays set.
   * - a counter event and a read of that counter
     - The read returns the value before or after the event, and the order is
       free.
   * - a main reset during an access to the main domain
     - PSLVERR.
   * - an APB reset during a read of MAP_ERROR
     - The report is cleared if the main domain had taken the read, and is
       otherwise kept.
   * - an APB reset during a command
     - The command takes effect if the main domain had taken it, and is
       otherwise lost. It can be repeated without harm.
