Hand-off build 6
================

This build gives release 1.3 its views. ``make handoff`` ran on the clone of
runs/release_6.rst after its ``make signoff`` at 5dd9957, at commit 08f112e,
which adds the sign-off record that make signoff wrote, in 196 seconds::

   view checks: PASS
   manifest: 61 files in build/handoff/manifest.tsv, built at commit 08f112e9283451f51c0a392fae00d8863beb999c
   manifest: PASS

The views are written as in build 5 (runs/handoff_5.rst) from the layouts
and sign-off parasitics of release 1.3. The two files more are the spare
tables ``mdf_slice/mdf_slice.spares.csv`` and ``mdf_top/mdf_top.spares.csv``,
which ``scripts/spare_table.py`` writes from each level's final DEF and
spare list (Bagheria-MDF integration notes, Using the spare cells).

Liberty views against sign-off
------------------------------

View minus sign-off at every port, in ps, after the margins (negative is
pessimistic):

===================  ======  ===============  ===============  ===============  ===============
View                 Corner  Input setup      Input hold       Output setup     Output hold
===================  ======  ===============  ===============  ===============  ===============
``mdf_slice``        SS      -9.7 to -0.5     -8.3 to -0.5     -2.9 to -2.3     -0.5
                     TT      -6.8 to -0.5     -6.5 to -0.5     -3.2 to -2.7     -0.5
                     FF      -5.0 to -0.5     -6.0 to -0.5     -3.0 to -2.7     -0.5
``mdf_top``          SS      -5.3 to -0.5     -6.4 to -0.5     -1.7 to -0.5     -0.5
                     TT      -4.7 to -0.5     -4.8 to -0.5     -1.0 to -0.5     -0.5
                     FF      -3.8 to -0.5     -2.3 to -0.5     -0.9 to -0.5     -0.5
top's slice view     SS      -62.6 to -9.7    -51.1 to -4.2    -50.1 to -3.5    -75.3 to -9.2
                     FF      -37.6 to -5.2    -32.3 to -3.7    -24.9 to -3.0    -61.5 to -7.5
===================  ======  ===============  ===============  ===============  ===============

The largest margins put on a port were 8.6 ps (slice ``cap_in[48]`` input
hold at SS) and 4.9 ps (top ``scan_in[2]`` input hold at SS).

Standalone SDCs against sign-off
--------------------------------

Each standalone SDC counts the port delays from the register that sign-off
counted them from at SS. The hand-off check now fails when that register
lies more than 2 ps from sign-off's at TT or FF:

======  ======================================  =============================================  ========  ========
Level   SDC register (SS)                       Sign-off's register at TT and FF               TT        FF
======  ======================================  =============================================  ========  ========
slice   ``u_cursor_0.issued_snapshot``          ``u_cursor_3.slots[0].entry[79]``,             -0.83 ps  -1.21 ps
                                                ``u_cursor_0.bound[22]``
top     ``u_broadcast.u_row_1.slice_cfg_        ``u_broadcast.u_row_1.bc_data[1]`` at both     -1.13 ps  -1.22 ps
        wdata[16]``
======  ======================================  =============================================  ========  ========

The top's reference registers now lie in row 1 at every corner, where release
1.2 had ``u_broadcast.stage_cfg_wdata[13]``, ``u_broadcast.u_row_1.return_valid``
and ``u_broadcast.stage_tick_data[4]`` (runs/handoff_5.rst).

Bad inputs
----------

``make handoff-bad-inputs`` and ``make handoff-check-liberty`` ran on the
same clone after make release (163 and 5 seconds). Each bad input was
rejected::

   FAIL mdf_slice.func.sdc: budgets count from u_arbiter.u_log_arbiter_1.rotating.first_place[2]$_SDFFE_PP0P_/CLK, sign-off's at SS is u_cursor_0.issued_snapshot$_DFFE_PP_/CLK
   handoff: the SDC with the session's own reference was rejected
   FAIL mdf_slice.func.sdc at TT: reference register +2.17 ps from sign-off's, over 2.0 ps
   handoff: the SDC was rejected with its register moved
   FAIL planted mdf_top.slow.lib reads scan_in[2] 2.5 ps better than sign-off, over 1.0 ps
   handoff: the planted optimism was rejected

The second line pair is the new bound of the standalone SDC check: the
slice's SS register clocked 3 ps later in a copy of sign-off's TT record
lies 2.17 ps from sign-off's own register there.
