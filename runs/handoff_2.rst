Hand-off build 2
================

This build gives release 1.0.1 its views. ``make handoff`` ran on the clone
of runs/release_2.rst at commit 48e20a5, right after ``make signoff`` there,
on layouts that are byte for byte those of release 1.0. It took 230
seconds. Its manifest names the commit::

   # hand-off built at commit 48e20a59b6946d3dab5431475fe548a3e0d81248
   view checks: PASS
   manifest: 59 files in build/handoff/manifest.tsv, built at commit 48e20a5...
   manifest: PASS

What changed from build 1
-------------------------

=====================  ===========================================  ==============================================
View                   Build 1 (release 1.0)                        Build 2 (release 1.0.1)
=====================  ===========================================  ==============================================
SPEF                   ``rc_max`` and ``rc_min``, one extraction    ``slow``, ``typical``, ``fast``: the files
                       by the router, the same file twice           that sign-off timed, compared byte for byte
Slice Liberty          extracted by the router, with the placer's   the sign-off's parasitics, without the aim,
                       aim at sign-off, 3 to 77 ps pessimistic      with margins
Top Liberty            the sign-off's parasitics, up to 6.4 ps      the same, with margins
                       optimistic on input hold
Liberty check          optimism up to 10 ps                         optimism up to 1 ps, inputs also against a
                                                                    session of the whole level
GDS                    stream date in the headers                   zero dates
Budget sets            five                                         six, with the draft of functional version 2
Manifest               no commit                                    the commit, and no uncommitted change
=====================  ===========================================  ==============================================

Margins on the Liberty views
----------------------------

The view writer gives each port net as one lumped pin capacitance, so the
driving cell ahead of a view is slower than ahead of the routed net, whose
resistance hides part of the load. Data then reaches the view later, which
reads input hold better than sign-off. The slice's ``cap_in`` nets, which
cross the north strip, hold 24 fF each and read up to 8.8 ps better at SS;
the top's ``scan_in`` nets hold 10 to 16 fF and read up to 6.9 ps better.

``scripts/view_margin.py`` times each raw view as a black box in its level's
functional SDC, compares every port with sign-off, and moves each check that
reads better than 0.5 ps under sign-off by the difference: the setup and
hold constraint tables of an input, the clock-to-output tables of an output
(over the 5% cell derate, which the timer puts on them). The moved tables
then read exactly 0.5 ps under sign-off. The table gives the number of
ports moved and the largest margin (ps) of each view.

=====================  ==================  ==================  ==================  ==================
View                   Input setup         Input hold          Output setup        Output hold
=====================  ==================  ==================  ==================  ==================
``mdf_slice.slow``     212, up to 2.9      128, up to 8.8      none                434, up to 3.0
``mdf_slice.typical``  212, up to 2.7      128, up to 6.6      none                434, up to 2.8
``mdf_slice.fast``     212, up to 2.8      128, up to 4.8      none                434, up to 2.8
``mdf_top.slow``       423, up to 1.8      429, up to 6.9      9, up to 0.1        2442, up to 0.7
``mdf_top.typical``    423, up to 1.8      429, up to 5.6      330, up to 0.4      2441, up to 0.5
``mdf_top.fast``       423, up to 1.7      429, up to 4.5      2213, up to 0.4     2444, up to 0.4
=====================  ==================  ==================  ==================  ==================

The outputs of the slice read 2.2 ps better than sign-off for hold at SS
before the margin, every output by about the same amount. The cause of this
offset was not traced, and the margin takes it out.

Why ``in_data`` read 33 ps pessimistic
--------------------------------------

Sign-off's timing record keeps the worst path of each end. An input whose
worst path ends at a register that another start binds has no figure of its
own there. ``in_data[86]`` reaches ``u_ingress.skid_data[86]`` through three
hold buffers and an AO32 (121.7 ps of setup slack at SS), but that
register's worst path starts elsewhere, so the record holds only the port's
path to ``u_ingress.word_data[86]`` (154.7 ps). The view reads 121.8 ps, the
port's own worst path, which looked 32.9 ps pessimistic against the record.

The reference session (``flow/handoff/reference.tcl``), which reads the
level's netlist and the sign-off's parasitics, now writes each port's worst
slack as well, and an input is compared with the lower of the two. The
session may read an input at most 2 ps better than the record (the flat
check's correlation limit); it reads 28 input checks of the top and 2 of the
slice more than 2 ps below the record at SS. Outputs are ends of their own,
so the record holds their worst paths.

Results
-------

View minus sign-off, in ps, at every port; a negative figure is pessimistic.
From ``view_checks.rpt`` of this build.

===========  =======  ================  ================  ================  ================
Level        Corner   Input setup       Input hold        Output setup      Output hold
===========  =======  ================  ================  ================  ================
slice        SS       -9.8 to -0.5      -2.7 to -0.5      -3.3 to -2.7      -0.5
             TT       -7.7 to -0.5      -2.9 to -0.5      -3.0 to -2.6      -0.5
             FF       -5.4 to -0.5      -2.6 to -0.5      -2.9 to -2.6      -0.5
top          SS       -7.3 to -0.5      -0.5              -1.2 to -0.5      -0.5
             TT       -5.8 to -0.5      -0.5              -0.9 to -0.5      -0.7 to -0.5
             FF       -4.6 to -0.5      -0.5              -0.8 to -0.5      -0.5
===========  =======  ================  ================  ================  ================

The slice views that the top was closed and signed off with are timed as
well and read 3 to 77 ps pessimistic, as in build 1. The top's views are
written with them, since the top's sign-off read them.

Checks seen to fail
-------------------

- The top's slow view of release 1.0, compared at 1 ps, fails on
  ``scan_in[2]`` (6.4 ps better for hold) and ``cap_in[128]`` (1.3 ps better
  for setup)::

     FAIL release 1.0 mdf_top.slow.lib reads cap_in[128] 1.3 ps better than sign-off, over 1.0 ps
     FAIL release 1.0 mdf_top.slow.lib reads scan_in[2] 6.4 ps better than sign-off, over 1.0 ps

- ``make handoff-check-liberty`` makes ``scan_in[2]`` 3 ps better for hold
  in a copy of this build's slow top view, times it, and the check rejects
  it (2.5 ps over sign-off).
- The manifest fails on a checkout with an uncommitted change to a tracked
  file, seen with an uncommitted change to ``scripts/check_handoff.py``.
- ``make gds-bad-inputs`` shows the GDS comparison rejecting a shape moved
  by one database unit and a missing file.

What was not run
----------------

No shift-mode Liberty views are written; the integration notes ask for scan
shift to be timed flat. The margins hold for the driving cell and load of
each level's SDC, and no other driver was tried.
