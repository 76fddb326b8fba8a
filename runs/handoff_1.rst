Hand-off build 1
================

Bagheria-MDF is handed over as two levels: ``mdf_slice``, the hardened
partition, and ``mdf_top``, which places eight copies of it. ``make handoff``
built the views of both on the fresh clone of runs/make_signoff_1.rst
(commit d112c28), from the layouts, sign-off runs and flat run that make
signoff had just built, before ``make release`` ran there. It took 128 s of
wall time on 8 threads. The view checks and the manifest passed::

   view checks: PASS
   manifest: 56 files in build/handoff/manifest.tsv
   manifest: PASS

An excerpt of ``manifest.tsv`` (file, bytes, the start of its sha256, the
script that made it):

================================  ===========  ============  ===================================
File                              Bytes        sha256        Made by
================================  ===========  ============  ===================================
``mdf_top/mdf_top.gds``           212,053,798  d0c230d1...   copy of the top's ``final.gds``
``mdf_top/mdf_top.lef``           454,289      2a68706a...   ``flow/top/13_views.tcl``, slow
``mdf_top/mdf_top.slow.lib``      6,953,229    d567e1fd...   ``flow/top/13_views.tcl``
``mdf_top/mdf_top.func.sdc``      1,152,363    ccebc9d1...   ``flow/handoff/sdc.tcl``
``mdf_top/mdf_top.rc_max.spef``   31,418,218   5b0d2f45...   ``flow/handoff/spef.tcl``
``mdf_slice/mdf_slice.gds``       60,357,928   daf12fef...   copy of the slice's ``final.gds``
``mdf_slice/mdf_slice.slow.lib``  2,306,562    a39a5289...   ``flow/handoff/slice_views.tcl``
================================  ===========  ============  ===================================

The first lines of the view checks::

   gds: mdf_top.gds is the GDS of the sign-off with verdict PASS
   gds: mdf_top.gds places mdf_slice 8 times; the merged mdf_slice holds
   647349 instances of 171 cells (158 of 158 standard cells drawn), its own GDS 647349
   netlist: mdf_top.v has 14086 instances, connected as in the netlist that sign-off read
   spef: mdf_top 17986 nets at max RC, 17986 at min RC, the same parasitics (one set of rules)
   sdc: mdf_top.func.sdc has 5748 port delays as sign-off read them

The checks were developed on the signed-off layouts of the previous records
(runs/slice_signoff_3.rst, runs/top_signoff_2.rst); the figures below are
those of this build, which equal them except where noted.

What was built
--------------

Each level has its own folder with the same views.

================================  =====================================================
View                              Made by
================================  =====================================================
``.odb``, ``.gds``, ``.v``        copies of the final database, GDS and netlist
``.slow.lib`` and the others      ``flow/handoff/slice_views.tcl``, ``flow/top/13_views.tcl``
``.lef``                          the slow corner's view session
``.rc_max.spef``, ``.rc_min``     ``flow/handoff/spef.tcl``
``.func.sdc``, ``.shift.sdc``     ``flow/handoff/sdc.tcl``
================================  =====================================================

Each Liberty corner is written in a session of its own from the functional
SDC without ``set_driving_cell``. The slice extracts the corner's parasitics
from its final database in that session. The top reads the sign-off's
parasitics of the corner (``SS.spef``, ``TT.spef``, ``FF.spef``) and the
slice Liberty of the same corner. Beside the level folders, ``budgets/`` holds
the slice budget sets, and ``flat/`` holds 26 reports of the flat run,
including the worst paths of each mode and corner and the scan enable pass.
``manifest.tsv`` gives each file's size, sha256, and the script and command
that made it.

Slice Liberty against the views the top was closed on
-----------------------------------------------------

The view writer picks table breakpoints anew in each session, so 44 to 54
tables of each corner differ in their breakpoints from the views the top was
closed on (17.4077 against 17.4076, and at slow and typical two tables with
one breakpoint more). The check failed on those with an infinite difference. It now reads both tables
by linear interpolation at every breakpoint of either table that both cover,
and ignores template numbers. The tolerance is 1 ps.

=======  ==================  ========================================
Corner   Largest difference  Arc
=======  ==================  ========================================
slow     0.39 ps             ``cl_tdata[254]`` clock-to-output, fall
typical  0.10 ps             ``cap_out[23]`` rise transition
fast     0.01 ps             ``cap_out[103]`` clock-to-output, fall
=======  ==================  ========================================

The slow figure is interpolation error where one table has a breakpoint at
5.76 fF and the other at 11.52 fF. Tables of the same shape differ by
0.12 ps at most. ``make handoff-check-liberty`` moves one value of the early
``cl_tdata[119]`` clock-to-output table by 3 ps, in the table that has one
breakpoint more, and the check rejects it::

   liberty: ... 4840 tables, largest difference 3.00 ps at cl_tdata[119] from clk rising_edge cell_rise (early)
   liberty difference: FAIL (1 failures)

Top Liberty on the sign-off's parasitics
----------------------------------------

The top views were written from an extraction by the router in each corner's
session, and read input hold and output setup 15 to 23 ps better than
sign-off. The router's parasitics clock the top's budget reference register
10.6 ps earlier than the sign-off's at SS (484.9 against 495.5 ps, early).
Copying the platform's via resistance onto the cut layers before extraction
changed nothing, since the SPEF was the same to the byte, so that step was
removed. The top views now read the sign-off's parasitics of each corner.

The table gives each view's port slack minus the sign-off's, in ps. A positive
figure means that the view is optimistic.

=========  ======  ================  ================  ==============  ==============
Level      Corner  Input setup       Input hold        Output setup    Output hold
=========  ======  ================  ================  ==============  ==============
mdf_top    SS      -53.6 to -13.2    +4.6 to +23.1     +7.2 to +20.2   -20.0 to -8.1
(before)   TT      -40.5 to -12.6    +8.0 to +21.5     +9.4 to +19.8   -18.9 to -9.5
           FF      -31.8 to -11.6    +12.5 to +19.6    +9.9 to +18.4   -17.3 to -9.6
mdf_top    SS      -32.9 to +1.3     -17.8 to +6.4     -1.2 to -0.4    -0.5 to +0.2
(after)    TT      -21.1 to +1.2     -12.9 to +5.0     -0.8 to -0.1    -0.7 to 0.0
           FF      -14.0 to +1.2     -6.3 to +4.0      -0.8 to -0.1    -0.5 to -0.1
mdf_slice  SS      -59.9 to -9.6     -53.6 to -6.1     -49.0 to -4.0   -76.9 to -9.5
           TT      -47.1 to -6.6     -37.8 to -5.2     -34.6 to -3.2   -68.1 to -8.6
           FF      -38.6 to -4.8     -31.3 to -4.6     -27.5 to -2.7   -65.2 to -7.9
=========  ======  ================  ================  ==============  ==============

Every output of the top is now within 1.2 ps of sign-off. The budget
reference register is the sign-off's at every corner. The slice figures did
not change.

Two scan inputs still read better than sign-off for hold by more than 5 ps:
``scan_in[2]`` by 6.4 ps and ``scan_in[6]`` by 5.0 ps at SS. No other input
reads over 2.1 ps better. The scan inputs have port nets of 10 to 16 fF, where
the other inputs have about 1.4 fF. The clock is not the cause. The capture
clock reaches ``u_slice_0/clk`` at 348.1 ps in sign-off and at 348.3 ps in the
router's timer on the same parasitics, but the data arrives later through the
view:

==============================  ==========================  ============
Path of ``scan_in[2]``, SS      Routed net, sign-off SPEF   Liberty view
==============================  ==========================  ============
driving cell                    11.5 ps                     17.1 ps
on to ``u_slice_0/scan_in[2]``  72.9 ps                     73.8 ps
total                           84.5 ps                     90.9 ps
==============================  ==========================  ============

The Liberty pin gives the net's 13.7 fF as one lumped capacitance, so the
driving cell is slower in front of the view than in front of the routed net,
whose resistance hides much of the load. This is a limit of the Liberty model.
The optimism bound of the check is now 10 ps, down from 30 ps, and the
views of the previous build fail it (``in_data[73]`` 23.1 ps better than
sign-off at SS). The pessimism bound stays at 100 ps.

Checks seen to fail
-------------------

Each check below was run once on a bad input and failed as expected.

=====================================================  ==========================================
Bad input                                              Result
=====================================================  ==========================================
a slice arc value moved by 3 ps                        liberty difference 3.00 ps, over 1.0 ps
the previous build's top views                         six ports 18.4 to 23.1 ps better, over 10 ps
``mdf_top.fast.lib`` empty, ``mdf_slice.lef`` missing  both reported, view checks fail
top parasitics missing (``HANDOFF_TOP_SPEF_slow``)     the make rule stops
the flat run of ``build/flat``                         nine reports missing, the copy step stops
=====================================================  ==========================================

Known limits
------------

- The slice views carry the placer's crosstalk forecast and read 3 to 77 ps
  worse than sign-off.
- The hand-off SPEF files come from the router's extraction, which clocks the
  top's reference register 10.6 ps earlier than the sign-off's parasitics. If
  you time the top from them, expect its clock tree to read faster than in
  sign-off.
- The SRAMs have no layout in either GDS, as at sign-off.
- DRC and LVS were not run again on the handed-over GDS, which is the
  signed-off file (same sha256).
- The Liberty views are functional-mode models and are checked in the
  functional mode only.
- Some ``in_data`` inputs read up to 33 ps worse than sign-off for setup at SS.
  This was not examined, since pessimism only costs margin.
- ``make handoff`` copies the flat reports of the last flat run, and stops
  if one of them is missing.
