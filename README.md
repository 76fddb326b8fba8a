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

<img src="runs/top_route_3.png" alt="Routed top level" width="160">

The slice `mdf_slice` is signed off: its whole sign-off run ends in SIGNOFF
PASS (runs/slice_signoff_2.rst). The block as a whole is **not signed off**:
the top level and the flat timing across both levels are still open. The
table gives the specification's targets against what has been measured so far,
and the run that each figure comes from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/slice_signoff_2.rst |
| Top sign-off | SIGNOFF PASS | not passed: slack misses by 23.4 ps setup and 6.4 ps hold | runs/top_signoff_1.rst |
| Slice setup at SS, 888 ps, 5% OCV | no violation | +39.4 ps | runs/slice_signoff_2.rst |
| Slice hold at SS and FF | no violation | +29.1 ps and +11.5 ps | runs/slice_signoff_2.rst |
| Tick to first beat at a caught-up client | at most 14 cycles | 10 cycles | bench run `test=latency` |
| Cursor rate under full write load | one entry every 2 cycles | 2.0 cycles an entry | bench run `test=workload` |
| Rate at prefetch depth 2 | one entry every 3 cycles | 3.000 | `make depth-runs` |
| Slice utilization at RTL freeze | 53% | 53.2% placed, 58.4% routed | runs/slice_place_2.rst, runs/slice_signoff_2.rst |
| Slice outline | about 1:1.6 | 121.7 x 194.4 um core, 1:1.597 | runs/slice_place_2.rst |
| Channels between slices | at most 12 um | 9.98 to 10.03 um | runs/top_place_1.rst |
| SLVT share of cells | at most 35% | 10.0% of the whole block | `make check-shares` |
| Slice cells | about 26,000 | 19,159 at synthesis (depth 8), 35,246 routed | runs/synthesis.rst, runs/slice_signoff_2.rst |
| Static IR drop, slice share | at most 1% | 0.55% (estimate, abstract SRAM model) | runs/slice_signoff_2.rst |
| Static IR drop, top share | at most 2% | 1.69% (VSS), 1.21% (VDD), estimate | runs/top_signoff_1.rst |
| Row clock taps | within 10 ps at SS and FF | 7.1 ps and 6.3 ps | runs/top_route_3.rst |
| Flat timing, slice port slack | no violation at SS and FF | +6.6 ps setup, +17.0 ps hold | runs/flat_1.rst |
| Flat timing correlation | 20 ps at all eight instances | 9,766 of 49,536 port checks over | runs/flat_1.rst |

## RTL freeze

The RTL is frozen at commit 404fe90, which set the prefetch depth to 8. A later
RTL change needs a reason from a report, a review or a failing test. At the
freeze the slice outline for 53% utilization is a core of 121.716 x 194.4 um
(runs/slice_place_2.rst), and the slice port budgets are version 1 of the
constraint set, given with their reasons in the plan (doc/plan.rst, RTL
freeze). Version 2, derived from the first flat run, is in runs/flat_1.rst and
is not applied yet.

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
reason.
