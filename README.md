# Dordogne-QT

Dordogne-QT is the options quote tracker of a feed handler ASIC. It keeps the
latest quote of 4,096 option series: mass quotes arrive on a 256-bit stream,
each entry is looked up in a hashed series map, merged into a 128-bit state
word in one of four hardened slices, and a change record leaves on the egress
stream when the top of book moves. A second clock domain answers state
queries. The block targets ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with four
`qt_slice` partitions and the top level `qt_top`.

![routed top level](doc/images/qt_top.png)

The picture is the routed top level (`make qt_top-image`): the four slices as
abstracts in the middle, the lanes and records in the north and south bands,
the map banks in two columns at the west with the ingress beside the west
pins, and the egress and query crossing at the east.

## Status

The design is not signed off. The RTL, the testbench, the slice through
routing and GDS, and the top through routing and GDS at 888.9 ps are in place.
A whole sign-off run of the slice passes every group but its mutant draw and
the record of its figures; the top's first whole run is recorded below, and
the revision C ECO and the hand-off views are not done. Figures come from commit 74db658 and the runs
named in `runs/index.rst`.

| target | limit | measured | run |
|---|---|---|---|
| sustained updates per cycle | at least 1.5 | 1.731 | bench run `workload` |
| entry to change record, replayed entry | at most 17 cycles | 16 (12 through the primary bucket) | bench run `latency` |
| slice setup and hold slack | at least -45 ps at placement; 0 at sign-off | +43.3 ps placed; routed +90.7 ps setup at SS, +7.4 ps hold at FF | `make qt_slice-place`; whole sign-off run of the routed slice |
| top setup and hold slack | at least -45 ps at placement; 0 at sign-off | -5.7 ps placed; routed +2.4 ps setup at SS, +7.8 ps hold at FF by the layout tool's extraction | `make qt_top-route` |
| slice cells at synthesis | 23,000 planned | 14,955 at `SLICE_QUEUE_DEPTH` 12 | `make qt_slice-synth` |
| top's own cells at synthesis | 17,000 planned | 37,787 | `make qt_top-synth` |
| placed cells, whole block | about 109,000 | about 112,900 (4 x 17,148 + 44,300, taps aside) | `make qt_top-place` |
| slice utilization | 53% | 53.07% at the floorplan, 54.32% placed | `make ci-flow` |
| slice outline | near-square | 126.576 x 126.360 um | `make qt_slice-floorplan` |
| top outline, channels | 1.2:1, channels at most 12 um | 449.712 x 374.760 um, 12 um channels | `make qt_top-floorplan` |
| SLVT share | at most 25% of cells | 2.3% of the slice, 3.2% of the top's own cells | `make ci-flow`, count on the placed top |
| mutants caught | 85% of 30, 70% of 20 in control | top draw 28 of 30 and 20 of 20; slice draw 23 of 30 (77%) on the bench before c1b4a5d | `signoff run ... --only mutants` on each level |
| ingress, egress, query budgets | 65%, 40% (52% at revision C), 45% | in the constraints; timed at placement only | |
| static IR drop | 1% in a slice, 2% at the top | slice passes (sign-off's ir check) | whole sign-off run of the slice |
| DRC, LVS, routing | clean | slice clean in sign-off; top has no router violations | whole sign-off run of the slice; `make qt_top-route` |

Open items are listed in `signoff/pending` with their figures. The runs that
decided something are recorded in `runs/`.

The top's first whole sign-off run (record in `runs/top_signoff.rst`) failed
crossings (entries now listed), LVS (19 shorts) and DRC (spacing markers), both at the slices' pin edges, and
setup at the slow corner by 2.9 ps on the `in_` ports; the rest that it had
reached passed.

Not done yet: a top run with the slices loaded by their own power in the drop
analysis, flat timing across the hierarchy, `make signoff`, coverage in CI and
the RTL freeze, the revision C ECO and its comparison of databases, and the
hand-off views of both revisions.

Known weaknesses:

* One slice takes about 1.53 updates a cycle when every entry goes to it
  (bench figure `slice_updates_per_cycle`), not two. The crossbar's credit
  loop of 12 entries limits it; the sustained workload, spread over four
  slices, is not affected.
* Replay latency is 16 cycles against the limit of 17, one cycle of margin.
* The routed top holds +2.4 ps of setup at the slow corner by the layout
  tool's own extraction; sign-off's extraction decides it.
* Scan chains are stitched by location before the clock tree, so about half
  the chain links need a hold cell (3,213 in each slice, 11,391 at the top).
* The query reset handshake is covered by random simulation with thousands of
  resets a run, not by a formal proof. A query leaves its slice within about
  13 `qclk` cycles, so no bench run holds one there across two `qrst_n`
  pulses.
* Power-up needs `rst_n` asserted; `qrst_n` alone leaves the `clk` side's
  query counts unknown.
* Two mutants of the top's draw survive (the expander's pair eligibility for
  window slots 2 and 3, and a slice's idle during a snapshot). Both are masked
  by other logic by our reasoning, which no proof has confirmed. The replay
  queue's eighth slot was never reached by the bench.
* Slack near the SRAMs, power and drop rest on the SRAMs' typical-only views
  and on the 5 mW and 4 mW of the limits, so they are estimates.

## Building and testing

The test command is `make ci`. It runs the project's sign-off checks of
the function (lock, design, bench and mutants at the top, lock, design and
bench at the slice), the four-state power-up check, the slice flow through
placement with its floorplan and scan checks and the equivalence proof of the
placed netlist, and the early constraint checks of both levels.

Other targets:

| target | what it builds |
|---|---|
| `make qt_slice-place` | slice synthesis, floorplan, power grid and placement |
| `make qt_slice-abstract` | slice LEF and Liberty per corner for the top |
| `make qt_top-place` | top synthesis, floorplan, power grid and placement |
| `make xcheck` | four-state power-up check of `qt_top` |

Every stage is redone only when the content of its inputs changes. Results go
to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
is signed off), the ASAP7 platform of the open flow scripts in `$FLOW_HOME`,
Verilator and OpenROAD. Synthesis, layout, simulation and equivalence run
through the team's tools, which are named only in `tools/`; `tools/README.rst`
gives their versions and which one runs each step.

## Documents

* `doc/specification.rst`: the plan, floorplan, clocking and power, with the
  main sizes derived.
* `doc/interface.rst`: ports, messages, counters, resets and the order of
  results.
* `doc/design_review.rst`: the review table, with the test or run that covers
  each finding.
* `doc/integration.rst`: notes for the chip top owner.
* `runs/`: the table of runs and a record of each run that decided something.
