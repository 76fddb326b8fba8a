First placed slice
==================

The slice was taken from its netlist through floorplan, power grid, scan swap,
global placement, scan stitching and detailed placement with the stages in
``flow/slice``, at the flow of commit a68a8ff. The netlist is the one that
``make slice-synth`` gives for the RTL of commit 404fe90 (prefetch depth 8,
19,082 cells, 7,064 flip-flops, 3,357.6 um2 of standard cells). Timing is at
the slow corner (SS, 0.63 V, 100 C) with the functional constraints, so the
30 ps setup and 8 ps hold uncertainty and the 5% derates (10% on the SRAM
macros) are those of ``constraints/mdf_slice.func.sdc``. Clocks are ideal, and
wires are estimated from the placement and, for the second timing column,
from a global route.

You can repeat the run with::

   make slice-place slice-views slice-picture slice-check

.. image:: slice_place_1.png
   :width: 320

Sizing
------

The core was first drawn at the plan's 119 x 190 um. The depth-4 netlist then
placed at 51% and the depth-8 netlist at 57%, with 12,540 um2 of cells, taps
and macros. The core was resized for 53% of that figure at an aspect of 1.6,
with the height on the 2.16 um grid on which the rows and the M4 pin tracks of
the macros line up, and the width on the 0.108 um grid.

====================================  ==================
Item                                  Value
====================================  ==================
Core                                  121.716 x 194.4 um
Aspect                                1:1.597
Die                                   126.036 x 198.72 um
Cells with taps, macros               4,113 + 8,427 um2
Utilization                           53.0%
Cursor strip (outer edge)             39.96 um
Macro channels                        5.96 um
Write strip (spine edge)              19.68 um
Middle channel (capture register)     26.16 um
====================================  ==================

The picture shows why the cursor strip grew from 38 to 40 um. At depth 8 the
prefetch buffers fill the strip over most of its height, while the write port
and registers use only the middle of their strip. The middle channel is
wider than planned because the two macro rows sit flush with the core's top
and bottom edges, which leaves no short rows beside the macros.

Results
-------

=====================================  ==============  ==============
Figure                                 Placement       Global route
=====================================  ==============  ==============
WNS (ps)                               +41.5           +40.2
TNS (ps)                               0               0
Worst hold (ps), not repaired          -10.4           -10.5
Standard cells                         21,242          21,242
Taps and end caps                      3,205           3,205
SLVT share                             1.6%            1.6%
Overflow after global route            n/a             0
=====================================  ==============  ==============

Four chains of 1,766 scan flops each run from ``scan_in[k]`` to
``scan_out[k]``, one band of the core each, north first. The scan enable
reaches its 7,064 flops and 53 clock gates through 424 buffers. Placement
repair added 431 buffers for fanout, and setup repair resized 2,349 cells and
left 136 buffers.

The global route met its capacity after one extra round. Its first routes
overflowed 40,745 tracks on 2,287 gcell edges. The tightest place is at the
mouth of the channel between the first two macro columns of the upper row
(62.7, 115.1 um), at 113% of what detailed routing can fill, and 1.8% of the
die lies above 100%.

Worst paths
-----------

============================================  =============================================  ========
Start                                         End                                            Slack
============================================  =============================================  ========
``u_capture.cap_out[87]``                     port ``cap_out[87]``                           +41.5 ps
``u_registers.cursors[2].delivered_word[0]``  ``u_registers.cursors[2].delivered_word[31]``  +46.8 ps
``u_registers.cursors[2].delivered_word[0]``  ``u_registers.cursors[2].delivered_word[30]``  +49.4 ps
``u_cursor_2.read_position[1]``               ``u_cursor_2.read_position[31]``               +54.9 ps
============================================  =============================================  ========

The capture flop of bit 87 stands in the middle channel right under its pins,
but its QN also feeds the next scan flop, and repair drove the 88 um to the
south pin with three INVx1 repeaters (386 ps of the 428 ps it may take). The
counter paths are the 32-bit carry chains of ``DELIVERED`` and of the read
position. The SRAM paths keep a wide margin: a read of ``u_log_bank_2``
reaches ``u_cursor_0.read_entry[15]`` with 380 ps to spare through three
levels of the read mux, and the write's timestamp compare reaches the chip
enable of ``u_snap_bank_1`` with 90 ps.

Checks
------

``make slice-check`` passed on the placed DEF, and ``signoff run --early`` on
it passed lock, placement (taps), exceptions, constrained and sdc. Each guard
of the flow was seen to stop it once, on inputs kept under the build folder:

==========================================  =============================================
Bad input                                   Result
==========================================  =============================================
SDC line on a port that does not exist      floorplan stops on STA-0366
SDC without the ``cap_out`` output delays   floorplan stops, 128 unconstrained endpoints
Macro moved onto its neighbour              ``macro u_snap_bank_1.u_ram overlaps ...``
Macro moved off the 0.108 um grid           ``... is off the placement grid``
Macro moved past the core's top             ``... lies outside the core``
Power grid without the macro connections    check_power_grid stops (PSM-0069)
DEF with a log bank turned to FN            slice check fails on its orientation
DEF with ``scan_in[2]`` cut from its flop   slice check fails on chain 2
==========================================  =============================================

Not run
-------

Hold was neither repaired nor judged, because it belongs after the clock
tree. The shift mode, the fast corner and the power and IR figures were not
timed or measured at this stage. The views (``mdf_slice.lef`` and
``mdf_slice.slow.lib``, ``mdf_slice.fast.lib``) were written from this
placement with ideal clocks, so their clock latency is zero until the tree is
built.
