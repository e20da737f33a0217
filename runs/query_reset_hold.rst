Query reset: answers held over the handshake
============================================

The ``clk`` side of the query reset handshake releases only when no query is
left in a slice (``slices_idle`` in ``release_ready``). Until now no run kept a
query in a slice long enough for that condition to matter. A copy of the
design without it passed the whole bench, because every query that the bench
sent before a ``qrst_n`` pulse was answered while the ``clk`` side was still
stopped, and the answer was dropped there. We added a directed bench that
reaches a longer stay, and a fault entry that plants the copy.

What can hold a query in a slice
--------------------------------

We went through the query path of the specification and the slice's pick
for everything that delays an answer:

* Write-backs. A query read ranks below a write-back and above a new pick,
  and the pick leaves the bank of a waiting query alone. A merge holds its
  bank in the next cycle whether or not it writes, so one query waits at most
  two cycles for the write-backs already picked on its bank.
* Order. A slice answers its queries in the order received, and the top sends
  it at most four. The fourth of four queries waits behind the other three.
  When the queries alternate between two busy banks, the bank of the next
  query is still picked while the head waits, so the waits add up.
* The answer path. ``out_ready`` low, missing record or crossbar credits and a
  full response FIFO (``q_resp_ready`` held low) do not hold a query in the
  slice. A slice answer has no ready. A stalled answer waits in the top's
  answer buffer, and the stopped ``clk`` side empties those buffers at one
  answer a cycle for each slice. Missing record room stops new picks, which
  frees the banks for queries.
* The slice's sweep after reset holds queries, but the ``clk`` side sends
  none until the top's longer sweep has ended.

The longest stay therefore comes from four queries that alternate between two
state banks kept busy by updates. Measured from the slice's ``query_valid`` to
its ``answer_valid``, the queries of the new bench stayed 4 to 10 ``clk``
cycles, against 9 at most in the earlier ``reset_q`` trials. The stay alone
is not what the earlier trials missed. What decides is when the ``clk`` side
stops: a query sent just before it stops is the one whose answer comes
latest after it.

With the outstanding count ignored, the ``clk`` side opened again 8 to 10
``clk`` cycles after it stopped. An answer that reaches the crossing from then
on is written to the response FIFO and shows on ``q_resp_``. In the new bench
the last answer reached the crossing 4 to 11 cycles after the stop, so the
copy lets it out in about half the trials.

The bench
---------

``tests/query/qt_query_reset_tb.sv`` (top ``qt_query_reset_tb``) has
``qt_top`` as ``dut`` and checks the ports only. It runs the clocks at their
periods with the ``qclk`` phase given by ``+qclk_phase_ps``, and powers up
with both resets low for 24 cycles. It binds 32 series in slice 0 (eight on
each state bank) and writes their map buckets, and then runs 48 trials:

#. Six quotes of 32 updates that change nothing alternate between two state
   banks of slice 0 and spread over the four map banks. No record is sent,
   but every merge holds its bank.
#. Four queries alternate between the same two banks (rows 0 to 3 of each
   bank's series).
#. ``qrst_n`` falls 1.25 to 3.5 ns after the first query is taken, in steps of
   0.15 ns over the trials, and stays low for exactly four ``qclk`` periods.
   The fourth query is then still taken, in most trials, and the ``clk`` side
   stops two or three cycles after sending it to the slice.
#. Four ``qclk`` edges after the fall, ``q_req_ready`` and ``q_resp_valid``
   must be low, and every query taken before is owed nothing.
#. ``q_req_ready`` must rise within 200 ``qclk`` cycles. Four new queries to
   the same banks (rows 4 to 7) must each be answered in order with the
   bound state word.

An answer to any query from before a pulse fails the run with ``answer for
index N, a query accepted before the last qrst_n pulse, on q_resp_ after
it``. At the end a counter read must show every entry as an update of slice 0,
no record, no alias drop and every configuration message, so the ``clk``
domain ran on through all the pulses.

The bench has three runs, at ``qclk`` phases of 0, 400 and 800 ps. Each takes
about 0.2 s in Verilator. The other checks were each seen to fail once in a
scratch copy of the bench with a wrong expectation: a counter expected one
entry too many, the close checked at the first ``qclk`` edge, a state word
with a wrong low bit, and ``q_req_ready`` expected within five cycles.

The failing copy
----------------

``tests/faults/query_release_early.patch`` removes ``slices_idle`` from
``release_ready``. In a scratch copy of the tree with the patch applied, each
run of the bench failed in about half its trials. The first lines of the run
at phase 0 were:

.. code-block:: text

   ERROR at 2526.250 ns: answer for index 175, a query accepted before the last qrst_n pulse, on q_resp_ after it
   ERROR at 3372.500 ns: answer for index 76, a query accepted before the last qrst_n pulse, on q_resp_ after it
   ERROR at 3545.000 ns: answer for index 64, a query accepted before the last qrst_n pulse, on q_resp_ after it
   ...
   BENCH FAIL

The runs at 400 and 800 ps failed first at 2527.900 ns and 2528.300 ns on the
same index. Without the patch every run printed:

.. code-block:: text

   48 trials: 354 queries taken, 192 answers, 0 of them to a query from before a pulse, 9216 entries
   BENCH PASS

With no limit on the error count, the team's simulator gave these counts of
answers to queries from before a pulse, in the 48 trials of each run:

.. list-table::
   :header-rows: 1

   * - ``qclk`` phase
     - design
     - copy without the outstanding count
   * - 0 ps
     - 0
     - 24
   * - 400 ps
     - 0
     - 24
   * - 800 ps
     - 0
     - 27

Sign-off
--------

The bench is an extra bench of ``qt_top`` and ``qt_top_eco``, so it counts in
the coverage and mutants checks. The bench check runs only the design's own
bench, so a fault entry with ``fails = "bench"`` was not caught (``no item of
bench went from pass to fail``). With ``fails = "coverage"`` the copy's
failing run was taken as an error and not as a failed item. The fault entry
therefore runs ``make query-reset``, which runs the bench at the three phases
in the team's simulator and fails on any run whose last verdict is not BENCH
PASS, and it names the message of the check. The simulator exits with 0 after
a failing bench, so the target reads the verdict from the log.

``signoff run signoff/qt_top.toml --only lock,design,bench,faults -j 4``, in a
scratch tree where the lock check had nothing to compare, gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  faults       1 of 1 items passed, 4 s

The fault item reads ``the command exited with 2 and printed 'a query
accepted before the last qrst_n pulse'``. Coverage with the new bench
(``--only coverage``) is unchanged, because the design's own bench already
reaches every line and branch that the new one does:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 82 s
   lines     99.824 %, 1136 of 1138
   branches  99.51 %, 406 of 408

The mutants check (``--only mutants``) caught the same mutants as before.
The two survivors of the draw over all modules are those of the earlier
record (the expander's pair check and ``u_slice0.idle`` during a snapshot),
and no control mutant survives:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 669 s
   all      93.333 % (at least 85), 28 of 30 caught
   control  100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - copy without the outstanding count
     - passes every run
     - fails every run of the new bench
   * - faults check
     - no entry
     - 1 of 1
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%

What this does not cover
------------------------

* The stays come from one way of holding queries, write-backs on two banks of
  one slice. The bench does not hold queries in several slices at once.
* The margin is small. The last answer reaches the crossing at most 11
  cycles after the stop, and the copy reopens after 8 to 10. A change that
  lengthens the handshake by a few cycles, or shortens the slice's wait,
  would hide the copy again, and the fault entry would then fail.
* The handshake is still not proved. Two pulses close together, ``rst_n``
  during a ``qrst_n`` handshake and pulses longer than the minimum are left to
  the random runs of the main bench.
* The bench ran on RTL only. It was not run on the netlists, and the
  ``qt_top_eco`` configuration, which lists the same entries, was not run.
