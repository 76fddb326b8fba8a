Release 1.0
===========

``make release`` ran on the clone of runs/make_signoff_1.rst, brought to
commit dae3a13, right after ``make signoff`` and ``make handoff`` there. It
reruns every step of ``make signoff`` with the sign-off command's
``--release``: the synthesis and layout steps found their inputs unchanged
and ran nothing, so both sign-offs judged the layouts that make signoff had
built, against the figures that its ``--record`` had written. Every step
passed in 4,520 seconds (75 minutes), while CI ran
on the same machine at low priority.

The verdicts::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

==============================  ============  ============
Figure                          Slice         Top
==============================  ============  ============
Sign-off, seconds               1,087         3,092
Setup, SS                       +33.5 ps      +11.1 ps
Hold, FF                        +9.2 ps       +1.6 ps
Static drop                     0.63%         1.68%
Power, typical                  59.0 mW       481.1 mW
Mutants caught, all / control   96.7% / 80%   100% / 95%
Coverage, lines / branches      100% / 100%   100% / 100%
Record check                    17 of 17      17 of 17
==============================  ============  ============

Every figure equals that of make signoff. At a release the sign-off counts
coverage and mutants with the design's own bench alone, without the slice's
extra bench. Coverage stays at 100%, and the slice's first draw loses one
mutant that only that bench catches: ``cap_out[0]`` inverted in the capture
stage, which cancels out through the four slices of a column in the block
bench. The record check compared each level's figures with
``runs/signoff.csv`` of make signoff and found all within their bounds.

The flat timing and the project's checks ran again on the same outputs and
gave the figures of make signoff: whole design +18.2 ps setup at SS and
+1.6 ps hold at FF, 0 of 49,536 port checks over 20 ps, and the scan enable
at +8.9 ps of hold at FF.

What was not run
----------------

The DRC of each level ran on the sign-off's sample of windows, the same as in
make signoff. No [[fault]] entry is configured, so the sign-off's faults check
had nothing to plant.
