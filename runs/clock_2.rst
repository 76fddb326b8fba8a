Clock trials read by sign-off's extraction
==========================================

The top trunk trials of release 1.2 (runs/clock_1.rst) were judged by the
layout tool's own clock check at the end of each top's flow. This record
measures three of them again with sign-off's parasitics, so that each can be
set against the 450 ps target on sign-off's reading: E (wide M6 and M7
trunk), G (minimum-width trunk) and J (G with wider spacing, release 1.2).
It also compares the two extractions net by net.

Runs
----

Trial E's routed top was kept from its trial build. Its ECO stage was built
by the scripts of commit 0302922 (the stage's content key equals that of
0302922), and its slice views are those of release 1.2, byte for byte.
Sign-off's own SPEF of ``make signoff`` at 0302922 was not kept, so on a
checkout of 0302922 whose ``build/mdf_top/layout/final.def`` is E's final
DEF, sign-off ran its parasitics and slack checks alone, with an output
folder of its own::

   signoff run signoff/mdf_top.toml --only parasitics,slack -j 2 --out OUT

It failed hold exactly as the make signoff run at 0302922 did, which shows
that the layout is the one that run signed off::

   fail hold/func/FF: -0.013146 ns (at least 0), scan_in[9] to u_status.st_data[20]$_DFFE_PP_/SI;
        246 of 7758 endpoints miss, by 1.71 ns in all
   fail hold/func/TT: -0.005563 ns (at least 0), scan_in[9] to u_status.st_data[20]$_DFFE_PP_/SI
   figures: period_ns=0.888 setup_slack_ns=0.000141 hold_slack_ns=-0.013146

G's sign-off outputs come from its sign-off timing run (``--only
slack,electrical``, runs/clock_1.rst). J is release 1.2 itself, make signoff
at 0bc2575.

The clock session of ``make clock-report`` (``scripts/clock_tree.tcl``, the
layout tool's flat session of the top and its eight slices at SS, functional
mode, propagated clocks, the sign-off's reference register) then ran on
each, with release 1.2's slice netlist and SPEF. For J it ran a second time
on the layout tool's own SPEF of both levels (``final.spef`` of each level's
layout build at 0bc2575) in place of sign-off's.

The scripts below are those of commit 22c0cf4.
``scripts/compare_net_parasitics.py`` reads two SPEF files and gives, for
each named net, R from the driver to the farthest load, the sum of its
resistors, its whole C and its coupled C, and the Elmore delay to the
farthest load with coupling taken as grounded. It ran on the trunk nets of E
and J, the layout tool's SPEF of the finish stage against sign-off's at SS.
``scripts/net_wire_widths.py`` (OpenROAD's Python) sums each net's wire
shapes in a routed DEF by layer and drawn width, and ran on E's final DEF.

Results
-------

Late arrivals at SS, in ps. The layout tool's figures are those of its
clock check at the end of each trial's flow.

===  ==========================  ==============  ============  =========
Run  SPEF                        Taps            Slice flops   Top
                                                               registers
===  ==========================  ==============  ============  =========
E    layout tool (own check)     242.1 to 242.9  404.2         405.9
E    sign-off                    311.6 to 316.7  477.8         487.6
G    layout tool (own check)     285.4 to 286.4  448.1         449.8
G    sign-off                    304.6 to 309.3  470.6         471.3
J    layout tool (own check)     280.0 to 281.2  442.9         445.9
J    layout tool, flat session   278.1 to 279.3  441.2         445.3
J    sign-off                    298.1 to 300.6  463.7         466.0
===  ==========================  ==============  ============  =========

On sign-off's reading E is the slowest of the three, 21.6 ps behind J at
the top's registers, where the layout tool put it 40 ps ahead. The flat
session on the layout tool's SPEF lands within 2 ps of that tool's own
check, so the layout tool's 20 ps lead on J comes from its extraction and
not from its timer.

E's trunk nets were drawn at the non-default rule's 0.160 um on M7 (196.5
to 417.2 um on each of the seven long nets, 0.4 and 1.9 um on the two short
ones next to the north delay) and on M6 (0.5 to 4.2 um a net). The net table of E is in runs/clock_1.rst,
section Extraction. On J's 15 trunk nets the totals agree within 8 ohm and
1.7 fF, and the Elmore delays differ:

=============================  ===========  ===========  ===========  ===========
Net                            Layout R     Sign-off R   Layout       Sign-off
                               (ohm)        (ohm)        Elmore (ps)  Elmore (ps)
=============================  ===========  ===========  ===========  ===========
``clock_net_root``             1,532        1,537        10.2         9.4
``clock_net_middle_1``         1,524        1,531        10.2         13.9
``clock_net_middle_2``         1,515        1,521        10.6         15.1
``clock_net_middle_3``         1,550        1,558        10.6         14.6
``clock_net_middle``           1,512        1,519        10.2         11.9
``clock_net_branch_north_1``   1,488        1,496        9.1          8.1
``clock_net_branch_north``     1,487        1,493        10.9         13.0
=============================  ===========  ===========  ===========  ===========

These are the nets on the way from the pin to row 0's tap. The Elmore figure
only shows where the capacitance lies along the wire, and the timer's wire
delay comes from its own calculation on the whole RC network.

What was not checked
--------------------

E and G were measured at SS only, and neither their TT and FF arrivals nor
the other trials (A to D, F, H and I) were read with sign-off's parasitics.
Sign-off's SPEF of E comes from a second run of its parasitics step on the
kept layout, not from the make signoff run at 0302922. The cause of the
different Elmore delays on J's nets, whether the split of each wire into
segments or the placing of the coupling, was not traced.
