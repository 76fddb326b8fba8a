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

<img src="runs/top_route_4.png" alt="Routed top level" width="160">

Both levels are signed off: the slice's and the top's whole sign-off runs end
in SIGNOFF PASS (runs/slice_signoff_3.rst, runs/top_signoff_2.rst). The flat
timing across both levels has positive slack at both corners, and no slice
port path is more than 20 ps worse flat than in the slice's own sign-off
(runs/flat_2.rst). The table gives the specification's targets against what
has been measured, and the run that each figure comes from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/slice_signoff_3.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/top_signoff_2.rst |
| Slice setup at SS, 888 ps, 5% OCV | no violation | +33.5 ps | runs/slice_signoff_3.rst |
| Slice hold at SS and FF | no violation | +19.3 ps and +9.2 ps | runs/slice_signoff_3.rst |
| Top setup at SS, hold at FF | no violation | +11.1 ps and +1.3 ps | runs/top_signoff_2.rst |
| Tick to first beat at a caught-up client | at most 14 cycles | 10 cycles | bench run `test=latency` |
| Cursor rate under full write load | one entry every 2 cycles | 2.0 cycles an entry | bench run `test=workload` |
| Rate at prefetch depth 2 | one entry every 3 cycles | 3.000 | `make depth-runs` |
| Slice utilization at RTL freeze | 53% | 53.2% placed, 58.1% routed | runs/slice_place_2.rst, runs/slice_signoff_3.rst |
| Slice outline | about 1:1.6 | 121.7 x 194.4 um core, 1:1.597 | runs/slice_place_2.rst |
| Channels between slices | at most 12 um | 9.98 to 10.03 um | runs/top_place_1.rst |
| SLVT share of cells | at most 35% | 9.4% of the whole block | `make check-shares` |
| Slice cells | about 26,000 | 19,105 at synthesis (depth 8), 34,429 routed | runs/synthesis.rst, runs/slice_signoff_3.rst |
| Static IR drop, slice share | at most 1% | 0.63% (abstract SRAM model) | runs/slice_signoff_3.rst |
| Static IR drop, top share | at most 2% | 1.68% | runs/top_signoff_2.rst |
| Static IR drop, both levels | at most 3% | 2.32% | `make check-ir-share` |
| Row clock taps | within 10 ps at SS and FF | 2.1 ps and 2.5 ps | runs/top_route_4.rst |
| Flat timing, slice port slack | no violation at SS and FF | +33.5 ps setup, +18.2 ps hold | runs/flat_2.rst |
| Flat timing, whole design | no violation at SS and FF | +16.3 ps setup, +3.4 ps hold | runs/flat_2.rst |
| Flat timing correlation | 20 ps at all eight instances | 0 of 49,536 port checks over | runs/flat_2.rst |

The SRAMs are timed and powered by the macro's typical view, and the DRC of
the top ran on the 516 of its 2,580 windows that the sign-off command drew;
the run records say what else each check left out.

## RTL freeze

The RTL is frozen at commit 404fe90, which set the prefetch depth to 8. A later
RTL change needs a reason from a report, a review or a failing test; none has
been made. At the freeze the slice outline for 53% utilization is a core of
121.716 x 194.4 um (runs/slice_place_2.rst), and the slice port budgets were
version 1 of the constraint set. They were revised once, from the first flat
run (runs/flat_1.rst), to version 2, and the slice was closed again on it
(runs/slice_budgets_2.rst). Both versions, with the reason for each value and
each change, are in the plan (doc/plan.rst, RTL freeze) and in the comments
of `constraints/mdf_slice.func.sdc` and `constraints/mdf_slice.shift.sdc`.

## Using the repository

You build and check everything with make. The test command, which CI runs on
every landing, is:

    make ci

It checks the project's copy of the locked limits, places the slice through
detailed placement and holds it to its floorplan and scan targets, proves the
placed netlist equal to the RTL, runs the early sign-off checks of both
levels, and runs the bench of both levels through the sign-off command.

| Target | What it does |
|---|---|
| `make bench` | every bench run in the simulator |
| `make depth-runs` | the slice's rate at prefetch depths 2, 3 and 4 |
| `make model` | the protocol models (outside CI) |
| `make slice-synth`, `make top-synth` | synthesis of each level |
| `make slice-place`, `make top-place` | layout through detailed placement |
| `make slice-check`, `make top-check` | the floorplan and scan targets |
| `make slice-final slice-views` | the slice routed to GDS, with its LEF and Liberty views |
| `make top-final` | the top routed to GDS, with its timing ECO stage |
| `make flat-timing` | flat timing of both levels from the sign-off outputs |
| `make scan-sim-slice scan-sim-top`, `make fourstate` | scan shift and four-state reset simulations |
| `make check-shares`, `make check-ir-share` | SLVT share, utilization and the IR split |

Results go to `build/`, which you can point at a cache folder with a link.

## Tools

The project needs the sign-off command `signoff`, installed on the build
machine, which judges each level against its limits in `signoff/`. It also
needs the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Everything that names those tools stays in `tools/`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each run that decided something

## Open items

Every check that is not met stands in `signoff/pending` with its figure and
reason; the file is empty at present. Mutants that survive the bench, all
under the bars, are listed in the sign-off records of both levels.
