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
* ``q_req_ready`` rises one ``qclk`` edge after the ``qclk`` side opens: its
  register takes the request FIFO's free count, which is zero while the write
  half is stopped, and the write half follows the registered open level.
* ``q_req_ready`` after ``rst_n`` alone: the ``qclk`` side is held stopped
  while the ``clk`` side resets, then clears by the 4th ``qclk`` edge after
  the ``clk`` side's resetting level falls and releases by the 5th. The
  ``clk`` side releases 2 edges after ``in_ready`` rises (its sweep flag comes
  through one more register) and lowers its cleared level one edge later.
  The ``qclk`` side sees that and opens within 4 ``qclk`` edges, and
  ``q_req_ready`` follows one edge later. That is at most 3 ``clk`` plus 5
  ``qclk`` cycles after ``in_ready`` rises (3 plus 4 when the synchronizers
  resolve at once) whenever the ``qclk`` side has released before the sweep
  ends, as at the rated clocks, and at most 4 ``clk`` plus 10 ``qclk`` cycles
  (3 plus 8) at any ratio. The interface stated 4 plus 4 at the rated clocks
  until release 1.3, which the late case exceeds when ``qclk`` is the slower
  clock.
* ``qrst_n`` alone: the ``qclk`` side stops within 4 ``qclk`` edges, the
  ``clk`` side stops within 4 ``clk`` edges after and clears one edge later,
  and the ``qclk`` side clears within 4 ``qclk`` edges of the ``clk`` stop.
  The ``clk`` side releases once no query is left in a slice: the last query
  goes out at the latest in the edge that stops that side, is answered within
  15 cycles and dropped two edges later, so within 19 ``clk`` edges. A pulse
  of at least 8 ``qclk`` plus 24 ``clk`` cycles therefore ends with both
  sides cleared and the ``clk`` side released. The ``qclk`` side then holds
  its request until the synchronized request falls (the 2nd or 3rd edge after
  ``qrst_n`` rises), drops it one edge later and releases at the next, within
  5 ``qclk`` edges. The ``clk`` side lowers its cleared level within 4 ``clk``
  edges, the ``qclk`` side opens within 4 ``qclk`` edges and ``q_req_ready``
  follows one edge later: 10 ``qclk`` plus 4 ``clk`` cycles (8 plus 3). After
  a shorter pulse the ``qclk`` side releases within 13 ``qclk`` plus 24
  ``clk`` cycles of ``qrst_n`` falling, and ``q_req_ready`` rises within 18
  ``qclk`` plus 28 ``clk`` cycles (16 plus 27). Until release 1.3 the
  interface stated 8 ``qclk`` plus 5 ``clk`` and 16 ``qclk`` plus 32 ``clk``
  cycles, counting 4 edges for the release and none for ``q_req_ready``.
* Overlapping resets: the ``qclk`` side never leaves its released state on its
  own reset, because the ``clk`` side may still act on a stale view of it. A
  ``qrst_n`` request that arrives while that side is released for ``rst_n``
  is held until the ``clk`` side releases and lowers its cleared level, 3
  edges after ``in_ready`` rises. The ``qclk`` side then sees cleared low and
  returns to normal (4 ``qclk`` edges) and raises its stop on the next edge.
  The ``clk`` side stops within 4 ``clk`` edges and clears one edge later.
  The ``qclk`` side clears within 4 ``qclk`` edges of the ``clk`` stop and
  drops its request one edge later. It releases on the next edge or once it
  sees the ``clk`` side cleared (4 ``qclk`` edges after that level rises),
  whichever is later. The
  ``clk`` side releases when it sees the ``qclk`` side cleared (4 ``clk``
  edges) and returns to normal when it sees it released (4 ``clk`` edges),
  the ``qclk`` side opens within 4 ``qclk`` edges, and ``q_req_ready``
  follows one edge later. The two longest chains take 11 ``clk`` plus 16
  ``qclk`` and 12 ``clk`` plus 14 ``qclk`` cycles after ``in_ready`` rises
  (9 plus 13 and 10 plus 11 when the synchronizers resolve at once), and the
  interface states 12 plus 16 (10 plus 13). If ``qrst_n`` is still low when
  the ``qclk`` side clears, that side releases 5 ``qclk`` edges after
  ``qrst_n`` rises, as for ``qrst_n`` alone, and the ``qrst_n`` row bounds
  the rest. A request that arrives before the ``qclk`` side has released for
  ``rst_n``, or an ``rst_n`` reset that falls during a ``qrst_n`` handshake,
  is absorbed by the ``rst_n`` handshake: the ``qclk`` side drops the request
  one edge after it clears and releases one edge later than it would without
  it, which stays within the same bound. A request that arrives after the
  port has opened is a ``qrst_n`` reset alone. Until release 1.3 the
  interface said that ``q_req_ready`` rises by the later of the two resets'
  bounds, which leaves out the second handshake.

The bench's runs confirm the lower ends at the rated clocks. The probe of the
next section measured the bounds on the ready outputs at five clock pairs,
with the synchronizers resolving at once and late.

Probe of the reset bounds
-------------------------

For release 1.3 a probe bench, not kept in the tree, drove ``qt_top``'s RTL
with both streams idle and pulsed the resets in four patterns, 300 points
each (60 and 120 for the last two), at phases that move from point to point:

* ``rst_n`` low for 4.4 ``clk`` cycles and ``qrst_n`` low for 4.5 ``qclk``
  cycles (or 40 ``qclk`` plus 100 ``clk`` cycles) at an offset swept from
  15 ns after ``rst_n`` falls to 2,080 ``clk`` cycles, past the sweep.
* ``qrst_n`` alone, 4.5 ``qclk`` cycles or 8 ``qclk`` plus 24 ``clk`` cycles
  long, and 0.211 ns longer at each point.
* ``rst_n`` alone, 4.4 ``clk`` cycles or 8 ``clk`` plus 4 ``qclk`` cycles long.
* ``qrst_n`` first, with ``rst_n`` falling at an offset swept over 12
  ``qclk`` plus 30 ``clk`` cycles after it.

A point ends once both ready outputs have stayed high for 250 cycles of the
slower clock, and the probe compares the last rise of ``q_req_ready`` with the
bound that the interface states and with the one that it stated before. Each
pattern ran in the simulator at five clock pairs, on the RTL as it is (the
simulator resolves every synchronizer at the first edge) and on a copy with
one more register in ``qt_sync`` and ``qt_reset_sync``, which gives every
crossing the timing of a synchronizer that resolves one edge late. The
design is unchanged since the third freeze (9a5ec8b).

Overlapping resets, ``qrst_n`` falling while the port is closed for
``rst_n`` (291 to 300 of the 300 points at each pair):

============= ============== ============== ============ ========== ==========
clock pair    latest last    stated bound   least margin points     points
              rise after     after          to the rule  past the   past the
              ``in_ready``   ``in_ready``                rule       earlier
                                                                    rule
============= ============== ============== ============ ========== ==========
889 ps, 1.25  23.5 / 30.4    25.1 / 30.7    1.6 / 3.0    0 / 0      285 / 286
889 ps, 5     76.5 / 95.5    73.9 / 90.7    7.3 / 10.0   0 / 0      282 / 284
889 ps, 12.5  184.0 / 195.7  171.4 / 210.7  12.3 / 14.9  0 / 0      275 / 281
2 ns, 1.25    32.2 / 39.7    36.3 / 44.0    4.0 / 4.3    0 / 0      290 / 289
10 ns, 1.25   104.7 / 126.0  116.3 / 140.0  11.5 / 14.0  0 / 0      292 / 293
============= ============== ============== ============ ========== ==========

Times are in ns, resolving at once / late, and the bounds are those of each
timing. Where the latest rise is past the bound after ``in_ready``,
``qrst_n`` fell near the end of the sweep and its own row is the later bound,
so the latest rise and the least margin can come from different points. With
``qrst_n`` held for 40 ``qclk`` plus 100 ``clk`` cycles the least margin was
0.9 to 3.6 ns, and with ``rst_n`` falling after ``qrst_n`` it was 17.5 ns or
more, no point past the rule in either. The earlier rule held for every point
with ``rst_n`` falling after ``qrst_n``.

``qrst_n`` alone and ``rst_n`` alone, latest seen against the rows as they
were and as they are (the bounds of the late timing):

====================================== ============ ============== ========== ==========
row                                    clock pair   latest, at     bound      bound
                                                    once / late    before 1.3 in 1.3
====================================== ============ ============== ========== ==========
``qrst_n`` rising, long pulse          889 ps, 1.25 12.5 / 15.0    14.4       16.1
``qrst_n`` rising, long pulse          889 ps, 12.5 100.0 / 125.0  104.4      128.6
``qrst_n`` falling, shorter pulse      889 ps, 5    100.4 / 110.4  108.4      114.9
``qrst_n`` falling, shorter pulse      889 ps, 12.5 217.4 / 242.4  228.4      249.9
``in_ready`` rising after ``rst_n``    889 ps, 1.25 7.66 / 8.91    8.56       8.92
====================================== ============ ============== ========== ==========

Every other row held at every pair in both timings: ``rst_n`` falling to
``q_req_ready`` low took at most 8.34 ns at the rated clocks against 8.56,
``rst_n`` falling to ``in_ready`` low 14.2 ns against 14.8, ``qrst_n``
falling to ``q_req_ready`` low 4.998 ns against 5.0, and ``rst_n`` rising to
``in_ready`` high 1,829.3 ns against 1,831.1. In the late timing the long
``qrst_n`` pulse missed the earlier row at 150 of 300 points at the rated
clocks and at all 300 with ``qclk`` at 12.5 ns, and the shorter pulse missed
it at 4 of 185 points with ``qclk`` at 5 ns and 41 of 300 at 12.5 ns.

The probe cannot make one synchronizer resolve at the first edge and another
late in the same point, and it does not place an edge within a register's
setup time. The bounds rest on the derivation above. In the late timing the
probe came within 0.01 ns of the bound from ``in_ready`` to ``q_req_ready``
at the rated clocks, so that chain is reached in full.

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
