First make signoff from a clean checkout
========================================

``make signoff`` ran once on a fresh clone of commit d112c28 with an empty
``build/``: synthesis of both levels, the slice to GDS and its views, the top
to GDS with its ECO stage, the whole sign-off of the slice and then of the
top with ``--record``, flat timing with its correlation and scan enable
checks, and the project's own checks. Every step passed and the run took
5,881 seconds (98 minutes). Sign-off ran on 14 cores. The landing checks and
the survivor runs of the bench shared the machine during both sign-offs, so
their times are longer than the machine needs alone.

Steps
-----

========================  =========  =======
Step                      Seconds    Verdict
========================  =========  =======
synthesis                 6          PASS
slice layout              267        PASS
top layout                248        PASS
slice sign-off            1,050      PASS
top sign-off              3,870      PASS
flat timing               397        PASS
slice floorplan check     1          PASS
top floorplan check       3          PASS
slice scan shift          4          PASS
top scan shift            27         PASS
four-state reset          1          PASS
cell shares               6          PASS
IR drop split             0          PASS
taps and clock alignment  0          PASS
========================  =========  =======

The verdicts of the sign-off command::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The synthesized netlists and the slice's layout, views and GDS are identical,
byte for byte, to those signed off before (runs/slice_signoff_3.rst). The top
differs by its ECO stage, which now pads the scan enable's branches for hold
(commit 2abfbbe).

Figures against the last records
--------------------------------

=========================================  ==================  ================
Figure                                     Before              This run
=========================================  ==================  ================
Slice setup, SS                            +33.5 ps            +33.5 ps
Slice hold, FF                             +9.2 ps             +9.2 ps
Slice placed cells, cell area              34,429, 5,237.2     34,429, 5,237.2
                                           um2                 um2
Slice static drop                          0.63%               0.63%
Slice power, typical                       59.0 mW             59.0 mW
Slice mutants caught, all and control      96.7%, 80%          100%, 80%
Top setup, SS                              +11.1 ps            +11.1 ps
Top hold, FF                               +1.3 ps             +1.6 ps
Top placed cells, cell area                14,020, 1,933.9     14,078, 1,938.7
                                           um2                 um2
Top static drop                            1.68%               1.68%
Top power, typical                         481.1 mW            481.1 mW
Top mutants caught, all and control        100%, 85%           100%, 95%
Flat, whole design, setup SS               +16.3 ps            +18.2 ps
Flat, whole design, hold FF                +3.4 ps             +1.6 ps
Flat, worst slice port, setup and hold     +33.5, +18.2 ps     +35.6, +16.1 ps
Port checks more than 20 ps worse flat     0 of 49,536         0 of 49,536
Scan enable, flat, hold SS and FF          not timed           +56.1, +8.9 ps
=========================================  ==================  ================

"Before" is slice-signoff-3, top-signoff-2 and flat-2 of ``runs/runs.csv``.
Three figures moved, each for a known cause:

- The top has 58 more cells and 4.7 um2 more area: the hold buffers that the
  ECO stage now puts on the scan enable's branches. Its worst hold path at FF
  is now ``scan_in[9]`` to the scan input of ``u_status.st_valid`` (+1.6 ps);
  the padding moved cells and wires beside it at the north edge.
- Flat timing now counts the top's port budgets from the register that the
  top's sign-off chose, where the timer used to pick the register nearest the
  mean of all registers, a slice register. That moves the top's input paths
  by 2.1 ps (runs/flat_3.rst), and the whole design's worst hold at FF is now
  the top's own path above.
- The mutant scores rose with the bench's new cases (the arbiter's
  ``~granted``, ``fresh`` and ``snapshot_count[6]`` are now caught).

Flat timing and the scan enable
-------------------------------

No path group of the flat design has negative slack in either mode at either
corner, and no slice port is more than 20 ps worse flat than in the slice's
own sign-off. All 49,536 port checks found their reference in the slice
sign-off's own figures; the slice-alone session agreed with the sign-off at
all 1,548 port figures of each mode and corner within 0.003 ps. The worst
port change is -2.6 ps of setup (``u_slice_0/cl_tready[0]``, SS) and -11.7
ps of hold (``u_slice_0/cap_in[0]``, FF). The scan enable pass reached all
59,029 scan flops and 428 clock gates at both corners:

======  ===========  ======  ==========  ===================================
Corner  Enables      Check   Worst (ps)  At
======  ===========  ======  ==========  ===================================
SS      scan flops   setup   +2,624.0    ``u_slice_4``, cursor 2 slot 2
SS      scan flops   hold    +56.1       ``u_status.memory[2][4]/SE``
FF      scan flops   hold    +8.9        ``u_status.memory[2][4]/SE``
FF      clock gates  hold    +548.6      ``u_broadcast.u_row_1.u_gate``
======  ===========  ======  ==========  ===================================

Project checks
--------------

- Scan shift: every chain of both levels shifted on ``final.v`` with no
  mismatch: four slice chains of 1,766 flops, and in the top eight column
  chains of 7,064 and the top's own chains of 1,258 and 1,259 (59,029 scan
  flops).
- Four-state reset: 366 cycles with no unknown control output; ``in_ready``
  rose at edge 274, 264 edges after the release.
- Cell shares: SLVT 9.2% of the slice, 15.9% of the top, 9.5% of the whole
  block (27,581 of 289,510 cells), against 35%.
- IR split: slice 0.633%, top 1.682%, together 2.315% of 3%.
- Clocks: the row taps spread 5.8 ps at SS and 5.9 ps at FF (limit 10), and
  the slices' registers sit 5.1 to 12.4 ps after the top's at SS and 2.1 to
  9.3 ps at FF (limit 20).
- Floorplans: both the slice and the top meet their floorplan and scan
  targets.

Size
----

After layout the slice has 34,429 placed cells, 11,572 of them hold buffers
(33.6%), and the top 14,078, 1,224 of them hold buffers (8.7%). The block has
289,510 cells with its eight slices, against 159,587 standard cells at
synthesis.

What was not run
----------------

The DRC of each level ran on the windows that the sign-off command drew (52
of the slice's 260, 516 of the top's 2,580). The SRAMs are timed and powered
by their typical view, so the figures on SRAM paths are estimates. The
project's tests that the sign-off does not run (the wrap bench, the survivor
runs and proofs, the random-start runs) are not part of ``make signoff``;
they run in ``make test`` and in CI.
