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
sign-off read 355.8 to 362.1 ps. Registers are late arrivals at SS, the mean
of the slices' flops and of the top's registers:

===  ==========================================  ==============  ============  =========
Run  Trunk                                       Taps (ps)       Slices (ps)   Top (ps)
===  ==========================================  ==============  ============  =========
     release 1.1: 8 BUFx12f, 110 um, M7 32 nm    335.1 to 338.5  569.8         569.2
A    5 BUFx24, 215 um, M7 160 nm wide            291.8 to 292.8  523.7         528.8
B    5 BUFx16f SLVT, 215 um, M7 160 nm wide      238.2 to 238.7  469.7         482.0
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

Wide wires (A to F) carry a non-default rule of the first wide M7 width of
the kit's width table (0.16 um at 0.072 um spacing). The layout tool's
extraction read them at about 3.3 ohm/um, a fifth of a minimum wire, so a
repeater drove a whole 215 um hop and the trunk had five stages to each tap.
BUFx24 has the input stage of BUFx12f and a slower core at these loads, and
the SLVT BUFx16f took 10 ps a stage less. An inverting trunk halves the
stages inside each repeater, but INVx13's input is three times that of
BUFx16f and the wires' slew slowed it, so its taps came 10 ps later (F).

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
repeaters' inputs. Its extraction gives every wire the resistance of its
layer's minimum width: the 213 um run from ``clock_middle_1`` to
``clock_middle`` reads 2,663 ohm in sign-off's SPEF (12.5 ohm/um, the M7
figure of the platform's layer values) and about 700 ohm in the layout
tool's. The alignment and the hold repair rested on the layout's reading,
so the north cluster came late against the register that sign-off counted
the inputs from. The run was stopped there, and the wide wires were dropped.

Minimum-width wires read alike in both extractions (G to J). SLVT BUFx12f
repeaters 110 um apart do best; the larger BUFx16f is slower at these loads
(H), and 145 um hops gain nothing and spread the taps (I). A spacing-only
rule of three times the minimum on M6 and M7 cuts the coupling, which
sign-off's extraction reads, by 4 to 5 ps at the taps (J, commit 0bc2575).
Sign-off's timing alone (``--only slack,electrical``) on the tops of G and J
gave:

===  ==============  ===========  ===================================
Run  Setup at SS     Hold at FF   Reference register, mean latency SS
===  ==============  ===========  ===================================
G    +11.5 ps        +2.4 ps      438.6 ps
J    +11.3 ps        +3.5 ps      434.5 ps
===  ==============  ===========  ===================================

Release 1.2 takes J. Its figures from ``make signoff`` are in
runs/release_5.rst and runs/clock_tree_1.2.rst.

What was not tried
------------------

The SRAMs are still clocked one tree level ahead of their flops. No trial
moved the pin, changed the floorplan or the budgets, or used a layer above
M7 at the top or above M6 in the slice.
