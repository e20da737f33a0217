Top: pin edges, macro orientation and keep-outs in the layout check
===================================================================

The top's layout check (``scripts/check_top_layout.tcl``) held aspect,
channels, slices, SRAM gates, the SLVT share and the layers, and nothing held
a pin's edge, a map bank's orientation or a halo: the only edge checked at the
top was that of the ``q_`` pins, inside revision C's ECO stage. An ``out_``
pin moved to the east end of the north edge, or a west map bank placed R0,
would have passed every project check and ``make signoff`` while timing
closed. Commit 24c43db adds three rows to the check, which runs in the layout
targets of revision B and in revision C's own checks, each with its revision
(``PIN_REVISION``, B or C, which must be given):

* ``pins``: every signal pin on the edge and layer that the specification's
  table of pins by edge gives its group (``in_``, clocks, resets and ``scan_``
  west on M4; ``out_`` east on M4; ``q_`` south on M5, north in revision C),
  ``in_`` and ``out_`` within their spans (220 and 100 um, centred), ``q_``
  east of the slice block, one shape a pin, and each group of its size (262,
  262, 156, 4 and 25).
* ``orientation``: the map banks of the west column MY and of the east column
  R0, the north slices MX and the south ones R0, each with the mean of its
  pin shapes on the side that faces the logic column or its band.
* ``keep_outs``: each macro's halo as the floorplan sets it (2 um round a map
  bank; 4 um on a slice's outer sides, 6 um on its inner sides, 3 um along its
  pin edge), and no row or cell inside any halo.

The same commit's predecessor, 9e902d0, makes every file that a stage sources
an input of that stage: the top's pin script was sourced by its floorplan and
placement stages but was in neither stamp, so an edit to it kept the old pins
in a build that already held a floorplan. The stamps of every stage of both
levels, of both ECO stages and of the hand-off views now also hold the kit's
wire and track scripts and the sign-off command's SDC helper.

Trial on a build of the same layout scripts
-------------------------------------------

A build of commit 1a10d29 from an empty folder (``make qt_top_eco-eco``, 15
minutes; its layout scripts are those of 24c43db) ran the new check on the
floorplan and on the routed databases of both revisions:

.. code-block:: text

   layout check pins         PASS  revision B, in 262 on west M4, out 262 on east M4, q 156 on south M5, clocks 4 on west M4, scan 25 on west M4, in_ span 220.0 um, out_ span 100.0 um, 0 misplaced
   layout check orientation  PASS  u_map.u_bank0.u_macro MY, u_map.u_bank1.u_macro MY, u_map.u_bank2.u_macro R0, u_map.u_bank3.u_macro R0, u_slice0 MX, u_slice1 MX, u_slice2 R0, u_slice3 R0, 0 wrong
   layout check keep_outs    PASS  map banks 2.0 um, slices 4.0 um outside, 6.0 um inner, 3.0 um at the pins, 8 halos, 0 faults
   layout check pins         PASS  revision C, in 262 on west M4, out 262 on east M4, q 156 on north M5, clocks 4 on west M4, scan 25 on west M4, in_ span 220.0 um, out_ span 100.0 um, 0 misplaced

The other rows passed as before on both routed databases (SLVT 4.85% and
5.26%, as in the record run at f6a5e72).

Bad inputs
----------

``tests/layout/bad_top_layout.tcl`` writes a copy of a routed top database
with one fault (``FAULT``). On the routed base of that build each copy failed
its row and no other new row, and the base checked as revision C failed its
pins:

=============== ============================================================
fault           check
=============== ============================================================
``out_pin``     pins FAIL: ``out_valid`` off the east edge or on M5 (moved
                to the east end of the north edge)
``bank_orient`` orientation FAIL: ``u_map.u_bank0.u_macro`` R0, wanted MY
                facing the logic column (and sram_gates, whose gate now lies
                23.9 um from the turned clock pin)
``keep_out``    keep_outs FAIL: a cell inside the halo of
                ``u_map.u_bank0.u_macro``
``halo``        keep_outs FAIL: that bank's halo 2/2/1/2 um, wanted 2 on
                every side
revision C      pins FAIL: 156 ``q_`` pins off the north edge
no revision     the check stops: ``PIN_REVISION must be B or C``
=============== ============================================================

Release run
-----------

The release run of 1.1, ``make signoff SIGNOFF_JOBS=12 RELEASE=--release`` on
a clean checkout of 24c43db with an empty build folder, built layouts equal
file for file to those of the trial build. From that checkout, on that
build, ``make layout-targets`` (revision B) and ``make qt_top_eco-layout-targets``
(revision C) ran while the run's sign-off of revision C was still going, with
every stage found unchanged, and passed; the run's own layout targets of both
revisions then passed with the same lines, and the run ended with exit 0:

.. code-block:: text

   layout check pins         PASS  revision B, in 262 on west M4, out 262 on east M4, q 156 on south M5, clocks 4 on west M4, scan 25 on west M4, in_ span 220.0 um, out_ span 100.0 um, 0 misplaced
   layout check orientation  PASS  u_map.u_bank0.u_macro MY, u_map.u_bank1.u_macro MY, u_map.u_bank2.u_macro R0, u_map.u_bank3.u_macro R0, u_slice0 MX, u_slice1 MX, u_slice2 R0, u_slice3 R0, 0 wrong
   layout check keep_outs    PASS  map banks 2.0 um, slices 4.0 um outside, 6.0 um inner, 3.0 um at the pins, 8 halos, 0 faults
   layout check: all pass
   layout check pins         PASS  revision C, in 262 on west M4, out 262 on east M4, q 156 on north M5, clocks 4 on west M4, scan 25 on west M4, in_ span 220.0 um, out_ span 100.0 um, 0 misplaced
   layout check orientation  PASS  (as in revision B)
   layout check keep_outs    PASS  (as in revision B)
   layout check: all pass
   clock target: all pass at every corner, both revisions (skew 28.6/27.3/28.9 ps in B, 28.6/27.7/29.2 ps in C)
