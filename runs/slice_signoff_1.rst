First whole sign-off of the slice
=================================

The sign-off command ran once over every check of ``signoff/mdf_slice.toml``
on the first routed slice (``runs/slice_route_1.rst``): the synthesized
netlist of the RTL at prefetch depth 8, ``final.def`` and ``final.gds`` of the
slice flow at commit 8cf6757. It took 15 minutes 50 seconds on 8 cores.

Verdict: SIGNOFF FAIL, 16 checks passed.

==========================================  ========================================
Check                                       Result
==========================================  ========================================
lock, design, size, bench                   pass
placement, grid, macros, routing            pass, 0 router violations
drc                                         pass, 0 violations (24,039 stock markers)
lvs                                         pass, metal traced to every pin
slack                                       pass, 36 of 36 items
clocks, corners, sdc, constrained,          pass
exceptions
rtl, structure, crossings, equiv,           could not run: the final netlist does not
power, ir, gatesim (final)                  read
parasitics                                  fail: 6 nets without parasitics
electrical                                  fail: 46 pins over their slew limit
coverage                                    fail: lines 83.8%, branches 77.7%
mutants                                     fail: 21 of 30 caught, control passed
record                                      no row in runs/signoff.csv yet
==========================================  ========================================

======================================  ===========
Figure                                  Value
======================================  ===========
Setup slack, func, SS / TT / FF         +37.5 / +119.1 / +160.6 ps
Hold slack, func, SS / TT / FF          +29.3 / +18.1 / +11.6 ps
Setup slack, shift, SS                  +5,669 ps
Clock latency at SS                     218.8 ps
Clock skew                              17.5 ps
Port skew                               11.6 ps
Clock slew at TT                        39.8 ps (limit 60)
Utilisation after routing               58.4%
Placed cells                            35,120
======================================  ===========

Causes
------

The final netlist does not read, with this line from each of the seven checks::

   ERROR: Cannot add cell `\clock_u_log_bank_0_u_ram' because a signal with
   the same name was already created

The clock tree stage gives each SRAM its own clock buffer, and the buffer's
instance takes the name of the net that it drives. The same six nets are the
ones that the parasitics check lists::

   fail SS: 6 of 36239 loaded nets have no or partial parasitics (unrouted or
   open?): clock_u_log_bank_0_u_ram, clock_u_log_bank_1_u_ram, ...

The slew misses are all on the scan enable pins of prefetch slot flops::

   fail slew/func/SS: 46 pins over; worst u_cursor_1.slots[7].entry[46]$_DFF_P_/SE
   0.3333 ns (at most 0.32)

Coverage and mutants are counted on ``u_slice_0``, the instance that the slice
configuration names. Its clients take no part in some of the replay cases,
which leaves the arbiter's age order and parts of the cursor's replay logic
unreached.

Fixes under way
---------------

The clock stage names each SRAM clock buffer apart from its net, and the
scan enable tree is repaired for slew after stitching. The bench is extended
so that the clients of slice 0 take part in every replay case, and the
surviving mutants get checks of their own. Both are recorded in later run
records.
