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

Second whole run, in make signoff
---------------------------------

``make signoff RECORD=--record SIGNOFF_JOBS=6`` on commit b297a3c (the pin
edge drawn from the slice's layout, the SLVT clock tree, the ECO stage and the
bump sites) built both levels, ran the sign-off command on each and the
project's own checks. It took 91 minutes. The slice passed every check
(``SIGNOFF PASS qt_slice``). The top passed all but the drop:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  power        4 of 4 items passed, 2148 s
   PASS  lvs          7 of 7 items passed, 2259 s
   PASS  drc          3 of 3 items passed, 2487 s
           note: the deck ran on 342 of the die's 1710 windows; --seed draws others
   FAIL  ir           1 of 2 items passed, 2958 s
           fail drop/VDD: 2.2889 % (at most 2), 16 mV at u_slice0 (181.224, 255.966)
           note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 160 points of power.sources
   PASS  slack        36 of 36 items passed, 3234 s
   PASS  clocks       16 of 16 items passed, 4356 s
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL qt_top (not signed off): 28 passed; failed: ir

Setup slack is +27.3 ps at SS and hold slack +7.0 ps at FF (figures
``setup_slack_ns`` and ``hold_slack_ns``); the top draws 184.0 mW with the
slices at their own 35.44 mW each. The LVS shorts and DRC markers of the
first run are gone. DRC ran on a fifth of the die's windows, as the command
draws them.

The drop is the first run fed at bump sites instead of the whole strap set.
Its worst point is the middle of a slice, the farthest from the M9 straps
that the bumps feed: the M8 and M9 straps, 1.6 um wide every 21.6 um for each
rail, carry each bump's 6.6 mA sideways over up to 30 um.

The project's own checks in the same run: the scan shift of both levels
passed (2 chains of 2,167 flops in the slice; 12 chains at the top), the
four-state check passed, flat timing passed at every corner in both modes
(+22.7 ps setup at SS, +7.4 ps hold at FF), and the layout targets passed but
for the top's tree skew (27.3 to 29.1 ps against the flow's 25 ps).

Third whole run, after the mesh change
--------------------------------------

Commit 6eaa202 halved the pitch of the M8 and M9 straps (10.8 um for each
rail). The whole run ``signoff run signoff/qt_top.toml -j 8 --record`` took 82
minutes. It passed 28 checks and failed one:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 2127 s
   FAIL  ir           2 of 3 items passed, 4733 s
           fail pending/*: nothing fails under the pending row qt_top:ir: remove the row
   PASS  routing      6 of 6 items passed, 4927 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL qt_top (not signed off): 28 passed; failed: ir

The one failure is the pending row of the old drop, which the run read when
it started. The drop itself is 1.29% on VDD (9.05 mV) and 1.17% on VSS, under
the 2% share, against 2.29% with the sparser mesh. Setup slack is +28.1 ps at
SS and hold slack +6.9 ps at FF. After the row was removed, the drop check
alone (``signoff run signoff/qt_top.toml --only ir -j 6``) passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1586 s
   SIGNOFF PARTIAL qt_top (not signed off): 1 passed

The project's own checks on this layout, run by hand since ``make signoff``
ran on the previous one: the top's scan shift and the four-state check
passed, flat timing passed at every corner in both modes (+26.2 ps setup at
SS, +7.4 ps hold at FF), and the layout targets passed but for the tree skew
(25.9 ps at SS, 26.7 ps at TT, 28.5 ps at FF).

Fourth whole run, on the clean build of make signoff
----------------------------------------------------

``make signoff RECORD=--record`` ran on a clean checkout of commit 80a6363
with an empty build folder, with the scan chains ordered by clock leaf. The
slice passed (slice record), and the project's own checks passed: scan shift
of both levels, the four-state check, flat timing (+30.3 ps setup at SS,
+7.2 ps hold at FF) and every layout target, with the top's clock skew at
27.2, 23.0 and 22.9 ps against its 30 ps budget. The top's own run did not
finish: the disk filled about 50 minutes in, when work beside it wrote to the
same disk, and its DRC stopped with an empty log (``deck.drc stopped early:
no output``). We stopped that run and freed the disk.

The top's whole run was then made again on the same clean build, from a
checkout of commit 009e6b3, whose layout, constraints and configuration of
the top are those of 80a6363 and whose bench adds the checks of held data:
``signoff run signoff/qt_top.toml -j 6 --record``. It took 105 minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 3290 s
           note: the deck ran on 342 of the die's 1710 windows; --seed draws others
   PASS  slack        36 of 36 items passed, 3570 s
   PASS  ir           2 of 2 items passed, 5349 s
   PASS  lvs          7 of 7 items passed, 5484 s
   PASS  clocks       16 of 16 items passed, 6047 s
   PASS  routing      6 of 6 items passed, 6318 s
   SIGNOFF PASS qt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ================= =================
figure                          third run         this run
=============================== ================= =================
setup slack, SS                 +28.1 ps          +30.7 ps
hold slack, FF                  +6.9 ps           +8.3 ps
cell area (without macros)      9,651 um2         9,116 um2
cells at synthesis              37,779            38,888
power, whole workload run       184.0 mW          184.1 mW
drop, VDD and VSS               1.29% and 1.17%   1.29% and 1.17%
port skew, clk at SS            not recorded      7.0 ps (limit 44.4)
mutants, all and control        28/30, 20/20      28/30, 20/20
=============================== ================= =================

The synthesis of the top ran again on the slice's new timing views and gave
1,109 cells more than before. The drop analysis still loads each slice with
35.44 mW, the slice's power at commit 3727caf; the slice now draws 35.48 mW,
0.1% more. The DRC deck ran on the fifth of the die's windows that the
command draws, as in every top run.
