Release 1.1
===========

Release 1.1 recovers the slice's hold buffers. The RTL, the bench, the
outline, the pins and both modes' slice budgets are those of release 1.0.1;
the slice's layout flow changes (runs/slice_hold_1.rst), and the top is
closed again on the new slice views (runs/top_route_5.rst). ``make signoff``
ran on a fresh clone of commit 78d2b61 with an empty ``build/``. ``make
handoff`` then stopped at the top's first view session, which needs the
slice register tables that the top's settings now read. Commit 7c70e1d gives
the hand-off's view sessions those tables and adds the sign-off record, and
``make release`` and then ``make handoff`` ran on the same clone at that
commit. A first ``make release`` at 78d2b61 had started and was stopped in
the slice sign-off, which empties its folder, so the hand-off reads the
release run's sign-off outputs.

.. image:: slice_hold_1.png
   :width: 160

Targets
-------

=========================================  ==================  ==================  ======
Figure                                     Release 1.0         Release 1.1         Target
=========================================  ==================  ==================  ======
Slice hold buffers                         11,572              2,549               4,000
Slice placed cells (sign-off)              34,429              25,431              lower
Slice cell area (sign-off)                 5,237.2 um2         4,471.0 um2         lower
Slice power, workload (sign-off)           59.0 mW             58.2 mW             lower
Slice setup, SS                            +33.5 ps            +33.8 ps            +28.5
Slice hold, FF                             +9.2 ps             +8.9 ps             +4.2
Top setup SS, hold FF                      +11.1, +1.6 ps      +8.8, +3.5 ps       > 0
Flat setup SS, hold FF, both modes         +18.2, +1.6 ps      +23.9, +3.5 ps      > 0
Port checks over 20 ps, all slices         0 of 49,536         0 of 49,536         0
Scan enable, flat, hold SS, FF             +56.1, +8.9 ps      +39.4, +8.6 ps      > 0
Top hold buffers                           1,224               1,673
Top placed cells, cell area                14,078, 1,938.7     13,925, 2,016.2
                                           um2                 um2
Block cells                                289,510             217,373
Block power, workload                      481.1 mW            474.2 mW
Static drop, slice / top                   0.63% / 1.68%       0.72% / 1.66%       1% / 2%
=========================================  ==================  ==================  ======

Release 1.0's figures are those of runs/make_signoff_1.rst, and release 1.1's
those of this run's ``make signoff``. Hold buffers are the instances named
``hold`` and a number in each level's ``final.v``, as runs/make_signoff_1.rst
counted them.

Hold buffers by kind of end
---------------------------

From the hold census (``make hold-census``) of the release layout and of this
layout, which is the layout of runs/slice_hold_1.rst byte for byte:

=====================================  ==========  ======  ======  =====  ======
Slice, routed                          Scan        SRAM    Port    Other  Total
=====================================  ==========  ======  ======  =====  ======
Release 1.0                            6,709       1,303   2,467   1,093  11,572
Release 1.1                            356         670     1,301   222    2,549
=====================================  ==========  ======  ======  =====  ======

Of the 2,549, 2,069 are delay cells (``HB1xp67`` to ``HB4xp67``), which
hold repair may now use after the tree, away from the ports.

make signoff
------------

Every step passed in 5,772 seconds (96 minutes). The landing checks and the
end of release 1.0.1's release run shared the machine during its first 20
minutes.

========================  =========  =======
Step                      Seconds    Verdict
========================  =========  =======
synthesis                 10         PASS
slice layout              255        PASS
top layout                301        PASS
slice sign-off            1,016      PASS
top sign-off              3,678      PASS
flat timing               451        PASS
slice floorplan check     2          PASS
top floorplan check       4          PASS
slice scan shift          4          PASS
top scan shift            41         PASS
four-state reset          0          PASS
cell shares               10         PASS
IR drop split             0          PASS
taps and clock alignment  0          PASS
========================  =========  =======

::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2016.2 ... power_mw=474.19 period_ns=0.888 setup_slack_ns=0.008784 hold_slack_ns=0.00346

The slice's and the top's ``final.def`` and ``final.v`` are those of the
trial layouts of runs/slice_hold_1.rst and runs/top_route_5.rst, byte for
byte. The slice's mutants are caught at 100% (80% of the control draw) and
the top's at 100% (95%). ``--record`` wrote ``runs/signoff.csv``.

The flat run, from ``flat_timing.rpt``::

   mode   corner    setup     hold  port setup  port hold
   func   SS         23.9     18.8       -17.2      -13.7
   func   FF        197.9      3.5       +44.2       -8.8
   shift  SS       5537.4     18.8       -17.2      -13.7
   shift  FF       5745.7      3.5       +44.2       -8.8
   flat: PASS 0 path groups with negative slack, 49536 port checks (49536 against
   the sign-off's figure, 0 against the slice alone), 0 more than 20 ps worse than
   the slice's own, 0 unchecked, 0 slice-alone figures more than 2 ps from the sign-off

The worst slice port is 17.2 ps worse flat than alone (``cl_tdata`` setup at
SS). The scan enable pass reaches all 59,029 scan flops and 428 clock gates,
with +39.4 ps of hold at SS and +8.6 ps at FF and none failing. The project's
checks::

   clocks: SS: row taps 356.6 355.8 362.1 360.5 ps, spread 6.3 ps (limit 10)
   clocks: SS: worst slice register offset 3.3 ps (limit 20)
   clocks: FF: row taps 237.5 236.9 242.5 241.1 ps, spread 5.6 ps (limit 10)
   clocks: FF: worst slice register offset 6.9 ps (limit 20)
   pass  mdf_top with its blocks: SLVT 24795 of 217373 cells, 11.4% (at most 35%)
   pass  slice and top together 2.377% (at most 3.0%)

The mean late clock arrival at the top's registers is now 594.0 ps at SS and
379.0 ps at FF, against 563.7 and 362.0 ps in release 1.0. The port budgets
count from it, and the integration notes give the arrivals that the
neighbouring blocks must meet.

make handoff
------------

Not built for release 1.1. The first attempt at 78d2b61 stopped at the top's
first view session for want of the slice register tables (commit 7c70e1d
mends the rule). The hand-off runs after ``make release``, which had not
finished.

make release
------------

``make release`` ran on the same clone at commit 7c70e1d. The slice passed
the release bars::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check 17 of 17 and mutants caught at 96.7% (80% of the
control draw) by the design's own bench alone, as in release 1.0. The top's
release sign-off was still running when this record was written, so release
1.1 is not declared.

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command draws (52
of the slice's 260, 516 of the top's 2,580). No shift-mode Liberty views were
written.
