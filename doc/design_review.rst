Bagheria-MDF design review
==========================

Bagheria-MDF plan has been reviewed twice, first before any design work and
again after the decisions that changed the architecture. Each review worked
concrete cases through the plan, recomputed its budgets and reported only
faults that it could show with a failing case. The plan was
then changed for every finding except the one marked open.

Each row names the test or run that covers the finding, with its result.
Bench runs are named by the test that the testbench selects (``test=NAME``),
and ``make bench`` runs them all. Every bench run named here is a run of the
sign-off's bench check, which passed every run on the RTL and, in its
gate-level check, on the synthesized and final netlists from three random
starts and from all ones, in the whole sign-off of both levels
(runs/slice_signoff_3.rst, runs/top_signoff_2.rst). A row that says "passes"
refers to those runs. A check that has not been made is marked "not covered
yet".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``cl_tready`` registered at the slice boundary, a MAC that holds
       ready high takes beat 0 and then sees it again in the next cycle,
       because the slice learns of the first acceptance one cycle late.
       Dropping ``cl_tvalid`` every other cycle to avoid this halves the rate.
     - high
     - ``cl_tready`` and ``st_ready`` drive the egress load and the slot
       release directly.
     - ``test=tready``, with ready held high over a backlog, toggled every cycle,
       and held low in long stalls with short releases, each beat checked once
       against the reference model. Passes.
   * - 2
     - With ``st_ready`` low and six or seven words in the status FIFO, three
       packets decoded back to back each see room. Their answers arrive later
       on ``rsp_*``, which has no ready, and one is lost.
     - high
     - A status word is reserved at decode, and a packet waits while the FIFO's
       words and the answers in flight make 8.
     - ``test=config``, with packets back to back until ``in_ready`` falls, gaps
       in ``in_valid`` so that the ingress runs dry while ``in_ready`` is low, and
       packets mixed with ticks while status is taken at random. Passes.
   * - 3
     - A slot freed when its last beat is accepted turns around in 7 cycles,
       so depth 2 gives 2/7 of an entry a cycle and depth 3 gives 3/7, below
       the required one in two.
     - medium
     - The slot is freed when its second beat is loaded into the egress
       register, which gives 6 cycles.
     - ``test=workload``, which passed as the bench check of the slice's first
       whole sign-off (runs/slice_signoff_1.rst), and the depth runs of
       ``tests/run_depth.sh`` (``make depth-runs``). Depth 2 gives 3.000, depth 3
       2.017 and depth 4 2.000 cycles per entry.
   * - 4
     - A client on a quiet channel is replayed twice. Its bound, the last
       tick delivered to it, has not moved since the first replay, so the
       second replay sends the same instruments again.
     - medium
     - The bound is the largest timestamp of the log entries read, filtered
       or not, and becomes at least ``T_R`` after a pass.
     - ``test=replay``, a second replay on a channel that has been quiet since the
       first, which must replay no entry. Passes.
   * - 5
     - A client that stalls for about 2^31 ticks makes the sequence
       difference wrap. The cursor then skips its replay, or rejoins at a
       rejoin point that the log has long overwritten.
     - high
     - A sticky behind flag, compared every cycle on the position while live
       and on ``R`` while replaying.
     - ``model/protocol/pipeline.m`` and ``messages.m`` with sequence numbers
       modulo 8. Every run ends without an error, and the fault run with the flag
       recomputed in each cycle is found (Bagheria-MDF protocol models, section
       Results). ``test=replay`` stalls a client through a pass so that its rejoin
       point falls behind, and stalls another across four turns of the log. The wrap
       after 2^31 ticks is reached only in the model.
   * - 6
     - A tick with a timestamp far below the previous one sets ``T_R`` so low
       that the replay window is empty, and every instrument changed in
       between is lost. Equal and zero timestamps do the same.
     - medium
     - A tick whose timestamp is not greater than the newest in-order one is
       logged, delivered and counted, and moves no bound. ``T_R`` is the
       newest in-order timestamp.
     - ``test=replay``, a backward and an equal timestamp during a slow pass, and
       ``test=reset``, timestamp zero as the first tick after reset. Both pass.
   * - 7
     - With every tick on even instruments, four replaying cursors on
       different rows need 1,024 reads of one snapshot bank, which take
       longer than the log lasts, so every pass ends behind again.
     - medium
     - A cursor that starts a pass joins the row of a cursor already
       replaying, so that their reads are shared. The second review changed
       the arbitration as well (case 4 below).
     - ``model/protocol/pipeline.m`` and ``messages.m``. The worst pass of the
       reduced sweep ends 15 writes after its start, within the scaled margin of 15,
       and the fault run without the join is found (Bagheria-MDF protocol models,
       section Replay sweep). ``test=replay_four``, eight clients in slices 2 and 5
       replaying under load on even instruments, each of which must rejoin. Passes.
   * - 8
     - A mask behind a clock gate that opens only on a register write is not
       reached by the synchronous reset, so from an all-ones start it stays
       all ones after reset.
     - medium
     - Gates in front of reset registers open while reset is asserted, or
       those registers stay on the free clock.
     - ``test=reset``, reset in mid-traffic at the minimum length and every
       register read at its reset value after the snapshot clear, and the
       sign-off's gate-level simulation from all ones. Both pass, the
       gate-level run on the final netlists of both levels. That simulation
       could not run in the slice's first whole sign-off, because the final
       netlist did not read (runs/slice_signoff_1.rst).
   * - 9
     - Row clock taps in series along one trunk clock row 3 about 240 ps
       after row 0, and slice 3's ``cl_tdata`` slack falls from 281 ps at the
       slice to about 10 ps flat.
     - high
     - The clock runs to mid-spine and then through equal branches to the
       four taps, which agree within 10 ps at both corners. The flat script
       reports every slice's register arrival.
     - The top's clock tree report, with the taps within 2.1 ps at SS and
       2.5 ps at FF (runs/top_route_4.rst). The flat timing script
       (``scripts/flat_timing.tcl``, ``make flat-timing``) on the signed-off
       databases: the slices' registers sit 5.1 to 12.4 ps after the top's at
       SS, every slice port path has positive slack at SS and FF, and the
       20 ps correlation holds on all eight instances (runs/flat_2.rst).
   * - 10
     - ``rsp_*`` from row 3 crosses 565 to 755 um of spine to the north
       cluster, 260 to 437 ps against a budget of 300 ps.
     - medium
     - A return register beside each row, and one fixed answer latency for
       every slice so that the rows merge.
     - The top placement record (runs/top_place_1.rst). Row 3's answers reach
       their return register with +445.6 ps and row 0's with +453.4 ps, and row 3's
       return register reaches the north cluster with +151.1 ps. Row 3 spends some
       30 ps more than the planned 300 ps outside the slice, and its slack is large
       because the placed slice answers early. In the final flat run the
       ``rsp_*`` ports read at least 42.5 ps more setup slack at SS than in the
       slice sign-off, and at most 10.2 ps less hold (runs/flat_2.rst).
   * - 11
     - Feeding each bump at a single point gives about 2.7% of drop in the
       top, above its share of 2%.
     - medium
     - Each bump is modelled as a 16 um pad with source points on the M9
       straps under it, at the pitch in the integration notes.
     - The top's sign-off ir check, with the bump sources in
       ``signoff/mdf_top.sources.toml``: 1.68% (runs/top_signoff_2.rst).
       ``make check-ir-share`` adds the slice's 0.63%: 2.32% of 3%.
   * - 12
     - Timed in ``func``, ``scan_en`` needs about 514 ps to reach rows 2 and
       3 from the north pin, against 413 ps available.
     - medium
     - ``scan_en`` is held by case analysis in both modes, and the chains
       enter north and leave south.
     - The early sign-off, with both modes in its configuration, which passed
       lock, placement, exceptions, constrained and sdc on the placed slice
       (runs/slice_place_2.rst),
       and the slice's first whole sign-off, which timed ``shift`` with +5,669 ps at
       SS and found 46 scan enable pins over their slew limit
       (runs/slice_signoff_1.rst). The scan shift simulation
       (``scripts/scan_shift_sim.py``, ``make scan-sim-slice scan-sim-top``), with
       the slice's placed netlist, shifts 4 chains of 1,766 flops in the slice
       and 10 chains at the top with no mismatch. The top's whole sign-off timed
       ``shift`` with +5,529 ps at SS (runs/top_signoff_2.rst).
   * - 13
     - The slice ``cl_*`` and ``cap_*`` budgets add 15 ps to the block's, but
       the top's port buffer alone takes 33 to 46 ps at the slow corner, so
       every client port misses the 20 ps correlation by up to 11 ps.
     - medium
     - Slice ``cl_*`` about 520 ps and ``cap_*`` about 430 ps outside.
     - The first flat run (runs/flat_1.rst), the budget revision to version 2
       (Bagheria-MDF plan, section RTL freeze; runs/slice_budgets_2.rst) and
       the final flat run, in which no client or capture port is more than
       20 ps worse than the slice sign-off (runs/flat_2.rst).
   * - 14
     - A spine of 30 um has 468 M7 tracks for about 450 long wires and the
       power drops.
     - low
     - A spine of about 40 um, with the final width from the top's global
       route.
     - The top global route, with no overflow and the tightest spine gcell at
       82% (runs/top_place_1.rst). The routed top has no overflow either
       (runs/top_route_2.rst).

Second review
-------------

The second review of the plan covered the decisions taken after the first:
the replay without an upper limit, the handling of out-of-order ticks, the
snapshot bank priority and the clock's delay to the slices.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A slow client replays pass after pass, and each pass skipped the
       entries newer than ``T_R``. Its busiest instruments had always been
       written again after ``T_R`` by the time the pass reached them, so the
       client never received them.
     - high
     - The upper limit at ``T_R`` is removed, so a pass delivers every
       subscribed entry newer than the bound.
     - ``test=replay``, a slow client with an instrument that keeps changing
       through its pass. Passes.
   * - 2
     - The block's output budgets leave out the clock's delay from the north
       pin to the slices, about 284 ps at 0.4 ps/um over 710 um. A ``cl_*``
       or ``cap_out`` path that closes at the slice then misses in flat
       timing.
     - high
     - Both levels count their budgets from the mean clock arrival at their
       own registers, and the top clocks its registers in line with the
       slices' registers, so the tap delay cancels at the block's ports.
     - The final flat run: slices 5.1 to 12.4 ps after the top at SS, every
       slice port path positive at SS and FF, and the 20 ps correlation held
       (runs/flat_2.rst).
   * - 3
     - A late tick for an instrument replaces a newer snapshot value that a
       replaying cursor has not yet delivered, and that update is lost to
       the client.
     - medium
     - An out-of-order tick does not write the snapshot.
     - ``test=replay``, a late out-of-order tick for an instrument behind a
       stalled client, and the pipeline model's update run, which ends without an
       error while its fault run with out-of-order ticks writing the snapshot is
       found (Bagheria-MDF protocol models, section Results). The bench run
       passes.
   * - 4
     - Four replaying cursors drift apart once one of them stalls, share no
       reads, and a pass can outlast the log.
     - medium
     - On the snapshot banks, the cursor whose pass started first is served
       first.
     - ``model/protocol/pipeline.m``, the sweep run of four cursors
       (Bagheria-MDF protocol models, section Replay sweep), and ``test=replay_four``
       (passes).

Case 2 is closed by the final flat run. The port budgets of both levels count
from the mean clock arrival at the registers, which is the sign-off
convention, and the delay from the north pin to the row taps cancels for the
block's ports because the top's registers are clocked in line with the
slices' registers: 5.1 to 12.4 ps before them at SS and 2.1 to 9.3 ps at FF
(runs/flat_2.rst).
