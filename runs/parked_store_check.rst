Top: occupancy check of the parked store
========================================

The figures of the parked store in the specification (most entries busy and
cycles with the intake held, for each bench run) came from a monitor that was
never committed, and the store's assertion ``parked_entry_free`` held only in
those runs, because the sign-off bench runs without assertions. We made the
check part of the project as ``make parked-store``, so that the figures
rebuild from the checkout.

The check
---------

``tests/parked/qt_parked_monitor.sv`` is bound into ``qt_expander`` and
watches the busy flags, the arriving items and the registered room flag.
From the first reset on, and outside the expander's reset, it checks every
``clk`` cycle:

* no more items arrive than there are free entries (an overflow),
* the room flag is high exactly when two or more entries are free,
* none of these signals is unknown.

Each failure prints an ERROR line (the first three of each kind). At the end
of a run it prints one summary line with the most entries busy, the mean,
the cycles counted, the cycles with the intake held by the store and the
count of overflows and errors.

The target runs the locked bench ``tb/qt_tb.sv`` with the monitor, in the
simulator of the project's own targets, over the five runs that the
specification's table names (``+test=workload``, ``latency,peak_banks``,
``order_full,bind_backlog``, ``counters`` and ``replay_load,replay_full``, at
the bench's default seed). The simulator evaluates the RTL's concurrent
assertions, so ``parked_entry_free``, ``skid_overflow`` and ``replay_room``
are checked in every run. A run passes on exit 0, BENCH PASS as its last
verdict, no ERROR line in its log, and a summary with no overflow or error.
Logs go to ``build/parked_store``. The whole target took 8 to 9 s of wall time
on two cores, so it is a step of ``scripts/ci.sh``.

Figures
-------

.. code-block:: text

   parked store, run workload: most busy 12 of 16, mean 5.76, 13045 cycles, intake held by the store 0 cycles, overflows 0, errors 0; BENCH PASS, exit 0
   parked store, run latency,peak_banks: most busy 14 of 16, mean 6.09, 21181 cycles, intake held by the store 0 cycles, overflows 0, errors 0; BENCH PASS, exit 0
   parked store, run order_full,bind_backlog: most busy 14 of 16, mean 4.75, 10916 cycles, intake held by the store 0 cycles, overflows 0, errors 0; BENCH PASS, exit 0
   parked store, run counters: most busy 13 of 16, mean 6.68, 141605 cycles, intake held by the store 0 cycles, overflows 0, errors 0; BENCH PASS, exit 0
   parked store, run replay_load,replay_full: most busy 16 of 16, mean 5.77, 21362 cycles, intake held by the store 1157 cycles, overflows 0, errors 0; BENCH PASS, exit 0
   parked store: PASS

Against the figures that the specification gave before, from the earlier
monitor in the sign-off simulator:

=========================== ============= ============= ================ ================
run                         most busy,    most busy,    intake held,     intake held,
                            before        now           before           now
=========================== ============= ============= ================ ================
sustained workload          12            12            0                0
latency and peak banks      14            14            0                0
order and bind backlog      14            14            0                0
counters                    15            13            2                0
replay load and full replay 16            16            1,910            1,157
=========================== ============= ============= ================ ================

The first three runs agree. The other two differ because the stimulus
differs, not the design. The bench's stream driver and its egress monitor
both draw from one random state at every rising ``clk`` edge, and the order
of two ``always`` blocks at one edge is left to the simulator. The counters
run took 135,604 beats here against 135,887 in the earlier run, and the
workload 6,940 against 6,925 (its rate is 1.733 here and 1.731 in sign-off).
We replaced the specification's table with the figures of this target and
added the mean.

The other seven runs of the bench pass the check too, run once with
``make parked-store PARKED_RUNS="random_ready config_mid queries reset_clk
reset_q reset_both framing"``. None holds the intake:

============== ========= =========
run            most busy mean busy
============== ========= =========
random_ready   14        5.52
config_mid     10        2.16
queries        14        5.41
reset_clk      14        1.63
reset_q        14        7.56
reset_both     14        0.64
framing        12        3.45
============== ========= =========

The check on a faulty store
---------------------------

``tests/faults/parked_room_one_entry.patch`` is a deliberate test bug. It
raises the room flag while one entry is free, in place of two. We applied it
to a copy of the checkout outside the committed RTL and ran the target there.
The first four runs never leave fewer than two entries free and pass. The
full replay run fails:

.. code-block:: text

   ERROR at 3405.036 ns: parked store room flag 1 with 1 entry free
   ERROR at 3406.812 ns: parked store room flag 1 with 1 entry free
   ERROR at 3408.588 ns: parked store room flag 1 with 1 entry free
   ERROR at 7877.004 ns: parked store overflow, 2 items arrive with 1 entry free
   ERROR at 7949.820 ns: record cd3b01cf2724dcc62eb1f5b505980036 for index 3283, expected cd3b01cf2724dcc62eb1f5b5071c0036 (2 owed for that index)
   ERROR at 25734.684 ns: not drained after 20000 cycles: 11 records, 0 reply words and 0 answers owed; ...
   parked store, run replay_load,replay_full: most busy 16 of 16, mean 2.64, 28948 cycles, intake held by the store 29 cycles, overflows 1, errors 549; BENCH FAIL, exit 1
   parked store: FAIL

Between the overflow and the first record error the simulator reports the
failed assertion ``parked_entry_free`` at 7877.004 ns, and exits with 1. The
monitor's room check fires 4.5 us before the first overflow, and the
overflow, the store's assertion and the bench's own record check fire within
a few cycles of each other. The patch is also a fault of the top's sign-off
configuration (``parked_room_one_entry``, which must print ``parked store
overflow``). ``signoff run signoff/qt_top.toml --only faults`` passed both of
its faults in 21 s.

Not checked
-----------

* Only the bench's default seed was run.
* The monitor does not follow each entry from write to release, so a release
  of an idle entry or a second release goes unseen. A release that is lost
  leaves its entry busy for good, and shows only as a held intake and a
  bench that does not drain.
* No run holds the store full while a command or a reset arrives.
* The sign-off bench still runs without assertions, so ``parked_entry_free``
  is checked only by this target.

Full store: commands and resets
-------------------------------

The occupancy check never held the store full while a command or a reset
arrived. ``tests/parked/qt_parked_full_tb.sv`` is a directed bench that does.
It drives ``qt_top`` with the memory models, follows every accepted word
with the reference model, checks every record, reply word and query answer
against it, and reads the store's busy, release and room flags through the
hierarchy. ``make parked-full`` runs its four cases at seeds 1 and 2, each
seed with its own ``qclk`` phase, with the RTL's assertions on. A run
passes on exit 0, BENCH PASS as its last verdict, no ERROR line and a
summary that ends in no error. Logs go to ``build/parked_full``.

Filling the store
~~~~~~~~~~~~~~~~~

Back-pressure alone does not fill the store. The crossbar head frees the
entries of a pair as soon as it takes the pair, even while the pair then
waits there for slice credits, so with the head stalled the four queue
slots hold eight entries and the window six, which makes 14. The other two
are held by replays whose pairs have already passed the head. Each fill
therefore runs in three steps, with ``out_ready`` low:

* Spaced pairs of one slice use up its credits. The number of pairs that
  the slice takes before the head stalls is measured once from an idle
  block (13 for every slice here), and each fill sends that many, so the
  head is empty with no credit left.
* One quote then brings four pairs of entries that all replay. The pairs
  carry no lane to a slice, so the head drops them, and their replays issue
  one a cycle.
* The entries behind them stall at the head, fill the queue and the window,
  and leave some replays waiting, which the closed issue holds. The store
  then holds 15 or 16 entries and the room flag keeps the intake held.

The bench fails when the store has not reached 15 entries with the room flag
low and a beat waiting on ``in_`` within 400 cycles of the last quote.

Cases
~~~~~

Every trial of every case fills the store in another slice, with a map
write that moves one series of the fill to a spare index, a bind that clears
another, a counter read, and entries of both series just before and after
each command, together with series that miss in the map (in the primary
bucket and after a replay). In every second trial the first command is in
the window while the store is full: a map write or a bind at its head, a
counter read behind four entries, because the ingress holds everything
after a counter read until its snapshot. Otherwise all three wait on
``in_``.

================ ============================================================
case             event, eight trials each
================ ============================================================
commands         none; ``out_ready`` opens after 20 to 60 cycles, at full
                 rate or at 30%
reset_full       ``rst_n`` low for the minimum of four ``clk`` cycles while
                 the store is full, with ``out_ready`` opening 1, 12 or 24
                 cycles after it falls
reset_draining   the same pulse 1 to 40 cycles after ``out_ready`` opens on
                 a full store
qrst_full        ``qrst_n`` low for the minimum of four ``qclk`` cycles while
                 the store is full, with queries before and after it
================ ============================================================

After each trial the bench waits until nothing is owed and checks that
every entry is free. Throughout it checks that no release names a free
entry. After a reset it checks that the store is empty when the expander
leaves reset, that nothing leaves on ``out_`` from 16 cycles after
``rst_n`` falls until the map and the states are loaded again, and that the
traffic after the reset, with its own fill and commands, and the counters,
counted from zero, agree with the model. Records that leave in the first 16
cycles are checked against the state before the reset. Across ``qrst_n`` the
busy flags must not change, and the records, counters and later answers
must agree with the model.

Results
~~~~~~~

``make parked-full`` at f8eda2b passed in 7.6 s of wall time on two cores
(11.2 s on one):

.. code-block:: text

   parked full, case commands, seed 1: 8 of 8 trials full, most busy 16 of 16, full 456 cycles, 137 of them with a command at the window head, intake held by the store 456 cycles, no rst_n pulse, 544 records 90 reply words 0 answers checked, double releases 0, errors 0; BENCH PASS, exit 0
   parked full, case reset_full, seed 1: 8 of 8 trials full, most busy 16 of 16, full 395 cycles, 144 of them with a command at the window head, intake held by the store 395 cycles, 8 rst_n pulses at 15 to 16 entries busy with 45 records out before the reset, 589 records 170 reply words 0 answers checked, double releases 0, errors 0; BENCH PASS, exit 0
   parked full, case reset_draining, seed 1: 8 of 8 trials full, most busy 16 of 16, full 371 cycles, 137 of them with a command at the window head, intake held by the store 371 cycles, 8 rst_n pulses at 1 to 16 entries busy with 102 records out before the reset, 759 records 170 reply words 0 answers checked, double releases 0, errors 0; BENCH PASS, exit 0
   parked full, case qrst_full, seed 1: 8 of 8 trials full, most busy 16 of 16, full 414 cycles, 156 of them with a command at the window head, intake held by the store 414 cycles, no rst_n pulse, 544 records 90 reply words 32 answers checked, double releases 0, errors 0; BENCH PASS, exit 0
   parked store full: PASS

Seed 2 gives the same trial counts, 488, 399, 371 and 414 full cycles and
no error. No command went while 15 or more entries were busy, in any run.
The barrier lets a map write or a bind go only once no replay is pending,
and a counter read only once the crossbar has drained, while a full store
needs waiting replays. A command therefore stays at the window head with
its entry busy until the replays have issued, and is freed later. The
locked bench, ``make parked-store``, ``make query-reset`` and ``make
xcheck`` passed on the same checkout.

The test on a faulty store
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/faults/parked_reset_keeps_entry.patch`` is a deliberate test bug.
The store clears its last entry only under a reset of five cycles or more,
so a minimum-length ``rst_n`` leaves that entry busy for good when it was
busy. The power-up reset lasts 20 cycles in the expander, so the block
starts clean. We applied it to a second clone and ran there:

============================================== ============================
check                                          with the fault
============================================== ============================
``signoff run ... --only lock,design,bench``   PASS, bench 16 of 16 items
``make parked-store``                          PASS, same five summaries
``make xcheck``, ``make query-reset``          PASS
``make parked-full``                           FAIL, both reset cases
============================================== ============================

The bench's own reset runs never hold 16 entries, so entry 15 is free at
each of their pulses. The new bench reports the kept entry as the expander
leaves reset, then as a leak after the next drain:

.. code-block:: text

   ERROR at 2528.580 ns: parked store not empty after reset, busy flags 8000
   ERROR at 4809.852 ns: parked store entries still busy with traffic idle, busy flags 8000
   parked full, case reset_full, seed 1: 3 of 8 trials full, most busy 16 of 16, ...
   parked store full: FAIL

Both tops' sign-off configurations plant the patch as the fault
``parked_reset_keeps_entry``, which runs ``make parked-full`` and looks for
``parked store not empty after reset``. ``signoff run --only faults`` passed
all three faults of ``qt_top`` in 19 s and of ``qt_top_eco`` in 22 s at
629a487. We also ran the bench on three scratch faults that
were not kept: an egress whose valid flag survives a short reset (``out_valid
high after rst_n with nothing owed``), a lost release of a lane 1 miss
(``parked store entries still busy with traffic idle``), and a map write
release lost while the window is full, which already stalls the loading of
the map and so says nothing about the full store.

Not checked
~~~~~~~~~~~

* No command goes while the store holds 15 or more entries, so the release
  by a command on a full store is never exercised. The design cannot reach
  that state.
* The fill depends on the crossbar's queue depth, the head's early release
  and the credit count measured at run time. A design change that moves
  them can leave the store short of 15, and the bench then fails with
  ``parked store never filled`` rather than passing without a full store.
* The bench names ``parked_busy``, ``parked_release``, ``parked_room``,
  ``reset`` and ``head_command`` inside ``u_expander``, so a rename stops it
  at compile time.
* Both resets are pulsed at their minimum lengths only, ``rst_n`` and
  ``qrst_n`` never together, and only at two ``qclk`` phases (397 ps and 794
  ps). No run starts from a random state, and no netlist was simulated.
* The release check sees a release of a free entry. An entry freed early
  while its holder still needs it shows only as a wrong record, and only if
  the entry is written again before the head reads it.
* The sign-off bench still runs without assertions, and this bench is not
  part of it.
