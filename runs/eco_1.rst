Top ECO hold against sign-off's reference registers
===================================================

Release 1.3's top ECO held the block's inputs early through its hold repair
and buffer swaps by fixed margins: 8 ps on the inputs into the top's
registers, 1.5 ps on those into the slices and 6 ps on ``scan_en``. They
stood in for a difference that the stage did not measure. Sign-off counts the
ports from the register nearest the mean clock arrival at each corner, one
corner a session, and the ECO's constraints, read with both corners loaded,
pick one register for both. With the spare flops on the tree sign-off picked
a row register at FF, and read hold into the north cluster 6 to 8 ps worse
than the ECO. ``scan_en`` kept its 6 ps, and its flat hold fell to +0.03 ps
at FF while the ECO's timer read +11.1 ps.

Fix
---

Commit 1db77eb removes the margins. The ECO finds the register that sign-off
will pick at SS and at FF on its own extraction, which is now sign-off's
(``flow/extract.tcl``), reads the constraints with the ports counted from
the FF register for hold repair, with ``scan_en`` free, and from the SS
register for the buffer swaps. Commit 0b308fa keeps ``scan_en`` held during
the swaps: free, its paths to 2,500 scan enable pins took the swaps' list of
late ends, and a client ready path kept a slow hold buffer that sign-off
read at +5.9 ps of setup (``cl_tready[12]`` into ``u_slice_3``).

That layout still had 1,015 hold buffers in the top (make signoff at
c1ad8ae), against at most 800. The clock stage had repaired the inputs' hold
on placement estimates, which clocked the rows 12 ps later than the north
cluster at SS, and 766 of the buffers padded the inputs into the north
cluster. Commit 6a71d05 leaves the inputs out of the clock stage's hold
repair, so that the ECO repairs them on sign-off's extraction, and moves the
ports' hold delays by the FF register's distance from the SS register while
the swaps run: with the guard reading hold from the SS register, the swaps
had left the inputs into the top's registers 1.3 ps of hold.

The ECO's log on the release 1.4 layout (make signoff at 6a71d05):

::

    eco: sign-off's slow reference register u_ingress.word_data[48]$_DFFE_PP_/CLK
    eco: sign-off's fast reference register u_broadcast.u_row_0.bc_data[19]$_DFF_P_/CLK
    eco: input hold before repair: scan_en -54.5, top registers -72.8, slices 1.1 ps
    eco: input hold after repair: scan_en 6.6, top registers 7.8, slices 5.3 ps
    eco: swaps count hold -4.1 ps on inputs and +3.5 ps on outputs from the SS register
    eco: input hold after the swaps: scan_en 6.6, top registers 5.0, slices 5.3 ps
    eco: after, setup 13.0 ps, hold 5.6 ps

Sign-off picked ``u_ingress.word_data[48]`` at SS, as the ECO found, and
``u_broadcast.u_row_1.bc_data[48]`` at FF, 0.04 ps from the ECO's pick by
mean latency in sign-off's record, after the ECO's last routing.

``make eco-gap`` in that make signoff tables the ECO's input hold after the
swaps against sign-off's worst hold from the inputs at SS and FF, by kind of
end, with ``scan_en`` read by the flat scan enable run (hold slack in ps; the
gap is sign-off's worse corner less the ECO's timer):

=================  ===========  ===========  ===========  ============
Ends               ECO's timer  Sign-off SS  Sign-off FF  Gap (ps)
=================  ===========  ===========  ===========  ============
``scan_en``        +6.6         +46.4        +5.1         -1.5
top's registers    +5.0         +38.0        +5.1         +0.1
slices             +5.3         +36.4        +5.2         -0.0
=================  ===========  ===========  ===========  ============

On the layout of c1ad8ae, with the clock stage's input padding, the gaps
were -1.4 ps (``scan_en``), -0.9 ps and -0.9 ps. Sign-off reads the inputs'
hold within 1.5 ps of the ECO's timer, so the ECO's 5 ps aim leaves at least
3.5 ps at sign-off, and no input margin is kept apart from it. The release's
hold at FF is +5.1 ps in sign-off and +4.3 ps flat (``scan_in[8]`` into
``u_ingress.skid_data[5]``), and ``scan_en`` +5.1 ps flat.

A bad input
-----------

``scripts/eco_gap.py`` must fail where it finds no ECO line to compare. On
release 1.3's log, which has none:

::

    $ python3 scripts/eco_gap.py --eco-log /var/cache/mdf-r13b/build/mdf_top/layout/11_eco.log \
          --timing .../signoff/mdf_top/timing/func --scan-enable .../flat/scan_enable
    eco gap: FAIL .../mdf_top/layout/11_eco.log has no line 'eco: input hold after the swaps' with scan_en, top registers, slices
    (exit 1)
