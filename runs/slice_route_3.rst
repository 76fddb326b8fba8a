Slice closed again on version 2 of the budgets
==============================================

This run takes the synthesized slice (RTL of commit 404fe90, prefetch depth 8)
through the slice flow of commit 9676477 with version 2 of the port budgets
(Bagheria-MDF plan, section Slice port budget revisions), from the
floorplan to the routed views. It is trial D of runs/slice_budgets_2.rst. You
can repeat it with::

   make slice-place slice-check slice-final slice-views

.. image:: slice_route_3.png

Changes in the flow
-------------------

- Buffers that a repair adds between the capture register and its ports join
  the capture band's group before each legalization, and the band is
  4.32 um high (was 3.24 um).
- After repair on global routes, each hold end that is left gets a buffer on
  the pin of its path with the most setup slack, first a BUFx2 with 25 ps of
  setup slack to spare at that pin, then an SLVT BUFx2 with 12 ps. This run
  needed 11 and 3 of them; trial B needed 409.

Figures
-------

Read by the flow on its own extraction, both corners in one session, at the
placer's sign-off aim.

===================================  ====================  ====================
Figure                               runs/slice_route_2    This run
===================================  ====================  ====================
Client budgets (in / out)            520 / 520 ps          555 / 565 ps
Capture budgets (in / out)           430 / 430 ps          510 / 490 ps
Worst setup, SS                      -0.4 ps               +7.1 ps
Worst hold                           +5.7 ps               +4.0 ps
Global route, setup / hold           not recorded          -12.0 / +3.9 ps
Register skew, SS / FF               not recorded          20.0 / 16.9 ps
SLVT share of the logic cells        not recorded          9.2% of 34,429
Utilization after routing            58.4%                 58.3%
Router and antenna violations        0                     0
===================================  ====================  ====================

Sign-off of this layout: runs/slice_signoff_3.rst.
