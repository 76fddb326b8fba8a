Spare cell check 2
==================

Release 1.4 changes the spare flops to the scan flop ``SDFHx1`` and clocks
them by a setting of each level (``tree``, ``tied`` or ``leaf``, see
Bagheria-MDF integration notes, section Using the spare cells). The check
now reads that setting, holds each free flop's ``CLK`` to it, takes the
spare area from the DEF, and reads a list of used spares for each level.
No layout of release 1.4 exists yet, so this run holds the release 1.3
layouts (the build of ``make signoff`` at 5dd9957) to the new check. Their
flops are ``DFFHQNx1`` with ``CLK`` joined before the tree, which is the
``tree`` setting, and they have no ``SI`` or ``SE``. The settings do not
give the setting yet, so it was given on the command line. The files read
were copies of that build:

=========  ======================================  ==================
Level      File                                    sha256 (first 16)
=========  ======================================  ==================
slice      ``mdf_slice/layout/final.def``          3b592d9eb030ff01
slice      ``mdf_slice/layout/5_1_spares.csv``     adc589cf68e137b4
top        ``mdf_top/layout/final.def``            3293f7e19896063b
top        ``mdf_top/layout/5_1_spares.csv``       eb7875c1318eb56c
=========  ======================================  ==================

The scripts are those of commit d88a2bc, run on three CPUs::

   make check-spares spares-bad-inputs spare-tables CPUS=12-14 THREADS=3 \
       SPARES_SLICE_CLOCKING=tree SPARES_TOP_CLOCKING=tree

Without the two settings on the command line the check stops at once with
``FAIL  the level's settings give no spare clocking``.

Layouts as given
----------------

Both levels pass with empty used lists, with the same figures as in
runs/spares_1.rst except for the top's standard-cell area, which includes
the hold buffers of the top's ECO:

.. code-block:: text

   spares: clock network of clk, 414 nets, 319 behind clock gates, 40 ungated leaf nets
   spares: 72 free flop clocks on 28 nets as the tree scheme needs, driven by BUFx12f_ASAP7_75t_SL
   spares: free area 67.18 um2 of 576 placed spares (0.00 um2 used) over 4520.6 um2 of standard cells, share 1.49% (target 1 to 2%)
   spares: worst register reach 18.4 um (at most 30), u_cursor_3.slots\[0\].entry\[95\]$_DFF_P_ to cluster 1; 7064 of 7064 registers within reach
   spares: PASS

The top reads 29.86 um2 over 1,941.9 um2 (1.54%) and 35.5 um. The clock
network is traced from the ``clk`` port through buffers, inverters and
clock gates, and it reaches the clock pin of every register of both levels.
The same layouts also pass under the ``leaf`` setting, because the tree
builder hung every spare flop on an ungated leaf net.

Bad inputs
----------

``make spares-bad-inputs`` writes copies of each level's DEF, spare list or
used list in ``build/checks/spares/bad_inputs``, one fault each, and runs
the check on each. A bad copy must fail with a line that names its fault,
and a good copy must pass. Both levels passed, 24 copies each, in about
4 minutes for the slice and 5 for the top. The figures are failure lines.

=========================================================  ===========  ==========  =========
Copy                                                        Setting      Slice       Top
=========================================================  ===========  ==========  =========
gate removed with its connections                           tree         1           1
gate input taken off the tie net                            tree         1           1
flop ``D`` taken off the tie net                            tree         1           1
flop moved 0.216 um east                                    tree         1           1
gate output put on a functional net                         tree         1           1
gate resized                                                tree         1           1
gate input moved to another cluster's tie net               tree         2           23
flop clock pin taken off its net                            tree         1           1
flop clock on a clock gate's output net                     tree, leaf   1, 1        1, 1
flop clock on a signal net                                  tree, leaf   1, 1        1, 1
flop clock on a tree net that drives buffers                leaf         1           1
layout as given, flop clocks not on the tie                 tied         73          33
every free flop clock moved to its tie net                  tied         pass        pass
layout as given                                             leaf         pass        pass
last clusters removed, share below 1%                       tree         1           2
a copy of every cluster placed on it, share above 2%        tree         1           1
clusters moved half the die away, a register out of reach   tree         2           5
used list names a spare still on its tie                    tree         2           2
used spare with its inputs on a signal net, output free     tree         1           1
used spare buffer put in front of one load of a signal net  tree         pass        pass
spare list missing                                          tree         cannot run  cannot run
used list missing                                           tree         cannot run  cannot run
=========================================================  ===========  ==========  =========

Some of the slice's lines:

.. code-block:: text

   FAIL  spare_c00_dff_1: clock pin CLK is on net _07833_, behind the clock gate u_registers.u_response_gate.u_icg
   FAIL  spare_c00_dff_1: clock pin CLK is on net _00001_, which is not on the clock network
   FAIL  spare_c00_dff_1: clock pin CLK is on net clknet_0_clk, which drives further clock tree cells, not on a leaf net
   FAIL  spare_c00_dff_0: clock pin CLK is on net clknet_leaf_24_clk, not on its cluster's tie net (spare_c00_tie_net) as the tied clocking needs
   FAIL  free spare area 44.79 um2 is 0.996% of the standard-cell area 4498.2 um2, outside 1 to 2%
   FAIL  free spare area 134.37 um2 is 2.929% of the standard-cell area 4587.8 um2, outside 1 to 2%
   FAIL  register u_cursor_2.slots\[3\].entry\[117\]$_DFF_P_ at (7.695, 44.955) is 30.2 um from the farthest cell of the nearest complete cluster (23), more than 30 um
   FAIL  spare_c35_xor2_0: used by planted, yet it drives no load

No single cluster of the slice is the only one within reach of a register.
With any one cluster left out, the farthest register is 28.2 um from a
whole cluster, so the slice's copy moves both clusters within reach of
``u_cursor_2.slots[3].entry[117]`` (clusters 19 and 10). In the top,
cluster 8 alone covers the registers ``u_broadcast.u_row_1.bc_data[51]``
to ``[55]``, and moving it leaves them 50.5 to 51.8 um from the next. The
share copies remove the clusters placed last, which the placement stage
added for the share, 12 in the slice and 6 in the top. In the top the
removal also leaves one register beyond reach, hence two lines.

Used spares
-----------

Both used lists (``eco/mdf_slice.used_spares.csv`` and
``eco/mdf_top.used_spares.csv``) are empty in this release. A copy of the
slice's list that names ``spare_c12_nor2_0``, which is still tied, fails
(``make check-spares-slice SPARES_SLICE_USED=...``):

.. code-block:: text

   FAIL  spare_c12_nor2_0: used by planted, yet every input is still on its tie (spare_c12_tie_net)
   FAIL  spare_c12_nor2_0: used by planted, yet it drives no load
   spares: 1 clusters hold used spares and no longer count for reach (12)
   spares: free area 67.10 um2 of 575 placed spares (0.09 um2 used) over 4520.6 um2 of standard cells, share 1.48% (target 1 to 2%)
   spares: worst register reach 23.6 um (at most 30), u_cursor_3.slots\[7\].entry\[53\]$_DFF_P_ to cluster 25; 7064 of 7064 registers within reach

With cluster 12 out, the worst reach rises from 18.4 to 23.6 um and stays
within the target.

Spare tables
------------

``make spare-tables`` timed the spare flops' clock pins in four layout tool
sessions (11.7 s in all) on the sign-off netlists and parasitics of
5dd9957, in the functional constraints, and wrote both tables. Every free
flop has an arrival at both corners, and its clock net in the timed netlist
is the one in the DEF:

=====  ======  ==================  ==================
Level  Corner  Late (ps)           Early (ps)
=====  ======  ==================  ==================
slice  SS      178.7 to 186.8      151.9 to 160.4
slice  FF      114.8 to 122.3      97.4 to 105.5
top    SS      473.7 to 494.3      417.7 to 432.1
top    FF      328.8 to 350.5      290.8 to 308.3
=====  ======  ==================  ==================

The table writer failed as it should on two planted arrival files, one
without the row of ``spare_c05_dff_1/CLK`` and one that put
``spare_c06_dff_0/CLK`` on ``clknet_0_clk``, and wrote no table.

A first version of the table's make rule named the layout's DEF, netlist
and parasitics as prerequisites, and make rebuilt the slice's layout from
synthesis in the build folder. That rebuild gave the same final DEF and
spare list, byte for byte. The rule now names no layout file.

Not checked
-----------

- No layout with ``SDFHx1`` spare flops, or built under the ``tied`` or
  ``leaf`` setting, has been checked. The ``tied`` and ``leaf`` settings
  were tried on the copies above only. The ``SI`` and ``SE`` pins were not
  exercised, since the release 1.3 flops lack them.
- The arrivals were not compared with the sign-off's own clock figures.
- ``make handoff`` still calls ``scripts/spare_table.py`` without the used
  list, the setting and the arrival files, and fails there until
  ``flow/handoff.mk`` passes them.
- ``make signoff`` does not run the check.
