Top closed again on the recovered slice
=======================================

The top was rebuilt on the slice views of runs/slice_hold_1.rst (commit
36c64fa), which ask more of the ``cl_tready`` window than the release views.
On those views the top's own flow left sign-off short of hold at FF, the row
taps 13.0 ps apart at SS and the slices up to 22.7 ps after the top's
registers. This run finds the causes and changes the top's flow only: the
RTL, the bench, the outline and pins, both budget sets and the slice layout
are those of the starting point. You can repeat it with::

   make top top-check scan-sim-top

and the flat run and clock check on the outputs of the two partial sign-offs
(``--only slack,electrical``) with ``make flat-timing`` and ``make
check-clocks``.

.. image:: top_route_5.png
   :width: 240

Row taps
--------

The north branch ran on the spine's track beside the middle run and the
return run to the north cluster, and the middle net carried the return's first
buffer 98 um up its north leg. The placement estimate read the taps within
3.5 ps, the router's extraction within 6.6 ps, and sign-off's within 13.0 ps
at SS, with both north taps last. Sign-off's trunk, read with the sign-off
parasitics in the layout tool::

   middle/Y 202.1 -> branch_south_1/A 216.6   branch_north_1/A 219.8
   tap_3/Y 345.9   tap_2/Y 349.9   tap_1/Y 356.2   tap_0/Y 358.8

The north branch nets coupled 7.4 to 7.6 fF to the middle and return nets,
against 4.6 to 5.6 fF on the south branch. The middle run now stands 2 um west
and the return run 2 um east of the branch and tap runs, inside the 6 um
clock corridor, and the return starts with a buffer beside the middle buffer
(commit 19d680b). A first version hung the return from the stage above the
middle buffer instead. It balanced the taps as well, but its north cluster
came a trunk stage earlier and needed eight delay buffers, whose BUFx4 scale
worse from FF to SS than the trunk: the top's registers came out 10 ps after
the slices at SS and level with them at FF, so it was dropped.

Register alignment
------------------

The clock stage delayed the north cluster until the mean of the top's
registers, midway between early and late, met the slices' pins plus the mean
of the slice views' earliest and latest clock-tree paths over all their
slews. The slice's SRAMs are its earliest clock sinks, and the flat check
compares late arrivals. At SS and the pins' slew of 44 ps the views' figure,
203.9 ps, lies 4.3 ps before the flops' midpoint and 22.8 ps before their late
arrival.

A new step (``flow/top/slice_registers.tcl``) reads the slice's finished
database, its views' constraints and SPEF at one corner a session, and writes
the mean clock latency of its 7,064 flops behind the ``clk`` pin against the
pin's slew beside the top's copy of the views. The clock stage and its
reports now compare late arrivals on both levels, with each slice's latency
taken at its pin's slew (commit 75d4ff3). The table's 226.7 ps at 44 ps and SS
compares with 227.1 ps in the flat run.

With the top aligned, sign-off read setup -1.7 ps at SS on ``cl_tready[22]``
into ``u_slice_5``, and the flat run read 12 ``cl_tdata`` setup checks more
than 20 ps worse than the slice's own (-20.8 ps worst). Both came from the
repairs, not from the alignment itself.

Repairs
-------

The routing stage padded hold on global routes. Their estimate clocks the
north cluster 61 ps later at FF than extraction does, and the slices 29 ps
later, so client outputs read hold of -0.5 to +0.6 ps there::

   cl_tdata[1943] (output)   406.59  406.06   -0.53 (VIOLATED)

Sign-off reads the same outputs with 56 ps of hold or more at FF. The two
BUFx2 put before each output's port buffer cost the ``cl_tdata`` setup
checks above. The ECO stage then padded hold after its setup swaps, which
left the ``cl_tready`` paths at the margin with slow buffers.

The routing stage now repairs setup alone. The ECO stage repairs hold first,
on extracted wires with the scan enable's branches, and then swaps buffers on
every path under 12 ps of setup while hold through each keeps 5 ps (commit
e3ba05d). Both margins come from the aligned run: sign-off read setup on the
client ready pins 6.0 to 8.5 ps worse than the flow's final report, and hold
there up to 2.3 ps worse at the south slices. The final run's ECO log::

   eco: before, setup 22.9 ps, hold -2.6 ps
   eco: scan enable hold after, worst 5.1 ps
   eco: 24 buffers swapped
   eco: 422 buffers swapped on column-end inputs
   eco: after, setup 15.8 ps, hold 5.0 ps

Figures
-------

Flow figures are after the ECO stage, on the router's extraction at the
placer's sign-off aim. Sign-off figures are from ``--only
slack,electrical``, and flat figures from ``make flat-timing`` on the two
partial sign-offs (the slice's is that of runs/slice_hold_1.rst). The area
is the layout tool's design area with the slices. Placed cells are
sign-off's count, without fillers, taps and the eight slices, and instances
are those of ``final.v``, which holds no fillers or taps but holds the
slices.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.0     Start           Aligned         Final
                                                           (c9de21f)       (75d4ff3)       (e3ba05d)
=========================================  ==============  ==============  ==============  ==============
Flow, setup SS / hold (ps)                 +5.5 / +4.1     -1.2 / +2.4     +5.9 / +4.9     +15.8 / +5.0
Sign-off, setup SS (ps)                    +11.1           +4.6            -1.7            +8.8
Sign-off, hold FF (ps)                     +1.6            -1.0            +3.5            +3.5
Hold buffers                               1,224           1,526           2,041           1,673
Placed cells (sign-off)                    14,078                                          13,925
Instances of ``final.v``                                   14,278          14,301          13,933
Design area (um2)                                          202,934         203,018         202,989
Row taps, flat, SS / FF (ps)               5.8 / 5.9       13.0 / 11.2     6.5 / 5.7       6.3 / 5.6
Slices from the top's registers, SS (ps)   +5.1 to +12.4   +8.8 to +22.7   -2.5 to +4.0    -3.0 to +3.3
Slices from the top's registers, FF (ps)   +2.1 to +9.3    +4.8 to +16.8   +1.7 to +7.4    +1.4 to +6.9
Flat, setup SS / hold FF (ps)              +18.2 / +1.6    +25.5 / +1.5    +21.6 / +3.5    +23.9 / +3.5
Port checks over 20 ps, of 49,536          0               10              12              0
Scan enable, flat hold SS / FF (ps)        +56.1 / +8.9    +46.1 / +6.3    not run         +39.4 / +8.6
=========================================  ==============  ==============  ==============  ==============

The release column is that of runs/make_signoff_1.rst. Release offsets and taps are from runs/flat_2.rst.

In the final run both partial sign-off checks pass. The worst setup is
``cl_tready[22]`` into ``u_slice_5`` (+8.8 ps) and the worst hold
``cl_tready[24]`` into ``u_slice_6`` (+3.5 ps, and +3.5 ps on ``scan_in[9]``
into ``u_status.st_valid``). The client ready pins of the north slices keep
6.9 to 7.8 ps of hold at FF and 8.8 to 10.7 ps of setup at SS, those of the
south slices 3.5 to 4.6 ps and 13.8 to 14.4 ps. The flat run has no negative
slack in either mode, no port check more than 20 ps worse than the slice's
own, and its scan enable pass reaches all 59,029 scan flops and 428 clock
gates with none failing. ``make check-clocks``, ``make top-check``, ``make
scan-sim-top``, ``signoff lock`` and sign-off's clock check (``--only
clocks``, 10 of 10 items) pass.

What is left
------------

- The closest port checks are ``cl_tdata`` setup at SS, up to 17.2 ps worse
  flat than in the slice's sign-off (``u_slice_7/cl_tdata[151]``), and
  ``scan_in`` setup at SS, 15.1 ps worse. The clock stage's hold repair, on
  placement estimates at a 10 ps margin, still pads a few client outputs
  that sign-off holds with ample margin (two BUFx2 before
  ``cl_tdata[1943]``).
- Sign-off now reads the south taps last, 6.3 ps after the north ones at SS,
  where the router's extraction read 3.4 ps.
- The top has 1,673 hold buffers against 1,224 at release. The census of
  its final netlist (``make top-hold-census``, run later on the same
  ``final.v`` in the build of runs/release_4.rst) finds 981 of them on the
  ``in_*`` inputs into north cluster registers and 12 on slice outputs, all
  to the block's client outputs. The record had put most of them on slice
  outputs into the north cluster, which the census does not bear out.
- The whole sign-off of the top, the flat run's bad-input cases, the
  four-state run, the cell shares and the IR split were not run on this
  layout. Nothing on the slice changed.
