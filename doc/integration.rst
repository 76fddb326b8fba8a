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
large. Its value will be in the Liberty view. How the block's port budgets
count that delay is still open (Bagheria-MDF design review, second review,
case 2), so take the port timing from the Liberty view, not from the table
above alone.

``rst_n`` is active low and synchronous, so both its assertion and its
release must meet setup and hold at ``clk``. It must stay low for at least the
8 cycles that Bagheria-MDF interface, section Reset, requires. While it is
low, no port takes a transfer and ``st_valid`` and every ``cl_tvalid`` are 0.
After ``rst_n`` rises, the block clears its snapshot and only then raises
``in_ready``, a little over 256 cycles later. You should wait for
``in_ready`` rather than count cycles. The first word sent when it rises is
taken normally.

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
driven low. Chain lengths will be in the run table in runs/ once the chains
are stitched.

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

The Makefile will build every view from a clean checkout into the build
directory (``build/`` unless ``BUILD`` is set). At this revision it has no
target that writes the hand-off views, and none of them has been built.

=================================  ===========================  ==============
View                               Levels                       Status
=================================  ===========================  ==============
GDS                                ``mdf_top`` with the slices  not built yet
                                   merged, ``mdf_slice``
LEF abstract                       ``mdf_top``, ``mdf_slice``   not built yet
Liberty, slow and fast corners     ``mdf_top``, ``mdf_slice``   not built yet
Netlist with scan                  ``mdf_top``, ``mdf_slice``   not built yet
SPEF, maximum and minimum RC       ``mdf_top``, ``mdf_slice``   not built yet
SDC for ``func`` and ``shift``     ``mdf_top``, ``mdf_slice``   not built yet
Slice budgets, both versions       ``mdf_slice``                not built yet
Routed databases                   ``mdf_top``, ``mdf_slice``   not built yet
Flat timing reports, both corners  ``mdf_top`` with the slices  not built yet
=================================  ===========================  ==============

Neither level has been signed off. Until the views exist, the ports, their
edges and the outside delays above are what you can plan with. The die size,
pin positions and insertion delay are estimates from the plan until the first
routed database gives them.
