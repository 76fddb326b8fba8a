First placed top
================

The top was taken from its netlist through floorplan, scan swap, power grid,
global placement, scan stitching, repair and detailed placement with the
stages in ``flow/top``, at the flow of commit b0e5250. The netlist is the one
that ``make top-synth`` gives for the RTL of commit 65b2d9d (6,755 cells, 2,517
flip-flops, slices as black boxes). The slices are the abstract and slow
timing view that the slice flow writes from its placed database, before its
clock tree (126.036 x 198.72 um). Timing is at the slow corner (SS, 0.63 V,
100 C) with ``constraints/mdf_top.func.sdc``, so the 30 ps setup and 8 ps hold
uncertainty and the 5% derates are in every figure. Clocks are ideal and
wires are estimated from the placement. Every slack that crosses a slice pin
rests on that abstract view and is an estimate.

You can repeat the run with::

   make top-place top-check

.. image:: top_place_1.png
   :width: 240

The picture shades cell density: the north cluster fills the north end of the
spine in two halves beside the clock corridor, and each row's stage B and
return register sit in the spine level with their slices' spine pins.

Floorplan
---------

=========================================  ======================
Item                                       Value
=========================================  ======================
Die                                        299.106 x 855.090 um
Spine between the columns                  40.0 um
Channels between slices                    9.98 to 10.03 um
Outer edge to die edge                     3.50 um
North and south strips                     15 um
Slice orientations                         R0 west, MY east
Standard cells, without taps               10,312 (1,607 um2)
Taps and end caps                          8,831
SLVT share                                 15.0%
=========================================  ======================

The die is larger than the plan's 285 x 820 um because the placed slice is
126 x 199 um, not 119 x 190 um. ``scripts/check_top_floorplan.py`` passes on
the placed DEF. It was also run on a copy with ``u_slice_5`` flipped to R0 and
moved 6 um south and one link of chain 9 cut, and failed on the orientation,
the 16 um channel, the client pins beside that slice and both scan checks.

Cause and fix
-------------

In the first run the fence of each row spanned the whole height of its row.
The placer drew each return register to the north end of that fence, toward
its load in the north cluster, so in row 3 it sat 110 um north of the answer
pins, which lie in the middle third of the slice's spine edge. The fences now
span the slices' broadcast, answer and reset pins with 10 um to spare, and the
north cluster starts above row 0's fence. The same fences also hold the
reset register of each row (``u_reset.row_rst_n[r]``), which first sat in the
north cluster and missed the slice reset by 246 ps with the provisional view.

==============================================  ===========  ===========
Path (slack in ps)                              Row fences   Pin fences
==============================================  ===========  ===========
Worst setup slack                               +61.8        +91.4
Row 0 answers into the return register          +465.8       +453.4
Row 3 answers into the return register          +397.8       +445.6
Row 3 return register to the north cluster      +135.5       +151.1
Stage A to stage B, row 0                       +580.1       +583.9
Stage A to stage B, row 3                       +108.3       +135.7
Stage B to the slices, row 3                    +460.0       +553.5
Reset register to the slices, row 3             +512.2       +595.0
==============================================  ===========  ===========

Results
-------

====================================  =========
Figure                                Value
====================================  =========
WNS (ps)                              +91.4
TNS (ps)                              0
Worst hold (ps), not repaired         -9.7
Global route overflow                 0
Scan chains 8 and 9                   1,258 and 1,259 flops
====================================  =========

The first global routes overflowed 16,052 tracks on 4,226 gcell edges, and the
final route has none. The tightest gcell is in the spine at (143.6, 519.8) um,
at 82% of what detailed routing can fill. The clock is left out of this route
because it has no tree yet.

The worst endpoints are the capture outputs of slices 3 and 7
(``cap_out[215]`` and ``cap_out[87]``, +91.4 ps), the sequencer's head and
error counters (+100.5 ps) and ``st_ready`` into the status count (+110.7 ps).

For finding 10 of the design review, the answer of row 3 leaves the slice
pin at 84 ps and reaches its return register at 363 ps, so the top spends
279 ps of wire and logic and 50 ps of setup on it. Row 0 spends 228 and 48 ps.
The time goes into the buffers that spread ``rsp_valid`` to the 32 AND-OR
gates that merge the two slices' answers (144 ps) and into the AND-OR gate
that drives the register (124 ps). Row 3 is thus some 30 ps over the
planned 300 ps outside the slice. Its slack is large only because the placed
slice answers early, and the repair, which works on slack alone, leaves it.
The return register of row 3 then reaches the north cluster with 151 ps left.
The broadcast reaches row 3's stage B with 136 ps and row 0's with 584 ps.

Open
----

- 150 slew violations remain on the capture links between stacked slices
  (``cap_out`` into the next slice's ``cap_in``, bits 0 to 4, 6 to 12 and 17, worst
  393 ps against 286 ps). These nets run from slice pin to slice pin across a
  plain channel, where the top has no rows, so the drive must come from
  inside the slice.
- No clock tree, hold repair, fast corner, routing, DRC or static drop was
  run. Hold is pre-tree and ideal.
- No sign-off run was made on this layout (``--early`` needs the top's
  configuration).
- The review's flat timing and 20 ps correlation are not covered here.
