Slice sign-off pass
===================

The sign-off command ran every check of ``signoff/mdf_slice.toml`` on the
second routed slice (``runs/slice_route_2.rst``, flow at commit cb7d2d9) with
the bench of commit 9275ec4, and wrote its figures to ``runs/signoff.csv``
with ``--record``. It took about 20 minutes on 8 cores.

Verdict::

   SIGNOFF PASS mdf_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Before and after
----------------

The first whole run is recorded in ``runs/slice_signoff_1.rst``.

==========================================  ======================  ======================
Check                                       First run               This run
==========================================  ======================  ======================
rtl, structure, crossings, equiv            could not run           pass
power, ir, gatesim on the final netlist     could not run           pass
parasitics                                  6 nets without          pass
electrical                                  46 scan enable pins     pass
                                            over slew
coverage (lines, branches)                  83.8%, 77.7%            100%, 100%
mutants (all, control)                      70%, 70%                90%, 80%
drc, lvs, routing, slack, clocks            pass                    pass
==========================================  ======================  ======================

The final netlist now reads because the clock tree stage names each SRAM clock
buffer apart from its net. The same renaming gave the six SRAM clock nets
their parasitics. The scan enable tree is repaired for slew with its case
analysis lifted. Coverage rose because the slice configuration now runs all
twelve bench runs, not the workload alone, and because the bench was
extended so that the clients of ``u_slice_0`` take part in every replay case.

Figures
-------

======================================  ===============================
Figure                                  Value
======================================  ===============================
Setup slack, func, SS / TT / FF         +39.4 / +122.0 / +162.6 ps
Hold slack, func, SS / TT / FF          +29.1 / +17.9 / +11.5 ps
Setup slack, shift, SS                  +5,671 ps
Clock latency at SS                     219.1 ps
Clock skew                              18.2 ps
Port skew                               12.0 ps
Clock slew at TT                        40.3 ps (limit 60)
Power on the workload                   59.3 mW, 49.2 mW of it in the SRAMs (estimate)
Static drop                             0.55% (3.9 mV), limit 1%
Utilisation after routing               58.4%
Placed cells                            35,246
DRC                                     0 violations, 24,528 stock markers
======================================  ===============================

The SRAM power and the paths through the SRAMs rest on the macro's typical
view and the 5 mW a macro of the specification, so they are estimates.

Open
----

The mutants pass their bars, and seven survivors remain listed in the run's
notes (for example ``mdf_cursor.sv:178``, the cancel of a pending log read).
They get bench checks of their own. The hold buffers (12,138, of which 4,900
on scan hops) are left as they are. A re-order of the chains by clock leaf
halved them but broke hold on the ``cl_tready`` registers at FF, and was not
taken into the flow.
