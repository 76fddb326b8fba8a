Top on the version 2 slice, with a timing ECO
=============================================

The top was redone from its floorplan with the flow of commit 87732e6, the
netlist of ``runs/top_place_1.rst`` and the views and GDS of the slice closed
on version 2 of the budgets (runs/slice_route_3.rst, commit 9676477). Timing
is from the router's wires, extracted with the platform's rules, at SS and
FF, at the placer's sign-off aim. You can repeat the run with::

   make top-final

.. image:: top_route_4.png
   :width: 240

What changed
------------

With the version 1 slice, the top missed setup by 23.4 ps at sign-off into
the slices' ``cl_tready`` pins (runs/top_signoff_1.rst). The version 2 slice
view asks 58 ps of setup at that pin at SS, against 98.5 ps before. The top
then read -13.1 ps at the aim, and a sign-off run of the slack check alone
read -7.7 ps on 16 ends, with 18 to 19 ps of hold left at FF on the worst
four. Hold repair on global routes had padded those paths to its 10 ps margin
with RVT buffers of up to 38 ps each at SS.

A new stage, ``11_eco``, works on the routed database. It times both corners
on extracted wires, and for each buffer on a path that misses the setup
margin (5 ps) it tries the plain buffers of the three flavours, keeping the
one that gives the most setup slack through it while hold through it keeps
4 ps. It then legalizes, routes the changed nets again and extracts. The
finish stage became ``12_finish``.

Figures
-------

=========================================  ====================  ====================
Figure                                     Before the ECO        After the ECO
=========================================  ====================  ====================
Worst setup, SS, at the aim                -13.1 ps              +5.5 ps
Worst hold, at the aim                     +6.1 ps               +4.1 ps
Sign-off slack check, setup / hold         -7.7 / +6.1 ps        +11.1 / +4.1 ps
Buffers swapped                                                  34 (32 hold buffers,
                                                                 2 repair buffers)
Router violations                          0                     0
=========================================  ====================  ====================

The stage also gives every path from the block's ``cap_in``
and ``scan_in`` pins to the column-end slices the fastest buffers that keep
4 ps of hold through them (466 swaps, commit 87732e6). The top's own slack on
these paths was over +50 ps, but the third flat run read ``cap_in`` and
``scan_in`` at slices 0 and 4 up to 36.4 ps worse than the slice sign-off,
against 20 ps allowed (runs/flat_2.rst). The worst setup and hold at the aim
stay +5.5 and +4.1 ps; sign-off reads hold +1.3 ps at FF after it.

Clock, routed and extracted: the four taps agree within 2.1 ps at SS and
2.5 ps at FF, the eight slice clock pins within 3.1 and 3.5 ps, and the top's
registers sit 4.3 ps (SS) and 6.7 ps (FF) before the slices' registers. The
layout holds 1,166 hold buffers and 14,020 standard cells besides taps and
fill, 80% of the core with the slices. Its whole sign-off is
runs/top_signoff_2.rst.
