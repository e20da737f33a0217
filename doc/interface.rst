Dordogne-QT interface
=====================

Dordogne-QT tracks the latest quote of 4,096 option series. This note gives
everything that is seen at the ports of ``qt_top`` and of its slice partition
``qt_slice``: signals, message formats, configuration, counters, resets and
the order of results wherever two requests meet on one resource. The testbench
and the reference model are written from it.

Conventions
-----------

* ``clk`` runs at 888.889 ps (1.125 GHz). ``qclk`` runs at 1250 ps (800 MHz) and
  is asynchronous to ``clk``. Either clock may run at any frequency up to its
  rated one, in any ratio to the other.
* ``qclk`` may stop, glitch-free, while both resets are high, ``q_req_ready``
  is high and every accepted query has been answered and taken. The block runs
  on, and answers queries again once ``qclk`` runs. ``clk`` does not stop.
* A transfer on a valid/ready interface happens on a rising edge at which both
  valid and ready are high. Valid never waits for ready. Once valid is high, the
  data stays stable until the transfer.
* The data inputs of a port carry no meaning while its valid is low. The data
  outputs follow the rules under Outputs while not valid.
* The streams carry 128-bit words, two per beat. Word 0 is ``[127:0]`` and comes
  first; word 1 is ``[255:128]``. Words are packed without gaps: word 1 is valid
  only when word 0 is.
* Cycle numbers count rising edges of ``clk``. Cycle 0 of an entry is the edge at
  which the beat carrying it is transferred on ``in_``.

Outputs while not valid
~~~~~~~~~~~~~~~~~~~~~~~

The data outputs are registers, and each keeps the rule below in every cycle
in which its valid is low. The rules hold once a reset has ended, because a
reset of either domain can load these registers.

.. list-table::
   :header-rows: 1

   * - outputs
     - while the valid is low
   * - ``out_data``, ``out_word_valid``, ``out_word_reply``
     - keep their value. They can change at the edge that transfers the last
       beat, when no beat follows, and then hold until ``out_valid`` rises
   * - ``q_resp_index``, ``q_resp_data``
     - keep the last answer until the next one is offered
   * - ``record_reply``
     - low
   * - ``record_data``
     - is loaded only at the edge that ends a cycle in which the slice holds a
       record credit and ``idle`` is low, and keeps its value through every
       other cycle. A load can show the fields of an update that sends no
       record
   * - ``answer_index``, ``answer_data``
     - keep the last answer until the next one

Ports of qt_top
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``qclk``
     - in
     - 1
     -
     - query clock
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``qrst_n``
     - in
     - 1
     - async
     - reset of the ``qclk`` domain, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - beat offered by the sequence arbiter
   * - ``in_ready``
     - out
     - 1
     - clk
     - beat accepted; leaves a flop beside its pin
   * - ``in_data``
     - in
     - 256
     - clk
     - two words
   * - ``in_word_valid``
     - in
     - 2
     - clk
     - bit k: word k carries a word
   * - ``in_header``
     - in
     - 2
     - clk
     - bit k: word k is a message header
   * - ``out_valid``
     - out
     - 1
     - clk
     - beat offered to the strategy engine
   * - ``out_ready``
     - in
     - 1
     - clk
     - beat taken
   * - ``out_data``
     - out
     - 256
     - clk
     - two words
   * - ``out_word_valid``
     - out
     - 2
     - clk
     - bit k: word k carries a word
   * - ``out_word_reply``
     - out
     - 2
     - clk
     - bit k: word k is a counter reply word, not a change record
   * - ``q_req_valid``
     - in
     - 1
     - qclk
     - query offered
   * - ``q_req_ready``
     - out
     - 1
     - qclk
     - query accepted
   * - ``q_req_index``
     - in
     - 12
     - qclk
     - tracked index to read
   * - ``q_resp_valid``
     - out
     - 1
     - qclk
     - answer offered
   * - ``q_resp_ready``
     - in
     - 1
     - qclk
     - answer taken
   * - ``q_resp_index``
     - out
     - 12
     - qclk
     - index that the answer belongs to
   * - ``q_resp_data``
     - out
     - 128
     - qclk
     - state word of that index
   * - ``scan_en``
     - in
     - 1
     - clk, qclk
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - clk, qclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - clk, qclk
     - scan chain outputs

Scan chains 0 to 7 belong to the slices (chains 2s and 2s+1 to ``u_slice<s>``),
chains 8 to 10 to the top's ``clk`` registers and chain 11 to its ``qclk``
registers. In the RTL the scan outputs are driven low. The chains are stitched
after placement.

Ports of qt_slice
-----------------

All slice ports are on ``clk``. The top drives every slice input from a
register and registers every slice output, so a slice port has a whole cycle on
one side of the channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``reset``
     - in
     - 1
     - synchronous reset, active high, from a top register; one cycle at least
   * - ``lane_valid``
     - in
     - 2
     - bit k: lane k carries an operation this cycle
   * - ``lane_bind``
     - in
     - 2
     - bit k: lane k carries a bind, else an update
   * - ``lane_index``
     - in
     - 2 x 10
     - slice-local index ``[9:0]`` of lane k in bits ``[10k+9:10k]``
   * - ``lane_stamp``
     - in
     - 2 x 16
     - header stamp of lane k
   * - ``lane_word``
     - in
     - 2 x 128
     - entry word of lane k (for a bind, the series ID in ``[127:96]``, other bits 0)
   * - ``lane_credit``
     - out
     - 2
     - number of queue entries freed this cycle (0, 1 or 2), as a count
   * - ``record_valid``
     - out
     - 1
     - a record or reply word is offered
   * - ``record_reply``
     - out
     - 1
     - the word is a counter reply word
   * - ``record_data``
     - out
     - 126
     - bits ``[125:0]`` of a change record or reply word; the egress adds the
       slice number as bits ``[127:126]`` of a record and as the source of a
       reply word, whose bits ``[125:124]`` are 0 at this port
   * - ``record_credit``
     - in
     - 1
     - the egress freed one slot of this slice's record buffer
   * - ``query_valid``
     - in
     - 1
     - query request
   * - ``query_index``
     - in
     - 10
     - slice-local index to read
   * - ``answer_valid``
     - out
     - 1
     - query answer, never held back (see Slice flow control)
   * - ``answer_index``
     - out
     - 10
     - slice-local index of the answer
   * - ``answer_data``
     - out
     - 128
     - state word read
   * - ``snapshot``
     - in
     - 1
     - take a counter snapshot and send the two reply words, word 0 first. The
       top raises it for one cycle, only in a cycle in which ``idle`` is high
       and no lane is valid; lanes may follow from the next cycle, and queries
       may come in any cycle
   * - ``snapshot_tag``
     - in
     - 16
     - tag copied into the reply words
   * - ``idle``
     - out
     - 1
     - no operation, record or reply word is left in the slice (see Idle
       and record timing)
   * - ``init_done``
     - out
     - 1
     - the state sweep after ``reset`` has finished
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs (driven low in the RTL)

Slice flow control:

* ``lane_valid`` is sent only against credit. The top keeps one counter for each
  slice, loaded with ``SLICE_QUEUE_DEPTH`` at reset, decremented for each
  operation sent and incremented by ``lane_credit``. The slice never drops an
  operation that it receives.
* ``record_valid`` is sent only against credit. The slice keeps a counter loaded
  with ``RECORD_SLOTS`` (6) at reset, decremented for each word sent and
  incremented by ``record_credit``.
* The top sends a slice at most four queries that are not yet answered, and has
  room for every answer, so ``answer_valid`` has no ready.
* A query's answer shows on ``answer_valid`` at most 15 cycles after its
  ``query_valid``, and at most 6 when no query waits ahead of it. Only the
  oldest query holds its state bank: it waits at most three cycles for the
  write-backs already scheduled there, and its read takes three more. A later
  query holds its bank only once it is the oldest, so its answer can include
  updates that reached the slice after it.
* Lane 0 carries the older operation. When both lanes are valid the slice
  enqueues lane 0 first.
* ``lane_bind``, ``lane_index``, ``lane_stamp`` and ``lane_word`` of lane k
  are read only while ``lane_valid[k]`` is set. At other times they can hold
  the data of an earlier operation.

Idle and record timing
~~~~~~~~~~~~~~~~~~~~~~

An operation is picked in the cycle before ``lane_credit`` returns its queue
entry, and merged two cycles after its pick. An operation that reaches a quiet
slice in cycle c is picked in c+1 and merged in c+3, and its record shows on
``record_valid`` in c+4.

``idle`` is a register. It is high from the second cycle of ``reset`` to the
first cycle after it, and from then on it is high in cycle t exactly when all
of these hold:

* no lane was valid and ``snapshot`` was low in cycle t-1,
* every operation sent has come back on ``lane_credit`` in cycle t-4 or
  earlier,
* every record and reply word owed has shown on ``record_valid`` in cycle
  t-1 or earlier.

Queries do not count. The record port sends at most one word a cycle, and only
in a cycle in which the slice holds a record credit. A word sent in cycle t
shows on ``record_valid`` in t+1. A pulse on ``record_credit`` in cycle t adds
a credit from cycle t+1. The port never idles while a word waits:

* A reply word waits from the cycle after its snapshot, and a record from the
  cycle after its merge.
* In every cycle in which the slice holds a credit and a word waits, the
  slice sends one. Reply words go first, then records in the order in which
  they were merged. Of two records merged in one cycle, the one on the lower
  state bank goes first.
* In its merge cycle a record is sent at once when the slice holds a credit
  and no word waits. Of two operations merged in one cycle, the record of the
  higher bank is sent at once only when the other operation is a bind, and
  otherwise waits.

The order in which the slice picks operations on different state banks is
free, so under contention the cycle in which a record is merged, and with it
the cycle in which it leaves, is not fixed.

Stream messages
---------------

Every message starts with a header word (``in_header`` set for that word). Bits
``[127:124]`` of a header give its type.

.. list-table::
   :header-rows: 1

   * - type
     - message
     - words
   * - 1
     - mass quote
     - header, then 1 to 32 entry words
   * - 2
     - map write
     - header only
   * - 3
     - bind
     - header only
   * - 4
     - counter read
     - header only

Mass quote header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - type, 1
   * - ``[123:118]``
     - entry count n, 1 to 32
   * - ``[117:16]``
     - ignored
   * - ``[15:0]``
     - stamp, copied into every change record of the quote

Entry word, which is also the state word of a series and the query answer:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:96]``
     - series ID
   * - ``[95:64]``
     - bid price
   * - ``[63:32]``
     - ask price
   * - ``[31:16]``
     - bid size
   * - ``[15:0]``
     - ask size

Map write header. It writes one bucket word of one map bank.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - type, 2
   * - ``[123:54]``
     - ignored
   * - ``[53:52]``
     - bank
   * - ``[50:40]``
     - row
   * - ``[38:0]``
     - bucket word
   * - other bits
     - ignored

Bind header. It sets the state word of one index to ``{series ID, 0, 0, 0, 0}``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - type, 3
   * - ``[43:32]``
     - index
   * - ``[31:0]``
     - series ID
   * - other bits
     - ignored

Counter read header. It makes the block send ten reply words.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - type, 4
   * - ``[15:0]``
     - tag, copied into every reply word
   * - other bits
     - ignored

Framing
~~~~~~~

The framer reads words in stream order (word 0 of a beat before word 1,
skipping words whose ``in_word_valid`` bit is 0).

* Where a header is expected, a word without the header flag is dropped and
  counts one framing error.
* A header of an unknown type (0, or 5 to 15), or a mass quote header with an
  entry count of 0 or over 32, is dropped and counts one framing error.
* While entries of a quote are expected, a word with the header flag ends the
  quote early: it counts one framing error and is then read as a header. The
  entries already received are processed.
* A quote counts in ``quotes`` when its header is read, and each entry counts in
  ``entries`` when it is read.

Series map
----------

Hash
~~~~

The hash of a series ID ``x`` is one step of a 32-bit xorshift, which is an
invertible linear map over GF(2):

.. code-block:: text

   h = x ^ (x << 13)      (32 bits kept)
   h = h ^ (h >> 17)
   h = h ^ (h << 5)       (32 bits kept)

From ``h``:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - primary bank ``p``
     - ``h[1:0]``
   * - primary row
     - ``h[12:2]``
   * - fingerprint, the same in both buckets
     - ``h[18:13]``
   * - secondary bank
     - ``p ^ 2``
   * - secondary row
     - ``h[29:19]``

Bucket word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[38]``
     - overflow: a series whose primary bucket this is sits in its secondary bucket
   * - ``[37:19]``
     - slot 1
   * - ``[18:0]``
     - slot 0

A slot is ``{valid[18], fingerprint[17:12], index[11:0]}``.

Lookup
~~~~~~

* The primary bucket is read. The first valid slot (slot 0 before slot 1) whose
  fingerprint equals the entry's gives the index.
* With no such slot and the overflow bit clear, the entry is a map miss: it is
  dropped and counts in ``map_misses``.
* With no such slot and the overflow bit set, the entry replays: it counts in
  ``replays`` and its secondary bucket is read. A matching slot gives the index;
  otherwise the entry is a map miss. The overflow bit of the secondary bucket is
  not read.
* The index selects slice ``index[11:10]``, state bank ``index[1:0]`` and row
  ``index[9:2]``.

Placement rule
~~~~~~~~~~~~~~

The host computes the map contents and writes them by map write. The block does
not check them. The rule is that along the probe order of a tracked series
(primary slot 0, primary slot 1, secondary slot 0, secondary slot 1) its own
slot comes first among the valid slots that hold its fingerprint. A series is
placed only where the rule stays true for every tracked series: in no slot that
comes before the own slot of another tracked series with the same fingerprint,
on that series' probe order.

The reference model's loader fills an empty map with series in the order given:
in the primary bucket if a slot is free and no valid slot there holds the same
fingerprint, else it sets the primary's overflow bit and places the series in
the secondary bucket under the same condition on both buckets. A series that
fits neither way is not tracked. That condition keeps the rule only while no
series has been taken out of the map. Once a slot has been freed, a series
placed there can come before the own slot of a series with its fingerprint
that sits in its secondary bucket, and every update of that series then goes
to the wrong index and is dropped as an alias.

Slice state
-----------

Each slice holds the state words of indexes ``s*1024`` to ``s*1024+1023``.

* An update reads the state word of its index. If the state's series ID differs
  from the entry's, the update is dropped and counts in ``alias_drops``.
  Otherwise the four price and size fields are replaced by the entry's, and the
  update counts in ``updates``.
* If any of the four fields changed, a change record is sent and counts in
  ``records``.
* A bind replaces the whole state word by ``{series ID, 0, 0, 0, 0}``. It sends
  no record and counts in no slice counter.
* Updates and binds of one index take effect in the order in which they were
  accepted on ``in_``. A later operation sees the result of every earlier one,
  even while that one is still being written back.

Change record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:116]``
     - index
   * - ``[115:112]``
     - changed: bit 3 bid price, bit 2 ask price, bit 1 bid size, bit 0 ask size
   * - ``[111:96]``
     - stamp of the quote
   * - ``[95:64]``
     - bid price, new value
   * - ``[63:32]``
     - ask price, new value
   * - ``[31:16]``
     - bid size, new value
   * - ``[15:0]``
     - ask size, new value

Counters and reply words
------------------------

All counters are 32 bits, count from 0 after ``rst_n`` and wrap. A counter read
sends ten reply words, with ``out_word_reply`` set: two from the top (source 0)
and two from each slice s (source 1+s). Reply words may be interleaved with
change records and with each other. Reply words of one source leave in the
order of their counter reads, word 0 before word 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - source: 0 top, 1 to 4 slice 0 to 3
   * - ``[123:120]``
     - word number, 0 or 1
   * - ``[119:112]``
     - 0
   * - ``[111:96]``
     - tag of the counter read
   * - ``[95:64]``
     - counter A
   * - ``[63:32]``
     - counter B
   * - ``[31:0]``
     - counter C

.. list-table::
   :header-rows: 1

   * - source, word
     - counter A
     - counter B
     - counter C
   * - top, 0
     - ``entries``
     - ``quotes``
     - ``map_misses``
   * - top, 1
     - ``replays``
     - ``framing_errors``
     - ``config_ops``
   * - slice, 0
     - ``updates``
     - ``records``
     - ``alias_drops``
   * - slice, 1
     - ``queries``
     - 0
     - 0

``config_ops`` counts map writes, binds and counter reads; the counter read
that reads it is included. ``queries`` counts the queries that the slice has
answered.

Order of results
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two entries of one series in one beat or pair
     - applied in stream order; they share a map bank, so they are never
       issued to the map together
   * - two updates of one index in a slice
     - applied in stream order; the later one sees the earlier one's fields by
       forwarding, and its change bits compare against them
   * - change records of different series
     - order free
   * - change records of one series
     - in stream order
   * - operations of one slice on different state banks
     - the order in which the slice picks them is free. Operations of one index
       keep stream order
   * - records that meet at a slice's record port
     - sent as Idle and record timing states, reply words first and then
       records in the order of their merge
   * - records that meet in the egress or behind a full queue
     - the cycle in which each record leaves is free, within the order rules
       above. The latencies under Latency and throughput hold without
       contention only
   * - map write or bind against entries
     - a configuration message takes effect after every entry before it in the
       stream has finished its lookup, including a replay, and before any entry
       after it is looked up. A bind reaches its slice behind every earlier
       update of that index and ahead of every later one
   * - counter read against entries
     - the reply counts exactly the messages and entries before it in the stream.
       ``queries`` is the count at the moment that the slice takes its snapshot
   * - query against an update of the same index
     - the answer is the whole state word at one instant between the query's
       arrival in the slice and its answer, never a mix. It can include an
       update that reached the slice after the query
   * - query against a bind of the same index
     - as for an update
   * - queries to one slice
     - answered in the order accepted
   * - queries to different slices
     - order free; ``q_resp_index`` tells the answers apart
   * - two lookups on one map bank in a cycle
     - never issued; the second waits
   * - query read and write-back on one state bank
     - the write-back goes first; the query reads in a later cycle

Latency and throughput
----------------------

* Entry to change record, with no contention and ``out_ready`` high: 12 cycles
  for an entry that finds its index in the primary bucket and 16 for one that
  replays. The requirement is at most 17. The bench measures it as the number of
  ``clk`` edges from the transfer of the entry's beat on ``in_`` to the transfer
  of its record on ``out_``. The figures hold for an entry alone in the block,
  and for both entries of one beat when they differ in map bank, slice and
  state bank.
* Peak rate: two updates a cycle over the four slices. Updates that all go to
  one slice and send no change record pass without back-pressure on ``in_``
  when entry j goes to map bank j mod 2 and to state bank k(j mod 4), for any
  fixed order k of the four banks (bench run ``peak_banks``). The slice picks
  only while its six-word record buffer can take a record from every update in
  its read and merge stages besides the words that it holds, so records that
  wait for the egress cut the pick to one operation a cycle or stop it, and
  with change records one slice takes less.
* One slice alone has no promised rate. With every entry on one slice, each
  for one of 96 series drawn at random, the bench's run ``latency`` measures
  1.49 to 1.57 updates a cycle when no entry sends a change record and 1.42
  to 1.48 when 60% of them do (seeds 1 to 6 in the simulator; sign-off's
  figure ``slice_updates_per_cycle``, with no change record, is 1.532). The
  crossbar's credit loop of 12 entries a slice limits it, and ``in_ready``
  falls.
* The sustained workload, spread over the four slices, must measure at least
  1.5 updates a cycle.

Stage plan (cycle at whose end the entry is registered):

.. list-table::
   :header-rows: 1

   * - cycle
     - where
   * - 0
     - ingress boundary registers
   * - 1
     - framed and hashed, in the issue window
   * - 2
     - picked, map address registers
   * - 3
     - map bank read
   * - 4
     - fingerprint compare; crossbar launch registers
   * - 5
     - crossbar transit register
   * - 6
     - slice queue
   * - 7
     - slice pick, state address registers
   * - 8
     - state bank read
   * - 9
     - merge, write-back and record registers
   * - 10
     - record transit register in the band
   * - 11
     - egress output buffer
   * - 12
     - transferred on ``out_``

A lookup that replays is staged at the end of cycle 4, picked in cycle 6, read
in 7 and compared in 8, four cycles after the primary path. The staging
register keeps the map bank's read data away from the replay select, which
fans out to every replay slot.

Resets
------

Both resets are asynchronous inputs, synchronized in their own domain, and act
synchronously. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - event
     - effect
     - minimum length
   * - ``rst_n`` low
     - the query side closes (``q_req_ready`` and ``q_resp_valid`` low), then
       the whole ``clk`` domain, both halves of both query FIFOs and the
       ``qclk`` boundary registers are reset. Counters return to 0. After
       ``rst_n`` rises, the map and the slice state are cleared by a sweep of
       2,048 cycles, during which ``in_ready`` and ``q_req_ready`` stay low.
       Every query and every entry in flight is dropped.
     - 4 ``clk`` cycles
   * - ``qrst_n`` low
     - ``q_req_ready`` and ``q_resp_valid`` fall within 4 ``qclk`` cycles. Both
       halves of both
       query FIFOs are cleared, and every query accepted before the reset is
       dropped, including one still in a slice. The ``clk`` domain otherwise
       runs on: entries, records, map and state are untouched.
     - 4 ``qclk`` cycles

The query FIFOs leave and enter reset by a handshake between the two domains.

* Each side has a stop level, sent to the other through a two-register
  synchronizer. A side raises its stop when its own reset is seen, or when it
  sees the other side's stop. While its stop is high it closes its ports, does
  not use the other side's pointer, and drops the query answers that arrive from
  the slices.
* A side clears its FIFO halves only when it sees the other side's stop, so
  neither pointer jumps while the other side reads it. The ``clk`` domain's
  reset from ``rst_n`` is applied at that same point, so no port accepts a
  transfer while the logic behind it is in reset.
* A side then raises a cleared level. It lowers its stop when its own reset has
  ended, it sees the other side's cleared level, and, on the ``clk`` side, the
  sweep has ended and no query is left in a slice. It returns to normal work
  when it sees the other side's stop low.
* A reset request is held by the controller until the handshake has finished,
  so a reset of the minimum length has the whole effect. The minimum lengths
  above cover the two-register reset synchronizers with one cycle of margin.
* Each step of the handshake is seen by the other side within three cycles of
  its clock, two when the synchronizer resolves at the first edge, and acted
  on at the next edge. That gives these bounds at any ratio of the clocks:

  .. list-table::
     :header-rows: 1

     * - from
       - to
       - at most
     * - ``rst_n`` falling
       - ``q_req_ready`` and ``q_resp_valid`` low
       - 4 ``clk`` plus 4 ``qclk`` cycles (3 plus 3 when the synchronizers
         resolve at the first edge)
     * - ``rst_n`` falling
       - ``in_ready`` low
       - 11 ``clk`` plus 4 ``qclk`` cycles (9 plus 3)
     * - ``qrst_n`` falling
       - ``q_req_ready`` and ``q_resp_valid`` low
       - 4 ``qclk`` cycles (3)
     * - ``rst_n`` rising, after at least 8 ``clk`` plus 4 ``qclk`` cycles low
       - ``in_ready`` high
       - 2,060 ``clk`` cycles
     * - ``rst_n`` falling, for a shorter pulse
       - ``in_ready`` high
       - 2,070 ``clk`` plus 4 ``qclk`` cycles
     * - ``in_ready`` rising after ``rst_n`` alone
       - ``q_req_ready`` high
       - 4 ``clk`` plus 10 ``qclk`` cycles (3 ``clk`` plus 5 ``qclk`` at the
         rated clocks)
     * - ``qrst_n`` rising, after at least 8 ``qclk`` plus 24 ``clk`` cycles
         low
       - ``q_req_ready`` high
       - 10 ``qclk`` plus 4 ``clk`` cycles (8 plus 3)
     * - ``qrst_n`` falling, for a shorter pulse
       - ``q_req_ready`` high
       - 18 ``qclk`` plus 28 ``clk`` cycles (16 plus 27)
     * - ``in_ready`` rising after ``rst_n``, when the resets overlap
       - last rise of ``q_req_ready``
       - 12 ``clk`` plus 16 ``qclk`` cycles (10 plus 13), or the bound of the
         ``qrst_n`` row that applies, whichever is later

  ``in_ready`` stays low for the 2,048 cycles of the sweep. ``q_req_ready``
  rises one ``qclk`` cycle after the ``qclk`` side opens, as its register
  waits for the request FIFO's write half to open.

  The resets overlap when one falls before ``q_req_ready`` has risen after the
  other. A ``qrst_n`` request that reaches the ``qclk`` side after that side
  has released for ``rst_n`` (near the start of the sweep) is held until the
  ``clk`` side releases at the end of the sweep, and then runs a handshake of
  its own before the port opens. The last row covers it. A ``qrst_n``
  request that arrives just after the port has opened closes it again within
  the ``qrst_n`` falling row, so ``q_req_ready`` may be high for a few
  ``qclk`` cycles before its last rise. The first query after either reset is
  accepted once ``q_req_ready`` rises, and the first entry once ``in_ready``
  rises.
* A query accepted after ``qrst_n`` falls but before ``q_req_ready`` falls may
  be answered before ``q_resp_valid`` falls, or dropped; it is never answered
  after the reset.
* At power-up ``rst_n`` alone is enough; ``qrst_n`` need not be asserted.

Scan and clock gating
---------------------

In shift mode (``scan_en`` high) both clocks run at 10 ns and the chains shift.
Clock gates are ICG cells behind ``qt_clock_gate``, with their test enable on
``scan_en``. Each domain's synchronized reset is ORed into the enable of every
clock gate of registers in that domain, so gated registers see the reset. The
gates of the SRAM macros carry no reset term: a macro is clocked only on the
edges at which its chip enable register is high, and that register is held
low during reset. In shift mode every SRAM is clocked on each shift edge, with
its enables and address following their registers, so its contents are lost
across a scan load and the sweep after ``rst_n`` clears them.
