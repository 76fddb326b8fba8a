Spare cell check 1
==================

This run holds the first release 1.3 layouts with spare cells to the spare
lists that their placement stage wrote, and shows the check rejecting each
planted fault. It read these files, which the layout stages of commit e0b0175 had just
written and which no sign-off had yet run on:

=========  ======================================  ==================
Level      File                                    sha256 (first 16)
=========  ======================================  ==================
slice      ``mdf_slice/layout/final.def``          3b592d9eb030ff01
slice      ``mdf_slice/layout/5_1_spares.csv``     adc589cf68e137b4
top        ``mdf_top/layout/final.def``            beb214ce965cecb2
top        ``mdf_top/layout/5_1_spares.csv``       eb7875c1318eb56c
=========  ======================================  ==================

The scripts are those of commit 0b9a30b, run on one core with the layout
folders given on the command line::

   make check-spares spares-bad-inputs spare-pictures \
       SPARES_SLICE_LAYOUT=<slice layout> SPARES_TOP_LAYOUT=<top layout>

On a build whose ``make signoff`` has finished, the same targets without
the two folders read ``build/``, and ``make check-spares spares-bad-inputs
> build/spares_1.log`` gives every line quoted here again.

Layouts as built
----------------

Both levels pass. Every listed spare is in its DEF, fixed where the list
puts it, and every cluster is whole. The spare flops' clock pins are on
clock tree leaf nets, driven by SLVT clock buffers (``BUFx12f`` in the
slice, ``BUFx4`` to ``BUFx12f`` in the top).

=====================================  ===================  ===================  ======
Figure                                 Slice                Top                  Target
=====================================  ===================  ===================  ======
Clusters, whole                        36 of 36             16 of 16             every
Cells (gate, flop, tie, constant)      432, 72, 36, 36      192, 32, 16, 16      given
Spare area, share of standard cells    67.18 um2, 1.49%     29.86 um2, 1.54%     1 to 2%
Standard-cell area, spares included    4,520.6 um2          1,938.2 um2          given
Flop clock nets                        28 leaf nets         16 leaf nets         driven
Worst register reach                   18.4 um              35.5 um              30 / 50 um
=====================================  ===================  ===================  ======

The farthest registers are the slice's ``u_cursor_3.slots[0].entry[95]`` and
the top's ``u_ingress.skid_data[15]``. The check takes 3 s on the slice and
4 s on the top. Reach is measured from each register's centre to the centre
of the farthest cell of the nearest whole cluster, so it is the worst case
for any cell of that cluster. The same check on the slice's DEF after the
spare stage, before the clock tree, failed as it should: all 72 spare flops
had their clock pin on the port net ``clk``, which no cell drives, so no
cluster was whole. Had every cluster counted, its worst reach would have
been 18.6 um, the figure that the spare stage reports for itself.

Bad inputs
----------

``make spares-bad-inputs`` writes eight bad copies of each level from the
files above, one fault each, and passes only if the check exits non-zero
with a failure line that names the planted fault and was not there on the
layout as given. Both levels passed it (85 s for both). The slice's lines:

.. code-block:: text

   FAIL  spare_c00_xor2_0: missing from the DEF
   FAIL  spare_c00_xnor2_0: input A is unconnected
   FAIL  spare_c00_dff_0: moved, at (19.008, 62.370) FS in the DEF, listed at (18.792, 62.370) FS
   FAIL  spare_c00_nand2_0: output Y drives net _00001_ to 3 pins (_19464_/A,
         u_registers.rsp_rdata\[0\]$_DFF_P_/QN, u_registers.rsp_rdata\[2\]$_DFF_P_/SI)
   FAIL  spare_c00_nand2_1: resized, a NAND2x1p5_ASAP7_75t_L in the DEF, listed as NAND2x1_ASAP7_75t_L
   FAIL  spare_c01_xor2_0: input A is on net spare_c00_tie_net, not on the output net of
         spare_c01_tie_lo_0 (spare_c01_tie_net)
   FAIL  spare_c00_tie_lo_0: tie net spare_c00_tie_net reaches spare_c01_xor2_0/A, which is no
         spare input of cluster 0
   FAIL  spare_c35_dff_1: clock pin CLK is unconnected
   FAIL  spare list build/checks/spares/bad_inputs/mdf_slice/missing.csv is missing

Every copy failed on its own fault alone, with one failure line, or two
for the input moved to another cluster's tie net. In the top that copy
failed 23 times: it breaks cluster 0 in the north cluster and the one
cluster beside row 3, and a broken cluster no longer counts for reach, so
the registers of row 3 lay up to 165.3 um from the next whole cluster. The
check lists the 20 farthest such registers and counts the rest.

==================================================  =============  =============
Planted fault                                       Slice          Top
==================================================  =============  =============
gate removed with its connections                   1 failure      1 failure
gate input taken off the tie net                    1              1
flop moved 0.216 um east                            1              1
gate output put on the functional net ``_00001_``   1              1
gate resized to ``NAND2x1p5``                       1              1
gate input moved to cluster 0's tie net             2              23
flop clock pin taken off its net                    1              1
spare list missing                                  could not run  could not run
==================================================  =============  =============

Not checked
-----------

The check reads the DEF only. It does not time the spare flops, and it
takes any cell output as a clock driver, so a spare flop behind a clock gate
would pass. The run above shows buffers alone. No sign-off ran on these
layouts, and ``make signoff`` does not yet run the check. The placement
states FIRM and COVER did not occur. The top's slice LEF was the one that
the top was built with (``mdf_top/layout/slice/mdf_slice.lef``).

The pictures (``make spare-pictures``) of these layouts are
runs/spares_1_slice.png and runs/spares_1_top.png.
