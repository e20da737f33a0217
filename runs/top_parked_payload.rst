Top: item payload parked until the crossbar head
================================================

In the power run of release 1.1 the top's own cells drew 24.12 mW in the
steady window against a goal of 18.88 mW. Each lane's 128-bit word and
16-bit stamp were written once into the issue window's payload store and
then copied register to register with every entry: the lookup stage
(``u_expander.stage_lane0/1``, 0.89 mW with their gates), the map's read
stage (``u_map.read_lane0/1``, 0.69 mW), the replay staging that loaded for
every primary lookup (``u_map.gen_staging``, 0.64 mW), the replay slots
(0.30 mW) and the crossbar's pair queue (``u_xbar.gen_pair``, 0.29 mW).

Change
------

We parked the stamp and the word from arrival until the crossbar head takes
them (commit 8085d4e):

* 26 entries of 144 bits, each behind its own clock gate, in a new module
  ``qt_parked_store`` under the expander. The payload store of the window
  keeps only the fingerprint and the secondary row.
* A 5-bit entry number travels with the lane through the lookup and read
  stages, the replay staging and slots and the pair queue.
* The crossbar sends the numbers of the pair that its head would take to the
  store (the arriving pair while the queue is empty, else slot 0). The
  registered queue count now selects the head's source, and the send
  decision drives only its load. The head puts a bind's series ID at the top
  of its word.
* An entry is freed when the head takes its lane (registered in the crossbar,
  so a cycle later), when its lookup misses (from the map's staging, which
  now loads for replayed lookups too), or when its map write or counter read
  goes. A lane in replay keeps its entry.
* The store is sized for the worst case in flight, so the intake never waits
  on it: 4 window slots while items arrive, 2 arriving, 10 lanes under the
  crossbar's five-pair issue limit and 10 in the replay staging and slots.

We first chose the worst-case size over a stall on a full store, because it
leaves every cycle of the bench as it was. The second refinement below
replaced it with a held intake. A first monitor bound to the expander, a
scratch bench that the committed check ``make parked-store`` later replaced
(run record *Top: occupancy check of the parked store*), saw at most 12 busy
entries in the sustained workload, 14 in the latency, order, random ready and
reset runs, and 17 in the full replay run, with no arrival short of a free
entry.

First layout: selects pulled into the crossbar
----------------------------------------------

Synthesis optimizes across unit borders, and it built the 26-way selects in
``u_xbar``: 7,600 loads of the entry outputs sat in the crossbar, so all
3,744 entry bits ran over the west map bank to the logic column. Global
routing failed:

.. code-block:: text

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can
   fill, up to 204% near (54.7, 346.6) um.
   [INFO GRT-1286] Routing has little room in the area from (0.0, 180.7) to
   (37.6, 374.8) um: 4758 nets must cross its edge
   [ERROR GRT-0116] Global routing finished with congestion.

The store module now carries the ``keep_hierarchy`` attribute, which keeps
its border under synthesis while the other units stay open to it. Every load
of an entry bit is then inside the store, and the top routed with no DRC or
antenna fault.

Second layout: power higher than before
---------------------------------------

The copies went, but the own cells drew 24.76 mW, 0.63 mW more than before.
The store's input selects and entries drew 3.67 mW. Every entry's input
select followed the item words, which change with every beat, so 3,744 select
cells and flop inputs toggled each cycle. The command read followed the
window head, which shifts every cycle.

First refinement: isolated store inputs
---------------------------------------

Only the two entries that can take an item this cycle see the item words,
and the others see zeros. The command read is closed while the window head
holds no command. Both gates come from registers (the busy flags and the head
slot), so neither lies on a late path.

Second refinement: 16 entries and a held intake
-----------------------------------------------

The power of the store hardly depends on its size. Its entries load once per
item, and its selects toggle as the head's pointers change. The store's 26
entries, though, crowd the expander's strip, and their gated clock branches
landed up to 34 ps after the register mean. We cut the store to 16 entries
(4-bit numbers) and let the window take items only while two entries are
free (commit a8d3357). The flag is registered from the next cycle's busy
flags, so it is exact and adds no cycle. No holder of an entry waits for the
intake, so a held intake always resumes. The same monitor saw:

=========================== ============ ==========================
run                         most busy    cycles with the intake held
=========================== ============ ==========================
sustained workload          12           0
latency and peak banks      14           0
order and bind backlog      14           0
counters                    15           2
replay load and full replay 16           1,910
=========================== ============ ==========================

Results
-------

The locked bench, ``make xcheck`` and ``make query-reset`` pass on every
version, and the bench's figures are those of the run before the change
on each:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_steady_start_ns=8759.7 bench_steady_end_ns=11424
   bench_sustained_updates_per_cycle=1.731 bench_cycles=13072
   bench_entry_to_record_cycles=16 bench_slice_updates_per_cycle=1.532

Power is ``signoff run --only power`` on the ECO stage's layout, with each
slice typed in at 27.21 mW, in the steady window (mW). The baseline is the
same measurement on ec28435.

===================================== ========= ========== ========== ==========
figure                                ec28435   parked     isolated   16 entries
===================================== ========= ========== ========== ==========
whole block                           155.34    155.93     153.11     152.16
top's own cells                       24.12     24.76      21.94      20.98
clock                                 5.47      5.27       5.26       5.00
sequential                            8.44      7.10       6.38       6.39
combinational, leakage included       10.21     12.39      10.30      9.60
===================================== ========= ========== ========== ==========

By group, from the power run's instance table (mW):

========================================== ========= ========== ========== ==========
group                                      ec28435   parked     isolated   16 entries
========================================== ========= ========== ========== ==========
``u_expander.stage_lane0/1`` and gates     0.89      0.18       0.17       0.19
``u_expander.gen_payload``                 0.83      0.13       0.13       0.15
``u_map.read_lane0/1`` and gates           0.69      0.15       0.16       0.15
``u_map.gen_staging``                      0.64      0.15       0.14       0.16
``u_map.gen_replay_slot``                  0.30      0.07       0.07       0.07
``u_xbar.gen_pair``                        0.29      0.06       0.06       0.07
other logic of expander, map, crossbar     3.44      2.43       2.22       2.25
parked entries and their gates             0         1.37       0.77       0.78
parked selects                             0         2.29       0.89       0.90
parked busy flags                          0         0.05       0.05       0.03
``u_xbar.head`` and steering               0.73      0.84       0.82       0.81
repair buffers ``load_slew*``              4.82      5.12       4.45       4.08
timing buffers (rebuffer, wire, remap)     0.62      1.34       1.61       1.24
clock trunk and ungated leaves             2.85      3.07       3.18       3.06
gated clock branches                       2.40      1.87       1.79       1.63
========================================== ========= ========== ========== ==========

Timing from the layout reports (ps), and cells:

========================================== ========= ========== ========== ==========
figure                                     ec28435   parked     isolated   16 entries
========================================== ========= ========== ========== ==========
setup at SS, ECO stage                     +12.7     +4.9       +3.8       +14.0
hold at FF, ECO stage                      +8.7      +7.3       +3.2       +7.4
setup at SS, routed                        +11.5     -8.4       +5.6       +14.0
hold at FF, routed                         +8.7      +7.9       +2.1       +8.9
``clk`` spread at SS, routed               27.2      41.6       55.7       32.3
cells at synthesis                         38,405    43,738     39,030     35,534
registers at synthesis                     15,842    15,732     15,732     14,253
cells of the ECO netlist                   50,164    57,805     50,888     46,479
clock gates                                109       135        135        125
========================================== ========= ========== ========== ==========

In the first routed layout the worst setup path after the ECO ran from the
crossbar's queue count through the pointer select and the store's decode to
the head (+4.9 ps), with five repair buffers on a decode line. In the second
the worst paths are ``in_data`` to the ingress boundary registers (+3.8 ps),
whose clock arrives early, and the worst hold is ``q_req_index`` at FF
(+3.2 ps). With 16 entries the store's 2,304 bits replace about 3,200 bits
that travelled and the 864 wide bits of the window's payload store, and the
top has 1,589 registers fewer than before.

Sign-off's slack and clock checks alone (``--only slack,clocks``) passed on
the layout of 16 entries, with the re-extracted wires and 5% OCV: setup
+25.6 ps at SS, at the crossbar head behind the store's select, hold +8.1 ps
at FF, at the ingress boundary registers, and port register skew 8.1 ps at
SS against 44.4 ps.

In the layout of 16 entries the latest registers are still parked ones
(entry 12 at 468.3 ps against a mean of 450.9 ps) and the earliest are band
and answer registers of the crossbar (436.0 ps). Without the store the spread
would be 29.2 ps.

Not checked
-----------

* The own cells still miss their goal: 20.98 mW against 18.88 mW.
* The routed ``clk`` spread at SS over all registers is 32.3 ps, over the
  top's own skew target of 30 ps, because the store's gated branches land
  late. The project's layout target script was not run.
* The held intake was not tested on its own beyond the bench's runs: no test
  holds the store full while a command or a reset arrives.
* No sign-off run beyond the bench, power, slack and clocks was made: no mutants,
  coverage, gate-level simulation, equivalence, drop, DRC or LVS. The ECO
  stage's DRC and antenna reports are empty.
* The figures of the scratch monitor above are superseded by those of
  ``make parked-store``, which differ in the counters and full replay runs
  because the two simulators order the bench's random draws differently.
  The store's overflow assertion (``parked_entry_free``) is not checked by
  the sign-off bench, which runs without assertions; ``make parked-store``
  checks it.
* Revision C was not built.
