Hand-off build 5
================

This build gives release 1.2 its views. ``make handoff`` ran on the clone of
runs/release_5.rst after its ``make signoff`` (fresh clone, empty
``build/``), at commit 6f8846d, which adds the sign-off record that make
signoff wrote at 0bc2575::

   view checks: PASS
   manifest: 59 files in build/handoff/manifest.tsv, built at commit 6f8846dfeaed96de047897dd5478dd396eacfd15
   manifest: PASS

The views are written as in build 4 (runs/handoff_4.rst) from the layouts
and sign-off parasitics of release 1.2. A first run at 0bc2575 wrote every
view and passed the view checks, and its manifest failed because the
clone's ``runs/signoff.csv`` held make signoff's new record uncommitted.

Liberty views against sign-off
------------------------------

View minus sign-off at every port, in ps, after the margins (negative is
pessimistic). The slice views are those of the sign-off parasitics; the
top was closed on the flow's own slice views, which the check also times.

===================  ======  ===============  ===============  ===============  ===============
View                 Corner  Input setup      Input hold       Output setup     Output hold
===================  ======  ===============  ===============  ===============  ===============
``mdf_slice``        SS      -11.2 to -0.5    -4.9 to -0.5     -2.7 to -2.2     -0.5
                     TT      -8.5 to -0.5     -2.8 to -0.5     -2.7 to -2.2     -0.5
                     FF      -6.4 to -0.5     -3.1 to -0.5     -2.8 to -2.4     -0.5
``mdf_top``          SS      -4.8 to -0.5     -5.3 to -0.5     -1.1 to -0.5     -0.5
                     TT      -4.2 to -0.5     -0.9 to -0.5     -1.0 to -0.5     -0.6 to -0.5
                     FF      -3.4 to -0.5     -0.5             -0.9 to -0.5     -0.5
top's slice view     SS      -60.4 to -9.1    -49.7 to -5.9    -50.1 to -6.4    -75.8 to -8.5
                     FF      -39.0 to -5.9    -33.7 to -4.7    -25.2 to -4.7    -63.1 to -7.6
===================  ======  ===============  ===============  ===============  ===============

The largest margins put on a port were 9.9 ps (slice ``cap_in[4]`` input
hold at SS) and 4.7 ps (top ``scan_in[2]`` input hold at SS).

Standalone SDCs against sign-off at each corner
-----------------------------------------------

Each standalone SDC counts its port delays from the register that the
level's sign-off counted them from at SS. Sign-off picks the register
nearest the mean arrival again at each corner, and the hand-off check now
gives how far the SDC's register lies from sign-off's at TT and FF, by
their mean clock latency in sign-off's own record. Every port budget of the
level moves by that much at that corner:

=======  ======  ==========================================  ============================================  ========
Level    Corner  SDC's register                              Sign-off's register                           SDC's
                                                                                                           minus
=======  ======  ==========================================  ============================================  ========
slice    SS      ``u_cursor_2.slots[6].entry[90]``           the same                                      0.00 ps
         TT                                                  ``u_cursor_1.slots[4].entry[70]``             +0.65 ps
         FF                                                  ``u_cursor_3.slots[5].entry[90]``             +0.85 ps
top      SS      ``u_broadcast.stage_cfg_wdata[13]``         the same                                      0.00 ps
         TT                                                  ``u_broadcast.u_row_1.return_valid``          -0.91 ps
         FF                                                  ``u_broadcast.stage_tick_data[4]``            -0.07 ps
=======  ======  ==========================================  ============================================  ========

Both modes give the same figures. On the hand-off of release 1.1 the same
comparison gave -0.22 ps and -0.05 ps for the slice and -0.63 ps and
-1.54 ps for the top (TT, FF).

Checks seen to fail
-------------------

On the same clone, ``make handoff-bad-inputs`` timed the slice's whole level
in the layout tool's timer, which the check rejected (868 port checks off
sign-off's record by over 2 ps, first ``cap_out[125]`` max by 20.4 ps), and
wrote a slice SDC with the session's own reference register, which the check
rejected (``u_cursor_3.slots[0].entry[2]`` against sign-off's
``u_cursor_2.slots[6].entry[90]``). ``make handoff-check-liberty`` planted 3
ps of optimism on the top's slow view and saw it rejected.
