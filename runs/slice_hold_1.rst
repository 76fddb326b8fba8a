Slice hold buffers recovered
============================

At release 1.0, 11,572 of the slice's 34,429 placed cells were hold buffers
(runs/make_signoff_1.rst). This run finds why, at the stage where each cause
shows, and takes every fix that the figures justify into one run of the slice
flow. The netlist, the outline, the pins and both modes' budgets (functional
version 2, shift version 3) are those of release 1.0. The routed slice of
this record is that of the flow at commit 36c64fa. You can repeat it and its
census with::

   make slice slice-check
   make hold-census

.. image:: slice_hold_1.png
   :width: 320

The census
----------

``make hold-census`` (``scripts/hold_census.tcl``) reads a stage's database
in the layout tool with both corners loaded, at the placer's sign-off aim. It
counts the ends that miss hold at each corner and those within the 4 ps repair
margin, and sorts the hold buffers (cells named ``hold<N>``) by the kind of
end that the worst early path through each one reaches: a scan input, an SRAM
input, a port, or any other end. A reading "before repair" takes the hold
buffers and pads out of the database after the tree and times the rest on
placement estimates. The census stops with an error on a missing database,
which was checked on a name that does not exist.

On the release layouts it gives:

=====================================  ==========  ======  ======  =====  ======
Reading (release 1.0)                  Scan        SRAM    Port    Other  Total
=====================================  ==========  ======  ======  =====  ======
Ends that miss hold at FF, before      3,131       745     661     77     4,614
repair (tree)
Ends within 4 ps at FF, before repair                                     1,246
Hold buffers after the tree            5,406       1,306   1,769   943    9,424
Hold buffers on global routes          5,847       1,301   2,305   1,084  10,537
Hold buffers, routed                   6,709       1,303   2,467   1,093  11,572
=====================================  ==========  ======  ======  =====  ======

The census counts more scan buffers than runs/slice_route_1.rst (4,906),
because it also counts the buffers of a stack that do not drive the scan input
itself.

Causes and fixes
----------------

Each fix was first run alone on the release flow from the release placement,
and judged after the tree with the census. The table gives the hold buffers
after the tree, and the ends that miss hold at FF before repair.

=========================================  =====  =====  =====  =====  ======  ===========
Flow after the tree                        Scan   SRAM   Port   Other  Total   Ends at FF
=========================================  =====  =====  =====  =====  ======  ===========
Release 1.0                                5,406  1,306  1,769  943    9,424   4,614
Chains re-ordered by leaf                  544    1,297  1,780  757    4,378   1,640
SRAMs clocked earlier (taken back)         5,336  701    1,826  972    8,835   4,084
Delay cells free for hold repair           4,370  614    1,144  694    6,822   4,614
Only ends that miss the margin padded      5,051  1,343  1,646  323    8,363   4,614
All four                                   348    194    921    263    1,726   1,035
Chains, delay cells, missed ends (kept)    334    635    895    175    2,039   1,562
=========================================  =====  =====  =====  =====  ======  ===========

**Scan chains.** The chains are stitched by location before the tree. Each
chain of 1,766 flops has 1,765 hops between flops, 7,060 in the four chains,
and one hop more at each end, from ``scan_in`` and to ``scan_out``. Of the
7,060, 4,775 joined flops on two different leaves and 2,285 stayed inside
one leaf (the clock tree stage's log, below). The hold reading of the hops
covered 7,012 of them, 4,763 between leaves and 2,249 inside one leaf, and
does not record which 48 it left out. Of its 4,763, 4,014 kept under 4 ps of
hold at FF (down to -17.1 ps), while a hop inside one leaf keeps a median of
10.8 ps and only 21 of its 2,249 fell under 4 ps.
After the tree, the clock tree stage now walks each chain and threads it again
leaf by leaf, in the order in which the old chain met the leaves, nearest
neighbour first inside a leaf. Each chain keeps its 1,766 flops, its first and
last flop and so its ports; a hop over 20 um gets a buffer, as at stitching
(71 of them). Hops between leaves fell from 4,775 to 406 of the 7,060::

   Scan: chain 0, 1766 flops on 99 leaves, 99 hops between leaves (was 1312), ...
   Scan: chain 1, 1766 flops on 112 leaves, 111 hops between leaves (was 1202), ...
   Scan: chain 2, 1766 flops on 102 leaves, 101 hops between leaves (was 1106), ...
   Scan: chain 3, 1766 flops on 96 leaves, 95 hops between leaves (was 1155), ...

**cl_tready.** The re-order alone routed to -1.0 ps of hold at FF at the
placer's aim (+8.8 ps plain), on ``cl_tready[2]`` to
``u_cursor_2.reserved[2]``, which is what broke the earlier re-order
(runs/slice_signoff_2.rst). The re-order does not touch that path. Its input
delay is counted from the port's reference register (120.7 ps at FF, early
edge), while the cursor registers behind ``cl_tready`` are clocked late
(151.1 ps), so the path needs about 45 ps of delay at FF, and the same cone is
the slice's tightest setup path at SS. Setup repair rebuilds that cone, and in
the release layout a hold buffer happened to sit on a branch with 24 ps of
setup to spare. With 5,000 fewer hold buffers the repair rebuilt the cone
otherwise, and on global routes the best branch of this path had 3.2 ps of
setup, so the pad step found no place for a buffer. What the repair leaves on
this cone follows whatever else it does. In the run of this record the same
end is again the worst at FF, at +2.6 ps at the aim (under the 4 ps margin)
and +9.0 ps plain, and sign-off reads the slice's hold at +8.9 ps. It remains
the slice's narrowest window.

**SRAM clocks (taken back).** Each SRAM hangs one level above its nearest
leaf, and at FF its clock comes within 5 ps of the register mean, so every
input misses the macro's 50 ps hold by 20 to 30 ps while keeping 59 to 159 ps
of setup at SS before repair. The 34 ps of setup that the release record gives
was what the padding left. A step that moved each SRAM's clock buffer up the
ungated tree while its inputs missed the margin at FF, and back if their setup
at SS fell under 40 ps, moved the four log banks up two levels and snap bank 1
one, for about 20 ps at FF and 27 ps at SS a level. It cut the SRAM hold
buffers after the tree from 1,306 to 701 (194 with the other fixes), kept the
read paths at 263 to 436 ps of setup at SS and 128 to 183 ps of hold at FF,
and routed with 2,430 hold buffers. It failed at the top. The SRAMs are the
earliest clock sinks of the slice's views, and the top lines its registers up
with the mean of the views' least and greatest clock tree paths. With the
SRAMs 37 ps (FF) and 61 ps (SS) earlier, the top clocked its own registers
that much too early: the flat run read the slices' registers 42 to 56 ps
after the top's at SS (limit 20), 4,336 slice port checks (4,096 of them on
``cl_tdata``) were more than 20 ps off the slice sign-off, and the top's own
sign-off slack read -3.7 ps of setup at SS on ``cl_tready``. The step was
taken out again (commit 36c64fa). An SRAM can be clocked earlier only once
the top's alignment reads the slice's register arrivals rather than its
earliest sink.

**Delay cells.** The platform's don't-use list bars HB1xp67 to HB4xp67, so
repair stacked BUFx2 cells of about 11 ps each at FF, where an HB4xp67 gives
about 29 ps. After the tree and on global routes the repair now runs setup
first and then hold with the delay cells free. During the hold repair every
port net and the cells on it are held as they are: with the delay cells free
and the ports not held, the repair put delay cells in place of 618 port
buffers, and the port check stopped the stage, as trial A3 of
runs/slice_budgets_2.rst had. The routed slice has 2,069 delay cells (538
HB1, 699 HB2, 512 HB3, 320 HB4) among its 2,549 hold buffers. The repair on
extracted wires still uses buffers only.

**Margin.** The repair margin is 4 ps at both corners, and FF binds: after
repair, hold at SS is +10 ps or more while FF sits at the margin. At FF the
margin keeps room for flat timing, which reads hold inside the top a few ps
worse than the slice alone. With the earlier SRAM clocks still in, a run with
a 2 ps margin saved 170 more hold buffers (2,260 against 2,430 routed) and
ended 2 ps lower at FF (+2.0 ps at the aim, +6.9 ps plain), so the margin
stays at 4 ps. What the margin did cost was padding beyond it. Without the
placer's missed-only option every repair also padded ends that already met
the margin: after the tree the other ends took 943 buffers for 77 that
missed, and the repair on extracted wires put 982 buffers on 41 failing ends.
All three repairs now pad only the ends that miss the margin, and the repair
on extracted wires then adds 13.

Figures
-------

"Aim" is the placer's forecast of sign-off, "plain" the same extraction read
by the tables alone. Area is the flow's design area with the six SRAMs
(8,426.9 um2), and cells are the flow's logic cells, except in the sign-off
rows. Sign-off ran with ``--only slack,electrical`` and ``--only
placement,power``.

=====================================  ================  ================
Figure                                 Release 1.0       This run
=====================================  ================  ================
After the tree: cells                  32,121            24,802
After the tree: area                   13,554 um2        12,930 um2
After the tree: hold buffers           9,424             2,039
After the tree: setup / hold           +0.4 / -14.2 ps   -24.3 / -22.8 ps
Global routes: cells                   33,300            25,409
Global routes: area                    13,657 um2        12,989 um2
Global routes: hold buffers            10,537            2,536
Global routes: setup SS / hold FF      -12.0 / +3.9 ps   -19.5 / +1.9 ps
Routed: cells                          34,429            25,431
Routed: area                           13,758 um2        12,991 um2
Routed: hold buffers                   11,572            2,549
Routed: setup SS / hold FF, aim        +7.1 / +4.0 ps    +8.2 / +2.6 ps
Routed: setup SS / hold FF, plain      +33.2 / +9.3 ps   +33.2 / +9.0 ps
Routed: SLVT share                     9.2%              11.4%
Sign-off: setup SS / hold FF           +33.5 / +9.2 ps   +33.8 / +8.9 ps
Sign-off: placed cells                 34,429            25,431
Sign-off: cell area                    5,237.2 um2       4,471.0 um2
Sign-off: power on the workload        59.0 mW           58.2 mW
=====================================  ================  ================

The tree stage now ends on placement estimates at -24.3 ps of setup on
``cl_tready`` paths, because its hold repair runs after its setup repair and
the legalization that follows moves cells, and the route stage starts from
-19.5 ps after its repair on global routes, against -12.0 ps at release. Both
are inside the 45 ps within which detailed routing starts, and the repair on
extracted wires ends at +8.2 ps. Most of the ends that still miss hold at FF
before repair are ports (514): their budgets are fixed, and the outputs with
negative hold budgets (``cap_out`` -40 ps, the client outputs -15 ps,
``rsp_cleared`` -20 ps) take most of the 1,301 port buffers.

Census after the change, by kind:

=====================================  ==========  ======  ======  =====  ======
Reading (this run)                     Scan        SRAM    Port    Other  Total
=====================================  ==========  ======  ======  =====  ======
Ends that miss hold at FF, before      245         743     514     60     1,562
repair (tree)
Ends within 4 ps at FF, before repair                                     431
Hold buffers after the tree            334         635     895     175    2,039
Hold buffers on global routes          356         669     1,294   217    2,536
Hold buffers, routed                   356         670     1,301   222    2,549
=====================================  ==========  ======  ======  =====  ======

The top and the flat design
---------------------------

The top was built again from its floorplan with ``make top`` on the new
slice views (the top's stages are keyed by the views), through its ECO stage.
Its sign-off figures come from ``--only slack,electrical``, and flat timing
from ``make flat-timing`` on the outputs of the two partial sign-off runs.
The release figures are those of runs/make_signoff_1.rst.

=========================================  ==================  ==================
Figure                                     Release 1.0         This run
=========================================  ==================  ==================
Top after its ECO, setup SS / hold, aim    +5.5 / +4.1 ps      -1.2 / +2.4 ps
Top sign-off, setup SS / hold FF           +11.1 / +1.6 ps     +4.6 / -1.0 ps
Top hold buffers                           1,224               1,526
Flat, whole design, setup SS / hold FF     +18.2 / +1.6 ps     +25.5 / +1.5 ps
Flat, worst slice port, setup / hold       +35.6 / +16.1 ps    +31.3 / +9.3 ps
Port checks more than 20 ps worse flat     0 of 49,536         10 of 49,536
Row tap spread, SS / FF (limit 10 ps)      5.8 / 5.9 ps        13.0 / 11.2 ps
Slice registers after the top's, SS        5.1 to 12.4 ps      8.8 to 22.7 ps
(limit 20 ps)
Scan enable, flat, hold SS / FF            +56.1 / +8.9 ps     +46.1 / +6.3 ps
=========================================  ==================  ==================

The flat design has no negative slack in either mode at either corner, and
the scan enable pass reaches all 59,029 scan flops and 428 clock gates with
none failing. Three checks fail, all on the top's side of the slice ports:

- The top's sign-off, which times the slices by their views, misses hold by
  1.0 ps at FF from the block's ``cl_tready[2]`` to ``u_slice_0``. Its ECO
  swapped the hold buffers on that path to faster cells for setup, judging
  hold at the placer's aim, which reads the top's hold 3.4 ps better than
  sign-off (+2.4 against -1.0 ps).
  The new views ask more of the ``cl_tready`` window than the release views:
  at ``cl_tready[2]`` 65.0 ps of setup at SS and 100.9 ps of hold at FF,
  against 58.6 and 94.5 ps. In the slice's own terms these paths are no
  worse (sign-off +33.8 ps of setup on ``cl_tready[2]``, +23.2 ps of hold,
  against +33.5 and +24.7 ps).
- Ten hold checks at ``u_slice_0/cap_in[0]`` and ``cap_in[6]`` read up to
  20.6 ps worse flat than in the slice's sign-off (30.4 against 51.1 ps,
  limit 20). The slice's own figures there are those of release 1.0 within
  2 ps; the top's ECO now gives the column-end inputs faster buffers (759
  swaps, 466 at release).
- The top's trunk came out with its row taps 13.0 ps apart at SS and 11.2 ps
  at FF, and slices 0, 1 and 4 sit 20.3 to 22.7 ps after the top's
  registers at SS.

The slice's LEF abstract is unchanged, so the top's layout differs only
through the timing views, which steer its timing-driven placement, its hold
repair and its ECO. With the earlier SRAM clocks (commit 123de77) the same top
flow read the slices' registers 42 to 56 ps after the top's and failed 4,336
port checks, as described above. The three failures need a pass of the top's
own flow on these views, which this run left as it was, and the whole
sign-off of the top will fail on slack until then.

Checks
------

``make slice-check``, ``make top-check``, ``make scan-sim-slice`` and ``make
scan-sim-top`` pass on the new layouts: every chain of the slice shifts its
1,766 flops on ``final.v`` with no mismatch, and the top's ten chains shift
all 59,029 scan flops. The slice floorplan check reads the placed DEF, which
comes before the re-order, so the re-ordered chains are checked by the scan
shift run alone.

Not run
-------

No whole sign-off was run. The bench, gate-level simulation, equivalence of
the new ``final.v``, DRC, LVS, static drop and the clock checks of sign-off
have not been run on this layout. The re-order rewires every scan hop and the
repair puts delay cells where buffers were, so the equivalence check and the
gate-level runs of the whole sign-off are the first to prove the netlist.
