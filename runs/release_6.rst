Release 1.3
===========

Release 1.3 places spare cells in the base layers of both levels, so that a
later fix can be made in the metal layers alone (Bagheria-MDF plan, section
Spare cells). The RTL (prefetch depth 8), the bench, the outline, the pins,
both modes' slice budgets (functional version 2, shift version 3) and the
block's port delays are those of release 1.2. It was built on fresh clones
with an empty ``build/``, in this order:

==============================  =========  ============  =====================================
Run                             Commit     Seconds       Result
==============================  =========  ============  =====================================
``make signoff``                e46b2f8    stopped       top sign-off FAIL, hold -0.9 ps at FF
``make signoff``                5dd9957    3,798         every step PASS
``make handoff``                08f112e    196           PASS, manifest of 61 files
``make release``                08f112e    2,710         every step PASS
``make handoff-bad-inputs``     08f112e    163           every bad input rejected
``make handoff-check-liberty``  08f112e    5             the planted optimism rejected
==============================  =========  ============  =====================================

The second make signoff ran on a new clone of 5dd9957, and the hand-off and
the release on the same clone at 08f112e, which adds only the
``runs/signoff.csv`` that make signoff wrote. The hand-off's bad-input targets
ran after make release, because a sign-off run empties its output folder, and
``make handoff`` then passed again on the same clone. ``make test`` passed on
a clean clone of 5dd9957 in 1,041 seconds, beside make signoff, and on one of
e46b2f8 in 4,460 seconds, before the simulator's models were built without
optimization. The tools had the versions that tools/README.rst gives.

.. image:: release_6_top.png
   :width: 160

.. image:: release_6_slice.png
   :width: 240

The first make signoff
----------------------

The first make signoff built both layouts and passed the slice, and the top
failed on hold at FF::

   FAIL  slack        34 of 36 items passed, 1021 s
           fail hold/func/FF: -0.000903 ns (at least 0), scan_in[9] to u_status.st_data[7]$_DFFE_PP_/SI;
           4 of 7758 endpoints miss, by 0.001998 ns in all

Sign-off counts the top's input delays from the register whose clock arrival
lies nearest the mean of all the top's registers. With the 32 spare flops on
the tree it picked ``u_broadcast.u_row_1.bc_data[1]`` at FF, a row register
clocked 299.8 ps after ``clk`` (release 1.2:
``u_broadcast.stage_tick_data[4]`` in the north cluster). The ECO stage had
left 5 ps of hold on these paths in its own timer, and the inputs into the
north cluster read 6 to 8 ps worse in sign-off. Commit 5dd9957 holds those
inputs 8 ps early, and the inputs into the slices 1.5 ps early, in the ECO's
hold repair and buffer swaps (``eco_input_hold_margin`` and
``eco_slice_input_hold_margin`` in ``flow/top/settings.tcl``). Each trial was
timed with ``signoff run --only parasitics,slack`` in its own output folder,
on the top rebuilt from the same placement:

===========================================  ============  ============  ============
Inputs early (top registers / slices)        Hold at FF    Setup at SS   Hold buffers
===========================================  ============  ============  ============
none (e46b2f8, whole sign-off)               -0.9 ps       +7.0 ps       771
5 ps, every input, in the hold repair only   +2.3 ps       +7.0 ps       777
8 ps / none, through the swaps               +3.0 ps       +7.0 ps       807
8 ps / 1.5 ps, through the swaps (5dd9957)   +3.2 ps       +7.0 ps       807
===========================================  ============  ============  ============

With 8 ps alone the worst hold was ``cl_tready[9]`` into ``u_slice_2`` at
+2.96 ps. The slice, the top's layout up to the ECO stage and all of the
slice's figures are the same in both make signoff runs.

Targets
-------

=================================================  ==============  ==============  ===================  ======
Figure                                             Release 1.2     Release 1.3     Target               Met
=================================================  ==============  ==============  ===================  ======
Slice sign-off                                     PASS            PASS            SIGNOFF PASS         yes
Top sign-off                                       PASS            PASS            SIGNOFF PASS         yes
Slice setup at SS                                  +32.7 ps        +38.5 ps        at least +27.7 ps    yes
Slice hold at FF                                   +8.9 ps         +8.6 ps         at least +3.9 ps     yes
Slice hold buffers                                 2,038           2,059           at most 2,240        yes
Slice placed cells, spares left out                24,843          25,000          at most 25,340       yes
Slice placed cells with spares                     24,843          25,576          given
Slice cell area with / without spares              4,440.1 um2     4,520.6 /       given
                                                                   4,453.4 um2
Slice utilization with / without spares            54.8%           55.1% / 54.8%   given
Slice power, workload, typical, spares included    58.4 mW         58.9 mW         at most 59.6 mW      yes
Top setup at SS                                    +11.3 ps        +7.0 ps         at least +6.3 ps     yes
Top hold at FF                                     +3.5 ps         +3.2 ps         at least +3.0 ps     yes
Top hold buffers                                   770             807             at most 850          yes
Top placed cells with / without spares             13,201          13,796 /        given
                                                                   13,540
Top cell area with / without spares                1,858.0 um2     1,941.9 /       given
                                                                   1,912.0 um2
Top registers, mean late clock arrival, SS         466.0 ps        487.6 ps        at most 471.0 ps     no
Top registers, mean late clock arrival, FF         326.7 ps        343.2 ps        at most 331.7 ps     no
Row taps, spread SS and FF                         2.5, 2.5 ps     7.2, 6.5 ps     within 10 ps         yes
Slices' registers from the top's, SS               -4.1 to -0.9    -13.7 to -4.6   within 20 ps         yes
Slices' registers from the top's, FF               +2.2 to +5.5    -5.8 to +2.4    within 20 ps         yes
``make check-clocks``                              PASS            PASS            unchanged            yes
Flat, setup at SS, hold at FF, both modes          +28.2, +3.5 ps  +24.1, +3.8 ps  no violation         yes
Port checks more than 20 ps worse flat             0 of 49,536     0 of 49,536     none                 yes
Scan enable, flat, hold at SS and FF               +49.9, +11.4    +33.4, +0.03    no violation         yes
                                                   ps              ps
Static drop, slice / top / both                    0.61 / 1.66 /   0.54 / 1.68 /   1% / 2% / 3%         yes
                                                   2.28%           2.22%
SLVT share of the block's cells                    16.7%           15.6%           at most 35%          yes
Clock network power, workload, typical             16.891 mW       20.284 mW       given
Slice tree, pin to mean of flops, SS / FF late     150.8 / 100.1   155.1 / 102.1   given
                                                   ps              ps
Block cells with spares                            211,945         218,404         not a target
=================================================  ==============  ==============  ===================  ======

Release 1.2's figures are those of runs/release_5.rst and
runs/clock_tree_1.2.rst. Release 1.3's come from make signoff at 5dd9957:
the sign-off records of both levels, ``make clock-report``
(runs/clock_tree_1.3.rst), the flat run, ``make check-shares`` and
``make check-spares``. Placed cells are sign-off's count of standard cells,
without fillers, taps, SRAMs and slices, and hold buffers are the instances
named ``hold`` and a number in each level's final netlist. Utilization is
that of the routed slice in ``make check-shares`` (cells, taps and SRAMs over
the rows' outline), release 1.2's from make signoff at 0bc2575.

make signoff::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: PASS 0 path groups with negative slack, 49536 port checks (49528 against the sign-off's figure,
   8 against the slice alone), 0 more than 20 ps worse than the slice's own, 0 unchecked, 0 slice-alone
   figures more than 2 ps from the sign-off, 0 runs without data (parasitics extracted, clocks propagated)
   clocks: SS: row taps 311.6 309.6 307.5 304.4 ps, spread 7.2 ps (limit 10)
   clocks: SS: worst slice register offset 13.7 ps (limit 20)
   clocks: FF: row taps 227.4 225.7 223.7 220.9 ps, spread 6.5 ps (limit 10)
   clocks: FF: worst slice register offset 5.8 ps (limit 20)
   PASS  clocks: row taps and slice register alignment

make release::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s        (each level)

The flat run's worst setup is +24.1 ps at SS (``st_ready`` to
``u_status.reserved[3]``), and its worst hold +3.8 ps at FF
(``u_broadcast.u_row_0.return_rdata[30]`` to ``u_broadcast.north_rdata[30]``),
in both modes. The top's worst setup at SS is +7.0 ps on ``cl_tready[15]``
into ``u_slice_3``, and its worst hold at FF +3.2 ps on ``cap_in[20]`` into
``u_slice_0``. The scan enable pass reads +0.03 ps of hold at FF, at
``u_status.memory[7][4]/SE``, with almost nothing in hand. The ECO stage left
11.1 ps there in its own timer, and the scan enable, which the stage holds
6 ps early on its own, was not among the inputs held early against
sign-off's new reference register.

Two targets are missed: the mean late clock arrival at the top's registers is
16.6 ps over its bound at SS and 11.5 ps over at FF. The spare flops hang on
the clock tree, so that an ECO that uses one needs no clock wire, and the
slice's tree builder then built 354 buffers against 297, 88 of them ahead of
the clock gates against 52. The slice's tree grew from 150.8 to 155.1 ps at SS
and its clock power from 1.885 to 2.298 mW a slice. The top's row taps came
304.4 to 311.6 ps after the pin at SS, against 298.1 to 300.6 ps, because the
row trees carry 2 to 8 spare flops each, and the top's registers follow the
slices' to 487.6 ps, 21.6 ps later than in release 1.2. A layout trial with
the spare flops' clock pins tied to the cluster's TIELO (layout only, no
sign-off) gave the tree builder 295 buffers and 56 ahead of the gates, and
ended at +15.5 ps of setup and +4.1 ps of hold in the layout tool's timer
(against +8.1 and +4.1 ps). Its clock arrival was not measured.

Spare cells, SLVT and hold buffers
----------------------------------

``make check-spares`` and ``make check-shares`` in make signoff::

   spares: 36 clusters, 36 complete
   spares: gate 432, flop 72, tie 36, constant 36 (576 cells)
   spares: 72 flop clocks on 28 nets, 28 of them clock nets, driven by BUFx12f_ASAP7_75t_SL
   spares: area 67.18 um2 over 4520.6 um2 of standard cells, share 1.49% (target 1 to 2%)
   spares: worst register reach 18.4 um (at most 30), u_cursor_3.slots\[0\].entry\[95\]$_DFF_P_ to cluster 1; 7064 of 7064 registers within reach
   spares: PASS
   spares: 16 clusters, 16 complete
   spares: gate 192, flop 32, tie 16, constant 16 (256 cells)
   spares: area 29.86 um2 over 1941.9 um2 of standard cells, share 1.54% (target 1 to 2%)
   spares: worst register reach 35.5 um (at most 50), u_ingress.skid_data\[15\]$_DFFE_PP_ to cluster 5; 2517 of 2517 registers within reach
   spares: PASS
   pass  mdf_slice: SLVT 4017 of 25576 cells, 15.7% (at most 35%)
   mdf_slice: 576 spare cells of 67.2 um2, 25000 other cells, utilization 54.8% without the spares
   pass  mdf_top: SLVT 1988 of 13796 cells, 14.4% (at most 35%)
   pass  mdf_top with its blocks: SLVT 34124 of 218404 cells, 15.6% (at most 35%)

The spare check was shown failing on eight bad inputs of each level in
runs/spares_1.rst. The spare cells draw 0.101 mW in a slice and 0.044 mW in
the top on the workload at TT, nearly all in the flops' clock pins (0.100 mW
a slice), with 0.6 uW of leakage a slice (sign-off's
``power/instances.tsv``). Release 1.2's SLVT shares were 16.9%, 13.6% and
16.7% (runs/slvt_1.rst). The spare clusters over each floorplan:

.. image:: release_6_spares_top.png
   :width: 160

.. image:: release_6_spares_slice.png
   :width: 240

``make top-hold-census`` on the top's sign-off netlist:

=============================================  ============  ============
Top: end padded                                Release 1.2   Release 1.3
=============================================  ============  ============
Logic into north cluster registers' D          366           364
North cluster registers' D                     52            146
Slice ``cap_in``                               206           166
North cluster registers' other pins (SE)       57            49
North cluster registers' scan inputs           27            39
Slice ``cl_tready``                            41            32
Row registers' scan inputs and D               19            11
Block outputs (``cl_tdata``, ``cl_tvalid``)    0             0
Slice ``scan_in``                              2             0
All                                            770           807
=============================================  ============  ============

By start, 358 pad paths from the ``in_*`` inputs, 166 from ``cap_in``, 49
from ``scan_en`` and 11 from ``scan_in``. The 94 more pads on the north
cluster registers' D pins are the inputs held early in the ECO stage.

Run times
---------

==================================  ============  ============
Figure                              Slice         Top
==================================  ============  ============
Sign-off in make signoff, seconds   919           2,049
Sign-off in make release, seconds   681           1,731
Setup, SS                           +38.5 ps      +7.0 ps
Hold, FF                            +8.6 ps       +3.2 ps
Static drop                         0.54%         1.68%
Power, typical                      58.9 mW       479.1 mW
Record check in make release        17 of 17      17 of 17
==================================  ============  ============

The flat run took 208 s in make signoff and 173 s in make release. Every other
step of make signoff took under a minute but the layouts (216 s and 253 s),
the clock tree report (52 s) and the delay cells (54 s). In make release the
synthesis and layout steps found their inputs unchanged and ran nothing, so
each sign-off judged the layouts of make signoff against the figures that its
``--record`` had written. On a clean clone of 4540d78 with an empty ``HOME``,
``.ci/run`` passed in 529 seconds beside make release (runs/ci_1.rst), and on
one of 5715cff in 427 seconds with the machine to itself. The commits after
4540d78 change records and documents only.

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command draws.
No shift-mode Liberty views were written. The tied-clock trial was a layout
only. The slice's hold census by kind of end (``make hold-census``) was not
run for this release.
