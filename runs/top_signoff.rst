Top: first whole sign-off run
=============================

The routed ``qt_top`` of commit 74db658 (slices as their routed abstracts and
GDS) was given a whole sign-off run, ``signoff run signoff/qt_top.toml -j 4``.
These are its lines as far as the run had reached when this record was
written, about an hour in:

.. code-block:: text

   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  rtl          6 of 6 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  placement    4 of 4 items passed, 1131 s
   FAIL  crossings    2 of 3 items passed, 1513 s
           fail unlisted/func: 2485 crossings with no [[crossing]] entry: u_query.clk_control.cleared (clk)
           to u_query.clk_levels_sync.meta[1] (qclk), ...
   PASS  grid         7 of 7 items passed, 1729 s
   FAIL  lvs          6 of 7 items passed, 1870 s
           fail shorts: 19 shorts: _4578_ to _4585_ to _4594_ to net67214, _4915_ to _4954_ to ...
   PASS  mutants      2 of 2 items passed, 2576 s
   PASS  power        4 of 4 items passed, 2676 s
   PASS  parasitics   3 of 3 items passed, 3456 s
   PASS  electrical   13 of 13 items passed, 3456 s
   FAIL  slack        35 of 36 items passed, 3458 s
           fail setup/func/SS: -0.002863 ns (at least 0), in_data[86] to u_ingress.boundary_beat[86]$_DFF_P_/D;
           80 of 33272 endpoints miss, by 0.074 ns in all
   PASS  corners      11 of 11 items passed, 3458 s

What each failure tells us:

* crossings: the query crossing's handshake levels, Gray pointers and FIFO
  words had no entry. They are now listed with their schemes (synchronizer
  and qualified) in the top's configuration, which the next run checks.
* lvs: 19 shorts join top-level signal nets near the slices' pin edges (the
  first, ``_4578_``, runs through a hold buffer in the south band at y = 50 um,
  5 um below the bottom slices' pin edge). The slice abstract now leaves a
  0.3 um strip open above the pin edge on M5 and M6, where the slice's own
  wires to its pins are not shown, so the top's router can run through slice
  metal there. The next step is to open only the pins themselves, or to write
  the slice's metal in the strip into the abstract.
* slack: the top misses setup at the slow corner by 2.9 ps on 80 endpoints,
  all from the ``in_`` ports into the ingress boundary registers. The 65%
  input budget leaves 311 ps for the port buffer and the wire to the
  register beside the pin; the port buffers and the boundary registers need
  to sit closer together, or the registers need a stronger driver on the
  input net.
* The drop analysis of this run took the slices at the power of their Liberty
  views, which state none. The top's configuration now loads each slice with
  the 35.44 mW of its own run.

Later lines of the same run:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 4166 s
   PASS  ir           2 of 2 items passed, 4503 s
   FAIL  drc          3 of 9 items passed, 4504 s
           fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at (292.81, 55.15) ...
           fail rule/M6.AUX.3: 163 of 'M6 may not bend' at (345.25, 55.17) ...
           fail rule/M6.S.1: 374 of 'Min. vertical spacing between M6 : 32nm' at (346.91, 55.14) ...
           fail rule/V5.S.1-2-3: 29 of 'Min. spacing between V5 : 33nm' at (157.76, 55.14) ...

* drc: every marker lies on a slice pin edge (y = 55.1 and 319.7 um), where
  the top's wires meet the slice's own metal in the open strip; it has the
  same cause as the LVS shorts.
* ir passes, but with the slices at zero power it does not count; the next
  run loads them.

The clocks, routing, levels and record checks had not reported when this
record was written.
