First synthesis and slice sizing
================================

The slice was synthesized at every prefetch depth from 2 to 8, and the top
once with the slice as a black box. All runs used the RTL of commit 3f95f7c
and the flow of commit 65b2d9d, the slow corner (SS, 0.63 V, 100 C) with LVT
and SLVT cells, and each level's functional constraints. Every register of the
RTL is kept, so the flip-flop counts are those of the RTL.

Commands
--------

You can repeat a sizing run with::

   make slice-synth PREFETCH_DEPTH=8 SLICE_SYNTH=build/mdf_slice/synth/sizing/depth-8
   make slice-equiv PREFETCH_DEPTH=8 SLICE_SYNTH=build/mdf_slice/synth/sizing/depth-8
   make top-synth

Without ``PREFETCH_DEPTH`` the RTL's own default is built. Each folder holds
the netlist, ``counts.rpt``, ``timing.rpt`` and the log. A slice run takes
about 8 seconds on 8 threads, and the same inputs give the same netlist.

Slice size by prefetch depth
----------------------------

Cells count every instance, the six SRAM macros included. Logic cells leave
out the macros, buffers and tie cells, and the area is that of the standard
cells alone. The estimate slack is the synthesis's own estimate of the layout,
and the worst slack is timed with ideal clocks and wire loads by fan-out.

=====  ======  ======  ==========  ======  =====  ========  ========  ========
Depth  Cells   Logic   Flip-flops  Clock   SLVT   Area      Estimate  Worst
                                   gates          (um2)     (ps)      (ps)
=====  ======  ======  ==========  ======  =====  ========  ========  ========
2      14,443  14,432  3,784       29      7.1%   2,181.0   +3        -47.0
3      14,951  14,940  4,308       33      5.7%   2,355.1   +1        -45.4
4      15,772  15,761  4,832       37      5.4%   2,550.9   +3        -37.3
5      16,600  16,589  5,356       41      6.0%   2,740.4   +4        -59.1
6      17,181  17,170  5,880       45      4.9%   2,912.3   +2        -40.9
7      18,008  17,997  6,404       49      4.2%   3,106.7   0         -42.4
8      18,515  18,504  6,928       53      5.0%   3,297.0   +19       -78.8
=====  ======  ======  ==========  ======  =====  ========  ========  ========

Each step of depth adds 524 flip-flops (131 bits in each of the four cursors),
4 clock gates and about 680 cells. The SLVT share stays far under the 35% that
the specification allows.

Choice of depth
---------------

Depth 4 gives 15,772 cells, 39% short of the 26,000 that the plan expects, so
every depth was tried. None reaches 26,000. Depth 8 comes nearest, at 18,515
cells, and its 3,297 um2 of standard cells is also nearest the 3,600 um2 from
which the slice core is sized. The count falls short of the estimate mainly
because synthesis maps much of the logic into complex AND-OR cells, which
brings the area close while the count stays low.

Depth 8 is therefore chosen. The RTL still has depth 4 as the default of
``mdf_slice``, and the netlist that ``make slice-synth`` writes follows that
default until the parameter is changed there.

Timing at the slow corner
-------------------------

The synthesis meets 888 ps by its own layout estimate at every depth, with 3 ps
to spare at depth 4 and 19 ps at depth 8. With ideal clocks, 5% derates and
wire loads by fan-out, the five worst endpoints at depth 4 are:

===================================================  ========  ======  ================================
Endpoint                                             Slack     Levels  Start
===================================================  ========  ======  ================================
``u_cursor_2.snapshot_entry[8]``                     -37.3 ps  21      ``u_cursor_2.request_row[0]``
``u_write.watermark[31]``                            -35.4 ps  29      ``u_write.tick_seq[0]``
``u_registers.cursors[0].delivered_word[31]``        -31.8 ps  27      ``delivered_word[0]``
``u_write.watermark[30]``                            -30.2 ps  29      ``u_write.tick_seq[0]``
``u_cursor_1.snapshot_entry[8]``                     -29.7 ps  21      ``u_cursor_2.request_row[0]``
===================================================  ========  ======  ================================

The watermark (``head - 1008`` over 32 bits) and the 32-bit ``DELIVERED``
count are single-cycle carry chains, and the shared start entry of a replay
compares every other cursor's request. At depth 8 the five worst endpoints
are all ``snapshot_entry`` bits of cursors 0 to 2, from
``u_write.tick_data[112]``, at -78.8 to -53.6 ps with 18 levels. The
``cl_tready`` paths into ``reserved`` keep 8 to 35 ps by the estimate at the
budget of 520 ps.

Commit 64704f6 then shortened the cursor's start-entry and position paths.
Built again at that commit, depth 4 gives 15,804 cells (4,968 flip-flops,
2,595.2 um2) with a worst slack of -44.1 ps at ``u_write.watermark[31]``, and
depth 8 gives 18,941 cells (7,064 flip-flops, 3,355.1 um2) with -14.9 ps at
``u_registers.cursors[2].delivered_word[31]``. The choice of depth 8 stands.

Equivalence
-----------

``make slice-equiv`` proved the netlists of depth 4 and depth 8 equal to the
RTL at the same depth, at both commits, with ``scan_en`` held at 0 and ``scan_out`` left out.
A copy of the depth 4 netlist in which one AND2 gate was changed to an OR2 was
found not equivalent, and the target failed.

Top
---

The top gives 6,755 cells, 2,517 of them flip-flops, 4 clock gates, 1.3% SLVT
and 1,108.0 um2, against an estimate of 14,000 cells. Its estimate slack is
+9 ps and its worst slack -4.5 ps (``u_sequencer.order_errors[31]``). The
slices are black boxes without a timing view, so the paths into and out of
them rest on default guesses and the top must be synthesized again once the
slice's Liberty view exists.

At the RTL freeze
-----------------

The RTL frozen at commit 404fe90 (prefetch depth 8, the top of the range
tried above) is what ``make slice-synth top-synth`` builds, and what both
levels were laid out and signed off from. Synthesized from a fresh clone at
commit ba6acca, both netlists were identical, byte for byte, to those of the
signed-off layouts. ``counts.rpt`` of each level gives:

=====  ======  ===============  ==========  ======  =====  ========
Level  Cells   Standard cells   Flip-flops  Clock   SLVT   Area
                                            gates          (um2)
=====  ======  ===============  ==========  ======  =====  ========
slice  19,111  19,105           7,064       53      5.4%   3,359.3
top    6,755   6,747            2,517       4       1.3%   1,108.0
=====  ======  ===============  ==========  ======  =====  ========

Cells count the six SRAM macros of the slice and the eight slices of the top.
The sign-off's ``synth_cells`` figure is the standard cell count. Against the
plan's estimates of 26,000 cells a slice and 14,000 for the top, the slice
reaches 73% and the top 48%; the whole block synthesizes to 159,587 standard
cells (eight slices and the top) against about 222,000. Depth 8 gives 19,111
cells here against the 18,941 of commit 64704f6 above, because commit 4b7c664
changed the cursor's ``cl_tready`` logic before the freeze.

Not run
-------

Hold was not timed, and no timing used placed wires or a clock tree. Both
slacks above are estimates. The equivalence check has not yet been run on a
netlist with stitched scan chains or tap cells.
