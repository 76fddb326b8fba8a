Release 1.2
===========

Release 1.2 shortens the clock trees of both levels (runs/clock_1.rst). The
RTL, the bench, the outline, the pins, both modes' slice budgets (functional
version 2, shift version 3) and the port delays are those of release 1.1. It
was built on one fresh clone with an empty ``build/``, in this order:

==============================  =========  ============  =====================================
Run                             Commit     Seconds       Result
==============================  =========  ============  =====================================
``make signoff``                0bc2575    4,340         every step PASS
``make handoff``                6f8846d    about 150     PASS, manifest of 59 files
``make handoff-bad-inputs``     6f8846d    not timed     both bad inputs rejected
``make handoff-check-liberty``  6f8846d    not timed     the planted optimism rejected
``make release``                6f8846d    3,944         every step PASS
==============================  =========  ============  =====================================

Commit 6f8846d adds only ``runs/signoff.csv`` as make signoff's ``--record``
wrote it; the hand-off refuses a checkout with an uncommitted change, and
the release compares its figures with that record. A first ``make handoff``
at 0bc2575 built every view and passed every view check, and its manifest
failed on that change alone. make signoff shared the machine with
``make test`` from its top layout on, and make release with the landing
checks. The tools had the versions that tools/README.rst gives.

.. image:: release_5_top.png
   :width: 160

.. image:: release_5_slice.png
   :width: 240

Targets
-------

=================================================  ==============  ==============  ===================
Figure                                             Release 1.1     Release 1.2     Target
=================================================  ==============  ==============  ===================
Top registers, mean late clock arrival, SS         594.0 ps        466.0 ps        at most 450 ps
Top registers, mean late clock arrival, FF         379.0 ps        326.7 ps        below 379.0 ps
Slice tree, pin to mean of flops, SS late/early    220.1/183.8 ps  150.8/127.3 ps  given
Slice tree, pin to mean of flops, FF late/early    128.6/109.4 ps  100.1/85.5 ps   given
Row taps, spread SS and FF                         6.3, 5.6 ps     2.5, 2.5 ps     within 10 ps
Slices' registers from the top's, SS               -3.0 to +3.3    -4.1 to -0.9    within 20 ps
Slices' registers from the top's, FF               +1.4 to +6.9    +2.2 to +5.5    within 20 ps
Slice setup at SS                                  +33.8 ps        +32.7 ps        at least +28.8 ps
Slice hold at FF                                   +8.9 ps         +8.9 ps         at least +3.9 ps
Slice hold buffers                                 2,549           2,038           at most 3,000
Slice placed cells                                 25,431          24,843          at most 25,940
Slice cell area                                    4,471.0 um2     4,440.1 um2     at most 4,560.4 um2
Slice power, workload, typical                     58.2 mW         58.4 mW         at most 59.3 mW
Top sign-off                                       PASS            PASS            SIGNOFF PASS
Top setup at SS, hold at FF                        +8.8, +3.5 ps   +11.3, +3.5 ps  no violation
Top hold buffers                                   1,673           770             at most 1,673
Top placed cells, cell area                        13,925,         13,201,         not a target
                                                   2,016.2 um2     1,858.0 um2
Flat, setup at SS, hold at FF, both modes          +23.9, +3.5 ps  +28.2, +3.5 ps  no violation
Port checks more than 20 ps worse flat             0 of 49,536     0 of 49,536     none
Scan enable, flat, hold at SS and FF               +39.4, +8.6 ps  +49.9, +11.4    no violation
                                                                   ps
Clock network power, workload, typical             17.250 mW       16.891 mW       given
Block cells                                        217,373         211,945         not a target
SLVT share of the block's cells                    11.4%           16.7%           at most 35%
Static drop, slice / top / both                    0.72 / 1.66 /   0.61 / 1.66 /   1% / 2% / 3%
                                                   2.38%           2.28%
=================================================  ==============  ==============  ===================

Release 1.1's figures are those of runs/release_4.rst and
runs/clock_tree_1.1.rst. The 2% bounds on the slice's cells, area and power
are counted from release 1.1's, and the setup and hold bounds are release
1.1's less 5 ps. Placed cells are sign-off's count of standard cells without
fillers, taps, SRAMs and slices, and hold buffers are the instances named
``hold`` and a number in each level's final netlist. The clock arrivals,
the slice's tree and the clock network power come from ``make clock-report``
on the outputs of make signoff (runs/clock_tree_1.2.rst). The clock network
power is the power of the buffers, inverters and clock gates of the clock
network, the top's and eight times the slice's, on the sign-off power tables
at TT with the workload's activity.

The top's registers are clocked 128.0 ps earlier at SS and 52.3 ps earlier
at FF, but the mean at SS misses its target by 16.0 ps. runs/clock_1.rst
gives the attempts, with sign-off's figure where one was measured. The trunk
that reached 405.9 ps in the layout tool's reading used wide M6 and M7
wires, which sign-off's extraction reads at the one width of the rules file,
and the release keeps minimum-width wires. On those, the trunk takes 298.1
to 300.6 ps at SS over the 738 um from the pin to each tap, in eight SLVT
repeater stages of 36 to 44 ps after the root, and the top's wires take
118.5 ps of the way to a slice flop. The slice's tree takes 150.8 ps behind
its pin.

Hold buffers by kind of end
---------------------------

``make hold-census`` on the slice of make signoff (routed stage, extracted
wires) and ``make top-hold-census`` on the top's sign-off netlist give:

=======================================  ============  ============
Slice: end padded                        Release 1.1   Release 1.2
=======================================  ============  ============
Scan inputs                              356           288
SRAM inputs                              670           579
Ports                                    1,301         930
Other ends                               222           241
All                                      2,549         2,038
=======================================  ============  ============

=============================================  ============  ============
Top: end padded                                Release 1.1   Release 1.2
=============================================  ============  ============
Logic into north cluster registers' D          668           366
North cluster registers' D                     413           52
Slice ``cap_in``                               280           206
North cluster registers' scan enables          161           57
North cluster registers' scan inputs           64            27
Slice ``cl_tready``                            55            41
Row registers' scan inputs and D               20            19
Block outputs (``cl_tdata``, ``cl_tvalid``)    12            0
Slice ``scan_in``                              0             2
All                                            1,673         770
=============================================  ============  ============

By start, 395 of the top's 770 pad paths from the ``in_*`` inputs and 206
from ``cap_in`` (release 1.1: 981 and 280). An input's hold budget counts
from the reference register's early arrival and is checked against the
capturing register's late one. With the shorter latency the derates spread
the two less (59 ps at SS and 40 ps at FF for the mean of the top's
registers, against 76 ps and 46 ps), so the inputs need less padding.

make signoff
------------

========================  =========  =======
Step                      Seconds    Verdict
========================  =========  =======
synthesis                 5          PASS
slice layout              159        PASS
top layout                198        PASS
slice sign-off            909        PASS
top sign-off              2,630      PASS
flat timing               310        PASS
clock tree report         81         PASS
slice floorplan check     2          PASS
slice routed scan check   8          PASS
top floorplan check       3          PASS
slice scan shift          4          PASS
top scan shift            23         PASS
four-state reset          0          PASS
cell shares               7          PASS
IR drop split             0          PASS
taps and clock alignment  1          PASS
========================  =========  =======

::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS  mdf_slice: 4 chains, 7064 scan flops, 7068 cycles
   SCAN SHIFT PASS  mdf_top: 10 chains, 59029 scan flops, 28260 cycles

The flat run::

   setup  clk                 28.2  st_ready to u_status.reserved[3]$_SDFF_PP0_/D        (func SS)
   hold   clk                  3.5  scan_in[8] to u_ingress.skid_data[5]$_DFFE_PP_/SI    (func FF)
   setup  clk               5561.1  in_valid to u_ingress.in_ready$_SDFF_PP0_/D          (shift SS)
   setup  clk               5749.3  in_valid to u_ingress.skid_data[101]$_DFFE_PP_/D     (shift FF)
   flat: PASS 0 path groups with negative slack, 49536 port checks (49528 against the
   sign-off's figure, 8 against the slice alone), 0 more than 20 ps worse than the
   slice's own, 0 unchecked, 0 slice-alone figures more than 2 ps from the sign-off
   scan enable: PASS 0 failing checks over corners SS FF

The shift-mode flat hold is +24.3 ps at SS and +3.5 ps at FF. The project's
clock check::

   clocks: SS: row taps 300.6 300.3 299.3 298.1 ps, spread 2.5 ps (limit 10)
   clocks: SS: worst slice register offset 4.1 ps (limit 20)
   clocks: FF: row taps 218.5 218.3 217.3 216.0 ps, spread 2.5 ps (limit 10)
   clocks: FF: worst slice register offset 5.5 ps (limit 20)
   PASS  clocks: row taps and slice register alignment

The top's worst hold at FF in sign-off is +3.5 ps, on ``scan_in[9]`` into
``u_status.st_data[20]/SI`` in the north cluster, and its worst setup at SS
+11.3 ps. The slice's global route ends with 2 tracks over the adjusted
capacity on 2 gcell edges (release 1.1: 1 on 1); detailed routing ends with
no violation.

make handoff
------------

``make handoff`` passed with a manifest of 59 files naming 6f8846d.
runs/handoff_5.rst gives the views' figures against sign-off and the
standalone SDCs against sign-off at TT and FF.

make release
------------

``make release`` reran every step with the sign-off command's ``--release``
after the hand-off. The synthesis and layout steps found their inputs
unchanged and ran nothing, so each sign-off judged the layouts that make
signoff had built, against the figures that its ``--record`` had written::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s        (each level)

==============================  ============  ============
Figure                          Slice         Top
==============================  ============  ============
Sign-off, seconds               978           2,549
Setup, SS                       +32.7 ps      +11.3 ps
Hold, FF                        +8.9 ps       +3.5 ps
Static drop                     0.61%         1.66%
Power, typical                  58.4 mW       475.3 mW
Mutants caught, all / control   96.7% / 80%   100% / 95%
Coverage, lines / branches      100% / 100%   100% / 100%
Record check                    17 of 17      17 of 17
==============================  ============  ============

The flat run (285 s), the clock tree report and the project's checks passed
again with the figures of make signoff. As at releases 1.0.1 and 1.1, the
slice's mutants are caught at 96.7% under the release bars, which count the
design's own bench alone; the capture stage's ``cap_out[0]`` inversion is
caught only by the slice's extra bench.

Landing checks and tests
------------------------

On a clean clone of 6f8846d with an empty ``HOME``, ``.ci/run`` passed in
1,787 seconds, beside make release. ``make test`` passed on a clean clone of
0bc2575 in 4,485 seconds (the bench, the wrap bench, the runs from a random
start, the survivor proofs and the survivor runs), beside make signoff. The
commits after 6f8846d change records and documents only.

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command draws (52
of the slice's 260, 516 of the top's 2,580). No shift-mode Liberty views were
written.
