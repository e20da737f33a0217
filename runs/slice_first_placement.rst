Slice: first placement
======================

The first placements of ``qt_slice`` set two parts of its floorplan and power
grid: which way up the state SRAMs stand, and how far apart the M5 straps are.
Both runs used the same synthesized netlist (12,398 cells, 3,526 flops) and
were timed at the slow corner with 5% OCV, the 10% SRAM derate and 26.7 ps of
setup uncertainty, on ideal clocks and placement wire estimates.

SRAM orientation
----------------

The first floorplan flipped every bank upside down (R180 and MX), so that the
11 address and control pins faced the south band with the pick logic. That put
the 128 read data pins of each bank at the north end of its pin edge, up to
84 um from the merge logic, and the 128 write data pins in the middle.

We turned the banks back (MY and R0). Read and write data now sit at the south
end of the edge, and only the registered address and control pins run to the
north end.

=========================== =============== ===============
figure                      R180 and MX     MY and R0
=========================== =============== ===============
worst setup slack           +57.9 ps        +82.0 ps
total negative slack        0               0
legalized wire length       174,531 um      152,626 um
=========================== =============== ===============

M5 strap pitch
--------------

With M5 straps every 5.4 um a quick static analysis of the placed slice read
1.39% drop on VDD and 1.54% on VSS, against the 1% share of the slice. The
worst nodes were two rows at the west end of a channel, whose rails ran 4 um
from the nearest strap. The M1 and M2 rails have about 70 and 46 ohm/um:

.. code-block:: text

   Worstcase IR drop: 9.70e-03 V
   Percentage drop  : 1.39 %

Halving the pitch to 2.7 um brought the drop to 0.38% on VDD and 0.35% on
VSS, and the slack stayed at +80.4 ps.

These drops are estimates. They rest on an input activity of 0.2, 5 mW for
each SRAM, the typical corner and no clock tree. Sign-off's drop check on the
routed slice with the workload's activity has not been run.
