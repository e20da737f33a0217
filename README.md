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

Release 1.0 is the commit that brings this README. Its sources, scripts and
configurations are those of commit c36465a, on which revision C was signed
off; the later commits change only records, documents and the open items of
`signoff/pending`. The RTL is frozen at commit 2b4f7df.

Both revisions are built from one RTL. Revision B is the base, placed and
routed from the sources; revision C is an ECO of the base's routed database
that moves the `q_` pins to the north edge and tightens the egress budget to
52%. The figures come from these runs:

* `make signoff RECORD=--record` on a clean checkout of commit 80a6363 with an
  empty build folder: `qt_slice` gave SIGNOFF PASS, and the project's own
  checks passed (scan shift of both levels, four-state check, flat timing,
  layout targets). The top's run in it was stopped after the disk filled and
  broke its DRC (`runs/top_signoff.rst`).
* The top's whole run on that same build, from a checkout of commit 009e6b3,
  whose top is that of 80a6363: SIGNOFF PASS, 29 checks.
* The function group of the slice on commit 009e6b3, which adds the slice's
  own bench: bench, coverage, mutants and gate simulation pass.
* Revision C's whole run, `signoff run signoff/qt_top_eco.toml -j 8 --record`,
  on that same build from a checkout of commit c36465a, after `make
  qt_top_eco-gds`: SIGNOFF PASS, 30 checks. `make qt_top_eco-checks` on the
  same build: register locations, flat timing (+15.8 ps, +7.3 ps), layout
  targets and scan shift pass; the equivalence checker gives no answer.

The README's figures and `runs/signoff.csv` come from these runs.

| target | limit | revision B | revision C | run |
|---|---|---|---|---|
| sustained updates per cycle | at least 1.5 | 1.731 | same RTL | bench run `workload` |
| entry to change record, replayed entry | at most 17 cycles | 16 (12 through the primary bucket) | same RTL | bench run `latency` |
| slice setup and hold slack | 0 | +140.3 ps at SS, +7.5 ps at FF | same slice | slice, make signoff at 80a6363 |
| top setup and hold slack | 0 | +30.7 ps at SS, +8.3 ps at FF | +16.6 ps at SS, +8.3 ps at FF | top at 009e6b3; revision C at c36465a |
| `out_` and `out_ready` budget | 40% (B), 52% (C) | met (every port path within the top's slack above) | met, worst `out_ready` +16.6 ps at SS | each level's run |
| `q_` budget, 45% each way | met | met, south edge | met, north edge, worst `q_` +172.4 ps at SS | each level's run |
| flat timing, top and slices | 0 | +30.3 ps setup at SS, +7.2 ps hold at FF | +15.8 ps, +7.3 ps | make signoff at 80a6363; `make qt_top_eco-flat-timing` |
| ECO cells added, removed, resized, moved | at most 1,500 | | 460 added, 33 removed, 99 resized, 186 moved: 778 | revision C run, frozen check |
| register locations in the ECO | unchanged | | 0 of 15,913 moved | `make qt_top_eco-registers` |
| outline (die area) | slice 15,994.14 um2, top 168,534.07 um2 | 15,994.1 and 168,534 um2 | 168,534 um2 | goals of each run |
| slice cells at synthesis | 23,000 planned | 14,951 at `SLICE_QUEUE_DEPTH` 12 | same slice | slice run |
| top's own cells at synthesis | 17,000 planned | 38,888 | same netlist | top run |
| SLVT share | at most 25% of cells | 9.97% of the slice, 4.79% of the top's own | 4.75% of the top's own | `make layout-targets` |
| clock skew over the registers | slice 25 ps, top 30 ps (derived in the specification) | slice 17.4/11.0/10.6 ps; top 27.2/23.0/22.9 ps (SS/TT/FF) | same trees | `make layout-targets` at 80a6363 |
| hold cells | | slice 689 (3,213 before the scan order), top 2,532 (11,109) | top 2,517 (the ECO removed 13 and made 2 into buffers) | flow reports at 80a6363 and of the ECO |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28/30, 19/20 with its own bench (27/30, 16/20 without); top 28/30, 20/20 | same | slice function run at 009e6b3; top run |
| coverage | 90% of lines and branches | top 99.8% and 99.5%; slice passes | same | each run |
| static IR drop, each rail | 3% for the block (1% slice, 2% top) | VDD 0.224% + 1.293% = 1.517%; VSS 0.218% + 1.172% = 1.390% | top 1.29% VDD and 1.17% VSS, as in B | slice at 80a6363, top at 009e6b3 |
| power | | 35.48 mW a slice, 184.1 mW the whole block | 184.1 mW the whole block | each run |
| DRC, LVS, routing | clean | clean at both levels (the top's DRC on 342 of its 1,710 windows) | clean | each run |
| scan shift, four-state check | pass | pass at both levels | scan shift passes | make signoff; `make qt_top_eco-scan` |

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
  (`runs/top_clock_skew.rst`, `runs/scan_order.rst`).
* Release: `signoff run signoff/qt_slice.toml --release` on the clean build
  from a checkout of commit ce35454 gave SIGNOFF PASS (29 checks, the
  recorded figures within 2%, the slice's draw without its own bench). The
  release runs of `qt_top` and `qt_top_eco` were not made: each takes about
  100 minutes here, and the session had no room left for them.
* The three configurations were not signed off in one `make signoff` run: the
  runs above are a clean `make signoff` of the base, the top's whole run made
  again on its build, and revision C's run, each named with its commit.
* The top's drop analysis loads each slice with 35.44 mW, the slice's power at
  commit 3727caf; the slice now draws 35.48 mW.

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
target checks and revision C's own checks. `make handoff` then writes the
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
