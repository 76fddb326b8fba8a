Bagheria-MDF plan
=================

Bagheria-MDF is the market-data fan-out block of the distribution ASIC. It
takes normalized ticks from the feed handler, keeps the last 1,024 of them in a
ring log and the latest value of 512 instruments in a snapshot, and sends each
of 32 clients the ticks of the channels that it subscribes to. A client that
falls too far behind the log is brought up to date from the snapshot and then
rejoins the log. The block also carries the chip's 256-bit packet-capture bus
from its north edge to its south edge.

The block is built in ASAP7 at 1.125 GHz (888 ps) as one top level,
``mdf_top``, that holds eight placed copies of one hardened partition,
``mdf_slice``. A slice serves four clients and contains six 256x128 SRAM
macros, four for the log and two for the snapshot, 48 in the block. The
slices stand in two columns of four, and the top logic lies in a spine
between them. Slice ``s`` serves clients ``4s`` to ``4s+3``. Slices 0 to 3
form the west column from north to south, and slices 4 to 7 the east column.

Ports, registers, packet formats and the outcome of each collision are given
in Bagheria-MDF interface. This page gives the reasons and the numbers behind
them. Targets and limits are the specification's (Bagheria-MDF requirements).

Units
-----

====================  ==========================================================
Top unit              Function
====================  ==========================================================
``u_ingress``         registers ``in_*``, separates ticks from configuration
                      packets, checks instrument, channel and timestamp order
``u_sequencer``       stamps the sequence number and keeps the block counters
``u_config``          decodes configuration packets into accesses on one
                      slice's ``cfg_*`` port or the block registers
``u_status``          status FIFO of 8 words and the ``st_*`` stream
``u_broadcast``       stage A at the north end of the spine, and beside each row
                      a stage B register and a return register
``u_reset``           pipelines ``rst_n`` to the rows and holds ``in_ready`` low
                      until every slice has cleared its snapshot
====================  ==========================================================

=========================  =====================================================
Slice unit                 Function
=========================  =====================================================
``u_write``                registers ``bc_*``, writes the log and snapshot
                           banks, keeps the slice head and newest timestamp
``u_arbiter``              one arbiter for each of the six banks
``u_read_mux``             takes the banks' read data to the four cursors
``u_cursor_0`` to ``3``    position, state, filter, prefetch buffer and egress
``u_registers``            masks, cursor control and counters on ``cfg_*``
``u_capture``              the slice's register stage of the capture bus
=========================  =====================================================

The SRAMs are ``u_log_bank_0`` to ``u_log_bank_3`` and ``u_snap_bank_0`` and
``u_snap_bank_1``, each a ``mdf_sram_256x128`` wrapper around
``fakeram_256x128``. Clock gates are ``mdf_clock_gate`` wrappers.

Ticks and sequence numbers
--------------------------

The tick word, the order in which an ingress word is classified, the numbering
of logged ticks and the placement of a sequence number in the log banks and of
an instrument in the snapshot banks are given in Bagheria-MDF interface,
section Tick format. Classification happens in the decode stage of the north
cluster. A dropped word takes no sequence number and does not reach a slice.

Sequence numbers are 32 bits wide and wrap. Two of them are compared by their
difference modulo 2^32, which is correct only while the true difference is
below 2^31. A client that holds ``cl_tready`` low for 2^31 ticks (about 3.8 s
at the sustained rate) would alias. A cursor therefore does not rely on one
comparison made when it next needs a position. It compares its position with
the watermark in every cycle and latches the result in a sticky behind flag.
The watermark moves by at most one entry a cycle, and the crossing is therefore
seen in the cycle in which it happens.

Log, snapshot and watermark
---------------------------

A slice writes each broadcast tick into log bank ``q[1:0]``. Consecutive ticks
visit the four banks in turn, and one bank takes at most one write in four
cycles. An in-order tick is also written into the snapshot entry of its
instrument. The log is not cleared after reset. A cursor reads only between its
position and the head, which both start at 0, and old contents are not read.

A log entry is overwritten 1,024 sequence numbers later. The watermark keeps a
guard of 16 entries below that (see Bagheria-MDF interface, section Cursor
operation, for the formula). The guard covers the writes that can land
between a cursor's watermark check, made on its request register, and the
SRAM read of that position. A request waits at most one cycle for the write
and three cycles for the other cursors under rotating priority, so about six
writes can land at one write a cycle. The guard of 16 leaves a margin over
that, and the pipeline model is to confirm it.

The snapshot holds one entry for each of the 512 instruments, with the
timestamp of its newest in-order tick. An out-of-order tick does not write it.
Otherwise a late tick could replace a newer value that a replaying cursor had
not yet delivered, and that value would be lost to the client.

Cursors
-------

A cursor is in one of three states, read in ``STATE``.

=======  ================================================  ============================================
State    Entered                                           Left
=======  ================================================  ============================================
live     after reset (position 0, bound 0), when enable    when the behind flag is set and the buffered
         is set while idle, or after a replay pass         entries are delivered, or enable is cleared
         ends ahead of the watermark
replay   from live when behind, or after a pass whose      when a pass ends, or enable is cleared
         rejoin point fell behind the watermark
idle     when ``CONTROL`` enable is cleared                when enable is set
=======  ================================================  ============================================

A live cursor asks for its next position only while a prefetch slot is free and
its behind flag is clear. Each entry read is passed or dropped by the
subscription filter, and either way its timestamp can raise the cursor's bound.
The bound is the largest timestamp of the log entries read, which an
out-of-order tick cannot raise.

When the flag sets, the cursor stops reading the log and first delivers what it
has buffered. It then records the slice head as its rejoin point ``R`` and the
newest in-order timestamp as ``T_R``, and reads the 512 snapshot entries once.
It delivers each entry whose timestamp is greater than its bound and whose
channel it subscribes to, with ``cl_tuser`` set. The pass has no upper limit at
``T_R``. An earlier form of the rule delivered only entries up to ``T_R``, and
a slow client then never received a busy instrument, because that instrument
had always been written again after ``T_R`` when the pass reached it. After the
pass the bound becomes the larger of the bound and ``T_R``, and the cursor
rejoins the log at ``R``. In-order ticks newer than ``T_R`` all lie at ``R`` or
later. While the cursor replays, the same sticky comparison is made on ``R``,
and if ``R`` has fallen behind when the pass ends, the cursor makes another
pass.

Note the consequences, which the testbench must accept:

* a value delivered by a replay can be delivered again by the log after the
  rejoin, and a log tick after the rejoin can be older than a replayed value
  of the same instrument
* a pass that follows a pass without a rejoin can repeat entries of the first
* an out-of-order tick is not in the snapshot, and a replay can omit it

A pass that delivers all 512 entries takes 1,024 cycles at the client's full
rate. The sustained write rate logs 512 ticks in that time, which leaves about
496 of the 1,008 entries for bursts above the sustained rate. A longer burst,
or a slow client, makes the cursor pass again, and each new pass delivers the
newest values.

Bank arbitration
----------------

Each of the six banks has its own arbiter, which grants one row a cycle. The
write always wins, and the cursors' reads wait a cycle. All cursors that ask
for the granted row share that read. Requests come from registers, and the
grant drives the macro's address, chip enable and write enable in the same
cycle. The bank select is registered with the grant and steers the read data
into each cursor's read register.

On a log bank, cursors asking for other rows are served in rotating priority.
At a sustained write every two cycles and four cursors at one entry every two
cycles, each log bank is busy five cycles in eight.

On a snapshot bank, the cursor whose pass started first is served first. A
cursor that starts a pass while another is replaying starts at that cursor's
current entry and wraps, so that the two share their reads as long as both
clients keep up. Under rotating priority the passes of four cursors could drift
apart after one stalled, share no reads, and need up to 1,024 reads of one
bank, so a pass could outlast the log. With the oldest pass first, the oldest
replaying cursor waits only for writes. Its pass costs at most 256 reads of
each bank, which take at most 512 cycles with all sustained writes on that
bank. The pipeline model is to check the worst pass of four cursors against the
log's margin.

Configuration and status
------------------------

A configuration packet travels in order with the ticks. It is decoded in the
cycle after it enters the ingress register, and its status word is reserved
then. A slice access then follows the broadcast stages to its row.

====  =================================================================
Edge  Configuration access
====  =================================================================
0     packet in the ingress register
1     decode, ``cfg_*`` register in the north cluster, word reserved
2     broadcast stage A
3     broadcast stage B drives the slice's ``cfg_*`` port
4     slice input register
5     slice answer on ``rsp_*``
6     row return register
7     north register
8     status FIFO
9     earliest status word on ``st_data``
====  =================================================================

All slices answer at the same fixed latency, and an access to the block
registers or a bad packet is answered through a delay line of the same
length in the north cluster. Answers therefore reach the status FIFO in
packet order and never collide, and the FIFO needs a single write port.

A status word is reserved at decode, because ``rsp_*`` has no ready and an
answer in flight cannot be stopped. The FIFO's words and the answers in flight
together may not exceed the FIFO's 8 words. While they make 8, a configuration
packet waits at decode, and the ticks behind it wait with it. Because
``in_ready`` comes from a register, the ingress has a skid buffer of two words,
and ``in_ready`` falls when it is full. A stream of ticks alone does not lower
``in_ready``. Without the reservation, three packets decoded while the FIFO
held six words would each have seen room, and one answer would have been lost.

Reset
-----

The block has one clock and one reset, so no part of it is reset alone.
``rst_n`` is registered at the north cluster and then follows the tick path,
one stage at a time, to the row registers and the slice boundary. The
minimum length in Bagheria-MDF interface, section Reset, is the answer path
of 7 cycles from the ingress register to the north register (see Configuration
and status) with one cycle to spare. Neither an answer nor a stale
``rsp_cleared`` launched before the reset can then reach the north cluster
after its own reset has ended.

Reset clears the control state of all units: the head, the newest in-order
timestamp, the block counters, the masks, the cursor registers, the status FIFO
pointers and the valid flags. Data registers are not reset. The log is not
cleared, and the capture bus keeps moving. After ``rst_n`` rises, each slice
writes timestamp zero into one row of both snapshot banks a cycle, which takes
256 cycles, and then sets ``rsp_cleared``. A zero timestamp is not greater than
any bound, and a replay does not deliver a cleared entry. Until all slices have
reported, ``in_ready`` stays low. In the first cycle in which it is high, a
tick or a configuration packet is taken and handled as at any other time,
against the reset values of the registers.

A clock gate in front of registers that are reset must be open while reset is
asserted, or those registers stay on the free clock. Otherwise a mask behind a
gate that opens only on a register write keeps its old value through reset.

Pipeline and latency
--------------------

====  ================================================  =====================
Edge  Stage                                             Place
====  ================================================  =====================
0     tick accepted into the ingress register           north cluster
1     sequence stamp and decode                         north cluster
2     broadcast stage A                                 north cluster
3     broadcast stage B                                 spine, beside the row
4     slice input register                              slice, spine edge
5     log and snapshot write, head update               slice macros
6     cursor request register                           slice
7     grant, address and SRAM read                      slice macros
8     read register after the bank mux                  slice
9     filter and prefetch buffer                        slice
10    first beat in the egress register                 slice, outer edge
====  ================================================  =====================

A tick reaches the port of a client that is caught up 10 cycles after it is
accepted, against the 14 allowed. All rows have the same two broadcast stages,
and the tick reaches the eight slices in the same cycle.

The cycle that ends at edge 8 starts with the macro's access. The macro has
only a typical timing view, with an access of 218 ps, and sign-off derates it
by 10%. About 240 ps of the cycle then go to the access, and about 600 ps
remain for the bank mux and the wire to the read registers. Both figures are
estimates until a slow-corner view of the macro exists.

Throughput and prefetch depth
-----------------------------

Because an entry leaves as two beats, a cursor can deliver at most one entry
every two cycles, which is the rate required under full write load. A prefetch
slot is released when its second beat is loaded into the egress register. It is
then refilled through the request, grant and read, read register and buffer
stages, so it turns around in 6 cycles: two to send its entry and four to
refill. A cursor with ``PREFETCH_DEPTH`` slots can therefore deliver that many
entries every 6 cycles.

=====  ==============================  ========================================
Depth  Rate                            Spare
=====  ==============================  ========================================
2      one every three cycles          none, below the required rate
3      one every two cycles            none, so every bank wait costs rate
4      one every two cycles            2 cycles a slot for bank waits
=====  ==============================  ========================================

Releasing the slot on the acceptance of the last beat instead would add a
cycle to the turnaround and make depth 3 fall short as well. Depth 4 is
planned, and 2 to 8 are accepted. ``PREFETCH_DEPTH`` is the sizing lever. It
is set after the first synthesis to bring the slice nearest 26,000 cells, and
the workload run of the testbench measures the rate that results.

Clocking
--------

There is one clock, ``clk``, in both modes. Corners, derates and
uncertainties are the specification's.

In the top, the clock runs from its pin on the north edge at the spine down
the spine to its middle, and from there through branches of equal length to
one tap for each row, at the row's mid-height. Each tap sits about
710 um of wire from the pin. Each tap drives the two slice clock pins of its
row, which are at mid-height on the spine edge, and the row's stage B and
return registers. The four taps must agree within 10 ps at both corners. Taps
in series along one trunk would clock row 3 about 240 ps after row 0 at the
slow corner, which no single slice budget can absorb.

The slice's tree adds its own insertion delay behind the pin. The top's
registers in the north cluster are clocked later by the same amount, so that
they line up with the slices' registers, and the flat timing script reports
each slice's register arrival against the top's. Because the slice ports are
registered, this alignment is what lets one budget split each period between
the top and a slice.

Scan and clock gating
---------------------

Every register is a scan flop. A slice has four chains. The top joins each
chain index through the four slices of a column, from north to south, and adds
two chains of its own, which gives ten chains at the block. The assignment of
``scan_in`` and ``scan_out`` bits to chains is in Bagheria-MDF interface,
section Block ports. The chains enter on the north edge and leave on the south
edge, so that the scan ports' paths stay short.

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in ``shift``,
where the clock runs at 100 MHz. Timed as a signal in ``func``, it would have
to cross about 660 um of spine and a slice's scan-enable tree in one cycle to
reach rows 2 and 3, which needs about 514 ps against 413 available. The
requirements have no at-speed capture mode.

Clock gates sit in front of the prefetch slots, the read registers, the
register file and broadcast stage B, with their test enable on ``scan_en``.
Flip-flops use LVT. SLVT goes only where a path needs it and stays below the
specification's share of the cells.

Floorplan
---------

The outline is derived from the slice and the spine's wiring. Cell figures are
the plan's estimates. The run table in runs/ holds the measured cell counts,
areas and utilization.

==========================  ===========  =========================================================
Item                        Size         Derivation
==========================  ===========  =========================================================
Slice standard cells        3,600 um2    26,000 cells, about 4,500 of them scan flops (estimate)
Macro                       16.72 x 84   from the macro's LEF (um), so six take 8,427 um2
Slice outline               119 x 190    12,027 um2 of cells and macros at 53% is about 22,700
                                         um2, and an aspect of 1:1.6 gives 119 by 190 um
Spine                       40 um        see below
Gap at the outer edges      3.5 um       holds the top's client port buffers
Channel between rows        10 um        below the specification's 12 um, carries the capture
                                         bus from one slice to the next
North and south bands       15 um        room for the top's capture port buffers and pin escape
Die                         285 x 820    2 x 119 + 40 + 2 x 3.5 um wide, 4 x 190 + 3 x 10 +
                                         2 x 15 um high
==========================  ===========  =========================================================

The rows lie 15 to 205, 215 to 405, 415 to 605 and 615 to 805 um below the
north edge, with their clock taps at 110, 310, 510 and 710 um.

Utilization counts cells, taps and macros over the core, as sign-off reports
it. The sign-off configuration plans 52,000 cells a slice and 28,000 at the
top for its size check. The outline is sized from cell area, and it holds as
long as the slice's cell area stays near the estimate, whatever the count.

Spine
~~~~~

The spine's width is set by its vertical wires on M7, which has a pitch of 64
nm. About 450 long wires run along it: the broadcast and
configuration trunk from stage A to the four rows, the rows' answers on their
way north, reset and scan. At 30 um the spine has 468 tracks, too few for
those wires and the power drops. At 40 um it has 625. The final width comes
from the top's global route.

Slices
~~~~~~

West column slices are placed R0 and east column slices MY, and each slice then
has its spine edge toward the spine and its outer edge toward the block edge.
Each group of pins lies on the edge that faces its partner.

=============  ==========================================  =====
Slice edge     Ports                                       Pins
=============  ==========================================  =====
spine          ``bc_*``, ``cfg_*``, ``rsp_*``, ``clk``,    248
               ``rst_n``, ``scan_*``
outer          ``cl_*`` of four clients                    272
north          ``cap_in``                                  128
south          ``cap_out``                                 128
=============  ==========================================  =====

Inside a slice (R0 shown), the macros form three columns of two, with their
pins toward the west and the cursors. The log banks, which the cursors read
all the time, take the two western columns, and the snapshot banks, read only
during a replay, take the eastern one beside the write port. The cursors, read
mux and egress fill a strip of about 38 um along the outer edge, and the write
port and registers a strip of about 19 um along the spine edge. With three
macro columns of 16.72 um and two channels of about 6 um between them for pin
access and the macros' hold buffers, the strips make up the width of 119 um.
The two macro rows of 84 um and a channel of 12 um between them take 180 um of
the height.

Capture bus
~~~~~~~~~~~

The slice's capture register sits in the 12 um channel between the macro rows,
so each leg from a capture pin to the register is
about 95 um. The bus crosses both macro rows on M5, which runs north to south
with a pitch of 48 nm. The three macro columns have about 1,045 M5 tracks over
them, of which the bus takes 128, and M6 carries the jogs. The block's capture
pins lie straight above and below the slices' capture pins.

Layers
~~~~~~

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power mesh. The slice grid has M1 and M2 rails and M5 and M6
straps, and its supply pins are on M6. The top drops to them through M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop may be at most 3% on each rail, and since the drops of the
two levels add, the share is 1% inside a slice and 2% in the top. With each
macro counted at 5 mW at full access, the block is estimated to draw about 1.6
W/mm2. The top is fed as the chip's bumps would feed it, at the pitch given in
Bagheria-MDF integration notes, section Power. Each bump is modelled as a 16
um pad with its source points on the M9 straps under it.
On this kit at that density, one source point a bump gives about 2.7% of
drop, and the pad model about 1.3% (first design review, finding 11). These
figures rest on the abstract macro power and are estimates until the top's
sign-off IR check has run.

Budgets
-------

Every slice input except ``cl_tready`` is registered at the boundary, and
each slice output comes from a register. Each slice port budget therefore
splits one period between the top and the slice. One slice constraint set
holds for all eight placements: column ends beside the spine's north and south
ends, middle slices next to each other, and both orientations.

Version 1 of the slice budgets, set at RTL freeze, is below. The delays are
outside the slice.

==========================  =============  ===================================================
Slice port                  Outside        Reason
==========================  =============  ===================================================
``bc_*``, ``cfg_*``,        about 300 ps   stage B clock-to-output and the wire from the
``rst_n`` in                               spine to the farthest spine-edge pin of the row
``rsp_*`` out               about 300 ps   the wire to the row's return register and its setup
``cl_*`` in and out         about 520 ps   the block's 445 ps, the top's port buffer (33 to
                                           46 ps at the slow corner), the wire across the
                                           outer gap and a margin for the clock offset
``cap_in``, ``cap_out``     about 430 ps   the block's 355 ps with the same port buffer, wire
                                           and margin at a column end
every port in ``shift``     4 ns           as at the block
==========================  =============  ===================================================

The ``cl_*`` and ``cap_*`` budgets first added only 15 ps to the block's. The
top's port buffer alone takes more than that, and all client ports would have
missed the 20 ps correlation by up to 11 ps (first design review, finding 13).
Both budgets now add 75 ps to the block's. Between two middle slices the
capture path is a register in one slice and a register in the next, so it needs
far less than its budget. ``cl_tready`` keeps about 338 ps inside the slice to
reach the egress load and the slot release, which makes it the tightest input.

The budgets are revised exactly once, from the first flat run. Each changed
budget is recorded with the figure from that run that caused it, and the slice
is then closed again. In the final flat run at both corners, no slice port
path may have a slack more than 20 ps worse than the slice's own sign-off gave
for that port.

One question is open. The block's output budgets do not yet count the clock's
delay from the north pin to the row taps, about 284 ps at 0.4 ps/um over the
710 um, so a ``cl_*`` or ``cap_out`` path that closes at the slice can miss in
flat timing. The intended fix is to count the tap delay in every block port
budget and to cap the tap delay plus the slice's insertion delay. It is to be
settled with the top's clock tree and the first flat run, which has not been
made.

Protocol models
---------------

The cursor and replay rules are checked in the pipeline model
(model/protocol/pipeline.m) at the smallest size at which requests collide,
with a narrow sequence number so that the wrap is reached. It is to confirm
the guard, the sticky flag across a wrap, and the worst replay pass of four
cursors against the log's margin. The model has not been run yet. Each
counterexample that it finds becomes a bench case.
