Bagheria-MDF integration notes
==============================

Bagheria-MDF (``mdf_top``) is a hard block that fans out the feed handler's
ticks to 32 client MACs and answers configuration packets on a status stream.
It also carries the chip's 256-bit packet-capture bus from north to south.
It has one clock and one synchronous reset, and every port is synchronous to
that clock. The crossings to the MAC clocks and to the host's clock are the
chip's. The block's outline, layers and power grid are derived in
Bagheria-MDF plan, section Floorplan, and its ports and registers are given in
Bagheria-MDF interface.

The die is 299.106 x 855.090 um. Signals use M1 to M7, and M8 and M9 carry
the power mesh. Every figure below names the run that made it. These notes
are for release 1.4, built from a clean checkout and signed off by ``make
signoff`` at commit 6a71d05, with its views from ``make handoff`` and its
release run at commit b9a89fe, which adds the sign-off record and the
pending rows (runs/release_7.rst). It has the outline, pins, RTL and budgets
of release 1.0, spare cells in both levels (section Using the spare cells),
and its registers are clocked earlier than in releases 1.1 to 1.3 (section
Clock).

Ports by edge
-------------

The slices stand in two columns of four, with the top logic in a spine
between them. Each client's pins lie on the outer edge beside the slice that
serves it, so clients 0 to 3 are at the north end of the west edge and
clients 28 to 31 at the south end of the east edge. The table gives each
port's pins on each edge and the span they cover along it, read from the
final DEF of the top by ``scripts/pin_table.py``. The hand-off's
``mdf_top/mdf_top.pins.csv`` gives every pin's place.

=====  =======================  ====  =====  ====================
Edge   Port                     Pins  Layer  Span (um)
=====  =======================  ====  =====  ====================
north  ``cap_in[255:0]``        256   M5     x 45.852 to 253.260
north  ``clk``                  1     M5     x 149.532
north  ``in_data[127:0]``       128   M5     x 131.100 to 149.388
north  ``in_ready``             1     M5     x 130.812
north  ``in_valid``             1     M5     x 130.956
north  ``rst_n``                1     M5     x 149.676
north  ``scan_en``              1     M5     x 149.820
north  ``scan_in[9:0]``         10    M5     x 149.964 to 151.260
north  ``st_data[31:0]``        32    M5     x 151.692 to 156.156
north  ``st_ready``             1     M5     x 151.548
north  ``st_valid``             1     M5     x 151.404
west   ``cl_tdata[1023:0]``     1024  M4     y 70.620 to 786.540
west   ``cl_tlast[15:0]``       16    M4     y 91.260 to 778.956
west   ``cl_tready[15:0]``      16    M4     y 91.644 to 778.572
west   ``cl_tuser[15:0]``       16    M4     y 90.396 to 779.532
west   ``cl_tvalid[15:0]``      16    M4     y 91.740 to 778.476
east   ``cl_tdata[2047:1024]``  1024  M4     y 70.620 to 786.540
east   ``cl_tlast[31:16]``      16    M4     y 91.260 to 778.956
east   ``cl_tready[31:16]``     16    M4     y 91.644 to 778.572
east   ``cl_tuser[31:16]``      16    M4     y 90.396 to 779.532
east   ``cl_tvalid[31:16]``     16    M4     y 91.740 to 778.476
south  ``cap_out[255:0]``       256   M5     x 45.852 to 253.260
south  ``scan_out[9:0]``        10    M5     x 148.812 to 150.108
=====  =======================  ====  =====  ====================

Bits 127:0 of the capture bus lie above and below the west column, and bits
255:128 above and below the east column.

Port timing
-----------

Timing at the ports is the specification's. The delays below are the time
taken outside the block, counted from the clock arrival at the block's
registers as section Clock gives it. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load, and every minimum delay is
0 ps.

====================================  ==========  ==========
Ports                                 ``func``    ``shift``
====================================  ==========  ==========
``in_*``                              400 ps      4 ns
``cl_*``, ``st_*``                    445 ps      4 ns
``cap_in``, ``cap_out``               355 ps      4 ns
``rst_n``, ``scan_in``, ``scan_out``  445 ps      4 ns
====================================  ==========  ==========

``cl_tready`` and ``st_ready`` reach the load enable of the block's output
register in the same cycle, so a beat is taken in the cycle in which you drive
ready. If you put a register stage between the block and a MAC or the host, it
must be a full register slice that holds the data as well as ready. The
block's Liberty views (``mdf_top.slow.lib``, ``typical``, ``fast``) carry the
timing of every port with the clock's insertion delay inside them.

Clock
-----

``clk`` runs at 888 ps in functional operation and at 10 ns in scan shift.
Inside the block the clock crosses the spine to four row taps, one for each
pair of slices, and the top's own registers are held back to line up with the
slices' registers. The insertion delay from the pin to the registers is
therefore large. Both levels count their port delays from the clock at one
register of their own, the one whose arrival lies nearest the mean of them
all, picked again at each corner. The timer takes that register's late
arrival for the maximum delays and its early arrival for the minimum delays.

The table gives the arrivals of release 1.4 as the flat timing session
reports them, with the sign-off parasitics and the 5% derate on every clock
cell and wire (``make clock-report`` on ``make signoff`` at 6a71d05,
runs/clock_tree_1.4.rst):

======================================  ===========  ===========  ===========
Figure                                  SS           TT           FF
======================================  ===========  ===========  ===========
Top's registers, mean, late             459.4 ps     368.5 ps     320.2 ps
Top's registers, mean, early            401.2 ps     322.6 ps     281.1 ps
Reference register, late                459.4 ps     368.1 ps     320.2 ps
Reference register, early               401.3 ps     321.6 ps     280.1 ps
Slices' registers, mean, late           456.2 ps     367.8 ps     322.3 ps
Slices' registers after the top's       -4.0 to      not checked  +1.2 to
                                        -2.7 ps                   +2.8 ps
Spread of the four row taps             0.7 ps       0.3 ps       0.2 ps
======================================  ===========  ===========  ===========

The reference registers are ``u_ingress.word_data[48]`` at SS,
``u_broadcast.u_row_1.bc_data[44]`` at TT and ``u_broadcast.u_row_1.bc_data[48]``
at FF (release 1.3: ``u_broadcast.u_row_1.slice_cfg_wdata[16]`` at SS and
``u_broadcast.u_row_1.bc_data[1]`` at TT and FF). ``make signoff`` fails if the
taps spread by more than 10 ps or a slice's registers sit more than 20 ps
from the top's at SS or FF (``make check-clocks``). The slices' offset lies
inside the block, and the block's figures already include it.

Releases 1.2 to 1.4 change the clock arrival that the neighbours must meet.
The mean late and early arrival at the top's registers in each release:

=======  =====================  =====================  =====================  =========================
Release  SS late / early (ps)   TT late / early (ps)   FF late / early (ps)   Run
=======  =====================  =====================  =====================  =========================
1.0      563.7 / not measured   not measured           362.0 / not measured   runs/flat_2.rst
1.1      594.0 / 518.4          457.2 / 400.0          379.0 / 332.6          runs/clock_tree_1.1.rst
1.2      466.0 / 407.1          375.0 / 328.6          326.7 / 287.0          runs/clock_tree_1.2.rst
1.3      487.6 / 426.7          393.3 / 345.2          343.2 / 302.0          runs/clock_tree_1.3.rst
1.4      459.4 / 401.2          368.5 / 322.6          320.2 / 281.1          runs/clock_tree_1.4.rst
=======  =====================  =====================  =====================  =========================

The flat run of release 1.0 reported late arrivals at SS and FF only, and no
build of release 1.0 is left to measure the rest, since its layouts
(commit d112c28) were not kept and were not rebuilt. The figures of 1.1,
1.2, 1.3 and 1.4 come from ``make clock-report`` on the outputs of make
signoff at bc18ae9, 0bc2575, 5dd9957 and 6a71d05. Release 1.3 moved the
arrival 21.6 ps later at SS, because the spine's repair routes ran beside
the trunk and the north delay grew, and release 1.4 moved it 28.2 ps earlier again by keeping
them four tracks away (runs/trunk_1.rst, runs/trunk_2.rst).

Release 1.2 shortens both clock trees (runs/clock_1.rst). Release 1.1 had
moved the arrival 30.3 ps later at SS. In release 1.0 the slices' registers
sat +5.1 to +12.4 ps after the top's, and in release 1.1 -3.0 to +3.3 ps,
because the top then aligned its registers with the slice flops' late
arrival, so the alignment gave about 8.6 ps of the 30.3 (runs/flat_2.rst,
runs/release_4.rst). The other 21.7 ps is the slices' registers themselves,
which moved from 568.8 to 576.1 ps to 591.0 to 597.3 ps with release 1.1's
rebalanced taps and new slice tree. The records of release 1.0 do not split
those 21.7 ps between the taps and the slice's tree.

Clock at the neighbouring blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays of the block are what its neighbours get only when their
registers see each clock edge when the block's registers do. Each port's
partner is given below with the figure from Port timing.

==================  ============================================  =========  ======
Neighbour           Ports                                         Direction  Figure
==================  ============================================  =========  ======
feed handler        ``in_valid``, ``in_data``                     in         400 ps
feed handler        ``in_ready``                                  out        400 ps
feed handler        ``cap_in``                                    in         355 ps
client MACs         ``cl_tready``                                 in         445 ps
client MACs         ``cl_tdata``, ``cl_tvalid``, ``cl_tlast``,    out        445 ps
                    ``cl_tuser``
status receiver     ``st_ready``                                  in         445 ps
status receiver     ``st_valid``, ``st_data``                     out        445 ps
recording block     ``cap_out``                                   out        355 ps
==================  ============================================  =========  ======

Every arrival below is counted from the edge at the block's ``clk`` pin. They
are the measured late arrival of the reference register at SS and its early
arrival at FF, from the table above.

====================================  ========================  ========================
Neighbour register                    Setup at SS               Hold at FF
====================================  ========================  ========================
drives a block input                  late arrival at most      early arrival at least
                                      459.4 ps                  280.1 ps
takes a block output                  early arrival at least    late arrival at most
                                      459.4 ps                  280.1 ps
====================================  ========================  ========================

With these arrivals each figure is exactly what the neighbour has for its
clock-to-output, wire and setup, and a path needs no minimum delay beyond the
hold time of the register that takes it. If a neighbour register's arrival
differs from the one in the table by d ps, positive when it is later, the
budget moves by d:

====================================  ========================  ========================
Neighbour register                    Setup at SS               Hold at FF
====================================  ========================  ========================
drives a block input                  figure - d                needs -d ps of minimum
                                                                delay when d is negative
takes a block output                  figure + d                needs d ps of minimum
                                                                delay when d is positive
====================================  ========================  ========================

For example, MAC registers whose arrivals are all 20 ps after those of the
table have 425 ps on ``cl_tready`` and 465 ps on the client outputs at SS, and
at FF their paths from the client outputs need 20 ps of minimum delay as
well as the registers' hold time. The block's latency grows by a factor of
1.43 from FF to SS (459.4 / 320.2). A neighbour whose clock scales by another
factor can meet its arrival at one corner only, and the difference at the
other corner is the d of the rule.

On-chip variation on a latency this long is large. The reference register's
late and early arrivals lie 58.1 ps apart at SS, 46.5 ps at TT and 40.1 ps at
FF, an early arrival of 0.87 of the late one, which is wider than
the 0.905 that the 5% derates alone give. The block's sign-off has already
taken its own share, because the table holds the neighbours to the block's
late arrival for setup and its early arrival for hold. A neighbour register
has the same spread between its own late and early arrival, so it cannot
meet both rows of the table at once. Take a neighbour whose clock path from
the chip's last common point is as long as the block's and whose late
arrival at SS is 459.4 ps. Its early arrival is then about 401.3 ps, and the
setup figures of the block's outputs shrink by about 58 ps (445 ps to about
387 ps, ``cap_out`` 355 ps to about 297 ps, ``in_ready`` 400 ps to about
342 ps), while the inputs keep theirs. At FF the same neighbour's late
arrival is 320.2 ps, 40.1 ps after the block's early arrival, so its paths
from the block's outputs need about 40 ps of minimum delay, and those into
the block need none. Clocking the neighbour earlier moves part of this onto
the inputs, by the rule above, but the sum stays. Only the clock path above
the chip's last common point is free of it, because the timer removes the
pessimism on a common path. In release 1.3 the same example gave about 61 ps
and 41 ps, in release 1.2 about 59 ps and 40 ps, and in release 1.1 about 57 ps and 36 ps from arrivals that were
derived, not measured.

No timing of the chip was run. The arrivals, the rule and the figures under
on-chip variation follow from the block's port delays, the arrivals that the
flat run reports and the way the timer counts from a reference register.

Reset
-----

``rst_n`` is active low and synchronous, so both its assertion and its
release must meet setup and hold at ``clk``. The timing below is that of
Bagheria-MDF interface, section Reset, and the block bench checks each
point.

* ``rst_n`` must stay low for at least 8 cycles.
* From the first edge that samples it low, ``in_ready`` and ``st_valid`` are 0.
  A transfer in the cycle in which ``rst_n`` is first sampled low completes,
  and the ingress word is then lost with the words in flight. A beat or status
  word in progress is dropped.
* The slices see the reset five cycles later, and every ``cl_tvalid`` is 0
  from then on. A reset can end an entry after its first beat, so the client
  side of each stream must be reset with ``rst_n`` or discard an open frame.
* After ``rst_n`` rises, each slice writes timestamp zero into its 512
  snapshot entries, which takes 256 cycles. ``in_ready`` rises 263 cycles
  after the first edge that samples ``rst_n`` high, and the first word
  offered in that cycle is taken.

You should wait for ``in_ready`` rather than count cycles. Reset does not
clear the log's contents, which no port can read before they are written
again, and does not stop the capture bus, whose registers have no reset and
keep moving.

Scan
----

The block has full scan with ten chains, eight through the slice columns and
two through the top's own registers. A column chain runs through its four
slices from north to south. Shift runs at 100 MHz (10 ns) with ``scan_en``
held at 1, and in functional operation ``scan_en`` must be held at 0. There
is no at-speed capture mode and no compression. The clock gates take their
test enable from ``scan_en``, so every register shifts. In an RTL simulation
of the block ``scan_out`` is driven low, because the chains are stitched in
the layout.

=========  ======================  ==============================
Chains     Through                 Length (flops)
=========  ======================  ==============================
0 to 3     slices 0 to 3 (west)    7,064 each, 4 x 1,766
4 to 7     slices 4 to 7 (east)    7,064 each, 4 x 1,766
8          top                     1,258
9          top                     1,259
=========  ======================  ==============================

The scan shift simulation of ``make signoff`` shifted every chain of both
levels on their final netlists with no mismatch (runs/release_5.rst).
The sign-off's shift mode holds ``scan_en`` at 1, so the flat timing times
its own distribution with ``scan_en`` free at the shift period, from the pin
to every scan flop and clock gate. Its worst slack at SS and FF is given in
section Hand-off figures.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh runs on
M8 and M9, and its supply pins are the M9 straps. Static IR drop inside the
block is held to 3% on each rail, from the bumps to the cells, shared as 2%
in the top and 1% inside each slice. The figure assumes a bump on each rail
every 50 um over the whole block, VDD and VSS staggered, each landing on the
M9 straps under it as a 16 um pad (``signoff/mdf_top.sources.toml``, made by
``make top-sources``). Your bump map must be at least that dense over the
block, or the block's drop must be checked again with your map. Drop in the
package and in the chip's bump feed is not part of the block's figure.

The drops below are those of make signoff at 6a71d05, and
``make check-ir-share`` adds the two levels.

==========================  ============  ==========================
Level                       Worst rail    Run
==========================  ============  ==========================
Top, from the bumps         1.67%         runs/release_7.rst
Slice, from its M6 pins     0.64%         runs/release_7.rst
Both levels added           2.31% of 3%   runs/release_7.rst
==========================  ============  ==========================

The power figure is 476.7 mW at the typical corner from the bench's workload,
with each SRAM counted at 5 mW (make signoff at 6a71d05, ``runs/signoff.csv``).

SRAM timing
-----------

The 48 SRAMs (``fakeram_256x128``) have only a typical timing view. Sign-off
times them with that view at every corner and widens the derate on them to
10% early and late, against 5% on every other cell. Their timing figures are
therefore estimates. The slice's GDS holds them as empty cells, which sign-off
takes as black boxes by their LEF pins, so neither GDS contains the memory
layouts: you must merge the memory layouts yourself.

Sign-off coverage
-----------------

Both levels pass the whole sign-off and the release bars. The kit has no
DRC sign-off deck of its own, so DRC is the flow's KLayout deck, and on a die
of this size the sign-off command checks a sample of its windows of 10 um:
516 of the top's 2,580 and 52 of the slice's 260, drawn the same way on each
run (``--seed`` draws others). No other window was checked. Markers of the
rules that the kit's stock blocks also break are counted apart and not
judged. LVS traces metal and vias
to every cell and slice pin, since the kit has no transistor-level deck.

Hand-off views
--------------

``make handoff`` builds ``build/handoff/`` from the signed-off layouts, with a
folder for each level, and fails on any view that is missing or empty. Its
``manifest.tsv`` names the commit it was built at and gives each file's size,
sha256 and the command that made it (runs/handoff_4.rst). It refuses a
checkout with uncommitted changes. Section Hand-off figures gives the number
of files and the main figures of each view, read from the hand-off itself.

==========================================  =======  ==============================================
View                                        Level    Notes
==========================================  =======  ==============================================
``LEVEL.odb``                               both     routed database after the last stage
``LEVEL.gds``                               both     the top's with the slice GDS merged, written
                                                     with zero header dates
``LEVEL.lef``                               both     abstract
``LEVEL.slow.lib``, ``typical``, ``fast``   both     functional mode, one session a corner, from
                                                     the sign-off's parasitics and an SDC without
                                                     a driving cell, with margins against sign-off
``LEVEL.v``                                 both     final netlist
``LEVEL.slow.spef``, ``typical``, ``fast``  both     the parasitics that sign-off timed at SS, TT
                                                     and FF
``LEVEL.func.sdc``, ``shift``               both     standalone, at SS, every number resolved,
                                                     budgets counted from sign-off's register
``LEVEL.func.typical.sdc``, ``fast``,       both     the same at TT and FF (below)
``LEVEL.shift.typical.sdc``, ``fast``
``budgets/``                                slice    every version of the slice budgets and the
                                                     draft of functional version 2, with the
                                                     figure and reason of each change
``flat/``                                   block    flat timing reports and the scan enable pass
``mdf_top.pins.csv``                        top      every pin with its edge, layer and place
``LEVEL.spares.csv``                        both     every spare cell with its cluster, place,
                                                     orientation, tie net and tie cell (section
                                                     Using the spare cells)
==========================================  =======  ==============================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Each is the file that sign-off timed at its corner,
and the hand-off check compares them byte for byte. The GDS files are written
without dates, so a rebuilt GDS has the sha256 of the manifest. A GDS from
before release 1.0.1 carries its stream's date and must be compared on
content (``make gds-compare``).

Liberty views
~~~~~~~~~~~~~

Each view is checked as a black box in its level's functional constraints
against the sign-off of the same corner, port by port. No view may read a
port better than sign-off by more than 1 ps, for setup or hold. The Liberty
pin gives a port net as one lumped capacitance, so the driving cell ahead of
a view is slower than ahead of the routed net, whose resistance hides part
of the load. Input hold then reads better in the raw view than in sign-off,
most on the slice's long ``cap_in`` nets and the top's ``scan_in`` nets.
The views' generator times each raw view against sign-off and moves every
port check that reads better than sign-off less 0.5 ps by the difference:
the setup and hold tables of inputs, and the clock-to-output tables of
outputs. Section Hand-off figures gives each view against sign-off at every
corner after these margins, and the margins themselves.

The margins hold for the driving cell and load of the level's SDC
(``BUFx4_ASAP7_75t_L``). A weaker driver on a long input net widens the
lumped-capacitance error, so you should time such an input flat.

There are two sets of slice views. The hand-off's ``mdf_slice`` views are
written from the slice's sign-off parasitics and are the ones you should
use. The flow's own views (``build/mdf_top/layout/slice/``), which the top
was closed and signed off with, carry the placer's aim at sign-off, which
counts crosstalk on long wires, and read pessimistic by the amounts that
section Hand-off figures gives. The top's
views are written with those flow views, since they are what the top's
sign-off read. The hand-off check times both sets against the slice's
sign-off.

Sign-off keeps the worst path of each end, so an input whose worst path ends
at a register that another start binds has no figure of its own in the
sign-off's record. For ``in_data[86]`` the record holds the path to
``u_ingress.word_data[86]`` (154.7 ps at SS) while the port's worst path
goes to ``u_ingress.skid_data[86]`` (121.7 ps). The check therefore compares
each input with the lower of the record and a timing session of the whole
level on the sign-off's parasitics. In release 1.0 this made the top's view
look up to 33 ps pessimistic on ``in_data``, which it was not. The session
counts the port delays from the register that sign-off counted them from at
the same corner, and runs in the sign-off's own timer: the layout tool's
timer counts an output's maximum delay from that register's early clock
arrival and its minimum delay from the late one, the reverse of sign-off,
and read the slice's outputs up to 35 ps worse (runs/handoff_4.rst). If you
time the block's ports against a reference register, check which arrival
your timer takes.

The standalone SDCs count every port delay from the clock arrival at the
register that the level's sign-off counted them from, and there is one SDC
of each mode for each corner, because sign-off picks its register at each
corner afresh. In release 1.4 the top's register at SS lies 3.9 ps from
sign-off's at FF by mean clock latency, so an SDC of one corner would move
every port budget by that much at another. Time each corner with its own
SDC. Section Hand-off figures names the registers and gives, for the slow
corner's SDC, how far its register would lie at TT and FF. The hand-off
check fails an SDC that names another register than sign-off's at its
corner or lies more than 1 ps from it. ``make handoff-bad-sdc`` shows the
check's corner comparison rejecting the slice's functional SDC against a
copy of sign-off's TT record in which its register is clocked 3 ps later.
Another register near the mean does not serve: in release 1.1 as first
built, the slice's SDCs named one 0.01 ps from the mean but with its early
and late arrivals closer together, which timed the slice's inputs about
4.5 ps better than sign-off at SS (runs/handoff_3.rst).

Scan shift
~~~~~~~~~~

There are no shift-mode Liberty views. You must time scan shift flat, with
both levels' netlists and parasitics, as ``make flat-timing`` does. The flat
run's worst slack in the shift mode is given beside that of the functional
mode in section Hand-off figures, read from the copies of its reports in the
hand-off's ``flat/`` folder.

.. include:: handoff_figures.rst

Using the spare cells
---------------------

Both levels carry clusters of unused cells for a metal-only ECO. The
placement stage puts them in after scan stitching, fixes them in place and
writes the list that the spare check and the spare tables read. The mix and
the number of clusters are derived in Bagheria-MDF plan, section Spare cells.
Every cluster holds the same 16 cells, all LVT:

==================  =====  ========
Cell                Count  Role
==================  =====  ========
``NAND2x1``         2      gate
``NOR2x1``          2      gate
``INVx1``           2      gate
``BUFx2``           1      gate
``AO22x1``          1      gate
``AOI21x1``         1      gate
``OAI21x1``         1      gate
``XOR2x2``          1      gate
``XNOR2x2``         1      gate
``SDFHx1``          2      flop
``TIELOx1``         1      tie
``TIEHIx1``         1      constant
==================  =====  ========

Release 1.4 clocks the spare flops by the ``tree`` setting below, as
release 1.3 did, whose spares were ``DFFHQNx1`` flops. The cluster's
``TIELOx1`` drives its tie net, which holds every gate input and each flop's
``D``, ``SI`` and ``SE`` at 0. No spare output drives anything. The spare
flops' ``CLK`` follows the level's clocking setting (``spare(clocking)`` in
``flow/slice/settings.tcl``, ``spare_clocking`` in ``flow/top/settings.tcl``):

=========  ================================================================
Setting    Spare flop ``CLK``
=========  ================================================================
``tree``   on the clock before the tree is built, so that the tree
           builder balances it like any register (releases 1.3 and 1.4)
``tied``   on the cluster's tie net
``leaf``   joined after the tree to the nearest ungated leaf net, which a
           clock tree buffer drives and whose other loads are register
           clock pins
=========  ================================================================

Every register of the slice lies within 30 um of every cell of one whole
cluster, and every register of the top within 50 um, both measured
Manhattan from centre to centre. The spares take 1 to 2% of each level's
standard-cell area, counted from the spare cells placed in the final DEF
and their LEF sizes. ``make check-spares`` holds each level's final DEF to
these targets, to its spare list and to the clocking setting. Under
``tree`` a free flop's ``CLK`` must be on the clock network below the
``clk`` port and behind no clock gate, under ``leaf`` it must also be on a
net that a clock tree buffer or inverter drives and that feeds no further
tree cell, and under ``tied`` it must be on its cluster's tie net. ``make
spares-bad-inputs`` shows the check rejecting bad copies of each level and
passing good ones, as listed in runs/spares_2.rst and runs/spares_4.rst.

======  ========  ===========  ================  ================  ====================
Level   Clusters  Spare cells  Area              Share             Worst register reach
======  ========  ===========  ================  ================  ====================
slice   33        528          66.40 um2         1.47%             21.0 um
top     15        240          30.18 um2         1.50%             37.9 um
======  ========  ===========  ================  ================  ====================

These figures are from the layouts of release 1.4 (make signoff at
6a71d05, runs/spares_4.rst). Note that a slice ECO changes all eight
slices, because they are one partition, so the block holds 279 clusters but
only 48 different ones.

``make spare-tables`` writes each level's free spares
(``build/checks/spares/mdf_slice.spares.csv`` and ``mdf_top.spares.csv``)
with their cell, cluster, lower-left corner in um, orientation, tie net and
tie cell as the final DEF holds them. For each spare flop it also gives the
clock net, the cell that drives that net, and the late and early clock
arrival at SS and FF, timed on the level's sign-off netlist and parasitics
in its functional constraints. ``make spare-pictures`` draws each level's
clusters over its floorplan (``final.spares.png`` in the level's layout
folder), with gates in magenta, flops in orange, tie cells in green and
registers in light blue. The slice's, from runs/spares_1.rst:

.. image:: ../runs/spares_1_slice.png
   :width: 320

To make a change with spares, you work in metal and vias only:

#. Choose a whole cluster near the logic that you change, from the table or
   the picture, and the cells that you need from it.
#. Disconnect each input that you use from the cluster's tie net. Inputs
   that you do not use stay on the tie net, which holds them at 0.
#. Connect those inputs and the cells' outputs to the nets of the change.
#. Route the changed nets in metal only. The cells, their places and every
   base layer stay as they are.
#. Add each cell that you used to ``eco/mdf_slice.used_spares.csv`` or
   ``eco/mdf_top.used_spares.csv``, one line each with the name of the
   change. The spare list itself stays as the placement stage wrote it.
#. Run ``make check-spares`` and sign the level off again.

The check holds a used spare to the change. At least one input of a used
gate, and the ``D`` of a used flop, must be on a functional net, every
input must be connected, and an output must drive a load. Its other inputs
may stay on the tie net, so a used flop keeps ``SI`` and ``SE`` at 0.
Every spare that is not on the used list is checked as before.

After an ECO, reach and share count the free spares only, against the same
targets. A cluster with a used cell no longer counts for reach, because a
cluster is sized for one change, and a used spare flop counts as a
register. The free spares' area must stay within 1 to 2% of the
standard-cell area. A change that leaves a register beyond reach or the
free share below 1% fails the check, because no metal change can add
spares. Its figure then goes into ``signoff/pending`` and the next base
layer change must add clusters there. In the slice of release 1.3, every
register has at least two whole clusters within reach, the second nearest
at 28.2 um or less, so one change never fails reach there. In the top,
cluster 8 (``spare_row_1_c08_*``) is the only one within reach of some
registers of row 1, which then lie up to 51.8 um from the next
(runs/spares_2.rst).

A spare flop is already clocked. Its ``CLK`` hangs on a leaf of the
level's clock tree, which the tree builder balanced with the other
registers, so a change that uses it needs no clock wire and adds no load to
the tree. It is clocked at the late and early arrival that the spare table
gives, which the sign-off has timed with the rest of the tree, and the
change's new paths are timed by the level's sign-off like any other. Leave
``CLK`` where it is: the check fails a used flop whose clock pin has left the
tree. The flop has no reset. It is a scan flop but on no chain, so the
chains in section Scan keep their lengths and the flop is not tested by
scan until a change stitches it in: connect its ``SI`` to the ``QN`` of a
chain neighbour, its ``SE`` to that neighbour's scan enable net, and the
neighbour's old successor's ``SI`` to its ``QN``. The chain then holds one
more inversion. While its ``D`` is tied low it holds 0 (``QN`` at 1) from
the first clock edge. Each cluster's
``TIEHIx1`` drives nothing and is a free constant 1 for the change. A
constant 0 is on the tie net itself.

You must keep every ``spare_*`` cell out of the chip's own optimization
(resizing, buffering, removal of cells without loads, tie merging and
placement legalization). The layout database marks the gates, tie cells
and tie nets don't-touch, but the DEF and the netlist carry no attribute
that says so. A chip-level tool that reads them would remove every free
spare, since none drives a load.

Open items
----------

``signoff/pending`` holds four rows with the project's own keys, which
sign-off does not read: release 1.2's 450 ps target for the top's
registers' arrival at SS (459.4 ps in release 1.4), release 1.4's 3.0 ps
alignment of the top's registers to the slices' flops (+3.2 ps at SS) and
its 2,240 slice hold buffers (2,252), and the budget revisions below. These
points stand:

- The slice port budgets of both modes were revised twice, against the plan's
  rule of one revision (Bagheria-MDF plan, Slice port budget revisions). In
  the functional mode a draft that gave the client ports 580 ps was timed and
  replaced by version 2, because it no longer closed once the other ports were
  revised. In the shift mode the first revision left out the top's wires on
  ports that cross to a block pin. The slice is signed off on functional
  version 2 and shift version 3.
- Five mutants of the sign-off's draw survive its benches, under its bars.
  The two stuck values of ``cancel & pending_log`` in the slice's cursor are
  proved equivalent. Three counter bits (the slice's ``delivered_word[19]``
  and ``position[27]``, the top's ``delivered_word[30]``) are killed only by
  the wrap bench, which the sign-off does not run (runs/make_signoff_1.rst).
- The top's DRC is sampled, as above.
- The Liberty views' margins hold for the driving cell and load of each
  level's SDC. On a long input net a weaker driver reads hold further from
  the view, so such an input must be timed flat.
- There are no shift-mode Liberty views, and scan shift must be timed flat.
- The top's worst hold at FF is +5.1 ps in sign-off and +4.3 ps flat, on
  ``scan_in[8]`` into ``u_ingress.skid_data[5]``, and the flat scan enable
  pass reads +5.1 ps of hold at FF (runs/release_7.rst).
- Of the top's 766 hold buffers, 621 pad the paths into north cluster
  registers, most of them from the ingress inputs ``in_*``, 24 the block's
  ``cl_tready`` and 11 its ``cap_in`` into the slices. None sits on a slice
  output (``make top-hold-census`` on the top's ``final.v`` of make signoff
  at 6a71d05, runs/release_7.rst). Release 1.3 had 807.
- The top's registers are clocked 459.4 ps after ``clk`` at SS in release
  1.4, where release 1.2 aimed at 450 ps. Sign-off's extraction reads every
  wire at its layer's one width in the rules file, so a wide clock wire
  gains nothing in sign-off, and the delay lies mostly in the cells of 12 to
  13 clock stages (runs/clock_1.rst, runs/trunk_2.rst).
