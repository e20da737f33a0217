Top: crossbar lanes loaded by band
==================================

The power runs of release 1.1 put the largest single item of the top's own
cells in the crossbar. The head register in the logic column drove both
bands' registers through its index select, and every pair that the head took
toggled those wires across the die to the north and the south band, for both
lanes, although each lane goes to one slice only. In the steady window the
repair buffers on them drew 2.29 mW, the buffers from the band registers on
to the slice pins 1.11 mW, and the band registers 0.92 mW, because a band
register loaded the whole pair whenever either lane went to its band.

Changes
-------

* Lane split (commit 22b527f). Each band register is split by lane, with a
  clock gate of its own. Lane k loads while lane k of the head goes to a slice
  of that band, from the registered steering, with the band reset in the
  enable and ``scan_en`` as test enable. The bind flag goes with lane 0. A
  waiting pair is loaded again in every cycle, lanes move together and the
  credits are unchanged.
* Lane registers at the head (commit 35bfa66). The lane registers of both
  bands and the head share a placement region at mid-height in the logic
  column, which the map region leaves out. The head's data now toggles only
  short wires, and the long wires from the lane registers to the slice pins
  change only when a lane goes to their band. This moves the crossbar's
  transit registers out of the bands, where the floorplan had them.
* Queue select (commit 5afa6cd). A queue slot that did not take the slot
  above selected the arriving pair, so the inputs of all idle slots followed
  every result of the map. The select now takes the arriving pair only for
  the slot that it is written to.

The slices read ``lane_bind``, ``lane_index``, ``lane_stamp`` and
``lane_word`` only under ``lane_valid``, so the lane that did not load may
hold older data. In the slice queue the slot payload loads through a clock
gate enabled by the enqueue strobes, which carry ``lane_valid``, and the bank
bits of a lane reach the age matrices only under the same strobes. The
interface specification now states this.

Results
-------

Every build is ``make qt_top-eco THREADS=4`` on the slice build of the
baseline. Power is ``signoff run --only power`` over the bench's steady
window with each slice counted at 27.21 mW by hand, as in the baseline run of
commit ec28435. The top's own cells are the total less the macros, in mW:

===================== ========== ========== ========== ==========
class                 ec28435    lane split lanes at   queue
                                            the head   select
===================== ========== ========== ========== ==========
clock                 5.47       5.17       5.93       5.16
sequential            8.44       8.13       8.20       8.14
combinational         10.21      9.66       8.10       7.93
top's own cells       24.12      22.96      22.23      21.23
===================== ========== ========== ========== ==========

By group, from each run's ``power/instances.tsv``. A repair buffer counts
for the registers or pins that it leads to through other buffers.

============================================= ======= ======= ======= =======
group                                         ec28435 split   at head select
============================================= ======= ======= ======= =======
repair buffers, head to band registers        2.29    2.45    0       0
repair buffers, band registers to slice pins  1.11    0.69    1.91    1.84
repair buffers, other                         1.42    1.53    1.46    1.31
clock tree buffers                            5.24    4.95    5.70    4.93
band lane registers                           0.92    0.63    0.63    0.63
crossbar head and steering                    0.73    0.72    0.72    0.72
crossbar queue                                0.29    0.29    0.29    0.08
crossbar other logic                          0.63    0.68    0.73    0.56
map, own cells                                2.47    2.43    2.47    2.72
expander                                      3.71    3.72    3.77    3.83
============================================= ======= ======= ======= =======

* The lane split saved 0.29 mW in the band registers and 0.42 mW on the
  buffers from them to the slice pins.
* Moving the lane registers to the head took the 2.45 mW off the wires to
  both bands and added 1.22 mW to the wires that now cross the die from the
  lane registers. Of their 1.91 mW, 1.31 mW is on the parts shared by both
  slices of a band and 0.60 mW on the branches to the far slice.
* The clock tree changes by up to 0.77 mW from one build to the next. After
  the move the tree drew 0.23 mW more in the logic column and 0.21 mW less
  in the bands, and the remaining 0.74 mW more in the west and east regions,
  where no register moved. The last build drew 0.77 mW less again. Only the
  groups above, not the totals, separate a change from that spread.
* The queue select saved 0.39 mW in the crossbar. Synthesis moved part of the
  head's input select into the map, whose cells drew 0.25 mW more, so the
  change itself is worth about 0.13 mW.

The top's own cells draw 21.23 mW against the 18.88 mW that release 1.1 asks
for. The crossbar lanes are now near what this floorplan allows: a lane
crosses the die once for each band that it goes to.

Timing
------

Flow reports of the ECO stage, func mode, in ps. The worst setup path of
every build is an ``in_data`` port into ``u_ingress.boundary_beat``. The
paths into the slice lane pins (``lane_word``, ``lane_index``,
``lane_stamp``, ``lane_bind``, ``lane_valid``) were timed on the ECO
database with the same parasitics and constraints.

===================================== ========== ========== ========== ==========
figure                                ec28435    split      at head    select
===================================== ========== ========== ========== ==========
setup at SS                           +12.7      +8.9       +19.6      +26.5
hold at FF                            +8.7       +4.3       +8.0       +8.1
setup at SS, routed stage             +11.5      +5.9       +19.6      +27.0
setup at SS into slice lane pins      +138.3                +51.3      +51.7
hold at FF into slice lane pins       +57.9                 +103.0     +101.1
cells at synthesis                    38,405     38,678     38,678     37,386
registers at synthesis                15,842     15,842     15,842     15,842
placed cells after the ECO stage      50,164     50,130     50,921     49,345
===================================== ========== ========== ========== ==========

The worst path into a slice now runs from a lane register in the logic
column to the far slice of its band, through seven repair buffers:

.. code-block:: text

   u_xbar.gen_band[0].gen_lane[1].held[24]$_DFF_P_/CLK        431.3
   u_xbar.gen_band[0].gen_lane[1].held[24]$_DFF_P_/QN   72.5  503.8
   ... 7 repair buffers, BUFx2 and BUFx3
   u_slice1/lane_word[152]                               8.3 1010.9
   u_slice1/clk 1095.0, library setup time -32.8, required 1062.2
   slack (MET) 51.3

The lane registers at the head also shortened the clock tree (mean insertion
at SS 447 ps, from 498 ps with the split alone), which widened the ``in_``
window. Sign-off's ``slack`` and ``electrical`` groups passed on the build
with the lane registers at the head (setup +18.7 ps, hold +7.4 ps).

Function
--------

The locked bench, the four-state check (``make xcheck``) and the query reset
bench (``make query-reset``) pass at each of the three commits, with the same
figures as before:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_steady_start_ns=8759.7 bench_steady_end_ns=11424
   bench_sustained_updates_per_cycle=1.731 bench_cycles=13072
   bench_entry_to_record_cycles=16 bench_slice_updates_per_cycle=1.532

Coverage and mutants ran on commit 5afa6cd. The survivors are those recorded
before (Bench: mutant survivors and two review corners), none in the
crossbar:

.. code-block:: text

   PASS  coverage     lines 99.8%, branches 99.5%
   PASS  mutants      all 93.3%, control 95.0%
     survivor 4 (all): rtl/qt_expander.sv:227: u_expander.window[88] stuck at 0
     survivor 18 (all): rtl/qt_slice.sv:237: '~snapshot' stuck at 1
     survivor 108 (control): rtl/qt_counters.sv:160: u_counters.capture stuck at 1

Not checked
-----------

* The band height was kept. Its tracks follow from the wires, which are the
  same, and the band regions now hold 416 and 382 cells in place of about
  1,000 each.
* Sign-off's timing groups ran on the build with the lane registers at the
  head only. No whole sign-off run, equivalence check, gate-level or scan
  simulation, drop analysis or revision C build was made on any of the three.
* Coverage and mutants did not run on the two earlier commits.
* The paths into the slice pins were not timed on the build of the split
  alone, whose database the next build replaced. Its lane registers stood
  in the bands as before.
* The shift-mode setup margin at SS moved from +240.5 to +140.3, +196.4 and
  +191.0 ps over the three builds, on the ``rst_n`` path into the query
  reset synchronizer, which follows the placement.
