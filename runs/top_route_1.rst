First routed top
================

The placed top of ``runs/top_place_1.rst`` was taken through clock tree, hold
repair, global and detailed routing, antenna check, fill, extraction and GDS
with the stages ``9_clock_tree``, ``10_route`` and ``11_finish`` of
``flow/top`` at commit cb103e3. The netlist is the one of the placement record
(6,755 cells, 2,517 flip-flops). The slices are the abstract and the slow and
fast timing views that the slice flow writes from its placed database, before
its own clock tree. Every figure below that crosses a slice pin rests on that
view and is an estimate. Timing is from the router's wires, extracted with the
platform's rules and read for each corner (SS 0.63 V 100 C, FF), with the
constraints of ``constraints/mdf_top.func.sdc``.

You can repeat the run with::

   make top-final

The slice flow writes the views of its routed slice under the same names, and
the top then takes them, and the slice's GDS, and is redone from its
floorplan by the same command. Views kept elsewhere can be named with
``SLICE_VIEW`` (the path without ``.lef`` and ``.slow.lib``) and
``SLICE_GDS``.

.. image:: top_route_1.png
   :width: 240

The picture shows the routed top without its supply straps and fill. The
signal wires of the north cluster and the rows fill the spine, and the client
and capture pins stand at the die edges beside their slices.

Clock tree
----------

The clock runs from the north pin down the spine's clock corridor to the
middle of the spine, then in equal runs north and south to a branch point in
the channels between rows 0 and 1 and between rows 2 and 3, and from each
branch point 104 um to the tap of each row. All 14 buffers of this trunk are
BUFx12f, placed by the stage at most 110 um apart, then locked and kept from
the repairs. Each tap drives its row's two slice clock pins, the row's clock
gate and its stage B, return and reset registers through a tree of its own.

==========================  ==============  ==========================
Run                         Length          Buffers
==========================  ==============  ==========================
North pin to middle         425.4 um        4
Middle to each branch       208.7 um        2
Branch to each tap          104.4 um        1 (the tap)
Pin to the north cluster    32.1 um         1 and 24 delay buffers
==========================  ==============  ==========================

The trees behind the four row clock gates are built first. The tap trees
are built after them, so that they count the delay behind each gate and
balance it against the row's other registers. The north cluster's tree hangs
from the trunk's first buffer behind a chain of BUFx4, which the stage
lengthens while the worse of the two corners comes closer to the slices'
register time, that is the slice clock pin plus the insertion that the slice
view gives.

=====================================  ===========  ===========
Clock arrival (ps)                     SS           FF
=====================================  ===========  ===========
Taps, after routing                    319.7-325.1  211.1-215.0
Tap skew, after routing                5.4          3.9
Tap skew, on placement estimates       0.2          0.1
Slice clock pins                       694.1-708.2  475.6-487.4
North cluster registers (mean)         766.0        449.6
Slice registers (pin plus insertion)   701.3        481.8
=====================================  ===========  ===========

The taps agree within the 10 ps of the plan at both corners. The stage
stops before routing if they do not. This check was run once with a limit of
0.05 ps and stopped with "the taps lie 0.2 ps apart".

Cause and fix
-------------

The slice view before its tree presents its whole register load at its clock
pin (1,125 fF), and states no insertion. The leaf driver of each slice pin
then gives an edge of 880 ps, and the pin is clocked 370 to 450 ps after its
tap. The tap trees balance the row registers to that time, and the north
cluster is delayed to it. Because that wire delay scales less from SS to FF
than the buffer chain does, the north cluster ends 65 ps late at SS and
32 ps early at FF.

In the first build the gated trees were built together with the tap trees.
The tree builder then left them unbalanced, 122 to 184 ps behind their gates,
and hold repair met ends that missed by up to 239 ps. The gated trees are now
built first, and the tree takes its buffers from LVT alone. The effect of the
second change was not measured on its own.

===============================================  =============  =============
Hold repair on placement estimates               Gates with     Gates first,
                                                 the taps       LVT buffers
===============================================  =============  =============
Ends failing before repair                       4,125          5,183
Worst hold before repair (ps)                    -239.1         -150.6
Hold buffers added                               2,068          1,003
Worst hold after repair (ps)                     -191.2         -136.7
North cluster off the slices, SS and FF (ps)     +14.4, -54.6   +34.8, -57.8
===============================================  =============  =============

Most of the ends that still fail are block ports and slice pins, where the
repair would take setup slack that it cannot win back (3,706 ends in the
first build and 4,479 in this one).

To see the tree on a view that has a tree of its own, the stage was run once
on a copy of the view with 3 fF at the clock pin and 237 ps of insertion at
SS (142 ps at FF), the latency of the slice's first tree. The slice pins then
came 3 ps behind their taps and within 0.6 ps of each other, the tap trees
delayed the row registers by the full 237 ps, and the north cluster came
within 23 ps at SS and 19 ps at FF. That copy is not kept.

Results
-------

===========================================  ============  ============
Figure, after routing and extraction          SS            FF
===========================================  ============  ============
WNS (ps)                                      -125.3        +162.3
Setup ends failing                            32            0
Worst hold (ps)                               -165.6        -92.2
Hold ends failing                             2,966         4,327
===========================================  ============  ============

===========================================  ================
Figure                                       Value
===========================================  ================
Setup TNS, both corners (ps)                 -3,114
Hold TNS, both corners (ps)                  -347,175
Global route overflow                        0 (2,181 tracks at the first routes)
Router violations                            0
Antenna violations                           0 (the kit has no rules)
Standard cells, without taps and fill        11,203
Hold buffers (stages 9 and 10)               1,247
Filler cells                                 1,355,971
Run time, placed top to GDS and picture      3 min 7 s (4 threads)
===========================================  ================

Stage times were 29 s for the clock tree and repair, 42 s for routing with
repair on the global routes, 12 s for fill, extraction and reports, 80 s for
the GDS and 19 s for the picture.

Every failing setup end is a client ready into a slice
(``cl_tready[30]`` into ``u_slice_7/cl_tready[2]``). Its input delay of 445 ps
counts from the north cluster at 766 ps, while the slice captures at its pin,
clocked early at 548 ps under the derate, with a setup arc of 311 ps. The
hold misses at SS are mostly block outputs fed by the slices (2,048 on
``cl_tdata``, 182 on ``cap_out``): the view's clock to output of 56 ps
carries no insertion, while the output budget counts from the north cluster.
At FF the slice inputs fail as well (862 on ``bc_data``, 303 on ``cap_in``,
250 on ``cfg_wdata``), held against the view's slow clock edge. These are
figures of a view without a tree, and the same paths are to be judged again
on the final views.

The capture links between stacked slices show no slew or load miss on this
view. Each of the 768 links carries one buffer that the placement repair put
into the channel for setup. The clock stage and the router add none, since
links that join only slice pins are kept as they are.

Open
----

- The top must be redone on the views and GDS of the routed slice. Until
  then the GDS holds each slice as its LEF abstract and serves development
  only.
- The slice clock pins miss the 320 ps slew limit (880 ps) and their pulse
  width checks on this view.
- The north cluster delay is set from placement estimates and is 65 ps off
  at SS after extraction.
- The registers at the ends of the top's scan chains 8 and 9 lie in the
  row fences on the tap clock, while every other top register on a port path
  is in the north cluster. Sign-off's port skew check may flag them once the
  slice's insertion moves the north cluster later.
- Not run: sign-off, the KLayout DRC and LVS of the GDS, flat timing across
  both levels, the static drop with the routed grid, and the shift mode.
- The RVT fast library of the platform lacks some arcs of XOR2 and XNOR2,
  which the timer passes by at FF.
