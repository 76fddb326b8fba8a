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
between a cursor's last watermark compare that passed and the SRAM read of
that position. The behind flag is registered, and a log request that has not
been granted by the cycle after the flag sets is withdrawn. At most two writes
can then land in between, and the pipeline model finds 2 the smallest guard
that holds (see Protocol models). The guard of 16 leaves 14 entries to spare.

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
live     after reset (position 0, bound 0), when enable    when the behind flag is set, or enable is
         is set while idle, or after a replay pass         cleared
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

When the flag sets, the cursor stops reading the log. In the next cycle it
records the slice head as its rejoin point ``R`` and the newest in-order
timestamp as ``T_R``, and its pass starts. Its buffered entries are delivered
first, and the pass, which reads the 512 snapshot entries once, follows them.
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
newest values. Because ``R`` is taken when the pass starts, the cycles in which
a client stays stalled after it leaves the log count against ``R`` as well.
Under the sustained write rate, a client that stays stalled for about 500
ticks after it leaves finds ``R`` behind the watermark at the end of its pass,
and a second pass follows.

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
bank. The pipeline model checks the worst pass of four cursors against the
log's margin (see Protocol models).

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
remain for the bank mux and the wire to the read registers. On the placed slice
the SRAM reads keep more than 280 ps at the sign-off reading
(runs/slice_place_2.rst). These figures rest on the typical view and remain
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
8      one every two cycles            10 cycles a slot for bank waits
=====  ==============================  ========================================

Releasing the slot on the acceptance of the last beat instead would add a
cycle to the turnaround and make depth 3 fall short as well. The depth runs of
the slice testbench (``make depth-runs``) measure the rate at depths 2, 3 and
4, and their figures are given in Bagheria-MDF design review, first review,
finding 3.

``PREFETCH_DEPTH`` is the sizing lever, and depths 2 to 8 are accepted. The
first synthesis was run at every depth to bring the slice nearest the planned
26,000 cells (runs/synthesis.rst).

=====  ======  ==========  ============
Depth  Cells   Flip-flops  Cell area
                           (um2)
=====  ======  ==========  ============
2      14,443  3,784       2,181.0
3      14,951  4,308       2,355.1
4      15,772  4,832       2,550.9
5      16,600  5,356       2,740.4
6      17,181  5,880       2,912.3
7      18,008  6,404       3,106.7
8      18,515  6,928       3,297.0
=====  ======  ==========  ============

Cells count the six macros, and the area is that of the standard cells alone.
No depth reaches 26,000 cells, because synthesis maps much of the logic into
complex AND-OR cells. Depth 8 comes nearest in count, and its area is nearest
the 3,600 um2 from which the slice was first sized, so depth 8 is chosen.

Clocking
--------

There is one clock, ``clk``, in both modes. Corners, derates and
uncertainties are the specification's.

In the top, the clock runs as a hand-placed trunk from its pin on the north
edge down the spine's clock corridor to the middle of the spine, then in equal
runs north and south to a branch point in the channel between rows 0 and 1 and
in the channel between rows 2 and 3, and from each branch point to the tap of
each row, at the row's mid-height (runs/top_route_1.rst).

==========================  ==========  ==================
Run                         Length      Buffers
==========================  ==========  ==================
North pin to middle         425.4 um    4
Middle to each branch       208.7 um    2
Branch to each tap          104.4 um    1 (the tap)
Middle to the north         393.7 um    5, the delay
cluster's tap                           buffers and the tap
==========================  ==========  ==================

The trunk's buffers are placed at most 110 um apart and locked, so that no
repair moves or resizes them. Since release 1.2 they are SLVT BUFx12f cells
(LVT before), and the trunk's nets keep minimum-width wires on M6 and M7 at
three times the minimum spacing, which cuts their coupling. A trunk of wide
M6 and M7 wires (0.16 um) with repeaters 215 um apart was tried for release
1.2 and dropped. The layout stages extract with the layout tool's
``extract_parasitics`` and sign-off with OpenROAD's OpenRCX, both on the
platform's ``rcx_patterns.rules``. That file gives each layer one width, and
OpenRCX reads every wire at it, so sign-off read the wide trunk at four
times the resistance and two thirds of the capacitance that the layout tool
read (runs/clock_1.rst, section Extraction).

Each tap drives the two slice clock pins of its row, which are at mid-height
on the spine edge, and the row's clock
gate and its stage B, return and reset registers through a tree of its own.
The four taps must agree within 10 ps at both corners, and the clock stage
stops before routing if they do not. Taps in series along one trunk would
clock row 3 about 240 ps after row 0 at the slow corner (an estimate), which
no single slice budget can absorb.

On the routed slice views the taps agree within 2.6 ps at SS and 2.1 ps at
FF, and they are clocked 328.3 to 330.9 ps (SS) and 214.2 to 216.3 ps (FF)
after the pin (runs/top_route_2.rst).

The slice's tree adds its own insertion delay behind the pin, 211.7 to
230.9 ps at SS and 122.5 to 136.3 ps at FF over its register clock pins
(runs/slice_route_1.rst). The tap trees hold the row registers back by the
same amount, and the north cluster's tree hangs behind a delay chain from the
trunk's first buffer, so that the top's registers line up with the slices'
registers. The flat timing script reports each slice's register arrival
against the top's. Because the slice ports are registered, this alignment is
what lets one budget split each period between the top and a slice.

The delay chain was set on placement estimates, and the routed trunk is about
31 ps faster at SS than estimated. On the routed top the slices' registers are
clocked at 532.6 ps (SS) and 341.3 ps (FF), and the north cluster's registers
at 584.4 ps and 343.9 ps, so the north cluster is 52 ps late at SS and 3 ps
late at FF (runs/top_route_2.rst).

The clock stage now sets the north cluster's delay on late arrivals at both
levels. The slice views' clock-tree paths give the earliest and latest
sinks, and the earliest are the SRAMs, so their midpoint lies 22.8 ps before
the slice flops' late arrival at SS. A step of the top's flow
(``flow/top/slice_registers.tcl``) therefore reads the slice's finished
database at each corner and writes the mean late clock latency of its flops
against the slew at its ``clk`` pin, and the clock stage aligns the top's
registers to that. The middle and return runs of the trunk stand 2 um either
side of the branch runs, so that the north and south branches see the same
coupling. On the layout of runs/top_route_5.rst the taps agree within 6.3 ps
at SS and 5.6 ps at FF, and the slices' registers sit -3.0 to +3.3 ps (SS)
and +1.4 to +6.9 ps (FF) from the top's.

Release 1.2 shortens both trees (runs/clock_1.rst). The slice's tree is
built of SLVT buffers, and the slice flow swaps each RTL clock gate
(ICGx1, RVT) for ICGx2_ASAP7_75t_SL before the tree. The tree builder pads
every ungated branch to the gated ones, so the faster gate shortens the
whole tree. The top's row trees, north delay and row clock gates use the same
SLVT cells and gate, so that both levels scale alike from SS to FF. The
top's ECO stage sets the north delay again on extracted wires, because the
clock stage sets it on placement estimates: it drops delay buffers and picks
the flavour of those left until the top's registers lie nearest the slices'
at the worse corner, routes the chain and reads the constraints again before
its hold repair.

Release 1.4 removes three causes of the late clock of release 1.3
(runs/trunk_1.rst). The spine's repair-buffer chains, which carry the rows'
broadcast registers down the spine, ran on the M7 track beside the trunk,
which the trunk's spacing of 0.096 um allowed, and added up to 3.6 fF of
coupling to a 106 um hop. The taps came 8.8 ps later at SS than in 1.2, 6.5
ps of it in the trunk's wire. The trunk's rule now spaces it 0.192 um, so
that no other route comes within four tracks.

The north cluster must follow the slices' flops at SS and at FF alike. A
buffer's delay is about 1.6 times longer at SS than at FF, and a wire's is
the same at both, since the kit has one set of RC rules. The slices' flops
see more wire on their way from the pin than the top's registers, so a top
that lines up at SS comes out early at FF, and each delay buffer widens the
gap. In 1.3 the north cluster was 13.8 ps late at SS and 7.2 ps late at FF.
The return run to the north cluster now takes hops of 135 um in place of
110 um, which drops one of its buffers for wire, and the ECO can give each
delay buffer one of six cells, 1 to 3 ps apart. In release 1.4 the north
cluster is 1.9 ps late at SS and 0.8 ps at FF, and the rows stay early at
FF and late at SS, so the top's registers lie +3.2 ps (SS) and -2.1 ps (FF)
from the slices' flops (runs/trunk_2.rst).

The ECO and the slice register table now extract as sign-off does. The
layout goes to OpenROAD's extractor as DEF, with the platform's via
resistance on each cut layer (``flow/extract.tcl``). The layout tool's own
extractor gives the cuts no resistance and read a trunk hop up to 4.5 ps
faster, so the north delay that it chose in 1.3 left the top's registers
2 ps later in sign-off than the ECO had read.

Top timing ECO
~~~~~~~~~~~~~~

The top's last layout stage (``flow/top/11_eco.tcl``) aligns the north
cluster, repairs hold and trades the hold buffers' delay back for setup on
the routed top. Sign-off counts the block's ports from the register nearest
the mean clock arrival, and picks that register afresh at each corner. The
ECO has both corners loaded, so its constraints pick one register for both.
It therefore finds sign-off's register at SS and at FF, repairs hold with the
ports counted from the FF register and swaps buffers for setup with them
counted from the SS register. ``scan_en`` is free in both steps and is
repaired like every other input, because both modes hold it by case analysis
and no other stage sees its branches. Release 1.3 used fixed margins in
place of the registers (8 ps on the inputs into the top's registers, 1.5 ps
on those into the slices and 6 ps on ``scan_en``), set from trials on one
layout. They are gone.

The buffer swaps keep ``scan_en`` held, as sign-off does, because its
paths to the 2,500 scan enable pins otherwise fill the list of late ends.
Their hold guard moves the ports' hold delays by the FF register's distance
from the SS register at FF, so that it reads hold as sign-off does there.

The clock stage leaves the inputs out of its own hold repair and the ECO
repairs them. On placement estimates the clock stage read the rows 12 ps
later than the north cluster at SS, where extraction reads them alike, and
its pick of a row register as reference padded the inputs into the north
cluster with 766 buffers (1,015 in the top at commit c1ad8ae, against a
target of 800 at most).

The ECO aims at 5 ps of hold (``eco_hold_margin``) and 12 ps of setup
(``eco_setup_margin``). ``make eco-gap``, a step of ``make signoff``, tables
its timer's input hold after the swaps against sign-off's at SS and FF, by
kind of end, with ``scan_en`` read by the flat scan enable run.

On the release 1.4 layout (make signoff at 6a71d05, runs/eco_1.rst), in ps
of hold slack, the gap being sign-off's worse corner less the ECO's timer:

=================  ===========  ===========  ===========  ============
Ends               ECO's timer  Sign-off SS  Sign-off FF  Gap (ps)
=================  ===========  ===========  ===========  ============
``scan_en``        +6.6         +46.4        +5.1         -1.5
top's registers    +5.0         +38.0        +5.1         +0.1
slices             +5.3         +36.4        +5.2         -0.0
=================  ===========  ===========  ===========  ============

The gaps lie within 1.5 ps, inside the difference between the 5 ps aim and
the 3 ps that the flat scan enable check and the top's hold targets ask, so
no input is held early by a margin of its own.

Scan and clock gating
---------------------

Every functional register is a scan flop, and only the spare flops (section
Spare cells) are on no chain. A slice has four chains of 1,766 flops
(runs/slice_place_1.rst). The top joins each chain index through the four
slices of a column, from north to south, and adds two chains of its own, of
1,258 and 1,259 flops (runs/top_place_1.rst), which gives ten chains at the
block. The assignment of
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
Flip-flops use LVT, and SLVT must stay below the specification's share of
the cells. In release 1.3 it is 15.7% of the slice's cells, 14.4% of the
top's and 15.6% of the block's (``make check-shares`` in make signoff at
5dd9957, runs/release_6.rst), against 16.9%, 13.6% and 16.7% in release 1.2
(at 0bc2575, runs/release_5.rst) and 11.4% of the block's in release 1.1.
Both clock trees are SLVT, and the timing repairs after the slice's tree and
on its global routes add most of the rest, many of them on paths with slack
to spare: 27,503 of the block's SLVT cells outside the trees have more than
100 ps of setup slack at SS, and as LVT they would leak about 395 uW less at
TT (runs/slvt_1.rst).

The RTL's gate is ``ICGx1_ASAP7_75t_R``, and the clock tree stage of each
level swaps every gate for ``ICGx2_ASAP7_75t_SL``, so the final netlists
carry only the larger SLVT gate. The landing checks prove the slice's placed
netlist (``6_detail_place.v``) equal to the RTL, before that swap. Sign-off's
``equiv`` and ``rtl`` checks are therefore what cover the final netlist. The
scan shift simulation runs on the final netlists with the platform's cell
models, which come in the RVT flavour alone. It renames every cell of its
netlist copy to the ``_R`` flavour, so the behavioural model of the larger
gate must be named ``ICGx2_ASAP7_75t_R``. The platform's Verilog defines a
module of that name too, and the simulator keeps the last of two definitions.
The check therefore reads copies of the platform's files without the modules
that the project models (``scripts/cell_models.py``), and it fails when two
of its files define one module.

Hold delay cells
~~~~~~~~~~~~~~~~

The platform's don't-use list bars every fractional-drive cell (``*xp*``),
and the slice's hold repair after the tree frees the four delay cells
``HB1xp67`` to ``HB4xp67`` for its own run (``repair(delay_cells)`` in
``flow/slice/settings.tcl``). The bar keeps weak cells with small pins off
nets that they cannot drive. In the kit's Liberty the output transition of
every HB cell grows by about 17 ps per fF at SS, three times as fast as that
of ``BUFx2``, and its tables end at 23.04 fF where those of ``BUFx2`` go to
92.16 fF. Its output pin in the LEF is an M1 shape 18 nm wide whose stubs
are 50 nm long, against 107 nm on ``BUFx2``, which leaves the router fewer
access points.

Hold repair puts the HB cells in chains in front of the ends that miss hold,
and no port net may meet one. On the routed slice
of release 1.1 the 2,069 HB cells drive 1.3 fF on average at SS, and the
largest load is the data input of two SRAMs (``hold6897`` on ``wd_in[49]``
of log banks 1 and 3). Every figure stays inside the tables, whose load
index runs from 0.36 to 23.04 fF and slew index from 5 to 320 ps at both
corners (``make delay-cells`` on the database and parasitics of make signoff
at bc18ae9, runs/release_4.rst):

======  ============  ==================  ===================
Corner  Load          Input slew          Output slew
======  ============  ==================  ===================
SS      13.33 fF      140.8 ps            247.5 ps
FF      13.33 fF      101.1 ps            114.1 ps
======  ============  ==================  ===================

The figures are the largest over all HB cells. The same routed slice ends
detailed routing with no violation, and sign-off finds no open or short on
its 26,551 signal nets and no DRC error in the 52 of 260 windows that it
draws, so the small pins were reached. The router's antenna check also
reports none, but the kit has no antenna rules and that check proves
nothing. The functional SDC's 5% cell derate names no cells, so it applies
to the HB cells as to every other standard cell.

Floorplan
---------

The block's outline is derived from the slice and the spine's wiring. The slice
was first sized from the estimate of 3,600 um2 of standard cells (26,000 cells,
about 4,500 of them scan flops) and drawn at 119 x 190 um. The depth-8 netlist
placed at 57% in that core, with 12,540 um2 of cells, taps and macros. The
core was then resized for 53% of that figure at an aspect of 1:1.6, with its
height on the 2.16 um grid on which the rows and the macros' M4 pin tracks line
up, and its width on the 0.108 um grid (runs/slice_place_1.rst). The figures
below are measured, and each names its run.

==========================  =====================  ==========================================
Item                        Size                   Source
==========================  =====================  ==========================================
Macro                       16.72 x 84 um          the macro's LEF, six take 8,427 um2
Slice core                  121.716 x 194.4 um     runs/slice_place_1.rst, aspect 1:1.597
Slice die                   126.036 x 198.72 um    runs/slice_place_1.rst
Slice cells, synthesized    3,297.0 um2            runs/synthesis.rst, depth 8, no taps
Slice cells, placed         4,167 um2              runs/runs.csv (slice-place-2), with taps
Slice cells, routed         5,380 um2              runs/slice_route_1.rst, with taps and
                                                   12,025 hold buffers
Utilization, placed         53.2%                  runs/slice_place_2.rst
Utilization, routed         58%                    runs/slice_route_1.rst
Spine                       40.0 um                runs/top_place_1.rst
Gap at the outer edges      3.50 um                runs/top_place_1.rst, holds the top's
                                                   client port buffers
Channel between rows        9.98 to 10.03 um       runs/top_place_1.rst, below the
                                                   specification's 12 um
North and south strips      15 um                  runs/top_place_1.rst, capture port
                                                   buffers and pin escape
Die                         299.106 x 855.090 um   runs/top_place_1.rst
==========================  =====================  ==========================================

The die is larger than the 285 x 820 um first planned, because the slice is
126 x 199 um rather than 119 x 190 um. Each row's clock tap is at the row's
mid-height.

Utilization counts cells, taps and macros over the core, as sign-off reports
it. The sign-off configuration plans 52,000 cells a slice and 28,000 at the
top for its size check. The outline is sized from cell area, and it holds as
long as the slice's cell area stays near the placed figure, whatever the count.

Spine
~~~~~

The spine's width is set by its vertical wires on M7, which has a pitch of 64
nm. About 450 long wires run along it: the broadcast and
configuration trunk from stage A to the four rows, the rows' answers on their
way north, reset and scan. At 30 um the spine has 468 tracks, too few for
those wires and the power drops. At 40 um it has 625. The placed top's global
route has no overflow, and its tightest gcell lies in the spine at 82% of what
detailed routing can fill (runs/top_place_1.rst). The routed top has no
overflow either (runs/top_route_2.rst), so the spine stays at 40 um.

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

Inside a slice (R0 shown), the macros form three columns of two. The log
banks, which the cursors read all the time, take the two western columns, and
the snapshot banks, read only during a replay, take the eastern one beside the
write port. The south macro row stands R0 and the north row is mirrored (MX),
so that the address, enables and clock of all six banks face the middle
channel, where the arbiters sit. The north row sits 0.024 um above the row
grid, so that its M4 pins stay on tracks (runs/slice_place_2.rst).

=================================  ============
Strip of the placed slice          Size
=================================  ============
Cursor strip (outer edge)          39.96 um
Macro columns                      3 x 16.72 um
Channels between macro columns     5.96 um
Write strip (spine edge)           19.68 um
Middle channel between the rows    26.16 um
=================================  ============

The strips are those of runs/slice_place_1.rst. The cursor strip grew from
the planned 38 um, because at depth 8 the prefetch buffers fill it over most
of its height. The two macro rows of 84 um stand flush with the core's top and
bottom edges, which leaves the middle channel at 26.16 um rather than the
planned 12 um.

Capture bus
~~~~~~~~~~~

The slice's capture register and the single-input cells between it and its
ports are held in a capture band at the foot of the middle channel, next to
the long output wires (runs/slice_place_2.rst). Buffers that a repair adds on
these paths join the band too. The band was 3.24 um high, and is 4.32 um since
version 2 of the budgets, whose hold on ``cap_out`` filled it
(runs/slice_budgets_2.rst). The bus
crosses both macro rows on M5, which runs north to south with a pitch of
48 nm. The three macro columns have about 1,045 M5 tracks over them, of which
the bus takes 128, and M6 carries the jogs. The north leg from ``cap_in`` to
its buffer in the band is about 107 um of M5. Each ``cap_out`` is driven by a
BUFx12f held in the band, and its worst slew at SS is 193 ps
(runs/slice_route_1.rst). The block's capture pins lie straight above and
below the slices' capture pins.

Layers
~~~~~~

Slices route their signals on M2 to M6 (runs/slice_route_1.rst) and the top
on M1 to M7. M8 and M9 carry the top's power mesh. The slice grid has M1 and
M2 rails and M5 and M6 straps, and its supply pins are on M6. The top drops to
them through M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop may be at most 3% on each rail, and since the drops of the
two levels add, the share is 1% inside a slice and 2% in the top. With each
macro counted at 5 mW at full access, the block is estimated to draw about 1.6
W/mm2. The top is fed as the chip's bumps would feed it, at the pitch given in
Bagheria-MDF integration notes, section Power. Each bump is modelled as a 16
um pad with its source points on the M9 straps under it.
On this kit at that density, one source point a bump gives about 2.7% of
drop, and the pad model about 1.3% (first design review, finding 11). The
source points of the top's drop analysis are in
``signoff/mdf_top.sources.toml``. These figures rest on the abstract macro
power and are estimates. In the sign-off of ``make signoff``
(runs/make_signoff_1.rst) the worst rail drops 1.68% in the top and
0.63% in a slice, 2.32% together against the 3% allowed.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a logic fix
after tape-out can be made in the metal layers alone. The cells are grouped
in clusters, each of which can carry one small fix on its own. A fix of this
block would be one of the following kinds, and the cluster holds the cells
that each kind needs.

=================================  ============================================
Change                             Cells it takes
=================================  ============================================
state or counter bit               a flop, ``XOR2`` for the toggle, ``NAND2``
                                   or ``NOR2`` for its enable or clear
compare of a field                 ``XNOR2`` or ``XOR2`` a bit, ``NAND2`` and
                                   ``NOR2`` to merge them
mux select                         ``AO22`` with an ``INV`` on the select
term on a valid or an enable       ``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``
inverted polarity                  ``INV``
register (delay a valid a cycle)   a flop
long ECO wire                      ``BUFx2``
=================================  ============================================

One cluster holds 16 cells of 2.02 um2 (``spare(cells)`` in
``flow/slice/settings.tcl`` and ``spare_cells`` in
``flow/top/settings.tcl``):

==========================  =====  ==========  ============================
Cell                        Count  Area (um2)  Role
==========================  =====  ==========  ============================
``SDFHx1_ASAP7_75t_L``      2      0.729       scan flops
``XOR2x2_ASAP7_75t_L``      1      0.160       gate
``XNOR2x2_ASAP7_75t_L``     1      0.160       gate
``NAND2x1_ASAP7_75t_L``     2      0.175       gates
``NOR2x1_ASAP7_75t_L``      2      0.175       gates
``AO22x1_ASAP7_75t_L``      1      0.131       gate
``AOI21x1_ASAP7_75t_L``     1      0.117       gate
``OAI21x1_ASAP7_75t_L``     1      0.117       gate
``INVx1_ASAP7_75t_L``       2      0.087       gates
``BUFx2_ASAP7_75t_L``       1      0.073       gate
``TIELOx1_ASAP7_75t_L``     1      0.044       ties the cluster's inputs
``TIEHIx1_ASAP7_75t_L``     1      0.044       a free logic 1
==========================  =====  ==========  ============================

The cells are LVT, the flavour of the functional flops and most of the
logic, and of drive 1 or 2. The platform's don't-use list bars the
fractional-drive cells, for the reasons given in section Hold delay cells.
Note that a change of flavour needs new implant layers, so an ECO cannot
swap a spare to SLVT in the metal layers. The ``XOR2`` and ``XNOR2`` come in
drive 2 because that cell is smaller than the drive-1 cell in this kit.

Every gate input and each flop's ``D``, ``SI`` and ``SE`` is tied to the
cluster's ``TIELO`` on one net. With all inputs low every gate has a defined
output and draws only leakage. An ECO disconnects the pins that it needs from
that net and connects them to the fix. The ``TIEHI`` is left free for a fix
that needs a constant 1. Gates, tie cells and the tie nets are don't-touch,
so that no repair resizes, moves or removes them, and every spare is placed
``FIRM``, so that no legalization moves it.

The spare flops are the design's scan flop, so that an ECO that uses one can
also put it on a scan chain in metal: its ``SI`` goes to the ``QN`` of a
chain neighbour, its ``SE`` to that neighbour's scan enable net, and the
neighbour's old successor to its ``QN``. A chain then gains one inversion,
which the scan shift patterns must follow. Release 1.3's spares were plain
``DFFHQNx1`` flops, 0.27 um narrower each, so a used one added a register
that scan could neither load nor observe.

The spare flops are clocked from the tree (``spare(clocking)`` and
``spare_clocking`` set to ``tree``). Their clock pins join the level's clock
before the tree is built, so the tree builder balances them as it does any
other register. An ECO that uses one needs no clock wire and adds no load,
and the flop is clocked at its listed arrival, within the tree's skew of the
registers beside it, which the sign-off has already timed. The flops are not
don't-touch, because the tree builder stops on a don't-touch sink. The other
two schemes were built and timed for release 1.4 (runs/spares_3.rst):

- Tied to the ``TIELO``, the clock costs the tree nothing and saved 0.2 mW
  of clock network power in that trial. An ECO must then move the used
  flop's ``CLK`` from the tie to the nearest ungated leaf, which adds the
  wire and the pin to that leaf's load and clocks the flop at the leaf's
  arrival plus its wire, and the ECO's timing must then cover the new
  register. No landing check reports a tied clock pin, because the timer
  takes it for a constant.
- Joined to the nearest ungated leaf after the tree, the flops needed no ECO
  clock wire either, but they hang off the balance: at the top they were
  clocked 27 ps apart at SS, and the clock network power was the highest of
  the three.

The trial's slice tree with the flops on it had 289 clock buffers, against
292 tied and 296 on leaves, and release 1.3's 360 did not return, so that
rise came from the 1.3 layout's tree and not from the flops. A spare flop on
the tree is a register of ``clk``, so sign-off can pick one as the port
reference register of the standalone constraints. No trial did, and the
design does nothing to prevent it: the flop's clock pin stays on its tree net
whether or not an ECO uses it, so the reference and its arrival do not move.
The spare check fails a used flop whose clock pin has left the tree.

The clusters are placed by the stage ``5_1_spares`` of each level, after
global placement and scan stitching (``flow/spares.tcl``). The stage takes
cluster seeds among the registers' places. It picks each next seed where it
covers the most registers that no seed yet covers, within the seed radius,
until every register is covered, and then adds seeds at the register
farthest from any seed until the spare area is the placement share. The
radius is 5 um inside the reach target, which leaves room for a cluster's
own spread of about 3 um over two or three rows. Each cluster's cells stand
side by side on free sites of the rows nearest its seed. At the top a
cluster stays inside its seed's fence, the north cluster or a row, and off
the clock corridor.

=========================  ==============  ==============
Item                       Slice           Top
=========================  ==============  ==============
reach target               30 um           50 um
seed radius                25 um           45 um
share target               1% to 2%        1% to 2%
placement share            1.6%            1.6%
=========================  ==============  ==============

The placement share is higher than the middle of the target range because
the tree and the hold repairs add about a tenth to the standard-cell area
after placement. Releases 1.3 and 1.4 give (make signoff at 5dd9957 and
6a71d05, runs/release_6.rst and runs/spares_4.rst, and for the clusters the
spare stage's log, ``5_1_spares.log`` of each level):

==========================================  ==============  ==============  ==============  ==============
Figure                                      Slice 1.3       Slice 1.4       Top 1.3         Top 1.4
==========================================  ==============  ==============  ==============  ==============
clusters, for reach / for share             17 / 19         17 / 16         11 / 5          10 / 5
spare cells                                 576             528             256             240
spare area                                  67.2 um2        66.4 um2        29.9 um2        30.2 um2
share of the final cells                    1.49%           1.47%           1.54%           1.50%
farthest register from a whole cluster      18.4 um         21.0 um         35.5 um         37.9 um
==========================================  ==============  ==============  ==============  ==============

The spare cells' own power is nearly all in the flops' clock pins, and their
leakage is 0.6 uW a slice. Release 1.3 put the rise of its slice tree (354
buffers in place of 297, 2.298 mW of clock network power against 1.885 mW)
down to the spare flops on the tree. The trials above did not repeat it.

Protocol models
---------------

The cursor and replay rules are checked in two models in ``model/protocol``,
a message model (``messages.m``) and a cycle-by-cycle pipeline model
(``pipeline.m``), at the smallest sizes at which requests collide and with a
narrow sequence number, so that the wrap is reached. ``make model`` runs them,
and every run ends without an error. Each planted fault of ``make
model-faults`` is found. The runs, their sizes and their limits are given in
Bagheria-MDF protocol models.

The smallest guard that holds is 2 entries, against the 16 specified, and a
guard of 1 fails (Bagheria-MDF protocol models, section Guard). The bound
holds only because a waiting log request is withdrawn in the cycle after the
behind flag sets. Without the withdrawal the guard would have to be about 7,
a figure derived by hand and not checked in the model.

For the worst replay of four cursors (first design review, finding 7), the
reduced sweep's worst pass ends 15 writes after its start, within the log's
margin scaled to the model's snapshot (1,008 x 8 / 512 = 15.75). Without the
join, with every pass started at entry 0, one pass takes longer (Bagheria-MDF
protocol models, section Replay sweep). At full size the egress bounds a pass.
A cursor that delivers all 512 entries at one every two cycles takes 1,024
cycles, that is 512 ticks at the sustained rate, against the margin of 1,008. The pass of a
client that stalls has no bound, and that case was derived but not checked in
the model.

The rules that the models had to assume are now stated in Bagheria-MDF
interface, section Cursor operation and section Where requests meet. Each
counterexample that the fault runs gave is written as a bench case in
Bagheria-MDF protocol models, section Bench cases.

RTL freeze
----------

The RTL is frozen at commit 404fe90, which set ``PREFETCH_DEPTH`` to 8. No RTL
file has changed since, and the top's RTL is that of commit 65b2d9d, from
which the top's layout runs were built. An RTL change after the freeze must
give its reason, which is a run report, a design review finding or a failing
test.

Slice outline
~~~~~~~~~~~~~

The slice core is 121.716 x 194.4 um (1:1.597) and its die 126.036 x
198.72 um, sized for 53% utilization (runs/slice_place_1.rst). At the frozen
RTL the placed slice fills the core to 53.2% (runs/slice_place_2.rst, shown
below), and the top is built on that outline.

.. image:: ../runs/slice_place_2.png
   :width: 320

Block port budgets
~~~~~~~~~~~~~~~~~~

The block's port delays are the specification's. Each is the time taken
outside the block, counted from the mean clock arrival at the block's
registers, with a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every
output.

====================================  ==========  ==========
Ports                                 ``func``    ``shift``
====================================  ==========  ==========
``in_*``                              400 ps      4 ns
``cl_*``, ``st_*``                    445 ps      4 ns
``cap_in``, ``cap_out``               355 ps      4 ns
``rst_n``, ``scan_in``, ``scan_out``  445 ps      4 ns
====================================  ==========  ==========

The requirements give the client and status streams 445 ps on their outputs.
``cl_tready`` and ``st_ready`` are the inputs of those same streams, so they
take the same 445 ps. Both reach the egress load without a register, which
makes them the block's tightest inputs.

Slice port budgets, version 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice input except ``cl_tready`` is registered at the boundary, and
each slice output comes from a register. Each slice port budget therefore
splits one period between the top and the slice. One slice constraint set
holds for all eight placements: column ends beside the spine's north and south
ends, middle slices next to each other, and both orientations.

Version 1 of the constraint set is the one at freeze. It stood in
``constraints/mdf_slice.func.sdc``, ``constraints/mdf_slice.shift.sdc`` and the
port timing of ``signoff/mdf_slice.toml`` up to commit 20b7af5; those files
now hold functional version 2 and shift version 3, whose comments give the
earlier values. Each delay is the time taken
outside the slice, counted from the mean clock arrival at the slice's
registers, as sign-off counts it. Every minimum delay is 0 ps, and every input
is driven by a ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - Ports
     - Dir
     - Value
     - Reason
   * - ``bc_*``, ``cfg_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 300 ps
     - Stage B clock-to-output (59 ps), two buffers (100 ps), 115 um of wire
       from the spine to the farthest spine-edge pin (58 ps), tap skew
       (10 ps) and clock offset (20 ps) make 247 ps, rounded up.
   * - ``rsp_*``, ``scan_out``
     - out
     - 300 ps
     - 115 um of wire (58 ps), two buffers (80 ps), the return register's
       setup (16 ps), tap skew (10 ps) and clock offset (20 ps) make 184 ps,
       rounded up.
   * - ``cl_*``
     - in, out
     - 520 ps
     - The block's 445 ps, the top's port buffer (46 ps at the slow corner),
       the wire across the outer gap (5 ps) and a clock offset of up to 24 ps
       between the slice and the top.
   * - ``cap_in``, ``cap_out``
     - in, out
     - 430 ps
     - The block's 355 ps, the same port buffer (46 ps), 20 um from the block
       pin to a column end (10 ps) and clock offset (20 ps) make 431 ps.
       Between two middle slices the path is a register in one slice and a
       register in the next, and needs far less.
   * - every port in ``shift``
     - in, out
     - 4 ns
     - As at the block.
   * - load on ``cap_out``
     - out
     - 21 fF
     - A capture output drives the next slice's ``cap_in`` across 10 um of
       channel (2 fF). That pin reads 17 fF in the slice view, which is
       107 um of M5 down to its buffer in the capture band. The sum is
       rounded up.
   * - load on the other outputs
     - out
     - 5 fF
     - As at the block.

The ``cl_*`` and ``cap_*`` budgets first added only 15 ps to the block's. The
top's port buffer alone takes more than that, and all client ports would have
missed the 20 ps correlation by up to 11 ps (first design review, finding 13).
Both budgets now add 75 ps to the block's. ``cl_tready`` keeps about 338 ps
inside the slice to reach the egress load and the slot release, which makes it
the tightest input. On the routed slice it is the one end that misses at the
placer's sign-off aim, by 2.0 ps (runs/slice_route_1.rst), and the first whole
sign-off of that layout read +37.5 ps of setup slack at SS
(runs/slice_signoff_1.rst).

Slice port budget revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are to be revised exactly once, from the first flat run
(runs/flat_1.rst), and the slice then closed again. In the final flat run at
both corners, no slice port path may have a slack more than 20 ps worse than
the slice's own sign-off gave for that port.

The rule of one revision is missed in both modes, because each mode's budgets
were revised twice. In the functional mode, the draft of version 2 (commit
0acffd5) moved only the client ports, from 520 to 580 ps in and out, which is
the first table's value in runs/flat_1.rst. It answered the top's 23.4 ps
miss into ``cl_tready`` (runs/top_signoff_1.rst), and the slice met it on its
own (trial B2, +23.6 ps of setup and +10.6 ps of hold at sign-off's
slack check). With the other ports revised by the rule below, 580 ps no
longer closed (trial C2, -7.4 ps of setup and -12.7 ps of hold on the
``cl_tready`` registers). Functional version 2 (commit d53492a) replaced the
draft with 555 ps in and 565 ps out, which closed (trial D,
runs/slice_route_3.rst). In the shift mode, shift version 2 (commit d53492a)
came from the first flat run with the functional rule alone, and shift
version 3 (commit eafeced) followed the second flat run (runs/flat_2.rst),
which showed that shift version 2 had left out the top's wires and buffers on
every port that crosses to a block pin. The slice was closed on functional
version 2 and shift version 3, neither has changed since, and the budgets are
not to change again. Every set, the draft included, is kept in
``constraints/budgets/`` with ``budgets.csv``.

A port whose flat slack was L ps worse than the slice sign-off gave, with
L over 20 ps, is tightened by L - 20 ps plus 10 ps of margin, rounded up to
5 ps. Tightening a budget by B lowers the slack that the slice's own sign-off
reports by B, so the flat correlation then holds with 10 ps to spare. Ports
that lost 20 ps or less keep version 1. In the shift mode a port that crosses
the top to a block pin takes, on top of the block's 4 ns, what the functional
mode gives the slice beyond the block's functional budget (for example
4,110 ps for ``cl_tready``, 555 - 445 ps more than 4 ns), because the same
wires and buffers lie between them. Shift version 1 gave the shift mode the
block's 4 ns unchanged, and shift version 2 only added the functional changes
to it. The second flat run showed the client and capture ports losing up to
97 ps there (runs/flat_2.rst), and shift version 3 applies the rule above.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports (``func``)
     - Version 1
     - Version 2
     - Figure of the first flat run
   * - ``cl_tready``, setup
     - 520 ps
     - 555 ps
     - 44.9 ps lost at SS (slices 2 and 4); the top also missed setup by
       23.4 ps into ``cl_tready`` (runs/top_signoff_1.rst), which 555 ps
       covers with 10 ps to spare
   * - ``cl_tdata``, ``cl_tvalid``, ``cl_tlast``, ``cl_tuser``, setup
     - 520 ps
     - 565 ps
     - 54.3 ps lost at SS: the routed port buffer takes about 40 ps more than
       planned, and the slices' registers sit up to 8 ps after the top's
   * - the same outputs, hold
     - 0 ps
     - -15 ps
     - 24.6 ps lost at FF
   * - ``cap_in``, setup
     - 430 ps
     - 510 ps
     - 90.1 ps lost at the column ends (slices 0 and 4): the north strip's wire
       and the top's port buffer
   * - ``cap_out``, setup
     - 430 ps
     - 490 ps
     - 62.3 ps lost at the column ends (slices 3 and 7): the south strip
   * - ``cap_out``, hold
     - 0 ps
     - -40 ps
     - 49.4 ps lost at FF at the column ends
   * - ``scan_in``, setup in ``func``
     - 300 ps
     - 580 ps
     - 288.3 ps lost at the column ends: version 1 took every chain as coming
       from stage B beside the row, but a chain enters from the block pin
   * - ``scan_out``, setup in ``func``
     - 300 ps
     - 640 ps
     - 350.2 ps lost at the column ends, to the block pin
   * - ``rsp_cleared``, hold
     - 0 ps
     - -20 ps
     - 26.8 ps lost at SS (slices 0 and 4)

A negative hold budget makes the slice hold that output the given time past
the clock edge. The first table derived in runs/flat_1.rst added the whole
loss plus 10 ps (for example -60 ps of hold on ``cap_out`` with 500 ps of
setup). That left ``cap_out`` no window: on the trial layout it missed setup
by 13.4 ps at SS and hold by 17.0 ps at FF on one global route, since its
107 um output wire and 21 fF load make the path about five times slower at SS
than at FF. The record of the revision and its trials is
runs/slice_budgets_2.rst.

The second design review's case 2 asked whether the clock's delay to the row
taps cancels at the block's ports. Both levels count their port budgets from
the mean clock arrival at their own registers, so it cancels if the top's
registers are clocked in line with the slices' registers. In the final flat
run the slices' registers sit 5.1 to 12.4 ps after the top's at SS and 2.1
to 9.3 ps at FF, the four taps agree within 5.9 ps, every slice port path has
positive slack at both corners, and none is more than 20 ps worse than the
slice's own sign-off (runs/flat_2.rst).

Top port buffers
~~~~~~~~~~~~~~~~

The top buffers every port that switches with a ``BUFx2_ASAP7_75t_R``
(``port_buffer`` in ``flow/top/settings.tcl``). The floorplan stage inserts
the buffers and marks each one do-not-touch (``flow/top/1_floorplan.tcl``),
and global placement locks each client port's buffer in the outer gap in line
with its pin (``flow/top/4_global_place.tcl``). The mark keeps every repair
from resizing or removing a port buffer, and the ECO stage's buffer swaps
pass over them as well (``flow/top/11_eco.tcl``).

The buffers were added because the sign-off's electrical check failed on
2,222 ports without one, and the mark was set because the repairs would
otherwise have taken them out again (runs/top_route_3.rst, and the comment in
the floorplan stage). No record gives a reason for the cell or for fixing
its size, and the choice was not weighed against the budget cost at the time.
The design shows the engineering reason. ``BUFx2`` is the smallest buffer
that the flow may use (0.27 um, five sites), and the gap placement gives each
of the 2,176 client buffers a slot of six sites in the 3.5 um outer gap. RVT
is the slowest threshold, and the client outputs had missed hold by 24.3 ps
at SS before the buffers were added (runs/top_route_3.rst). The fixed size is a side effect of
the mark, which stops resizing as well as removal.

Version 1 of the slice budgets allowed 46 ps for the top's port buffer. The
first flat run put about 40 ps of the client ports' loss on the buffer, and
part of the 90.1 ps that ``cap_in`` lost at the column ends with the north
strip's wire (runs/flat_1.rst). Version 2 took this out of the slice budgets.

=================================  ============  ============  ============
Ports                              Version 1     Version 2     Taken from
                                                               the slice
=================================  ============  ============  ============
``cl_tready``, setup               520 ps        555 ps        35 ps
client outputs, setup              520 ps        565 ps        45 ps
``cap_in``, setup                  430 ps        510 ps        80 ps
=================================  ============  ============  ============

The slice met the tighter client budgets only with the flow's new hold pads
(trials B and B2 in runs/slice_budgets_2.rst), because ``cl_tready`` then
both missed hold and was setup-critical. The ECO stage later gave the
column-end ``cap_in`` and ``scan_in`` paths faster buffers (466 swaps,
runs/top_route_4.rst), but not the port buffers themselves.

A derivative would choose the port buffer with the budgets. It would time
the routed cell in the outer gap before version 1 is set, and budget that
delay. It would keep the buffers from removal but leave their size to the
repairs and the ECO stage, with a slot wide enough for a ``BUFx4``, so that
setup-critical ports (``cl_tready``, and ``cap_in`` at the column ends) get
a faster cell and the client outputs keep a slow one only where their hold
needs it.
