First routed slice
==================

The placed slice of record Placed slice at the sign-off reading was taken on
through the clock tree, repair at both corners, global and detailed routing on
M2 to M6, fill, the final DEF, netlist and GDS, and the routed views. The run
used the flow of commit 209860a on the netlist that ``make slice-synth`` gives
for the RTL of commit 404fe90 (prefetch depth 8). With the new load on
``cap_out`` in the constraints that netlist has 19,165 cells, against 19,082
in the earlier records. Timing is that of ``constraints/mdf_slice.func.sdc``
(30 ps setup and 8 ps hold uncertainty, 5% derates, 10% on the SRAM macros),
with SS and FF loaded together and the port budgets counted from the mean
register arrival of the built tree.

You can repeat the run with::

   make slice-final slice-views slice-picture slice-check

.. image:: slice_route_1.png
   :width: 320

Clock tree and ports
--------------------

The tree starts at the ``clk`` pin on the spine edge and is built on M5 wire
estimates from BUFx12 cells under a BUFx16f root, with the skew bound to 20 ps
and the leaves aimed at 60 ps of slew. The tree builder balances the 53 clock
gates' branches against the free ones. It has 394 buffers in six levels.

The six SRAM clock pins are taken off the clock before the tree is built. Each
SRAM then gets a BUFx12 of its own beside the nearest leaf that no clock gate
lies ahead of, fed from the net one level above that leaf. The SRAMs are
therefore clocked 19 to 26 ps (SS) and 8 to 16 ps (FF) ahead of the register
mean.
This lowers the hold padding that the 50 ps hold time of their inputs asks
for, and costs setup only at the SRAM inputs, which keep 34 ps.

Every port now meets a buffer or an inverter (337 input buffers, one for
``scan_en``, 434 output buffers). The capture outputs are driven by BUFx12f
cells held in the capture band, and repairs may not resize them. The constraints
load each ``cap_out`` with 21 fF: 2 fF for 10 um of channel, and the 17 fF
that the slow view gives for the next slice's ``cap_in`` pin, rounded up. The
worst ``cap_out`` slew at SS is 193 ps.

Results
-------

"Aim" is the placer's forecast of sign-off, with crosstalk on long wires.
"Plain" is the same extraction read by the tables alone. Skew and insertion are
over the 7,064 register clock pins, each arrival midway between early and
late, with the SRAMs and clock gates left out.

=====================================  ==============  ================
Figure                                 Placement       Routed
=====================================  ==============  ================
Setup WNS at SS, aim (ps)              +36.6           -2.0
Setup TNS at SS, aim (ps)              0               -2.0
Setup WNS at FF, aim (ps)              not timed       +138.3
Hold WNS at SS, aim (ps)               -11.0 (ideal)   +17.5
Hold WNS at FF, aim (ps)               not timed       +5.0
Setup WNS at SS / FF, plain (ps)       not timed       +34.1 / +162.6
Hold WNS at SS / FF, plain (ps)        not timed       +29.4 / +11.7
Insertion at SS, min to max (ps)       ideal           211.7 to 230.9
Insertion at FF, min to max (ps)       ideal           122.5 to 136.3
Register skew at SS / FF (ps)          ideal           19.2 / 13.7
Farthest from the mean, SS / FF (ps)   ideal           12.7 / 7.0
Worst register clock slew, TT (ps)     ideal           40.7
Logic cells                            21,991          35,120
Hold buffers                           none            12,025
Standard cells with taps (um2)         4,159           5,380
Utilization                            53%             58%
Global route overflow                  0               0
Router violations                      n/a             0
Antenna violations                     n/a             0
=====================================  ==============  ================

The one end that misses at the aim is ``cl_tready[3]`` to
``u_cursor_3.reserved[3]``, as in record Placed slice at the sign-off reading.
The path takes 299 ps from the port to the register after its 520 ps budget.
The reference register of the port budget sees its clock at 240.7 ps with the
late derate, and the capturing register at 211.3 ps with the early one. The
tree's 5% derates alone cost this path about 22 ps, and the port buffer 25 ps.
Right after detailed routing three such ends missed (-9.7, -4.9 and -3.7 ps),
and two rounds of repair on the extracted wires left this one at -2.0 ps.
Further rounds, also with a 12 ps margin, gained under 0.1 ps.

Hold repair added 12,025 buffers, and 4,906 of them drive a scan input, where
the hop from one flop's QN to the next flop is short. Before repair, 4,798 ends
missed hold at FF, 3,325 of them scan inputs and 654 SRAM inputs. The input
ports add to this, since each has a minimum delay of 0 ps against the mean
arrival.

Run times
---------

On eight pinned CPUs, the RTL to the routed views took 5 min 55 s:

==============================================  =========
Stage                                           Wall time
==============================================  =========
Synthesis                                       10 s
Floorplan to detailed placement (stages 1-6)    34 s
Port buffers, tree and repair                   26 s
Global route and repair                         19 s
Detailed route, then repair on extracted wires  159 s
Fill, final views, extraction and reports       21 s
GDS stream                                      49 s
Routed views at three corners                   31 s
==============================================  =========

Detailed routing itself took 20 s of its stage, and the rest went to the
rounds of repair, each routed and extracted again.

What failed on the way
----------------------

* Hanging each SRAM beside its nearest leaf, at first, put two SRAMs behind
  clock gates. The SRAMs now hang only on the buffers that no gate lies ahead
  of.
* A hold margin of 12 ps left 10,833 ends to pad, and repair stopped at its
  buffer limit with 5,167 buffers. The margin is now 4 ps, since the aim
  already reads early edges with crosstalk.
* One extra clock buffer on the registers behind ``cl_tready`` gave them 32 ps
  more for setup, but hold repair then put a buffer on the same path, and the
  worst miss after repair was -56 ps, against -41 ps without it. It was taken
  out.
* A setup margin of 10 ps in the repair after the tree moved those registers
  44 ps late at FF, and hold on ``cl_tready`` read -14 ps on global routes. The
  route stage stopped ahead of detailed routing, as it should.
* Fillers of LVT only failed on the SLVT rows, so fill now uses all three.

Checks
------

Each new guard of the flow was seen to stop it once. The port check stopped a
session on the placed DEF with 554 ports that meet logic directly. The GDS
stream exited 1 with no layout for ``fakeram_256x128`` when it was not told to
leave the SRAMs empty. The route stage stopped on -14 ps of hold, as above.
``make slice-check`` passed on the placed DEF of this run.

The GDS holds 152 cell layouts from the platform's libraries. The SRAMs are
empty cells, which sign-off takes as black boxes by their LEF pins. The 848 pin
shapes of the top cell are copied from datatype 251 onto the drawn metal. The
LEF abstract has its signal pins on M4 and M5, and its supply pins on M6.

Not run
-------

Sign-off was not run, so none of these figures is sign-off's. The KLayout DRC
deck, LVS, equivalence of ``final.v`` and the shift mode were not run. Power
and static IR drop were not measured, and the top has not yet been timed on
these views. The placer warns that crosstalk may throw some long capture
inputs (``cap_in[44]``, ``cap_in[55]``) further than sign-off allows. That was
not checked further.
