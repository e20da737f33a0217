Slice: first whole sign-off run
===============================

The routed ``qt_slice`` of commit d46c5c1 (17,148 placed cells, 20,453 with
hold cells and fillers; its layout is unchanged through 74db658) was given a
whole sign-off run, ``signoff run signoff/qt_slice.toml -j 4``, which took
16.5 minutes. Every group passed but two:

.. code-block:: text

   PASS  size         2 of 2 items passed, 35 s
           note: the design has 14948 of the 46000 cells planned
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  routing      6 of 6 items passed, 166 s
   PASS  crossings    2 of 2 items passed, 188 s
   PASS  rtl          6 of 6 items passed, 225 s
   PASS  slack        36 of 36 items passed, 469 s
   PASS  power        3 of 3 items passed, 552 s
   PASS  clocks       10 of 10 items passed, 674 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  gatesim      24 of 24 items passed, 822 s
   PASS  drc          3 of 3 items passed, 853 s
   FAIL  mutants      1 of 2 items passed, 988 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for qt_slice: run once with --record, and commit it
   figures: ... synth_cells=14951 die_area_um2=15994 cell_area_um2=3268.1 power_mw=35.44
            period_ns=0.88889 setup_slack_ns=0.09067 hold_slack_ns=0.007406

The slice's own mutant draw takes its 30 mutants from the slice's modules
only. Seven survived, five of them in the queue's age matrix and the pick:

.. code-block:: text

   survivor 5: rtl/qt_slice.sv:236: u_queue.lane_valid[0] stuck at 0 in '~|lane_valid', in the logic of idle
   survivor 6: rtl/qt_slice_pick.sv:46: u_pick.rest[1] stuck at 1 in '~rest[b]', in the logic of u_pick.rest_second
   survivor 10: rtl/qt_slice_queue.sv:221: u_queue.leave[2] stuck at 0 in '~leave[j]' (age matrix)
   survivor 12: rtl/qt_slice_queue.sv:188: u_queue.enqueue0[2] stuck at 1 in 'valid[j] | enqueue0[j]'
   survivor 15: rtl/qt_slice_queue.sv:217: reset value of an age-matrix bit stuck at 1

The bench of this run already carried the phases that drive one slice at its
peak; the age matrix decides only which of two ready operations of one bank
goes first, and the bench has to see that order in a record. The top's draw,
which takes its mutants over all modules, passes with the same bench. The
record check needs a whole run with ``--record`` on the final bench and
layout, which was not made. Both stay open in the pending list.

The power figure (35.4 mW) comes from the workload run and takes the SRAMs at
the 5 mW of the limits each, with typical-only SRAM views, so the slack near
the SRAMs, the power and the drop are estimates.

Second whole run, recorded
--------------------------

Two bench tests were added for the survivors (commit 3727caf): ``peak_banks``
drives updates that change nothing, spread evenly over one slice's four state
banks in each of the 24 bank orders, and checks that no beat waits for
``in_ready``; ``bind_backlog`` queues a bind behind changing updates while
``out_ready`` is low. The slice's draw then caught 27 of 30 (90%) and 16 of 20
in control. The whole run ``signoff run signoff/qt_slice.toml -j 4 --record``
on the same layout passed every check but ``record``, which asked only for
the stale pending row to go:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 82 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  clocks       10 of 10 items passed, 626 s
   PASS  power        3 of 3 items passed, 642 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 949 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row qt_slice:record: remove the row

The three survivors left in the 'all' draw are the idle flag ignoring lane 0
(the crossbar reads it two quiet cycles later, when it is right again) and two
bits of the queue's age matrix, which change only the order of records of
different series, an order that the interface leaves free.

Whole run in make signoff from a clean checkout
-----------------------------------------------

``make signoff RECORD=--record SIGNOFF_JOBS=6 THREADS=6`` ran on a clean
checkout of commit 80a6363 with an empty build folder. It built both levels
from their sources, with the scan chains ordered by clock leaf and the
slice's setup margin at 80 ps, and gave the slice SIGNOFF PASS in 16 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 122 s
   PASS  slack        36 of 36 items passed, 431 s
   PASS  clocks       10 of 10 items passed, 724 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS qt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ================= =================
figure                          second run        this run
=============================== ================= =================
setup slack, SS                 +90.7 ps          +140.3 ps
hold slack, FF                  +7.4 ps           +7.5 ps
cell area (without SRAMs)       3,268 um2         3,126 um2
power, whole workload run       35.44 mW          35.48 mW
drop, VDD and VSS               0.22% and 0.16%   0.22% and 0.22%
die area (goal 15,994.0 to .3)  15,994.1 um2      15,994.1 um2
mutants, all and control        27/30, 16/20      27/30, 16/20
=============================== ================= =================

The bench of commit 009e6b3 adds a slice bench of its own. The function group
was run again on that commit (``--only bench,coverage,mutants,gatesim
--record``, the same build): all four checks passed, and the draws rose to 28
of 30 and 19 of 20 with the slice bench, as the bench record gives.

Release run
-----------

``signoff run signoff/qt_slice.toml --release -j 12`` on the same clean build,
from a checkout of commit ce35454, gave SIGNOFF PASS in eight minutes: 29
checks, with the record check comparing the figures of ``runs/signoff.csv``
(20 of 20 within 2%) and the mutant draw taken without the slice's own bench.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 382 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS qt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
