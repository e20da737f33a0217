Dordogne-QT integration notes
=============================

Dordogne-QT (``qt_top``) goes to the chip top as a hard block of 449.712 x
374.760 um in ASAP7. It contains four ``qt_slice`` partitions and 20 SRAM
macros, runs on two asynchronous clocks and has 709 signal pins on its edges.
Its ports and behavior are given in the interface specification (Dordogne-QT
interface), and its plan in the specification (Dordogne-QT specification).

The base is built for chip floorplan revision B. Revision C is met by an ECO on
the base database, which moves the query pins to the north edge and gives the
egress more of the cycle. The slices, the RTL and both clock trees are the
same in both revisions, so everything below holds for both unless a table
gives a column for each.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into
``build/handoff/revision_b`` and ``build/handoff/revision_c``, and
``make handoff-revision_b`` or ``make handoff-revision_c`` writes one of them.
Revision C's views are made from the ECO database, so that target builds the
ECO first. Each folder holds the files below and a ``checksums.md5`` of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``qt_top.gds``
     - layout of ``qt_top``, merged with the slices and the standard cells
   * - ``qt_top.lef``
     - abstract of ``qt_top``: outline, signal pins, ``VDD`` and ``VSS`` pins on
       M9, obstructions
   * - ``qt_top_slow.lib``, ``qt_top_typical.lib``, ``qt_top_fast.lib``
     - timing model of ``qt_top`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - ``qt_top.v``
     - routed netlist of ``qt_top``, with ``qt_slice`` instantiated as a block
   * - ``qt_top_slow.spef``, ``qt_top_typical.spef``, ``qt_top_fast.spef``
     - parasitics of the routed top
   * - ``qt_top_func.sdc``, ``qt_top_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``qt_top_pins.csv``
     - pin order of ``qt_top``
   * - ``qt_slice.lef``, ``qt_slice_slow.lib``, ``qt_slice_typical.lib``,
       ``qt_slice_fast.lib``, ``qt_slice.gds``
     - abstract, timing models and layout of the slice
   * - ``qt_slice.v``, ``qt_slice_slow.spef``, ``qt_slice_typical.spef``,
       ``qt_slice_fast.spef``
     - routed netlist and parasitics of the slice, for flat timing
   * - ``qt_slice_pins.csv``
     - pin order of the slice, in its own frame

We made these choices in writing them:

* Each timing model is written in a session with only its own corner loaded.
  With several corners loaded, every model gets the slow clock-to-output. The
  models are written without the port drivers, since the model would add the
  clock port's driver to every arc, and with the scan inputs free, so that one
  model serves both modes. The models leave out exceptions given with
  ``-through`` or ``-to``. The only such exceptions lie between the two clocks
  inside the block, so no port arc is affected.
* The abstract is closed on every layer from 1 um inside the die edge. Within
  that strip the metal is written exactly as drawn, so the chip router sees
  every shape near a pin, and the wire that leaves each pin is part of the
  pin's port, so no obstruction covers a pin. M9 carries only the supply
  straps, which are the ``VDD`` and ``VSS`` pins, so it has no obstruction.
* The SDC files are written out from a timing session, not copied. Our own
  constraints take their port budgets from the register nearest the mean clock
  arrival, which a script of the sign-off tool finds in the routed layout. The
  written files name that register as the reference pin of each input and
  output delay, so they read in any SDC timer without our scripts. The session
  loads all three corners, so the register is the one nearest the mean at all
  of them. The files use ps and fF, as the libraries do.
* ASAP7 has one set of extraction rules. Both levels are extracted once, and
  the three SPEF files of a level are that one extraction under each corner's
  name.
* The pin order lists signal pins only. The columns are pin, direction, edge,
  order, layer, and the x and y of the pin center in um. The order counts from
  0 along each edge, from south to north on the west and east edges and from
  west to east on the north and south edges.

We timed the routed top of revision B (layout of commit 6eaa202) by our own
constraints and by the SDC that the first hand-off run wrote from it, each
corner in a session of its own. The slacks agree within 0.3 ps. They rest on
the flow's own extraction. Sign-off extracts afresh and read +28.1 ps setup and
+6.9 ps hold on the same layout (third whole top run).

=========== ===== =============== ============= ============= ============
mode        slack slow, own       slow, written fast, own     fast, written
=========== ===== =============== ============= ============= ============
``func``    setup +26.2 ps        +26.0 ps      +142.0 ps     +142.3 ps
``func``    hold  +26.5 ps        +26.5 ps      +7.4 ps       +7.4 ps
``shift``   setup +178.2 ps       +178.0 ps     +423.4 ps     +423.7 ps
=========== ===== =============== ============= ============= ============

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 16 36

   * - group
     - pins
     - revision B
     - revision C
     - position in revision B
   * - ``in_``
     - 262
     - west, M4
     - west, M4
     - y 143.1 to 236.7 um
   * - ``out_``
     - 262
     - east, M4
     - east, M4
     - y 173.7 to 219.7 um
   * - ``q_``
     - 156
     - south, M5
     - north, M5
     - x 402.3 to 420.5 um
   * - ``clk``, ``qclk``
     - 2
     - west, M4
     - west, M4
     - y 211.4 and 194.6 um
   * - ``rst_n``, ``qrst_n``
     - 2
     - west, M4
     - west, M4
     - y 15.95 and 15.85 um
   * - ``scan_``
     - 25
     - west, M4
     - west, M4
     - y 4.0 to 358.2 um

The pin order of each revision gives every position. In revision C the
``q_`` pins move to the north edge, and all other pins stay where they are.

The slice has its 619 signal pins on its south edge on M5, inputs on the west
half (x 4.0 to 53.7 um) and outputs on the east half (x 67.3 to 119.5 um). The
top row of slices is mirrored about the x axis, so that each slice faces its
routing band. The slice pin order is in the slice's own frame.

Port timing
-----------

A budget is the part of the cycle taken outside the block. It counts from the
clock edge at the block's registers, that is from the mean arrival of the
clock tree, and in the written SDC from the reference register named there.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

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
   * - ``scan_in``, in functional mode
     - ``clk``, ``qclk``
     - held at 0
     - held at 0
   * - ``scan_out``, in functional mode
     - ``clk``, ``qclk`` (chain 11)
     - 89 ps and 125 ps (10%)
     - 89 ps and 125 ps (10%)
   * - all ports but ``scan_en`` and the resets, in shift mode
     - both, 10 ns
     - 4 ns (40%)
     - 4 ns (40%)

``rst_n`` and ``qrst_n`` have no timing relation to either clock. Inside the
block each reaches only its reset synchronizer, within 888.889 ps.

Clocks and resets
-----------------

The clock insertion delay is the mean arrival at the block's registers, from
the layout target checks on the build of commit 6047c83, whose layouts
release 1.1 keeps; release 1.0 had 449, 358 and 310 ps on ``clk`` and 328, 269 and
239 ps on ``qclk``. The timing models carry it in their arcs.

========== ========== ====== ====================================== ==========
pin        functional shift  insertion delay (SS, TT, FF)           minimum
                                                                    reset
========== ========== ====== ====================================== ==========
``clk``    888.889 ps 10 ns  425, 336, 289 ps
``qclk``   1250 ps    10 ns  340, 275, 241 ps
``rst_n``  async      async                                         4 ``clk``
                                                                    cycles
``qrst_n`` async      async                                         4 ``qclk``
                                                                    cycles
========== ========== ====== ====================================== ==========

* Both resets are active low, asynchronous, and synchronized inside the block.
  They may fall and rise at any time and in either order.
* Both clocks must run during either reset, because the resets act
  synchronously and the query crossing leaves reset by a handshake. Outside
  a reset either clock may run at any frequency up to its rated one, in any
  ratio to the other, and ``qclk`` may stop while the query port is quiet, as
  the Conventions of the interface specification say.
* At power-up ``rst_n`` alone is enough; ``qrst_n`` need not be asserted.
* After ``rst_n`` rises, the block clears its memories for 2,048 ``clk``
  cycles. ``in_ready`` and ``q_req_ready`` stay low until then.
* The Resets section of the interface specification gives the effect of each
  reset and the bounds on the ready outputs.

Scan
----

The block is full scan in twelve chains. Each chain runs on one clock, and in
shift mode both clocks run at 10 ns with ``scan_en`` high. Capture uses the
functional mode.

========= ============= ============ =========================
chains    registers     clock        length (registers)
========= ============= ============ =========================
0, 1      ``u_slice0``  ``clk``      2,167 each
2, 3      ``u_slice1``  ``clk``      2,167 each
4, 5      ``u_slice2``  ``clk``      2,167 each
6, 7      ``u_slice3``  ``clk``      2,167 each
8         top           ``clk``      4,652
9, 10     top           ``clk``      4,653 each
11        top           ``qclk``     295
========= ============= ============ =========================

The lengths are those of the routed netlists of release 1.1 (commit 6047c83;
release 1.0 had 5,170, 5,170 and 5,171 on chains 8 to 10), where each
chain runs through one clock leaf's registers before it moves to the next. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``. SDFH has an inverted output only,
so every register of a chain inverts the bit that it shifts, and a bit leaves a
chain of odd length inverted.

Every SRAM is clocked through its own clock gate, which ``scan_en`` opens.
In shift mode each macro is therefore clocked on every shift edge, with its
chip enable, write enable and address following their registers as the
chains shift, so the SRAM contents are lost across a scan load. The sweep
after ``rst_n`` clears them again.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, with no power switching. Its
grid ends in M8 and M9 meshes of 1.6 um straps, 10.8 um apart for each rail,
and the ``VDD`` and ``VSS`` pins of the abstract are the M9 straps.

We assume bumps over the block: 16 um pads at a 43.2 um pitch, 10 columns by 8
rows, with ``VDD`` and ``VSS`` alternating. Each bump feeds the M9 straps of
its own rail under its pad. The drop figures below hold only for these bump
sites, so the chip bump plan must match them. The bump sites are listed in the
top's sign-off configuration. The drop from the package to the bumps lies
outside the block's budget.

Static IR drop
--------------

The requirements allow 3% static drop on each rail for the block. The drops of
the two levels add, so the budget is shared as 1% inside a slice and 2% at
the top.

======== ====== ====================== ========================================
level    share  drop, VDD and VSS      run
======== ====== ====================== ========================================
slice    1%     0.190% and 0.290%      record run of release 1.1 at f6a5e72
top      2%     1.373% and 1.038%      record run of release 1.1 at f6a5e72
block    3%     1.563% and 1.328%      sum of the two rows, an upper bound
======== ====== ====================== ========================================

These figures are of release 1.1 over the steady window of the sustained
workload, and its release run at 24c43db gave the same; release 1.0 read 0.224% and 0.218% in
the slice and 1.294% and 1.173% at the top, over the whole workload run. The
top's analysis loads each slice with its whole power (26.81 mW, the slice's
power in the same run), so the top's figure covers the slice current
through the M7 to M9 grid. The worst points of the top lie at mid-height in
the logic column between the map banks, where the crossbar's head and lane
registers stand.

Typical-only SRAM views
-----------------------

The SRAM macros of the kit have Liberty at the typical corner only and no
layout. The GDS holds them by reference, and every corner times them by the
typical view with a 10% derate in place of the 5% of the cells. These figures
therefore rest on that view and are estimates:

* slack of every path that starts or ends at an SRAM pin, at both levels and
  in every model that contains such a path
* the SRAM power, which is taken as 5 mW for each 256x128 and 4 mW for each
  2048x39 macro (96 mW for the 20 macros), and with it the power of
  147.7 mW for the block and 26.81 mW for a slice over the steady window of
  release 1.1 (1.0 gave 184.1 mW and 35.48 mW, averaged over the whole
  workload run), and the saving of the SRAM clock gates, which rests on the
  view charging clock energy on every edge
* the static drop of both levels, which follows from that power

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
index to the new series, then place the new series as the placement rule says,
in no slot that comes before the own slot of another tracked series with the
same fingerprint on that series' probe order, and write its bucket words. The
loader's condition for an empty map is not enough here: a slot freed in a
primary bucket can lie before a series with that fingerprint in its secondary
bucket, which would then lose every update as an alias. If no slot keeps the
rule, the new series is not tracked until the map is loaded again. An overflow
bit left set after a series is removed costs only replays.

Status and open items
---------------------

Release 1.1 (commit 24c43db) changes the RTL for power: SRAM clock gates, the
issue window's payload store, the parked payload store and the crossbar's
lane registers beside its head. Releases 1.2 and 1.3 change the documents
only. The views in ``build/handoff`` of a build of release 1.1, 1.2 or 1.3 are
those that the table below describes. The port budgets and the outline are those of 1.0, and
every pin keeps its edge and span. Within a span the pins are ordered by the
placement of the cells that they serve, so their positions differ from those
of 1.0 (``in_data[0]``, for example, moved from 254.1 to 139.8 um up the west
edge), and the chip top must take them from 1.1's views.


========================================= =====================================
item                                      status
========================================= =====================================
revision B sign-off                       SIGNOFF PASS at ``qt_slice`` and
                                          ``qt_top`` under the release bars
                                          in ``make signoff`` on a clean
                                          checkout of commit 24c43db, and in
                                          the record run at commit f6a5e72
revision C sign-off                       SIGNOFF PASS at ``qt_top_eco`` in
                                          the same two runs
release bars                              passed at all three configurations
                                          in the release run, every recorded
                                          figure equal to the record's
hand-off views                            built for both revisions by
                                          ``make handoff`` on the build of
                                          the release run, 23 files each
equivalence checker at the top            both revisions' netlists proved
                                          against the RTL, with its x values
                                          as don't care and the control rule
                                          off
top clock tree skew                       28.6, 27.3 and 28.9 ps at SS, TT and
                                          FF in revision B, 28.6, 27.7 and
                                          29.2 ps in revision C, against the
                                          30 ps budget of the specification
written SDC                               one reference register for all
                                          corners; it agreed with our own
                                          constraints within 0.3 ps on the
                                          revision B layout of commit 6eaa202
abstract of the top                       a test chip was routed by hand to
                                          all 709 pins of the revision B
                                          abstract of release 1.0 with our
                                          router, without a DRC marker; not
                                          tried in the chip's own flow
bump sites                                assumed, to be agreed with the chip
========================================= =====================================
