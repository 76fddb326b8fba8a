Hand-off build 4
================

This build gives release 1.1 its views at commit bc18ae9. ``make handoff``
ran on the clone of runs/release_4.rst right after its ``make signoff``
(fresh clone, empty ``build/``), at the same commit. It took 261 seconds,
and its manifest names the commit::

   # hand-off built at commit bc18ae904f4ee1daf5d850ecb49c4e1e87581166
   view checks: PASS
   manifest: 59 files in build/handoff/manifest.tsv, built at commit bc18ae9...
   manifest: PASS

The layouts, the sign-off parasitics and the way each view is written are
those of build 3 (runs/handoff_3.rst). Two things changed, both in how the
hand-off times a whole level against sign-off.

The whole-level session runs in the sign-off's timer
-----------------------------------------------------

The hand-off times each level as a whole on the sign-off's parasitics, to
give each input a figure where the sign-off's record holds another start's
path to the same end. In build 3 this session ran in the layout tool's timer
and read every output 7.5 to 47 ps worse than the record, for a reason not
traced then. The cause, read from the paths of ``cl_tdata[229]`` (setup) and
``cl_tdata[114]`` (hold) of the slice at SS:

- Sign-off counts an output's maximum delay from the reference register's
  late clock arrival (249.0 ps at SS) with no clock reconvergence
  pessimism to remove, and its minimum delay from the early arrival.
- The layout tool's timer counts the maximum delay from the early arrival
  (205.8 ps) and adds back 18.6 ps of reconvergence pessimism, and the
  minimum delay from the late arrival. Setup of ``cl_tdata[229]`` read
  71.2 ps against sign-off's 95.7, hold of ``cl_tdata[114]`` 52.4 against
  87.3.

The gap is the late-to-early spread of the reference register's clock less
the common path, so it shrinks from SS to FF with the latency, as build 3
saw. The session (``flow/handoff/reference.tcl``) now runs in OpenROAD's
timer, as the flat check's slice-alone session already did. Against the
record of the release run on the same layouts, in ps:

=======  =======  ==============  ==============  ==============  ==============
Level    Corner   Input setup     Input hold      Output setup    Output hold
=======  =======  ==============  ==============  ==============  ==============
slice    SS       0.00            0.00            0.00            0.00
         TT       0.00            0.00            0.00            0.00
         FF       0.00            0.00            0.00            0.00
top      SS       -12.61 to 0.00  -20.05 to 0.00  0.00            0.00
         TT       -4.33 to 0.00   -5.70 to 0.00   0.00            0.00
         FF       -3.48 to 0.00   -4.02 to 0.00   0.00            0.00
=======  =======  ==============  ==============  ==============  ==============

Session minus record at every port that the record holds (340 slice
inputs, 434 slice outputs, 429 top inputs, 2,444 top outputs; 425 top
inputs for hold at SS). Outputs agree exactly, so the check now holds each
output to the record within 2 ps either way, as well as each input to at
most 2 ps better. The top's lower input figures are inputs whose worst
path the record does not hold (27, 16 and 4 checks more than 2 ps lower at
SS, TT and FF); the slice has none. In build 3 the layout tool's session
had also read 2 to 3 slice inputs lower.

The standalone SDCs name sign-off's register
--------------------------------------------

Each standalone SDC now counts the port delays from the register that the
level's sign-off counted them from at SS, read from sign-off's record
(``flow/handoff/signoff_reference.tcl``, shared with the session). In build
3 the slice's SDCs named ``u_cursor_0.snapshot_count[4]``, the layout
tool's own pick 0.01 ps from the mean, which timed the slice's inputs about
4.5 ps better than sign-off at SS. The SDC check now requires sign-off's SS
register by name:

================  ===============================================  =====================
SDC               Budgets count from                               Sign-off's at SS
================  ===============================================  =====================
``mdf_slice``     ``u_cursor_1.slots[5].entry[19]``                the same, both modes
``mdf_top``       ``u_broadcast.u_row_1.return_rdata[31]``         the same, both modes
================  ===============================================  =====================

Sign-off picks its register afresh at each corner: the slice's
``u_cursor_0.slots[0].entry[120]`` at TT and ``u_cursor_3.slots[0].entry[46]``
at FF, the top's ``u_broadcast.stage_tick_data[105]`` at TT and
``u_sequencer.channel_errors[2]`` at FF. Timing a level at TT or FF with
the standalone SDC was not compared with sign-off. OpenROAD's timer was
also tried for writing the SDCs; in shift mode it picked registers 1.1
(top) and 2.8 ps (slice) from sign-off's, so the SDCs are written by the
layout tool with sign-off's register put in.

Margins on the Liberty views
----------------------------

The views are written as in build 3. The margins are set against the lower
of the record and the session, so the new session moved some of them. The
number of ports moved and the largest margin (ps), from the hand-off's
margin tables:

=====================  ==================  ==================  ==================  ==================
View                   Input setup         Input hold          Output setup        Output hold
=====================  ==================  ==================  ==================  ==================
``mdf_slice.slow``     212, up to 7.1      128, up to 8.8      none                434, up to 3.0
``mdf_slice.typical``  212, up to 5.3      128, up to 6.3      none                434, up to 2.8
``mdf_slice.fast``     212, up to 3.2      128, up to 5.0      none                434, up to 2.9
``mdf_top.slow``       422, up to 0.8      315, up to 4.0      10, up to 0.1       2444, up to 0.9
``mdf_top.typical``    423, up to 0.7      356, up to 3.7      19, up to 0.3       2444, up to 0.5
``mdf_top.fast``       423, up to 0.7      426, up to 3.3      1187, up to 0.3     2444, up to 0.5
=====================  ==================  ==================  ==================  ==================

Results
-------

View minus sign-off, in ps, at every port; a negative figure is
pessimistic. From ``view_checks.rpt`` of this build.

===========  =======  ================  ================  ================  ================
Level        Corner   Input setup       Input hold        Output setup      Output hold
===========  =======  ================  ================  ================  ================
slice        SS       -9.9 to -0.5      -7.0 to -0.5      -3.3 to -2.7      -0.5
             TT       -7.7 to -0.5      -6.4 to -0.5      -3.2 to -2.8      -0.5
             FF       -5.7 to -0.5      -6.1 to -0.5      -3.0 to -2.6      -0.5
top          SS       -4.1 to -0.5      -8.9 to -0.5      -1.4 to -0.5      -0.5
             TT       -3.8 to -0.5      -4.6 to -0.5      -0.9 to -0.5      -0.5
             FF       -3.3 to -0.5      -3.4 to -0.5      -0.9 to -0.5      -0.5
===========  =======  ================  ================  ================  ================

Against build 3, the slice's input hold reads up to 7.0 ps pessimistic
(``cl_tready[1]`` at SS, build 3 2.9) and the top's up to 8.9 ps
(``in_data[50]`` at SS, build 3 0.5). Each input is compared with the lower
of the record and the session, and build 3's session, in the layout tool's
timer, read the slice's input hold up to 4.4 ps and the top's up to 28.6 ps
below the record (runs/handoff_3.rst), so build 3 compared these inputs with
a lower figure than sign-off's timer gives. The margins only move checks
that read better than that figure, so these inputs keep the view's own
pessimism.

The slice views that the top was closed and signed off with read 3.0 to
77.2 ps pessimistic: at SS input setup -55.6 to -10.3, input hold -52.5 to
-4.5, output setup -46.5 to -4.6 and output hold -77.2 to -9.4 ps.

Checks seen to fail
-------------------

On the same clone after this build (``make handoff-bad-inputs``)::

   FAIL mdf_slice.slow.lib, layout tool's timer SS: the whole-level session reads
   868 port checks (inputs better, outputs either way) off sign-off's record by
   over 2.0 ps, first cap_out[105] max by 35.1 ps
   handoff: the layout tool's session was rejected
   sdc: budgets count from u_cursor_0.snapshot_count[4]$_SDFFE_PP0P_/CLK, this session's own pick
   FAIL mdf_slice.func.sdc: budgets count from u_cursor_0.snapshot_count[4]$_SDFFE_PP0P_/CLK,
   sign-off's at SS is u_cursor_1.slots[5].entry[19]$_DFF_P_/CLK
   handoff: the SDC with the session's own reference was rejected

``make handoff-check-liberty`` planted 3 ps of optimism on ``scan_in[2]``
in a copy of the slow top view, and the check rejected it::

   FAIL planted mdf_top.slow.lib reads scan_in[2] 2.5 ps better than sign-off, over 1.0 ps
   handoff: the planted optimism was rejected

What was not run
----------------

No shift-mode Liberty views are written; the integration notes ask for scan
shift to be timed flat. The margins hold for the driving cell and load of
each level's SDC, and no other driver was tried. The standalone SDCs were
not timed at TT or FF against sign-off.
