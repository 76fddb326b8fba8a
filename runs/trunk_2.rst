Clock trunk and north cluster, release 1.4 against 1.3
======================================================

Release 1.3's taps came late because the spine's repair-buffer chains ran on
the M7 track beside the trunk, which the trunk's spacing of 0.096 um allowed
(runs/trunk_1.rst). Release 1.4 spaces the trunk 0.192 um, so that the
nearest other route lies four tracks away, and gives the return run to the
north cluster 135 um hops in place of 110 um (Bagheria-MDF plan, section
Clocking). This record compares the two trunks on sign-off's extraction.

The tables come from ``scripts/compare_trunk.py``, run once a corner on the
sign-off SPEF, final DEF and clock tables of ``make signoff`` at 5dd9957
(1.3) and 6a71d05 (1.4)::

   python3 scripts/compare_trunk.py \
       --label 1.3 --spef R13/signoff/mdf_top/parasitics/SS.spef \
                   --def R13/signoff/mdf_top/layout/final.def --clock R13/clock/SS/clock_tree.tsv \
       --label 1.4 --spef R14/signoff/mdf_top/parasitics/SS.spef \
                   --def R14/signoff/mdf_top/layout/final.def --clock R14/clock/SS/clock_tree.tsv

Trunk nets
----------

Capacitance in fF, from the script's table at SS (the extraction is one RC
set, so FF reads the same):

============================  ==========  ===========  =========  ==========  ===========  =========
Net                           1.3 ground  1.3 coupled  1.3 total  1.4 ground  1.4 coupled  1.4 total
============================  ==========  ===========  =========  ==========  ===========  =========
``clock_net_root``            10.10       4.69         14.80      12.38       1.13         13.52
``clock_net_middle_1``        8.46        6.95         15.41      12.72       1.37         14.10
``clock_net_middle_2``        9.75        6.81         16.55      13.24       0.82         14.06
``clock_net_middle_3``        7.74        7.61         15.35      13.00       0.99         14.00
``clock_net_middle``          22.63       4.03         26.66      24.55       0.11         24.66
``clock_net_branch_north_1``  8.12        5.10         13.22      11.23       0.82         12.05
``clock_net_branch_north``    16.65       9.64         26.29      24.40       0.32         24.72
``clock_net_branch_south_1``  9.82        2.93         12.75      12.97       0.03         13.00
``clock_net_branch_south``    20.38       3.43         23.80      24.55       0.03         24.58
============================  ==========  ===========  =========  ==========  ===========  =========

Summed over the trunk nets, the repair nets' coupling fell from 57.1 to
6.9 fF and their wire within 0.5 um of the trunk from 4,018 to 1,744 um.
``clock_net_middle_2`` no longer jogs over five M7 tracks. Part of the
coupling now reads as ground capacitance to wires further away, so each hop
lost 1.2 to 2.5 fF in all. The return run has three hops of 131 um in place
of four, at 16.3 to 18.3 fF each.

Arrivals
--------

=============================================  ===========  ===========
Late arrival (ps)                              1.3          1.4
=============================================  ===========  ===========
``clock_middle`` at SS (1.2: 179.5)            187.2        171.7
row taps at SS                                 304.4-311.6  288.5-289.2
row taps at FF                                 220.9-227.4  205.7-205.9
slices' flops at SS / FF                       478.6 /      456.2 /
                                               341.6        322.3
north cluster at SS / FF                       492.5 /      458.1 /
                                               348.8        323.1
top's registers at SS / FF                     487.6 /      459.4 /
                                               343.2        320.2
top's registers from the slices', SS / FF      +9.0 / +1.6  +3.2 / -2.1
=============================================  ===========  ===========

The taps came 15.5 to 23.1 ps earlier at SS, all of it wire. The middle of
the trunk is 7.8 ps ahead of release 1.2. The north cluster now sits 1.9 ps
after the slices' flops at SS and 0.8 ps after at FF, where release 1.3 had
13.8 and 7.2 ps. The rows stay early at FF (-4.5 to -11.6 ps) and late at
SS (+6.1 to +9.4 ps, row 3 -2.5 ps), because their registers hang under clock
gates and short trees of cells, which scale from SS to FF more than the
slices' wire-heavier paths. The top's mean therefore lies 3.2 ps after the
slices' at SS, 0.2 ps over the release's 3.0 ps, and the north delay,
which moves the whole cluster in steps of 1 to 3 ps, cannot take it lower at
SS without taking FF further the other way.

The clock report's own lines behind the two releases' means, from
``clock/CORNER/clock_tree.log`` of each make signoff::

   1.3 SS  clock: top registers mean late arrival 487.6 ps over 2549
   1.3 SS  clock: slice registers mean late arrival 478.6 ps over 57088
   1.3 FF  clock: top registers mean late arrival 343.2 ps over 2549
   1.3 FF  clock: slice registers mean late arrival 341.6 ps over 57088
   1.4 SS  clock: top registers mean late arrival 459.4 ps over 2547
   1.4 SS  clock: slice registers mean late arrival 456.2 ps over 57040
   1.4 FF  clock: top registers mean late arrival 320.3 ps over 2547
   1.4 FF  clock: slice registers mean late arrival 322.3 ps over 57040

Not checked: the ground capacitance's rise was not traced to its layers.
