Clock trees shortened
=====================

At release 1.1 the block clocked the top's registers 594.0 ps after the
``clk`` pin at SS and 379.0 ps at FF, two thirds of the 888 ps period. This
record measures where that time goes, with the sign-off parasitics, and
follows the trials that led to the trees of release 1.2. The RTL, the bench,
the outline, the pins, both modes' slice budgets (functional version 2,
shift version 3) and the port delays are those of release 1.1. Sign-off's
figures of the new trees are in runs/release_5.rst.

You can repeat the measurement on the outputs of any ``make signoff`` with::

   make clock-report

which writes ``build/clock/clock_tree.rst``. On release 1.1 (make signoff at
bc18ae9) it gave runs/clock_tree_1.1.rst, and on release 1.2
runs/clock_tree_1.2.rst. Each is a flat session of the top and its eight
slices at SS, TT and FF with sign-off's netlists and SPEF, in the functional
mode, which walks the clock from the port to every register and SRAM.

The routed clock trees of release 1.2, the top's trunk, taps and trees over
its slices and the slice's tree over its floorplan:

.. image:: clock_1_top.png
   :width: 160

.. image:: clock_1_slice.png
   :width: 320

Where the time went
-------------------

Late arrivals at SS and FF in release 1.1 (runs/clock_tree_1.1.rst):

=================================  ======  ===========  ===========
Segment                            Stages  SS (ps)      FF (ps)
=================================  ======  ===========  ===========
Trunk to the row taps              8       358.7        239.5
Tap to the slice's root buffer     0       373.9        254.4
Slice root buffer output           1       412.3        275.6
Slice clock gates (output)         3 to 5  530.0        344.6
Slice leaf buffers (output)        5 to 6  591.9        380.4
Slice flops                        6       594.0        383.0
North cluster registers            9       592.6        380.0
=================================  ======  ===========  ===========

The trunk ran from the pin at the north edge down the spine to the middle of
the die and back out to the four row taps, 738 um of wire to every tap. Its
eight BUFx12f stages took 45 to 50 ps each at SS, of which 15 ps was the wire
(105 um to 210 um of minimum-width M7 a hop, about 14 ohm/um extracted) and
29 to 37 ps the cell. The slice's tree added 220.1 ps behind its pin: a root
and five more levels of BUFx12 and BUFx12f at 27 to 39 ps each, with only 2
to 7 ps of wire a level. The RTL's clock gate is the smallest RVT gate
(ICGx1), at 38.7 ps on average, and the tree builder padded every ungated
branch to the slower gated ones. Over the whole path to a slice flop, 144.4
ps was wire and 449.6 ps cells at SS. The north cluster followed the slices
through a return run of five more stages and three BUFx4 delay cells.

Slice tree
----------

Each trial rebuilt the tree on release 1.1's placed slice and was judged by
the tree builder's latency estimate at SS (CTS-0901, both ends of the range):

========================================================  ===============  ======
Trial                                                     Latency (ps)     Skew
========================================================  ===============  ======
Release 1.1 (BUFx12, BUFx12f, root BUFx16f, all LVT)      240.0 to 252.4   12.5
BUFx16f and BUFx24, root BUFx24                           225.7 to 246.6   20.9
same, 40 sinks a cluster                                  229.3 to 248.0   18.7
same, 64 sinks within 60 um                               244.3 to 257.4   13.1
same, skew limit 40 ps                                    226.8 to 245.4   18.6
same, gates as ICGx3 LVT                                  230.7 to 241.0   10.3
SLVT BUFx12f and BUFx16f, root BUFx16f SLVT               210.4 to 224.1   13.7
SLVT buffers, gates as ICGx2 SLVT                         162.4 to 182.4   20.0
SLVT buffers, gates as ICGx3 SLVT                         164.5 to 185.7   21.2
SLVT buffers, gates as ICGx4 SLVT                         163.2 to 194.6   31.4
SLVT buffers and BUFx24, gates as ICGx2 SLVT              189.1 to 199.7   10.6
SLVT, ICGx2 SLVT, clock slew aim 80 ps                    172.5 to 183.2   10.7
SLVT, ICGx2 SLVT, 30 sinks within 40 um                   170.1 to 191.6   21.5
SLVT, gates as ICGx1 SLVT                                 195.5 to 211.0   15.5
========================================================  ===============  ======

Larger buffers alone gained little, because the delay is in the stages and
the tree builder keeps the levels it needs to balance the gated branches.
SLVT buffers and a stronger SLVT gate together cut 70 ps, since the gated
branches set the tree's latency. The slice now builds its tree of SLVT
BUFx12f and BUFx16f, with a BUFx16f SLVT root and SLVT SRAM clock buffers,
and its flow swaps every RTL clock gate for ICGx2_ASAP7_75t_SL before the
tree (commit 126e3a7). The scan shift simulation reads a behavioural model of
the larger gate beside that of the RTL's.

Routed through the whole flow, the slice's slow view puts its latest flop at
161.9 ps behind the pin (228.6 ps at release 1.1), with 24,843 placed cells
(25,431) and 2,038 hold buffers (2,549). A further trial gave the 80 um run
from the ``clk`` pin to the root the first wide M5 and M6 widths. Its routing
stage then ended with setup at -1.0 ps and hold at -5.3 ps on global routes,
and it was dropped.

Top trunk
---------

The trunk's length to the farthest tap is set by the pin at the north edge,
so the trials cut its delay per micron. Each top was routed and extracted by
its own flow on the new slice's views (the first two on release 1.1's),
whose extraction read release 1.1's taps at 335.1 to 338.5 ps at SS where
sign-off read 355.8 to 362.1 ps. The figures below are the layout tool's,
from the clock check at the end of each top's flow: late arrivals at SS, and
for the registers the mean of the slices' flops and of the top's registers.
Section The 450 ps target gives sign-off's figure where one was measured.

===  ==========================================  ==============  ============  =========
Run  Trunk                                       Taps (ps)       Slices (ps)   Top (ps)
===  ==========================================  ==============  ============  =========
     release 1.1: 8 BUFx12f, 110 um, M7 32 nm    335.1 to 338.5  569.8         569.2
A    5 BUFx24, 215 um, M6/M7 160 nm wide         291.8 to 292.8  523.7         528.8
B    5 BUFx16f SLVT, 215 um, M6/M7 160 nm wide   238.2 to 238.7  469.7         482.0
C    B on the new slice, LVT trees at the top    244.0 to 244.4  406.3         427.5
D    C with SLVT trees and gates at the top      242.1 to 242.9  404.2         416.8
E    D with the north cluster aligned in the     242.1 to 242.9  404.2         405.9
     ECO stage
F    E with an inverting trunk (INVx13 SLVT)     251.6 to 255.8  415.6         417.6
G    8 BUFx12f SLVT, 110 um, M7 32 nm            285.4 to 286.4  448.1         449.8
H    8 BUFx16f SLVT, 110 um, M7 32 nm            302.0 to 309.0  467.2         472.6
I    7 BUFx12f SLVT, 145 um, M7 32 nm            281.6 to 286.3  446.1         449.4
J    G at three times the M7 spacing             280.0 to 281.2  442.9         445.9
===  ==========================================  ==============  ============  =========

Wide wires (A to F) carry the non-default rule ``clock_trunk``, which gives
both M6 and M7 the first wide width of the kit's width table, 0.16 um at
0.072 um spacing. The shapes were drawn at that width: in E's routed DEF
the seven long trunk nets run 196.5 to 417.2 um of 0.160 um M7 each, and
every trunk net's short M6 pieces (0.5 to 4.2 um a net) are 0.160 um wide
too (``scripts/net_wire_widths.py``, runs/clock_2.rst). The layout tool's extraction read them at about
3.3 ohm/um, so a repeater drove a whole 215 um hop and the trunk had five
stages to each tap. BUFx24 has the input stage of BUFx12f and a slower core
at these loads, and the SLVT BUFx16f took 10 ps a stage less. An inverting
trunk halves the stages inside each repeater, but INVx13's input is three
times that of BUFx16f and the wires' slew slowed it, so its taps came 10 ps
later (F).

With the faster slice, the row trees, built of LVT cells, no longer scaled
like the slice's SLVT tree between corners: the top's registers sat 21 ps
after the slices' at SS and level at FF (C). SLVT trees and the slice's gate
cell at the top left +12.6 ps at SS and +2.2 ps at FF (D). The clock stage
sets the north delay on placement estimates, which read each wide trunk
stage about 7 ps early, and the north cluster lies two stages further down
the trunk than the slices. The ECO stage now measures each north delay
buffer on extracted wires, drops those whose delay brings the top's
registers nearer the slices' at the worse corner, chooses the flavour of
each one left (SLVT, LVT or RVT of one footprint), routes the chain again
and extracts, and reads the constraints again before the hold repair, so
that the budgets count from the register then at the mean (E).

``make signoff`` ran on E from a fresh clone at commit 0302922. The slice
passed (28 checks, the figures of runs/release_5.rst), and the top's sign-off
missed hold in both modes::

   fail hold/func/FF: -0.013146 ns (at least 0), scan_in[9] to u_status.st_data[20]$_DFFE_PP_/SI;
        246 of 7758 endpoints miss, by 1.71 ns in all
   fail hold/func/TT: -0.005563 ns (at least 0), scan_in[9] to u_status.st_data[20]$_DFFE_PP_/SI

Sign-off's trunk ran 60 ps a stage at FF, with 139 ps slews at the
repeaters' inputs, because sign-off's extraction reads the wide wires as
narrow ones (section Extraction). The alignment and the hold repair rested
on the layout tool's reading, so the north cluster came late against the
register that sign-off counted the inputs from. The run was stopped there,
and the wide wires were dropped. E's 405.9 ps at the top's registers is the
layout tool's figure. Sign-off's flat session on E's layout puts them at
487.6 ps and the taps at 311.6 to 316.7 ps, later than J's 466.0 ps and
298.1 to 300.6 ps (runs/clock_2.rst).

SLVT BUFx12f repeaters 110 um apart do best of the minimum-width trunks
(G to J). The larger BUFx16f is slower at these loads (H), and 145 um hops
gain nothing and spread the taps (I). A spacing-only rule of three times the
minimum on M6 and M7 cuts the coupling by 4 to 5 ps at the taps in the
layout tool's reading and by 5.3 ps at the top's registers in sign-off's
(J against G, commit 0bc2575). Sign-off's timing alone
(``--only slack,electrical``) on the tops of G and J gave the figures
below. The last column is the mean of the reference register's late and
early arrival, (late + early) / 2, which is how sign-off picks that
register and not the target's metric:

===  ==============  ===========  ===================================
Run  Setup at SS     Hold at FF   Reference register, (late + early)
                                  / 2 at SS
===  ==============  ===========  ===================================
G    +11.5 ps        +2.4 ps      438.6 ps
J    +11.3 ps        +3.5 ps      434.5 ps
===  ==============  ===========  ===================================

Release 1.2 takes J. Its figures from ``make signoff`` are in
runs/release_5.rst and runs/clock_tree_1.2.rst.

Extraction
----------

Both sides extract with the one rules file of the platform,
``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, in OpenRCX's format. The
layout stages run the layout tool's ``extract_parasitics -ext_model_file``
on it: the slice in its finish stage (``flow/slice/9_finish.tcl``) and the
top three times in its ECO stage (``flow/top/11_eco.tcl``), with the file
named in each level's ``settings.tcl`` (``flow/top/load.tcl`` sets the layer
values that the stages' estimates use). Sign-off's parasitics step exports
each level from its DEF and runs OpenROAD's OpenRCX (``extract_parasitics``)
on the same file, with one process corner for the slow, typical and fast
timing and the kit's via resistances.

The file gives every layer one width, 0.032 um on M6 and M7, with 12.5
ohm/um on M7. The two tools read a wider wire differently. The layout tool
scales its resistance and capacitance to the drawn width, and OpenRCX reads
it as a wire of the table's width, so on E's 0.16 um trunk sign-off reads
four times the resistance and about two thirds of the capacitance of the
layout tool. The layout tool's reading follows the drawn shapes, and sign-
off's one-width table leaves out both the lower resistance and the larger
capacitance of a wide wire. E's trunk nets are given below with R from the
driver to the farthest load, the net's whole C with coupling, and the Elmore
delay to the farthest load with coupling taken as grounded
(``scripts/compare_net_parasitics.py`` on the layout tool's SPEF of E's
finish stage and sign-off's SPEF at SS, runs/clock_2.rst):

===========================  =====  ========  ==========  ========  ==========  ========  ==========
Net                          Loads  Layout    Sign-off    Layout    Sign-off    Layout    Sign-off
                                    R (ohm)   R (ohm)     C (fF)    C (fF)      Elmore    Elmore
                                                                                (ps)      (ps)
===========================  =====  ========  ==========  ========  ==========  ========  ==========
``clock_net_root``           1      728       2,899       46.5      29.1        17.3      49.0
``clock_net_middle_1``       1      704       2,858       45.3      28.9        15.9      52.7
``clock_net_middle``         3      719       2,839       83.8      52.3        18.5      39.3
``clock_net_branch_north``   2      433       1,500       41.1      27.6        6.2       14.7
``clock_net_branch_south``   2      456       1,533       38.7      24.2        6.3       12.8
``clock_net_return_head``    1      686       2,675       39.7      24.3        14.0      38.9
``clock_net_return_1``       1      689       2,688       41.4      26.0        13.9      39.4
``clock_net_return``         1      176       209         0.6       0.3         0.1       0.0
``clock_net_north_delay_2``  1      171       193         0.4       0.2         0.0       0.0
===========================  =====  ========  ==========  ========  ==========  ========  ==========

The 213 um run from ``clock_middle_1`` to ``clock_middle`` reads 704 ohm in
the layout tool's SPEF and 2,858 ohm in sign-off's, of which 2,661 ohm is
the 212.7 um of M7 at the file's 12.5 ohm/um. Sign-off's SPEF of the make
signoff run at 0302922 was not kept, and these figures come from sign-off's
parasitics step run again on E's layout, built by the same scripts.

On J's minimum-width trunk the two extractions agree on each net's totals,
within 8 ohm and 1.7 fF on every one of its 15 nets, but not on where the
capacitance lies along the resistance. The Elmore delay from driver to
farthest load is 8.3 to 10.9 ps a hop in the layout tool's SPEF and 7.3 to
15.1 ps in sign-off's, up to 4.5 ps more on the hops down the spine (the
same script on the SPEF files of make signoff at 0bc2575). The layout
tool's own clock check read J's taps at 280.0 to 281.2 ps where sign-off's
flat session reads 298.1 to 300.6 ps, and the top's registers at 445.9 ps
where it reads 466.0 ps. The same flat session run on the layout tool's
SPEF of both levels gives 278.1 to 279.3 ps and 445.3 ps, within 2 ps of
the layout tool's check, so the 20 ps lies in the extraction and not in the
timer (runs/clock_2.rst). Minimum-width wires are therefore not read alike
by the two extractions. Their totals agree, and their delays do not.

The 450 ps target
-----------------

Release 1.2 aimed to clock the top's registers at most 450 ps after ``clk``
at SS, as the mean late arrival at the top's registers in sign-off's flat
session (``make clock-report``). It reached 466.0 ps, and the target stays
open. The attempts on the top's trunk, with the layout tool's figure that
judged each one and sign-off's where it was measured:

===========  ================================  ===========  ============  ===============================
Attempt      Trunk                             Layout tool  Sign-off      Sign-off run
===========  ================================  ===========  ============  ===============================
release 1.1  8 BUFx12f LVT, 110 um, M7 32 nm   569.2 ps     594.0 ps      ``make clock-report``, bc18ae9
A            5 BUFx24, wide M6/M7              528.8 ps     not measured
B            5 BUFx16f SLVT, wide M6/M7        482.0 ps     not measured
C            B on the new slice                427.5 ps     not measured
D            C with SLVT trees at the top      416.8 ps     not measured
E            D, north cluster aligned          405.9 ps     487.6 ps      runs/clock_2.rst
F            E with INVx13 SLVT                417.6 ps     not measured
G            8 BUFx12f SLVT, 110 um, M7 32 nm  449.8 ps     471.3 ps      runs/clock_2.rst
H            8 BUFx16f SLVT, 110 um            472.6 ps     not measured
I            7 BUFx12f SLVT, 145 um            449.4 ps     not measured
J            G spaced three tracks apart       445.9 ps     466.0 ps      ``make clock-report``, 0bc2575
===========  ================================  ===========  ============  ===============================

The slice's tree trials were judged by the tree builder's estimate alone,
and the one taken gives 150.8 ps from the slice pin to the mean of its flops
in sign-off's reading (runs/clock_tree_1.2.rst).

The balanced trunk's 738 um is already the straight path from the pin to
the farthest tap. Row 3's tap lies about 740 um below the ``clk`` pin at the
same x (final DEF of release 1.2), so no trunk topology shortens it, and
only a move of the pin or the taps could. What limits the arrival is the
number of stages and the delay of each cell, not the wires' RC. On the way
to a slice flop at SS the cells take 321.1 ps and the wires 142.6 ps (top
194.3 ps and 118.5 ps, slice 126.8 ps and 24.1 ps), through 12 to 13 cells
of 19 to 33 ps each, and a trunk hop's wire takes 13 to 16 ps
(runs/clock_tree_1.2.rst, sections Wire and cell time and Stage delays).

What was not tried
------------------

These directions were not tried:

- inverting repeaters on minimum-width wire at short hops (F used INVx13 on
  the wide wires at 215 um hops only)
- parallel minimum-width strands strapped together, which sign-off's
  extraction reads at their true width, so their lower resistance would
  count there
- a slice tree with its clock gates cloned or moved up the tree, so that
  the tree builder does not pad the ungated branches to the gated ones

The SRAMs are still clocked one tree level ahead of their flops. No trial
moved the pin, changed the floorplan or the budgets, or used a layer above
M7 at the top or above M6 in the slice.
