Top: slice pin edge, fast clock tree and the ECO stage
======================================================

The top's first sign-off run failed LVS and DRC along the slices' pin edges
and missed setup on the ``in_`` ports by 2.9 ps at SS. We fixed the slice's
physical view first, and the top's timing then fell apart, which showed how
little window the ``in_`` ports had.

Pin edge
--------

The old abstract left a 0.3 um strip open on M5 and M6 along the pin edge,
and the top's router ran wires over the slice's own pin wires there. The new
view keeps M4 and M6 covered to the edge, obstructs the slice's real M5 shapes
in the strip, adds the wires that touch each pin to that pin's port, and
obstructs what the slice draws outside its outline (rail and strap ends).

.. code-block:: text

   pin edge: 619 pins, 398 wire shapes added to them, 113 other M5 shapes
   obstructed in the 0.3 um strip, 299 shapes outside the outline on 9 layers

The ``in_`` window
------------------

With the new view the routed top missed setup at SS by 150 ps. Rebuilding it
from the old view gave the old +2.4 ps exactly, so the view only moved the
placement, and the ports were that sensitive to it. An ``in_`` path is the
port buffer and hold cells into a boundary register beside the pin. Its
budget counts from the register nearest the mean clock arrival, and the 5%
derates take 10% of the clock latency at each end (about 48 ps of setup at
SS and 33 ps of hold at FF). Hold cells grow about 2.4 times from FF to SS, so
the hold that FF asks for left no setup at SS. The routed repair made it
worse: with both corners loaded, one register serves as the reference at
both, and the repair added hold cells that sign-off, one corner at a time,
does not need.

Two changes went in:

* The ECO stage (``make qt_top-eco``) times setup at SS and hold at FF in
  sessions of their own, removes hold cells that the hold slack can spare,
  rebuilds a chain from the smallest delay cell where that is not enough, and
  gives hold misses a delay cell within the setup slack. On the top with the
  stock tree it took the worst setup from -150 ps to -34 ps and left 5.4 ps
  of hold misses, so it could not close the ports alone.
* The top's clock tree is built from SLVT buffers, which cut the mean latency
  at SS from 517 to 461 ps, and with it the derates' share.

.. list-table::
   :header-rows: 1

   * - top
     - setup SS (ps)
     - hold FF (ps)
     - clk latency SS, mean (ps)
     - register spread SS (ps)
   * - old view, stock tree (commit 74db658)
     - +2.4
     - +7.8
     - 500.6
     - 41.7
   * - new view, stock tree
     - -149.8 (TNS -28,501)
     - +9.0
     - 517.0
     - 36.6
   * - new view, stock tree, after the ECO
     - -34.4
     - -5.4
     - 517.0
     - 36.6
   * - new view, SLVT tree (commit b5c012b)
     - +24.8
     - +7.4
     - 460.6
     - 27.3

Setup and hold in the last row are the ECO stage's own single-corner
reports, which found nothing to mend; the others are the route stage's
reports with both corners loaded. Flat timing of the last row (the top and
the four slices through their own netlists and parasitics) gives +22.7 ps of
setup at SS and +7.4 ps of hold at FF, with no failing endpoint at any corner
in either mode.

What is still open: the tree's own skew over the top's registers is 27.3 ps
at SS, 27.8 ps at TT and 29.1 ps at FF, against the 25 ps that the flow asks
for (``make layout-targets``). The port registers lie within -12.2 and +4.6 ps
of the mean at every corner.
