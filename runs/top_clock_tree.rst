Top: clock tree and routing
===========================

The placed ``qt_top`` (-4.6 ps at placement) was taken through scan stitching
and the clock tree by ``make qt_top-cts``. Chains 8 to 10 take the top's clk
registers in three strips from west to east and chain 11 its qclk registers;
chains 0 to 7 pass through the slices on their own pins.

========= ======= ======== =======================
chain     clock   flops    wire between flops
========= ======= ======== =======================
8         clk     5,170    8,819 um
9         clk     5,170    14,933 um
10        clk     5,171    6,015 um
11        qclk    295      365 um
========= ======= ======== =======================

The clk tree has 15,519 sinks, 1,277 buffers and 17 levels. The slices' clock
pins are clocked early by their internal delay from the slice views (175 ps at
SS, 106 ps at FF), so their registers land within 12 ps of the top's mean.

===================================== ================== ==================
after the tree, placement wires       slow               fast
===================================== ================== ==================
clk register arrivals                 468 to 477 ps      268 to 290 ps
map SRAMs from the register mean      -3.0 to +4.6 ps    -3.8 to +2.7 ps
slice registers from the mean         -11.5 to -6.0 ps   -6.0 to -0.3 ps
setup WNS                             +50.4 ps           +157.1 ps
hold WNS                              +20.6 ps           +5.9 ps
===================================== ================== ==================

Routing did not finish. Global routing had no overflow, but detailed routing
stalled at about 2,488 markers, 2,173 on M6 and 312 on M5, about one on each
slice pin along the two pin edges. The slice's M5 straps end 23 nm outside its
outline, and the abstract writer then blocks M1 to M6 over that enlarged box,
which covers every M5 pin from outside. The router dropped a via onto each pin
through the M6 obstruction. The run was stopped after five minutes.

A trial with a copy of the abstract whose M5 and M6 obstruction stops at the
slice edge routed in about four minutes with 32 markers left (20 M5 spacing,
12 M6 shorts, on six pins of each slice beside a strap), no overflow, +6.7 ps
setup at the slow corner and +8.5 ps hold at the fast one by the layout tool's
own extraction, with 11,391 hold cells in all. That trial is not in the
repository.

Slice pin edge
--------------

We fixed the cause on the slice side. The slice's abstract is now cut back to
its outline on every layer, and on M5 and M6 it starts 0.3 um above the pin
edge; the M5 straps that cross that strip are written as obstructions of their
own. The GDS merge now fills each cell from the first library that has it, so
the slice's copies of the standard cells no longer double the kit's.

With that abstract the whole top flow ran again from synthesis (the functional
scan output budget had changed). Routing finished in 118 s:

.. code-block:: text

   slow     setup WNS     2.4 ps  TNS       0.0 ps
   slow     hold  WNS    24.7 ps  TNS       0.0 ps
   fast     setup WNS   125.6 ps  TNS       0.0 ps
   fast     hold  WNS     7.8 ps  TNS       0.0 ps
   route: 0 DRC markers, 0 antenna violations, 0 wiring faults

======================== ================ ================
routed top               stalled          after the fix
======================== ================ ================
router markers           about 2,488      0
setup WNS, slow          not reached      +2.4 ps
hold WNS, fast           not reached      +7.8 ps
placed setup WNS, slow   -4.6 ps          -5.7 ps
======================== ================ ================

These slacks are the layout tool's own extraction. The slack margin at the
slow corner is thin, and sign-off's own extraction decides it.
