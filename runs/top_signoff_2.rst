Top sign-off pass
=================

The sign-off command ran every check of ``signoff/mdf_top.toml`` on the routed
top of runs/top_route_4.rst, built on the views and GDS of the slice of
runs/slice_route_3.rst, and wrote its figures to ``runs/signoff.csv`` with
``--record``. The slices are taken from their views and their GDS, and each
slice counts with its own sign-off run. It ran twice, each time whole:

- on the top of commit f70626c, whose ECO stage swapped the buffers on the
  late ``cl_tready`` paths only: SIGNOFF PASS, setup +11.1 ps, hold +4.1 ps,
  47 minutes on 15 cores;
- on the top of commit 87732e6, whose ECO stage also gives the column-end
  capture and scan inputs fast buffers, for the flat correlation
  (runs/flat_2.rst): SIGNOFF PASS, setup +11.1 ps, hold +1.3 ps, 51 minutes.

The figures below are those of the second run, which is the top handed over.

Verdict::

   SIGNOFF PASS mdf_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Before and after
----------------

=====================================  ==========================  ==========================
Check                                  First run                   This run
                                       (runs/top_signoff_1.rst)
=====================================  ==========================  ==========================
slack, setup at SS                     -23.4 ps, 22 ``cl_tready``  +11.1 ps
                                       ends
slack, hold at FF                      -6.4 ps, 10 ``in_data``     +1.3 ps
                                       ends
drc                                    not finished after 80 min   pass: 0 violations
levels, goals                          not reached                 pass
every other check                      pass                        pass
=====================================  ==========================  ==========================

The setup miss went with version 2 of the slice budgets and the ECO stage of
runs/top_route_4.rst. The ``in_data`` hold miss did not come back on the
rebuilt top: its worst hold end reads +22.4 ps in the flow.

Figures
-------

======================================  =========================================
Figure                                  Value
======================================  =========================================
Setup slack, func, SS / TT / FF         +11.1 / +128.6 / +187.5 ps
Hold slack, func, SS / TT / FF          +19.2 / +6.1 / +1.3 ps
Setup slack, shift, SS                  +5,529 ps
Clock latency at SS                     527.8 ps
Clock skew, port skew                   28.1 ps, 10.0 ps
Clock slew                              38.6 ps (limit 60)
Static drop                             1.68% (11.8 mV) of the top, limit 2%;
                                        with the slice's 0.63%, 2.32% of the
                                        3% total (``make check-ir-share``)
Power on the workload                   481.1 mW, 472.1 mW of it in the eight
                                        slices (each at its own run's figure)
Utilization                             80.1% of the core, slices included
Top cells                               14,020 placed, 6,747 at synthesis
DRC                                     0 violations; 585,382 markers in 13
                                        rules that stock blocks break too, not
                                        judged
======================================  =========================================

What the run left out
---------------------

- The DRC ran on 516 of the die's 2,580 windows, which the command draws;
  ``--seed`` draws others. The other windows were not checked in this run.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the slices were traced to their pins and not checked inside.
- The slices are timed by their Liberty views. Flat timing across both levels
  is the project's own run, runs/flat_2.rst.
- Three mutants survive, under the bars: ``~fresh`` in ``mdf_cursor.sv:139``,
  bit 6 of ``snapshot_count`` in ``mdf_cursor.sv:149`` and bit 30 of
  ``delivered_word`` in ``mdf_registers.sv:169``. They have no bench check
  of their own yet.
