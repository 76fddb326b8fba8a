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

Ports by edge
-------------

The slices stand in two columns of four, with the top logic in a spine
between them. Each client's pins lie on the outer edge beside the slice that
serves it, so clients 0 to 3 are at the north end of the west edge and
clients 28 to 31 at the south end of the east edge.

===================  ========================================================  =====
Edge                 Ports                                                     Pins
===================  ========================================================  =====
north, at the spine  ``clk``, ``rst_n``, ``in_valid``, ``in_ready``,           177
                     ``in_data``, ``st_valid``, ``st_ready``, ``st_data``,
                     ``scan_en``, ``scan_in``
north, west column   ``cap_in[127:0]``                                         128
north, east column   ``cap_in[255:128]``                                       128
south, west column   ``cap_out[127:0]``                                        128
south, east column   ``cap_out[255:128]``                                      128
south, at the spine  ``scan_out``                                              10
west                 ``cl_*`` of clients 0 to 15 (``cl_tdata[1023:0]``         1,088
                     and bits 15:0 of the others)
east                 ``cl_*`` of clients 16 to 31 (``cl_tdata[2047:1024]``     1,088
                     and bits 31:16 of the others)
===================  ========================================================  =====

Timing at the ports is the specification's. The delays below are outside the
block, and every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF
load.

===============================  ==========  ==========
Ports                            ``func``    ``shift``
===============================  ==========  ==========
``in_*``                         400 ps      4 ns
``cl_*``, ``st_*``               445 ps      4 ns
``cap_in``, ``cap_out``          355 ps      4 ns
``rst_n``, ``scan_in``,          445 ps      4 ns
``scan_out``
===============================  ==========  ==========

``cl_tready`` and ``st_ready`` reach the load enable of the block's output
register in the same cycle, so a beat is taken in the cycle in which you drive
ready. If you put a register stage between the block and a MAC or the host, it
must be a full register slice that holds the data as well as ready.

Clock and reset
---------------

``clk`` runs at 888 ps in functional operation and at 10 ns in scan shift.
Inside the block the clock crosses the spine to four row taps before it
reaches the slices, so the insertion delay from the pin to the registers is
large. On the routed top the slices' registers are clocked 532.6 ps after the
pin at SS and 341.3 ps at FF (runs/top_route_2.rst). The block's own Liberty
view, which is to give the port timing with that delay, is not built yet. How
the block's port budgets count the delay is still open (Bagheria-MDF design
review, second review, case 2), so the table above is not yet the whole port
timing.

``rst_n`` is active low and synchronous, so both its assertion and its
release must meet setup and hold at ``clk``. The timing below is that of
Bagheria-MDF interface, section Reset.

* ``rst_n`` must stay low for at least 8 cycles.
* From the first edge that samples it low, ``in_ready`` and ``st_valid`` are 0,
  and a word offered in that cycle is not taken. A beat or status word in
  progress is dropped.
* The slices see the reset five cycles later, and every ``cl_tvalid`` is 0
  from then on.
* After ``rst_n`` rises, each slice writes timestamp zero into its 512
  snapshot entries, which takes 256 cycles, and then reports that it is
  cleared.
* ``in_ready`` rises three cycles after the last slice reports.

You should wait for ``in_ready`` rather than count cycles. The first word sent
when it rises is taken normally.

Scan
----

The block has full scan with ten chains, eight through the slice columns and
two through the top's own registers. Bagheria-MDF interface, section Block
ports, gives the bits of ``scan_in`` and ``scan_out`` that belong to each. A
column chain runs through its four slices from north to south.

Shift runs at 100 MHz with ``scan_en`` held at 1. In functional operation
``scan_en`` must be held at 0, since it is not timed as a signal there. There
is no at-speed capture mode and no compression. The clock gates take their
test enable from ``scan_en``, so every register shifts. The chains are
stitched in the layout, so in an RTL simulation of the block ``scan_out`` is
driven low.

=========  ======================  ==============================
Chains     Through                 Length (flops)
=========  ======================  ==============================
0 to 3     slices 0 to 3 (west)    7,064 each, 4 x 1,766
4 to 7     slices 4 to 7 (east)    7,064 each, 4 x 1,766
8          top                     1,258
9          top                     1,259
=========  ======================  ==============================

A slice chain holds 1,766 flops (runs/slice_place_1.rst), and the top's own
chains are those of runs/top_place_1.rst. The scan shift simulation
(``make scan-sim-slice scan-sim-top``) shifted every chain with these lengths
and no mismatch, with the slice's placed netlist in the slice and in the top.
It has not been run on the slice's final netlist.

Capture bus
-----------

The capture bus passes through the block with nothing but registers. Each
128-bit half enters on the north edge above its column, has one register stage
in each of the column's four slices, and leaves on the south edge below it.
``cap_out`` is therefore ``cap_in`` delayed by four cycles. You must count
those cycles in the capture path from the feed handler to the recording block.
The capture registers are not reset and keep moving while ``rst_n`` is low. The
bus is unrelated to the log and to the client streams.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh runs on
M8 and M9, and its supply pins are the M9 straps. Static IR drop inside the
block is held to 3% on each rail, from the bumps to the cells. That figure
assumes a bump on each rail every 50 um over the whole block, each bump
landing on the M9 straps under it as a 16 um pad. Your bump map must be at
least that dense over the block, or the block's drop must be checked again
with your map. Drop in the package and in the chip's bump feed is not part of
the block's figure.

Hand-off views
--------------

The Makefile builds the views from a clean checkout into the build directory
(``build/`` unless ``BUILD`` is set). The slice's views are written to
``mdf_slice/layout`` and the top's to ``mdf_top/layout`` under it.

=============================  =========  ===================  ==================================
View                           Level      Target               Status
=============================  =========  ===================  ==================================
``final.def``                  slice      ``slice-final``      signed off (runs/slice_signoff_3.rst)
``final.gds``                  slice      ``slice-final``      signed off, SRAMs as empty cells
``final.v``                    slice      ``slice-final``      signed off
``mdf_slice.lef``              slice      ``slice-views``      read by the top's sign-off
``mdf_slice.*.lib``            slice      ``slice-views``      slow, typical and fast, each
                                                               written in a session of its own,
                                                               read by the top's sign-off
``final.def``                  top        ``top-final``        signed off (runs/top_signoff_2.rst)
``final.gds``                  top        ``top-final``        signed off, with the slices merged
``final.v``                    top        ``top-final``        signed off
LEF abstract and Liberty       top        none                 not built
SPEF, maximum and minimum RC   both       sign-off run         written by each level's sign-off
                                                               run (``parasitics/SS.spef``,
                                                               ``FF.spef``), not by the flow
Slice budgets, version 2       slice      ``constraints/``     applied, slice closed again
Flat timing reports            top        ``flat-timing``      clean at SS and FF, 20 ps
                                                               correlation holds
                                                               (runs/flat_2.rst)
=============================  =========  ===================  ==================================

The routed databases stay beside the views (``9_finish.odb`` for the slice,
``12_finish.odb`` for the top, after its timing ECO stage ``11_eco``). The
finish stage of each level writes one extraction (``final.spef``) for its own
reports, which is not the pair of RC corners for hand-off. The constraints of
both levels and both modes are in ``constraints/``. Version 1 of the slice
budgets is in Bagheria-MDF plan, section RTL freeze, and version 2 beside it,
with the figure of the first flat run for each change.

The slice's GDS holds the SRAMs as empty cells, which sign-off takes as black
boxes by their LEF pins (runs/slice_route_1.rst), so neither GDS contains the
memory layouts.

Both levels are signed off (SIGNOFF PASS). The top's DRC ran on the 516 of the
die's 2,580 windows that the sign-off command drew, and its LVS traced metal
and vias to the cells' and slices' pins, since the kit has no LVS deck. The
die is 299.106 x 855.090 um (runs/top_place_1.rst), and the pin positions are
those of the top's ``final.def``.
