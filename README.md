# Dordogne-QT

Dordogne-QT is the options quote tracker of a feed handler ASIC. It keeps the
latest quote of 4,096 option series: mass quotes arrive on a 256-bit stream,
each entry is looked up in a hashed series map, merged into a 128-bit state
word in one of four hardened slices, and a change record leaves on the egress
stream when the top of book moves. A second clock domain answers state
queries. The block targets ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with four
`qt_slice` partitions and the top level `qt_top`.

![routed top level, revision B](doc/images/qt_top.png)

The picture is the routed top level of revision B (`make qt_top-image`): the
four slices as abstracts in the middle, the map banks in two columns at the
west with the ingress beside the west pins, and the egress and query crossing
at the east, with the `q_` pins on the south edge. Revision C moves those pins
to the north edge by ECO.

## Status

Release 1.0 is the commit that brings this README. Its layouts,
constraints and sign-off configurations are those of commit 38c3225; the
later commits change the equivalence recipe (the checker's job, not any
layout), records, documents and the open items of `signoff/pending`. The RTL
is frozen at commit 2b4f7df.

Both revisions are built from one RTL. Revision B is the base, placed and
routed from the sources; revision C is an ECO of the base's routed database
that moves the `q_` pins to the north edge and tightens the egress budget to
52%. Two runs of `make signoff` from a clean checkout with an empty build
folder sign them off (`runs/release_signoff.rst`):

* Release run, `make signoff SIGNOFF_JOBS=12 RELEASE=--release` at commit
  c57d538: SIGNOFF PASS under the release bars at `qt_slice` (29 checks),
  `qt_top` (30) and `qt_top_eco` (31), with every recorded figure within 2%
  of the record and the slice run judging the GDS that both tops read. The
  project's own checks all passed in it: scan shift of both levels, the
  four-state check, flat timing, the layout targets, and revision C's
  register locations, equivalence proof, flat timing, layout targets and scan
  shift. `make` ended with exit 0 after 222 minutes. `make handoff` on that
  build then wrote the views of both revisions.
* Record run, `make signoff SIGNOFF_JOBS=12 RECORD=--record` at commit
  38c3225: SIGNOFF PASS at all three configurations; it wrote
  `runs/signoff.csv`. Its equivalence job gave no answer on revision C, the
  one target that failed in it, which the recipe of commit b2f6abe fixed.

Every figure below came out the same in both runs; the table names the
release run.

| target | limit | revision B | revision C | run |
|---|---|---|---|---|
| sustained updates per cycle | at least 1.5 | 1.731 | same RTL | bench run `workload` |
| entry to change record, replayed entry | at most 17 cycles | 16 (12 through the primary bucket) | same RTL | bench run `latency` |
| slice setup and hold slack | 0 | +140.3 ps at SS, +7.5 ps at FF | same slice | release run at c57d538 |
| top setup and hold slack | 0 | +30.7 ps at SS, +8.3 ps at FF | +16.6 ps at SS, +8.3 ps at FF | release run at c57d538 |
| `out_` and `out_ready` budget | 40% (B), 52% (C) | met (every port path within the top's slack above) | met, worst `out_ready` +16.6 ps at SS | release run at c57d538 |
| `q_` budget, 45% each way | met | met, south edge | met, north edge, worst `q_` +172.4 ps at SS | record run at 38c3225; ECO stage report |
| flat timing, top and slices | 0 | +30.3 ps setup at SS, +7.2 ps hold at FF | +15.8 ps setup at SS, +7.3 ps hold at FF | release run at c57d538 |
| ECO cells added, removed, resized, moved | at most 1,500 | | 460 added, 33 removed, 99 resized, 186 moved: 778 | release run at c57d538, frozen check |
| register locations in the ECO | unchanged | | 0 of 15,913 moved | release run at c57d538 |
| outline (die area) | slice 15,994.14 um2, top 168,534.07 um2 | 15,994.1 and 168,534 um2 | 168,534 um2 | goals of each run |
| slice cells at synthesis | 23,000 planned | 14,951 at `SLICE_QUEUE_DEPTH` 12 | same slice | release run at c57d538 |
| top's own cells at synthesis | 17,000 planned | 38,888 | same netlist | release run at c57d538 |
| SLVT share | at most 25% of cells | 9.97% of the slice, 4.79% of the top's own | 4.75% of the top's own | release run at c57d538 |
| clock skew over the registers | slice 25 ps, top 30 ps (derived in the specification) | slice 17.4/11.0/10.6 ps; top 27.2/23.0/22.9 ps (SS/TT/FF) | top 27.2/22.0/22.8 ps, same trees | release run at c57d538 |
| hold cells | | slice 689 (3,213 before the scan order), top 2,532 (11,109) | top 2,517 (the ECO removed 13 and made 2 into buffers) | flow reports at 80a6363 and of the ECO |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28/30, 19/20 with its own bench (record run at 38c3225); 27/30, 16/20 without it (release run, where it does not count); top 28/30, 20/20 | 28/30, 20/20 | release run at c57d538; record run at 38c3225 |
| coverage | 90% of lines and branches | top 99.8% and 99.5%; slice 100% and 100% | same | release run at c57d538 |
| static IR drop, each rail | 3% for the block (1% slice, 2% top) | VDD 0.224% + 1.294% = 1.518%; VSS 0.218% + 1.173% = 1.391% | top 1.294% VDD and 1.173% VSS, as in B | release run at c57d538 |
| power | | 35.48 mW a slice, 184.2 mW the whole block | 184.2 mW the whole block | release run at c57d538 |
| DRC, LVS, routing | clean | clean at both levels (the top's DRC on 342 of its 1,710 windows) | clean | release run at c57d538 |
| scan shift, four-state check | pass | pass at both levels | scan shift passes | release run at c57d538 |
| equivalence checker, RTL to layout netlist | proved | proved, placed and final netlists | proved | revision B: `make qt_top-equiv` at 2c8042d on the record run's build; revision C: release run at c57d538 |

Open items are listed in `signoff/pending` with their figures and causes
(the top's skew cause), and below.
The runs that decided something are recorded in `runs/`, and `runs/signoff.csv` holds the figures that the
recorded runs wrote.

Open items:

* The top's clock skew is within its budget but its cause is not removed.
  The tree is balanced on a wire estimate that misses the detours of its
  trunk routes, so branches whose trunks route longer land late. The tree
  builder cannot balance on the forecast that predicts them: loading the
  extraction rules before the tree gave 46.1 ps at SS, routing the clock on
  M6 and M7 alone 52.0 ps, and sizing the gates on routed wires 29.6 ps
  (`runs/top_clock_skew.rst`, `runs/scan_order.rst`). The clock wire layer
  that the top's clock tree script sets for the estimate has no effect with
  our router, which prices clock wires by the layers they may use; the
  slice's script sets it too, and was not checked.

Known weaknesses:

* One slice takes about 1.53 updates a cycle when every entry goes to it
  (bench figure `slice_updates_per_cycle`), not two. The crossbar's credit
  loop of 12 entries limits it; the sustained workload, spread over four
  slices, is not affected.
* Replay latency is 16 cycles against the limit of 17, one cycle of margin.
* The `in_` ports set the top's setup slack (+30.7 ps at SS, `in_data` to the
  ingress registers) and have a narrow window against hold at FF, since the
  derates take 10% of the clock latency at each end.
* Revision C's `out_ready` meets 52% by 16.6 ps at SS, after the ECO
  moved two egress clock-gate enables ahead of a delay cell.
* The top's drop rests on an assumed bump array (16 um pads at 43.2 um,
  VDD and VSS alternating), which the chip's real bump plan must match.
* The query reset handshake is covered by random simulation with thousands of
  resets a run, not by a formal proof. The bench holds a query in a slice
  across two `qrst_n` pulses, but a copy of the design that releases without
  waiting for its count of outstanding queries still passes, because the
  handshake outlasts every stay in a slice that the bench reaches.
* Power-up needs `rst_n` asserted; `qrst_n` alone leaves the `clk` side's
  query counts unknown.
* Mutants that survive, each with its reason in `runs/bench_mutants.rst`: in
  the slice, two bits of the queue's age matrix (they change only which state
  bank is served first, which the interface leaves free) and the alias
  counter's clock gate held open (no effect once reset has acted); at the top,
  the expander's pair eligibility (a case that the packed window cannot
  reach) and a slice's idle during a counter snapshot (masked by the
  crossbar; the slice bench catches it). The slice's own bench does not count
  at a release, where the slice's draw is 27 of 30 and 16 of 20.
* The equivalence checker proves the top's netlists with the RTL's x values
  taken as don't care (the egress read past its six slots, which only a
  power-up state reaches, and five if-chains without an else in the query
  crossing), and with its control rule off, since it cannot judge the
  crossings between `clk` and `qclk`. Against the RTL a faulty netlist of the
  top gives no answer rather than a difference, so a fault of synthesis
  itself would fail slowly; layout faults fail within seconds at the
  register-by-register match (`runs/top_equivalence.rst`).
* Slack near the SRAMs, power and drop rest on the SRAMs' typical-only views
  and on the 5 mW and 4 mW of the limits, so they are estimates.

## Building and testing

The test command is `make ci`. It runs the project's sign-off checks of
the function (lock, design, bench and mutants at the top, lock, design and
bench at the slice, coverage at both), the four-state power-up check, the
slice flow through placement with its floorplan and scan checks and the
equivalence proof of the placed netlist, and the early constraint checks of
both levels.

`make signoff` builds both levels from the sources to GDS, the top's ECO stage
included, then revision C by ECO on the base's routed database, and runs the
sign-off command on `qt_slice`, `qt_top` and `qt_top_eco`, the scan shift
simulation of both levels, the four-state check, flat timing, the layout
target checks and revision C's own checks. `RECORD=--record` renews
`runs/signoff.csv`; `RELEASE=--release` applies the release bars instead,
which compare every figure with that record. `make handoff` then writes the
hand-off views of both revisions into `build/handoff`. Neither runs in CI.

Other targets:

| target | what it builds |
|---|---|
| `make qt_slice-place` | slice synthesis, floorplan, power grid and placement |
| `make qt_slice-abstract` | slice LEF and Liberty per corner for the top |
| `make qt_top-place` | top synthesis, floorplan, power grid and placement |
| `make qt_top-gds` | top through clock tree, routing, ECO stage and GDS |
| `make qt_top_eco-gds` | revision C by ECO on the base's routed database |
| `make qt_top_eco-checks` | revision C's register locations, equivalence, flat timing, layout targets and scan shift |
| `make flat-timing` | the top and the slices timed flat, every corner |
| `make layout-targets` | the layout targets that sign-off does not measure |
| `make xcheck` | four-state power-up check of `qt_top` |
| `make handoff` | hand-off views of revisions B and C |

Every stage is redone only when the content of its inputs changes. Results go
to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
is signed off), the ASAP7 platform of the open flow scripts in `$FLOW_HOME`,
Verilator, OpenROAD and KLayout. Synthesis, layout, simulation and equivalence
run through the team's tools, which are named only in `tools/`;
`tools/README.rst` gives their versions and which one runs each step.

## Documents

* `doc/specification.rst`: the plan, floorplan, clocking and power, with the
  main sizes and budgets derived, and revision C.
* `doc/interface.rst`: ports, messages, counters, resets and the order of
  results.
* `doc/design_review.rst`: the review table, with the test or run that covers
  each finding.
* `doc/integration.rst`: notes for the chip top owner on both revisions.
* `runs/`: the table of runs and a record of each run that decided something.
