Stricter flat run
=================

This run times the same signed-off outputs as the final flat run
(``runs/flat_2.rst``): the eight slices from the slice's final netlist and
its SS and FF SPEF, the top from its final netlist and SPEF, with propagated
clocks, in the functional and scan shift modes. The check is stricter in
three ways. It fails on any negative setup or hold slack in the flat design,
not only at slice ports. It takes an input's own slack from a session of the
slice alone where the slice sign-off names no figure for it, in place of the
worst endpoint behind it. It adds a pass in the shift mode with ``scan_en``
free, which times the scan enable tree to every scan flop and clock gate.
The whole run took 5 minutes 16 seconds on four threads.

You can repeat it with::

   make flat-timing FLAT_DIR=build/flat FLAT_CPUS=8-11 FLAT_THREADS=4

and the bad-input cases of the checks with ``make flat-bad-inputs`` on the
same ``FLAT_DIR``.

Verdicts::

   flat: PASS 0 path groups with negative slack, 49536 port checks (49536
   against the sign-off's figure, 0 against the slice alone), 0 more than
   20 ps worse than the slice's own, 0 unchecked, 0 slice-alone figures
   more than 2 ps from the sign-off, 0 runs without data

   FAIL SS scan_flop hold: 2 pins with negative slack, worst -74.0 ps at
   u_ingress.skid_data[126]$_DFFE_PP_/SE from scan_en
   FAIL FF scan_flop hold: 42 pins with negative slack, worst -54.2 ps at
   u_ingress.skid_data[126]$_DFFE_PP_/SE from scan_en

The design is timed clean in both signed-off modes, and the scan enable
tree misses hold at the top's north edge.

Whole design
------------

The worst path of the only path group with paths (``clk``) in each mode and
corner:

======  ======  ==========  =========  ====================================================
Mode    Corner  Setup (ps)  Hold (ps)  Worst paths
======  ======  ==========  =========  ====================================================
func    SS      +18.4       +19.3      setup ``in_valid`` to ``u_ingress.in_ready``, hold
                                       inside ``u_slice_5`` (``access_valid`` to
                                       ``rsp_rdata[0]``)
func    FF      +196.1      +1.3       hold ``scan_in[8]`` to ``u_ingress.skid_data[123]/SI``
shift   SS      +5530.4     +19.3      as in the functional mode
shift   FF      +5738.3     +1.3       as in the functional mode
======  ======  ==========  =========  ====================================================

The budgets of the top's ports now count from the register that the top's
sign-off chose (``u_broadcast.u_row_3.bc_data[80]`` at SS,
``u_sequencer.order_errors[2]`` at FF). Before, the timer picked the register
nearest the mean of all registers of the flat design, which is a slice
register (``u_slice_7/u_cursor_2.snapshot_count[3]`` at SS). The choice
moves the paths from the top's inputs by 2.1 ps:

=====================  ===================  =========
Figure                 ``runs/flat_2.rst``  This run
=====================  ===================  =========
Setup, func SS (ps)    +16.3                +18.4
Hold, func FF (ps)     +3.4                 +1.3
=====================  ===================  =========

The top's own sign-off gives the same hold path +1.3 ps at FF.

Slice ports
-----------

Each of the 49,536 port checks (774 ports, setup and hold, eight slices, two
modes, two corners) compares the flat slack with the slice's own. The slice
sign-off names every timed input of the slice as the worst startpoint of some
endpoint, so all 49,536 checks took the sign-off's figure, and none needed
the slice-alone session. No port is more than 20 ps worse flat. The worst
changes are -2.6 ps of setup (``u_slice_0/cl_tready[0]``, SS) and -11.6 ps of
hold (``u_slice_0/cap_in[0]``, FF).

The slice-alone session reads the slice sign-off's netlist and SPEF, the
slice's constraints of the mode and the sign-off's reference register. At the
1,548 port figures of each mode and corner that both give, it differs from
the sign-off by 0.003 ps at most, against a tolerance of 2 ps. The session
runs in the sign-off's own timer. In the layout tool's timer it gave every
slice output 32.5 ps less slack at SS and 17.5 ps less at FF than the
sign-off, because that timer counts an output's budget from the reference
register's pessimistic clock arrival, and the cross-check failed on it.

Scan enable
-----------

The pass reads the flat design with the top's shift constraints, lifts the
case analysis on ``scan_en`` and keeps its input delay (0 ps early, 4,000 ps
late, from the reference register) and the 10 ns clock.

======  ===========  ======  =======  =========  ==========  ===================================
Corner  Enables      Check   Pins     Negative   Worst (ps)  At
======  ===========  ======  =======  =========  ==========  ===================================
SS      scan flops   setup   59,029   0          +2618.7     ``u_slice_4``, ``u_cursor_2`` slot 2
SS      scan flops   hold    59,029   2          -74.0       ``u_ingress.skid_data[126]/SE``
SS      clock gates  setup   428      0          +2481.1     ``u_slice_4``, slot 1 gate
SS      clock gates  hold    428      0          +1064.3     ``u_broadcast.u_row_1.u_gate``
FF      scan flops   setup   59,029   0          +4201.6     ``u_slice_4``, ``u_cursor_2`` slot 2
FF      scan flops   hold    59,029   42         -54.2       ``u_ingress.skid_data[126]/SE``
FF      clock gates  setup   428      0          +4143.6     ``u_slice_4``, slot 1 gate
FF      clock gates  hold    428      0          +550.9      ``u_broadcast.u_row_1.u_gate``
======  ===========  ======  =======  =========  ==========  ===================================

Every enable pin is reached at both corners. The 42 pins that miss hold at FF
are all top registers at the north edge: 25 in ``u_ingress``, 16 in
``u_status`` and one in ``u_sequencer``. Their ``SE`` pins hang almost
directly on the ``scan_en`` port (0.85 ps of wire to
``u_ingress.skid_data[126]``), while their late clock arrives 62 ps after the
reference register's early one at SS. Hold repair never saw these paths, because
``scan_en`` is held in every mode of the flow and the sign-off. A fix needs
hold buffers on the ``scan_en`` branches to these registers, or a written
reason for a different input delay on ``scan_en`` in the shift mode. The
top's ECO stage now pads these branches (commit 2abfbbe), and
runs/make_signoff_1.rst gives the figures after it.

What was not run
----------------

The flat run times the functional and shift modes at SS and FF, not TT. The
SRAMs are read by their typical view with the 10% derate, so figures on SRAM
paths are estimates. The scan enable pass holds ``scan_en`` at no value and
times it against the shift clock only. Its transition between shift and
capture, which the capture clock would see, is not timed. The per-port
tables are in ``flat_timing.rpt`` of the run's folder, and the scan enable
pins that miss hold in ``scan_enable/CORNER/negative.tsv``.
