Surviving mutants answered
==========================

The whole sign-offs of runs/slice_signoff_3.rst and runs/top_signoff_2.rst
left eight drawn mutants alive, all under the bars. Each now has a test that
kills it or a proof that it changes nothing. The mutations are written as
patches in ``tests/survivors/``, each applied only in the named instance, and
``scripts/survivor_runs.sh`` applies one to a copy of the RTL, builds the
bench that should kill it and runs it, after checking that the same bench
passes on the unchanged RTL. The runs below used commit 4795801.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Mutant
     - Answer
     - Failing line
   * - slice, ``~granted[cursor]`` stuck at 0 (``mdf_arbiter.sv:192``)
     - killed by the bench
     - ``client 0 began its pass at entry 309, client 3 was waiting on entry 308`` (``test=replay_four``)
   * - top, ``~fresh`` stuck at 0 in slice 4 cursor 3 (``mdf_cursor.sv:139``)
     - killed by the bench
     - ``client 19 lost 511 instruments in one replay`` (``test=replay``)
   * - top, ``snapshot_count[6]`` inverted in slice 3 cursor 3 (``mdf_cursor.sv:149``)
     - killed by the bench
     - ``client 15 lost 8 instruments in one replay`` (``test=workload`` and ``test=replay_four``)
   * - slice, ``delivered_word[19]`` stuck at 0 (``mdf_registers.sv:165``)
     - killed by the wrap bench
     - ``slice 0 cursor 0 DELIVERED reads fff7ff00, expected ffffff00``
   * - slice, bit 27 of ``position + 1`` stuck at 0 (``mdf_cursor.sv:175``)
     - killed by the wrap bench
     - ``client 3 entry 0 ... was not expected``
   * - top, bit 30 of ``delivered_word + 1`` stuck at 0 in slice 4 (``mdf_registers.sv:169``)
     - killed by the wrap bench
     - ``slice 4 cursor 2 DELIVERED reads 800006fa, expected 000006fa``
   * - slice, ``cancel & pending_log`` stuck at 1 (``mdf_cursor.sv:178``)
     - proved equivalent
     - base case and induction pass
   * - slice, ``cancel & pending_log`` stuck at 0 (``mdf_cursor.sv:178``)
     - proved equivalent
     - base case and induction pass

The sign-off's own mutant runs on the bench of commit c6098b9 agree for the
first three: the slice catches all 30 of its first draw (the arbiter mutant
included) and 16 of 20 control mutants, and the top all 30 and 19 of 20
(runs/make_signoff_1.rst).

Counter bits
------------

The three counter bits show only after 2^19 or more deliveries to one cursor,
which no bench run of the sign-off reaches in its time. The wrap bench
(``tests/mdf_wrap_tb.sv``) preloads the counters, positions and sequence
numbers near 2^32 in the RTL and checks every modulo-2^32 compare across the
wrap, so it kills all three. It writes into the RTL's registers, which the
sign-off's netlist runs do not have, so the sign-off cannot run it, and the
three stay survivors in the sign-off's count. ``make survivor-wrap`` repeats
these kills in CI.

Equivalence of the restore
--------------------------

``make survivor-proofs`` builds a miter of the original and the mutated
``mdf_cursor`` (prefetch depth 8) from a start of zeros and a reset, asserts
every output equal in every cycle, and proves it by k-induction to depth 8
with 30 helper invariants (every register equal but ``position``,
``position`` equal outside the idle state, no log request pending in a
replay). Both mutants pass the base case and the induction, in about 49
seconds together. The restore at line 178 acts only on an enable clear, after
which the idle cursor reloads ``position`` from the head before reading it,
or when a live cursor falls behind, where the pass start loads the head
first. With the bit-27 patch in place of either mutant, the same proof finds
a counterexample at step 5.

What was not run
----------------

The main-bench survivor runs took 57 minutes, almost all of it building the
bench three times, so CI runs only the wrap survivors and the proofs;
``make test`` runs all of them.
