Top on the re-closed slice, first sign-off
==========================================

The top was redone from its floorplan with the flow of commit f7f4366
(commit d087486 gives the same routed DEF), the netlist of
``runs/top_place_1.rst`` and the views and GDS of the re-closed slice (commit
cb7d2d9, clock pin 13.7 fF, insertion 196.7 ps at SS and 119.8 ps at FF). The
four slice Liberty files and the LEF and GDS are copied to
``build/mdf_top/layout/slice/``, where the top's sign-off configuration reads
them. Timing is from the router's wires, extracted with the
platform's rules, at SS and FF.

You can repeat the run with::

   make top-final

which now also checks the final netlist for names that are both a cell and a
net, and copies the slice's typical Liberty beside the others.

.. image:: top_route_3.png
   :width: 240

Cause and fix
-------------

A trial sign-off of the layout of ``runs/top_route_2.rst`` could not read
``final.v``::

   ERROR: Cannot add cell `\clock_branch_north' because a signal with the
   same name was already created

The clock stage gave each hand-placed trunk buffer and its output net the same
name. Thirty names clashed: the 14 trunk buffers of the spine and the delay
buffers of the north cluster. Besides the six checks that read the netlist,
the same clash cost the trunk its parasitics in sign-off's SPEF (parasitics
failed on exactly those 30 nets). Sign-off then timed the taps at 135 ps
instead of 330, and the setup, hold and port skew failures of that trial
follow from it. The trunk is now built with ``insert_buffer`` from the taps
upwards. Each buffer is named ``clock_*`` and its net ``clock_net_*``. The
placer appends a number to the names it is given and makes a signal net, so
the stage renames both and marks the net as a clock. Without that mark the trunk
was estimated with signal wire values and the taps came out 170 ps late. The
check ``flow/top/check_names.py`` runs on every ``final.v``. It failed on the
old netlist ("30 names are both a cell and a net") and on an empty file, and
passes on the new one.

The electrical check failed on 2,222 ports with no buffer, the 2,176 client
ports and 46 spine ports. The plan gives every client port a top buffer in
the 3.5 um outer gap, but the floorplan had no rows there. The tap step cut
the gap rows to 7 sites (its own default halo), too short for a buffer
between the end caps. The floorplan now widens the gap rows to 0.3 um from
the slices' outer edges (39 sites) and gives the tap step no halo. The M5
straps are shifted (offset 0.36 um) so that a pair crosses each gap, and the
slice's macro grid halo is 0.3 um. Every switching port gets a BUFx2 (RVT),
kept from the repairs. The placer's density bins spread the client buffers
into the channels, so after global placement each is put on a free site of
the gap row in line with its port and locked.

With the client nets open to the repairs, hold repair on the global routes
put 6,888 buffers into the outer gaps, up to its buffer limit, while no end
missed its 10 ps margin. It pads the ends that meet the margin as well unless
told otherwise. Both hold repairs now pad only the ends that miss it, by an
option that the placer hooks give. That took the hold buffers from 8,019 to
1,464 and gave the client outputs back 117 ps of setup at SS.

Port budgets count from the mean clock arrival of all top registers, midway
between early and late. The north cluster was delayed until its own mean
met the slices' registers (pin plus insertion), on placement estimates. Two
things moved the real mean away from the slices' launch. The row fences'
stage B, return and reset registers (956 of 2,517) hang on the taps, where
the tree builder put them about 30 ps after the slices' registers at SS. And
the north cluster's delay was a chain of BUFx4, which scales by 1.72 from FF
to SS, while the trunk's wire-loaded stages scale by about 1.5, so one chain
length could not suit both corners (52 ps late at SS after extraction). The
north cluster's tap now hangs from the middle of the spine behind a run of
four trunk buffers back north, so that its clock crosses as much wire as the
row taps'. The delay step then adds BUFx4 at the head of the north tree
until the mean of all top registers (every fifth clock pin, midway) meets the
slices' registers at the worse corner. It took three buffers. The rows stay
on their taps.

===========================================  =============  =============
Clock arrival, routed and extracted (ps)     SS             FF
===========================================  =============  =============
Taps                                         322.9-330.2    210.2-216.5
Tap skew                                     7.3            6.3
Slice registers, pin plus insertion          509.0          325.8
Top registers, mean                          507.8          322.6
North cluster, mean                          499.3          320.6
Row registers, means of rows 0 to 3          510.8-528.4    317.9-331.1
===========================================  =============  =============

All arrivals above are midway between early and late, except the taps, which
are late arrivals. The tap skew grew from 2.6 to 7.3 ps at SS because the run
back north loads the north branch at the middle buffer. It is within the
10 ps of the plan.

Results
-------

===========================================  ==============  ==============
Figure, after routing and extraction         SS              FF
===========================================  ==============  ==============
WNS (ps)                                     -42.3           +166.1
Setup ends failing                           34              0
Worst hold (ps)                              +24.0           +0.3
Hold ends failing                            0               0
Client outputs, worst setup / hold (ps)      +124.1 / +39.0  +251.3 / +21.2
Client ready inputs, worst setup / hold      -42.3 / +39.7   +166.1 / +1.4
===========================================  ==============  ==============

Of the 34 setup misses, 32 are the client ready inputs and two are
``scan_in[3]`` and ``scan_in[7]`` into their slices, by under 1 ps.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Names both cell and net in final.v      30            0
Tap skew SS / FF (ps)                   2.6 / 2.1     7.3 / 6.3
Top registers off the slices, SS / FF   +27 / -3      -1.2 / -3.2
WNS SS (ps)                             +5.5          -42.3
Setup TNS SS (ps)                       0             -822
Hold, client outputs SS (ps)            -24.3         +39.0
Hold, client ready inputs FF (ps)       -22.3         +1.4
Hold ends failing, SS and FF            2,065 and 32  0 and 0
Ports without a buffer                  2,222         0
Port buffers                            0             2,869
Hold buffers                            3,881         1,464
Standard cells, without taps and fill   13,902        14,275
Standard cell area with taps (um2)      2,221         2,544
Global route overflow                   0             0
Router violations                       0             0
Run time, floorplan to GDS              3 min 55 s    about 4 min 15 s
======================================  ============  ============

The "before" figures are those of ``runs/top_route_2.rst``. The offset of the
top registers before is the mean of all top registers against the slices'
registers, midway, measured afterwards on that layout.

Sign-off
--------

Verdict: SIGNOFF FAIL, 16 checks passed, slack failed. The sign-off command
ran with the checks rtl, structure, crossings, equiv,
placement, macros, grid, routing, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, on 4 cores (47 minutes, most of
it in the routing check). The trial ran on the layout of
``runs/top_route_2.rst``, the second on this one.

==============================  ===========================  ===========================
Check                           Trial                        This layout
==============================  ===========================  ===========================
rtl, structure, crossings,      could not read final.v       pass
equiv
placement, macros, grid, lvs,   pass                         pass
corners, sdc, constrained,
exceptions
parasitics                      fail, 30 nets                pass
electrical                      fail, 2,222 ports            pass
                                unbuffered
clocks                          fail, port skew 110.6 ps     pass
slack                           fail, 13 of 36 items         fail, 3 of 36 items
routing                         pass                         pass
==============================  ===========================  ===========================

The slack items that still fail::

   fail setup/func/SS: -0.023385 ns (at least 0), cl_tready[17] to
     u_slice_4/cl_tready[1]; 22 of 7758 endpoints miss, by 0.2999 ns in all
   fail hold/func/FF: -0.00635 ns (at least 0), in_data[32] to
     u_ingress.skid_data[32]$_DFFE_PP_/D; 10 of 7758 endpoints miss,
     by 0.03073 ns in all
   fail hold/shift/FF: the same 10 ends, by 0.03058 ns in all

Sign-off reads the client ready inputs 19 ps better than the flow's own
extraction does. The output hold items, which the trial failed on 2,147
client outputs, pass at every corner. The ten hold misses at FF are spine
inputs into the ingress skid register, which the flow read at +0.25 ps.

Open
----

- The 32 client ready inputs miss setup at SS by up to 42.3 ps. Their port
  path carries the port buffer (about 27 ps at SS) and the hold buffers
  that meet hold at FF with the 10 ps margin. Without the hold buffers the
  worst would meet setup by about 10 ps and miss hold at FF by about 10 ps,
  so even with no hold margin the window closes only just. The top
  registers already sit on the slices' registers at both corners, so no
  shift of the top's clock widens it. It needs more room in the slice behind
  ``cl_tready`` (setup arc 98.5 ps at SS, hold arc 99.2 ps at FF) or a
  revised budget for it.
- Ten ingress inputs (``in_data`` into ``u_ingress.skid_data``) miss hold at
  FF by up to 6.4 ps in sign-off. The hold repair leaves them near 0 ps after
  routing, short of its 10 ps margin.
- Not run: drc, power, ir, the KLayout LVS of the merged GDS, flat timing
  across both levels, and the shift mode beyond sign-off's own.
