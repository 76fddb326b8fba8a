Spare flop clocking trials
==========================

Release 1.4 makes the spare flops scan flops (``SDFHx1_ASAP7_75t_L``, with
``D``, ``SI`` and ``SE`` on the cluster's ``TIELO``) and decides how they are
clocked. Three full layouts of both levels were built, one for each value of
``spare(clocking)`` and ``spare_clocking``, and each was timed by sign-off:

- tree: each flop's ``CLK`` joins ``clk`` before the tree is built, as in 1.3.
- tied: each ``CLK`` sits on the cluster's ``TIELO``.
- leaf: each ``CLK`` is joined after the tree to the nearest ungated leaf net.

The slices came from the slice flow of commit 39c755d and the tops from the
top flow of 1db77eb, both with ``make slice top THREADS=4``, on clones in which
only the clocking value differed. The tops' ECO stage then still moved the
port hold delays by the measured difference of the reference registers. The
commit replaced that with reading the constraints at each register, which
changes the hold repair and the buffer swaps, so the top's slack below is not
that of the committed flow. Sign-off ran
``signoff run signoff/mdf_slice.toml --only parasitics,slack,clocks,constrained,power,electrical,sdc``
and ``signoff run signoff/mdf_top.toml --only parasitics,slack,clocks,constrained,power``,
each with its own ``--out``. The clock network power is sign-off's
``clock_power_mw``, at TT on the workload, of the top plus eight slices.

Results
-------

=========================================  ===============  ===============  ===============  ==========  ==========
Figure                                     tree             tied             leaf             1.3         1.2
=========================================  ===============  ===============  ===============  ==========  ==========
slice clock buffers in the final DEF       289              292              296              360         303
slice registers' mean arrival, SS / FF     167.5 / 108.9    166.6 / 107.1    167.3 / 113.3    169.5 /     162.0 /
(sign-off, midpoint, ps)                                                                      109.4       105.5
slice clock power (mW)                     1.862            1.846            1.943            2.298       1.885
top clock power (mW)                       1.953            1.874            1.777            1.898       not read
clock network power, top and 8 slices      16.85            16.64            17.32            20.28       16.89
top registers' mean arrival, SS / FF       425.8 / 296.8    427.6 / 299.4    441.7 / 309.8
(sign-off, midpoint, ps)
top's spare flops, arrival at SS (ps)      422.7 to 437.6   none clocked     435.0 to 462.3
slice setup SS / hold FF (ps)              +28.4 / +9.1     +47.5 / +8.8     +47.1 / +9.0
top setup SS / hold FF (ps)                +5.9 / +4.7      +14.7 / +5.2     +8.9 / +8.3
=========================================  ===============  ===============  ===============  ==========  ==========

The 1.3 and 1.2 columns are those releases' slice sign-off figures and clock
tree reports (runs/clock_tree_1.3.rst, runs/clock_tree_1.2.rst).

Sign-off's port reference register at each corner:

=======  ==============================================  ==========================================  ==============================================
Corner   tree                                            tied                                        leaf
=======  ==============================================  ==========================================  ==============================================
SS       ``u_broadcast.u_row_0.bc_seq[25]``              ``u_ingress.skid_data[12]``                 ``u_broadcast.u_row_3.bc_seq[28]``
TT       ``u_broadcast.stage_tick_data[108]``            ``u_broadcast.u_row_1.bc_data[5]``          ``u_broadcast.u_row_3.bc_data[58]``
FF       ``u_broadcast.u_row_1.bc_data[26]``             ``u_broadcast.u_row_0.bc_data[63]``         ``u_sequencer.order_errors[0]``
=======  ==============================================  ==========================================  ==============================================

No spare flop was picked, but under tree and leaf the spare flops are
registers of ``clk`` and one can be.

Unclocked registers
-------------------

Under tied, sign-off's ``constrained`` check passed at both levels, with
``clock/func: 0 register clock pins have no clock`` and ``registers: 0
registers are clocked in no mode``. The tied clock pin is a constant, which
the timer does not count as a missing clock, so no landing check reports the
unclocked flops. The slice's register latency table of the top flow and the
top's register mean had to leave them out explicitly
(``flow/top/slice_registers.tcl``, ``top_register_pins``).

Reading
-------

The tree builder's buffer count moved by 7 between the three slices and the
mean arrival of the slice's registers by 0.9 ps at SS. The 57 more buffers
of release 1.3 did not return with spare flops on the tree, so they came from
that layout's tree and not from the spare flops as such. Joining the flops
to leaves after the tree put them 27 ps apart at the top and cost the most
power. Tying them saved 0.2 mW over the tree scheme and leaves an ECO a clock
wire to route and time. The plan (section Spare cells) takes the tree scheme.

Not run in these trials: the flat timing, the clock report and the full
sign-off. Each scheme was built once, so the differences of a few ps and a few
buffers lie within what one layout to the next gives.
