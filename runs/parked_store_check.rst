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
