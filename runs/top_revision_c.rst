Top: revision C by ECO
======================

Revision C moves the 156 ``q_`` pins from the south edge to the north edge
and tightens the ``out_`` budget from 40% to 52% of the ``clk`` period. We
built it by ECO (``make qt_top_eco-eco``) on copies of three routed bases,
never on a rebuilt top: the base of commit 4548d18, the base rebuilt at
commit 70249ab with the scan chains reordered by clock leaf, and the base
rebuilt after commit 390f6fb. The same scripts ran on all three. The slices,
the RTL and both clock trees were left as they were, and no RTL or test
change was needed. The figures below are those of the third base unless a
line says otherwise.

Cause and fix
-------------

In the base each ``q_`` pin sits on the south edge, about 120 to 150 um below
the query boundary registers, and its path carries the port buffer, the
buffers that the repairs put on that wire, and on some inputs a hold cell.
Moved north, the same registers are about 225 to 255 um from their pins. The
ECO keeps the buffer on each port's own net and moves it to the top row below
the pin. The other buffers on those paths served the south route and are
removed (85, 30 and 33 on the three bases). The pins are mirrored onto the
north edge at their own x, on M5 and at their own size, so the order along
the edge does not change.

The repairs then see only the ``q_`` paths, because every other instance and
net is marked dont_touch while they run. ``repair_design`` with an 80 um wire
limit put about 460 buffers on the 156 nets, and hold repair found nothing to
mend, since the longer wires give each input more delay than the hold cells
did.

The second and third bases missed the 52% budget on ``out_ready`` by 55.4 and
57.0 ps at the slow corner. In each, hold repair had put two delay cells
(HB4 and HB3, 163 ps at SS) after the port buffer, and the enables of both
egress clock gates hang behind them:

.. code-block:: text

    462.2  911.1 v input external delay
     32.1  944.4 v input262/Y (BUFx4_ASAP7_75t_L)
     79.0 1023.4 v hold66998/Y (HB4xp67_ASAP7_75t_L)
     84.0 1107.4 v hold66999/Y (HB3xp67_ASAP7_75t_L)
     65.7 1173.1 v u_egress._07892_/Y (AO221x1_ASAP7_75t_L)
   1117.3   data required time
    -57.0   slack (VIOLATED)

The first base met it with 47.1 ps to spare, so the ECO needed a step that
we had not foreseen. The stage now measures every other late port path at
the slow corner alone and the hold slack at each of its loads at the fast
corner alone, and moves a late load ahead of as many of the last delay cells
as setup needs and its hold slack can spare with 5 ps left. Both enables
moved ahead of the HB3 cell. The cells stay for ``tail_valid``, which needs
them for hold.

.. code-block:: text

   eco: u_egress._07892_/B2 moved ahead of 1 delay cells, setup -57.4 ps with 83.9 ps to gain, hold 57.5 ps less 31.9 ps
   eco: u_egress._07893_/A moved ahead of 1 delay cells, setup -54.4 ps with 83.9 ps to gain, hold 49.0 ps less 31.9 ps
   eco: 33 buffers removed, 758 cells placed anew, 916 nets rerouted, 0 DRC markers, 0 antenna violations, 0 wiring faults

Only new and changed cells were legalized, with the rest locked. The nets of
those cells, of the moved pins and of the moved loads were routed again.

Changes
-------

Cells against each base, fillers and taps aside, as the stage counts them in
its reports:

.. list-table::
   :header-rows: 1

   * - change
     - first base
     - second base
     - third base
     - kinds on the third base
   * - added
     - 344
     - 460
     - 460
     - 456 BUFx2 (LVT), 4 BUFx2 and BUFx3 (SLVT)
   * - removed
     - 85
     - 30
     - 33
     - 20 buffers BUFx2 to BUFx4, 13 delay cells HB1 to HB3
   * - resized
     - 204
     - 100
     - 99
     - 67 port buffers from BUFx5 to BUFx2, 14 other port buffers to BUFx2,
       18 output inverters
   * - moved
     - 189
     - 186
     - 186
     - 156 port buffers to the north row, 30 output inverters
   * - all (goal at most 1,500)
     - 822
     - 776
     - 778
     -

The frozen check of the sign-off command passed its four items (ports,
logic, clock_tree and outline, each with 0 changes) on all three bases. On
the first base it counted the same cells as the stage:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 462 s
   figures: cells_added 344, cells_removed 85, cells_resized 204, cells_moved 189, nets_rerouted 831
   goals: eco_cells_changed 822 (at most 1500)

A comparison of the two DEFs of the first base found no clock net whose
wires changed. The project's register check found every register, clock gate
and macro in place on all three bases:

.. code-block:: text

   register locations: PASS, 15913 registers, clock gates and macros compared, 0 differ

We ran that check once on a copy of the revised DEF with one register
(``u_query.request_index[3]``) moved by 0.46 um, and it failed as it should:

.. code-block:: text

   register locations: u_query.request_index\[3\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) moved from (404460 125280) N to (404000 125280) N
   register locations: FAIL, 15913 registers, clock gates and macros compared, 1 differ

Timing before and after
-----------------------

Worst slack in ps of each revision C interface on the third base, from the
stage's report step (one corner a session, extracted wires, revision C
constraints, functional mode). Before is the base database with its south
pins.

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``q_`` inputs
     - setup
     - 315.1
     - 175.6
     - 404.1
     - 305.8
     - 453.5
     - 373.5
   * - ``q_`` inputs
     - hold
     - 46.0
     - 153.9
     - 29.2
     - 108.1
     - 15.6
     - 76.4
   * - ``q_`` outputs
     - setup
     - 366.4
     - 219.1
     - 454.3
     - 346.8
     - 502.5
     - 416.5
   * - ``q_`` outputs
     - hold
     - 95.1
     - 264.2
     - 67.7
     - 183.8
     - 53.1
     - 134.5
   * - ``out_ready``
     - setup
     - -57.0
     - 15.3
     - 73.5
     - 122.6
     - 146.6
     - 183.4
   * - ``out_ready``
     - hold
     - 87.3
     - 69.0
     - 51.8
     - 38.6
     - 31.4
     - 21.8
   * - ``out_`` outputs
     - setup
     - 210.4
     - 179.2
     - 271.3
     - 266.9
     - 300.2
     - 277.3
   * - ``out_`` outputs
     - hold
     - 74.4
     - 44.0
     - 54.3
     - 50.6
     - 36.0
     - 13.6

The worst ``q_`` output at SS is now ``q_req_ready``, through three
repeaters and the port buffer:

.. code-block:: text

    73.4  401.4 v u_query.q_req_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    58.5  459.8 ^ _6751_/Y (INVx1_ASAP7_75t_L)
    68.1  528.0 ^ load_slew70260/Y (BUFx2_ASAP7_75t_L)
    85.8  613.8 ^ load_slew70261/Y (BUFx2_ASAP7_75t_L)
    75.3  689.0 ^ load_slew70262/Y (BUFx2_ASAP7_75t_L)
    55.8  744.8 ^ rebuffer66420/Y (BUFx2_ASAP7_75t_L)
          219.1   slack (MET)

The whole design, both modes, after the ECO:

.. list-table::
   :header-rows: 1

   * - corner
     - setup func
     - hold func
     - setup shift
     - hold shift
   * - SS
     - +15.3
     - +25.4
     - +205.8
     - +25.4
   * - TT
     - +106.4
     - +14.6
     - +365.5
     - +14.6
   * - FF
     - +144.4
     - +8.7
     - +439.2
     - +8.7

On the first base the ECO left every interface at +47.1 ps or more at SS
(``out_ready``) and the whole design at +25.6 ps of setup at SS and +8.4 ps of
hold at FF. On the second it left ``out_ready`` at +16.3 ps.

Other checks
------------

* The sign-off command's equiv and rtl checks passed on the first and third
  bases (6 of 6 items each). On the second base both failed on
  ``u_xbar.gen_band[1].query_valid_held[1]``, and so did the equiv check of
  that base itself, before any ECO: the fault came with the base, and the
  third base no longer has it.
* The whole timing group of the sign-off command (corners, parasitics,
  slack, clocks, electrical, sdc, constrained, exceptions) passed on the
  first base, with +28.0 ps of setup and +7.8 ps of hold. On the third base
  corners, parasitics, slack and electrical passed, while sdc, exceptions,
  clocks and constrained could not run, because the disk filled up during
  the run ("openroad exited with 1: no output"). Those four count as
  failed there until a run of their own passes. The constraint files are the
  same as on the first base.
* The equivalence checker of ``make qt_top_eco-equiv`` gave no answer (exit
  2) on the first base's ECO netlist after 13 minutes, and the same on that
  base's own netlist: "no relation between the registers was found; name the
  reset". The third base's ECO netlist gave the same answer after 16
  minutes. On the base's own netlist of commit 80a6363 we then tried three
  jobs in scratch folders, none of them committed: both resets named for 8
  cycles (no answer when its 3,000 s budget ran out at 2,016 s of search),
  the settled mode with no reset (no answer after 23 minutes), and registers
  paired one to one (no answer: some registers of the netlist have no
  partner). The sign-off command's equiv and rtl checks prove both netlists,
  so the checker's proof at the top stayed open for both revisions. The
  cause and the fix (the RTL's x values taken as don't care) are in the
  record of the top's equivalence; since commit b2f6abe the checker proves
  both revisions' netlists.
* The scan shift simulation of the revised netlist passed on all twelve
  chains, on every base.
* Flat timing through the slices' own netlists and parasitics
  (``make qt_top_eco-flat-timing``) gives +15.8 ps of setup at SS and +7.3 ps
  of hold at FF on the third base, with no failing endpoint at any corner in
  either mode.
* The layout checks (aspect, channels, slices, SLVT share, layers) and the
  clock targets pass on the third base. The clock skew over the top's
  registers is within the 30 ps budget at every corner.

Whole run
---------

The final ECO ran on the clean build of ``make signoff`` at commit 80a6363
(the third base's layout), from a checkout of commit c36465a, by ``make
qt_top_eco-gds``, and gave the same 33 removals, the same two moved loads and
916 rerouted nets as the third base. ``make qt_top_eco-checks`` on that build:
the register comparison passed (15,913 registers, clock gates and macros, none
moved), flat timing passed (+15.8 ps setup at SS, +7.3 ps hold at FF), the
layout targets and clock targets passed, the scan shift passed on all twelve
chains, and the equivalence checker gave no answer after 23 minutes.

The whole run ``signoff run signoff/qt_top_eco.toml -j 8 --record`` on that
build:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 2197 s
   PASS  slack        36 of 36 items passed, 3872 s
   PASS  ir           2 of 2 items passed, 4178 s
   PASS  clocks       16 of 16 items passed, 5356 s
   PASS  routing      6 of 6 items passed, 5511 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS qt_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check kept ports, logic, clock tree and outline, and counted 460
cells added, 33 removed, 99 resized and 186 moved, 778 in all against the
1,500 of the goal. Setup is +16.6 ps at SS, on ``out_ready`` to the egress
head gate, hold +8.3 ps at FF, and the worst ``q_`` path +172.4 ps at SS. The
drop is 1.29% on VDD and 1.17% on VSS, as in the base, and the power 184.1 mW.
