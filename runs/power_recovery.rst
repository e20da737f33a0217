Release 1.1: power at the sustained workload
=============================================

Release 1.1 cuts the block's power at its sustained traffic. The figures of
1.0 were not that power, so we first measured 1.0 again over the bench's
steady window, then changed the RTL where the reports showed the power going,
and rebuilt both revisions.

What 1.0's figures were
-----------------------

The README and the specification of 1.0 gave 35.48 mW for a slice and
184.2 mW for the block as power "at the sustained workload". The power check
of that release averaged the whole workload run, 11,608 ns with the reset
sweep, the map load and the ramp, of which the steady window that the bench
prints (``steady_start_ns`` 8,759.7 to ``steady_end_ns`` 11,423.7, 2,664 ns)
is under a quarter. 35.48 mW and 184.2 mW are therefore the average over the
whole workload run, and the top's drop of 1.0 loaded each slice with that
average.

From 1.1 on, every level's ``[power]`` takes ``from_ns = "steady_start_ns"``
and ``to_ns = "steady_end_ns"``, and the drop check runs at that power. The
top no longer names a slice figure: each slice counts with the power of the
slice's own sign-off run of the same build.

Baseline
--------

The baseline is 1.0 in that window: ``signoff run --only power,ir`` with its
own ``--out`` at each level, on the release build of commit c57d538 (the
layouts of release 1.0), with the configurations of commit e3b53bb and the
window added. The command took a slice's figure from the slice's run only
when that run had passed whole, which a run of power and drop alone does not,
so the first baseline runs of the tops counted the slices at nothing
(52.45 mW). The tops' baseline runs were therefore made again with each slice
at the 37.72 mW of the slice's baseline run, written into their power tables
for that run alone. A third run of the top with no slice figure, beside the
release run of the slice, counted each slice at that run's 35.48 mW (194.36
mW in all), which showed where the figure comes from in a whole run.

Power by class in the steady window, in mW. Macro power is the 5 mW and
4 mW that the specification assigns to each state and map SRAM, the SRAM
view's own power, and at the top the four slices. Clock, sequential and
combinational are the standard cells, leakage included; leakage is also
given alone.

===================== ============ =========== ================ ================
class                 slice, 1.0   top, 1.0    slice, 1.0       top, 1.0
                      steady       steady      whole run        whole run
===================== ============ =========== ================ ================
macro                 32.85        179.72      32.75            170.65
clock                 1.05         5.32        0.91             4.41
sequential            1.70         8.77        1.09             5.36
combinational         2.11         9.51        0.72             3.82
total                 37.72        203.32      35.48            184.24
leakage, of the above 0.57         0.66        0.57             0.67
static drop, VDD      0.225%       1.603%      0.224%           1.294%
static drop, VSS      0.283%       1.289%      0.218%           1.173%
===================== ============ =========== ================ ================

The top's baseline in revision C is 203.34 mW, 23.62 mW of it in the top's
own cells. The top's macro power of 179.72 mW is four slices at 37.72 mW, the
map banks' 16 mW and 12.85 mW of the map SRAM view's own power. Its own cells
drew 23.60 mW, against 13.59 mW over the whole run.

Where the power went
--------------------

* In the slice, 12.85 mW of the 32.85 mW of macro power is the kit SRAM
  view's own: clock-pin energy charged on every edge, whether the bank is
  enabled or not, and leakage. The four banks' chip enables are high in about
  a fifth of the steady cycles, one read and one write for each update.
* The map banks' view drew 12.85 mW at the top on the same terms, with a
  lookup on a bank in about half the cycles.
* The top's own cells: registers 8.77 mW, the clock tree's buffers and gates
  5.32 mW, repair buffers on long data wires 4.66 mW, other logic and
  buffers 4.85 mW. The issue
  window's 1,068 registers drew the most of any register group (1.29 mW).
  The crossbar's head register feeds both bands, and its wires and those of
  the band registers carry 3.30 mW of repair buffers.
* Most top registers were already behind clock gates: the register record
  of synthesis shows 14,712 of the top's 15,838 registers behind the 99
  clock gates of the RTL. The groups that draw are those that load with
  every entry in the steady window.

Changes
-------

* SRAM clock gates (commit dd36fd2). Each SRAM wrapper clocks its macro
  through ``qt_clock_gate``, enabled by the macro's registered chip enable and
  tested by ``scan_en``. The specification states what the banks see in
  shift and capture, and the interface specification that these gates carry
  no reset term.
* Issue window payload store (commit 3a0b429, record *Top: payload store of
  the issue window*). The window shifts only kind, bank, row and a one-hot
  pointer, and each item's payload is written once into one of six gated
  entries.
* Slice clock tree (commit 827cacf). The gates stand beside the SRAM clock
  pins at the far edge from the slice's clock pin, and the tree builder
  balanced their extra stage by delaying register branches: with the bound
  of 25 ps the mean insertion rose from 188 to 200 ps at SS with 28.1 ps of
  skew, over the 25 ps budget, and with a bound of 20 ps to 223 ps. The top,
  which matches the slice's insertion on every path, then lost its ``in_``
  window (+4.3 ps setup, +0.4 ps hold at the ECO stage). The slice tree now
  takes the fastest buffers, as the top's does, with a bound of 20 ps: 167 ps
  mean and 21.5 ps of skew. The slice's routed hold repair keeps 6 ps, where
  2 ps left +3.6 ps, below what flat timing needs.
* Outline. The slice's floorplan computed its outline from the cells, and the
  new RTL moved it by one site column. The outline of the freeze is now fixed
  in the settings, and the floorplan stops when the cells would need a core
  more than 2% off it (seen to fail with a tolerance of 0.0001).
* Placement check. The layout target checks of both levels find each SRAM's
  gate through the clock buffers and hold it within 10 um of the clock pin.
  The tree builder places the gates by their sinks: in the routed slice they
  stand 3.2 to 4.8 um from their pins and at the top 4.0 to 5.1 um, while
  after global placement one slice gate stood 21 um away, which failed the
  first CI run of the placement check. The check therefore holds the place
  from the clock tree on, and at placement only that each SRAM has its gate.
  With a reach of 0.5 um it failed on all four slice banks.

Results
-------

Power alone, on a build of the RTL of commit 3a0b429 with the flow of this
release (slice: ``--only power,ir``; top: ``--only power``, with the slices
counted at the slice run's figure by hand, since that slice run did not pass
whole):

===================== ============ ============ ============ ============
class                 slice, 1.0   slice, 1.1   top, 1.0     top, 1.1
===================== ============ ============ ============ ============
macro                 32.85        22.54        179.72       131.22
clock                 1.05         0.97         5.32         5.47
sequential            1.70         1.70         8.77         8.44
combinational         2.11         2.00         9.51         10.17
total                 37.72        27.21        203.32       155.30
top's own cells                                 23.60        24.09
===================== ============ ============ ============ ============

* The slice draws 72.1% of its baseline, against the goal of 85%. Its SRAM
  view fell from 12.85 to 2.54 mW.
* The top draws 76.4%, against 85%: four slices at 27.21 mW, the map banks'
  16 mW and their view's 6.39 mW (12.85 before).
* The top's own cells draw 102% of their baseline, against the goal of 80%.
  This goal was missed at this freeze, and the two changes of *Two more
  attempts on the top's own cells* below met it.

The SRAM saving rests on the kit's SRAM view, whose clock energy is charged
on every edge of the clock pin. On a compiled SRAM it depends on the macro's
standby clock current, which a datasheet must give. The standard-cell
figures rest on the kit's cell views and are the part a chip team can count
on. At this freeze they did not fall, and after the two later changes they
were 77% of 1.0's.

The top's own cells
-------------------

The window's payload store took 0.28 mW off the expander's registers and
0.13 mW off its clock branches, and its pointer select added 0.18 mW of
logic. The root of the clock tree drew 0.21 mW more and the repair buffers
0.36 mW more, after the new trees and placement. The rest of the top's own
power is data that moves with every entry of the steady workload: the
crossbar head and band registers and their 3.3 mW of repair buffers on wires
that cross the die to both bands, the pipeline registers of the expander,
map and egress, which load with each entry, and the ungated clock trunk. A
clock gate saves nothing on a register that loads in most cycles. The bound
on what more gating could give is small: the 1,094 top registers that no gate
serves drew 1.90 mW in the steady window of this build (0.61 mW of it the
ingress boundary registers, which load every cycle), against a gap of
5.21 mW to the goal, and the 14,748 gated registers 6.55 mW while they load
with the entries. The goal therefore needs fewer or shorter data wires (for
example a head register for each band, or bands nearer the crossbar's head)
rather than more gates. The two attempts below follow from this.

Timing
------

Stage reports of the flow, in ps; the 1.0 column is the release build.

======================================= ============== ==============
figure                                  1.0            1.1
======================================= ============== ==============
slice, routed, SS setup / FF hold       +134.5 / +7.9  +114.2 / +10.0
slice clock, mean insertion at SS       188.1          166.7
slice clock, spread at SS               17.4           21.5
top, ECO stage, SS setup / FF hold      +32.2 / +8.7   +13.8 / +8.6
revision C, ECO stage, SS setup / FF    +15.3 / +8.7   +12.5 / +8.6
hold
revision C, ``out_ready`` at SS         +15.3          +70.0
======================================= ============== ==============

The top's setup margin fell by 18 ps. Its worst paths are the ``in_`` ports
(``in_data[0]`` and ``in_data[128]`` into ``u_ingress.boundary_beat``, +13.8
ps at SS), whose window is set by the 5% derates on 440 ps of clock latency
and by the hold cells that FF needs (run record *Top: slice pin edge, fast
clock tree and the ECO stage*). The hold margin kept its 1.0 figure.

Record run at commit e8f8d7b
----------------------------

``make signoff SIGNOFF_JOBS=12 RECORD=--record`` ran on a clean checkout of
commit e8f8d7b with an empty build folder. Its build equals the one above,
file for file (the DEFs and netlists of both levels have the same md5). The
slice signed off; the top did not, and we stopped the run before revision C.

.. code-block:: text

   SIGNOFF PASS qt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qt_top (not signed off): 27 passed; failed: ir, drc; open: goals; not applicable: frozen, antenna, rebuilt, record
   FAIL  ir  1 of 2 items passed
           fail drop/VDD: 2.0246 % (at most 2), 14.2 mV at clkbuf_4_1_0_clk (110.43, 51.57)
   ERROR drc 2 of 3 items passed
           error run: ... Write error on file: .../drc//window245.gds (errno=28) ...

* DRC. The disk filled while a CI trial ran beside the run, and the DRC
  check could not write a window. We freed space and ran the top's DRC alone
  on the same build: ``PASS drc 3 of 3 items passed``. This is a fault of the
  machine, not of the layout, but the run's verdict stands as it was.
* Drop. The worst ``VDD`` point is a trunk clock buffer (BUFx12f, 24 uW) at
  the start of a band row beside the east map banks. The row starts in the
  gap between two M5 straps (the one at x 109.57 um lies in the bank's
  halo, west of the row), so the buffer's current runs 4.5 um along the M1
  and M2 rails to the strap at 114.97 um. Release 1.0 had another trunk
  buffer on the same spot, at 11.2 mV (1.603%) in the steady window; the
  rest of the top stays under 9.6 mV. The sum with the slice's 0.190% is
  2.21%, within the 3% of the requirements, but the top's own 2% share is
  exceeded.

We tried two fixes. Halving the top's M5 strap pitch to 2.7 um, as the slice
has it (commit feed8cc), puts every rail end within 2.7 um of a via, but it
moved the clock trunks' routes: the skew over the top's registers rose to
29.0 ps at SS and 30.4 ps at FF, over the 30 ps budget of the layout
targets. The fix that stays (commit bd97294) keeps the 5.4 um pitch and puts
one pair of M5 straps just inside each row end at the map banks' halos,
0.3 um from the halo edge, where the rows of the bands and the logic column
start or stop. The skew is then 27.2, 23.3 and 25.1 ps at SS, TT and FF.

Figures of the run, before the fix:

======================= ============== ============== =================
figure                  ``qt_slice``   ``qt_top``     1.0 (slice; top)
======================= ============== ============== =================
setup slack, SS         +118.1 ps      +13.4 ps       +140.3; +30.7 ps
hold slack, FF          +9.1 ps        +8.2 ps        +7.5; +8.3 ps
power, steady window    27.21 mW       155.30 mW      37.72; 203.32 mW
top's own cells                        24.09 mW       23.60 mW
static drop, VDD        0.190%         2.025%         0.225%; 1.603%
static drop, VSS        0.290%         1.646%         0.283%; 1.289%
mutants, all; control   28/30; 19/20   28/30; 19/20   28/30, 19/20; 28/30, 20/20
coverage, lines         100%           99.8%          100%; 99.8%
cells at synthesis      14,955         38,397         14,951; 38,888
======================= ============== ============== =================

Checks of the fixed top
-----------------------

On the build of commit bd97294 we ran the sign-off command on some checks
alone, each with its own ``--out``, and the project's own checks. For power
and drop the slices were loaded with the 27.21 mW of the slice's record run,
written into a copy of the tops' configurations for those runs: the command
takes a slice's figure by itself only from a slice run that passed whole on
the same GDS, and the slice's GDS of this build, though built from the same
sources, is a new file.

======================================= ================== ==================
figure                                  record run,        fixed top,
                                        e8f8d7b            bd97294
======================================= ================== ==================
top power, steady window                155.30 mW          155.34 mW
top's own cells                         24.09 mW           24.12 mW
static drop, VDD                        2.025% (fails 2%)  1.148%
static drop, VSS                        1.646%             1.152%
setup slack at SS, hold slack at FF     +13.4, +8.2 ps     +13.2, +8.2 ps
flat timing, setup at SS, hold at FF    +16.1, +8.3 ps     +17.9, +8.7 ps
skew over the top's registers, SS/TT/FF 28.7/25.4/26.9 ps  27.2/23.3/25.1 ps
======================================= ================== ==================

The command's runs of some checks alone on bd97294, each with its own
``--out``:

.. code-block:: text

   qt_top      PASS slack 36 of 36, electrical 13 of 13, grid 7 of 7, clocks 16 of 16, routing 6 of 6
               (setup_slack_ns=0.01324 hold_slack_ns=0.008245)
   qt_top      PASS power 4 of 4, ir 2 of 2 (drop/VDD 1.1484 %, drop/VSS 1.152 %)
   qt_top      PASS lvs 7 of 7, drc 3 of 3 (342 of the die's 1710 windows)
   qt_top_eco  PASS frozen 4 of 4 (ports, logic, clock_tree, outline: 0 changes), power 4 of 4,
               slack 36 of 36, clocks 16 of 16, ir 2 of 2 (1.1484 %, 1.152 %)
               (setup_slack_ns=0.01317 hold_slack_ns=0.008249)

Not run on this build: the whole runs of either revision, and with them the
function checks, equivalence, crossings, the goals, levels and faults of the
tops, and revision C's DRC, LVS and routing. The layout targets, scan shift,
equivalence proofs, register comparison and flat timing of both revisions
passed on this build.

The top's new control survivor is recorded in *Bench: mutant survivors and
two review corners*. The run wrote ``runs/signoff.csv`` in its checkout; we
did not keep it, because the top of that run does not sign off and the grid
fix changes its layout. The record of release 1.0 stays in that file until a
record run of 1.1 passes.

Record run at commit ec28435
----------------------------

``make signoff SIGNOFF_JOBS=11 RECORD=--record`` ran on a clean checkout of
commit ec28435 (the design of bd97294) with an empty build folder. Its
layouts equal those of the checks above file for file.

.. code-block:: text

   SIGNOFF PASS qt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN qt_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
   figures: power_mw=155.34 setup_slack_ns=0.01324 hold_slack_ns=0.008245 top_cell_power_mw=24.122

The grid fix held in a whole run: drop, DRC, LVS and routing passed at the
top, and only the own-cell goal stayed open. While that run went on, the two
attempts below met the goal together, so we stopped the run before revision C
and kept none of its records. ``runs/signoff.csv`` still holds the record of
release 1.0.

Two more attempts on the top's own cells
----------------------------------------

The first attempt was the issue window's payload store above. The breakdown
of the fixed top showed where the rest went: each lane's word and stamp were
copied register to register at every stage from the window to the crossbar
head, and the head's wires crossed the die to both bands for every pair,
although each lane goes to one slice. We tried both causes separately, each
in its own branch and build, and measured each with ``signoff run --only
power`` on the layout of the ECO stage, with each slice typed in at the
27.21 mW of its record run.

* Parked payload (run record *Top: item payload parked until the crossbar
  head*). Word and stamp wait in a 16-entry store in the expander until the
  crossbar head takes them, and only a 4-bit entry number travels through the
  map and the crossbar queue. The copies and their clock branches went, but
  the first version cost more than it saved, because every entry's input
  select followed the item words. With the inputs isolated and 16 entries the
  top's own cells drew 20.98 mW.
* Crossbar lanes (run record *Top: crossbar lanes loaded by band*). Each band
  register loads a lane only when that lane goes to the band, and the lane
  registers stand beside the head, so the wires across the die toggle only
  for their own band. Idle queue slots no longer follow the map's results.
  The top's own cells drew 21.23 mW.

Both together, merged at commit 9a5ec8b, met the goal:

===================================== ========= ========== ========== ==========
figure, steady window (mW)            before    parked     crossbar   both
                                                payload    lanes
===================================== ========= ========== ========== ==========
whole block                           155.34    152.16     152.43     149.33
top's own cells                       24.12     20.98      21.23      18.15
clock                                 5.47      5.00       5.16       4.75
sequential                            8.44      6.38       8.14       6.07
combinational, leakage included       10.21     9.60       7.93       7.33
===================================== ========= ========== ========== ==========

The columns are the builds of commits ec28435, f789a24, 5afa6cd and 6047c83
(the RTL of 9a5ec8b with the top's routed hold margin raised, below). Between builds the clock
tree moves by up to 0.77 mW with no register moved (*Top: crossbar lanes
loaded by band*), so only the group figures of each record show what each
change did, and the margin of 0.73 mW under the goal is about that size. The
record run repeats the build exactly, so its figure is the one that counts.

The top's routed hold margin went from 2 to 6 ps with the merge (commit
6047c83), as the slice has it: the merged layout left +3.3 ps of hold at FF
in the routed stage, against 1.0's +8.3 ps, and the new margin gave +6.1 ps
with the same power to two decimals.

Checks of the third freeze
--------------------------

On the build of commit 6047c83 (RTL of 9a5ec8b) we ran the sign-off command
on some checks alone, each with its own ``--out``, with the slices typed in at
27.21 mW as above, and the project's own checks. The later commits up to the
README's change only documents, checks and tests, and their builds leave
every layout stage as it is.

.. code-block:: text

   qt_top      PASS lock, design, size (34,927 cells), rtl, structure, crossings, placement,
               macros, equiv, faults (query_release_early and parked_room_one_entry caught)
   qt_top      PASS slack 36 of 36, electrical 13 of 13, grid 7 of 7, power 4 of 4,
               ir 2 of 2 (VDD 1.37%, VSS 1.04%), clocks 16 of 16;
               goals: power_mw 149.33 and top_cell_power_mw 18.15 pass, 3 errors
   qt_top      PASS lvs 7 of 7, routing 6 of 6, drc 3 of 3; antenna not applicable
   qt_top_eco  PASS lvs 7 of 7, routing 6 of 6, drc 3 of 3; antenna not applicable
   qt_top_eco  PASS frozen 4 of 4, slack 36 of 36, electrical 13 of 13, clocks 16 of 16,
               power 4 of 4, ir 2 of 2 (1.37%, 1.04%);
               goals: power_mw 149.35, top_cell_power_mw 18.17 and eco_cells_changed 694 pass, 3 errors

============================================ ================ ================ ================
figure                                       1.0              fixed top,       third freeze,
                                                              bd97294          6047c83
============================================ ================ ================ ================
top power, steady window                     203.32 mW        155.34 mW        149.33 mW
top's own cells (goal 18.88 mW)              23.60 mW         24.12 mW         18.15 mW
revision C, power and own cells              203.34; 23.62    155.35; 24.14    149.35; 18.17
setup at SS, revision B                      +30.7 ps         +13.2 ps         +35.0 ps
hold at FF, revision B                       +8.3 ps          +8.2 ps          +5.3 ps
setup at SS, revision C                      +16.6 ps         +13.2 ps         +16.7 ps
hold at FF, revision C                       +8.3 ps          +8.2 ps          +5.2 ps
static drop at the top, VDD and VSS          1.603%, 1.289%   1.148%, 1.152%   1.37%, 1.04%
flat timing, revision B, setup and hold      +30.3, +7.2 ps   +17.9, +8.7 ps   +32.8, +3.3 ps
flat timing, revision C, setup and hold      +15.8, +7.3 ps   +16.5, +8.7 ps   +14.7, +3.5 ps
skew over the top's registers, SS/TT/FF      27.2/23.0/22.9   27.2/23.3/25.1   28.6/27.3/28.9
registers of the top at synthesis            15,806           15,838           14,253
ECO cells, revision C                        778              822              694
============================================ ================ ================ ================

* The goals check of a run of some checks alone reports an error for each
  figure that the run did not measure (the bench's rate and latency and the
  die area), so its verdict is FAIL. Those goals pass only in a whole run.
* The worst setup path of revision B is now a lane register beside the head
  to its slice pin (``u_xbar.gen_band[0].gen_lane[0].held[108]`` to
  ``u_slice1/lane_word[108]``, +35.0 ps), which crosses the die in one cycle
  since the lane registers left the bands. The ``in_`` ports, worst before,
  gained with the new placement.
* Hold at FF lost 3 ps against 1.0. The worst path is a scan shift path
  between two answer buffer registers of the query crossing
  (``u_query.gen_answer[0].gen_slot[2].slot_word[87]`` to the ``SI`` pin of
  ``gen_slot[0]``), which the routed repair left at its 6 ps margin less the
  difference between the router's extraction and sign-off's. Flat timing,
  which times the slices through their own gates, reads +3.3 ps.
* Revision C's worst setup path is ``out_ready`` to the egress tail's clock
  gate (+16.7 ps), as in 1.0.
* The worst drop now lies at the crossbar head and lane registers at
  mid-height in the logic column, where the lane registers moved.
* The skew over the top's registers rose to 28.6 ps at SS and 29.2 ps at FF in
  revision C, within its 30 ps budget, and the command's ``clock_skew_ns``
  figure, which no check limits, from 25.5 to 30.6 ps. The latest registers are parked entries, whose gated branches land
  late (run record *Top: item payload parked until the crossbar head*).

Not run on this build: the whole runs of either revision; at both the sign-off
bench, gate-level simulation, coverage and mutants (CI ran the bench, coverage
and mutants on the RTL: top 28 of 30 and 20 of 20 mutants, 99.8% of lines and
99.6% of branches), the constraint checks (sdc, constrained, exceptions),
corners and parasitics as checks of their own, levels and the record; and at
revision C the netlist and placement checks that revision B ran (lock, design,
size, equiv, rtl, structure, crossings, placement, macros, grid, faults). The
slice is unchanged and was not run again; its figures are those of the record
run at ec28435.

Record run at commit f6a5e72
----------------------------

``make signoff SIGNOFF_JOBS=12 RECORD=--record`` ran on a clean checkout of
commit f6a5e72 (RTL of 9a5ec8b, flow of 6047c83) with an empty build folder,
from 10:18 to 14:12 UTC, with only light work beside it. Its layouts, netlists
and parasitics equal those of the build of 6047c83 file for file (DEF, SPEF,
netlists and slice views compared; the GDS files differ only in their
time stamps), and it renewed ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS qt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qt_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS qt_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   qt_top      goals: power_mw 147.74 (at most 172.82), top_cell_power_mw 18.15 (at most 18.88)
   qt_top_eco  goals: power_mw 147.77 (at most 172.84), eco_cells_changed 694 (at most 1500)
   qt_top      drop/VDD 1.3731 % (at most 2), 9.61 mV at clkbuf_leaf_1_u_xbar__0640_
   qt_slice    drop/VDD 0.18971 %, drop/VSS 0.29043 % (at most 1)
   flat timing fast func: setup WNS 168.3 ps, hold WNS 3.3 ps (revision B; 3.5 ps in revision C)
   register locations: PASS, 14388 registers, clock gates and macros compared, 0 differ
   layout check: all pass; clock target: all pass at every corner; scan shift: PASS; xcheck: PASS

================================ ============ ============ ============
figure, steady window (mW)       slice        top, B       top, C
================================ ============ ============ ============
macro                            22.54        129.59       129.59
clock                            0.97         4.75         4.76
sequential                       1.60         6.07         6.07
combinational                    1.70         7.33         7.34
total                            26.81        147.74       147.77
top's own cells                                18.15        18.17
share of 1.0 (goal 85%)          71.1%        72.7%        72.7%
own cells' share (goal 80%)                   76.9%        76.9%
================================ ============ ============ ============

* Each top loads every slice with the slice's own power from the same run,
  as the measurement asks, not with a typed figure. The slice draws 26.81 mW
  against 27.21 mW in the record run at ec28435 with the same layout,
  because its activity comes from the top's bench, whose traffic into the
  slices moved with the third freeze. The block's power fell by 1.59 mW to
  147.74 mW from the runs of some checks alone, all of it in the slices.
* The top's own cells, slack, drop, skew, flat timing and ECO counts equal
  the figures of *Checks of the third freeze* above, since the layouts are
  the same.
* The sign-off faults were the two of that commit (``query_release_early``,
  ``parked_room_one_entry``). The third, ``parked_reset_keeps_entry``, came
  later (629a487) and was caught in runs of the faults check alone at both
  tops.
* ``make handoff`` on the record run's build wrote 23 files for each
  revision in 84 s, with each corner's timing view from a session of its own
  (the fast view's ``out_valid`` arc starts at 318.7 ps, the slow one's at
  481.0 ps). The hand-off of the release is to be made on the release run's
  build.

Release run at commit 24c43db
-----------------------------

``make signoff SIGNOFF_JOBS=12 RELEASE=--release`` ran on a clean checkout of
commit 24c43db with an empty build folder, from 21:01 to 02:35 UTC (334
minutes, the top's and revision C's sign-off about 150 minutes each), and
ended with exit 0. Between
f6a5e72 and 24c43db the sign-off configurations gained the third fault, the
top's layout check gained its rows for pin edges, macro orientation and
keep-outs, and every stage's inputs gained the files that it sources; no
design, constraint or layout script changed. Its layouts, netlists,
parasitics and slice views equal those of a build of 1a10d29 made just before it
file for file. The CI ran beside it for its first 35 minutes.

.. code-block:: text

   SIGNOFF PASS qt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qt_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS qt_top_eco: 32 passed; not applicable: antenna, rebuilt
   qt_slice    record: 20 of 20 items passed; qt_top record: 22 of 22 items passed; qt_top_eco record: 23 of 23
   qt_top and qt_top_eco faults: 3 of 3 items passed; levels: 1 of 1 items passed
   scan shift: PASS (slice, top, revision C); xcheck: PASS
   flat timing fast func: hold WNS 3.3 ps (revision B), 3.5 ps (revision C); slow func: setup WNS 32.8 and 14.7 ps
   layout check: all pass (both revisions); clock target: all pass at every corner (both revisions)
   register locations: PASS, 14388 registers, clock gates and macros compared, 0 differ
   qt_top_eco equivalence of the revised netlist: proved

Every figure that ``runs/signoff.csv`` records came out again, equal to the
record run's: power 26.81, 147.74 and 147.77 mW, the top's own cells 18.15
and 18.17 mW, setup +118.1, +35.0 and +16.7 ps at SS, hold +9.1, +5.3 and
+5.2 ps at FF, drop 0.190% and 1.373% on VDD. Under the release bars, where
the slice's own bench does not count, the slice's mutant draw caught 27 of 30
and 16 of 20 in control, the top's 28 of 30 and 20 of 20. Coverage was 100%
of lines and branches at the slice and 99.8% and 99.6% at the top. The
command's ``clock_skew_ns`` was 30.6 ps at the top.

``make handoff`` then ran from the same checkout on this build and wrote
23 files for each revision in 2 min 46 s (while revision C's sign-off
ran), each corner's timing view distinct.

Not checked here
----------------

* The own-cell goal is met by 0.73 mW in revision B, while the clock tree
  alone moved by up to 0.77 mW between builds of one RTL. The build repeats
  exactly (the record run's layouts equal those of 6047c83), but a later
  layout change can move it past the goal.
* The parked store's occupancy figures come from the bench's runs at one
  seed (``make parked-store``). The directed bench of ``make parked-full``
  fills it against commands and resets at two seeds; the release of an entry
  by a command on a full store cannot occur and is not exercised.
* Power and drop rest on the kit's typical-only SRAM views and on the 5 mW
  and 4 mW that the specification assigns, so they are estimates.
* No glitch power: the activity comes from a run without cell delays.
