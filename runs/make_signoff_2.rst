Second make signoff from a clean checkout
=========================================

``make signoff`` ran on a fresh clone of commit b7c829e with an empty
``build/``, alone on a machine with 15 cores, and ``make handoff`` followed
on the same clone. Every step passed. The whole of ``make signoff`` took
3,324 seconds (55 min 24 s), against 5,881 seconds (98 minutes) in the first
run (runs/make_signoff_1.rst), which shared its machine with the landing
checks and the survivor runs during both sign-offs.

The run's logs and reports are not committed. The times, verdicts and
figures below are those that the run printed.

Steps
-----

=================================================  ========  ========  ===========
Step                                               First     This      Verdict
                                                   run (s)   run (s)
=================================================  ========  ========  ===========
synthesis                                          6         4         PASS
slice layout                                       267       152       PASS
top layout                                         248       136       PASS
slice sign-off                                     1,050     633       PASS
top sign-off                                       3,870     2,107     PASS
flat timing                                        397       258       PASS
own checks: floorplans, scan shift, four-state     42        34        PASS
reset, shares, IR split, clocks
``make signoff`` in all                            5,881     3,324     PASS
``make handoff``                                   128       76        PASS, 56
                                                                       files
=================================================  ========  ========  ===========

The first run's own checks are the sum of its eight lines. Its ``make
handoff`` ran on 8 threads (runs/handoff_1.rst).

Figures
-------

Both levels ended in SIGNOFF PASS, the slice with 28 checks passed and the
top with 29, as in the first run. Every figure equals that of the first run
and of the README.

=========================================  ====================  ====================
Figure                                     First run             This run
=========================================  ====================  ====================
Slice setup at SS, hold at FF              +33.5 ps, +9.2 ps     +33.5 ps, +9.2 ps
Slice power, typical                       59.0 mW               59.018 mW
Slice cell area, placed cells              5,237.2 um2, 34,429   5,237.2 um2, 34,429
Top setup at SS, hold at FF                +11.1 ps, +1.6 ps     +11.1 ps, +1.6 ps
Flat, whole design, setup SS and hold FF   +18.2 ps, +1.6 ps     +18.2 ps, +1.6 ps
Port checks more than 20 ps worse flat     0 of 49,536           0 of 49,536
Scan enable, flat, hold SS and FF          +56.1 ps, +8.9 ps     +56.1 ps, +8.9 ps
=========================================  ====================  ====================

What was not checked
--------------------

``make release`` did not run on this clone. Only the figures above are
recorded from the run, and its layouts and views were not compared with those
of the first run byte for byte. The DRC sample and the SRAMs'
typical-only view are as in runs/make_signoff_1.rst.
