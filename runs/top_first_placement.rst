Top: first placement
====================

The first placement of ``qt_top`` used the floorplan of the specification
(slices 2 x 2 with 12 um channels, north and south bands, map banks in two
columns at the west with a logic column between them, egress and query in the
east region) and the slices' placed Liberty views. It was timed at the slow
corner with 5% OCV, the 10% SRAM derate and 26.7 ps of setup uncertainty, on
ideal clocks and placement wire estimates.

Timing missed by far, and the worst paths were all single-cycle signals that
crossed the die:

================== ========== ===================================================
slack              endpoints  path
================== ========== ===================================================
-1772 ps           2,148      counter-read handshake, east to the expander at
                              the west and back
-1521 ps           26         one synchronous reset register to the ingress
-1341 ps           4          the same register to the band snapshot registers
-912 ps            116        the same register to the egress
-648 ps            4          query release through the drain and idle logic
-221 ps                       map bank read, fingerprint compare, replay select
-190 ps                       pair queue in the logic column to a band register
================== ========== ===================================================

Placement settings were tried once each to see whether the floorplan could
help. Fencing whole units and leaving glue logic free gave -3.69 ns; assigning
glue logic to the region of its drivers and releasing the regions before
repair gave -0.91 ns. Neither touches the cause, which is in the RTL: a reset
register driving about 14,600 flops across the die, and handshakes that were
written as single-cycle paths between units 300 um apart.

The fix is in the RTL: a registered reset tree with a local reset register for
each unit and band, registers at both ends of the counter-read handshake, a
registered compare ahead of the replay select, and a transit stage between the
pair queue and the band registers.

After the fixes
---------------

With the reset tree, the registered handshakes, the replay staging register
and the band registers in place, the remaining misses were inside the egress
merge (a select net of about 80 loads, -76 ps) and the query's answer drain
(-54 ps). Both now start from registered masks with one-hot selects. The scan
chain ends, which carry nothing in functional mode, were held to 40% of the
cycle there and missed by 81 ps across the die; they now get the whole cycle
in functional mode and keep the 40% budget in shift mode.

========================== ================ ================
placed, slow corner        first placement  after the fixes
========================== ================ ================
worst setup slack          -1,772 ps        -4.6 ps
total negative slack       -4,688 ns        -4.6 ps
top's own cells            34,170           37,787
replay latency             15 cycles        16 cycles
========================== ================ ================

The worst path left runs from the query's request FIFO into its count of
queries outstanding. Placement moves the slack by about 50 ps from run to run,
so the margin is thin. Hold, the clock tree and routing of the top were not
run.

.. code-block:: text

   flow checks: constraints, macros and supply pins pass
   worst slack max -4.6
   tns max -4.6
   Design area 86459 um^2 52% utilization.
