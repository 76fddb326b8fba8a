Final flat run
==============

This is the flat timing run across both levels after the budget revision:
the slice closed again on version 2 (runs/slice_route_3.rst,
runs/slice_signoff_3.rst) and the top rebuilt on its views with the ECO stage
(runs/top_route_4.rst at commit 87732e6, runs/top_signoff_2.rst).
``make flat-timing`` read each slice's final netlist and its SS and FF SPEF
from the slice's whole sign-off under each of the eight instance paths, and
the top's final netlist and SPEF from the top's whole sign-off. Clocks are
propagated, and the top's constraints of each mode give the block ports. The
run took 2 minutes 27 seconds.

Verdict of the correlation check::

   flat: PASS 49536 port checks, 0 more than 20 ps worse than the slice
   sign-off, 0 unchecked, 0 runs without data (parasitics extracted, clocks
   propagated)

Runs that led here
------------------

==========================  ================================  ===================================
Flat run                    Inputs                            Port checks more than 20 ps worse
==========================  ================================  ===================================
first (runs/flat_1.rst)     version 1 slice, first top        9,766 of 49,536
second                      version 2 slice with the first    2,058: client and capture ports in
                            draft of its shift budgets, top   the shift mode (up to 97 ps), and
                            of runs/top_route_4.rst without   ``cap_in`` (22.1 ps) and ``scan_in``
                            the column-end swaps              (36.4 ps) at slices 0 and 4 in both
                                                              modes
third, with the slice's     the same, with the slice's        12: ``cap_in`` and ``scan_in`` at
shift budgets corrected     shift budgets corrected           slices 0 and 4
this run                    top with the column-end swaps     0
                            of its ECO stage
==========================  ================================  ===================================

Between the second and the third run the slice's shift-mode budgets were
derived as the plan now states (Bagheria-MDF plan, section Slice port budgets,
version 2); the slice's layout did not change. Between the third and this run
the top's ECO stage gave the paths from the block's ``cap_in`` and
``scan_in`` pins to the column-end slices the fastest buffers that keep 4 ps
of hold (466 swaps). Before it, the top's own slack on these paths was
+50 ps and more, and repair had left RVT buffers and hold buffers there.

Slack
-----

Every slice port path and the whole flat design have positive setup and hold
slack at both corners in both modes. The worst path of the flat design has
+16.3 ps of setup at SS and +3.4 ps of hold at FF. The worst slice port slack
is +33.5 ps of setup at SS (``u_slice_7``) and +18.2 ps of hold at FF
(``u_slice_4``).

Clock alignment
---------------

Late register clock arrival, mean of each level's registers, in the
functional mode:

=========  ==============  ============================  ==============
Corner     Top mean (ps)   Slices, mean minus top (ps)   Row taps
=========  ==============  ============================  ==============
SS         563.7           +5.1 to +12.4                 within 5.8 ps
FF         362.0           +2.1 to +9.3                  within 5.9 ps
=========  ==============  ============================  ==============

Ports against the slice sign-off
--------------------------------

Worst change of slack from the slice's own sign-off over the eight instances
and the bits of each port, functional mode (negative is worse in the flat
design). The shift mode gives the same figures for hold and for setup on the
ports that cross to a block pin.

==============  ================  ================
Port            Setup, SS (ps)    Hold, FF (ps)
==============  ================  ================
cl_tready       -4.7              -1.7
cl_tdata        +26.9             -9.7
cl_tlast        +27.5             -9.5
cap_in          +29.0             -9.5
cap_out         +60.1             -8.2
scan_in         -3.7              -3.3
scan_out        +51.2             -17.6
rsp_cleared     +162.7            +9.3
rsp_rdata       +124.8            -2.5
==============  ================  ================

``scan_en`` is held by case analysis in both modes at both levels and has no
timed path, as in the first run; the script lists it as untimed and counts
it apart.

What was not run
----------------

The flat run times the functional and shift modes at SS and FF. It reads the
SRAMs by their typical view, as both sign-offs do. The full per-port tables
are in the run's build folder (``build/flat/flat_timing.rpt``), not here.
