Runs
====

One row a run that decided something. Slack is the setup slack at the slow
corner (SS) and hold at the fast corner (FF), with 5% OCV, the 10% SRAM derate
and the specification's uncertainty; at placement the clocks are ideal and the
wires are estimates. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - Slice: first placement (SRAMs flipped)
     - before e398204
     - ``qt_slice``, depth 8
     - placement
     - +57.9
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Slice: first placement (SRAMs facing the logic)
     - e398204
     - ``qt_slice``, depth 8
     - placement
     - +82.0
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Top: first placement
     - ec8a3e6
     - ``qt_top``
     - placement
     - -1,772
     - -4,687,823
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Slice: clock tree and routing
     - d46c5c1
     - ``qt_slice``, depth 12
     - routed, GDS
     - +90.7
     - 0
     - +7.4
     - 0
     - 0
     - 3,268
   * - Top: placement after the RTL fixes
     - 88c4bf2
     - ``qt_top``
     - placement
     - -4.6
     - -4.6
     - not timed
     - not routed
     - not routed
     - 8,332 at the floorplan

   * - Top: clock tree
     - after 4171230
     - ``qt_top``
     - clock tree (routing stalled)
     - +50.4
     - 0
     - +5.9
     - 0 (global)
     - about 2,488 (stopped)
     - 87,200 with hold cells
   * - Top: routing with the slice's pin edge open
     - 74db658
     - ``qt_top``
     - routed, GDS
     - +2.4
     - 0
     - +7.8
     - 0
     - 0
     - 87,556 with hold cells
   * - Slice: first whole sign-off run
     - d46c5c1
     - ``qt_slice``
     - sign-off
     - +90.7
     - 0
     - +7.4
     - 0
     - 0 (DRC and LVS clean)
     - 3,268
   * - Top: first whole sign-off run
     - 74db658
     - ``qt_top``
     - sign-off
     - -2.9
     - -74
     - met
     - 0
     - 19 LVS shorts
     - 87,556 with hold cells

   * - Top: routing with the slice's pin edge drawn from its layout
     - 17eb9ba
     - ``qt_top``
     - routed, GDS
     - -149.8
     - -28,501
     - +9.0
     - 0
     - 0
     - not recorded
   * - Top: SLVT clock tree and the ECO stage
     - b5c012b, 47cf720
     - ``qt_top``
     - ECO, GDS
     - +24.8
     - 0
     - +7.4
     - 0
     - 0 (LVS clean in sign-off)
     - not recorded
   * - Slice: second whole sign-off run, recorded
     - 3727caf
     - ``qt_slice``
     - sign-off
     - +90.7
     - 0
     - +7.4
     - 0
     - 0 (DRC and LVS clean)
     - 3,268

   * - Whole runs of both levels in make signoff
     - b297a3c
     - ``qt_slice``, ``qt_top``
     - sign-off
     - +90.7; +27.3
     - 0; 0
     - +7.4; +7.0
     - 0
     - 0 (DRC and LVS clean); top VDD drop 2.29%
     - 3,268; 9,659

   * - Top: whole run with the denser M8 and M9 mesh
     - 6eaa202
     - ``qt_top``
     - sign-off
     - +28.1
     - 0
     - +6.9
     - 0
     - 0 (DRC and LVS clean); drop 1.29% VDD, 1.17% VSS
     - 9,651

   * - Both levels: scan chains ordered by clock leaf
     - 80a6363
     - ``qt_slice``, ``qt_top``
     - routed; ECO stage at the top
     - +134.5; +32.2
     - 0; 0
     - +7.9; +8.7
     - 0
     - 0
     - 3,103; 9,007

   * - make signoff from a clean checkout; top's whole run on its build
     - 80a6363; 009e6b3
     - ``qt_slice``, ``qt_top``
     - sign-off
     - +140.3; +30.7
     - 0; 0
     - +7.5; +8.3
     - 0
     - 0 (DRC and LVS clean); drop 0.22% and 1.29% VDD
     - 3,126; 9,116

   * - Revision C: whole run of the ECO on the clean build
     - c36465a
     - ``qt_top_eco``
     - sign-off
     - +16.6
     - 0
     - +8.3
     - 0
     - 0 (DRC and LVS clean); drop 1.29% VDD
     - 9,143

   * - Release 1.0, record run: make signoff from a clean checkout, all three configurations
     - 38c3225
     - ``qt_slice``, ``qt_top``, ``qt_top_eco``
     - sign-off
     - +140.3; +30.7; +16.6
     - 0; 0; 0
     - +7.5; +8.3; +8.3
     - 0
     - 0 (DRC and LVS clean); drop 0.22%, 1.29%, 1.29% VDD
     - 3,126; 9,116; 9,143

   * - Release 1.0, release run: make signoff from a clean checkout under the release bars, all three configurations
     - c57d538
     - ``qt_slice``, ``qt_top``, ``qt_top_eco``
     - sign-off
     - +140.3; +30.7; +16.6
     - 0; 0; 0
     - +7.5; +8.3; +8.3
     - 0
     - 0 (DRC and LVS clean); drop 0.22%, 1.29%, 1.29% VDD
     - 3,126; 9,116; 9,143

   * - Release 1.1: SRAM clock gates, slice tree of the fastest buffers, window payload store
     - 86eae93
     - ``qt_slice``, ``qt_top``, ``qt_top_eco``
     - routed; ECO stages
     - +114.2; +13.8; +12.5
     - 0; 0; 0
     - +10.0; +8.6; +8.6
     - 0
     - not run by sign-off here; flat timing +16.1 and +17.0 at SS
     - not recorded

   * - Release 1.1, record run: make signoff from a clean checkout (stopped before revision C)
     - e8f8d7b
     - ``qt_slice``, ``qt_top``
     - sign-off
     - +118.1; +13.4
     - 0; 0
     - +9.1; +8.2
     - 0
     - slice clean; top VDD drop 2.025% over its 2%, DRC not run (disk full), DRC alone clean
     - 3,117; 9,164

   * - Release 1.1: M5 straps at the row ends beside the map banks
     - bd97294
     - ``qt_top``, ``qt_top_eco``
     - routed, sign-off checks alone
     - +13.2; +13.2
     - 0; 0
     - +8.2; +8.2
     - 0
     - drop 1.148% VDD, 1.152% VSS; top DRC, LVS and routing clean
     - not recorded

   * - Release 1.1, record run at the grid fix: make signoff from a clean checkout (stopped before revision C)
     - ec28435
     - ``qt_slice``, ``qt_top``
     - sign-off
     - +118.1; +13.2
     - 0; 0
     - +9.1; +8.2
     - 0
     - slice and top clean (drop 1.152%); only the top's own-cell goal open
     - 3,117; 9,171

   * - Top: item payload parked until the crossbar head, inputs isolated
     - df93a22
     - ``qt_top``
     - routed, ECO stage
     - +3.8
     - 0
     - +3.2
     - 0
     - ECO stage reports clean, sign-off DRC not run
     - about 9,370 (placement)

   * - Top: parked store of 16 entries, intake held while it is full
     - a8d3357
     - ``qt_top``
     - routed, ECO stage
     - +14.0
     - 0
     - +7.4
     - 0
     - ECO stage reports clean, sign-off DRC not run
     - about 8,370 (placement)

   * - Top: crossbar band registers loaded by lane
     - 22b527f
     - ``qt_top``
     - ECO stage
     - +8.9
     - 0
     - +4.3
     - 0
     - 0; own cells 22.96 mW
     - 9,137

   * - Top: crossbar lane registers beside the head
     - 35bfa66
     - ``qt_top``
     - ECO stage; slack and electrical by sign-off
     - +19.6 (sign-off +18.7)
     - 0
     - +8.0 (sign-off +7.4)
     - 0
     - 0; own cells 22.23 mW
     - 9,206

   * - Top: idle crossbar queue slots kept off the result bus
     - 5afa6cd
     - ``qt_top``
     - ECO stage
     - +26.5
     - 0
     - +8.1
     - 0
     - 0; own cells 21.23 mW
     - 9,293

   * - Release 1.1, third freeze: parked store and crossbar lanes together
     - 6047c83
     - ``qt_top``, ``qt_top_eco``
     - routed, sign-off checks alone
     - +35.0; +16.7
     - 0; 0
     - +5.3; +5.2
     - 0
     - drop 1.37% VDD, 1.04% VSS; own cells 18.15 and 18.17 mW; DRC, LVS and routing clean at both
     - 8,518

   * - Release 1.1, record run: make signoff from a clean checkout
     - f6a5e72
     - ``qt_slice``, ``qt_top``, ``qt_top_eco``
     - sign-off, SIGNOFF PASS at all three
     - +118.1; +35.0; +16.7
     - 0; 0; 0
     - +9.1; +5.3; +5.2
     - 0
     - clean at all three; power 26.81, 147.74 and 147.77 mW; own cells 18.15 and 18.17 mW
     - 3,117; 8,518; 8,540
   * - Release 1.1, release run: make signoff from a clean checkout, release bars
     - 24c43db
     - ``qt_slice``, ``qt_top``, ``qt_top_eco``
     - sign-off, SIGNOFF PASS at all three
     - +118.1; +35.0; +16.7
     - 0; 0; 0
     - +9.1; +5.3; +5.2
     - 0
     - clean at all three; every recorded figure equal to the record run's; new layout check rows pass at both revisions
     - 3,117; 8,518; 8,540

Records: Top: pin edges, macro orientation and keep-outs in the layout check, Interface: one-slice rate, query answers and reset bounds, Top: occupancy check of the parked store, Top: crossbar lanes loaded by band, Top: item payload parked until the crossbar head, Release 1.1: power at the sustained workload, Top: payload store of the issue window, Query reset: answers held over the handshake, Release 1.0: whole sign-off of both revisions, Top: clock skew, estimated against routed trunk wires, Top: equivalence of the layout netlists, Top: revision C by ECO, Both levels: scan chains ordered by clock leaf, Slice: first placement, Top: first placement, Slice: clock tree,
routing and scan, Top: clock tree and routing, Slice: first whole sign-off
run, Top: first whole sign-off run, Top: slice pin edge, fast clock tree and
the ECO stage (each in this folder). The slice routing figures are from
sign-off's own groups (``--only slack,electrical,clocks,placement,routing,
macros,grid``); the others are the flow's own reports.
