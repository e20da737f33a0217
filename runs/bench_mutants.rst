Bench: mutant survivors and two review corners
==============================================

The bench of commit 3727caf left three survivors in each level's draw over all
modules and four in the slice's control draw. We worked through every survivor
at the level where it survives, and added two directed tests for corners of
the design review that no run had reached: the eighth slot of the map's
replay queue (finding 2) and a query held in a slice across two ``qrst_n``
pulses (finding 13). The mutant draws are the sign-off command's own and were
not changed.

Runs
----

The figures before are those of the last whole sign-off run of each level
(``build/signoff/qt_slice`` and ``build/signoff/qt_top``, bench of 3727caf).
The figures after come from

.. code-block:: text

   signoff run signoff/qt_slice.toml --only bench,coverage,mutants -j 4 --out DIR
   signoff run signoff/qt_top.toml --only bench,coverage,mutants -j 4 --out DIR

on the bench of this change, each with a build folder of its own as DIR. The slice run printed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 330 s
           note: survivor 5 (all): rtl/qt_slice.sv:236: u_queue.lane_valid[0] stuck at 0 in '~|lane_valid', in the logic of idle
           note: survivor 12 (all): rtl/qt_slice_queue.sv:188: u_queue.enqueue0[2] stuck at 1 in 'valid[j] | enqueue0[j]', in the logic of u_queue.older_next
           note: survivor 18 (all): rtl/qt_slice_queue.sv:187: u_queue.enqueue1[1] inverted as the condition of 'end else if (enqueue1[i]) begin', in the logic of u_queue.older_next
           note: survivor 90 (control): rtl/qt_slice_record.sv:76: u_record.held[0] stuck at 0 in 'no_reply & fifo_empty & held[0]', in the logic of u_record.take_held0
           note: survivor 95 (control): rtl/qt_slice_record.sv:94: u_record.output_load stuck at 1
           note: survivor 96 (control): rtl/qt_slice_record.sv:77: u_record.held[1] stuck at 0 in 'no_reply & fifo_empty & ~held[0] & held[1]', in the logic of u_record.take_held1
           note: survivor 97 (control): rtl/qt_slice_counters.sv:38: u_counters.g_counter[2].u_gate.enable stuck at 1

The top run printed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 789 s
           note: survivor 4 (all): rtl/qt_expander.sv:208: u_expander.window[708] stuck at 0 in 'window[j].bank & window[i].bank', in the logic of u_expander.eligible
           note: survivor 18 (all): rtl/qt_slice.sv:236: '~snapshot' stuck at 1, in the logic of u_slice0.idle

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before (3727caf)
     - after
   * - ``qt_slice``
     - draw over all modules
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
   * - ``qt_slice``
     - control draw
     - 16 of 20 (80.0%)
     - 16 of 20 (80.0%)
   * - ``qt_top``
     - draw over all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - ``qt_top``
     - control draw
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - ``qt_slice``
     - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - ``qt_top``
     - line and branch coverage
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - ``qt_slice``
     - bench time, all twelve runs on RTL
     - 5.65 s
     - 7.44 s
   * - ``qt_top``
     - bench time, all twelve runs on RTL
     - 6.06 s
     - 7.22 s

No survivor was caught. Each one either changes nothing that the ports of
``qt_top`` show, or changes only what the interface leaves free, so no
self-checking test at those ports can tell it from the design. The bench has
twelve runs as before: the new replay test shares the entry
``+test=replay_load,replay_full``, and the held query is part of ``reset_q``.

Survivors that stay
-------------------

We confirmed the reasons below in scratch copies of the bench (not committed)
that printed the slice's ports and the top's ports every cycle, once with no
mutant and once with each survivor, in the runs ``order_full,bind_backlog``,
``random_ready`` and ``workload`` (slice survivors) and ``counters``,
``config_mid``, ``framing`` and ``random_ready`` (top survivors).

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why it stays
   * - slice 5
     - ``idle`` ignores lane 0
     - Masked by the top. ``idle`` stays high for one cycle after a lane-0
       operation arrives. The crossbar trusts the idle flags only after two
       cycles without any lane valid, and by then the flag is right again.
       In ``workload`` slice 0's ports differed in 82 cycles and the top's
       ports in none.
   * - slice 12
     - a lane-1 enqueue marks slot 2 as older
     - Free outcome. The age matrix ``older`` only chooses which bank's oldest
       operation goes first. Order per index comes from the ``blocker`` matrix,
       which is intact. The slice's ports did not differ in the three runs
       traced.
   * - slice 18
     - slot 1's age row is rebuilt every cycle
     - Free outcome, for the same reason. Slot 1 is seldom taken as the oldest,
       so the pick order between banks and the record timing change. Every
       record still matched its series' order.
   * - slice 90, 96
     - a held record goes through the record FIFO instead of straight out
     - Free outcome. The record leaves one cycle later, behind the same older
       records. A held record exists only when records contend for the slice's
       record port, where the interface states no latency.
   * - slice 95
     - the record data register loads every cycle
     - Free outcome. ``record_data`` changes only while ``record_valid`` is
       low, and the egress loads it only with ``record_valid``. In
       ``order_full,bind_backlog`` the slice's ports differed in 8,123 cycles
       and the top's ports in none.
   * - slice 97
     - the clock gate of the alias-drop counter is always open
     - No effect that we could find. With the gate forced open the counter
       adds zero in every cycle without an alias drop. The command's proof
       reported a difference in its first frame, which we could not
       reproduce, and no port differed in the traced runs.
   * - top 4
     - window slot 2 ignores bank 2 of slot 0 in the pair check
     - Unreachable. Slot 2 can be picked only when slot 1 is not eligible. An
       entry in slot 1 is not eligible only when it shares slot 0's bank, and
       then slot 2 shares it too and fails against slot 1. The window is packed
       and its banks are one-hot. Beside a replay, slot 0 is the first entry
       off the replay's bank, unless the replay is on bank 2, which rules out
       slot 2 as well.
   * - top 18
     - ``u_slice0.idle`` ignores the snapshot
     - Masked. ``idle`` stays high in the cycle after the snapshot, before the
       reply words make the slice busy. Only the next counter read uses the
       flag, and it waits for the top's own reply words, so it can go nine
       cycles after the first read at the earliest. The flag it sees then is
       three cycles younger than the wrong one. No top port differed in the
       four runs traced.

``doc/interface.rst`` now says that a port's data carry no meaning while its
valid is low, that the order in which a slice picks operations on different
state banks is free, and that the cycle in which contended records leave is
free. The bench checks every order that the interface defines: records of one
index in stream order, answers of one slice in order, the exact counts of a
counter read and whole state words in answers.

Replay queue full
-----------------

``replay_full`` uses up slice 1's queue credits with 24 to 27 spaced updates
while ``out_ready`` is low, so the next pair waits at the crossbar head. After
a map write has emptied the window, one quote sends that pair and then four
pairs of entries that all replay, one series on each primary map bank, each
series twice. The four pairs fill the crossbar pair queue, so the issue closes
before their replays reach the replay queue, and all eight replays wait there.
After a hold of 24 cycles ``out_ready`` rises.

We confirmed the fill with a monitor of ``u_map.replay_count`` in a scratch
copy of the bench. In the trials with 25 and 26 spaced updates the count stood
at eight for 30 and 31 cycles. With 24 the slice did not run out of credits,
and with 27 more pairs waited in the crossbar and fewer replays were issued.
The count reached eight in both simulators and from three Verilator seeds.

The run checks two things there:

* Order. Each series has two replayed entries, one of them in the eighth slot,
  and the model holds their records to stream order.
* Latency. The last replayed record must leave within 32 cycles of
  ``out_ready`` rising: about ten for the credit loop from the egress back to
  the crossbar head, seven more until the eighth replay issues and ten from
  issue to ``out_``. The runs measured 28 and 29 cycles.

Query held across two pulses
----------------------------

``reset_q`` now ends with 24 trials in which updates that change nothing keep
state banks 0 and 1 of slice 0 busy and four queries alternate between those
banks. Each query waits for the write-backs already picked on its bank, while
the next query's bank is still picked, so the waits add up. The first
``qrst_n`` pulse falls 0 to 7 ``qclk`` cycles after the last query is taken,
and the second falls one ``qclk`` edge after the first ends. Both have the
minimum length of four ``qclk`` cycles. A fresh query to slice 0 follows,
where a held answer let out after the release would show up.

A monitor in a scratch copy counted the ``qrst_n`` falls between a slice's
``query_valid`` and its ``answer_valid``. The longest stay seen was 9 ``clk``
cycles. In four of the 24 trials in Verilator (five in the team's simulator) a
query was in slice 0 through both falls. Before this change no run held a
query through more than one fall.

One result does not match the review's old note. A scratch copy of the design
whose ``clk`` side released without waiting for its outstanding count passed
both the old and the new ``reset_q``. In every case the bench reaches, the
handshake after a pulse outlasts a query's stay, so the answer comes back while
the side is still stopped and is dropped there. The count can matter only for
longer stays, such as four queries that reach a slice one cycle apart and each
wait two cycles for write-backs (up to 12 cycles). No run reaches such a stay,
so the count condition is still untested.

Checks seen to fail
-------------------

Each new check was tried once against a wrong expectation in a scratch copy
of the bench, not committed:

* With the release bound set to 20 cycles, ``replay_full`` failed:
  ``25 spaced updates: last replayed record out 28 cycles after out_ready rose, over 20``.
* With the model taking the newest owed record of an index as the expected
  one, ``replay_full`` failed on the replayed series, for example
  ``record a003011800000000000000005abf2197 for index 2560 ... (2 owed for that index)``.
* With the bench still expecting the held query's answer after the pulses,
  ``reset_q`` failed: ``answer for index 18, expected the answer for index 25``.

Netlists and what was not run
-----------------------------

The bench was also run on the synthesized and final netlists of the build
folder, with ``--only gatesim`` at each level:

.. code-block:: text

   qt_slice  PASS  gatesim      24 of 24 items passed, 292 s
   qt_top    PASS  gatesim      24 of 24 items passed, 408 s

The monitors that showed the eighth replay slot filled and the query held
through two pulses ran on RTL only. No whole sign-off run was made, so the
other groups were not rerun. The workload run, which gives the activity for
power, is unchanged.

Slice bench
-----------

The slice survivors above change the slice's own ports, and the top hides
them. We wrote a bench with ``qt_slice`` alone as the device
(``tests/slice/qt_slice_tb.sv``, top ``qt_slice_tb``) and listed it in
``signoff/qt_slice.toml`` as an extra bench. It drives every input at the
falling edge, as the top's registers would, sends operations only against
queue credit, keeps at most four queries open and returns record credits
through a model of the egress buffer. A reference state of every index gives
each record when its operation is sent, so no model of the slice's timing is
needed outside the directed record trials.

The interface (Dordogne-QT interface) now states the rules that the RTL keeps
and the bench checks: the exact ``idle`` condition and the record port timing
(section Idle and record timing), and what each data output does while its
valid is low (section Outputs while not valid). The RTL does not hold
``record_data`` in every cycle without ``record_valid``, because it can load
the fields of an update that sends no record, so its rule names the cycles in
which it must hold.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - six phases of 350 cycles on 32 bound indexes (8 in the last three
       phases), with binds, alias drops, updates that change nothing, record
       credits freed at 100% down to 3% a cycle, snapshots and queries. A
       counter read with exact counts follows each phase.
   * - ``test=record_timing``
     - 196 trials of one or two operations on a quiet slice, on either lane:
       a record, no change, an alias drop or a bind on the lower state bank,
       with a record or no change on a higher bank, and each kind alone. In 126 trials the slice starts without a record
       credit and gets them back from 1 to 7 cycles after the operations
       arrive, and in 70 it has every credit. Snapshots fall around the merge.
       Every word on the record port is compared with the rule cycle by cycle.

.. list-table::
   :header-rows: 1

   * - check, every cycle
     - seen to fail on
   * - ``idle`` equals the exact condition
     - mutant 5 (``idle`` high a cycle after a lane-0 operation), mutants 93
       and 102, and a scratch copy of the RTL whose ``idle`` ignored
       ``snapshot``
   * - record port timing in the trials
     - mutants 90 and 96 (the held record left a cycle late)
   * - ``record_data`` holds with no credit or while ``idle``
     - mutant 95
   * - a pending reply word goes with the first credit, reply contents and
       counts
     - mutants 2 and 28, and scratch expectations (reply count, word number,
       unused counters, query count)
   * - records match the reference, per index in stream order
     - mutants 0, 1, 4, 9, 13, 19 and others
   * - answers in order, a whole state word, held between answers
     - mutants 3, 26 and 30, and scratch expectations (answer hold, answer
       with no query open)
   * - words only against record credit, ``lane_credit`` never over
     - a scratch copy expecting 5 record slots, and mutant 20
   * - nothing owed at the end, watchdog
     - scratch expectations

We ran the three runs against the command's mutated netlist of the draw
(``+signoff_mutant=N``) before each sign-off run, and tried each scratch copy
once against the RTL. None of them was committed.

The top's bench now also checks that ``out_data``, ``out_word_valid`` and
``out_word_reply`` keep their value while ``out_valid`` stays low, and that
``q_resp_index`` and ``q_resp_data`` change only with a new answer. Both skip
16 cycles after a reset. A scratch copy of the RTL whose answer and output
registers loaded in every cycle failed ``queries`` and ``random_ready`` on the
answer check. On that copy the older check of a beat that changes before it
is taken fired first, so for the ``out_`` check we used a scratch bench that
also expected the data to hold in the cycle in which ``out_valid`` rises. It
failed ``workload`` and ``random_ready`` at once.

Results
~~~~~~~

.. code-block:: text

   signoff run signoff/qt_slice.toml --only bench,coverage,mutants,gatesim -j 4 --out DIR

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 305 s
   PASS  bench        15 of 15 items passed, 308 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 547 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/qt_slice_queue.sv:188: u_queue.enqueue0[2] stuck at 1 in 'valid[j] | enqueue0[j]', in the logic of u_queue.older_next
           note: survivor 18 (all): rtl/qt_slice_queue.sv:187: u_queue.enqueue1[1] inverted as the condition of 'end else if (enqueue1[i]) begin', in the logic of u_queue.older_next
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/qt_slice_counters.sv:38: u_counters.g_counter[2].u_gate.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - ``qt_slice`` figure
     - before (bench of 4e2c7b6)
     - after, top's bench alone
     - after, with the slice bench
   * - draw over all modules
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - control draw
     - 16 of 20 (80.0%)
     - 16 of 20 (80.0%)
     - 19 of 20 (95.0%)
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - RTL time of the top's twelve runs
     - 7.44 s
     - 6.20 s
     - 6.20 s
   * - RTL time of the slice bench's three runs
     -
     -
     - 0.16 s

The figures after are those of the third run of this change. The first was
stopped because the bench was edited while it ran. The second, on an earlier
form of the slice bench with one-sided ``idle`` checks and without the top's
hold checks, gave the same mutant figures. The top's bench with its new checks
passed ``signoff run signoff/qt_top.toml --only bench`` (16 of 16 items). The
slice bench's time was measured on the command's build of it, as the command
reports only the top's.

The command's bench and gatesim checks run the design's own bench only, so the
slice bench ran on RTL, in coverage and mutants. It counts for those two
checks but not at a release, where the draws stand at 27 of 30 and 16 of 20 by
the top's bench alone. Both still meet the bars.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - why it stays
   * - slice 12, 18
     - Free outcome. Both change only which state bank's oldest operation is
       picked first. The interface leaves that order free, so the cycle in
       which a contended record is merged is not fixed either. The slice bench
       checks the orders that are defined (records and state of one index in
       stream order, answers in order) and the timing where the pick is
       fixed, which is a quiet slice. Neither mutant changes those.
   * - slice 97
     - No effect from reset on. With the gate forced open the alias counter
       adds zero in every cycle in which the gate would be closed, and a reset
       clears it either way. The command's proof found a difference in its
       first frame, before any reset, which no bench can judge. The exact
       alias counts of the counter reads did not differ.
   * - top 4, 18
     - Unchanged, for the reasons above. The top's draw does not use the
       slice bench. The same change as top 18 in a scratch copy of the slice
       RTL fails the slice bench's ``idle`` check.

We also tried a slice version of ``peak_banks``: two operations a cycle in
each of the 24 orders of the four banks, one of each pair making a record,
with every record credit returned at once. The slice alone ran out of queue
credit for 2 or 3 cycles in 12 of the orders. The interface states the peak
rate only at the top's ports, where the crossbar and the ingress absorb this,
so it is no slice rule and the trial is not part of the bench.

Release 1.1
-----------

The RTL of release 1.1 moved the draw. In the record run of release 1.1
(``make signoff`` at commit e8f8d7b) the top caught 28 of 30 and 19 of 20,
with top 4 and 18 as before and a new control survivor:

.. code-block:: text

   survivor 108 (control): rtl/qt_counters.sv:160: u_counters.capture stuck
   at 1 in 'word_chunk[k] <= fold_sum[k][7:0]', in the logic of
   u_counters.gen_held[3].word_chunk

Counter 3 is ``replays``. Its held copy is clocked once at the snapshot and
three more times while the carries fold, and the mutant makes the last of
these loads take the live count instead of the folded one. The live count
then holds the replays counted up to three cycles after the snapshot, so the
mutant shows only if a replay reaches the counters in those three cycles. None
can:

* The ingress holds every word behind a counter read until the cycle after
  the read goes, so the first entry behind it is picked two cycles later, and
  its replay reaches the counters four cycles after the snapshot, one cycle
  after the last load.
* The read waits for the lookups to settle, four cycles without issue and a
  drained crossbar, so the last replay ahead of it lands nine or more cycles
  before the snapshot.
* A reset during the fold clears the pending reply, so no reply carries the
  loaded value.

We checked this with a directed trial bench (every entry made to replay by
map writes, 12 counter reads each followed at once by a quote of 28 to 32
entries, in both words of a beat, 13 reads and 130 reply words checked
exactly): it printed the same ``BENCH PASS`` on the design and on a scratch
copy with the mutant applied by hand, and a trace of that copy showed the
first replay after each read four or five cycles after it. The mutant is
therefore held equivalent at the ports by reasoning and by that trial, not by
a proof; the trial bench is not part of the project, since it catches nothing
that the bench does not.

Third freeze
------------

The draw of the RTL frozen at commit 9a5ec8b (``signoff run --only mutants``
in CI at commit 7242594) caught 28 of 30 mutants over all and 20 of 20 in
control. The survivors are the two of the top above, the expander's pair
eligibility (mutant 4) and a slice's idle during a counter snapshot
(mutant 19), with the reasons given there. The held copy of the ``replays``
counter (mutant 108) was set aside by the command in this draw, and the
crossbar's lane registers and the parked store left no survivor.
