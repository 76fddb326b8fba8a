Spare cell check on the release 1.4 layouts
===========================================

``make spares-bad-inputs`` ran on the layouts of ``make signoff`` at 6a71d05,
the first with the spare flops as scan flops (``SDFHx1_ASAP7_75t_L``, with
``D``, ``SI`` and ``SE`` on the cluster's tie) and with the ``tree`` clocking
of the settings. It took 45 s on one core. The good layouts pass
``make check-spares`` in make signoff:

=====  ========  =====  ===============  ==============  ===============================
Level  Clusters  Cells  Free spare area  Share of cells  Farthest register from a
                                                         whole cluster
=====  ========  =====  ===============  ==============  ===============================
slice  33        528    66.40 um2        1.47%           21.0 um (at most 30)
top    15        240    30.18 um2        1.50%           37.9 um (at most 50)
=====  ========  =====  ===============  ==============  ===============================

The check found the 66 slice spare flops' clocks on 26 leaf nets driven by
``BUFx12f_ASAP7_75t_SL`` and the top's 30 on 13 nets, ungated, as the tree
scheme needs.

Each level's 26 planted copies were judged as expected:
``bad inputs: mdf_slice PASS, each of 26 copies judged as expected`` and the
same for ``mdf_top``. The copies that this release adds:

================================================================  ==================
Planted copy (slice)                                              Verdict
================================================================  ==================
``SE`` and ``SI`` of ``spare_c00_dff_0`` taken off the tie        both rejected
the last 11 clusters removed from the DEF and the list            rejected, 0.988%
a copy of each of the 33 clusters placed                          rejected, 2.905%
clusters 3 and 13 moved by half the die                           rejected, 31.0 um
a flop's clock on a clock gate's net, under tree and leaf         rejected
a flop's clock on a signal net, under tree and leaf               rejected
a flop's clock on an inner tree net that drives buffers (leaf)    rejected
the layout as given under ``tied`` (clocks not on the tie)        rejected
every free flop's clock on its tie, under ``tied``                passes
``spare_c01_xor2_0`` named as used while still on its tie         rejected
``spare_c01_xor2_0`` named as used, inputs on a net, output free  rejected
``spare_c01_buf_0`` named as used, buffering a functional net     passes
a used spare list that does not exist                             rejected
================================================================  ==================

The top's copies are the same kinds, with the top's clusters, and the
planted used spare is ``spare_north_c00_xor2_0``. In the top's moved-cluster
copy, registers of row 1 lay up to 52.9 um from a whole cluster.
