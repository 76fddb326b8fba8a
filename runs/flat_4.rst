Scan enable floor
=================

The flat scan enable pass of release 1.3 read +0.03 ps of hold at FF, at
``u_status.memory[7][4]$_DFFE_PP_/SE`` (runs/release_6.rst), and passed,
because the check failed only on negative slack. The check now fails when
the worst setup or hold slack of the scan flops' or the clock gates' scan
enable, at SS or FF, is under a floor of +3.0 ps (``FLAT_SCAN_FLOOR_PS`` in
``scripts/flat.mk``, commit 2d5345c). Its other failures stay: a missing
corner table, a line that does not parse, a missing row, a pin that no path
reaches and a pin with negative slack. A row that names no known check or
repeats one, and an empty list of corners, now fail too. Slacks are printed to
0.01 ps, where the report of release 1.3 printed 0.0.

No flat session was run. Both runs below read tables that release 1.3's
``make release`` wrote at 08f112e, on the layouts of 5dd9957.

Release 1.3's tables
--------------------

The two ``scan_enable.tsv`` tables were copied into ``build/flat/scan_enable``,
and the check ran through its make target, with the tables kept as they were::

   make flat-scan-enable -o build/flat/scan_enable/SS/scan_enable.tsv \
       -o build/flat/scan_enable/FF/scan_enable.tsv

It failed at FF, as it should (make exit 2)::

   scan enable: tables in build/flat/scan_enable, floor +3.0 ps
     SS      scan_flop   hold     59029    59029         0       33.40  u_status.memory[7][4]$_DFFE_PP_/SE
     FF      scan_flop   hold     59029    59029         0        0.03  u_status.memory[7][4]$_DFFE_PP_/SE
     FAIL FF scan_flop hold: worst +0.03 ps, under the floor of +3.0 ps, at u_status.memory[7][4]$_DFFE_PP_/SE from scan_en
   scan enable: FAIL 1 failing checks over corners SS FF, floor +3.0 ps

The same tables, before and after the floor (the earlier figures are those
of release 1.3's ``scan_enable.rpt``):

====================================  ======================  =======================
Release 1.3's tables                  Check before 2d5345c    Check at 2d5345c
====================================  ======================  =======================
Least slack passed                    0 ps                    +3.0 ps
Scan flops, worst hold, SS / FF       +33.4 / 0.0 ps          +33.40 / +0.03 ps
Clock gates, worst hold, SS / FF      +670.2 / +342.6 ps      +670.24 / +342.58 ps
Worst setup, SS / FF (ps)             +3,011.9 / +4,379.9     +3,011.93 / +4,379.93
Failing checks                        0                       1
Verdict                               PASS                    FAIL
====================================  ======================  =======================

Planted cases
-------------

``make flat-scan-enable-bad-inputs`` (commit 476d5c3) copies the same two
tables, committed in ``tests/cases/flat_scan_enable/release_1.3``, and plants
one fault in each copy. It needs no flat run and took under a second::

   scan enable floor: release 1.3 as run
     rejected as it should be: 'FF scan_flop hold: worst +0.03 ps, under the floor'
   scan enable floor: hold at FF raised to the floor
     accepted as it should be: 'scan enable: PASS'
   scan enable floor: hold at FF 0.01 ps under the floor
     rejected as it should be: 'FF scan_flop hold: worst +2.99 ps, under the floor'
   scan enable floor: clock gate setup at SS under the floor
     rejected as it should be: 'SS clock_gate setup: worst +1.50 ps'
   scan enable floor: no FF table
     rejected as it should be: 'FF: no scan enable timing'
   scan enable floor: unparsed slack at FF
     rejected as it should be: 'does not parse'
   scan enable floor: no clock gate hold row at SS
     rejected as it should be: 'SS clock_gate hold: no row'
   scan enable floor: 7 of 7 cases as expected

``make flat-bad-inputs`` passed its 10 cases on a copy of release 1.3's
``func/SS`` and ``slice/func/SS`` tables and scan enable tables, with the
slice sign-off's timing folder of the same build
(``FLAT_SLICE_TIMING``). Its scan enable copy is now raised to the floor
before each plant.

What was not run
----------------

No flat session ran, so no layout was timed again, and nothing here
changes the scan enable slack. Release 1.3's layouts now fail the flat timing
step of ``make signoff``, until the scan enable hold at FF gains at least
2.97 ps in a new layout.
