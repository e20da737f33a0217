Dordogne-QT specification
=========================

Dordogne-QT keeps the latest quote of 4,096 option series for one group of
feed lines. Mass quotes arrive from the sequence arbiter on a 256-bit stream.
Each entry is looked up in a hashed series map at the top level, passed through
a crossbar to one of four identical slices and merged into a 128-bit state
word. When the merge changes a price or a size, the slice sends a change
record, and the egress merge passes it on to the strategy engine. A second
clock domain answers state queries.

The block is closed in ASAP7 for ``clk`` at 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C). It is built as the top level ``qt_top`` with four hardened
``qt_slice`` partitions (``u_slice0`` to ``u_slice3``), 20 SRAM macros and
about 109,000 placed cells. Ports, message formats, counters, resets and the
order of results are given in the interface specification (Dordogne-QT
interface). This note covers how the block is built.

Figures marked *estimate* rest on planning or on the kit's SRAM models, which
are characterized at the typical corner only. They will be replaced by figures
from synthesis and layout as those runs are made.

Data flow
---------

Data moves west to east in the ``clk`` domain. In one cycle the block can take
a beat of two words, look up two entries, move two operations into the slices
and send a beat of two records.

Stage plan (cycles count from the edge at which an entry's beat is
transferred on ``in_``, and the registers of a stage load at the end of its
cycle):

===== ======================== ==============================================
cycle unit                     registered at the end of the cycle
===== ======================== ==============================================
0     ``qt_ingress``           boundary registers beside the west pins
1     ``qt_ingress``,          framed entry and its hash, in the issue window
      ``qt_hash``
2     ``qt_expander``          pair pick, map address registers
3     ``qt_map``               address reaches the bank and is captured
4     ``qt_map``, ``qt_xbar``  fingerprint compare, crossbar launch registers
5     ``qt_xbar``              lane registers beside the head
6     ``qt_slice_queue``       slice queue entry
7     ``qt_slice_pick``        pick, state address registers
8     ``qt_state_ram``         state bank captures the address
9     ``qt_slice_rmw``         merge, write-back and record registers
10    ``qt_egress``            record transit register in the band
11    ``qt_egress``            output buffer at the east pins
12                             record transferred on ``out_``
===== ======================== ==============================================

A register-to-register cycle leaves about 760 ps for logic and wire, after
26.7 ps of setup uncertainty, about 80 ps of clock-to-output and 25 ps of setup
of an SDFH register. That is 12 to 14 LVT gate levels with their wires. A cycle
that starts at an SRAM output leaves about 600 ps (*estimate*), because we
take the model's 218 ps clock-to-output plus a 10% derate for the slow corner.
Cycles 4 and 9 start at an SRAM output, so they hold only the compare and
select that must follow the read.

Ingress
~~~~~~~

``qt_ingress`` registers the ``in_`` inputs beside their pins and drives
``in_ready`` from a register beside its pin, so no map or window condition
reaches the pin in the same cycle. Because ``in_ready`` comes from a register,
a two-beat skid buffer behind the boundary registers holds the beats
transferred before the window's room reaches ``in_ready``. The framer reads up
to two words a cycle in stream order, applies the framing rules of the
interface and hands entries and configuration messages to the issue window.

Hash
~~~~

``qt_hash`` computes the xorshift hash of an entry as it enters the issue
window. A hash bit is the XOR of at most seven ID bits, three XOR levels.
Hashing at entry gives the expander the primary bank of all four window entries
in cycle 2.

Expander
~~~~~~~~

``qt_expander`` captures the quote header and stamps its entries, decodes
configuration messages and picks up to two entries a cycle from the oldest four
in the issue window. The two picked entries must have different primary banks,
and the older goes on lane 0. A replay registered in the previous cycle takes
one of the two slots and its bank first, and then at most one new entry is
picked on another bank.

The window holds six items in age order, and its slots shift when an older item
leaves. A slot keeps only what the pick, the barrier and the map address read
every cycle (kind, primary bank and row), a one-hot pointer to one of six
payload entries and the number of its parked entry. The payload entries hold
the fingerprint and secondary row, each behind its own clock gate, and stay in
place from arrival to issue. An arriving item is written into a free entry,
and the entry is free again from the cycle after its item is issued or taken
as a command. The window takes items only while it holds four or fewer, so two
entries are always free for them. The lane select reads the payload through
the pointer, which adds one AND-OR level between the pick and the lane
registers and none to the pick.

The stamp and the word of an item are parked in one of 16 entries of 144 bits,
each behind its own clock gate, from arrival until the crossbar head takes
them. Only the 4-bit entry number travels with the lane through the lookup and
read stages, the replay staging and slots and the crossbar's pair queue. The
crossbar sends the numbers of the pair that its head would take (the arriving
pair while its queue is empty, else queue slot 0) to the store, and the head
loads the stamp and the word through a 16-way select. A parked entry is freed
in these cases:

* the crossbar head takes its lane (the release is registered in the crossbar
  and reaches the store a cycle later),
* its lookup misses, primary or replayed (from the map's staging register),
* its map write or counter read goes.

A lane that goes to replay keeps its entry until its replayed lookup reaches
the head or misses. Binds are freed by the head, which places the series ID in
the top of the word and zeros below it. Commands read their fields through the
number of the window head's entry.

The window takes items only while two entries are free. The flag is
registered from the next cycle's busy flags, so it is exact and adds no
cycle, and it joins the window's own room flag towards the ingress. No holder
of an entry waits for the intake, so a held intake always resumes. The worst
case in flight would need 26 entries: four window slots while items arrive,
the arriving pair, ten lanes under the crossbar's issue limit of five pairs
and ten in the replay staging and slots. The bench's runs use far fewer.
``make parked-store`` runs them with a monitor bound into the expander and
the RTL's assertions on. It fails when an item arrives without a free entry,
when the room flag disagrees with the count of free entries, or when a run
ends without its summary:

=========================== ========= ========= ==========================
run                         most busy mean busy cycles with the intake held
=========================== ========= ========= ==========================
sustained workload          12        5.76      0
latency and peak banks      14        6.09      0
order and bind backlog      14        4.75      0
counters                    13        6.68      0
replay load and full replay 16        5.77      1,157
=========================== ========= ========= ==========================

The sustained rate and the latency are therefore those of a store of 26.
Note that these runs are not cycle for cycle those of the sign-off bench,
because the bench's stream driver and egress monitor draw from one random
state at the same clock edge and simulators order the two differently.

The entries and both selects form ``qt_parked_store``, which keeps its border
through synthesis, so that only the selected words cross the west map bank to
the head.

Map lookup
~~~~~~~~~~

``qt_map`` holds the four 2048x39 banks (``qt_map_ram``), the fingerprint
compare and the map write path. A read returns one bucket, and the compare
gives the index from the first valid slot that holds the entry's fingerprint.
A miss with the overflow bit clear drops the entry. A miss with the overflow
bit set is registered as a replay for the expander in the next cycle. No SRAM
output reaches another SRAM address or the expander in the same cycle.

Crossbar
~~~~~~~~

``qt_xbar`` launches the two lanes from the logic column between the map banks
into a transit register for each band and from there to the slices. It keeps a
credit counter for each slice, loaded with ``SLICE_QUEUE_DEPTH``. A pair moves
as a unit, and a missing credit for either entry holds both lanes and the
entries behind them.

The transit register of a band is split by lane, each half behind its own
clock gate. Lane k loads only while lane k of the head goes to a slice of that
band, which the registered steering of the head tells early in the cycle. The
bind flag goes with lane 0. A waiting pair is loaded again in every cycle
until it is sent, and the other lane keeps older data, which the slice does not
read without its ``lane_valid`` bit.

Egress
~~~~~~

``qt_egress`` registers the four record streams in the bands, holds
``RECORD_SLOTS`` (6) words for each slice and merges them with the top reply
words into beats of two words. Six slots cover the credit round trip, so a
single slice can send a word in each cycle. The beats enter a two-entry output
buffer beside the east pins. ``out_ready`` drives only the load and select of
that buffer, and the merge sees a registered count of free entries.

Query path
~~~~~~~~~~

``qt_query`` holds the ``qclk`` boundary registers, a request FIFO from
``qclk`` to ``clk`` and a response FIFO back, both Gray-pointer FIFOs
(``qt_async_fifo``). On the ``clk`` side it routes a request to slice
``index[11:10]`` and keeps at most four queries outstanding in each slice. An
answer is taken only into a place reserved when its query was sent, so
``answer_valid`` needs no ready. The boundary registers sit at mid-height in
the east region, within reach of the south pins of revision B and the north
pins of revision C.

Counters and wrappers
~~~~~~~~~~~~~~~~~~~~~

``qt_counters`` holds the six top counters and builds the two top reply words.
``qt_sync``, ``qt_reset_sync``, ``qt_clock_gate`` and ``qt_async_fifo`` wrap
the synchronizers, reset synchronizers, ICG cells and the FIFO crossing, so
kit cells appear in the RTL only inside these wrappers and the SRAM wrappers.

Order and configuration
~~~~~~~~~~~~~~~~~~~~~~~

Per-series order is kept by these rules:

* The older entry of a pair goes on lane 0, and a replay is always the older.
* A pair moves through the crossbar as a unit.
* A slice enqueues lane 0 before lane 1 and picks oldest first within a state
  bank.
* Two entries of one series share their map bank, so they are not issued
  together, and they replay in issue order.

A series always takes the same map bank, slice and state bank, so its records
leave in stream order.

Map writes, binds and counter reads are barriers. When one reaches the head of
the window, no newer entry is picked until all older lookups, replays included,
have finished. A map write then takes its bank for one cycle. A bind is sent on
a crossbar lane as an operation with ``lane_bind`` set, so it reaches its slice
queue behind the older updates and ahead of the newer ones. A counter read also
waits until the crossbar is empty and all four slices report ``idle``, then
raises ``snapshot`` in all of them.

Series map and hash
-------------------

A map bank holds 2,048 buckets of two slots. The hash is one step of a 32-bit
xorshift, an invertible linear map over GF(2), so two different series IDs
cannot have the same hash. A bucket is chosen by the low hash bits, and the
6-bit fingerprint tells apart the series that share a bucket. The secondary
bucket lies in the other bank pair (bank XOR 2), so the two buckets of a series
are always in different banks. The field positions are given in the interface
specification.

The fingerprint is not the whole ID, so the state word keeps the full 32-bit
series ID and the slice drops an update whose ID differs (``alias_drops``).
This covers untracked IDs that hit a slot by fingerprint, and a map that the
host has loaded wrongly.

The host computes the placement and writes raw bucket words. At 4,096 series
the map holds 8,192 buckets, so a primary bucket receives 0.5 series on
average, and its two slots overflow when it draws three or more. With a Poisson
count N of mean 0.5, the share of series pushed to their secondary bucket is
E[max(N-2, 0)] / 0.5, about 3%. A series fits neither bucket when its secondary
is also full or holds its fingerprint. For random IDs that is about half a
percent of series, so the workload draws its 4,096 series among those that
place.

After ``rst_n`` the map banks and the state banks are cleared by a sweep of
2,048 cycles (one for each map row). The sweep holds all state banks while it
runs, and neither memory is reset in any other way.

Slice
-----

``qt_slice`` keeps 1,024 state words in four 256x128 banks (``qt_state_ram``,
bank ``index[1:0]``, row ``index[9:2]``). Its units are ``qt_slice_queue``,
``qt_slice_pick``, ``qt_slice_rmw`` and ``qt_slice_query``. The slice ports are
registered on the top side, so a slice port has a whole cycle on one side of
the channel.

* The queue holds ``SLICE_QUEUE_DEPTH`` operations of 155 bits (10-bit index,
  16-bit stamp, 128-bit word and the bind flag). It accepts up to two a cycle,
  lane 0 first, and returns a credit for each entry that leaves.
* The pick takes up to two operations a cycle on different banks, oldest first
  within a bank. A bank is busy when a write-back or a query read holds it. The
  pick and the bank-busy update close in one cycle, because together they
  decide the next pick.
* The read-modify-write reads the row, checks the series ID, replaces the four
  price and size fields and writes the word back two cycles after its read. An
  update that follows another on the same index takes the merged word from the
  write-back registers instead of the SRAM (forwarding). A bind takes the same
  path and ignores the read, so that a later update forwards from it.
* Change detect compares the four fields with the stored ones and sends a
  record when any differs. Records and reply words wait in the record buffer
  for egress credit.
* A query read ranks below a write-back and above a new pick. While the oldest
  query waits, the pick leaves its bank alone, so it reads once the write-backs
  already scheduled there are done, within three cycles. A later query holds
  its bank only once it is the oldest, so its answer can include updates that
  reached the slice after it. An answer is the whole word at one instant, and
  comes at most 15 cycles after its query. Queries are answered in the order
  received.
* The slice counters (``updates``, ``records``, ``alias_drops``, ``queries``)
  are copied on ``snapshot`` and sent as two reply words.

Throughput
----------

The sustained workload is back-to-back quotes of 8 to 32 entries (uniform) over
all 4,096 tracked series, with 5% untracked IDs, and about half the entries
moving the top of book. It runs with ``out_ready`` held high. We count the
entries accepted on ``in_`` per ``clk`` cycle, untracked ones included, because
each of them takes an issue slot and a map read. The bench reports the rate as
``FIGURE sustained_updates_per_cycle``, and the requirement is at least 1.5.

* **Ingress.** A quote of n entries costs n + 1 words, and the header may sit
  in either word of a beat, so no word is wasted. The mean quote has 20 entries
  in 21 words, and at two words a cycle the ingress caps the rate at
  2 x 20 / 21 = 1.90 entries a cycle.
* **Pair pick.** With the primary banks of four waiting entries spread evenly,
  no pair on different banks exists only when all four share one bank. That has
  a probability of 4 x (1/4)^4 = 1/64, so a pair is found in 98% of cycles and
  the pick can issue about 1.98 entries a cycle. Issuing the two oldest in order
  would conflict in a quarter of the cycles and cap the rate at 1.75.
* **Replays.** About 3% of tracked series sit in their secondary bucket. An
  untracked ID replays only when its primary bucket has its overflow bit set,
  which holds for about 1.4% of buckets. About 3% of entries thus take a second
  issue slot, and the pick needs about 1.96 slots a cycle against 1.98. The
  pick therefore runs close to full, and the ingress cap of 1.90 sets the rate
  (*estimate*).
* **Slices.** About 1.81 updates a cycle reach the slices, 0.45 for each
  slice, against a capacity of two. A state bank is busy in about 23% of
  cycles, for a read and a write-back per update.
* **Queue.** A credit comes back about six cycles after its operation was
  launched (*estimate*), so a queue of D entries lets one slice take D / 6
  operations a cycle without a stall: 1.0 at 6, 1.3 at 8 and 2.0 at 12. The
  planned 8 covers bursts well above the mean load.
* **Egress.** About half the updates send a record, about 0.9 a cycle, against
  two a cycle.

Latency
-------

From the stage plan, an entry that finds its index in its primary bucket has
its record transferred on ``out_`` 12 cycles after its beat. An entry that
replays has its miss staged in a register at the end of cycle 4. The replay
is picked in cycle 6, read in cycle 7 and compared in cycle 8, four cycles
after the primary compare, and all later stages move by four. The staging
register was added after the first top placement, where the read data, the
compare and the select of a replay slot missed the cycle by 240 ps.

============================ ======= =========== ======
path                         cycles  requirement margin
============================ ======= =========== ======
primary bucket               12      at most 17  5
secondary bucket (replay)    16      at most 17  1
============================ ======= =========== ======

The latency run measures a series in its secondary bucket. A transit register
added later on a long wire moves both figures and must be written into the
interface. The replay path has room for one more.

Clocks and resets
-----------------

===================== ========== ===== ================= ========
clock                 period     mode  setup uncertainty hold
===================== ========== ===== ================= ========
``clk``               888.889 ps func  26.7 ps (3%)      8 ps
``qclk``              1250 ps    func  37.5 ps (3%)      8 ps
``clk`` and ``qclk``  10 ns      shift 300 ps (3%)       8 ps
===================== ========== ===== ================= ========

``qclk`` is asynchronous to ``clk``. The only crossings are the two query FIFOs
and the stop and cleared levels of the reset handshake, each behind a
two-register synchronizer. Their paths carry a maximum delay of one ``clk``
period, so the bits of a Gray pointer arrive within one period of the faster
clock.

The top clock tree drives the top registers, the map banks and the four slice
clock pins. It is balanced against the insertion delay in each slice timing
view, and the port registers on all edges are held to the port skew limit. The
clock, reset and scan pins stay on the west edge in both pin revisions, so the
ECO does not move a clock root.

Clock skew budget
~~~~~~~~~~~~~~~~~

We hold the skew over the top's ``clk`` registers to 30 ps at every corner,
and the skew between two registers joined by a direct link to 15 ps. Both
numbers come from the routed top's timing:

* Hold. The shortest register-to-register path is a scan link, from QN to the
  next register's SI with no logic between. At FF such a link between two
  registers on one clock leaf has 16.8 ps of hold slack (median over the
  links, 8.9 ps the least) after the 8 ps hold uncertainty. Two linked
  registers more than about 15 ps apart therefore need a delay cell. The
  chains are ordered by clock leaf, so only the links between leaves meet
  that skew, and hold repair mends them.
* Setup. Paths are timed with the tree as built, so skew is in every slack.
  The port budgets count from the register nearest the mean arrival, and the
  worst setup slack at SS is between 26 and 31 ps in the routed top. A
  branch that lands half the budget (15 ps) from the mean can cost a port
  path at most that much and leaves it positive.

The tree is balanced on estimated wires, and routing moves whole branches
behind clock gates by -7 to +9 ps from the register mean, a different set at
each corner. These branches, not single registers, set the skew. The layout
target check reports the skew at each corner against this budget.

Both resets are asynchronous inputs. Each is sampled by a two-register
synchronizer in its domain and acts synchronously, because no ASAP7 scan
register has an asynchronous reset. Both clocks must run during either reset.

The query FIFOs enter and leave reset by a handshake across the crossing:

* Each side has a stop level that the other side sees through a two-register
  synchronizer. A side raises its stop when its reset arrives or when it sees
  the stop of the other side. While its stop is high it closes its ports,
  ignores the pointer from the other side and drops the answers that come back
  from the slices.
* A side clears its FIFO halves only after it sees the other stop, so no
  pointer changes while the other side samples it. The reset of the ``clk``
  domain from ``rst_n`` is applied at that point, so no port accepts a transfer
  while the logic behind it is in reset.
* A side then raises a cleared level. It lowers its stop once its reset has
  ended and it sees the other cleared level. The ``clk`` side also waits for
  the end of the sweep and for its count of queries outstanding in the slices
  to reach zero. A side resumes when it sees the other stop low.

The reset controller holds a request until the handshake has finished. A
minimum length of four cycles of the reset's clock covers the two synchronizer
stages, one cycle for an edge that lands just after a sample and one cycle of
margin. The lengths and the bounds on the ready outputs are given in the Resets
section of the interface specification.

No epoch bit marks answers to queries sent before a reset. A single bit would
accept an old answer after two ``qclk`` resets while that query still waits in
a slice. Instead the ``clk`` side drops all answers while its stop is high and
does not release until no query is left in a slice. A slice answers a query
within 15 cycles, so the release waits only briefly, and no answer from
before a reset can enter the response FIFO after it.

Scan and clock gating
---------------------

The design is full scan with SDFH registers, in twelve chains. Chains 0 to 7
run through the slices (chains 2s and 2s+1 in ``u_slice<s>``), chains 8 to 10
through the top ``clk`` registers and chain 11 through the top ``qclk``
registers. A slice stitches its two chains to its scan pins, and the top drives
them from its scan ports. Chains are stitched by location after the first
global placement.

* A chain does not mix clocks.
* The first stage of a synchronizer is not the last register of a chain, so
  that ``scan_out`` does not carry a value sampled from the other domain.
* ``scan_en`` gets a buffer tree of its own. In shift mode both clocks run at
  10 ns.

Clock gates are ICG cells behind ``qt_clock_gate``, with the test enable on
``scan_en``. They gate the queue entries, the state pipeline registers, the
configuration registers and every SRAM. The synchronized reset of a domain is
ORed into the enable of each clock gate of registers in that domain. Without
it a gated register would miss the reset, because its enable is low while
reset is held.

SRAM clocks. Each SRAM wrapper (``qt_state_ram``, ``qt_map_ram``) clocks its
macro through a gate of its own, whose enable is the macro's chip enable. The
chip enable already comes from a register (``ram_ce`` in the slice's
read-modify-write, ``map_enable`` in the expander), so the gate latches it in
the low phase before the edge that uses it, and the macro sees exactly the
edges on which the chip enable is high. Reset is not ORed into these enables:
the macros hold no state that reset clears, and both chip enable registers
are held low during reset.

* Functional mode: a state bank is clocked only in cycles of a read, a
  write-back, a query read or the sweep, and a map bank only for a lookup, a
  replay, a map write or the sweep.
* Shift mode: ``scan_en`` opens every SRAM gate, so each macro is clocked on
  every shift edge, and its chip enable, write enable and address follow
  their registers as the chains shift. A macro can therefore be read or
  written at random during shift, exactly as an ungated macro would be. Its
  contents are not kept across a scan load, and the sweep after ``rst_n``
  clears them again.
* Capture cycle (``scan_en`` low): the gate follows the chip enable register
  as in functional mode.

The gate sits beside its macro's clock pin. Its enable is due a setup time
before the clock edge at the gate, which comes earlier than the edge at the
macro by the gate's own delay, so the enable path is timed as a clock gating
check. The clock tree stages keep every macro clock pin within the skew bound
of the register mean, gate included, and the layout target check measures
it.

Floorplan
---------

The slices stand in a 2 x 2 block in the middle of the die. Over a slice the
top routes only on M7, which is vertical, so all horizontal top-level wires run
in a band north or south of the block.

.. code-block:: text

   +---------------------------------------------------------------+
   |            north band: lanes to slices 0 and 1, records       |
   | ingress  | map  |  +------------+--+------------+ | egress    |
   | framer   | banks|  | slice 0 MX |  | slice 1 MX | | merge,    |
   | hash     | and  |  +------------+  +------------+ | query     |
   | expander | logic|  | slice 2 R0 |  | slice 3 R0 | | FIFOs and |
   | counters | col. |  +------------+--+------------+ | registers |
   |            south band: lanes to slices 2 and 3, records       |
   +---------------------------------------------------------------+

Main sizes (*estimate* where they rest on planned cell area):

================================ ====================================================
item                             size and derivation
================================ ====================================================
state SRAM                       16.72 x 84 um, 1,404 um2, four in each slice
map SRAM                         20.33 x 166.6 um, 3,387 um2, four at the top
slice cell area                  about 3,300 um2 for 23,000 cells (*estimate*)
slice outline                    (5,618 + 3,300) um2 / 0.53 = 16,830 um2, so 130 x 130 um
slice block                      2 x 130 um + 12 um channel = 272 um square
bands                            about 55 um each, 900 wires on M4 and M6
die height                       272 + 2 x 55 = about 383 um
die width                        1.2 x 383 = about 460 um
west and east regions            460 - 272 = 188 um, about 120 west and 68 east
================================ ====================================================

Slice. The four state SRAMs stand along the slice edge away from its pins, in
two pairs whose pin edges face a logic channel (the left SRAM of each pair
mirrored MY). The strip of about 44 um along the pin edge holds the queue, the
pick and the record buffer. All slice signal pins lie on one edge, inputs on
its west half and outputs on its east half. The slices of the upper row are
mirrored (MX), so each slice faces its band.

Bands. A band carries the two lanes once (about 310 wires) from their transit
registers in the logic column and fans them out to its two slices. It also
carries two record streams (260), two answer streams (278) and the query,
snapshot and credit wires, about 900 in all. At pitches of 48 nm on M4 and
64 nm on M6, a 55 um band offers about 1,150 and 860 tracks, so the wires take
under half of them. The rest is left for the M6 supply straps, the local wiring
of the band registers and detours.

The lane transit registers of both bands stand beside the head at mid-height
in the logic column, not in the bands. The head's data changes with every
pair and now reaches them on short wires, while the long wires to a band
change only when a lane goes to that band. With the registers in the bands,
the head's data crossed the die to both bands for every pair. Their wires now
cross the die in one cycle, from the logic column to the slice pins, with up
to 202 ps (``lane_word``) and 259 ps (``lane_index``) of slice input setup at
the slow corner.

Map. The map banks stand as two columns of two, 333 um tall, with their pin
edges facing a logic column between them that holds the fingerprint compare,
the crossbar launch registers and the lane transit registers. The west column
is mirrored (MY). From the logic column the lanes run north and south into the
bands.

East region. It holds the egress merge, the output buffer beside the ``out_``
pins and the query FIFOs with their ``qclk`` registers at mid-height. Those
registers are about 190 um from both the south and the north edge. The region
is kept at low density so that the ECO finds free sites near the ``q_`` nets.

Layers. The slices use M1 to M6, with their supply pins on M6. The top routes
signals on M1 to M7 and uses M8 and M9 for the supply. Pins on the west and
east edges are on M4, pins on the north and south edges on M5.
The outlines of the slices and of the top are fixed at RTL freeze.

Pins by edge:

============================== ===== ============== ===============
group                          pins  revision B     revision C
============================== ===== ============== ===============
``in_``                        262   west           west
``out_``                       262   east           east
``q_``                         156   south          north
``clk``, ``qclk``, resets      4     west           west
``scan_``                      25    west           west
============================== ===== ============== ===============

The ``in_`` pins and the clock pins are centered on the west edge, so the clock
root lies at mid-height. The ``out_`` pins stay within about 100 um of each
other at mid-height on the east edge, because ``out_ready`` must reach all
registers of the output buffer in the cycle. The ``q_`` pins lie at the east
end of their edge in both revisions.

A port budget is the part of the cycle taken outside the block, and the inside
keeps the rest after the setup uncertainty. At 65% the ingress leaves about
284 ps, which is why the ``in_`` registers sit beside their pins. The egress
keeps about 506 ps at 40% and 400 ps at 52%, and the query port about 650 ps
for the 190 um from mid-height to either edge.

Power
-----

A slice has M1 and M2 rails, straps on M5 and M6, and its supply pins on M6.
The top has an M1 to M6 grid outside the slices, M7 straps that land on the
slice supply pins, and M8 and M9 meshes fed at the bump sites.

The static drop of 3% per rail is shared between the levels, because their
drops add: 1% inside a slice and 2% at the top. The top's analysis loads each
slice's supply pins with the slice's whole current, so its figure already
carries the slice's share of the top grid, and the slice's own drop comes on
top of it. The sum is an upper bound, since the two
worst points need not lie over each other.

======= ======= ================= ================= ===========================
rail    level   share             drop              run
======= ======= ================= ================= ===========================
VDD     slice   1%                0.190%            record run, f6a5e72
VDD     top     2%                1.373%            record run, f6a5e72
VDD     block   3%                1.563%            sum
VSS     slice   1%                0.290%            record run, f6a5e72
VSS     top     2%                1.038%            record run, f6a5e72
VSS     block   3%                1.328%            sum
======= ======= ================= ================= ===========================

The figures are over the steady window of the sustained workload, with each
slice loaded at its own 26.81 mW (records in ``runs/``). Release 1.0 read
1.518% and 1.391% for the block over the whole workload run. A row of cells
that starts at a map bank's halo has its first M5 strap up to one pitch
away, and its rails then carry the current of its end cells that far, so a
pair of M5 straps stands just inside each row end at the banks.

Power is judged over the steady window of the bench's sustained workload
(``steady_start_ns`` to ``steady_end_ns``, 2,664 ns), which leaves out the
reset sweep, the map load and the ramp. Release 1.1 holds each level to 85% of
what release 1.0 drew in that window, and the top's own cells (its power less
that of the slices and map banks) to 80%:

============================ ============ ============ ============
figure                       1.0          goal         basis
============================ ============ ============ ============
slice                        37.72 mW     32.06 mW     85%
top, revision B              203.32 mW    172.82 mW    85%
top's own cells, revision B  23.60 mW     18.88 mW     80%
top, revision C              203.34 mW    172.84 mW    85%
top's own cells, revision C  23.62 mW     18.89 mW     80%
============================ ============ ============ ============

Most of a slice's power is its SRAMs: the 5 mW that we assign to each, and
the kit view's own clock energy, which the view charges on every clock edge.
The SRAM clock gates clock a state bank in about a fifth of the steady cycles
and a map bank in about half, so the view's share falls by that much. This
saving rests on the kit view; on a compiled SRAM it depends on the macro's
standby clock current.

Macro power is taken as 5 mW for each 256x128 SRAM and 4 mW for each 2048x39
SRAM. The drop analysis of the top must load the M6 supply pins of each slice
with the whole slice power, its four SRAMs plus its cells at the sustained
workload, from the power run of that slice. All slice current flows through
the M7 to M9 grid of the top. The 16 state SRAMs alone take 80 mW (16 x 5 mW)
against 16 mW for the four map SRAMs (4 x 4 mW), so an analysis that loaded
only the map SRAMs and the top cells would see a sixth of the SRAM current and
pass a grid that fails. The M7 strap pitch over the slices is set from the
slice current and the 2% share of the top.

The top is fed at its bumps only. We take a square array of 16 um pads at a
43.2 um pitch (two M9 strap pairs, within the 40 to 55 um of micro-bump
arrays), 10 columns by 8 rows with VDD and VSS alternating, so that the
nearest bump of the same rail is 61 um away. Each bump feeds the M9 straps of
its own rail under its pad at four points along the pad.

Targets
-------

=========================================== ===================================
target                                      limit
=========================================== ===================================
ingress, ``in_`` inputs and ``in_ready``    65% of ``clk`` (578 ps)
egress, ``out_`` outputs and ``out_ready``  40% (356 ps), 52% (462 ps) after
                                            the ECO
query port, each way                        45% of ``qclk`` (563 ps)
entry to change record, no contention       at most 17 cycles
sustained workload                          at least 1.5 entries a cycle
SLVT cells                                  at most 25% of cells
slices                                      near-square at 53% utilization
channels between slices                     at most 12 um
top outline                                 1.2:1 rectangle, area uncapped
static IR drop                              3% per rail, 1% slice and 2% top
routing layers                              slices M1 to M6, top M1 to M7,
                                            M8 and M9 supply
=========================================== ===================================

LVT is the default threshold. SLVT is used only where a path needs it, and its
share is measured by a script of the project.

Size
----

The requirements plan 23,000 cells per slice and 17,000 of the top's own. We
counted cells at the first synthesis and set ``SLICE_QUEUE_DEPTH`` to 12, the
end of the accepted range that comes nearest the slice's planned size.

=============================== ============== ======================================
item                            planning       measured (synthesis, commit 4171230)
=============================== ============== ======================================
cells in each slice             23,000         14,955 (depth 12), 12,377 at depth 8
registers in each slice                        4,334
cells of the top level itself   17,000         37,787, with 15,806 registers
placed cells in each slice                     17,148 (20,453 routed, with hold cells
                                               and fillers)
total at synthesis              109,000        4 x 14,955 + 37,787 = 97,607
SRAM macros                     20             16 state (256x128) and 4 map (2048x39)
``SLICE_QUEUE_DEPTH``           8 (6 to 12)    12
=============================== ============== ======================================

The slice is 35% under its plan even at the deepest queue. Its quote state is
held in the four SRAMs, and the read-modify-write, forwarding and record paths
are two lanes wide and 128 bits deep, which the plan costed at about twice
their size. A queue entry adds about 200 registers with its share of the age
matrix and select, so the three entries from 9 to 12 add about 2,800 cells.

The top is 122% over its plan at that commit, and 129% over (38,888 cells) at
commit 80a6363, where synthesis met the slices' new timing views with more
buffering. Its registers dominate: the query crossing's answer buffers of four
answers for each slice (2,208), the egress's per-slice record buffers of six
words (3,048), the crossbar's lane registers (about 620), the issue window, the
replay queue of eight entries, and the registers added for placed timing (the
reset tree and the registered handshakes, about 1,160). Up to release 1.1's
second freeze the crossbar's pair queue and the lookup, read and replay stages
also carried each lane's word. Since the third freeze (commit 9a5ec8b) those
words wait in the parked store's 2,304 bits, only 4-bit entry numbers travel,
and the top synthesizes to 34,940 cells with 14,253 registers. None of these
can be cut without losing a function or the cycle. The whole design comes to
about 90% of the planned 109,000 cells.

The sign-off limits bound each level's synthesized cells at 46,000 for the
slice and 34,000 for the top. These are ceilings set at twice the estimates,
because synthesis settings alone move the count by about half, and the
sign-off command applies its size ratio to them. The planned sizes stay the
requirements' estimates, against which the table above compares the measured
counts.

Outlines and RTL freeze
-----------------------

The RTL of release 1.0 was frozen at commit 2b4f7df. Release 1.1 changed it for
power, with its reason in the sign-off power reports (run record *Release 1.1:
power at the sustained workload*). The first changes were the SRAM clock gates
(commit dd36fd2) and the payload store of the issue window (commit 3a0b429),
after which the RTL was frozen at 3a0b429. The top's own cells still missed
their goal in the power report of that build, so two more changes followed: the
parked payload store (run record *Top: item payload parked until the crossbar
head*) and the crossbar lane registers (run record *Top: crossbar lanes loaded
by band*). The RTL is frozen a third time at commit 9a5ec8b, which merges both.
A later change to the RTL needs a reason from a report, a review or a failing
test, and is recorded in ``runs/``. The outlines below were fixed at the first
freeze and kept through the others. They come from the floorplans at 53% slice
utilization (cells after the scan swap, taps and SRAMs over the core). The
slice's floorplan now takes its rows and sites from these outlines and stops if
the cells would need a core more than 2% off them at 53%.

============ ========================== ======================= ==========================
level        die (um)                   core (um)               utilization
============ ========================== ======================= ==========================
``qt_slice`` 126.576 x 126.360          126.576 x 126.360       53.07% at the floorplan,
                                                                55.97% routed
``qt_top``   449.712 x 374.760 (1.20:1) 447.552 x 372.600       slices and map banks as
                                                                macros
============ ========================== ======================= ==========================

The slice has no margin between die and core, because its rows reach its
edges and the top keeps a halo around it. The top's core lies 1.08 um (four
rows) inside its die. The four slices stand at x 117.936 and 256.176 um and y
55.080 and 193.440 um, 11.664 um apart across the columns and 12.000 um across
the rows.

Revision C and the ECO
----------------------

Revision C of the chip floorplan moves the ``q_`` pins to the north edge and
raises the egress budget to 52% (462 ps), with the cycle timing unchanged. The
base is built for revision B and prepared for C:

* The query boundary registers sit at mid-height, so the path to either edge is
  about 190 um.
* The egress registers sit beside their pins, so the base is laid out to meet
  52% on the ``out_`` ports.
* The east region keeps free sites for buffers.

The ECO is a script on the base database. It moves the ``q_`` pins north,
re-buffers the 156 ``q_`` nets and resizes cells where timing needs it. With
two to four repeaters on each net, that comes to 310 to 620 cells
(*estimate*). The ECO keeps to these limits:

* The slices, the RTL and both clock trees (buffers, nets and register
  placement) stay frozen.
* At most 1,500 cells are added, resized or moved at the top, and no register
  is added.
* The ECO netlist is proved equivalent to the frozen RTL.
* A comparison of the base and ECO databases shows the cell count within the
  limit, and the clock nets and register locations unchanged.

The ECO has a sign-off configuration of its own (``qt_top_eco``) with the same
limits and the frozen items listed.

Revision C
----------

Revision C is built by a script on the base's final database
(``build/qt_top/eco.odb``), never on a rebuilt top, and its results go to
``build/qt_top_eco`` under the base's names (``eco.odb``, ``eco.def``,
``eco.v``, ``eco.spef`` and ``final.gds``). The base's RTL and scripts are not
touched, so ``make`` rebuilds the base as before and the ECO follows it. No
RTL or test change is needed, so there is no patch.

The script finds the ``q_`` ports and the query boundary registers by name
and connection, not by position:

* On each ``q_`` port it follows the buffers from the port to the first
  logic cell or register. The buffer on the port's own net stays as the port
  buffer, and the other buffers on that path are removed, because they served
  the route to the south edge.
* Each pin moves to the north edge at the x of its south place, on the same
  layer and with the same size, so the order along the edge stays. Its port
  buffer moves to the top row below it.
* The repairs then buffer and size only the ``q_`` paths, because every
  other instance and net is marked dont_touch while they run. The wire limit
  is 80 um, setup is repaired at the slow corner with a 20 ps margin and hold
  at the fast corner with 4 ps. No register is added.
* Other port paths that revision C leaves under 5 ps of setup slack at the
  slow corner, such as ``out_ready`` behind the delay cells of its hold
  repair, are found in a session of the slow corner alone. Each late load
  is moved ahead of the last delay cells of its chain, as many as setup needs
  and as the load's hold slack at the fast corner (measured alone) can spare
  with 5 ps left. The delay cells stay for the loads that need them.
* Only new and changed cells are legalized, with all others locked. The nets
  of those cells and of the moved pins lose their wires and are routed again
  with the incremental global route and the detailed router.

The constraints of revision C are files of their own beside the base's, one
for each mode and one for the port drivers. Only the functional file
differs, in the egress budgets:

============= ====================== ====================== ======================
interface     base (revision B)      revision C             clock
============= ====================== ====================== ======================
``out_``      355.556 ps (40%)       462.222 ps (52%)       ``clk``
``out_ready`` 355.556 ps (40%)       462.222 ps (52%)       ``clk``
``q_``        562.5 ps (45%)         562.5 ps (45%)         ``qclk``
============= ====================== ====================== ======================

The sign-off configuration ``qt_top_eco`` has the locked limits of the top
with the ``out_*`` entry at 52%, and nothing else changed:

.. code-block:: diff

   @@ -42,8 +42,8 @@
    [[timing.port]]
    name = "out_*"
    modes = ["func"]
   -input_pct = [0.0, 40.0]
   -output_pct = [0.0, 40.0]
   +input_pct = [0.0, 52.0]
   +output_pct = [0.0, 52.0]
    driver = "BUFx4_ASAP7_75t_L"
    load_ff = 5.0

Its frozen table starts from the base's final database, read as the DEF
written with it, because the sign-off command's layout tool cannot read the
layout tool's database. It keeps the ports, the logic, the clock tree and
the outline. Pins, pin order and placement change by design. A goal holds
cells added, removed, resized and moved together to at most 1,500. The frozen
check does not compare register locations, so a script of ours compares
every register, clock gate and macro of the two databases and fails on any
that moved, went or is new.

``make signoff`` builds the ECO after the base, runs the sign-off command on
``qt_top_eco`` as on the other two configurations, and then runs the checks
of revision C (``make qt_top_eco-checks``): the register comparison, the
equivalence checker on the revised netlist against the RTL, flat timing with
the slices, the layout targets and the scan shift simulation. The four-state
simulation runs on the RTL, which both revisions share, so it runs once.

The ECO has run unchanged on three routed bases. On the latest it added 460
cells, removed 33, resized 99 and moved 186 (778 in all, against the 1,500 of
the goal). The ``out_ready`` path of that base missed 52% by 57.0 ps at the
slow corner behind two delay cells, and after the ECO every revision C
interface meets its budget at every corner, the closest being ``out_ready``
at +15.3 ps (run record *Top: revision C by ECO*).
