Slice sign-off on version 2 of the budgets
==========================================

The sign-off command ran every check of ``signoff/mdf_slice.toml`` on the
slice of runs/slice_route_3.rst and wrote its figures to ``runs/signoff.csv``
with ``--record``. It ran twice: first with the shift-mode budgets of the
first draft of version 2 (20 minutes on 14 cores), then, after the second
flat run (runs/flat_2.rst), with the shift-mode budgets derived as the plan
now gives them (16 minutes on 15 cores). The layout, the views and every
figure below but the shift-mode slack are the same in both; the figures are
those of the second run.

Verdict::

   SIGNOFF PASS mdf_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Figures
-------

======================================  =====================  =====================
Figure                                  runs/slice_signoff_2   This run
======================================  =====================  =====================
Port budgets                            version 1              version 2
Setup slack, func, SS / TT / FF         +39.4 / +122.0 /       +33.5 / +112.3 /
                                        +162.6 ps              +149.2 ps
Hold slack, func, SS / TT / FF          +29.1 / +17.9 /        +19.3 / +13.5 /
                                        +11.5 ps               +9.2 ps
Setup slack, shift, SS                  +5,671 ps              +5,559 ps
Clock latency at SS                     219.1 ps               226.8 ps
Clock skew                              18.2 ps                19.6 ps
Port skew                               12.0 ps                13.9 ps
Clock slew                              40.3 ps                36.8 ps (limit 60)
Power on the workload                   59.3 mW                59.0 mW, 49.2 mW of
                                                               it in the SRAMs
Static drop                             0.55%                  0.63% (4.4 mV),
                                                               limit 1%
Utilization after routing               58.4%                  58.1%
Placed cells                            35,246                 34,429
DRC                                     0                      0 violations,
                                                               24,686 stock markers
Mutants (all, control)                  90%, 80%               96.7%, 80%
Coverage (lines, branches)              100%, 100%             100%, 100%
======================================  =====================  =====================

The SRAM power and the paths through the SRAMs rest on the macro's typical
view and the 5 mW a macro of the specification, so they are estimates.

Open
----

Five mutants survive, all under the bars, and none has a bench check yet:

- the two stuck values of ``cancel & pending_log`` in ``mdf_cursor.sv:178``.
  Read against the cursor's RTL, this restore of ``position`` looks
  redundant: a cancel comes from ``enable_clear`` or from ``behind``, and
  ``want_log`` stays low until ``enable_set`` or ``pass_start`` loads
  ``position`` from ``head`` again. If that reading holds, no bench can kill
  them. No proof was run.
- ``~granted[cursor]`` stuck at 0 in ``mdf_arbiter.sv:192``, where the next
  snapshot entry is chosen; not analysed.
- bit 19 of ``delivered_word`` in ``mdf_registers.sv:165`` and bit 27 of
  ``position`` in ``mdf_cursor.sv:175``: counter bits that a short run does
  not reach (2^19 words, 2^27 entries).
