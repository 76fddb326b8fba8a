Release 1.0.1
=============

Release 1.0.1 corrects the hand-off views, the budget record and the
integration notes of release 1.0, and leaves the layouts as they were. It was
built on a fresh clone of commit 48e20a5 with an empty ``build/``: ``make
signoff``, then ``make handoff`` (runs/handoff_2.rst), then ``make release``,
all at that commit. The machine was shared with layout runs of the next
change on 7 of its 15 cores during all three, so the times are longer than
the machine needs alone.

make signoff
------------

Every step passed in 5,163 seconds (86 minutes).

========================  =========  =======
Step                      Seconds    Verdict
========================  =========  =======
synthesis                 6          PASS
slice layout              204        PASS
top layout                189        PASS
slice sign-off            970        PASS
top sign-off              3,412      PASS
flat timing               338        PASS
slice floorplan check     2          PASS
top floorplan check       2          PASS
slice scan shift          5          PASS
top scan shift            27         PASS
four-state reset          0          PASS
cell shares               7          PASS
IR drop split             0          PASS
taps and clock alignment  1          PASS
========================  =========  =======

::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layouts are those of release 1.0. Against the build of release 1.0
(runs/make_signoff_1.rst), the slice's ``9_finish.odb``, ``final.def`` and
``final.v`` and the top's ``12_finish.odb``, ``final.def`` and ``final.v``
are equal byte for byte. The GDS files now carry zero header dates, so their
bytes differ from release 1.0's, and ``scripts/gds_compare.py`` found both
equal on content::

   gds compare: PASS, the same cells, instances, shapes and texts

``--record`` wrote ``runs/signoff.csv`` with the same content as before. Every
figure of the sign-off equals release 1.0's: slice +33.5 ps setup at SS and
+9.2 ps hold at FF, 34,429 cells, 5,237.2 um2, 59.0 mW, 0.63% drop; top
+11.1 ps and +1.6 ps, 14,078 cells, 481.1 mW, 1.68% drop.

The flat run also gave release 1.0's figures:

=====  ======  ===========  ==========  ===================================================
Mode   Corner  Setup (ps)   Hold (ps)   Worst hold path
=====  ======  ===========  ==========  ===================================================
func   SS      +18.2        +19.3       ``u_slice_5`` ``access_valid`` to ``rsp_rdata[0]/SI``
func   FF      +196.0       +1.6        ``scan_in[9]`` to ``u_status.st_valid/SI``
shift  SS      +5,530.2     +19.3       as func SS
shift  FF      +5,737.9     +1.6        as func FF
=====  ======  ===========  ==========  ===================================================

None of 49,536 slice port checks is more than 20 ps worse flat than in the
slice's own sign-off, and the scan enable pass reaches all 59,029 scan flops
and 428 clock gates with +56.1 ps of hold at SS and +8.9 ps at FF.

make handoff
------------

The hand-off built in 230 seconds with 59 files, and its checks and manifest
passed. Its manifest names commit 48e20a5 (runs/handoff_2.rst).

make release
------------

``make release`` then reran every step with the sign-off command's
``--release`` on the same clone. The synthesis and layout steps found their
inputs unchanged and ran nothing, so both sign-offs judged the layouts that
make signoff had built, against the figures that its ``--record`` had
written. Every step passed in 5,214 seconds (87 minutes)::

   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ============  ============
Figure                          Slice         Top
==============================  ============  ============
Sign-off, seconds               1,036         3,670
Setup, SS                       +33.5 ps      +11.1 ps
Hold, FF                        +9.2 ps       +1.6 ps
Static drop                     0.63%         1.68%
Power, typical                  59.0 mW       481.1 mW
Mutants caught, all / control   96.7% / 80%   100% / 95%
Coverage, lines / branches      100% / 100%   100% / 100%
Record check                    17 of 17      17 of 17
==============================  ============  ============

Every figure equals that of release 1.0 (runs/release_1.rst), the slice's
96.7% included: at a release the sign-off counts mutants with the design's
own bench alone, and the capture stage's ``cap_out[0]`` inversion is caught
only by the slice's extra bench. The flat run and the project's checks gave
the figures of make signoff above.

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command draws (52
of the slice's 260, 516 of the top's 2,580), as in release 1.0. No
shift-mode Liberty views were written.
