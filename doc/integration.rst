Dordogne-QT integration notes
=============================

Dordogne-QT (``qt_top``) is delivered to the chip top as a hard block planned at
about 460 x 383 um in ASAP7. It contains four ``qt_slice`` partitions and 20 SRAM
macros, runs on two asynchronous clocks and has 709 signal pins on its edges.
Its ports and behavior are given in the interface specification (Dordogne-QT
interface), and its plan in the specification (Dordogne-QT specification).

The base is built for chip floorplan revision B. Revision C is met by an ECO on
the base database, and each revision has its own set of views.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - contents
     - revisions
   * - GDS
     - ``qt_top`` merged with the slices and the standard cells
     - B and C
   * - LEF
     - abstract of ``qt_top``, signal pins on M4 to M7, supply pins on the M8
       and M9 meshes, obstructions on M1 to M7
     - B and C
   * - Liberty
     - timing model of ``qt_top`` for each corner: slow (SS, 0.63 V, 100 C),
       fast (FF, 0.77 V, 0 C) and typical (TT, 0.7 V, 25 C)
     - B and C
   * - netlist
     - routed Verilog of ``qt_top`` with ``qt_slice`` as its own module
     - B and C
   * - SPEF
     - parasitics for each extraction corner, for the top and for the slice
     - B and C
   * - SDC
     - one file for each mode, ``func`` and ``shift``
     - B and C
   * - slice abstracts
     - LEF and Liberty of ``qt_slice`` for each corner, for flat timing
     - B (frozen for C)
   * - pin orders
     - edge, layer and position of each pin
     - one for each revision

The SRAM macros of the kit are abstract models without layout, and their
Liberty is characterized at the typical corner only. The GDS therefore holds
the memories by reference, and timing through them is an estimate.

Clocks and resets
-----------------

========== ========== ========== =========================================
pin        functional shift      notes
========== ========== ========== =========================================
``clk``    888.889 ps 10 ns      main clock, 1.125 GHz
``qclk``   1250 ps    10 ns      query clock, asynchronous to ``clk``
``rst_n``  async      async      reset of the ``clk`` domain, active low
``qrst_n`` async      async      reset of the ``qclk`` domain, active low
========== ========== ========== =========================================

* Both clocks must run during either reset, because the resets act
  synchronously and the query crossing leaves reset by a handshake.
* The resets may fall and rise at any time and in either order. Each is
  synchronized inside the block. The minimum lengths are four ``clk`` cycles
  for ``rst_n`` and four ``qclk`` cycles for ``qrst_n``, as given in the Resets
  section of the interface specification.
* After ``rst_n`` rises, the block clears its memories for 2,048 ``clk``
  cycles. ``in_ready`` and ``q_req_ready`` stay low until then.
* The clock pins stay on the west edge in both revisions, and the ECO leaves
  both clock trees untouched, so the insertion delays of the two revisions are
  the same.

Port timing
-----------

A budget is the part of the cycle taken outside the block, counted from the
clock edge at the block's clock pin. The budgets assume a ``BUFx4_ASAP7_75t_L``
driving each input and a 5 fF load on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - ports
     - clock
     - revision B
     - revision C
   * - ``in_valid``, ``in_data``, ``in_word_valid``, ``in_header`` (input),
       ``in_ready`` (output)
     - ``clk``
     - 578 ps (65%)
     - 578 ps (65%)
   * - ``out_valid``, ``out_data``, ``out_word_valid``, ``out_word_reply``
       (output), ``out_ready`` (input)
     - ``clk``
     - 356 ps (40%)
     - 462 ps (52%)
   * - all ``q_`` ports, each way
     - ``qclk``
     - 563 ps (45%)
     - 563 ps (45%)
   * - ``scan_en``, ``scan_in``, ``scan_out`` and, in shift mode, all ports
     - both, 10 ns
     - 4 ns (40%)
     - 4 ns (40%)

``rst_n`` and ``qrst_n`` have no timing relation to either clock.

Pins
----

================ ===== ========================= =========================
group            pins  revision B                revision C
================ ===== ========================= =========================
``in_``          262   west, centered            west, centered
clocks, resets   4     west, mid-height          west, mid-height
``scan_``        25    west                      west
``out_``         262   east, within 100 um       east, within 100 um
``q_``           156   south, east end           north, east end
================ ===== ========================= =========================

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M5 and M7. The pin order file of each revision is the
reference for positions.

Scan
----

The block is full scan in twelve chains. Each chain runs on one clock, and in
shift mode both clocks run at 10 ns with ``scan_en`` high. Capture uses the
functional mode.

========= ========================= =============
chains    registers                 clock
========= ========================= =============
0, 1      ``u_slice0``              ``clk``
2, 3      ``u_slice1``              ``clk``
4, 5      ``u_slice2``              ``clk``
6, 7      ``u_slice3``              ``clk``
8 to 10   top                       ``clk``
11        top                       ``qclk``
========= ========================= =============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are
stitched after placement, so the RTL drives ``scan_out`` low, and chain lengths
come with the netlist.

SDFH has an inverted output only, so every register of a chain inverts the bit
that it shifts. A bit leaves a chain of n registers inverted when n is odd.
The slice's two chains are cut to equal lengths (2,167 registers each in the
current netlist), and ``make qt_slice-scan`` shifts a pattern through both in
the routed netlist.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with no power switching. Its top
grid ends in M8 and M9 meshes, which the chip connects to bumps over the block.
The block's static drop of 3% per rail (1% in the slices, 2% at the top) is
analyzed from the bump sites given in its sign-off configuration, so the chip
bumps must lie at those sites. The drop from the package to the bumps is
outside that budget.

The SRAMs are taken at 5 mW for each 256x128 and 4 mW for each 2048x39, 96 mW
for the 20 macros. The power of the cells comes from the routed block at the
sustained workload.

Loading the map
---------------

The host computes the map with the placement rule of the interface
specification (Series map, Placement rule) and loads it over the ``in_``
stream.

1. Hold ``rst_n`` low for at least its minimum length with both clocks running,
   then release it.
2. Wait for ``in_ready`` to rise at the end of the sweep. All buckets are then
   empty and all state words zero.
3. Send a bind for each tracked index, giving its series ID.
4. Send a map write for each bucket word that is not zero.
5. Send a counter read and check that ``config_ops`` equals the number of
   binds and map writes plus one.
6. Start sending quotes.

Binds go first so that no entry finds an index whose state does not yet hold
its series ID. Such an entry would be dropped and counted in ``alias_drops``.

Configuration messages are barriers, so they can be sent between quotes at any
time. Each costs a short stall of the entries behind it. To move an index to a
new series, write the old series' bucket words without its slot, then bind the
index to the new series, then write the new series' bucket words. An overflow
bit left set after a series is removed costs only replays.

Status
------

============================================ ==========================
item                                         status
============================================ ==========================
interface and specification                  written
RTL and testbench                            in progress
synthesis, layout and sign-off               not run
revision B views                             not delivered
revision C ECO and views                     waits for revision C
clock insertion delays, chain lengths, power come with the routed block
bump sites                                   to be agreed with the chip
============================================ ==========================

The block is not signed off.
