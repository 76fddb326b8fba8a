Release 1.4
===========

Release 1.4 fixes the causes of release 1.3's late clock at the top, makes
the spare flops scan flops that stay on the clock tree, and repairs the top's
hold against the register that sign-off picks at each corner (Bagheria-MDF
plan, sections Clocking, Top timing ECO and Spare cells). The RTL, bench,
outline, pins, constraints, slice budgets, port delays and spare targets are
those of release 1.3. Each ``make signoff`` ran on a fresh clone with an
empty ``build/``.

==================================  =======  ========  ==============================================
Run                                 Commit   Seconds   Result
==================================  =======  ========  ==============================================
``make signoff``                    1db77eb  3,173     flat scan enable FAIL: 558 spare enables unreached
``make signoff``                    0b308fa  stopped   same fault, stopped during the top sign-off
``make signoff``                    c1ad8ae  2,900     every step PASS; top 1,015 hold buffers
``make signoff``                    6a71d05  2,911     every step PASS
``make handoff``                    b9a89fe  207       PASS, manifest of 69 files
``make release``                    b9a89fe  3,168     every step PASS, record 17 of 17
``make spares-bad-inputs``          b9a89fe  45        26 copies of each level judged as expected
``make handoff-bad-inputs``         723dd50  -         every bad input rejected, after make release
``make handoff-check-liberty``      723dd50  -         the planted optimism rejected
``make test``                       b9a89fe  597       PASS (also at 1db77eb and c1ad8ae)
==================================  =======  ========  ==============================================

The first run's layouts made scan enable pins of the new spare scan flops
that ``scan_en`` does not reach, since their ``SE`` sits on the cluster's
tie. The flat scan enable check (fb20585) and the scan shift check
(c1ad8ae) now count the spare flops apart, and the spare check holds their
enables to the tie. The run at c1ad8ae passed every step with 1,015 hold
buffers in the top, over the target of 800, and commit 6a71d05 leaves the
inputs' hold to the top's ECO (runs/eco_1.rst). 25f61d4 adds the sign-off
record that make signoff wrote at 6a71d05 and b9a89fe the pending rows;
the hand-off and release ran on the clone of 6a71d05 at b9a89fe. The
pictures are ``release_7_top.png``, ``release_7_slice.png``,
``release_7_top_clock.png``, ``release_7_spares_top.png`` and
``release_7_spares_slice.png`` beside this record.

Results
-------

=================================================  ===================  ===================  ========================
Figure                                             1.3                  1.4                  Target
=================================================  ===================  ===================  ========================
slice setup at SS / hold at FF                     +38.5 / +8.6 ps      +28.4 / +9.1 ps      +27.7 / +3.9 ps at least
slice hold buffers                                 2,059                2,252                2,240 at most (missed)
slice placed cells without spares                  25,000               25,100               25,340 at most
slice power, workload, with spares                 58.9 mW              58.5 mW              59.6 mW at most
top setup at SS / hold at FF                       +7.0 / +3.2 ps       +11.9 / +5.1 ps      +6.3 / +3.0 ps at least
top hold buffers                                   807                  766                  800 at most
``clock_middle``, late at SS                       187.2 ps             171.7 ps             179.5 ps (1.2)
top registers, mean late, SS / FF                  487.6 / 343.2 ps     459.4 / 320.2 ps     471.0 / 331.7 ps at most
top registers from the slices' flops, SS / FF      +9.0 / +1.6 ps       +3.2 / -2.1 ps       3.0 ps (missed at SS)
row taps spread, SS / FF                           7.2 / 6.5 ps         0.7 / 0.2 ps         10 ps
flat setup at SS / hold at FF                      +24.1 / +3.8 ps      +26.6 / +4.3 ps      no violation
scan enable, flat, hold at SS / FF                 +33.4 / +0.03 ps     +46.4 / +5.1 ps      +3.0 ps at least
static drop, slice / top / both                    0.54 / 1.68 / 2.22%  0.64 / 1.67 / 2.31%  1 / 2 / 3%
SLVT share of the block                            15.6%                12.4%                35% at most
spare share, slice / top                           1.49 / 1.54%         1.47 / 1.50%         1 to 2%
clock network power                                20.284 mW            16.855 mW            given
=================================================  ===================  ===================  ========================

The sign-off's verdicts of make signoff at 6a71d05::

   PASS  slack        36 of 36 items passed, 103 s
   PASS  clocks       10 of 10 items passed, 270 s
   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1354 s
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat timing report (``build/flat/flat_timing.rpt``)::

     mode   corner    setup     hold  port setup  port hold
     func   SS         26.6     25.7        -9.2       -5.9
     func   FF        202.6      4.3       +50.2      -10.8
     shift  SS       5557.4     25.7        -9.2       -5.9
     shift  FF       5750.7      4.3       +50.2      -10.8
   flat: PASS 0 path groups with negative slack, 49536 port checks (49528 against the
   sign-off's figure, 8 against the slice alone), 0 more than 20 ps worse than the slice's own

The scan enable pass (``build/flat/scan_enable.rpt``, floor +3.0 ps)::

   SS      scan_flop   hold     59029    59029         0       46.41  u_status.memory[0][23]$_DFFE_PP_/SE
   FF      scan_flop   hold     59029    59029         0        5.07  u_status.memory[0][23]$_DFFE_PP_/SE
   scan enable: PASS 0 failing checks over corners SS FF, floor +3.0 ps

The top's 766 hold buffers by kind of end (``make top-hold-census``): 466 at
north cluster register ``D`` pins, 155 in top logic into them, 64 at other
north cluster register pins (``scan_en`` into ``SE``), 28 at north cluster
``SI``, 3 shared by two north cluster ends, 24 on ``cl_tready``, 11 on
``cap_in`` and 1 on ``scan_in`` into the slices, 13 at row registers' ``SI``
and 1 at a row register's ``D``. The ECO stage inserted 697 of them on sign-off's
extraction. The slice's 2,252 are 8.8% of its cells.

Release bars
------------

``make release`` ran on the clone of 6a71d05 at b9a89fe, whose
``signoff/pending`` holds four rows with the project's own keys (no colon)
for the missed targets below and the budget revisions. Sign-off read none of
them, and both levels passed the release bars, where nothing may be open::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project step after the sign-offs passed again, as in make signoff.

Missed and unchecked
--------------------

Three targets are missed, each with a row in ``signoff/pending``: the
top's registers lie 3.2 ps after the slices' flops at SS against 3.0 ps
(runs/trunk_2.rst), the slice has 2,252 hold buffers against 2,240, and
release 1.2's 450 ps arrival target stays missed at 459.4 ps. The slice's
tree came out with 289 buffers in place of 1.3's 360, and its hold repairs
padded 193 more ends; that was not traced further. The spare clocking rests
on one layout of each scheme (runs/spares_3.rst). The DRC of both levels is
sampled, as in every release.
