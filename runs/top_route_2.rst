Routed top on the routed slice
==============================

The top was redone from its floorplan on the views and the GDS of the routed
slice, with the flow of commit 966bd86 and the netlist of
``runs/top_place_1.rst``. The slice views are those that the slice flow wrote
from its finished database (clock pin 13.7 fF, clock tree path 160 to 244 ps
at SS and 100 to 144 ps at FF). A copy of them and of the slice GDS was taken
before the run, because the slice flow was being rerun at the same time. The
clock tree is the one of ``runs/top_route_1.rst``, with the tree's skew bound
of 15 ps and a leaf slew aim of 60 ps taken from the placer hooks. Timing is
from the router's wires, extracted with the platform's rules, at SS and FF.

You can repeat the run with::

   make top-final

which takes the slice's views and GDS as the slice flow leaves them.

.. image:: top_route_2.png
   :width: 240

Cause and fix
-------------

On these views the first global route failed (GRT-0116). Hold repair had
put 2,968 buffers outside the spine, and those on the client outputs stood
in the channels between slices, since the 3.5 um outer gap has no rows. Each
such client net then ran from its slice pin along the gap to the channel and
back, and 376 nets had to pass beside ``u_slice_1``, where the router counts
308 tracks. The clock stage now keeps the nets that join a slice's client pin
straight to its block port as they are, as it does with the nets between
slice pins. The hold misses on those ports are left to the slice. Both
columns below were built with the tree's skew bound alone (commit f77977c
for the second), before the leaf slew aim was added.

==========================================  ==============  ==============
Figure                                      Client nets     Client nets
                                            repaired        kept
==========================================  ==============  ==============
Hold buffers in the clock stage             3,676           2,470
Global route overflow at the end            failed          0
Worst hold after the clock stage (ps)       -87.2           -52.0
==========================================  ==============  ==============

Results
-------

==========================================  ============  ============
Figure, after routing and extraction        SS            FF
==========================================  ============  ============
Tap skew (ps)                               2.6           2.1
Taps (ps)                                   328.3-330.9   214.2-216.3
Slice clock pins (ps)                       334.8-337.5   220.4-222.8
Slice registers, pin plus insertion (ps)    532.6         341.3
North cluster registers, mean (ps)          584.4         343.9
WNS (ps)                                    +5.5          +193.8
Setup ends failing                          0             0
Worst hold (ps)                             -24.3         -22.3
Hold ends failing                           2,065         32
==========================================  ============  ============

=========================================  =================================
Figure                                     Value
=========================================  =================================
Setup TNS                                  0
Hold TNS, both corners (ps)                -31,280
Global route overflow                      0 (4,558 tracks at the first routes)
Router violations                          0
Antenna violations                         0 (the kit has no rules)
Slew, load and fanout misses               0
Standard cells, without taps and fill      13,902 (3,881 hold buffers)
Run time, floorplan to GDS and picture     3 min 55 s (placement 45 s, clock 17 s, routing 28 s, finish 15 s, GDS 117 s)
=========================================  =================================

The slice clock pins now come about 7 ps behind their taps and agree within
2.8 ps, and the tap trees hold the row registers back by the slice's
insertion. The north cluster was set within 23 ps of the slices' registers
on placement estimates, but the routed trunk is about 31 ps faster at SS than
estimated, which leaves the north cluster 52 ps late at SS and 3 ps late at
FF.

Setup is met at both corners. The hold misses lie on the kept client nets. At
SS the client outputs (1,996 of them on ``cl_tdata``) miss by up to 24.3 ps:
the slice launches them from its early clock while the budget counts from the
north cluster late, so the derates on some 580 ps of clock and the lateness
of the north cluster add up. At FF the 32 client ready inputs into the slices
miss by up to 22.3 ps the other way. One delay for the north cluster cannot
mend both, so each needs delay on its path, which the slice can give inside
its own rows. The capture ports at the north and south edges were repaired at
the top, with about five buffers a bit in the strips along the die edges.

Open
----

- The client port hold misses need hold margin at the slice's client pins,
  or budgets that count the top's clock derates.
- The north cluster delay is set on placement estimates, which put the
  trunk late. It ends 52 ps off at SS after extraction.
- Capture port hold costs about five buffers a bit at the die edges.
- Not run: sign-off, the KLayout DRC and LVS of the merged GDS, flat timing
  across both levels, the static drop with the routed grid, and the shift
  mode.
