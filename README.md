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

Both revisions are built from one RTL. Revision B is the base, placed and
routed from the sources; revision C is an ECO of the base's routed database
that moves the `q_` pins to the north edge and tightens the egress budget to
52%.

**Release 1.0** is commit e3b53bb, and the design stays buildable from it
(`make signoff` on a checkout of that commit). It was signed off by two runs
of `make signoff` from a clean checkout: the record run at 38c3225 and the
release run at c57d538, SIGNOFF PASS under the release bars at `qt_slice`,
`qt_top` and `qt_top_eco`, with every own check passed
(`runs/release_signoff.rst`). Its RTL was frozen at 2b4f7df.

**Release 1.1**, the power release, is commit 24c43db, and the design stays
buildable from it (`make signoff` on a checkout of that commit). It gates
each SRAM's clock by its access, parks each entry's word and stamp in the
expander until the crossbar head takes them, loads each lane register of the
crossbar only for its own band and stands those registers beside the head,
and judges power over the bench's steady window. Its RTL is frozen at
9a5ec8b (`runs/power_recovery.rst`). The top's layout check holds every pin
to its edge and layer, the macros to their orientation and the halos to the
floorplan (`runs/top_layout_check.rst`), and every stage counts each file
that it sources among its inputs. It was signed off by two runs of `make
signoff SIGNOFF_JOBS=12` from a clean checkout with an empty build folder:
the record run at f6a5e72 (`RECORD=--record`), which wrote
`runs/signoff.csv`, and the release run at 24c43db (`RELEASE=--release`),
which gave SIGNOFF PASS under the release bars at `qt_slice`, `qt_top`
and `qt_top_eco`, with every recorded figure equal to the record's, and
every own check passed (scan shift at both levels, the four-state check,
flat timing, the layout targets with their new rows at both revisions, and
revision C's register locations and equivalence); it ended with exit 0 after
334 minutes. `make handoff` then wrote the views of both revisions on the
release run's build. Both runs built the same layouts, and the figures below
come from them.

**Release 1.2** is commit a4582d2, and changes only the documents: the
interface specification, the specification and the integration notes now
state the one-slice rate with and without change records, the query answer
bound, the reset bounds in both clocks, the clock ratios, the map loader's
limit and the pin layers as the design has them (`runs/interface_bounds.rst`).
Its design, constraints, flow, checks and tests equal 1.1's, so 1.1's runs
stand for it.

**Release 1.3** is commit 384f9eb, and changes only the documents: the
interface specification's reset bounds on `q_req_ready` now hold for
overlapping resets, where a `qrst_n` pulse during the sweep makes the query
port run a second handshake after it, and three rows that left out an edge
are corrected (`runs/interface_bounds.rst`, with the derivations and a probe
of every row at five clock pairs). Like 1.2, its design, constraints, flow,
checks and tests equal 1.1's, so 1.1's runs stand for it.

An earlier record run, of the design before the last two RTL changes
(ec28435), passed at `qt_slice` and left only the top's own-cell power goal
open; it was stopped before revision C and none of its records were kept.

The power figures of 1.0 were the average of the whole workload run, with
the reset sweep, the map load and the ramp, not the power at the sustained
workload that they were called. Over the steady window 1.0 draws 37.72 mW a
slice and 203.32 mW the whole block.

| target | limit | revision B | revision C | release 1.0 (B; C) | run |
|---|---|---|---|---|---|
| sustained updates per cycle | at least 1.5 | 1.731 | same RTL | 1.731 | bench run `workload` |
| entry to change record, replayed entry | at most 17 cycles | 16 (12 through the primary bucket) | same RTL | 16 | bench run `latency` |
| power, slice, steady window | at most 32.06 mW (85% of 1.0) | 26.81 mW | same slice | 37.72 mW | record run at f6a5e72 and release run at 24c43db; 1.0: baseline run |
| power, whole block, steady window | at most 172.82 mW (B), 172.84 mW (C) | 147.74 mW | 147.77 mW | 203.32; 203.34 mW | record run at f6a5e72 and release run at 24c43db |
| power, top's own cells | at most 18.88 mW (B), 18.89 mW (C) | 18.15 mW | 18.17 mW | 23.60; 23.62 mW | as above |
| slice setup and hold slack | 0 | +118.1 ps at SS, +9.1 ps at FF | same slice | +140.3, +7.5 ps | record run at f6a5e72 and release run at 24c43db |
| top setup and hold slack | 0 | +35.0 ps at SS, +5.3 ps at FF | +16.7 ps at SS, +5.2 ps at FF | +30.7, +8.3; +16.6, +8.3 ps | record run at f6a5e72 and release run at 24c43db |
| `out_` and `out_ready` budget | 40% (B), 52% (C) | met (every port path within the top's slack above) | met, worst `out_ready` +16.7 ps at SS | met; +16.6 ps | as above |
| `q_` budget, 45% each way | met | met, south edge | met, north edge, worst `q_` +250.3 ps at SS (ECO stage report) | met | as above |
| flat timing, top and slices | 0 | +32.8 ps setup at SS, +3.3 ps hold at FF | +14.7 ps setup at SS, +3.5 ps hold at FF | +30.3, +7.2; +15.8, +7.3 ps | `make flat-timing`, `make qt_top_eco-checks` in the record run at f6a5e72 and the release run at 24c43db |
| ECO cells added, removed, resized, moved | at most 1,500 | | 361, 64, 91, 178: 694 (ECO stage report; the frozen check passed) | 778 | record run at f6a5e72 and release run at 24c43db |
| register locations in the ECO | unchanged | | 0 of 14,388 moved | 0 of 15,913 | `make qt_top_eco-checks` in the record run at f6a5e72 and the release run at 24c43db |
| outline (die area) | slice 15,994.14 um2, top 168,534.07 um2 | 15,994.1 and 168,534 um2 | 168,534 um2 | same | record run at f6a5e72 and release run at 24c43db |
| slice cells at synthesis | 23,000 planned | 14,955 at `SLICE_QUEUE_DEPTH` 12 | same slice | 14,951 | record run at f6a5e72 and release run at 24c43db |
| top's own cells at synthesis | 17,000 planned | 34,927 | same netlist | 38,888 | record run at f6a5e72 and release run at 24c43db |
| SLVT share | at most 25% of cells | 3.59% of the slice, 4.85% of the top's own | 5.26% of the top's own | 9.97%, 4.79%; 4.75% | layout targets in the record run at f6a5e72 and the release run at 24c43db |
| clock skew over the registers | slice 25 ps, top 30 ps (derived in the specification) | slice 21.5/16.4/15.1 ps; top 28.6/27.3/28.9 ps (SS/TT/FF) | top 28.6/27.7/29.2 ps | slice 17.4/11.0/10.6; top 27.2/23.0/22.9 ps | layout targets in the record run at f6a5e72 and the release run at 24c43db |
| SRAM clock gate beside its clock pin | within 10 um | slice 3.2 to 4.8 um; top within 10 um | same | no gates | slice: layout targets at e8f8d7b; both within 10 um in the record run at f6a5e72 and the release run at 24c43db |
| top pins on their edges and layers | the specification's table of pins by edge | `in_` 262, clocks and resets 4, `scan_` 25 west on M4; `out_` 262 east on M4; `q_` 156 south on M5 | `q_` 156 north on M5 | not checked | layout targets and revision C's checks in the release run at 24c43db (`runs/top_layout_check.rst`) |
| map bank and slice orientation | west banks MY, east R0; north slices MX, south R0; pin edges face the logic column and the bands | as planned | same | not checked | layout targets and revision C's checks in the release run at 24c43db (`runs/top_layout_check.rst`) |
| keep-outs | map banks 2 um; slices 4 um outside, 6 um inner, 3 um at the pins; no row or cell inside | 8 halos as set, none entered | same | not checked | layout targets and revision C's checks in the release run at 24c43db (`runs/top_layout_check.rst`) |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28/30, 19/20 (27/30, 16/20 under the release bars, where the slice's own bench does not count); top 28/30, 20/20 | 28/30, 20/20 | 28/30, 19/20; 28/30, 20/20 | record run at f6a5e72 and release run at 24c43db |
| coverage | 90% of lines and branches | top 99.8% and 99.6%; slice 100% and 100% | same | 99.8% and 99.5%; 100% and 100% | record run at f6a5e72 and release run at 24c43db |
| static IR drop, each rail | 3% for the block (1% slice, 2% top) | VDD 0.190% + 1.37% = 1.56%; VSS 0.290% + 1.04% = 1.33% | top VDD 1.37%, VSS 1.04% | VDD 0.225% + 1.603%, VSS 0.283% + 1.289% in the steady window | record run at f6a5e72 and release run at 24c43db |
| DRC, LVS, routing | clean | clean at both levels | clean | clean | record run at f6a5e72 and release run at 24c43db |
| scan shift, four-state check | pass | pass at both levels | scan shift passes | pass | own checks in the record run at f6a5e72 and the release run at 24c43db |
| equivalence checker, RTL to layout netlist | proved | proved: slice routed (ec28435), top ECO-stage netlist | proved | proved | `make qt_top-equiv` at 6047c83; `make qt_top_eco-checks` in the record run at f6a5e72 and the release run at 24c43db |
| parked store occupancy and its assertion | no overflow | 16 of 16 at most, no overflow in the bench's runs; full store against commands and resets passes | same RTL | no store | `make parked-store`, `make parked-full` (CI at 21bf6d0) |

In the record run each top loads every slice with the slice's own power
from the same run (26.81 mW). The slice's power comes from the top's bench,
so it moved from 27.21 mW at ec28435 with the traffic of the third freeze,
with the slice's layout unchanged.

Open items (`signoff/pending`, with figures and causes):

* The top's clock skew is within its budget but its cause is not removed.
  The tree is balanced on a wire estimate that misses the detours of its
  trunk routes, so branches whose trunks route longer land late. The tree
  builder cannot balance on the forecast that predicts them: loading the
  extraction rules before the tree gave 46.1 ps at SS, routing the clock on
  M6 and M7 alone 52.0 ps, and sizing the gates on routed wires 29.6 ps
  (`runs/top_clock_skew.rst`, `runs/scan_order.rst`). The clock wire layer
  that the top's clock tree script sets for the estimate has no effect with
  our router, which prices clock wires by the layers they may use; the
  slice's script sets it too, and was not checked. With the parked store the
  skew is 28.6 ps at SS and 29.2 ps at FF in revision C, 0.8 ps inside the
  budget.

Closed with release 1.1: every power goal, in both sign-off runs (the
top's own cells 18.15 mW against 18.88 mW in revision B and 18.17 mW against
18.89 mW in revision C), the release bars and the hand-off views.

Closed with release 1.3: the interface specification's bounds on
`q_req_ready` after overlapping resets, after a long or short `qrst_n` pulse
and after `rst_n` at the rated clocks, each derived from the RTL and within
the probe's measurements (`runs/interface_bounds.rst`).

Known weaknesses:

* One slice alone has no promised rate. When every entry goes to it, each
  for one of 96 series drawn at random, it takes 1.49 to 1.57 updates a
  cycle with no change record and 1.42 to 1.48 with 60% of the entries
  sending one (the bench's run `latency` at seeds 1 to 6 in the simulator;
  sign-off's figure `slice_updates_per_cycle`, with no change record, is
  1.532), not two. The crossbar's credit loop of 12 entries limits it; the
  sustained workload, spread over four slices, is not affected.
* Some port behaviour that the interface specification states rests on the
  RTL's structure and not on a bench run: the upper bounds on the ready
  outputs after a reset (the bench covers the lower ends at the rated clocks
  only, and a probe bench outside the tree measured every row at five clock
  pairs, with the synchronizers resolving at once and one edge late, but not
  a mix of the two in one run), the latency of both entries of one beat, a
  stopped `qclk`, and the slice's 15-cycle bound on a query's answer
  (`runs/interface_bounds.rst`).
* Replay latency is 16 cycles against the limit of 17, one cycle of margin.
* The crossbar's lane registers stand beside its head in the logic column,
  not in the bands as the plan had its transit registers, so their wires
  cross the die to the slice pins in one cycle. That path sets revision B's
  setup slack (+35.0 ps at SS into `u_slice1/lane_word[108]`), and the
  parked store's select into the crossbar head follows it (+32.8 ps in the
  flow's report).
* Hold at FF is +5.3 ps in revision B and +5.2 ps in revision C by sign-off,
  and +3.3 ps in flat timing, against +8.3 ps in 1.0. The worst paths are
  scan shift paths between the query crossing's answer buffers.
* The `in_` ports have a narrow window against hold at FF, since the
  derates take 10% of the clock latency at each end.
* The top's skew over its registers, 28.6 ps at SS and 29.2 ps at FF in
  revision C in the layout targets of the record run at f6a5e72, is within
  1 ps of its 30 ps budget, and small layout changes move it by a few ps:
  with the M5 strap pitch halved it was 30.4 ps at FF before the parked
  store. The command's own `clock_skew_ns` figure, which no check limits, is
  30.6 ps in revision B and 30.9 ps in revision C.
* The own-cell power goal is met by 0.73 mW, while the clock tree alone
  moved by up to 0.77 mW between builds of one RTL. The build repeats
  exactly (the record run's layouts equal those of 6047c83 file for file),
  but a later layout change can move it past the goal.
* The parked store is checked by the bench's runs at one seed with its
  monitor and assertion (`make parked-store`), and filled to 16 entries
  against each command kind, `rst_n` and `qrst_n` by a directed bench at two
  seeds (`make parked-full`). No command can go while 15 or more entries
  are busy, so a command's release on a full store is never exercised
  (run record *Top: occupancy check of the parked store*, section *Full
  store: commands and resets*). The sign-off bench runs without assertions.
  The store's write enables take the ingress framing's late valid flags into
  16 clock gate enables; timing is met, but enabling the two candidate
  entries from their registered free flags alone would take that path off
  the gates.
* The pin positions within each edge span follow the placement and differ
  from release 1.0's, so the chip top must take them from 1.1's views.
* The parked store keeps its hierarchy through synthesis by an attribute in
  its RTL file, which a synthesis tool that ignores it would flatten, and the
  store's selects would then cross the west map bank (`runs/top_parked_payload.rst`).
* The top's drop rests on an assumed bump array (16 um pads at 43.2 um,
  VDD and VSS alternating), which the chip's real bump plan must match.
* The query reset handshake is covered by simulation, not by a formal proof.
  A directed bench (`tests/query/qt_query_reset_tb.sv`) sends `qrst_n` pulses
  of the minimum length just after four queries have gone to slice 0, where
  they wait behind write-backs on two busy state banks. A copy of the design
  whose `clk` side releases without waiting for its count of outstanding
  queries fails it, with an answer from before a pulse on `q_resp_` in about
  half of its trials; the sign-off configuration of the top plants that copy
  as a fault (`make query-reset`). The margin is a few cycles: the last answer
  reaches the crossing at most 11 `clk` cycles after the `clk` side stops,
  and the copy reopens after 8 to 10, so a longer handshake or a shorter wait
  in the slice would hide the copy again, and the fault entry would then fail
  (`runs/query_reset_hold.rst`). The bench runs on the RTL only.
* Power-up needs `rst_n` asserted; `qrst_n` alone leaves the `clk` side's
  query counts unknown.
* Mutants that survive, each with its reason in `runs/bench_mutants.rst`: in
  the slice, two bits of the queue's age matrix (they change only which state
  bank is served first, which the interface leaves free) and the alias
  counter's clock gate held open (no effect once reset has acted); at the top,
  the expander's pair eligibility (a case that the packed window cannot
  reach), a slice's idle during a counter snapshot (masked by the crossbar;
  the slice bench catches it). The held copy of the `replays` counter taking
  the live count at its last fold step survived in the draw of the second
  freeze (no replay can reach the counters in the three cycles after a
  snapshot, which a trial bench confirmed); in the draw of the third freeze
  the command sets it aside. The slice's own bench does not count at a
  release.
* The equivalence checker proves the top's netlists with the RTL's x values
  taken as don't care (the egress read past its six slots, which only a
  power-up state reaches, and five if-chains without an else in the query
  crossing), and with its control rule off, since it cannot judge the
  crossings between `clk` and `qclk`. Against the RTL a faulty netlist of the
  top gives no answer rather than a difference, so a fault of synthesis
  itself would fail slowly; layout faults fail within seconds at the
  register-by-register match (`runs/top_equivalence.rst`).
* Slack near the SRAMs, power and drop rest on the SRAMs' typical-only views
  and on the 5 mW and 4 mW of the limits, so they are estimates. The SRAM
  power saving rests on the kit view, which charges clock energy on every
  edge; on a compiled SRAM it depends on its standby clock current.
* The sign-off command takes a slice's power at the top only from a slice run
  that passed whole; after a run of some checks alone the top counts the
  slices at nothing, without an error (`runs/power_recovery.rst`).

## Building and testing

The test command is `make ci`. It runs the project's sign-off checks of
the function (lock, design, bench and mutants at the top, lock, design and
bench at the slice, coverage at both), the four-state power-up check, the
query reset bench, the parked store's occupancy check and its full-store
bench, the slice flow through placement with its floorplan and
scan checks and the equivalence proof of the placed netlist, and the early
constraint checks of both levels. On a clean clone of 21bf6d0 with CI=true
and an empty HOME it passed all 13 steps in 2,097 s at three jobs beside the
release run, most of it in the top's mutants (1,002 s); on a clean clone of
a202561 at its default job count it took 1,029 s.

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
| `make query-reset` | the query reset bench at three `qclk` phases |
| `make parked-store` | the bench with a monitor of the parked store's occupancy, assertions on |
| `make parked-full` | the directed bench of commands and resets that meet a full parked store |
| `make handoff` | hand-off views of revisions B and C |

Every stage is redone only when the content of its inputs changes, every
file that it sources included. Results go to `build/`.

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
