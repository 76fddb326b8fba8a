Release 1.1
===========

Release 1.1 recovers the slice's hold buffers. The RTL, the bench, the
outline, the pins and both modes' slice budgets are those of release 1.0.1;
the slice's layout flow changes (runs/slice_hold_1.rst), and the top is
closed again on the new slice views (runs/top_route_5.rst).

The runs, all on one clone with an empty ``build/`` at the start:

==========================  =========  ============  =====================================
Run                         Commit     Seconds       Result
==========================  =========  ============  =====================================
``make signoff``            684ce97    5,433         every step PASS
``make handoff``            684ce97    273           stopped by its session cross-check
``make release``            684ce97    4,816         every step PASS
``make handoff``            ff24a37    230           PASS
``make release``            ff24a37    5,058         every step PASS
==========================  =========  ============  =====================================

Commit 684ce97 adds the routed scan check to make signoff (section Checks
added for this release). The first hand-off stopped on a check of its own
timing session, which commit ff24a37 mends without touching a layout or
sign-off input (runs/handoff_3.rst), so the clone was brought to ff24a37 for
the hand-off and the second release run. Release 1.1 was first declared at
commit ff24a37. It was then built again at commit bc18ae9, whose hand-off
times each whole level in the sign-off's own timer and whose standalone
SDCs name sign-off's reference register, and release 1.1 is now commit
bc18ae9 (runs/release_4.rst, runs/handoff_4.rst).

Earlier runs of the same layouts, kept for the record: ``make signoff`` on a
fresh clone of commit 78d2b61 passed every step in 5,772 seconds (runs.csv
slice-signoff-7, top-signoff-6, flat-11), and its hand-off stopped because
the top's view sessions lacked the slice register tables (mended by commit
7c70e1d). A ``make release`` at 7c70e1d passed the slice and was stopped in
the top's sign-off at the end of a session.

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

Every step passed in 5,433 seconds (91 minutes), with nothing else running
on the machine.

========================  =========  =======
Step                      Seconds    Verdict
========================  =========  =======
synthesis                 9          PASS
slice layout              246        PASS
top layout                290        PASS
slice sign-off            1,068      PASS
top sign-off              3,355      PASS
flat timing               400        PASS
slice floorplan check     2          PASS
slice routed scan check   14         PASS
top floorplan check       3          PASS
slice scan shift          4          PASS
top scan shift            35         PASS
four-state reset          0          PASS
cell shares               7          PASS
IR drop split             0          PASS
taps and clock alignment  0          PASS
========================  =========  =======

::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2016.2 ... power_mw=474.19 period_ns=0.888 setup_slack_ns=0.008784 hold_slack_ns=0.00346

The slice's and the top's ``final.def`` and ``final.v`` and their finished
databases are those of the trial layouts of runs/slice_hold_1.rst and
runs/top_route_5.rst, and of make signoff at 78d2b61, byte for byte. The slice's mutants are caught at 100% (80% of the control draw) and
the top's at 100% (95%). ``--record`` wrote ``runs/signoff.csv`` equal to the committed file, byte
for byte.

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

Checks added for this release
-----------------------------

The slice's floorplan and scan check read only the placed DEF, which comes
before the clock tree stage re-orders each chain by clock leaf. Make signoff
now also runs it on the routed ``final.def`` against the placed DEF (step
"slice routed scan check", ``make slice-check-routed``): every register on a
chain, the four chains within one flop of each other in length, and each
chain with the placed chain's flops and its first and last flop. The
utilization band holds for the placed layout only and is not applied to the
routed one (87.2% there with fill and repair cells). On this layout::

   pass  chain lengths [1766, 1766, 1766, 1766] balanced within one flop
   pass  chain 0: the same 1766 flops as placed
   pass  chain 0: first and last flop as placed (u_registers.cursors\[2\].replay_word\[24\]$_SDFF_PP0_, ...)
   note  chain 0: 1754 of 1766 flops in a new position
   note  chain 1: 1763 of 1766 flops in a new position
   note  chain 2: 1757 of 1766 flops in a new position
   note  chain 3: 1761 of 1766 flops in a new position
   check: PASS

``make slice-check-bad-inputs`` ran on the same clone after the first
hand-off and saw the check reject each bad input: a routed copy with one
flop's scan input cut (chain 1 broken, 68 flops off the chains, lengths
unbalanced, flops and last flop no longer as placed), a placed copy with the
first flops of chains 0 and 1 swapped (both chains' flops and first flops
differ), and a placed layout that does not exist (the check stops).

Global routing
--------------

The slice's global route ends with 1 track over the adjusted capacity on one
M3 gcell edge, where the router reports free tracks, and detailed routing
then ends with no violation. The top's ends with none. The records of the
earlier 1.1 runs (runs.csv slice-signoff-7) give the slice's global-route
overflow as 0; the router's log read the same 1 track there.

make handoff
------------

The first ``make handoff``, at 684ce97 right after make signoff, built every
view and then stopped on its session cross-check of the slice at SS (678
input checks read more than 2 ps better than the record). Commit ff24a37
mends the session, and ``make handoff`` on the same clone at ff24a37, after
the first release run, passed in 230 seconds: every view check, the Liberty
views within 0.5 ps of sign-off or more pessimistic at every port and
corner, and the manifest of 59 files naming ff24a37. runs/handoff_3.rst has
its figures and the cause of the first stop.

make release
------------

``make release`` reran every step with the sign-off command's ``--release``,
first at 684ce97 after make signoff and then at ff24a37 after the hand-off.
The synthesis and layout steps found their inputs unchanged and ran nothing,
so each sign-off judged the layouts that make signoff had built, against the
figures that its ``--record`` had written. Both runs passed every step::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ============  ============  ============  ============
Figure                          Slice,        Top,          Slice,        Top,
                                684ce97       684ce97       ff24a37       ff24a37
==============================  ============  ============  ============  ============
Sign-off, seconds               1,082         3,287         1,122         3,507
Setup, SS                       +33.8 ps      +8.8 ps       +33.8 ps      +8.8 ps
Hold, FF                        +8.9 ps       +3.5 ps       +8.9 ps       +3.5 ps
Static drop                     0.72%         1.66%         0.72%         1.66%
Power, typical                  58.2 mW       474.2 mW      58.2 mW       474.2 mW
Mutants caught, all / control   96.7% / 80%   100% / 95%    96.7% / 80%   100% / 95%
Coverage, lines / branches      100% / 100%   100% / 100%   100% / 100%   100% / 100%
Record check                    17 of 17      17 of 17      17 of 17      17 of 17
==============================  ============  ============  ============  ============

The whole runs took 4,816 and 5,058 seconds. As at release 1.0.1, the
slice's mutants are caught at 96.7% under the release bars: there the
sign-off counts them with the design's own bench alone, and the capture
stage's ``cap_out[0]`` inversion is caught only by the slice's extra bench.
The flat run and the project's checks gave the figures of make signoff in
both release runs.

``make handoff-check-liberty`` then planted 3 ps of optimism on
``scan_in[2]`` in a copy of the hand-off's slow top view, on the same
clone after the second release run, and the check rejected it::

   FAIL planted mdf_top.slow.lib reads scan_in[2] 2.5 ps better than sign-off, over 1.0 ps
   handoff: the planted optimism was rejected

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command draws (52
of the slice's 260, 516 of the top's 2,580). No shift-mode Liberty views were
written.
