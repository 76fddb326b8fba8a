SLVT share by stage
===================

The SLVT share of the block rose from 11.4% in release 1.1 to 16.7% in
release 1.2, from 24,795 to 35,391 SLVT cells, 10,596 more. The new clock
trees account for 2,925 of them. This record finds the stage that added the
rest, and estimates the leakage of the SLVT cells that setup timing did not
need. The limit is 35% of the cells (Bagheria-MDF requirements), and both
releases meet it.

The share check of release 1.2 (``make check-shares`` in make signoff at
0bc2575, runs/release_5.rst)::

   pass  mdf_slice: SLVT 4200 of 24843 cells, 16.9% (at most 35%)
   pass  mdf_top: SLVT 1791 of 13201 cells, 13.6% (at most 35%)
   pass  mdf_top with its blocks: SLVT 35391 of 211945 cells, 16.7% (at most 35%)

Runs
----

The scripts are those of commit 22c0cf4. ``scripts/count_vt_by_stage.py``
counts the standard cells of each layout stage's DEF by threshold voltage,
as ``scripts/check_shares.py`` counts them (taps, fillers, macros and slices
left out). It marks as clock tree every cell that drives a net the DEF gives
``USE CLOCK``, and sets each stage against the one before: SLVT cells that
are new, and cells whose flavour changed to or from SLVT. It ran on the
stages of make signoff at 0bc2575 (release 1.2) and of ``make slice top`` on
a fresh clone of bc18ae9, which rebuilt release 1.1's layouts because their
build was no longer kept. The rebuild gave release 1.1's figures again:
25,431 and 13,925 placed cells and 2,892 and 1,659 SLVT cells
(runs/release_4.rst).

SLVT cells in one slice, the clock tree's in parentheses:

==================  ============  ============
Stage               Release 1.1   Release 1.2
==================  ============  ============
synthesis netlist   1,033         1,033
4_global_place      1,885         1,885
6_detail_place      2,387         2,387
7_clock_tree        1,473 (0)     2,628 (356)
8_route             2,892 (0)     4,200 (356)
9_finish            2,892 (0)     4,200 (356)
==================  ============  ============

SLVT cells in the top:

==================  ============  ============
Stage               Release 1.1   Release 1.2
==================  ============  ============
synthesis netlist   85            85
4_global_place      422           530
6_repair            765           741
9_clock_tree        1,149 (58)    1,181 (136)
10_route            1,269 (58)    1,440 (136)
11_eco              1,659 (58)    1,791 (135)
==================  ============  ============

The slice is the same in both releases up to detailed placement. A slice of
release 1.2 has 1,308 more SLVT cells, in three parts:

- 356 in its clock tree (SLVT buffers and the 53 ICGx2 SLVT gates)
- 799 from the clock tree stage. Its setup repair after the tree swaps
  cells in both directions. In release 1.1 it took 713 cells off SLVT and
  ended the stage with 1,473 SLVT cells outside the tree (the repair
  resized 3,195 cells, 1,452 of them to another threshold voltage, from a
  worst slack of -129.7 ps). In release 1.2 it took 151 off and ended with
  2,272 (1,821 resized, 651 of them to another threshold voltage, from
  -65.2 ps)
- 153 from the route stage's repair on the global routes, which added
  1,419 SLVT cells in release 1.1 and 1,572 in release 1.2 (1,582 cells
  swapped to SLVT, 1,227 of them logic cells)

Over the block, the clock trees give 2,925 (2,983 SLVT tree cells against
58), the slice's clock tree stage 6,392, the slice's route stage 1,224 and
the top outside its tree 55. The stage that added the rest is therefore the
slice's clock tree stage, whose repair kept SLVT cells that release 1.1's
took back. In both releases the route stage's repair adds the most SLVT of
any stage, about 1,400 to 1,600 cells a slice.

Leakage of SLVT cells with slack to spare
-----------------------------------------

``scripts/slvt_slack.tcl`` runs in the layout tool's flat session of the top
and its eight slices, as the flat timing does, at SS in the functional mode
with the sign-off netlists and SPEF of make signoff at 0bc2575, propagated
clocks and sign-off's reference register. It writes each SLVT cell's worst
setup slack over its outputs, and marks the cells on the clock network. It
found all 35,391 SLVT cells. ``scripts/slvt_leakage.py`` then takes every
SLVT cell outside the clock network whose slack exceeds a threshold, and
sums the leakage of its cell and of its LVT twin from the kit's TT Liberty
files (the leakage group without a condition). At TT an SLVT cell leaks
about ten times its LVT twin (AO32x1: 11.3 nW against 1.1 nW).

=========  ================  ==============  ==============  ==============
Setup      SLVT cells,       SLVT cells,     Leakage as      Leakage if
slack at   one slice         block           SLVT, block     LVT, block
SS above                                     (uW)            (uW)
=========  ================  ==============  ==============  ==============
50 ps      3,583             30,295          486.1           48.0
100 ps     3,241             27,503          438.0           43.2
150 ps     3,043             25,869          414.6           40.9
200 ps     2,286             19,566          323.7           31.9
=========  ================  ==============  ==============  ==============

Of the block's 27,503 SLVT cells outside the clock tree with more than
100 ps of setup slack, 1,575 are in the top and 3,241 in each slice. Had
repair chosen LVT for them, the block would leak about 395 uW less at TT
(28.2 uW in the top and 45.8 uW a slice), 0.08% of the block's 475.3 mW.
Only 171 of the slices' SLVT cells outside the tree (21 a slice) and 22 of
the top's have less than 50 ps, and 1,920 of the slices' (240 a slice) lie
on no timed path of the functional mode at SS.

What was not checked
--------------------

No cell was swapped and no layout was timed again. The estimate counts each
cell alone, and a path through several of them loses their delays
together, so the counts are an upper bound of what a swap could take
without a new repair. Hold and the FF corner were not looked at (an LVT
cell is slower, which helps hold), nor the shift mode. Leakage comes from
the Liberty tables at TT, not from sign-off's power report. Release 1.1's
build of make signoff was not kept, and its stages were counted on the
rebuild, which gave the same placed cells and SLVT counts.
