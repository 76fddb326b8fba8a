Bagheria-MDF design review
==========================

Bagheria-MDF plan has been reviewed twice, first before any design work and
again after the decisions that changed the architecture. Each review worked
concrete cases through the plan, recomputed its budgets and reported only
faults that it could show with a failing case. The plan was
then changed for every finding except the one marked open.

Each row names the test or run that covers the finding. None of them has been
built or run at this revision, and the table says so in each row. Bench runs
are named by the test that the testbench selects (``test=NAME``).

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
     - bench run test=ready_toggle, with ready held high and toggled every
       cycle, checking each beat once and the rate (not built yet)
   * - 2
     - With ``st_ready`` low and six or seven words in the status FIFO, three
       packets decoded back to back each see room. Their answers arrive later
       on ``rsp_*``, which has no ready, and one is lost.
     - high
     - A status word is reserved at decode, and a packet waits while the FIFO's
       words and the answers in flight make 8.
     - bench run test=status_backpressure, packets back to back until
       ``in_ready`` falls, one answer a packet (not built yet)
   * - 3
     - A slot freed when its last beat is accepted turns around in 7 cycles,
       so depth 2 gives 2/7 of an entry a cycle and depth 3 gives 3/7, below
       the required one in two.
     - medium
     - The slot is freed when its second beat is loaded into the egress
       register, which gives 6 cycles.
     - bench run test=workload at ``PREFETCH_DEPTH`` 2, 3 and 4, measuring
       one entry in three, two and two cycles (not built yet)
   * - 4
     - A client on a quiet channel is replayed twice. Its bound, the last
       tick delivered to it, has not moved since the first replay, so the
       second replay sends the same instruments again.
     - medium
     - The bound is the largest timestamp of the log entries read, filtered
       or not, and becomes at least ``T_R`` after a pass.
     - bench run test=replay_quiet, two replays with a rejoin between them on
       a quiet channel (not built yet)
   * - 5
     - A client that stalls for about 2^31 ticks makes the sequence
       difference wrap. The cursor then skips its replay, or rejoins at a
       rejoin point that the log has long overwritten.
     - high
     - A sticky behind flag, compared every cycle on the position while live
       and on ``R`` while replaying.
     - model/protocol/pipeline.m with a narrow sequence number, and bench run
       test=behind_stall across the flag (neither built yet)
   * - 6
     - A tick with a timestamp far below the previous one sets ``T_R`` so low
       that the replay window is empty, and every instrument changed in
       between is lost. Equal and zero timestamps do the same.
     - medium
     - A tick whose timestamp is not greater than the newest in-order one is
       logged, delivered and counted, and moves no bound. ``T_R`` is the
       newest in-order timestamp.
     - bench run test=order, a backwards, an equal and a zero timestamp
       during a replay (not built yet)
   * - 7
     - With every tick on even instruments, four replaying cursors on
       different rows need 1,024 reads of one snapshot bank, which take
       longer than the log lasts, so every pass ends behind again.
     - medium
     - A cursor that starts a pass joins the row of a cursor already
       replaying, so that their reads are shared. The second review changed
       the arbitration as well (case 4 below).
     - model/protocol/pipeline.m, worst pass against the log's margin, and
       bench run test=replay_four (neither built yet)
   * - 8
     - A mask behind a clock gate that opens only on a register write is not
       reached by the synchronous reset, so from an all-ones start it stays
       all ones after reset.
     - medium
     - Gates in front of reset registers open while reset is asserted, or
       those registers stay on the free clock.
     - sign-off gate simulation from all ones, and bench run test=reset
       reading every mask and counter in the first access after the snapshot
       clear (not built yet)
   * - 9
     - Row clock taps in series along one trunk clock row 3 about 240 ps
       after row 0, and slice 3's ``cl_tdata`` slack falls from 281 ps at the
       slice to about 10 ps flat.
     - high
     - The clock runs to mid-spine and then through equal branches to the
       four taps, which agree within 10 ps at both corners. The flat script
       reports every slice's register arrival.
     - flat timing run at both corners, with the arrival report and the
       20 ps correlation on all eight instances (not made yet)
   * - 10
     - ``rsp_*`` from row 3 crosses 565 to 755 um of spine to the north
       cluster, 260 to 437 ps against a budget of 300 ps.
     - medium
     - A return register beside each row, and one fixed answer latency for
       every slice so that the rows merge.
     - top placement timing report on the ``rsp_*`` paths of rows 0 and 3,
       and the flat timing run (not made yet)
   * - 11
     - Feeding each bump at a single point gives about 2.7% of drop in the
       top, above its share of 2%.
     - medium
     - Each bump is modelled as a 16 um pad with source points on the M9
       straps under it, at the pitch in the integration notes.
     - top sign-off IR check with the bump model in its configuration (not
       run yet)
   * - 12
     - Timed in ``func``, ``scan_en`` needs about 514 ps to reach rows 2 and
       3 from the north pin, against 413 ps available.
     - medium
     - ``scan_en`` is held by case analysis in both modes, and the chains
       enter north and leave south.
     - early and full sign-off in both modes, and the scan shift simulation
       through every chain (not built yet)
   * - 13
     - The slice ``cl_*`` and ``cap_*`` budgets add 15 ps to the block's, but
       the top's port buffer alone takes 33 to 46 ps at the slow corner, so
       every client port misses the 20 ps correlation by up to 11 ps.
     - medium
     - Slice ``cl_*`` about 520 ps and ``cap_*`` about 430 ps outside.
     - first flat timing run and the budget revision record, then the final
       flat correlation check (not made yet)
   * - 14
     - A spine of 30 um has 468 M7 tracks for about 450 long wires and the
       power drops.
     - low
     - A spine of about 40 um, with the final width from the top's global
       route.
     - top global route overflow and congestion map (not made yet)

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
     - bench run test=replay_slow, a slow client with a busy instrument
       (not built yet)
   * - 2
     - The block's output budgets leave out the clock's delay from the north
       pin to the slices, about 284 ps at 0.4 ps/um over 710 um. A ``cl_*``
       or ``cap_out`` path that closes at the slice then misses in flat
       timing.
     - high
     - Open. The tap delay is to be counted in every block port budget, with
       a cap on the tap plus the slice's insertion delay, settled with the
       top's clock tree and the first flat run.
     - first flat timing run (not made yet)
   * - 3
     - A late tick for an instrument replaces a newer snapshot value that a
       replaying cursor has not yet delivered, and that update is lost to
       the client.
     - medium
     - An out-of-order tick does not write the snapshot.
     - bench run test=order, a late tick for an instrument with an
       undelivered newer value (not built yet)
   * - 4
     - Four replaying cursors drift apart once one of them stalls, share no
       reads, and a pass can outlast the log.
     - medium
     - On the snapshot banks, the cursor whose pass started first is served
       first.
     - model/protocol/pipeline.m, and bench run test=replay_four (neither
       built yet)
