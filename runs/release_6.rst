Release 1.3
===========

Release 1.3 places spare cells in the base layers of both levels for a later
metal-only fix (Bagheria-MDF plan, section Spare cells), with the RTL, bench,
outline, pins, budgets and port delays of release 1.2. Each ``make signoff``
ran on a fresh clone with an empty ``build/``, and the later runs on the
clone of 5dd9957 at 08f112e, which adds only the ``runs/signoff.csv`` that
make signoff wrote.

==============================  =======  =======  =====================================
Run                             Commit   Seconds  Result
==============================  =======  =======  =====================================
``make signoff``                e46b2f8  stopped  top sign-off FAIL, hold -0.9 ps at FF
``make signoff``                5dd9957  3,798    every step PASS
``make handoff``                08f112e  196      PASS, manifest of 61 files
``make release``                08f112e  2,710    every step PASS, record 17 of 17
``make handoff-bad-inputs``     08f112e  163      every bad input rejected
``make handoff-check-liberty``  08f112e  5        the planted optimism rejected
==============================  =======  =======  =====================================

The bad-input targets ran after make release, since a sign-off run empties
its output folder, and ``make handoff`` passed again after them. ``make test``
passed on clean clones of e46b2f8 (4,460 s) and 5dd9957 (1,041 s). The
pictures of both levels and their spares are ``release_6_top.png``,
``release_6_slice.png`` and ``release_6_spares_top.png`` and
``release_6_spares_slice.png`` beside this record.

Top hold at FF
--------------

The first make signoff passed the slice and failed the top::

   FAIL  slack        34 of 36 items passed, 1021 s
           fail hold/func/FF: -0.000903 ns (at least 0), scan_in[9] to u_status.st_data[7]$_DFFE_PP_/SI;
           4 of 7758 endpoints miss, by 0.001998 ns in all

Sign-off counts the top's input delays from the register clocked nearest the
mean of the top's registers. The 32 spare flops on the tree moved it at FF to
``u_broadcast.u_row_1.bc_data[1]``, 299.8 ps after ``clk`` (release 1.2:
``u_broadcast.stage_tick_data[4]``), and sign-off read the inputs into the
north cluster 6 to 8 ps worse than the ECO stage's own timer, which left 5 ps.

Commit 5dd9957 holds those inputs 8 ps early and the inputs into the slices
1.5 ps early in the ECO's hold repair and buffer swaps. Each trial ran
``signoff run --only parasitics,slack`` in its own output folder on the top
rebuilt from the same placement. The slice and the top up to the ECO stage
are the same in both make signoff runs.

==========================================  ==========  ===========  ============
Inputs early (top registers / slices)       Hold at FF  Setup at SS  Hold buffers
==========================================  ==========  ===========  ============
none (e46b2f8, whole sign-off)              -0.9 ps     +7.0 ps      771
5 ps, every input, in the hold repair only  +2.3 ps     +7.0 ps      777
8 ps / none, through the swaps              +3.0 ps     +7.0 ps      807
8 ps / 1.5 ps, through the swaps (5dd9957)  +3.2 ps     +7.0 ps      807
==========================================  ==========  ===========  ============

Results
-------

``make signoff`` at 5dd9957 and ``make release`` at 08f112e::

   SIGNOFF PASS mdf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: PASS 0 path groups with negative slack, 49536 port checks (...), 0 more than 20 ps worse than the slice's own
   SIGNOFF PASS mdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s        (each level)

=========================================  ==============================  ===============================  ==================  ===
Figure                                     Release 1.2                     Release 1.3                      Target              Met
=========================================  ==============================  ===============================  ==================  ===
Slice setup at SS / hold at FF             +32.7 / +8.9 ps                 +38.5 / +8.6 ps                  +27.7 / +3.9 ps     yes
Slice hold buffers                         2,038                           2,059                            at most 2,240       yes
Slice placed cells, spares left out / in   24,843                          25,000 / 25,576                  at most 25,340      yes
Slice utilization with / without spares    54.8%                           55.1% / 54.8%                    given
Slice power, workload, TT, with spares     58.4 mW                         58.9 mW                          at most 59.6 mW     yes
Top setup at SS / hold at FF               +11.3 / +3.5 ps                 +7.0 / +3.2 ps                   +6.3 / +3.0 ps      yes
Top hold buffers                           770                             807                              at most 850         yes
Top placed cells with / without spares     13,201                          13,796 / 13,540                  given
Top registers, mean late arrival, SS / FF  466.0 / 326.7 ps                487.6 / 343.2 ps                 471.0 / 331.7 ps    no
Row taps, spread at SS / FF                2.5 / 2.5 ps                    7.2 / 6.5 ps                     within 10 ps        yes
Slices' registers from the top's, SS / FF  -4.1 to -0.9 / +2.2 to +5.5 ps  -13.7 to -4.6 / -5.8 to +2.4 ps  within 20 ps        yes
Flat setup at SS / hold at FF, both modes  +28.2 / +3.5 ps                 +24.1 / +3.8 ps                  no violation        yes
Scan enable, flat, hold at SS / FF         +49.9 / +11.4 ps                +33.4 / +0.03 ps                 no violation        yes
Static drop, slice / top / both            0.61 / 1.66 / 2.28%             0.54 / 1.68 / 2.22%              1 / 2 / 3%          yes
SLVT share, slice / top / block            16.9 / 13.6 / 16.7%             15.7 / 14.4 / 15.6%              at most 35%         yes
Spare clusters, slice / top                none                            36 / 16 (576 / 256 cells)        given
Spare area, slice / top                    none                            67.18 / 29.86 um2                given
Spare share of the cell area, slice / top  none                            1.49 / 1.54%                     1% to 2%            yes
Farthest register from a whole cluster     none                            18.4 / 35.5 um                   at most 30 / 50 um  yes
Block cells with spares                    211,945                         218,404                          not a target
Clock network power, workload, TT          16.891 mW                       20.284 mW                        given
Slice tree, pin to mean of flops, SS / FF  150.8 / 100.1 ps                155.1 / 102.1 ps                 given
=========================================  ==============================  ===============================  ==================  ===

Release 1.2's figures are from runs/release_5.rst and runs/clock_tree_1.2.rst.
The spare and SLVT rows are from ``make check-spares`` and ``make
check-shares`` in make signoff. Hold buffers are 8.1% of
the slice's placed cells and 5.8% of the top's. The top's worst setup is on
``cl_tready[15]`` into ``u_slice_3`` and its worst hold on ``cap_in[20]``
into ``u_slice_0``. The top draws 479.1 mW at TT. The spares draw 0.101 mW a
slice and 0.044 mW in the top, nearly all in the flops' clock pins, with
0.6 uW of leakage a slice.

The clock arrival misses its bound. The spare flops hang on the clock tree,
so that an ECO needs no clock wire, and the slice's tree builder built 354
buffers against 297, 88 of them ahead of the clock gates against 52, and its
clock power rose from 1.885 to 2.298 mW. The top's row trees carry 2 to 8
spare flops each, and its registers followed the slices' 21.6 ps later at
SS. With the spare flops' clocks tied to the cluster's TIELO, a layout gave
the tree builder 295 buffers and 56 ahead of the gates.

``make top-hold-census`` on the top's sign-off netlist: by start, 358 pad
the ``in_*`` inputs, 166 ``cap_in``, 49 ``scan_en`` and 11 ``scan_in``.

===========================================  ===========  ===========
Top hold buffers by end padded               Release 1.2  Release 1.3
===========================================  ===========  ===========
Logic into north cluster registers' D        366          364
North cluster registers' D                   52           146
Slice ``cap_in``                             206          166
North cluster registers' other pins (SE)     57           49
North cluster registers' scan inputs         27           39
Slice ``cl_tready``                          41           32
Row registers' scan inputs and D             19           11
Block outputs (``cl_tdata``, ``cl_tvalid``)  0            0
Slice ``scan_in``                            2            0
All                                          770          807
===========================================  ===========  ===========

Sign-off took 919 s (slice) and 2,049 s (top) in make signoff, 681 s and
1,731 s in make release, and the flat run 208 s and 173 s. In make release
synthesis and layout ran nothing. The landing checks passed on clean clones
of 4540d78 (529 s beside make release, runs/ci_1.rst) and 5715cff (427 s
alone). The commits after 4540d78 change records and documents only.

What failed or was not checked
------------------------------

The scan enable pass read +0.03 ps of hold at FF, at
``u_status.memory[7][4]$_DFFE_PP_/SE``, where the ECO stage left 11.1 ps in
its own timer, because it does not hold ``scan_en`` early against sign-off's
new register. The pass now fails under +3.0 ps, which these layouts miss
(runs/flat_4.rst). DRC ran on the sign-off command's windows. No shift-mode
Liberty views were written, the tied-clock trial was a layout only with its
arrival not measured, and ``make hold-census`` was not run on the slice.
