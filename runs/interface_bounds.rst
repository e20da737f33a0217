Interface: one-slice rate, query answers and reset bounds
=========================================================

The interface specification, the specification, the integration notes and
the README were corrected where they stated something that the design does
not do, and completed where they left a port behaviour open, with no RTL
change. This record gives the runs and the reasoning behind the figures and
bounds that they now state, and what was not run.

Runs
----

All on the RTL of the third freeze (9a5ec8b, unchanged since), in the
simulator, with the bench's own command line (``--top qt_tb``, the RTL, the
SRAM models, the reference model and ``tb/qt_tb.sv``).

One slice alone, ``+test=latency +seed=N`` for N = 1 to 6. The run's last
part binds 96 series to consecutive indexes of one slice and sends 36 quotes
of 32 entries, each for one of those series drawn at random, once with no
entry changing a field and once with 60% changing, and prints the cycles that each slice takes for the 1,152 updates:

==== ===================== ===================== ==========================
seed no change record       60% send a record     entry to record (primary,
                                                  replayed)
==== ===================== ===================== ==========================
1    743 cycles, 1.550      812 cycles, 1.419     12, 16
2    739 cycles, 1.559      784 cycles, 1.469     12, 16
3    774 cycles, 1.488      778 cycles, 1.481     12, 16
4    749 cycles, 1.538      796 cycles, 1.447     12, 16
5    736 cycles, 1.565      796 cycles, 1.447     12, 16
6    734 cycles, 1.569      791 cycles, 1.456     12, 16
==== ===================== ===================== ==========================

Every run ended with BENCH PASS, and the four slices took the same number of
cycles in each. Sign-off's figure ``slice_updates_per_cycle`` (1.532 in the
record run at f6a5e72) is the first column at the command's own seed. The
interface now gives 1.49 to 1.57 and 1.42 to 1.48 updates a cycle and
promises no rate for one slice.

Resets, ``+test=reset_clk``, ``reset_q`` and ``reset_both`` at seed 1: all
passed, with ``rst_n`` falling to ``in_ready`` low in at most 13 and 12
``clk`` cycles, ``rst_n`` rising to ``in_ready`` high in at least 2,060 cycles
as the bench counts them, and ``qrst_n`` falling to ``q_req_ready`` low in at
most 3 ``qclk`` cycles. The simulator resolves every synchronizer at the first
edge.

Other clock ratios: ``+test=reset_both`` and ``+test=queries`` at seed 1 with
``+period_ns=2.0`` and ``5.0``, so that ``qclk`` (1.25 ns) runs faster than
``clk``, all passed. ``rst_n`` falling to ``in_ready`` low took at most 10 and
6 ``clk`` cycles, ``rst_n`` rising to ``in_ready`` high at least 2,060, and
answers came 21 to 57 and 45 to 137 ``qclk`` cycles after their queries. The
bench's own checks are written for the rated clocks, and no run had ``qclk``
slower than rated.

Power-up with ``rst_n`` alone: a copy of the four-state check
(``tb/qt_xcheck_tb.sv``) with ``qrst_n`` held high from time 0, made by
``sed -e "s/^        qrst_n = 1'b0;/        qrst_n = 1'b1;/"``, ran on the RTL
and printed ``xcheck: PASS``: no control output stays unknown, and both ready
outputs are high once the sweep has ended. The copy is not kept in the tree.

Bounds from the RTL
-------------------

Query answer in a slice (``qt_slice_query``, ``qt_slice_pick``,
``qt_slice_rmw``). Only entry 0 of the query queue drives ``pending`` and
``bank``, so only the oldest query masks its bank from the pick. A pick in
cycle t reads in t+1 and holds ``write_next`` in t+2, so a query that becomes
the oldest in cycle h finds its bank free of scheduled write-backs by h+2 and
goes by then: at most three cycles at the head. After ``go`` in cycle g the
answer shows in g+3. A query whose ``query_valid`` is in cycle c, with at most
three queries ahead of it (the top keeps four a slice), goes by c+12 and is
answered by c+15; with none ahead, by c+6.

Reset handshake (``qt_query_clk_control``, ``qt_query_qclk_control``,
``qt_reset_sync``, ``qt_sync``). Each level crosses through two registers, so
it is seen at the second edge of the receiving clock, or the third when the
first register does not resolve, and the receiving side acts on the next
edge. Counting edges that way:

* ``rst_n`` falling: the request at the 2nd or 3rd ``clk`` edge, the ``clk``
  side's stop one edge later (at most 4 ``clk`` edges); the ``qclk`` side
  closes its ports at most 4 ``qclk`` edges later. Its stop is seen on the
  ``clk`` side and the ``clk`` reset is applied at most 4 ``clk`` edges after
  that, and ``in_ready`` falls three edges later through the reset's root and
  transit registers: at most 11 ``clk`` plus 4 ``qclk`` edges.
* ``rst_n`` rising: the request falls at the 2nd or 3rd edge, and the ``clk``
  reset falls four edges after the later of that edge and the edge that
  applied it. The local resets fall three edges later, the 2,048-row sweep and
  its flag take 2,050 more, and ``in_ready`` rises one edge after the flag:
  2,057 edges after the later of the two. After a pulse of at least 8 ``clk``
  plus 4 ``qclk`` cycles that is at most 2,060 ``clk`` cycles after ``rst_n``
  rises (the bench's runs give 2,060 as it counts, with the synchronizer
  resolving at once); after a shorter one, at most 2,068 ``clk`` plus 4
  ``qclk`` cycles after it fell. The interface states 2,060 and 2,070.
* ``q_req_ready`` after ``rst_n``: the ``qclk`` side is held stopped while the
  ``clk`` side resets, then clears and releases within 6 ``qclk`` edges. The
  ``clk`` side releases 2 edges after ``in_ready`` rises (its sweep flag comes
  through one more register) and lowers its cleared level one edge later; the
  ``qclk`` side sees that and opens within 4 ``qclk`` edges. That is at most
  3 ``clk`` plus 4 ``qclk`` cycles after ``in_ready`` rises whenever the
  ``qclk`` side has released before the sweep ends, as at the rated clocks,
  and at most 3 ``clk`` plus 10 ``qclk`` cycles at any ratio. The interface
  states 4 plus 4 and 4 plus 10.
* ``qrst_n`` alone: the ``qclk`` side stops within 4 ``qclk`` edges, the
  ``clk`` side stops within 4 ``clk`` edges after and clears one edge later,
  and the ``qclk`` side clears within 4 ``qclk`` edges of the ``clk`` stop.
  The ``clk`` side releases once no query is left in a slice: the last query
  goes out at the latest in the edge that stops that side, is answered within
  15 cycles and dropped two edges later, so within 19 ``clk`` edges. A pulse
  of at least 8 ``qclk`` plus 24 ``clk`` cycles therefore ends with both
  sides cleared and the ``clk`` side released; then the ``qclk`` side releases
  within 4 ``qclk`` edges of ``qrst_n`` rising, the ``clk`` side lowers its
  cleared level within 4 ``clk`` edges, and the ``qclk`` side opens within 4
  ``qclk`` edges: 8 ``qclk`` plus 4 ``clk`` cycles (the interface states 5).
  After a shorter pulse every step ends within 16 ``qclk`` plus 28 ``clk``
  cycles of ``qrst_n`` falling (the interface states 32).

The bench's runs confirm the lower ends at the rated clocks; the upper ends,
the cases of unresolved synchronizers and other clock ratios were not
simulated.

Not run
-------

* Both entries of one beat, differing in map bank, slice and state bank, are
  not measured by any bench run. The latency statement for them rests on
  their separate paths: two lookups a cycle on different map banks, separate
  lanes and slices, and an egress beat of two words.
* A stopped ``qclk`` was not simulated. The statement rests on the crossing:
  each side's pointers and handshake levels change only on their own clock,
  so with both FIFOs empty and both sides open nothing waits on ``qclk``.
* The map loader's fault, a series placed in a freed slot ahead of a series
  with its fingerprint in its secondary bucket, follows from the lookup's
  probe order and was not run; the reference model's loader is part of the
  locked bench and is not changed.
