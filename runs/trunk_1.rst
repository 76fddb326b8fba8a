Clock trunk and north delay, release 1.3 against 1.2
=====================================================

The top's clock enters at port ``clk`` and runs down the spine through
BUFx12f_SL repeaters about 106 um apart on M7, under the non-default rule
``clock_trunk`` (minimum width, 0.096 um spacing on M6 and M7), to the four
row taps, and back north through the return run and the north delay chain
to the north cluster. Release 1.3 (layouts at 5dd9957) clocks the row taps
8.8 ps later at SS and 6.9 ps later at FF than release 1.2 (0bc2575), on the
mean of the four taps (runs/clock_tree_1.2.rst, runs/clock_tree_1.3.rst).
Its top registers come 21.6 ps later at SS, of which 16.3 ps comes from
the north cluster and 5.4 ps from the rows. This record compares sign-off's extraction of the two trunks net by
net and follows the north delay chain through the layout logs.

How the figures were made
-------------------------

The tables below were generated in part by ``scripts/compare_trunk.py``
(this commit), run once for each corner on one core::

   python3 scripts/compare_trunk.py \
       --label 1.2 --spef R12/signoff/mdf_top/parasitics/SS.spef \
                   --def R12/signoff/mdf_top/layout/final.def --clock R12/clock/SS/clock_tree.tsv \
       --label 1.3 --spef R13/signoff/mdf_top/parasitics/SS.spef \
                   --def R13/signoff/mdf_top/layout/final.def --clock R13/clock/SS/clock_tree.tsv

``R12`` and ``R13`` are the build folders of ``make signoff`` at 0bc2575
and 5dd9957, and the FF run reads ``FF.spef`` and ``clock/FF``. Sign-off
extracts one RC set, so the SS and FF SPEF of each build are the same file
content and both runs give the same parasitic tables. The clock tables are
those of ``make clock-report`` on the same builds. The script reads every
SPEF line and fails on one it cannot parse, and it reads the routed wires,
vias and cell placements of the final DEF with the platform's cell LEF
files. The net-by-net table, the fit, the stage and register tables are
copied from its output. The log lines are from ``mdf_top/layout/9_clock_tree.log``
and ``11_eco.log`` of the same builds.

Trunk nets
----------

Capacitance is in fF, with the wire at 0.128 um centre to centre (the
nearest track that the 0.096 um spacing leaves to another net) in um, and
the wire delay change into the next trunk buffer in ps:

============================  =====  =====  ======  =======  =======  ======  ======  =======  ====  ====
Net                           C 1.2  C 1.3  Change  Coupled  Coupled  Beside  Beside  Jogs     Wire  Wire
                                                    1.2      1.3      1.2     1.3     1.2/1.3  SS    FF
============================  =====  =====  ======  =======  =======  ======  ======  =======  ====  ====
``clock_net_root``            14.21  14.80  +0.59   2.99     4.69     0       59      0/0      +1.3  +1.2
``clock_net_middle_1``        13.83  15.41  +1.58   5.31     6.95     1       85      1/0      +1.8  +1.7
``clock_net_middle_2``        14.19  16.55  +2.37   6.56     6.81     75      77      0/4      +0.7  +0.7
``clock_net_middle_3``        14.20  15.35  +1.15   5.21     7.61     23      170     1/0      +1.6  +1.6
``clock_net_middle``          25.14  26.66  +1.51   3.02     4.03     0       0       2/2      +0.5  +0.5
``clock_net_branch_north_1``  13.52  13.22  -0.30   2.77     5.10     0       79      0/0      +1.1  +1.1
``clock_net_branch_north``    26.01  26.29  +0.28   6.69     9.64     78      46      0/3      +1.4  +1.3
``clock_net_branch_south_1``  12.73  12.75  +0.02   2.93     2.93     0       0       0/0      +0.0  -0.0
``clock_net_branch_south``    25.39  23.80  -1.58   2.93     3.43     0       0       0/0      -0.0  +0.0
``clock_net_return_head``     12.69  13.23  +0.53   1.85     4.98     1       0       0/0      +1.7  +1.6
``clock_net_return_1``        13.01  13.70  +0.69   5.21     6.35     7       89      0/4      +0.2  +0.2
``clock_net_return_2``        12.81  12.05  -0.76   2.10     4.84     1       17      1/0      +0.6  +0.6
``clock_net_return_3``        12.78  13.47  +0.69   4.13     5.95     14      43      0/0      +1.3  +1.2
``clock_net_tap_north``       10.70  11.74  +1.04   0.26     1.06     0       1       2/3
============================  =====  =====  ======  =======  =======  ======  ======  =======  ====  ====

The net from port ``clk`` to the root (0.17 fF, 126 ohm, 4.5 ps at SS), the
return net and the two north delay nets change by less than 0.1 fF, and the
tap nets by 0.2 fF or less, except ``clock_net_tap_3`` (-1.35 fF, its 11.5
um of M7 gone).
Every trunk net is 1,410 to 1,620 ohm from driver to load on the long hops.
Jogs add VIA67 pairs and M6 stubs, and ``clock_net_middle_2`` runs on five
M7 tracks between 146.896 and 147.536 um, at 1,617 ohm against 1,521 ohm.

The earlier reading holds for the three middle hops, which go from about
14 fF to 15.4 to 16.6 fF. It does not hold for the branches, which change
by -1.58 to +0.28 fF, and the wire delay rises by 1.1 to 1.8 ps on seven
nets and by 0 to 0.7 ps on the others, alike at SS and FF. On
``clock_net_middle_2`` the rise is in the ground part, where its neighbours
at five tracks grew from 1 to 150 um. The extractor lumps small couplings
into ground, so the totals are compared.

Over all trunk nets, other nets' wire at 0.128 um grew from 201 to 668 um,
and the coupled C to repair nets from 36.8 to 57.1 fF on 145 and 203 nets.
The largest aggressors are chains of repair buffers (``rebuffer*``) that
carry the rows' broadcast registers down the spine on M7, for example
``net5050`` (3.56 fF on ``clock_net_middle_3``, 89.0 um at 0.128 um), which
ends at ``u_broadcast.u_row_3.bc_data[127]``. No aggressor is a spare
cell's net, and one hold buffer's net couples 0.00 fF. In a one-off count
over the same DEF files, the other nets' M7 wire between x = 146 and 152 um,
where the trunk runs lie, grew from 13.6 to 17.1 mm, and the top's repair
buffers from 2,494 to 2,809. The cells placed within 3 um of the trunk's
long M7 runs are (script output):

===========  ===========  ===========
Cells        Release 1.2  Release 1.3
===========  ===========  ===========
Spare        0            103
Repair       1,037        1,275
Hold         87           98
Clock        62           67
Other        1,485        1,460
===========  ===========  ===========

Cause
-----

The trunk is slower because more of the spine's repaired broadcast nets
now run on the M7 track nearest to it. The trunk's rule keeps exactly one
free track on each side, and the router fills the next one whenever the
spine is crowded. Release 1.3 has 315 more repair buffers in the top
and 103 spare cells next to the trunk. The spare cells
couple to nothing, but together with the repair cells they crowd the
spine, so more routes are pushed beside the trunk. The trunk's own jogs add
resistance on three nets (``clock_net_middle_2``, ``clock_net_branch_north``,
``clock_net_return_1``). Input slew is a result and not a cause: the
slews at the repeaters' inputs rose by up to 5.7 ps at SS
(``clock_middle_2`` 49.1 to 54.8 ps, ``clock_tap_0`` 56.9 to 60.2 ps).

From the port to the row taps:

===========  =========  =======  ========  =========  =======  ========
Tap          SS change  SS wire  SS cells  FF change  FF wire  FF cells
===========  =========  =======  ========  =========  =======  ========
clock_tap_0  +11.1      +8.4     +2.6      +8.9       +8.1     +0.8
clock_tap_1  +9.3       +7.0     +2.3      +7.5       +6.8     +0.7
clock_tap_2  +8.2       +5.7     +2.5      +6.3       +5.5     +0.9
clock_tap_3  +6.3       +4.7     +1.6      +4.9       +4.5     +0.5
===========  =========  =======  ========  =========  =======  ========

Of the 8.8 ps on the mean tap at SS, 6.5 ps is trunk wire and 2.3 ps cell
delay from the slower slews and larger loads. At FF it is 6.2 ps of
wire and 0.7 ps of cells. Summed over the nets of each path, 4.3 to 7.4 fF
more C gave 1.3 to 1.5 ps per fF at SS and 1.0 to 1.2 ps per fF at FF. These
ratios include the jogs' resistance, so they somewhat overstate the effect
of C alone.

Candidate fix
-------------

The fix is the spacing rule: ``trunk_spacing {M6:M7 0.224}`` in
``flow/top/settings.tcl`` keeps other nets at least four tracks (0.256 um)
away. Sign-off's extraction reads spacing, as the 0.096 um rule of release
1.2 showed. A fit of every trunk net with at least 90 um of M7, both builds
together, gives total C = 0.1142 fF per um of own wire + 0.0152, 0.0095 and
0.0034 fF per um of other nets' wire at 2, 3 and 4 tracks. The largest
residual is 1.46 fF. With the neighbours at 2 and 3 tracks moved to 4
tracks, it saves 1.6 to 2.2 fF on the root and each middle hop of release
1.3, 10.6 fF on the path to ``clock_tap_0`` and 9.1 fF on the path to
``clock_tap_3``. At the ratios above, that is at most about 12 to 16 ps at
SS and 9 to 13 ps at FF at the taps, more than release 1.3 lost. The median coupling per um of a single
aggressor (0.042, 0.028 and 0.014 fF at 2, 3 and 4 tracks) gives about
twice that saving, but it leaves out the ground C that a freed side gains,
so the fit is the estimate. The rule takes two more tracks on each side of
the three trunk runs in a spine that already ends global routing with 6
overflows. Neither the rule nor its routing was tried.

North delay chain
-----------------

The clock stage adds BUFx4_SL buffers at the head of the north tree while
the worse corner gains, on placement estimates. The ECO stage then drops a
chain buffer if that brings the offset nearer zero at the worse corner on
its own extraction, and picks each buffer's flavour. The log lines::

   1.2  clock: top registers within 6.3 ps of the slice registers with 1 delay buffers
   1.2  eco: top registers +0.3, -4.3 ps from the slices' (SS, FF), 1 north delay buffers
   1.2  eco: north delay BUFx4_ASAP7_75t_L
   1.2  eco: top registers +3.0, -3.5 ps from the slices' (SS, FF) after routing
   1.3  clock: top registers within 6.2 ps of the slice registers with 2 delay buffers
   1.3  eco: top registers +6.9, -0.3 ps from the slices' (SS, FF), 2 north delay buffers
   1.3  eco: north delay BUFx4_ASAP7_75t_SL, BUFx4_ASAP7_75t_SL
   1.3  eco: top registers +6.9, -0.3 ps from the slices' (SS, FF) after routing

==========================================  ===============  ===============
Late arrival or offset, SS and FF (ps)      Release 1.2      Release 1.3
==========================================  ===============  ===============
Clock stage, slices' registers              475.8, 337.0     482.5, 341.1
Clock stage, north cluster without chain    441.8, 310.9     442.3, 311.1
Clock stage, top registers without chain    459.7, 321.2     460.4, 321.4
Clock stage, top registers with the chain   474.7, 330.6     488.6, 339.4
ECO, offset of the top on its extraction    +0.3, -4.3       +6.9, -0.3
ECO, after flavour and routing              +3.0, -3.5       +6.9, -0.3
Sign-off, chain cell delay                  27.9, 16.6       45.6, 29.2
Sign-off, offset of the top                 +2.3, -4.1       +9.0, +1.6
==========================================  ===============  ===============

In sign-off's reading the north cluster comes 29.9 ps later at SS than in
release 1.2: 11.3 ps on the trunk to the end of the return run, 17.8 ps in
the chain, and 0.8 ps below it.

The clock stage's estimate read the slices' registers 6.7 ps later at SS
and 4.1 ps later at FF in release 1.3, because the slice's tree grew around
its spare flops, while the top's own registers stood where they were. One
buffer moved the north cluster by 24.0 and 15.1 ps in release 1.2's log,
which is 14.8 and 9.3 ps of release 1.3's mean over 2,549 registers, 1,569
of them north.
With one buffer release 1.3 would then read about 7 ps early at SS and 10
ps early at FF, and with two it read 6.1 ps late and 1.7 ps early, so the
stage kept two. On the ECO's extraction the pair read +6.9 and -0.3 ps.
Dropping one would have left about -8 and -10 ps, and BUFx4_SL is already
the fastest flavour, so both stayed. On sign-off's reading (+9.0 and +1.6
ps) one buffer would have given about -6.0 and -7.8 ps, 1.2 ps better at
the worse corner. These one-buffer figures are estimates from the logged
steps and the chain's cell delays, not runs.

Mean late arrival of the top's registers by group, from the clock tables
of release 1.3 (script output), and the offset from the slices' flops:

=================  ======  =======  =========  =======  =========
Group              Count   SS late  SS offset  FF late  FF offset
=================  ======  =======  =========  =======  =========
Row 0              245     480.4    +1.8       335.1    -6.6
Row 1              247     484.9    +6.3       337.4    -4.2
Row 2              247     479.3    +0.7       332.3    -9.3
Row 3              241     475.1    -3.6       332.5    -9.1
North cluster      1,569   492.5    +13.8      348.8    +7.2
All top registers  2,549   487.6    +9.0       343.2    +1.6
Slices' flops      57,088  478.6               341.6
=================  ======  =======  =========  =======  =========

The rows sit +1.3 ps from the slices' flops at SS and -7.3 ps at FF on
average (release 1.2: +8.0 and -2.7 ps). For the mean of all top registers
to meet the slices at both corners, the north cluster would have to sit at
-0.8 ps at SS and +4.6 ps at FF, later at FF than at SS. Each chain buffer
moves the north cluster about 1.6 times as far at SS as at FF (24.3 and
15.3 ps for ``clock_north_delay_1``), so a chain can only shift both
corners together in steps of about 15 and 9 ps of the mean, with flavour
steps of about 3 and 1 ps. The SS-to-FF spread that it must absorb comes
from the rows and the slices scaling differently between corners, and a
chain of one cell type widens it with every buffer. One chain can balance
the two corners' errors but not remove them.

Failure on a bad input
----------------------

A copy of release 1.3's SS SPEF without the D_NET of
``clock_net_middle_2`` (an awk script that skips that net's lines) was
given as the second build's SPEF::

   python3 scripts/compare_trunk.py --label 1.2 --spef R12/.../SS.spef --def R12/.../final.def \
       --label 1.3 --spef SS_no_middle_2.spef --def R13/.../final.def
   FAIL  SS_no_middle_2.spef has no D_NET for the trunk net(s) clock_net_middle_2
   exit 1

A SPEF with one extra five-field line in a CAP section, and a missing SPEF,
fail the same way::

   FAIL  SS_bad_line.spef:2000001: unparsed SPEF line: 12 *10783:29 0.0001 extra
   FAIL  missing file /nonexistent/SS.spef

What was not checked
--------------------

The spacing rule was not tried in a layout, and its gain above is an
estimate from a fit with residuals of up to 1.46 fF. Why the ground part of
``clock_net_middle_2`` rose by 2.1 fF was not traced. Whether the spare
cells or the extra repair buffers placed the broadcast routes beside the
trunk was not separated, since no build without one of them exists. The
north cluster's one-buffer figures were not run through the layout tool or
sign-off. The DEF's patch rectangles (``RECT``) are read but not counted as
wire beside the trunk.
