Routed slice with readable names and a repaired scan enable tree
================================================================

The first whole sign-off of the slice (``runs/slice_signoff_1.rst``) could not
read ``final.v``, found six SRAM clock nets without full parasitics, and found
46 scan enable pins over the slew limit. This run takes the same synthesized
netlist (RTL of commit 404fe90, prefetch depth 8) through the corrected slice
flow, from the floorplan to the routed views. You can repeat it with::

   make slice-final slice-views slice-check

Causes and fixes
----------------

The clock tree stage gives each SRAM a clock buffer of its own. The buffer was
made with the same name as the net that it drives (``clock_u_log_bank_0_u_ram``
for both). The netlist reader of sign-off refuses a cell that has the name of
a wire, so rtl, structure, crossings, equiv, power, ir and gatesim stopped::

   final.v:93580: ERROR: Cannot add cell `\clock_u_log_bank_0_u_ram' because
   a signal with the same name was already created at final.v:19635.7-19635.31!

The nets were routed in full. The parasitics check failed for the same reason,
because the SPEF reader takes ``clock_u_log_bank_0_u_ram:26``, an inner node of
the net, for a pin of the buffer. Read back into the timer, the extraction of
the first run gave::

   [WARNING STA-1652] SS.spef line 2143049, pin clock_u_log_bank_2_u_ram:26 not found.
   Found 6 partially unannotated drivers.

The SRAM buffers are now put in by ``insert_buffer`` with the prefixes
``clkbuf_macro_`` for the instance and ``clknet_macro_`` for the net. The finish
stage stops on any net that shares its name with an instance. In the new
``final.v`` no name is both a net and a cell.

The scan enable tree is built in detailed placement, where ``repair_design
-case_ports`` buffers the port. Later repairs read the functional constraints,
where ``scan_en`` is held at 0, and pass over every net that case analysis
holds constant. The tree was therefore never repaired on the tree's placement
or on routes, and after routing the slowest leaves of ``u_cursor_1`` read
333 ps against the 320 ps limit. The repairs after the tree and on the global
routes now run with the case analysis on ``scan_en`` lifted, and keep 5% of
each slew limit in hand. Stages 8 and 9 count the pins over their slew limit
with the scan enable free. Both counts were 0.

Sign-off
--------

Before, from the whole run::

   ERROR rtl          0 of 1 items passed, 18 s
   ERROR structure    0 of 1 items passed, 18 s
   ERROR crossings    0 of 1 items passed, 18 s
   ERROR equiv        0 of 1 items passed, 44 s
   FAIL  parasitics   0 of 3 items passed, 212 s
   FAIL  electrical   11 of 13 items passed, 213 s
           fail slew/func/SS: 46 pins over; worst u_cursor_1.slots[7].entry[46]$_DFF_P_/SE 0.3333 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 213 s
   PASS  clocks       10 of 10 items passed, 658 s

After, with ``--only rtl,structure,crossings,equiv,parasitics,electrical,slack,clocks``::

   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  crossings    2 of 2 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  clocks       10 of 10 items passed, 567 s
   figures: period_ns=0.888 setup_slack_ns=0.039445 hold_slack_ns=0.011532

The run took 9 min 31 s on eight CPUs. Sign-off's own slack is +39.4 ps for
setup and +11.5 ps for hold, over both modes and all corners.

Results
-------

"Aim" is the placer's forecast of sign-off, with crosstalk on long wires, and
"plain" the same extraction read by the tables alone.

=====================================  ================  ================
Figure                                 First route       This run
=====================================  ================  ================
Setup WNS at SS, aim (ps)              -2.0              -0.4
Setup WNS at FF, aim (ps)              +138.3            +140.7
Hold WNS at SS / FF, aim (ps)          +17.5 / +5.0      +18.0 / +5.7
Setup WNS at SS / FF, plain (ps)       +34.1 / +162.6    +36.0 / +164.1
Hold WNS at SS / FF, plain (ps)        +29.4 / +11.7     +29.6 / +11.8
Insertion at SS, min to max (ps)       211.7 to 230.9    212.5 to 231.8
Insertion at FF, min to max (ps)       122.5 to 136.3    122.6 to 136.6
Register skew at SS / FF (ps)          19.2 / 13.7       19.3 / 14.0
Pins over slew, scan enable free       not counted       0
Nets that share an instance's name     6                 0
Logic cells                            35,120            35,246
Hold buffers                           12,025            12,138
Hold buffers on scan inputs            4,906             4,900
Standard cells with taps (um2)         5,380             5,391
Router violations                      0                 0
=====================================  ================  ================

The end that missed at the aim, ``cl_tready[3]`` to ``u_cursor_3.reserved[3]``,
now misses by 0.4 ps. Sign-off's own slack passed before and passes now. The
flow from the netlist to the routed views took 3 min 47 s on eight CPUs.

Scan order by clock leaf
------------------------

A trial ordered each chain after the tree by clock leaf. Each chain kept its
flops and its first and last flop, so the ports stayed as stitched, and
``scan_in[k]`` still reached ``scan_out[k]``. The hold repair after the tree
then found 2,628 ends to mend in place of 6,737, and added 4,341 buffers in
place of 9,835. The scan hops grew from 15,428 um to 27,490 um. On global
routes the registers behind ``cl_tready[0]`` were clocked 44 ps after the port
reference at FF, and hold read -8.0 ps there::

   8_route: global routes at fast, setup 114.2 ps, hold -8.0 ps
   Error: 8_route.tcl, 41 route: setup -18.8751220703125 ps and hold -8.04425048828125 ps on global routes, detailed routing not started

The route stage stopped ahead of detailed routing, as it should. The trial
is not part of the flow.

The name guard of the finish stage was seen to stop a session once, on the
routed database with a net added under the name of an instance::

   Error: names.tcl, 7 1 nets share their names with instances, first _19512_

Not run
-------

Power, ir, gatesim and the rest of the whole sign-off were not run on this
layout. Neither was the top on these views, nor the KLayout DRC deck.
