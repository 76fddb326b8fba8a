Hand-off build 3
================

This build gave release 1.1 its first views; build 4 (runs/handoff_4.rst)
replaces them at the release commit bc18ae9. ``make handoff`` ran on the clone of
runs/release_3.rst after its ``make signoff`` (commit 684ce97) and first
``make release``, with the clone brought to commit ff24a37, whose only change
to the flow is the hand-off's timing session (below). It took 230 seconds,
and its manifest names the commit::

   # hand-off built at commit ff24a3743719c9e615b12bf657918a48dce94949
   view checks: PASS
   manifest: 59 files in build/handoff/manifest.tsv, built at commit ff24a37...
   manifest: PASS

The views are built as in build 2 (runs/handoff_2.rst): the parasitics that
sign-off timed, one file a corner, checked byte for byte; Liberty views
written in one session a corner from those parasitics and an SDC without a
driving cell, with margins that hold each port to at most 0.5 ps better than
sign-off; the GDS with zero header dates. The netlists hold 25,437 (slice)
and 13,933 (top) instances, connected as sign-off read them, and the top's
GDS places the slice eight times.

The first hand-off, and its mend
--------------------------------

The first ``make handoff`` at 684ce97 (273 seconds) stopped on its own
cross-check: the session that times the whole slice on the sign-off's
parasitics, and gives inputs a figure where the sign-off's record holds
another end's path, read 678 of the slice's 680 input checks at SS more than
2 ps better than the record (first ``cap_in[6]`` hold, 4.7 ps)::

   FAIL mdf_slice.slow.lib SS: the whole-level session reads 678 port checks better
   than sign-off's record by over 2.0 ps, first cap_in[6] min by 4.7 ps

The session read the level's SDC, whose budget reference is the register
nearest the mean clock arrival. Sign-off picked ``u_cursor_1.slots[5].entry[19]``
at SS, and the session ``u_cursor_0.snapshot_count[4]``, whose mean arrival
lies 0.01 ps away but whose early and late arrivals lie closer together, so
that both the setup and the hold of each input read about 4.5 ps better.
In build 2 the session had also picked another register than sign-off's
(0.03 ps away in mean), one of the same kind, and agreed with the record
within 2 ps.

The hand-off's standalone SDC of each mode is written by the same call in a
session on the SS parasitics, so the slice's names
``u_cursor_0.snapshot_count[4]`` as its reference (the check reports it
0.01 ps from sign-off's in mean). Timing the slice's netlist with it at SS
reads its inputs about 4.5 ps better than sign-off. Sign-off picks its
register at each corner afresh (``u_cursor_0.slots[0].entry[120]`` at TT,
``u_cursor_3.slots[0].entry[46]`` at FF), so one standalone SDC cannot name
sign-off's register at every corner. This build leaves it as it is; the
integration notes list it. The top's SDC names sign-off's SS register.

Commit ff24a37 has the session count the port delays from sign-off's own
register of the corner, named in sign-off's record, with the clock
propagated as the SDC's own call does. The session stops if that register is
not in the netlist (seen with a made-up name) or if the SDC does not call
the mean arrival exactly once (seen with the call taken out). The session
then reads, against the record, in ps:

=======  =======  ==============  ==============  ================  ================
Level    Corner   Input setup     Input hold      Output setup      Output hold
=======  =======  ==============  ==============  ================  ================
slice    SS       -0.0 to +0.1    -4.4 to +0.2    -35.1 to -24.5    -35.0 to -24.5
         TT       -0.1 to 0.0     -3.7 to 0.0     -22.7 to -15.6    -22.7 to -15.6
         FF       -0.2 to 0.0     -3.5 to 0.0     -18.2 to -12.5    -18.2 to -12.6
top      SS       -12.7 to +0.1   -28.6 to 0.0    -46.8 to -29.4    -46.5 to -29.2
         TT       -4.4 to 0.0     -6.2 to 0.0     -36.7 to -10.0    -36.6 to -10.0
         FF       -3.5 to 0.0     -4.1 to 0.0     -29.0 to -7.5     -29.0 to -7.5
=======  =======  ==============  ==============  ================  ================

Inputs now agree with the record within 0.2 ps where the record holds the
port's own worst path; the lower figures are inputs whose worst path the
record does not hold, which is what the session is there to find (2 to 3
slice and 7 to 34 top checks more than 2 ps lower). The top's session had
already picked sign-off's register and reads as before. Outputs read 7.5 to
47 ps worse than the record at every corner, setup and hold alike, and the
gap shrinks from SS to FF as the clock latency does. Its cause was not
traced; it fits a removal of clock path pessimism that sign-off makes
between the launching register and the reference register and the session
does not, but that was not confirmed. Outputs are therefore compared with
the record alone, as in build 2.

Margins on the Liberty views
----------------------------

The number of ports moved and the largest margin (ps) of each view, from
``make handoff``'s log:

=====================  ==================  ==================  ==================  ==================
View                   Input setup         Input hold          Output setup        Output hold
=====================  ==================  ==================  ==================  ==================
``mdf_slice.slow``     212, up to 7.2      128, up to 8.9      none                434, up to 3.0
``mdf_slice.typical``  212, up to 5.4      128, up to 6.3      none                434, up to 2.9
``mdf_slice.fast``     212, up to 3.1      128, up to 5.1      none                434, up to 2.8
``mdf_top.slow``       423, up to 0.7      429, up to 4.2      18, up to 0.1       2440, up to 0.8
``mdf_top.typical``    423, up to 0.6      429, up to 3.9      791, up to 0.4      2442, up to 0.4
``mdf_top.fast``       423, up to 0.6      429, up to 3.4      2251, up to 0.4     2444, up to 0.4
=====================  ==================  ==================  ==================  ==================

The slice's largest input setup margin grew from 2.9 ps in build 2 to 7.2 ps
(``cl_tready[1]`` at SS), and the top's largest input hold margin fell from
6.9 to 4.2 ps (``scan_in[5]``).

Results
-------

View minus sign-off, in ps, at every port; a negative figure is pessimistic.
From ``view_checks.rpt`` of this build.

===========  =======  ================  ================  ================  ================
Level        Corner   Input setup       Input hold        Output setup      Output hold
===========  =======  ================  ================  ================  ================
slice        SS       -9.8 to -0.5      -2.9 to -0.5      -3.4 to -2.8      -0.5
             TT       -7.7 to -0.5      -2.8 to -0.5      -3.2 to -2.8      -0.5
             FF       -5.8 to -0.5      -2.7 to -0.5      -2.9 to -2.6      -0.5
top          SS       -4.2 to -0.5      -0.5              -1.3 to -0.5      -0.6 to -0.5
             TT       -3.8 to -0.5      -0.5              -0.8 to -0.5      -0.5
             FF       -3.3 to -0.5      -0.5              -0.8 to -0.5      -0.5
===========  =======  ================  ================  ================  ================

The slice views that the top was closed and signed off with (the top flow's
own, which carry the placer's aim at sign-off) read 3.0 to 77.1 ps
pessimistic: at SS input setup -55.5 to -10.1, input hold -52.6 to -4.6,
output setup -46.7 to -4.8 and output hold -77.1 to -9.3 ps. The top's views
are written with them, since the top's sign-off read them.

Checks seen to fail
-------------------

- The session cross-check, on the first hand-off of these layouts (above).
- The session stops on a reference register that is not in the netlist and
  on an SDC without the mean-arrival call (above).
- ``make handoff-check-liberty`` plants 3 ps of optimism on ``scan_in[2]``
  in a copy of this build's slow top view, times it, and the check rejects
  it (run on the same clone after the second release run)::

     FAIL planted mdf_top.slow.lib reads scan_in[2] 2.5 ps better than sign-off, over 1.0 ps
     handoff: the planted optimism was rejected

What was not run
----------------

No shift-mode Liberty views are written; the integration notes ask for scan
shift to be timed flat. The margins hold for the driving cell and load of
each level's SDC, and no other driver was tried.
