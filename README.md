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

The design is not signed off. The RTL is frozen at commit 2b4f7df. Both
levels are routed with GDS, the top through its ECO stage. `make signoff` ran
end to end on commit b297a3c: the slice gave SIGNOFF PASS, and the top passed
every check but the static drop of its VDD rail (2.29% against its 2% share).
Commit 6eaa202 halved the pitch of the top's M8 and M9 mesh; the top's next
whole run passed 28 checks, with the drop at 1.29% on VDD and 1.17% on VSS,
and failed only on the pending row of the old drop, which it had read when it
started; with the row gone, the drop check alone passed. The project's own checks pass but for the top's clock tree skew. The
revision C ECO and the hand-off views are not done. Figures come from those
runs (`runs/top_signoff.rst`, `runs/slice_signoff.rst`) unless the row names
another.

| target | limit | measured | run |
|---|---|---|---|
| sustained updates per cycle | at least 1.5 | 1.731 | bench run `workload` |
| entry to change record, replayed entry | at most 17 cycles | 16 (12 through the primary bucket) | bench run `latency` |
| slice setup and hold slack | 0 at sign-off | +90.7 ps setup at SS, +7.4 ps hold at FF | slice sign-off |
| top setup and hold slack | 0 at sign-off | +28.1 ps setup at SS, +6.9 ps hold at FF | top sign-off, commit 6eaa202 |
| flat timing, top and slices | 0 | +26.2 ps setup at SS, +7.4 ps hold at FF, both modes, every corner | `make flat-timing`, commit 6eaa202 |
| slice cells at synthesis | 23,000 planned | 14,951 at `SLICE_QUEUE_DEPTH` 12 | slice sign-off |
| top's own cells at synthesis | 17,000 planned | 37,779 | top sign-off |
| slice utilization, outline | 53%, near-square | 53.07% at the floorplan, 55.97% routed; 126.576 x 126.360 um | `make layout-targets` |
| top outline, channels | 1.2:1, channels at most 12 um | 449.712 x 374.760 um (1.20000), channels 11.664 and 12.000 um | `make layout-targets` |
| SLVT share | at most 25% of cells | 1.08% of the slice, 4.52% of the top's own cells | `make layout-targets` |
| clock skew over the registers | 25 ps (the flow's setting) | slice 18.6 ps; top 25.9 to 28.5 ps | `make layout-targets`, commit 6eaa202 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 27 of 30 and 16 of 20; top 28 of 30 and 20 of 20 | sign-off of each level |
| coverage | 90% of lines and branches | passes at both levels | sign-off of each level; CI |
| static IR drop | 1% in a slice, 2% at the top | slice passes; top 1.29% on VDD and 1.17% on VSS at the bump sites (2.29% on VDD before commit 6eaa202) | sign-off of each level |
| power | | 35.44 mW a slice, 184.0 mW the whole block | sign-off of each level |
| DRC, LVS, routing | clean | clean at both levels (the top's DRC on the fifth of its windows that the command draws) | sign-off of each level |
| scan shift, four-state check | pass | pass at both levels | `make signoff` |

Open items are listed in `signoff/pending` with their figures, and the runs
that decided something are recorded in `runs/`. `runs/signoff.csv` holds the
figures that run recorded.

Known weaknesses:

* One slice takes about 1.53 updates a cycle when every entry goes to it
  (bench figure `slice_updates_per_cycle`), not two. The crossbar's credit
  loop of 12 entries limits it; the sustained workload, spread over four
  slices, is not affected.
* Replay latency is 16 cycles against the limit of 17, one cycle of margin.
* The `in_` ports have a narrow window between setup at SS and hold at FF:
  the derates take 10% of the clock latency at each end. A placement change
  once moved them from +2.4 ps to -150 ps with the stock clock tree; the SLVT
  tree and the ECO stage (`runs/top_port_window.rst`) hold them at +28.1 ps
  in sign-off.
* The top's tree skew over its registers is 26 to 29 ps against the flow's
  25 ps; the port registers lie within -11.1 and +4.5 ps of the mean.
* The top's drop rests on an assumed bump array (16 um pads at 43.2 um,
  VDD and VSS alternating), which the chip's real bump plan must match.
* Scan chains are stitched by location before the clock tree, so about half
  the chain links need a hold cell.
* The query reset handshake is covered by random simulation with thousands of
  resets a run, not by a formal proof. A query leaves its slice within about
  13 `qclk` cycles, so no bench run holds one there across two `qrst_n`
  pulses.
* Power-up needs `rst_n` asserted; `qrst_n` alone leaves the `clk` side's
  query counts unknown.
* Mutants that survive: at the top, the expander's pair eligibility for window
  slots 2 and 3 and a slice's idle during a snapshot; in the slice, its idle
  flag ignoring lane 0, two bits of the queue's age matrix, which change only
  the order of records of different series, and four record and counter
  mutants that change only timing under contention or power. We hold these
  to be masked by other logic or outside what the interface defines, by
  reasoning that no proof has confirmed. The replay queue's eighth slot was
  never reached by the bench.
* Slack near the SRAMs, power and drop rest on the SRAMs' typical-only views
  and on the 5 mW and 4 mW of the limits, so they are estimates.

## Building and testing

The test command is `make ci`. It runs the project's sign-off checks of
the function (lock, design, bench and mutants at the top, lock, design and
bench at the slice, coverage at both), the four-state power-up check, the
slice flow through placement with its floorplan and scan checks and the
equivalence proof of the placed netlist, and the early constraint checks of
both levels.

`make signoff` builds both levels from the sources to GDS, the top's ECO
included, and runs the sign-off command on each level, the scan shift
simulation, the four-state check, flat timing and the layout target checks.
It runs outside CI.

Other targets:

| target | what it builds |
|---|---|
| `make qt_slice-place` | slice synthesis, floorplan, power grid and placement |
| `make qt_slice-abstract` | slice LEF and Liberty per corner for the top |
| `make qt_top-place` | top synthesis, floorplan, power grid and placement |
| `make qt_top-gds` | top through clock tree, routing, ECO and GDS |
| `make flat-timing` | the top and the slices timed flat, every corner |
| `make layout-targets` | the layout targets that sign-off does not measure |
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
