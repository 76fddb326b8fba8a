Slice budgets, version 2
========================

This records how version 2 of the slice port budgets was set from the first
flat run (runs/flat_1.rst) and closed in the slice layout. The values and the
reason for each stand in the Bagheria-MDF plan, section Slice port budgets,
version 2, and in the comments of ``constraints/mdf_slice.func.sdc`` and
``constraints/mdf_slice.shift.sdc``. Each trial below ran the slice layout
from the same netlist (RTL 404fe90, depth 8) to the stage named.

Trials
------

======  ==================================  ===========================================  =======================================
Trial   Budgets                             Flow                                         Result
======  ==================================  ===========================================  =======================================
A1      first table of runs/flat_1.rst:     as in runs/slice_route_2.rst                 stopped after the tree: ``cap_out``
        loss plus 10 ps (``cl_*`` 580 /                                                  -287 ps at SS; its placement hold
        -35, ``cap_in`` 530, ``cap_out``                                                 buffers were legalized beyond the
        500 / -60, ``scan_in`` 600,                                                      macros (a BUFx2 on 20.6 fF, 199 ps);
        ``scan_out`` 660, ``rsp_cleared``                                                hold repair reached its cap of 40% at
        -35)                                                                             10,388 buffers
A2      as A1                               repair cells on capture paths join the       -70 ps setup on ``cl_tready`` after
                                            capture band                                 the tree; hold repair at its cap again
                                                                                         (10,380), -28.5 ps left on ``cap_out``
A3      as A1                               as A2, delay cells HB1 to HB4 free for       global route stopped: ``cap_out``
                                            repair after the tree                        -13.4 ps setup at SS and -17.0 ps hold
                                                                                         at FF on one layout, ``cl_tready``
                                                                                         -35.9 ps hold; delay cells not kept
B       only ``cl_*`` at 580 ps, setup      as A2                                        global route stopped at -40.4 ps hold
                                                                                         on ``cl_tready`` to registers 48 ps
                                                                                         after the mean; repair gave its pads
                                                                                         back for setup
B2      as B                                as A2, plus a pad on the branch of each      routed; sign-off's slack check +23.6
                                            hold end with the most setup slack           ps setup, +10.6 ps hold
C       version 2 as in the plan, but       as B2                                        detailed placement failed in the
        ``cl_*`` at 580 ps                                                               capture band, 147 sites short
C2      as C                                as B2, capture band 4.32 um high             global route stopped at -7.4 ps setup
                                            (was 3.24)                                   and -12.7 ps hold, both on
                                                                                         ``cl_tready`` registers
D       version 2 as in the plan            as C2                                        routed (runs/slice_route_3.rst)
======  ==================================  ===========================================  =======================================

Trial B2's budgets were committed as the draft of version 2 (commit 0acffd5,
kept as ``constraints/budgets/mdf_slice.func.v2_draft.sdc``). After trial C2
they were replaced by version 2 (commit d53492a), on which trial D routed.

What the trials decided
-----------------------

- The first table added the whole flat loss plus 10 ps. The flat correlation
  allows 20 ps, so each port needs only the loss less 20 ps, plus the margin.
  With the whole loss ``cap_out`` had no window: its path is about five times
  slower at SS than at FF (294 ps against 52 ps on trial A3, most of it the
  107 um output wire and the 21 fF load), so 500 ps of setup and 60 ps of hold
  could not both be met. The rule of the plan gives 490 ps and 40 ps.
- ``cl_tready`` enters the egress load logic directly, and its registers sit
  up to 48 ps after the slice's mean clock arrival. Its paths then both miss
  hold and are setup-critical, and repair takes its hold buffers back. The
  flow's new pad step (``repair(hold_pads)`` in ``flow/slice/settings.tcl``)
  pads each such end on the branch with the most setup slack. 555 ps, which
  covers both the flat loss and the top's miss, closed where 580 ps did not.
- Buffers that a repair adds between the capture register and its ports now
  join the capture band, which grew from 3.24 um to 4.32 um for them.
- The delay cells HB1 to HB4 were tried for hold and not kept: placement
  repair put them on input ports, and the flow's port check stops on that.
