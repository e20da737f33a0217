Slice: clock tree, routing and scan
===================================

These runs took the placed ``qt_slice`` (17,148 cells, 4,334 scan flops, four
SRAMs) through scan stitching, the clock tree, routing, the GDS and its
abstracts. The clock tree and routing stages load the slow and the fast corner
in one session, so that setup is repaired at the slow corner and hold at the
fast one. Sign-off was run with ``--only
slack,electrical,clocks,placement,routing,macros,grid`` after each change
below.

Scan enable slew
----------------

The first routed slice failed on the scan enable tree:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 180 s
           fail slew/func/SS: 11 pins over; worst u_rmw.ram_addr[30]$_DFF_P_/SE 0.3736 ns (at most 0.32)

The net was driven by an ``INVx1`` with 25 fF of wire. The layout tool's timer
gave its slew as 42 ps, while OpenSTA on the same netlist and parasitics gave
373 ps. The tool counts no slew on a net that case analysis holds constant, so
its setup repair had sized the tree down for area. The enable is now freed
while cells are sized in the placement, clock tree and routing stages, and its
tree was mended at once.

Scan inputs
-----------

The next run failed on both scan inputs:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   fail hold/shift/SS: -0.043352 ns (at least 0), scan_in[0] to u_queue.g_slot[5].slot_stamp[11]$_DFF_P_/SI

In the functional mode the scan inputs are constants, and the functional
repairs had removed their port buffers and the hold cells that the shift mode
repair had put on them. The first flop of chain 0 sits behind a clock gate and
is clocked 33 ps after the mean arrival that the input delay counts from. The
port buffers are now kept with ``set_dont_touch``, and the shift mode's hold
repair runs after the functional repairs, in the clock tree stage and again on
the routed wires.

SRAM clock pins
---------------

We first took the SRAM clock pins off the clock net before the tree and hung
them on its branches afterwards. A buffer beside the nearest register buffer
drove 60 um of wire to the SRAM clock pin, which sits at the north end of each
bank, and the SRAMs were clocked at 278 ps against 147 to 182 ps at the
registers, with 95 ps of slew. A strong buffer at the pin, fed from the tree
net that brought it nearest to 40 ps before the registers, fixed the SRAMs
but loaded upper branches of the tree and spread the registers' arrivals.

The tree builder, left to itself, gives each SRAM a leaf buffer of its own
within the register tree and balances it with the registers. It makes no
separate macro tree here, so we kept its tree. The clock tree stage now stops
if an SRAM's clock arrives more than the 25 ps skew limit from the registers'
mean.

=================================== ======================== ==================
routed, same margins                SRAMs hung on branches   builder's own tree
=================================== ======================== ==================
register arrival spread, slow       45.6 ps                  17.0 ps
SRAM arrival from register mean     23 to 29 ps early        1 to 5 ps early
setup WNS, slow                     +51.4 ps                 +81.3 ps
hold cells                          2,853                    3,191
=================================== ======================== ==================

The balanced SRAMs cost hold cells on their inputs, which need 50 ps of hold,
but the register skew sets the port skew, which sign-off holds to 30 ps.

Hold cells
----------

The chains are stitched by location before the tree, and the SI hold check of
SDFH applies in the functional mode as well. A chain link between two leaf
buffers has about 15 ps of clock-to-output against 7 ps of hold time, 8 ps of
uncertainty and whatever skew lies between the leaves, so about half of the
links need a hold cell (2,253 of 4,334 in the routed slice). The hold margin was first 5 ps before routing and 4 ps
after, which took about 3,850 hold cells. We cut both margins to 2 ps, because
the extracted fast-corner hold of the layout tool came within 1 ps of
sign-off's (8.5 ps against 7.9 ps), and allowed the HB delay cells for hold
repair alone. The slice now holds 3,213 delay cells, and its cell area grew
from 3,004 to 3,268 um2 between placement and routing. Reordering the chains
by clock leaf after the tree would save most of them; it has not been tried.

Results
-------

=============================== ============ ============== ==============
figure                          placed       routed, flow   sign-off
=============================== ============ ============== ==============
setup WNS, slow                 +43.3 ps     +88.6 ps       +90.7 ps
setup WNS, fast                              +268.4 ps      +270.8 ps
hold WNS, fast                               +7.8 ps        +7.4 ps
hold WNS, slow                               +24.3 ps       +24.0 ps
TNS, both corners               0            0              0
clock latency, slow             ideal        178 to 197 ps  171 ps
register skew, slow             ideal        18.6 ps        16.3 ps
port skew                                                   7.3 ps
global route overflow                        0
router DRC markers                           0              0
antenna violations                           0              not run
cells (no taps or fill)         17,148       20,453         20,453
SLVT share                      2.3 %        1.1 %
=============================== ============ ============== ==============

The placed figures are on ideal clocks and placement estimates. The routed
figures of the flow come from the layout tool's own extraction, with the slow
and fast corners loaded together, and sign-off's from a fresh extraction, one
corner at a time. The SRAM paths rest on typical-only SRAM views with a 10%
derate, so those figures are estimates.

All stages together take about one minute on four cores: synthesis 9 s,
placement 6 s, clock tree 13 s, routing 20 to 25 s, GDS 8 s and the three
timing views 7 s each. Sign-off's seven groups took 7 minutes. Global routing
used 18.6% of the tracks, with its tightest spot at 119% of what detailed
routing can fill and 1.4% of the die above 100%.

Not run here: sign-off's drc, lvs, antenna, power, ir, equivalence, gate
simulation and the early check. The equivalence of the routed netlist with the
RTL (scan enable held at 0) was proved by the project's own check, and the
scan shift simulation passed on the routed netlist and failed, as it should,
on a copy with one SI pin tied low.
