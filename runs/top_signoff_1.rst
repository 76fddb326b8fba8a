First whole sign-off of the top
===============================

The sign-off command ran every check of ``signoff/mdf_top.toml`` on the routed
top of ``runs/top_route_3.rst`` (flow at commit 85b0f09, built on the views and
GDS of the signed-off slice), with the bench of commit 6a6ab18. The slices are
taken from their views and their GDS, and each slice counts with its own run
(``runs/slice_signoff_2.rst``).

Results
-------

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
lock, design, size, bench, coverage    pass (coverage 100% of lines and branches)
mutants                                pass
gatesim                                pass, 24 of 24 runs on both netlists
rtl, structure, crossings, equiv       pass
placement, macros, grid, lvs, routing  pass
corners, parasitics, electrical        pass
clocks, sdc, constrained, exceptions   pass
power, ir                              pass
slack                                  fail, 33 of 36 items
drc, levels, record                    not finished when recorded
=====================================  ==============================================

The slack check fails on three items::

   fail setup/func/SS: -0.023385 ns (at least 0), cl_tready[17] to
   u_slice_4/cl_tready[1]; 22 of 7758 endpoints miss, by 0.2999 ns in all
   fail hold/func/FF: -0.00635 ns (at least 0), in_data[32] to
   u_ingress.skid_data[32]$_DFFE_PP_/D; 10 of 7758 endpoints miss
   fail hold/shift/FF: -0.006332 ns (at least 0), in_data[32] to
   u_ingress.skid_data[32]$_DFFE_PP_/D; 10 of 7758 endpoints miss

The static drop is 1.21% on VDD and 1.69% on VSS, fed at the 816 and 640
source points of the bump model, against the top's share of 2%. With the
slice's 0.55% the worst rail comes to 2.24% of the 3% in all. The drop rests
on the SRAMs' 5 mW each of the specification, so it is an estimate.

Diagnosis
---------

The client ready input has 445 ps outside the block, the top's port buffer
(about 27 ps at SS) and the hold buffers that FF needs, and then meets the
slice's setup arc at ``cl_tready`` (98.5 ps at SS). Version 1 of the slice
budget gave the top 75 ps for all of that, and the routed top needs about
100. The first flat run (``runs/flat_1.rst``) shows the same loss on every
client port, and version 2 of the slice budget moves ``cl_*`` from 520 to
580 ps, which takes the 23 ps from the slice's own +39 ps of setup slack on
that path. The ingress hold miss is a margin left at 0 ps after routing on
10 of the 128 ``in_data`` inputs. It wants a hold buffer each in an ECO stage
on the routed database.

Neither fix has been made. Both stand in ``signoff/pending``.

What was not finished
---------------------

The KLayout DRC of the merged top GDS had run for over 80 minutes and was
still running when this record was written, so the drc, levels and record
checks of this run have no result here, and the top has no row in
``runs/signoff.csv``. The next whole run gives them, after the slack fixes.
