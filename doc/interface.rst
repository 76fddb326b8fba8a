Bagheria-MDF interface
======================

This page gives every port and register of ``mdf_top`` and of its partition
``mdf_slice``, and the outcome wherever two requests can meet on one address
or resource. It is written so that you can verify the block from it. The
reasons behind the numbers are in the plan (Bagheria-MDF plan).

All signals are synchronous to the rising edge of ``clk``. A stream transfer
happens in a cycle in which its valid and ready are both high. Every output
is driven from a register, except where a table says otherwise.

Tick format
-----------

A tick, a log entry and a snapshot entry are one 128-bit word.

=========  ==========  =========================================================
Bits       Field       Meaning
=========  ==========  =========================================================
127:112    instrument  0 to 511 for a tick
111:104    channel     0 to 63 for a tick, 255 for a configuration packet
103:72     price       not interpreted
71:48      size        not interpreted
47:0       timestamp   must increase strictly from tick to tick
=========  ==========  =========================================================

An ingress word is classified as follows, in this order.

==============================  ==============================================
Condition                       Outcome
==============================  ==============================================
channel is 255                  configuration packet, answered on ``st_*``
channel is 64 to 254            dropped, ``CHANNEL_ERRORS`` counts it
instrument is 512 or more       dropped, ``INSTRUMENT_ERRORS`` counts it
timestamp is not greater than   logged and delivered, does not write the
the newest in-order timestamp   snapshot and moves no replay bound,
                                ``ORDER_ERRORS`` counts it
otherwise                       logged, written to the snapshot, delivered
==============================  ==============================================

A zero timestamp is never greater than the newest in-order timestamp, so a
tick with timestamp zero always counts as out of order. The newest in-order
timestamp is zero after reset.

Every logged tick gets the next sequence number, starting from 0 after reset.
Sequence ``q`` is kept at log bank ``q[1:0]``, row ``q[9:2]``. The snapshot
entry of instrument ``i`` is in snapshot bank ``i[0]``, row ``i[8:1]``.

Block ports (``mdf_top``)
-------------------------

=================  ====  =====  ====================================================
Port               Dir   Width  Function
=================  ====  =====  ====================================================
clk                in    1      clock, 888 ps in ``func``, 10 ns in ``shift``
rst_n              in    1      reset, active low, synchronous
in_valid           in    1      ingress word valid
in_ready           out   1      ingress can take a word
in_data            in    128    ingress word (tick or configuration packet)
st_valid           out   1      status word valid
st_ready           in    1      host takes the status word, acts in the same cycle
st_data            out   32     status word
cl_tdata           out   2048   client ``c`` uses bits ``64c+63:64c``
cl_tvalid          out   32     one bit a client
cl_tready          in    32     one bit a client, acts in the same cycle
cl_tlast           out   32     high on the second beat of an entry
cl_tuser           out   32     high on both beats of a replayed snapshot entry
cap_in             in    256    capture bus in, bits 127:0 west, 255:128 east
cap_out            out   256    ``cap_in`` delayed by exactly four cycles
scan_en            in    1      scan shift enable, 0 in functional operation
scan_in            in    10     scan chain inputs
scan_out           out   10     scan chain outputs
=================  ====  =====  ====================================================

Clients ``4s`` to ``4s+3`` are served by slice ``s``. ``cl_tready`` and
``st_ready`` reach the output register's load enable directly, so a beat is
taken in the cycle in which ready is seen. ``in_valid`` may fall, and
``in_data`` change, before a word is taken.

``scan_in[3:0]`` and ``scan_out[3:0]`` are the chains through the west column,
``scan_in[7:4]`` and ``scan_out[7:4]`` those through the east column, and
``scan_in[9:8]`` and ``scan_out[9:8]`` the chains of the top's own registers.
In the RTL, the scan outputs are driven low. The chains are stitched in the
layout.

Slice ports (``mdf_slice``)
---------------------------

=================  ====  =====  ====================================================
Port               Dir   Width  Function
=================  ====  =====  ====================================================
clk                in    1      clock
rst_n              in    1      slice reset, active low, registered at the boundary
bc_valid           in    1      a logged tick is broadcast
bc_seq             in    32     its sequence number
bc_data            in    128    the tick
cfg_valid          in    1      a register access for this slice
cfg_write          in    1      1 for a write, 0 for a read
cfg_address        in    8      register address
cfg_wdata          in    32     write data
rsp_valid          out   1      answer to an access, exactly 2 cycles after ``cfg_valid``
rsp_rdata          out   32     the register's value before the access
rsp_cleared        out   1      the snapshot clear after reset has ended, rises 256
                                cycles after the first edge at which the slice samples
                                ``rst_n`` high
cl_tdata           out   256    client ``k`` uses bits ``64k+63:64k``
cl_tvalid          out   4
cl_tready          in    4      reaches the egress load directly
cl_tlast           out   4
cl_tuser           out   4
cap_in             in    128    capture bus in
cap_out            out   128    ``cap_in`` one cycle later
scan_en            in    1      scan shift enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs, driven low in the RTL
=================  ====  =====  ====================================================

Every slice input except ``cl_tready`` is registered at the boundary. The
broadcast reaches all eight slices in the same cycle, and ``bc_seq`` is one
more than the previous ``bc_seq`` on every broadcast after reset, starting
from 0. The top never drives ``bc_valid`` and ``cfg_valid`` in the same
cycle. ``bc_valid`` is ignored while ``rsp_cleared`` is low.

Client stream
-------------

A log or snapshot entry leaves as two 64-bit beats.

======  ==================  ==========  =========================================
Beat    ``cl_tdata``        ``tlast``   ``tuser``
======  ==================  ==========  =========================================
0       entry bits 63:0     0           1 for a replayed snapshot entry, else 0
1       entry bits 127:64   1           same as beat 0
======  ==================  ==========  =========================================

Once ``cl_tvalid`` is high it stays high, with the same data, until the beat
is taken. A client that holds ``cl_tready`` high can receive one beat every
cycle.

Configuration packets and status words
--------------------------------------

A configuration packet is an ingress word with channel 255.

=========  =======  ===============================================================
Bits       Field    Meaning
=========  =======  ===============================================================
127:120    opcode   8'h01 read, 8'h02 write, other values are errors
111:104    channel  8'hFF
103:96     target   0 to 7 for slice 0 to 7, 8 for the block registers, others are errors
95:88      address  register address at the target
31:0       data     write data
=========  =======  ===============================================================

Bits 119:112, 87:32 are ignored. Every configuration packet gives exactly one
status word, and status words leave in the order in which their packets were
accepted. The status word is the register's value before the access, for a
read and for a write alike. A packet with an unknown opcode or target writes
nothing, answers 0 and counts in ``PACKET_ERRORS``. An unmapped address reads
0, and a write to it or to a read-only register changes nothing.

A packet accepted at edge 0, while fewer than 8 earlier packets wait for their
status word, has its status word at ``st_data`` after edge 9 when no earlier
status word waits then, and later otherwise, for every target. Under the same
condition, a read of a packet accepted at edge p returns the register as it
stands after edge p+4, so ``DELIVERED`` counts the second beats taken up to
edge p+3. A status word is reserved when its packet is decoded. While the
status FIFO's words and the answers in flight make 8, a configuration packet
waits at the decode stage. Ticks behind it wait too, in order, and ``in_ready``
falls when the ingress skid buffer is full. Ticks alone never lower
``in_ready``. If ``st_ready`` is held low from a cycle in which ``st_valid`` is
low and only configuration packets are offered, exactly 11 packets are accepted
before ``in_ready`` stays low, because one status word waits at ``st_data``,
eight fill the FIFO and the answers in flight, one packet waits at the decode
stage and one in the skid buffer.

Block registers (target 8)
--------------------------

=======  ====================  ====  =======  =======================================
Address  Name                  Kind  Reset    Function
=======  ====================  ====  =======  =======================================
8'h00    HEAD                  RO    0        next sequence number to be written
8'h01    INSTRUMENT_ERRORS     RO    0        words dropped for their instrument
8'h02    CHANNEL_ERRORS        RO    0        words dropped for a reserved channel
8'h03    ORDER_ERRORS          RO    0        ticks logged out of timestamp order
8'h04    PACKET_ERRORS         RO    0        configuration packets with a bad opcode or target
=======  ====================  ====  =======  =======================================

The counters are 32 bits wide and wrap.

Slice registers (targets 0 to 7)
--------------------------------

Cursor ``k`` (0 to 3) has its registers at ``8k`` to ``8k+6``.

=========  ==========  ====  ==========  ===================================================
Address    Name        Kind  Reset       Function
=========  ==========  ====  ==========  ===================================================
8k+0       SUB_LO      RW    0           subscription mask, channels 31:0
8k+1       SUB_HI      RW    0           subscription mask, channels 63:32
8k+2       CONTROL     RW    1           bit 0 enable, other bits read 0
8k+3       STATE       RO    1           bits 1:0 state (0 idle, 1 live, 2 replay), bit 4 behind
8k+4       DELIVERED   RO    0           entries whose second beat was taken
8k+5       REPLAYS     RO    0           replay passes started
8k+6       POSITION    RO    0           next log sequence number the cursor reads
8'h20      HEAD        RO    0           slice head, the next sequence number to be written
8'h21      NEWEST_LO   RO    0           newest in-order timestamp, bits 31:0
8'h22      NEWEST_HI   RO    0           newest in-order timestamp, bits 47:32
=========  ==========  ====  ==========  ===================================================

A client receives a tick of channel ``c`` only while bit ``c`` of its mask is
set, so after reset it receives nothing until its mask is written.

While the cursor replays, ``POSITION`` reads ``R``, and ``STATE`` bit 4 is set
once ``R`` has fallen behind the watermark. While the cursor is idle,
``STATE`` bit 4 and ``POSITION`` keep the values they had when enable was
cleared.

Cursor operation
----------------

After reset every cursor is enabled and live at position 0 with bound 0. A
live cursor reads the log from its position up to the head. Its bound is the
largest timestamp of the log entries it has read, whether delivered or not.

When the log is about to overwrite a live cursor's next position, its behind
flag sets. The watermark is ``head - 1008`` (a guard of 16 entries), and the
flag sets when the position is behind it, compared by the difference modulo
2^32. The flag stays set until the cursor leaves the log. A log read that has
not been granted by the cycle after the flag sets is withdrawn, because the
guard covers only the writes that can land in that time. In the cycle after the
flag sets, the cursor leaves the log and its pass starts. It records the slice
head as its rejoin point ``R`` and the newest in-order timestamp as ``T_R``, as
they stand in that cycle. From the edge that ends that cycle, ``STATE`` reads 2
with bit 4 clear, ``REPLAYS`` has counted the pass and ``POSITION`` reads
``R``. The entries already read are delivered after this, ahead of the pass. A
pass reads the 512 snapshot entries in instrument order, from instrument 0 or
from the entry that it joins, and wraps after 511. It delivers each entry whose
timestamp is greater than its bound and whose channel it subscribes to, with
``tuser`` set. After the pass the bound becomes the larger of the bound and
``T_R``, and the cursor rejoins the log at ``R``. If ``R`` fell behind the
watermark during the pass, the cursor starts another pass instead. The start of
a pass orders the replaying cursors on the snapshot banks.

A replay can deliver a snapshot entry newer than ``T_R`` that the log then
delivers again after the rejoin, and a pass that follows a pass without a
rejoin can repeat entries of the first. An out-of-order tick is never in the
snapshot, so a replay can omit it.

Where requests meet
-------------------

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
Write and cursor reads on one bank             the write is done, the reads wait a cycle; an
                                               out-of-order tick holds its snapshot bank for
                                               that cycle without writing it
Several cursors on one bank, one row           one read serves all of them
Several cursors on one bank, other rows        log banks: rotating priority; snapshot banks:
                                               the cursor whose replay started first wins
A cursor starts a replay while others replay   it starts at the current snapshot entry of the
                                               cursor whose pass started first (the lower
                                               cursor number on a tie) and wraps, so their
                                               reads are shared
Mask write while entries are buffered          buffered entries are delivered; entries filtered
                                               from the cycle after the write use the new mask
CONTROL enable cleared                         no new reads; entries read, granted in that
                                               cycle or buffered are delivered; a replay is
                                               abandoned; state idle
CONTROL enable set while idle                  position becomes the head, bound the newest
                                               in-order timestamp, behind clears, state live
CONTROL enable written with its current value  no effect
Configuration packet between ticks             handled in order; it never delays a tick ahead
                                               of it and never drops one
``st_ready`` low                               status words wait in the FIFO; see above
=============================================  ===================================================

A ``SUB_LO`` or ``SUB_HI`` write whose packet is accepted at edge p, while
fewer than 8 earlier packets wait for their status word, is written at edge
p+5, and the entry of a tick accepted at edge t is filtered after edge t+8 at
the earliest and at least three edges before its first beat is taken, so a
client that keeps up with the log filters every tick accepted from edge p-3 on
with the new mask. A ``CONTROL`` write is made at edge p+5 as well. When it
clears enable, no tick accepted from edge p-1 on is delivered, and a tick
accepted up to edge p-2 is delivered only if the cursor's read of it is granted
in the cycle that ends at edge p+5 or earlier. A client that keeps up with the
log, and whose reads never wait for another cursor on their bank, therefore
receives every tick accepted up to edge p-2. Other cursors that read other rows
of the same log banks can delay its grants, and it then loses earlier ticks as
well.

Reset
-----

``rst_n`` must stay low for at least 8 cycles. From the first clock edge that
samples it low, and until every slice has cleared its snapshot, ``in_ready`` is
0 and ``st_valid`` is 0. The slices see the reset five cycles later, through
the reset pipeline, and every ``cl_tvalid`` is 0 from then on. A beat or status
word in progress is dropped. A transfer in the cycle in which ``rst_n`` is
first sampled low completes, and the ingress word is then lost with the words
in flight. A reset can end an entry after its first beat, so the client side of
each stream must be reset with ``rst_n`` or discard an open frame. After
``rst_n`` rises, each slice writes timestamp zero into all 512 snapshot
entries, which takes 256 cycles, and then sets ``rsp_cleared``. ``in_ready``
rises three cycles after the last slice reports it, because the report passes
the row's return register and the north register on its way. In all,
``in_ready`` rises 263 cycles after the first edge that samples ``rst_n`` high
(five for the reset pipeline, 255 more for the clear, and three). Reset sets
the head, the newest in-order timestamp, every counter, mask and cursor to the
values in the tables above. The log contents are not cleared. The capture bus
is not reset and keeps moving.
