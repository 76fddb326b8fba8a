Release 1.1 at its release commit
=================================

This record gives the runs of release 1.1 at commit bc18ae9, all on one
fresh clone with an empty ``build/``, in this order, alone on the machine:

==============================  =========  ============  =====================================
Run                             Commit     Seconds       Result
==============================  =========  ============  =====================================
``make signoff``                bc18ae9    4,287         every step PASS
``make handoff``                bc18ae9    261           PASS (runs/handoff_4.rst)
``make handoff-bad-inputs``     bc18ae9    not timed     both bad inputs rejected
``make handoff-check-liberty``  bc18ae9    not timed     the planted optimism rejected
``make release``                bc18ae9    3,762         every step PASS
==============================  =========  ============  =====================================

The layout scripts and settings are those of the first 1.1 build
(runs/release_3.rst, commits 684ce97 and ff24a37). Commit b8372cc changes
how the hand-off times a whole level against sign-off and which register
the standalone SDCs name (runs/handoff_4.rst); the other commits between
ff24a37 and bc18ae9 change records, the tools page and a comment. The
tools had the versions that tools/README.rst gives.

Targets
-------

Every figure below equals the first 1.1 build's: ``--record`` wrote
``runs/signoff.csv`` back equal to the committed file, byte for byte, and
the hold buffers, cells and flat figures were read from this run.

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

Release 1.0's figures are those of runs/make_signoff_1.rst. Placed cells are
sign-off's count of standard cells, without fillers, taps, SRAMs and slices.
The top's ``final.v`` holds 13,933 instances, the eight slices included.
Hold buffers are the instances named ``hold`` and a number in each level's
``final.v``: 2,549
of the slice's 25,431 placed cells (10.0%) and 1,673 of the top's 13,925
(12.0%). Their census by kind of end is in runs/release_3.rst and
runs/slice_hold_1.rst.

make signoff
------------

========================  =========  =======
Step                      Seconds    Verdict
========================  =========  =======
synthesis                 6          PASS
slice layout              179        PASS
top layout                187        PASS
slice sign-off            882        PASS
top sign-off              2,725      PASS
flat timing               274        PASS
slice floorplan check     2          PASS
slice routed scan check   7          PASS
top floorplan check       1          PASS
slice scan shift          3          PASS
top scan shift            16         PASS
four-state reset          0          PASS
cell shares               4          PASS
IR drop split             1          PASS
taps and clock alignment  0          PASS
========================  =========  =======

::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

From the top's ``report.json``: setup slack +8.8 ps at SS (func), hold
+3.5 ps at FF, static drop 1.66% (the slice's 0.72%), power 474.2 mW at
the typical corner. The scan shift simulation of every chain ran on both
levels' final netlists::

   SCAN SHIFT PASS  mdf_slice: 4 chains, 7064 scan flops, 7068 cycles
   SCAN SHIFT PASS  mdf_top: 10 chains, 59029 scan flops, 28260 cycles

The flat run::

   flat: worst max in group clk 23.9 ps, st_ready to u_status.reserved[3]$_SDFF_PP0_/D      (func SS)
   flat: worst min in group clk 3.5 ps, scan_in[8] to u_ingress.skid_data[127]$_DFFE_PP_/SI (func FF)
   flat: worst max in group clk 5537.4 ps, in_valid to u_ingress.skid_data[108]$_DFFE_PP_/D (shift SS)
   flat: worst max in group clk 5745.7 ps, in_valid to u_ingress.skid_data[108]$_DFFE_PP_/D (shift FF)
   flat: PASS 0 path groups with negative slack, 49536 port checks (49536 against the
   sign-off's figure, 0 against the slice alone), 0 more than 20 ps worse than the
   slice's own, 0 unchecked, 0 slice-alone figures more than 2 ps from the sign-off
   scan enable: scan_flop min, 59029 of 59029 pins reached, 0 negative, worst 39.427551 ps (SS)
   scan enable: scan_flop min, 59029 of 59029 pins reached, 0 negative, worst 8.559143 ps (FF)
   scan enable: PASS 0 failing checks over corners SS FF

The shift-mode flat hold is +18.8 ps at SS and +3.5 ps at FF, as in the
functional mode. The project's clock check::

   clocks: FF: worst slice register offset 6.9 ps (limit 20)
   PASS  clocks: row taps and slice register alignment

The slice's global route ends, as in the first build, with
``Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks`` on one M3
edge, and detailed routing ends with no violation.

make handoff
------------

``make handoff`` passed in 261 seconds with a manifest of 59 files naming
bc18ae9. runs/handoff_4.rst gives the views' figures, the whole-level
session's agreement with sign-off (every slice port and every top output to
0.00 ps) and the checks seen to fail on bad inputs.

make release
------------

``make release`` reran every step with the sign-off command's ``--release``
after the hand-off. The synthesis and layout steps found their inputs
unchanged and ran nothing, so each sign-off judged the layouts that make
signoff had built, against the figures that its ``--record`` had written::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s        (each level)

==============================  ============  ============
Figure                          Slice         Top
==============================  ============  ============
Sign-off, seconds               787           2,629
Setup, SS                       +33.8 ps      +8.8 ps
Hold, FF                        +8.9 ps       +3.5 ps
Static drop                     0.72%         1.66%
Power, typical                  58.2 mW       474.2 mW
Mutants caught, all / control   96.7% / 80%   100% / 95%
Coverage, lines / branches      100% / 100%   100% / 100%
Record check                    17 of 17      17 of 17
==============================  ============  ============

The top's timing table (``sta.tsv`` at SS) of the release run is equal byte
for byte to that of make signoff. As at release 1.0.1, the slice's mutants
are caught at 96.7% under the release bars, which count the design's own
bench alone; the capture stage's ``cap_out[0]`` inversion is caught only by
the slice's extra bench. The flat run (295 s) and the project's checks
passed again with the figures of make signoff.

Landing checks and tests
------------------------

On clean clones with an empty ``HOME``, ``.ci/run`` passed at commit 883fa8c
(the records of this release) in 1,667 seconds, and at f116f97 in 1,841
seconds beside a make signoff of f116f97 that was stopped in its top
sign-off to start this build.
``make test`` passed at 883fa8c in 4,409 seconds (the bench, the wrap
bench, the runs from a random start, the survivor proofs and the survivor
runs), its first 28 minutes beside that landing check.

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command draws (52
of the slice's 260, 516 of the top's 2,580). No shift-mode Liberty views were
written. The hold census (``make hold-census``) was not run again on this
clone.
