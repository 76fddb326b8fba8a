Protocol models
===============

The order of a slice's log, watermark, replay and rejoin rules is checked
with two Murphi models in ``model/protocol``. ``messages.m`` holds the
writer, the watermark, the cursors, the bank and the snapshot arbiter as
agents that exchange messages. A message that arrives in a state that does
not expect it is an error. ``pipeline.m`` is the slice pipeline cycle by
cycle, from the write to the egress register, with the stalls and bypasses
given in the Bagheria-MDF interface. Both are explicit-state models checked
with Rumur.

Running the models
------------------

You run every model with ``make model`` and every planted fault with
``make model-faults``. Both install the ``rumur`` package when it is missing,
generate the verifier's C code, compile it with ``-O2 -mcx16``, and run it on
two threads with a limit of 300 s. A run fails when its verifier finds an
error or passes the limit. A fault run fails when its verifier does not find
the fault. Each run writes its copy of the model, the verifier and its log
(``NAME.log``, with the full counterexample trace) to ``build/model``. One
model file serves several runs, because ``model/run_model.sh`` rewrites the
constants listed on the make line in a copy of the file.

``make model`` takes about 6 minutes and ``make model-faults`` about 3,
compilation included. Neither is part of CI.

Message model
-------------

The writer appends a tick to the log and, when it is in order, to the
snapshot, and moves the watermark. Every enabled cursor checks the move in
the same step, because the hardware compares in every cycle. The cursor
states are idle, live, behind, starting (a pass start sent to the snapshot
arbiter) and replay. The messages are the following.

==================  ======================  ==========================================
Message             From, to                Contents
==================  ======================  ==========================================
read request        cursor, bank            log position or snapshot entry
grant and data      bank, cursor            the row, read when the bank serves it
pass start          cursor, arbiter         rejoin point and newest stamp recorded
start entry         arbiter, cursor         current entry of the oldest settled pass
pass end            cursor, arbiter         pass done, rejoined or abandoned
enable, disable     host, cursor            CONTROL bit 0 written with a new value
==================  ======================  ==========================================

The bank may serve a log request after at most ``WAIT`` (2) more writes. This
is the bound that the pipeline model proves for the hardware. Each cursor
has one request outstanding and an inbox of two messages.

=====================  ===============  ==================================
Run                    Cursors          Other sizes
=====================  ===============  ==================================
``messages``           2                1 instrument, no CONTROL writes
``messages-control``   1                2 instruments, enable and disable
=====================  ===============  ==================================

Both runs use a log of 4 entries, a guard of 2, sequence numbers modulo 8,
timestamps 0 and 1 with out-of-order ticks (zero and equal) allowed, and at
most 8 writes. The subscription masks are fixed: cursor 0 takes every
channel and cursor 1 the even instruments.

The model checks that no overwritten log row is read, that after a pass that
rejoins the client has received, for every subscribed instrument, an entry
at least as new as the newest in-order tick before the rejoin point, that no
message arrives unexpected, and that from every state each cursor can reach
idle, or live with nothing outstanding (a Rumur liveness property).

Pipeline model
--------------

One cycle is one rule. It holds the write and head update, one arbiter for
each log and snapshot bank, the request register, the grant and read, the
read register after the mux, the filter, the prefetch buffer with its slot
reservation and release at the second beat, and the egress register with a
client that may hold ``cl_tready`` low in any cycle. Other cursors' requests
can take a bank away from the cursor under check.

==========================  ==================================================
Rule                        As modelled
==========================  ==================================================
Write and reads, one bank   the write wins, the reads wait a cycle
Snapshot claim              every tick claims its snapshot bank, in order or not
Log bank arbiter            rotating priority, one row a cycle, same row shared
Snapshot bank arbiter       oldest pass first, lower cursor first on a tie
Behind flag                 registered, sticky, compared in every cycle with
                            the waiting request's position, the position, or
                            the rejoin point during a pass
Waiting log request         withdrawn in the cycle after the flag sets, unless
                            it is granted in that cycle
Pass start                  in the cycle after the flag sets, rejoin point is
                            the head register, newest stamp its register
Pass join                   first load takes the current entry of the oldest
                            settled pass, then wraps
Pass end                    at the load of the last entry, rejoin or new pass
                            on the flag in that cycle
Bound                       updated at the filter, raised to the pass stamp
                            when the last entry of a pass is filtered
==========================  ==================================================

Three runs cover the three questions.

``pipeline-guard``
  One cursor in full and one other cursor that may ask for any log row in
  any cycle and holds its request until granted. Two log banks of two rows
  (4 entries), sequence numbers modulo 8, a guard of 2, prefetch depth 2, a
  write in any cycle, a client that stalls at will, a filter that keeps or
  drops any entry, and CONTROL enable and disable in any cycle. It checks
  that no overwritten row is read, that log entries pass the filter in
  sequence order, and that every reserved slot is held by the request, the
  read register or the buffer.

``pipeline-update``
  As above with real contents: two instruments on two channels, timestamps
  0 to 2, out-of-order ticks with a zero or equal stamp, and a client that is
  always ready. It checks that a pass that rejoins delivers, for every
  subscribed instrument, an entry at least as new as the newest in-order
  tick written before the rejoin point.

``pipeline-sweep``
  The worst pass of four cursors. Eight snapshot entries (four rows a bank),
  prefetch depth 2, a tick exactly every second cycle and every tick into
  snapshot bank 0. Each cursor may start one pass in any cycle. The clients
  are always ready, and each cursor keeps the entries of its own mask
  (cursors 0 and 3 every entry, cursor 1 the even and cursor 2 the odd
  entries), so that the cursors drift apart. The log is left out of this
  run. It checks that a pass ends, at the load of its last entry, within 15
  writes of its start. That is the full log margin scaled to the snapshot
  size (1,008 x 8 / 512 = 15.75).

Results
-------

==========================  =============  =======  =========================
Run                         States         Time     Result
==========================  =============  =======  =========================
``messages``                1,760,359      36 s     no error
``messages-control``        1,635,072      17 s     no error
``pipeline-guard``          251,480        98 s     no error
``pipeline-update``         3,242,589      76 s     no error
``pipeline-sweep``          961,731        50 s     no error
==========================  =============  =======  =========================

Every planted fault is found. The state count at which a fault is found
varies a little from run to run, because two threads share the search.

===========================  ==================================  ===========  ======
Fault run                    Fault planted                       States       Time
===========================  ==================================  ===========  ======
``fault-messages-guard``     guard 0                             255          0 s
``fault-messages-start``     start entry of an abandoned pass    12,112       0 s
                             is taken
``fault-pipeline-guard``     guard 1                             12,155       3 s
``fault-pipeline-cancel``    waiting log request not withdrawn   25,520       6 s
``fault-pipeline-sticky``    behind flag recomputed each cycle   154,230      52 s
``fault-pipeline-update``    out-of-order ticks write the        83,148       1 s
                             snapshot
``fault-pipeline-sweep``     every pass starts at entry 0        223,727      12 s
===========================  ==================================  ===========  ======

Guard
~~~~~

The smallest guard that holds is 2 entries. A guard of 1 fails. The reason
is the registered flag: the last compare that passed is one cycle before the
flag can set, and a waiting request can still be granted in the cycle after
the flag sets. At most two writes land in these two cycles, because the head
moves by at most one entry a cycle. The bound does not depend on the log
size, the number of cursors or banks, or the client, so the full design needs
2 as well. The interface's 16 leaves 14 entries to spare.

The bound holds only because the waiting request is withdrawn. If a request
loaded before the flag set stays in the request register until it is
granted, the guard must also cover the longest wait in the arbiter. At the
model's size no guard up to the log size holds then. In the full design a
log request can lose to three other cursors' rows and to about two write
claims of its bank, a wait of about 5 cycles, so the guard would have to be
about 7. This figure is derived by hand and was not model-checked.

Replay sweep
~~~~~~~~~~~~

With shared sweeps and the oldest pass served first, the worst pass of the
reduced sweep ends 15 writes after its start. That is within the scaled
margin of 15 with no entry to spare, and a margin of 14 fails. Without the
join, with every pass started at entry 0, four passes started in cycles 3,
4, 6 and 7 are on different rows, and cursor 1's pass takes more than 15
writes. The join is what keeps the pass short. Rotating priority on the
snapshot banks instead of the oldest pass first also stays within 15 at this
size.

At full size the bound comes from the egress, not the snapshot bank. A
cursor that delivers every entry moves one entry every three cycles at
depth 2 and one every two cycles at depth 4. A pass of 512 entries then
takes about 1,536 or 1,024 cycles, that is 768 or 512 ticks at one tick
every two cycles, against the margin of 1,008. A pass of a client that
stalls has no bound. That cursor ends its pass behind and starts another,
as the interface requires, but does not hold up the others, because it asks
for no entry while its buffer is full.

Decisions and open points
~~~~~~~~~~~~~~~~~~~~~~~~~

The models needed the following rules, which the interface does not state.

* A log request that has not been granted by the cycle after the behind flag
  sets is withdrawn. The guard of the interface depends on it.
* A CONTROL write that clears enable withdraws a request that is not granted
  in that cycle. A request granted in that cycle is delivered.
* The start entry of a pass is taken from the arbiter in the cycle of the
  pass's first load. A pass abandoned by a disable leaves no start entry
  behind, so a cursor enabled again starts live at the head.
* A pass joins the oldest settled pass, and two passes started in the same
  cycle count the lower cursor as the earlier one.
* An out-of-order tick claims its snapshot bank although it writes nothing
  there, so snapshot reads wait a cycle as for any write.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models do not cover the mask write while entries are buffered, the
register interface, reset and the snapshot clear, the top's ingress and
broadcast, or ``tdata`` and ``tuser`` contents. The pipeline model has one
cursor in full with one other cursor as a requester only, two log banks
instead of four, and prefetch depth 2. Its liveness was not checked, because
Rumur's liveness pass does not end within the limit on it. Only the message
model checks that every cursor can drain. The message model allows 8 writes
and one outstanding request a cursor. The sweep run allows one pass a cursor
and clients that are always ready. A run with one stalling client was
started but did not end within the limit, so the statement above on
stalling clients is derived, not checked.

Bench cases
-----------

Each counterexample is written below as a case for the slice testbench at
full size. ``h`` is the slice head and ``p`` the cursor's position.

Guard boundary (``fault-pipeline-guard``)
  Subscribe cursor 0 to every channel and hold its ``cl_tready`` low until
  its buffer is full. Send ticks on consecutive cycles so that every write
  claims the bank of the cursor's next position in the cycle after it asks.
  Release ``tready`` so that the cursor asks for ``p`` when ``h - p`` is 1,008,
  keep writing one tick a cycle, and let another cursor ask for another row
  of the same bank in the next cycle. Expected: the behind flag (STATE bit 4)
  sets when ``h - p`` reaches 1,009, REPLAYS counts one, and no entry with a
  sequence older than ``h - 1,024`` at its read is delivered.

Waiting request at the flag (``fault-pipeline-cancel``)
  As above, with three other cursors asking for other rows of the bank of
  ``p`` in the cycles after the request. Expected: the request is withdrawn in
  the cycle after the flag sets, POSITION reads ``p`` until the pass starts,
  and the next entries are replayed snapshot entries (``tuser`` high).

Rejoin point behind during a stalled pass (``fault-pipeline-sticky``)
  Let cursor 0 fall behind, then hold its ``tready`` low with one entry in its
  buffer while 1,030 ticks are written at one a cycle, then release it.
  Expected: STATE bit 4 sets 1,009 ticks after the pass start and stays set
  until the pass ends, the pass is followed by a new pass (REPLAYS counts
  two) and not by a rejoin, and no log entry is delivered between the two
  passes. The aliasing after 2^31 ticks is reached only in the model.

Out-of-order tick during a replay (``fault-pipeline-update``)
  Write instrument 0 with timestamp 1, then with timestamp 0, then with
  timestamp 2, then with timestamp 0 again, and make cursor 0 fall behind in
  the next cycle. Expected: ORDER_ERRORS counts two, the pass delivers
  instrument 0 with timestamp 2 and ``tuser`` high, or the log delivered it
  before the pass, and the snapshot entry of instrument 0 holds timestamp 2.

Four passes on one snapshot bank (``fault-pipeline-sweep``)
  Subscribe cursors 0 and 3 to every channel, cursor 1 to the even and
  cursor 2 to the odd instruments, and write only even instruments at one
  tick every two cycles. Make the cursors fall behind in cycles 3, 4, 6 and
  7 (in the order 0, 2, 3, 1), with every client ready. Expected: every
  pass ends with a rejoin, REPLAYS counts one for each cursor, and no cursor
  starts a second pass.

Disable at the pass start (``fault-messages-start``)
  Make cursor 0 fall behind and, in the cycle in which its pass starts,
  clear its enable. Set enable again in the next access. Expected: the
  cursor is live at the head (STATE reads 1, POSITION reads HEAD), REPLAYS
  counts one, and no entry with ``tuser`` high leaves after the enable.

Guard 0 (``fault-messages-guard``)
  With the log full and cursor 0 at the oldest entry, ask for that entry
  and write one tick before the read. This case is covered by the guard
  boundary case above and needs no bench case of its own.
