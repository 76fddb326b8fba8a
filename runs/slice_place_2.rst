Placed slice at the sign-off reading
====================================

The first placed slice (run record First placed slice) met 888 ps by +41.5 ps on the
placer's plain wire estimate. Read as sign-off reads it, with crosstalk on
long wires, the same placement missed by 309 ps, with a total of -22.1 ns over
578 endpoints. This run closes that gap with three changes to the floorplan
and the placement, and makes the sign-off reading the one that every stage
repairs against. It used the flow of commit 42e551f and the same netlist as
record 1 (RTL of commit 404fe90, prefetch depth 8, 19,082 cells).

You can repeat it with::

   make slice-place slice-views slice-picture slice-check

.. image:: slice_place_2.png
   :width: 320

Cause
-----

The worst paths of record 1 at the sign-off reading were the capture outputs
(-309 ps), the snapshot banks' address pins (-142 ps) and the cursor position
counters (-94 ps). Three faults of the layout lay behind them:

* The timing-driven placer spread the capture register over the macro rows,
  and legalization moved the flops and the inverters behind them up to 35 um
  into the side strips. A flop of size x1 then drove 86 um over a macro row,
  plus a scan hop.
* Every macro stood R0, so the address, enables and clock of the north row
  sat at its far (north) end, 80 um from the arbiters in the middle channel.
* Setup repair ran once, before legalization. Buffers that it put on wires
  over a macro moved far when they were legalized, and nothing repaired the
  paths again.

The scan chains added to this. Eight lanes a band crossed the macro field
eight times, and a functional net could carry a 64 um scan hop.

Fix
---

* The north row is mirrored (MX), so that the address, enables and clock of
  all six banks face the middle channel. It sits 0.024 um higher than the row
  grid, so that its M4 pins stay on tracks.
* The capture register and the single-input cells between it and its ports
  are held in a band 3.24 um high at the foot of the middle channel, next to
  the long output wires. The rest of the channel is left to other logic.
* Setup repair runs twice on legal places, each time after detailed
  placement.
* Each chain runs west along the upper half of its band and back east along
  the lower half, in 5 um columns. A hop over 20 um gets a buffer beside the
  flop that drives it.
* Timing, repairs and reports in every stage aim at the sign-off reading
  (the placer's hook in ``tools/``), with the port delays as fixed budgets.

Results
-------

Both runs are at the slow corner with the functional constraints (30 ps setup
and 8 ps hold uncertainty, 5% derates, 10% on the SRAM macros), ideal clocks
and placement wire estimates unless marked.

==========================================  ===============  ===============
Figure                                      Record 1         This run
==========================================  ===============  ===============
WNS at the sign-off reading (ps)            -309.5           +47.4
TNS at the sign-off reading (ps)            -22,121          0
WNS on global routes, sign-off reading      not run          +49.7
WNS at the plain estimate (ps)              +41.5            +64.0
Worst hold (ps), not repaired               -10.4            -10.9
Utilization                                 53.0%            53.2%
Standard cells                              21,242           21,805
SLVT share                                  1.6%             8.8%
Die over routing capacity                   1.8%             0.9%
Global route overflow                       0                0
Longest scan hop without buffer             83 um            20 um
==========================================  ===============  ===============

The global route met its capacity after two extra rounds. The tightest place
is in the cursor strip beside the first macro column (35.3, 78.7 um), at 117%
of what detailed routing can fill.

======================================  ======================================  ========
Start                                   End                                     Slack
======================================  ======================================  ========
port ``cl_tready[2]``                   ``u_cursor_2.reserved[2]``              +47.4 ps
port ``cl_tready[3]``                   ``u_cursor_3.reserved[3]``              +58.4 ps
port ``cl_tready[2]``                   ``u_cursor_2.reserved[3]``              +60.3 ps
port ``cl_tready[1]``                   ``u_cursor_1.reserved[2]``              +64.7 ps
``u_cursor_2.read_position[0]``         ``u_cursor_2.behind``                   +64.7 ps
``u_write.tick_data``                   ``u_snap_bank_1.u_ram/ce_in``           +85.3 ps
``u_capture.cap_out[44]``               port ``cap_out[44]``                    +88.1 ps
======================================  ======================================  ========

The worst paths now start at ``cl_tready``, which reaches the slot release of
the prefetch buffer directly, as the interface requires. They take 520 ps of
budget outside the slice. The SRAM reads keep more than 280 ps, and the
capture inputs more than 300 ps.

Checks and what was not run
---------------------------

``make slice-check`` passed, and failed as it should on a copy of this DEF
with one log bank turned to FN and on one with ``scan_in[2]`` cut from its
flop. ``signoff run --early`` on this DEF passed lock, placement (taps),
exceptions, constrained and sdc.
Hold, the shift mode, the fast corner and power were not timed or measured,
because they belong after the clock tree. The sign-off reading is the placer's
own forecast on estimated wires, not a sign-off run.
