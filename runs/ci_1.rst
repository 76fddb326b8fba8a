Landing checks by step
======================

The landing checks (``.ci/run``, which runs ``make ci``) took 1,667 to
1,841 seconds on the landing machine in releases 1.1 and 1.2
(runs/release_4.rst, runs/release_5.rst), against an aim of 20 minutes.
This record times each step, finds where the time goes and gives the
checks after the change. No check was dropped.

Both runs started ``.ci/run`` on a clean clone with an empty ``HOME``::

   env -i HOME= PATH=$PATH FLOW_HOME=/opt/orfs/flow taskset -c 8-12 .ci/run

The run before the change was at commit 75b7b36, the records of release
1.2. Its make files pinned CPU numbers, so make also got ``CPUS=8-12
TOP_CPUS=8-12 FLAT_CPUS=8-12 CLOCK_CPUS=8-12 THREADS=5`` to keep every tool
on the same five cores. The run after the change was on a branch from 75b7b36 that held the
changes of commits c24e416 to 66b204a and not yet the spare-cell stage,
with ``THREADS=5`` alone (branch commit 05d1e53, not kept). Both ran on 5 of the machine's 15 cores, beside
layout and sign-off runs of other work. The load average of the whole
machine stood at 11 to 29 during the second run, so its steps shared their
five cores with each other and its caches with the rest. Both runs passed
every step.

Where the time went
-------------------

The twelve targets of ``make ci`` ran one after another. The random-start
build took 687 of the first run's 1,922 seconds, and about 670 of those went
to one file on one core: the testbench's main initial block becomes a single
coroutine of about 120,000 lines (8.5 MB of C++),
which gcc compiles slowly at the simulator's default ``-Os``. Compiled alone,
that file took 40 s at ``-O0``, and at ``-O1`` it had not finished after
5 minutes. Sign-off compiles the same file at ``-O0``. The early sign-off
runs and the survivor proofs left most cores idle as well, and the
survivors' baseline built the wrap bench a second time on the same RTL.

The changes are:

- The simulator's models are compiled at ``-O0`` (``tools/sim.mk``). The
  runs of that bench take seconds either way: the six random-start runs
  took 14 s at ``-Os`` and 98 s at ``-O0`` while sharing their cores.
- The checks run as nine steps, four at a time, each in a make of its own
  with its log in ``build/ci/``. Each step has fixed thread counts (6 and 4
  sign-off jobs for the function runs of the top and the slice, 3 for each
  early run, 4 simulator build threads), which sum to about 14 while the
  longest steps overlap on the landing machine.
- The survivors' baseline runs the wrap bench that the wrap-bench step
  built (``built in 0 s``).

Time by step
------------

Seconds of wall time. The first run's steps are read from the time stamps
of its log. The second run's come from ``build/ci/steps.tsv``, with the
processor time of every process of the step::

   step             start  seconds  cpu_seconds  verdict
   lock             0      1        1            PASS
   early-top        1      162      120          PASS
   random-start     163    222      172          PASS
   wrap-bench       385    74       68           PASS
   slice            0      492      434          PASS
   survivor-wrap    492    204      199          PASS
   survivor-proofs  459    381      152          PASS
   function-slice   0      881      1279         PASS
   function-top     0      976      2010         PASS
   ci: 976 s

===============================================  ===========  ===========  ==========
Step                                             75b7b36      05d1e53      05d1e53
                                                 wall         wall         processor
===============================================  ===========  ===========  ==========
package install                                  4            4
``lock``                                         1            1            1
``slice``: synthesis, placement, floorplan       147          492          434
check, equivalence, early sign-off
``early-top``: synthesis, early sign-off         49           162          120
``function-slice``                               269          881          1,279
``function-top``                                 537          976          2,010
``wrap-bench``                                   32           74           68
``survivor-wrap``                                121          204          199
``survivor-proofs``                              58           381          152
``random-start``                                 701          222          172
``.ci/run`` in all                               1,922        980
===============================================  ===========  ===========  ==========

On five cores the landing checks now take 980 s (16.3 minutes), down from
1,922 s. The steps used 4,435 s of processor time in all, so five busy
cores need at least 887 s, and the run came within 10% of that. Each step
takes longer than when it ran alone, because the steps share the cores.

On the landing machine
----------------------

The landing machine was not measured. Alone on 15 cores, the first run's
order is bound by its serial parts, chiefly the compile of that one file,
which more cores do not shorten, and that agrees with the 1,667 to 1,841 s
recorded there.
For the new order, the top's function run is the longest step: 2,010 s of
processor time on 6 sign-off jobs gives about 340 s, and with its serial
bench build about 6 to 7 minutes. The other steps fit beside it in the
four slots, the slice step in about 150 s as in the first run. The landing
checks should therefore take about 7 to 8 minutes there. The spare-cell
stage that the slice's placement will gain adds about a minute to the
slice step, which is not the longest.

Scan shift model order
----------------------

The scan shift simulation gave the simulator the platform's cell Verilog
and the project's models of ``ICGx1_ASAP7_75t_R`` and
``ICGx2_ASAP7_75t_R``, so each gate was defined twice and the simulator
kept the last definition. With the model files in reverse order it took the
platform's gates. The check now reads copies of the platform's files
without the modules that the project models (``make scan-cell-models``),
and fails when two of its files define one module. On the final netlists of
release 1.2 (the ``make signoff`` build of 0bc2575), read in place:

========================================  ===============  =====================================
Run                                       Model files      Result
========================================  ===============  =====================================
old file list, reversed                   both defined     SCAN SHIFT PASS, platform's gates run
``make scan-sim-slice``                   as listed        SCAN SHIFT PASS, 4 chains, 7,064 flops
``make scan-sim-slice``                   reversed         SCAN SHIFT PASS, the same
``make scan-sim-top``                     as listed        SCAN SHIFT PASS, 10 chains, 59,029 flops
``make scan-sim-top``                     reversed         SCAN SHIFT PASS, the same
``make scan-sim-slice``, old file list    both defined     FAIL, ``ICGx1_ASAP7_75t_R`` defined twice
========================================  ===============  =====================================

The new runs' simulator logs report no module defined twice. The
platform's gate also shifts correctly, so the old order changed which
model ran but not the verdict. ``scripts/cell_models.py`` also failed, as
it must, on a model of a cell that the platform does not have.

Standalone SDC bound
--------------------

``make handoff-bad-sdc`` ran on copies of release 1.2's slice functional
SDC and of the slice's sign-off record at TT, taken from ``build/handoff``
and ``build/signoff`` of the clone of runs/handoff_5.rst::

   make handoff-bad-sdc HANDOFF_DIR=build/r12/handoff HANDOFF_SIGNOFF=build/r12/signoff

It printed::

   sdc: mdf_slice.func.sdc at TT: u_cursor_2.slots[6].entry[90]$_DFF_P_/CLK is +0.65 ps from sign-off's u_cursor_1.slots[4].entry[70]$_DFF_P_/CLK (124.9 ps)
   standalone SDC at TT: PASS
   plant: u_cursor_2.slots[6].entry[90]$_DFF_P_/CLK clocked +3 ps later in build/r12/handoff.work/bad_sdc/sta.TT.tsv
   FAIL mdf_slice.func.sdc at TT: reference register +3.65 ps from sign-off's, over 2.0 ps
   handoff: the SDC was rejected with its register moved

The comparison also passed on all eight SDC and corner pairs of that
hand-off (both levels, both modes, TT and FF). The whole hand-off was not
run again.
