First flat run
==============

This is the first flat timing run across both levels, from which the slice
budgets were revised. ``make flat-timing`` read the signed-off slice
(``runs/slice_signoff_2.rst``: its final netlist and its SS and FF SPEF from
that sign-off run, under each of the eight instance paths) and the routed top
of ``runs/top_route_3.rst`` (its final netlist and SPEF from the sign-off
command's extraction in a run of the layout and timing checks). Clocks are
propagated, and the top's constraints of each mode give the block ports. The
run took 4 minutes 39 seconds. The slice budgets are those of version 1.

You can repeat it with::

   make flat-timing FLAT_TOP_NETLIST=... FLAT_TOP_SPEF_SS=... FLAT_TOP_SPEF_FF=...

Verdict of the correlation check::

   flat: FAIL 49536 port checks, 9766 more than 20 ps worse than the slice
   sign-off, 0 unchecked, 0 runs without data (parasitics extracted, clocks
   propagated)

Slack
-----

Every slice port path has positive setup and hold slack in the flat design
at both corners in the functional mode. The worst slice port slack is
+6.6 ps of setup at SS (``u_slice_4``) and +17.0 ps of hold at FF
(``u_slice_2``). The correlation with the slice's own sign-off is what fails.

Clock alignment
---------------

The slices' registers arrive within 8 ps of the top's registers at both
corners, and the four row taps within 6.5 ps.

=========  ==============  ==============
Corner     Top mean (ps)   Slices, mean minus top (ps)
=========  ==============  ==============
SS         562.3           +0.5 to +8.0
FF         362.7           +1.0 to +7.7
=========  ==============  ==============

Ports against the slice sign-off
--------------------------------

Worst change of slack from the slice's own sign-off, over the eight instances
and the bits of each port, in the functional mode (negative is worse in the
flat design). Ports that are not listed changed by less than the limit.

==============  ================  ================  =============================
Port            Setup, SS (ps)    Hold, FF (ps)     Where
==============  ================  ================  =============================
cl_tdata        -54.3             -24.6             every slice, worst at 3 and 7
cl_tready       -44.9             -18.2             slices 2 and 4
cl_tlast,       -41.7             -24.3             slices 3 and 7
cl_tuser
cap_in          -90.1             -9.9              column ends (0 and 4)
cap_out         -62.3             -49.4             column ends (3 and 7)
scan_in         -288.3            -12.0             column ends (0 and 4)
scan_out        -350.2            -17.5             column ends (3 and 7)
rsp_cleared     none              -26.8 (at SS)     slices 0 and 4
==============  ================  ================  =============================

Diagnosis
---------

The client ports lose about 50 ps because version 1 gave the top's port buffer,
the gap wire and the clock offset 75 ps together, while the routed top spends
about 40 ps on its BUFx2 port buffer alone and the output hold is referred to
the top registers' mean, which sits up to 8 ps before the slices' registers.
The capture and scan ports lose most at the column ends, where the wire runs
from the slice's edge to the block pin across the north or south strip and
through the top's port buffer, and where the block budget (355 ps for the
capture bus, 445 ps for scan in the functional mode) leaves the top far less
than the slice budget assumed. The scan ports were given 300 ps as if they
came from stage B beside the row.

Budget revision
---------------

The first table of version 2 below is superseded and was never signed off.
It added the whole loss of each port plus 10 ps of margin, which left
``cap_out`` no window between setup and hold. The slice was closed and signed
off on functional version 2 of commit d53492a, which adds the loss less the
20 ps that the flat correlation allows, plus 10 ps
(``constraints/budgets/mdf_slice.func.v2.sdc``, and Bagheria-MDF plan, section
Slice port budget revisions). Of the first table, only the client ports'
580 ps of setup was committed, as the draft of commit 0acffd5
(``constraints/budgets/mdf_slice.func.v2_draft.sdc``). The trials that decided
between them are in runs/slice_budgets_2.rst.

===========================  =========  ===========  ============  =============================
Ports                        Version 1  First table  Signed off    Reason of the first table
===========================  =========  ===========  ============  =============================
cl_* in and out, setup       520 ps     580 ps       555 in,       top port buffer 40 ps more than
                                                     565 out       planned, 8 ps of clock offset
cl_* out, hold               0 ps       -35 ps       -15 ps        output hold lost 33 ps flat
cap_in                       430 ps     530 ps       510 ps        north strip wire and buffer
cap_out, setup               430 ps     500 ps       490 ps        south strip wire and buffer
cap_out, hold                0 ps       -60 ps       -40 ps        hold lost 49 ps at FF
scan_in, func                300 ps     600 ps       580 ps        block pin to the column end
scan_out, func               300 ps     660 ps       640 ps        column end to the block pin
rsp_cleared, hold            0 ps       -35 ps       -20 ps        hold lost 27 ps
===========================  =========  ===========  ============  =============================

What was not run
----------------

The top used here had not passed its own sign-off (its slack check missed by
23 ps of setup on ``cl_tready[17]`` and 6 ps of hold on ``in_data[32]``). The
shift mode shows the same ports failing the 20 ps rule with more than 5.5 ns of
slack left. The full per-port tables are in the run's build folder, not here.
