# Bagheria-MDF

Bagheria-MDF is the market-data fan-out block of a distribution ASIC, built in
ASAP7 at 1.125 GHz. It takes normalized ticks from the feed handler, keeps the
last 1,024 of them in a ring log and the latest value of 512 instruments in a
snapshot, and delivers to each of 32 clients the ticks of the channels it
subscribes to, on a 64-bit AXI4-Stream. A client that falls behind the log
replays the snapshot and rejoins. The block also carries the chip's 256-bit
packet-capture bus from north to south.

The top level `mdf_top` holds eight placed copies of the hardened partition
`mdf_slice`. Each slice serves four clients and holds six 256x128 SRAM macros,
so the block has 48.

<img src="runs/release_7_top.png" alt="Routed top level" width="160">

## Results

The figures below come from `make signoff` at commit 6a71d05, the build of
release 1.4 (runs/release_7.rst), unless their row names another run. Earlier
releases' figures are in runs/make_signoff_1.rst and runs/release_4.rst to
runs/release_6.rst, and each release section below gives them beside its own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/release_7.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/release_7.rst |
| Release bars, both levels | SIGNOFF PASS | SIGNOFF PASS, 29 and 30 checks | runs/release_7.rst |
| Slice setup at SS, 888 ps, 5% OCV | no violation | +28.4 ps | runs/release_7.rst |
| Slice hold at FF | no violation | +9.1 ps | runs/release_7.rst |
| Top setup at SS, hold at FF | no violation | +11.9 ps and +5.1 ps | runs/release_7.rst |
| Flat timing, whole design, both modes | no violation at SS and FF | +26.6 ps setup, +4.3 ps hold | runs/release_7.rst |
| Flat correlation at all eight slices | within 20 ps of the slice sign-off | 0 of 49,536 port checks over | runs/release_7.rst |
| Scan enable, flat, shift period | no violation | +5.1 ps hold at FF | runs/release_7.rst |
| Tick to first beat at a caught-up client | at most 14 cycles | 10 cycles | bench run `test=latency` |
| Cursor rate under full write load | one entry every 2 cycles | 2.0 cycles an entry | bench run `test=workload` |
| Rate at prefetch depth 2 | one entry every 3 cycles | 3.000 | `make depth-runs` |
| Slice outline at RTL freeze | 53% utilization, die at most 25,050 um2 | 53.2% placed, die 25,046 um2 | runs/slice_place_2.rst, runs/slice_place_1.rst |
| Channels between slices | at most 12 um | 9.98 to 10.03 um | runs/top_place_1.rst |
| SLVT share of cells | at most 35% | 12.4% of the whole block | runs/release_7.rst |
| Static IR drop, slice / top / both | 1% / 2% / 3% | 0.64% / 1.67% / 2.31% | runs/release_7.rst |
| Row clock taps | within 10 ps at SS and FF | 0.7 ps and 0.2 ps | runs/release_7.rst |
| Spare cells, slice / top | 1% to 2% of the cells' area, every register within 30 / 50 um of a cluster | 1.47% / 1.50%, 21.0 / 37.9 um | runs/release_7.rst |

The SRAMs are timed and powered by the macro's typical view, with a 10%
derate, and those figures are estimates. The DRC of each level ran on the
windows that the sign-off command draws, 516 of the top's 2,580 and 52 of the
slice's 260.

## Releases

A release is named by the commit at which its layouts, sign-off and hand-off
views were built, and by the commit at which `make release` ran on them.

| Release | Layouts, sign-off and hand-off | Release run | Records |
|---|---|---|---|
| 1.0 | d112c28 | dae3a13 | runs/make_signoff_1.rst, runs/handoff_1.rst, runs/release_1.rst |
| 1.0.1 | 48e20a5 | 48e20a5 | runs/release_2.rst, runs/handoff_2.rst |
| 1.1 | bc18ae9 | bc18ae9 | runs/release_4.rst, runs/handoff_4.rst; first builds in runs/release_3.rst, runs/handoff_3.rst |
| 1.2 | 0bc2575 (layouts, sign-off), 6f8846d (hand-off) | 6f8846d | runs/release_5.rst, runs/handoff_5.rst, runs/clock_1.rst, runs/clock_2.rst, runs/slvt_1.rst |
| 1.3 | 5dd9957 (layouts, sign-off), 08f112e (hand-off) | 08f112e | runs/release_6.rst, runs/handoff_6.rst, runs/spares_1.rst |
| 1.4 | 6a71d05 (layouts, sign-off), b9a89fe (hand-off) | b9a89fe | runs/release_7.rst, runs/trunk_2.rst, runs/eco_1.rst, runs/spares_3.rst, runs/spares_4.rst, runs/clock_tree_1.4.rst |

### Release 1.0

`make signoff` rebuilt both levels on a fresh clone of commit d112c28 and
signed them off (runs/make_signoff_1.rst), and `make handoff` built the views
there from the same layouts (runs/handoff_1.rst). The clone was then brought
to commit dae3a13, and `make release` passed the release bars on the same
layouts (runs/release_1.rst). Both levels end in SIGNOFF PASS in both runs,
the flat timing across both levels is clean at both corners in both modes,
and every check of the project's own passes. Nothing is open in
`signoff/pending`. The RTL has been frozen since commit 404fe90
(Bagheria-MDF plan, RTL freeze).

These commits came after d112c28. None of them changes the RTL, the
constraints' timing, the layout scripts or the sign-off configuration.

| Commits | What changed |
|---|---|
| 7e53030, 4795801 | the wrap bench, the survivor runs and proofs, the runs from a random start, their make targets and the simulator's options for them (before the release run) |
| dae3a13 | the packages that the landing checks install (the release run's commit) |
| 10c74f7 | the record of make signoff, `runs/signoff.csv` as its `--record` wrote it, and the simulator threads of the landing checks |
| edcdb49, 9100159, fbbc3e0, ed3e6a9, f2ed30a, 0b0dab5, 52ab3ee, b666037, 594f77f | run records, the integration notes, the plan, the tools page and this README |
| b7c829e | the title line, a comment, of each budget set in `constraints/budgets/`. The hand-off check compares these files with the hand-off's copies, so the hand-off of release 1.0 no longer passes it |

### Release 1.0.1

Release 1.0.1 is commit 48e20a5. On a fresh clone of it with an empty
`build/`, `make signoff`, `make handoff` and `make release` ran in that order
(runs/release_2.rst, runs/handoff_2.rst). Both levels end in SIGNOFF PASS in
both sign-off runs (28 and 29 checks in make signoff, 29 and 30 under the
release bars), and every figure equals release 1.0's. The layouts are those of release 1.0:
both levels' databases, DEF and netlists are equal byte for byte, and the GDS
files, now written without header dates, are equal on content
(`make gds-compare`). It differs from release 1.0 in its views, records and
notes:

- The hand-off carries the parasitics that sign-off timed, one file a corner,
  in place of the router's extraction written twice.
- The slice's Liberty views come from the slice sign-off's parasitics, and
  every Liberty view has margins that hold it to at most 1 ps better than
  sign-off at any port and corner. The check fails at 1 ps, down from 10.
- The GDS files carry zero dates, and the hand-off manifest names its commit.
- The budget record holds the committed draft of functional version 2 and the
  budget trials, and says that both modes were revised twice.
- The integration notes give the clock arrival that the neighbouring blocks
  must meet, the hand-off views and which slice views the top was closed on,
  and that scan shift must be timed flat. The plan gives the reason and cost
  of the top's fixed port buffers.

The commits after 48e20a5 add the records of this release and, from commit
22b8428 on, the layout change of release 1.1.

### Release 1.1

Release 1.1 recovers the slice's hold buffers, with the RTL, the bench, the
outline, the pins and both modes' slice budgets of release 1.0. The slice's
chains are re-ordered by clock leaf after the tree, hold repair may use the
delay cells after the tree away from the ports, and repair pads only the ends
that miss its margin (runs/slice_hold_1.rst). The top is closed again on the
new slice views: its row taps are balanced, and its registers are aligned to
the slice flops' late clock latency (runs/top_route_5.rst).

Release 1.1 is commit bc18ae9. On a fresh clone of it with an empty
`build/`, `make signoff` built and signed off both levels (4,287 s),
`make handoff` built the views (261 s, runs/handoff_4.rst) and `make release`
passed the release bars (3,762 s), in that order and alone on the
machine. Both levels end in SIGNOFF PASS in both sign-off runs (28 and 29
checks in make signoff, 29 and 30 under the release bars, record 17 of 17),
flat timing is clean at both corners in both modes, and every check of the
project's own passes (runs/release_4.rst). `--record` wrote the committed
`runs/signoff.csv` back unchanged, so every figure that sign-off records
equals that of the first 1.1 build.

Release 1.1 was first declared at ff24a37, by the records of commit f116f97
(runs/release_3.rst, runs/handoff_3.rst). That build passed make signoff,
make handoff and make release with the same layouts, but its hand-off timed
each whole level in the layout tool's timer, which counts an output's budget
from another clock arrival of the reference register than sign-off does, and
its standalone slice SDCs named a register other than sign-off's. Commit
b8372cc moves that session into OpenROAD's timer, which agrees with sign-off
at every output, and has the standalone SDCs name sign-off's register at SS.
Only records, a comment and the tools page changed besides. Release 1.1 was
then declared again at bc18ae9 by commit 883fa8c, after a fresh build of
every level (runs/release_4.rst), so the name 1.1 has stood for two commits.
From now on a release that is rebuilt with any change gets a new number.

The commits after bc18ae9 add the records of this release.

| Figure | Release 1.0 | Release 1.1 | Target |
|---|---|---|---|
| Slice hold buffers | 11,572 | 2,549 | at most 4,000 |
| Slice placed cells | 34,429 | 25,431 | lower |
| Slice cell area | 5,237.2 um2 | 4,471.0 um2 | lower |
| Slice power, workload, typical | 59.0 mW | 58.2 mW | lower |
| Slice setup at SS | +33.5 ps | +33.8 ps | at least +28.5 ps |
| Slice hold at FF | +9.2 ps | +8.9 ps | at least +4.2 ps |
| Top setup at SS, hold at FF | +11.1, +1.6 ps | +8.8, +3.5 ps | no violation |
| Flat, setup at SS, hold at FF, both modes | +18.2, +1.6 ps | +23.9, +3.5 ps | no violation |
| Port checks more than 20 ps worse flat | 0 of 49,536 | 0 of 49,536 | none |
| Scan enable, flat, hold at SS and FF | +56.1, +8.9 ps | +39.4, +8.6 ps | no violation |
| Top hold buffers | 1,224 | 1,673 | not a target |
| Block cells | 289,510 | 217,373 | not a target |

Release 1.0's figures are from runs/make_signoff_1.rst and release 1.1's from
runs/release_4.rst. Hold buffers are the instances named `hold` and a number
in each level's final netlist.

`make top-hold-census` sorts the top's hold buffers by the end that each
pads, through any further buffers, and by what drives it. On the top's
`final.v` of make signoff at bc18ae9 (runs/release_4.rst) it gives:

| Path padded | Hold buffers |
|---|---|
| `in_*` ports to north cluster registers (most of them the ingress registers), before or behind the ingress logic | 981 |
| block `cap_in` ports to the column-end slices' `cap_in` | 280 |
| `scan_en` port to the scan enables of north cluster registers | 161 |
| scan hops between top registers, or from `scan_in` ports | 84 |
| row 0 return registers to `north_rdata` in the north cluster | 68 |
| block `cl_tready` ports to the slices' `cl_tready` | 55 |
| `st_ready`, `rst_n` and return logic into north cluster registers | 32 |
| slice outputs (`cl_tdata`, `cl_tvalid`) to the block's outputs | 12 |

The netlist of release 1.0 was not censused, so the table does not say where
the 449 added buffers went.

Integrators must note one change: the top's registers, from which the block's
port budgets count, are now clocked 594.0 ps after `clk` at SS and 379.0 ps at
FF, 30.3 ps and 17.0 ps later than in release 1.0 (Bagheria-MDF integration
notes, Clock).

### Release 1.2

Release 1.2 shortens the clock trees of both levels, with the RTL, the bench,
the outline, the pins, both modes' slice budgets and the port delays of
release 1.1 (runs/clock_1.rst). The slice builds its tree of SLVT buffers
and swaps the RTL's clock gates for a stronger SLVT gate before the tree.
The top's trunk has SLVT repeaters at most 110 um apart on minimum-width M6
and M7 wires spaced three tracks apart, its row trees, north delay and row
gates use the slice's SLVT cells, and its ECO stage aligns the north cluster
with the slices on extracted wires.

On a fresh clone with an empty `build/`, `make signoff` built and signed off
both levels at commit 0bc2575 (4,340 s, beside `make test`). Commit 6f8846d
adds the sign-off record that it wrote (`runs/signoff.csv`), and on the same
clone at 6f8846d `make handoff` built the views (runs/handoff_5.rst) and
`make release` passed the release bars (3,944 s, record 17 of 17 at each level). Both levels end in SIGNOFF PASS, flat
timing is clean at both corners in both modes, and every check of the
project's own passes (runs/release_5.rst).

| Figure | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|
| Top registers, mean late clock arrival, SS | 594.0 ps | 466.0 ps | at most 450 ps (missed) |
| Top registers, mean late clock arrival, FF | 379.0 ps | 326.7 ps | below 379.0 ps |
| Slice tree, pin to mean of flops, SS / FF | 220.1 / 128.6 ps | 150.8 / 100.1 ps | given |
| Row taps, spread at SS / FF | 6.3 / 5.6 ps | 2.5 / 2.5 ps | within 10 ps |
| Slices' registers from the top's | -3.0 to +6.9 ps | -4.1 to +5.5 ps | within 20 ps |
| Slice setup at SS / hold at FF | +33.8 / +8.9 ps | +32.7 / +8.9 ps | within 5 ps of 1.1 |
| Slice hold buffers | 2,549 | 2,038 | at most 3,000 |
| Slice placed cells, cell area | 25,431, 4,471.0 um2 | 24,843, 4,440.1 um2 | at most 2% above 1.1 |
| Slice power, workload | 58.2 mW | 58.4 mW | at most 2% above 1.1 |
| Top setup at SS / hold at FF | +8.8 / +3.5 ps | +11.3 / +3.5 ps | no violation |
| Top hold buffers | 1,673 | 770 | at most 1,673 |
| Flat, setup at SS / hold at FF, both modes | +23.9 / +3.5 ps | +28.2 / +3.5 ps | no violation |
| Port checks more than 20 ps worse flat | 0 of 49,536 | 0 of 49,536 | none |
| Scan enable, flat, hold at SS / FF | +39.4 / +8.6 ps | +49.9 / +11.4 ps | no violation |
| Clock network power, workload | 17.250 mW | 16.891 mW | given |
| Block cells | 217,373 | 211,945 | not a target |

Release 1.1's figures are from runs/release_4.rst and
runs/clock_tree_1.1.rst, release 1.2's from runs/release_5.rst and
runs/clock_tree_1.2.rst. The hold buffers of both levels by kind of end are
in runs/release_5.rst.

The top's registers are clocked 128.0 ps earlier at SS, but 16.0 ps later than
the 450 ps aimed at, and that target stays open. Both the layout stages and
sign-off extract with the platform's `rcx_patterns.rules`, the layout stages
with the layout tool's `extract_parasitics` and sign-off with OpenROAD's
OpenRCX. The file gives each layer one width, and the two tools read a wider
wire differently: on a trunk of 0.16 um M6 and M7 wires the layout tool read
the 213 um run from the second repeater at 704 ohm and 45.3 fF, and sign-off
at 2,858 ohm and 28.9 fF, as a minimum-width wire. That trunk's 405.9 ps is
the layout tool's figure, sign-off's flat session reads 487.6 ps, and the top
missed hold in sign-off, so it was dropped. An inverting trunk was slower. The
balanced trunk's 738 um is already the straight path from the pin to the
farthest tap, and the time goes to the cells: on the way to a slice flop at SS
the cells take 321.1 ps and the wires 142.6 ps. The attempts, with sign-off's
figure where one was measured, are in runs/clock_1.rst.

Integrators must note that release 1.2 changes the clock arrival that the
neighbouring blocks must meet. The top's registers are now clocked 466.0 ps
after `clk` at SS and 326.7 ps at FF (Bagheria-MDF integration notes,
Clock, which gives the measured early and late arrivals at SS, TT and FF).

### Release 1.3

Release 1.3 places spare cells in the base layers of both levels, as the
base for a later metal-only fix, with the RTL, the bench, the outline, the
pins, both modes' slice budgets and the port delays of release 1.2. Each
level's layout flow places clusters of 16 spare cells after global
placement (stage `5_1_spares`): two clocked flops, twelve gates, a tie cell
that holds every input and a free constant (Bagheria-MDF plan, Spare cells).
`make signoff` checks them on the final layouts (`make check-spares`), and
the hand-off gives a spare table of each level (Bagheria-MDF integration
notes, Using the spare cells).

On a fresh clone with an empty `build/`, a first `make signoff` at e46b2f8
failed the top's hold at FF by 0.9 ps. The spare flops moved the register
that sign-off counts the top's input delays from, and the ECO stage now
repairs the inputs' hold against a margin for it (runs/release_6.rst). On a
new fresh clone, `make signoff` passed every step at 5dd9957 (3,798 s).
Commit 08f112e adds the sign-off record that it wrote, and on the same clone
`make handoff` built the views (61 files, runs/handoff_6.rst) and
`make release` passed the release bars (2,710 s, record 17 of 17 at each
level). `make test` passed at 5dd9957 (1,041 s).

| Figure | Release 1.2 | Release 1.3 | Target |
|---|---|---|---|
| Slice setup at SS / hold at FF | +32.7 / +8.9 ps | +38.5 / +8.6 ps | at least +27.7 / +3.9 ps |
| Slice hold buffers | 2,038 | 2,059 | at most 2,240 |
| Slice placed cells, spares left out | 24,843 | 25,000 (25,576 with spares) | at most 25,340 |
| Slice utilization with / without spares | 54.8% | 55.1% / 54.8% | given |
| Slice power, workload, spares included | 58.4 mW | 58.9 mW | at most 59.6 mW |
| Top setup at SS / hold at FF | +11.3 / +3.5 ps | +7.0 / +3.2 ps | at least +6.3 / +3.0 ps |
| Top hold buffers | 770 | 807 | at most 850 |
| Top registers, mean late clock arrival, SS | 466.0 ps | 487.6 ps | at most 471.0 ps (missed) |
| Top registers, mean late clock arrival, FF | 326.7 ps | 343.2 ps | at most 331.7 ps (missed) |
| Row taps, spread at SS / FF | 2.5 / 2.5 ps | 7.2 / 6.5 ps | within 10 ps |
| Slices' registers from the top's | -4.1 to +5.5 ps | -13.7 to +2.4 ps | within 20 ps |
| Flat, setup at SS / hold at FF, both modes | +28.2 / +3.5 ps | +24.1 / +3.8 ps | no violation |
| Port checks more than 20 ps worse flat | 0 of 49,536 | 0 of 49,536 | none |
| Scan enable, flat, hold at SS / FF | +49.9 / +11.4 ps | +33.4 / +0.03 ps | no violation |
| Static drop, slice / top / both | 0.61 / 1.66 / 2.28% | 0.54 / 1.68 / 2.22% | 1% / 2% / 3% |
| SLVT share of the block's cells | 16.7% | 15.6% | at most 35% |
| Spare share, slice / top | none | 1.49% / 1.54% | 1% to 2% |
| Farthest register from a whole cluster, slice / top | none | 18.4 / 35.5 um | at most 30 / 50 um |
| Clock network power, workload | 16.891 mW | 20.284 mW | given |
| Block cells | 211,945 | 218,404 with spares | not a target |

Release 1.2's figures are from runs/release_5.rst and
runs/clock_tree_1.2.rst, release 1.3's from runs/release_6.rst and
runs/clock_tree_1.3.rst. The top's hold buffers by kind of end are in
runs/release_6.rst.

Two targets are missed. The spare flops hang on the clock tree, so that an
ECO that uses one needs no clock wire, and the slice's tree builder built a
deeper tree around them (354 buffers against 297), while the top's row trees
carry 2 to 8 spare flops each. The top's registers, which follow the slices'
registers, are clocked 21.6 ps later at SS and 16.5 ps later at FF than in
release 1.2. A layout trial with the spare flops' clocks tied gave the
slice's tree builder 295 buffers, as release 1.2; its clock arrival was not
measured in sign-off.
Integrators must note that the clock arrival that the neighbouring blocks
must meet moves with it (Bagheria-MDF integration notes, Clock).

### Release 1.4

Release 1.4 fixes the causes of release 1.3's late clock and makes the
spare cells ready for a metal-only ECO, with the RTL, the bench, the
outline, the pins, the constraints, both modes' slice budgets, the port
delays and the spare clusters' targets of release 1.3 (Bagheria-MDF plan,
sections Clocking, Top timing ECO and Spare cells):

- The trunk's rule keeps other routes four tracks away. In 1.3 the spine's
  repair-buffer routes ran on the next track and slowed each hop; the row
  taps now come 15.5 to 23.1 ps earlier at SS (runs/trunk_1.rst,
  runs/trunk_2.rst).
- The return run to the north cluster takes longer hops, so that the north
  cluster's clock carries wire and scales from SS to FF as the slices' flops
  do, and the ECO aligns it on sign-off's extraction, which the layout flow
  now runs for itself (`flow/extract.tcl`).
- The top's ECO repairs hold against the register that sign-off picks at
  each corner, with `scan_en` like every other input, in place of 1.3's
  fixed margins, and the clock stage leaves the inputs' hold to it
  (runs/eco_1.rst).
- The spare flops are scan flops with `D`, `SI` and `SE` on the cluster's
  tie, and stay on the clock tree, decided on three layouts timed by
  sign-off (runs/spares_3.rst). Release 1.3 put its deeper slice tree down
  to the spare flops, and the trials did not repeat it. The spare check
  reads lists of used spares under `eco/` and judges every planted copy of
  both levels as expected (runs/spares_2.rst, runs/spares_4.rst).
- The flat check fails a scan enable slack under +3.0 ps (runs/flat_4.rst).
- The hand-off has a standalone SDC of each mode at each corner, and the
  integration notes take their figures from the hand-off (Bagheria-MDF
  integration notes, Hand-off figures).

On fresh clones with an empty `build/`, `make signoff` at 1db77eb failed
its flat step, because the flat scan enable check counted the spare flops'
tied enables as unreached, and the scan shift check would have counted them
too (fixed in fb20585 and c1ad8ae); a run at 0b308fa was stopped for the
same fault. At c1ad8ae it passed
every step, but the top had 1,015 hold buffers. At 6a71d05, on a new fresh
clone, `make signoff` passed every step (2,911 s). Commit 25f61d4 adds its
sign-off record and b9a89fe the pending rows; on the same clone at b9a89fe,
`make handoff` built the views (69 files, 207 s) and `make release` passed
the release bars (3,168 s, slice 29 and top 30 checks, record 17 of 17 at
each level), with the four pending rows in place.
`make test` passed at b9a89fe (597 s) and at 1db77eb and c1ad8ae.

| Figure | Release 1.3 | Release 1.4 | Target |
|---|---|---|---|
| Slice setup at SS / hold at FF | +38.5 / +8.6 ps | +28.4 / +9.1 ps | at least +27.7 / +3.9 ps |
| Slice hold buffers | 2,059 | 2,252 | at most 2,240 (missed) |
| Slice placed cells, spares left out | 25,000 | 25,100 | at most 25,340 |
| Slice utilization with / without spares | 55.1% / 54.8% | 55.0% / 54.8% | given |
| Slice power, workload, spares included | 58.9 mW | 58.5 mW | at most 59.6 mW |
| Top setup at SS / hold at FF | +7.0 / +3.2 ps | +11.9 / +5.1 ps | at least +6.3 / +3.0 ps |
| Top hold buffers | 807 | 766 | at most 800 |
| Trunk's `clock_middle`, late at SS | 187.2 ps | 171.7 ps | within 1.0 ps of 1.2's 179.5 ps, or explained |
| Top registers, mean late clock arrival, SS / FF | 487.6 / 343.2 ps | 459.4 / 320.2 ps | at most 471.0 / 331.7 ps |
| Top registers from the slices' flops, SS / FF | +9.0 / +1.6 ps | +3.2 / -2.1 ps | within 3.0 ps (missed at SS) |
| Row taps, spread at SS / FF | 7.2 / 6.5 ps | 0.7 / 0.2 ps | within 10 ps |
| Slices' registers from the top's | -13.7 to +2.4 ps | -4.0 to +2.8 ps | within 20 ps |
| Flat, setup at SS / hold at FF, both modes | +24.1 / +3.8 ps | +26.6 / +4.3 ps | no violation |
| Port checks more than 20 ps worse flat | 0 of 49,536 | 0 of 49,536 | none |
| Scan enable, flat, hold at SS / FF | +33.4 / +0.03 ps | +46.4 / +5.1 ps | at least +3.0 ps |
| Scan enable, flat, setup at SS / FF | not read | +2,672.6 / +4,242.7 ps | at least +3.0 ps |
| Static drop, slice / top / both | 0.54 / 1.68 / 2.22% | 0.64 / 1.67 / 2.31% | 1% / 2% / 3% |
| SLVT share of the block's cells | 15.6% | 12.4% | at most 35% |
| Spare share, slice / top | 1.49% / 1.54% | 1.47% / 1.50% | 1% to 2% |
| Farthest register from a whole cluster, slice / top | 18.4 / 35.5 um | 21.0 / 37.9 um | at most 30 / 50 um |
| Clock network power, workload (1.2: 16.891 mW) | 20.284 mW | 16.855 mW | given |
| Block cells | 218,404 | 218,346 | not a target |

Release 1.3's figures are from runs/release_6.rst and
runs/clock_tree_1.3.rst, release 1.4's from runs/release_7.rst and
runs/clock_tree_1.4.rst. The trunk's middle now runs 7.8 ps ahead of
release 1.2's. The clock report's lines behind the top registers' means of
both releases are quoted in runs/trunk_2.rst.

Three targets of this release are missed and stand in `signoff/pending`
(section What is open). The top's registers lie 3.2 ps after the slices'
flops at SS: the rows' registers, under clock gates and short trees of
cells, come early at FF and late at SS against the slices' wire-heavier
paths, and the north delay moves the north cluster in steps of 1 to 3 ps at
both corners together (runs/trunk_2.rst). The slice has 2,252 hold buffers,
12 over: its tree came out with 289 buffers in place of 1.3's 360 and its
hold repairs padded more ends, which was not traced further. Release 1.2's
450 ps target stays missed at 459.4 ps.

## Size

The plan sized the block at about 222,000 cells: 26,000 for each slice and
14,000 for the top. Synthesized at the frozen RTL (prefetch depth 8, the top
of its range), a slice has 19,105 standard cells and the top 6,747, so the
block has 159,587, 72% of the estimate (runs/synthesis.rst). After layout,
in release 1.4, the slice has 25,628 placed cells and the top 13,322, so the
block has 218,346. Of these, 528 in each slice and 240 in the top are spare
cells, and without them the block has 213,882 (release 1.3: 25,576, 13,796
and 218,404 with spares). Placed cells are sign-off's count of standard
cells, without fillers, taps, SRAMs and slices. Hold buffers are 8.8% of the
slice's cells and 5.7% of the top's (runs/release_7.rst).

## What is open

Four targets stay missed and stand as the project's own rows in
`signoff/pending`, with their figures. Sign-off reads no row whose key has
no colon, so they neither fail a check nor block the release bars, and
`make release` ran with them in place (runs/release_7.rst):

- `top_clock_arrival_450_ps`: release 1.2 aimed the top's registers' mean
  late clock arrival at SS at 450 ps or less. Release 1.4 reads 459.4 ps.
  The trunk now runs 7.8 ps faster to its middle than in release 1.2, and
  the cells still take most of the delay to a slice flop (runs/clock_1.rst,
  runs/trunk_2.rst). Inverting repeaters at short hops, strapped
  minimum-width strands and a slice tree whose ungated branches are not
  padded were not tried.
- `top_slice_alignment_3_ps`: release 1.4 aimed the top's registers within
  3.0 ps of the slices' flops at SS and FF, and reads +3.2 ps at SS and
  -2.1 ps at FF. The rows scale between corners unlike the slices
  (runs/trunk_2.rst).
- `slice_hold_buffers_2240`: release 1.4 aimed the slice at 2,240 hold
  buffers at most, and its layout has 2,252.
- `slice_budgets_revised_once`: the slice port budgets were to be revised
  exactly once, and both modes were revised twice (Bagheria-MDF plan, Slice
  port budget revisions). In the functional mode a draft that gave the
  client ports 580 ps (commit 0acffd5) was timed in the slice and then
  replaced by version 2 (commit d53492a), because 580 ps no longer closed
  once the other ports were revised. In the shift mode the first revision
  left out the top's wires on ports that cross to a block pin.

These points stand too, each with its reason in the run records:

- Of the eight mutants that survived the earlier sign-offs, the bench now
  catches three, and the two stuck values of `cancel & pending_log` in the
  cursor are proved equivalent (`make survivor-proofs`). Three counter bits
  (the slice's `delivered_word[19]` and `position[27]`, the top's
  `delivered_word[30]`) need 2^19 or more deliveries: the wrap bench kills each
  of them (`make survivor-wrap`), but the sign-off does not run it, so they
  remain survivors in its count, under its bars.
- The DRC of both levels is sampled, as above, and neither GDS holds the SRAMs'
  layout.
- The spare flops' clocking was decided on one layout of each scheme
  (runs/spares_3.rst). The differences in tree buffers and arrival between
  the schemes were of the size that one layout to the next gives.
- The top's ECO picks sign-off's reference registers on its own reading of
  the routed top before its last routing, and the picks can move by the last
  routing's changes. The gap between the ECO's timer and sign-off's is
  tabled at each `make signoff` (`make eco-gap`), and was measured on one
  layout (runs/eco_1.rst).
- Sign-off's port reference register at SS lies 3.9 ps from its pick at FF
  by mean latency in the top (6.3 ps on the layout of c1ad8ae), so each
  corner has its own standalone SDC (Bagheria-MDF integration notes,
  Liberty views).
- The layout tool's timer counts an output's budget from the reference
  register's early clock arrival for setup and its late one for hold, where
  sign-off takes the late arrival for maximum and the early one for minimum
  delays. It reads the slice's outputs 24.5 to 35.1 ps worse than sign-off at
  SS and 12.5 to 18.2 ps worse at FF (runs/handoff_3.rst). The sessions that
  compare ports with sign-off run in OpenROAD's timer, which agrees with it
  (runs/handoff_4.rst). The layout stages still repair against the tool's
  own reading, so some of the slice's hold buffers on ports pad outputs that
  sign-off reads as met; they were not counted.
- The slice's global route ends with 1 track over the adjusted capacity on
  1 gcell edge, and the top's with 1 on 1; detailed routing ends clean in
  both (make signoff at 6a71d05, the global router's last report in the
  slice's `8_route.log` and the top's `10_route.log`).
- The Liberty views' margins hold for the driving cell and load of each
  level's SDC, and there are no shift-mode views, so scan shift must be timed
  flat (Bagheria-MDF integration notes, Hand-off views).
- After a metal-only ECO the spare check takes the used cells from the lists
  under `eco/`, which the ECO must keep up by hand; no tool writes them from
  the changed netlist.

## Using the repository

You build and check everything with make. The test command, which CI runs on
every landing, is:

    make ci

It checks the project's copy of the locked limits, places the slice and holds
it to its floorplan and scan targets, proves the placed netlist equal to the
RTL, runs the early sign-off checks of both levels, runs the bench, coverage
and mutants of both levels through the sign-off command, and runs the
project's own tests that need no layout. The steps run side by side, four at
a time (`CI_JOBS`), each with its log in `build/ci/`, and `build/ci/steps.tsv`
gives each step's start, wall time, processor time and verdict
(runs/ci_1.rst).

| Target | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, both whole sign-offs with `--record`, flat timing and every check of the project's own; from a clean checkout, 98 minutes on a shared machine (runs/make_signoff_1.rst), 55 min 24 s alone on 15 cores (runs/make_signoff_2.rst), 91 and 71 minutes alone for release 1.1 (runs/release_3.rst, runs/release_4.rst), 72 minutes beside `make test` for release 1.2 (runs/release_5.rst), and 63 minutes beside `make test` for release 1.3 (runs/release_6.rst), 49 minutes for release 1.4 (runs/release_7.rst) |
| `make release` | `make signoff` again under the release bars, after `make signoff`; 75 minutes (runs/release_1.rst), 80 and 84 minutes for release 1.1's first build (runs/release_3.rst), 63 minutes at its release commit (runs/release_4.rst), 66 minutes for release 1.2 beside the landing checks (runs/release_5.rst), 45 minutes for release 1.3 (runs/release_6.rst) |
| `make handoff` | the views for chip integration in `build/handoff/`, checked against sign-off; about 4 minutes |
| `make handoff-check-liberty`, `make handoff-bad-inputs` | after `make handoff`: a Liberty view with 3 ps of planted optimism, a whole-level session in the layout tool's timer, an SDC with another reference register and an SDC whose register is clocked 3 ps later at TT, each of which the hand-off checks must reject |
| `make handoff-bad-sdc` | the last of those alone, from the slice's functional SDC and sign-off's TT record |
| `make test` | the bench, the wrap bench, the runs from a random start and the survivor runs |
| `make bench` | every bench run in the simulator |
| `make slice`, `make top` | each level to GDS |
| `make slice-check`, `make slice-check-routed` | the slice's floorplan and scan targets on the placed layout, and the routed layout's chains against the placed ones; `make slice-check-bad-inputs` shows the second rejecting bad layouts |
| `make flat-timing` | flat timing of both levels from the sign-off outputs, failing where the scan enable's setup or hold slack at SS or FF is under +3.0 ps |
| `make flat-bad-inputs` | planted faults in a copy of the last flat run's tables, which the flat checks must reject |
| `make flat-scan-enable-bad-inputs` | release 1.3's scan enable tables and six planted copies against the floor, with no flat run (runs/flat_4.rst) |
| `make clock-report` | the clock arrival, stages, wires and power of both levels' trees at SS, TT and FF, from the sign-off outputs, in `build/clock/clock_tree.rst`; make signoff runs it |
| `make check-spares`, `make spares-bad-inputs`, `make spare-tables`, `make spare-pictures` | after the layouts: each level's spare cells against its spare list, used list and spare clocking setting, bad and good copies of each level that the check must reject or pass, the free spares with each flop's clock arrival at SS and FF, and the clusters drawn over each floorplan (runs/spares_1.rst, runs/spares_2.rst) |
| `make top-hold-census`, `make delay-cells` | the top's hold buffers by the path that each pads, and the slice's delay cells' loads and slews against their tables, in `build/checks/` |

Results go to `build/`, which you can point at a cache folder with a link.
Each step runs again only when the content of its inputs changes.

Every tool run takes a fixed number of threads (`THREADS`, `TOP_THREADS`,
`FLAT_THREADS`, `CLOCK_THREADS`, `CHECK_THREADS`, `SIM_THREADS` and
`SIGNOFF_JOBS`), so a run gives the same result on any machine. No run is
tied to CPU numbers unless you give `CPUS` (for example `CPUS=8-12`), which
keeps every tool run on those CPUs.

## Tools

The project needs the sign-off command `signoff`, installed on the build
machine, which judges each level against its limits in `signoff/`. It also
needs the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Everything that names those tools stays in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each run that decided something
