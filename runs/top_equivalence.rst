Top: equivalence of the layout netlists
=======================================

The equivalence checker in make had given no answer (exit 2) on every netlist
of the top, in both revisions, while it proved the slice in about a minute.
The jobs ended with "no relation between the registers was found" or ran out
of budget. Its diagnosis of the synthesized netlist against the RTL, with the
committed job, named 516 differing points, all in ``u_egress``.

Cause
-----

The reference that synthesis writes from the RTL lists two kinds of x in its
findings at ``qt_top``, and none at ``qt_slice``:

* the read of an egress slice buffer at ``slots[read_pointer]`` when the
  pointer holds 6 or 7, past the six slots. The pointer is cleared by reset
  and wraps at 5, so only a power-up state reaches it;
* the defaults of five if-chains without a final else in the query crossing
  and its two FIFO pointers, which an outer select picks only when one of
  their own selects is set.

The job took an x of the reference as free, so the netlist had to agree with
every value that the x might hold. In the replace mode the candidate starts
from any power-up state, which includes the pointer at 6 or 7, and no such
agreement exists. The checker's guidance for a reference whose findings name
an x is to take it as don't care.

Fix
---

* The recipe takes the reference's x values as don't care where its findings
  name one (kinds x, undriven, full_case, parallel_case), and keeps them free
  otherwise. The slice's job is unchanged.
* Each equivalence target first matches the netlist under test with the
  synthesized netlist, register by register. Layout keeps every register's
  name, so this link proves in seconds, and a fault brought in by layout ends
  with exit 1 and its gate named.
* Together the two links prove the layout netlist against the RTL: the RTL
  against the synthesized netlist by the proof, then the synthesized netlist
  against the layout netlist register by register. The targets also run the
  direct proof of the layout netlist against the RTL.

Results
-------

Scratch jobs on three threads, on the netlists of an earlier build of the
same RTL in the main build folder:

=============================================  ====  ======  =======================
job                                            exit  wall    verdict
=============================================  ====  ======  =======================
RTL and synthesized netlist, x free            2     749 s   budget used, no answer
RTL and synthesized netlist, x don't care      0     12 s    equivalent
RTL and placed netlist, x don't care           0     14 s    equivalent
RTL and routed netlist, x don't care           0     19 s    equivalent
RTL and base ECO netlist, x don't care         0     14 s    equivalent
RTL and revision C netlist, x don't care       0     16 s    equivalent
synthesized and placed, registers paired       0     1 s     equivalent
synthesized and routed, registers paired       0     8 s     equivalent
synthesized and base ECO, registers paired     0     6 s     equivalent
synthesized and revision C, registers paired   0     7 s     equivalent
=============================================  ====  ======  =======================

The committed targets, from a checkout of commit b2f6abe with three threads,
which rebuilt the top's placement and both ECO stages in the main build
folder: ``make qt_slice-equiv`` proved in 29 s, ``make
qt_top-equiv`` (placed netlist) proved both links, and ``make
qt_top_eco-equiv`` proved both links on revision C's netlist:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; the golden powers up in whatever state
   serves; golden_x: dont_care (an x in the golden may be any value);
   control_rule: off (glitches on clocks and resets are not looked for);
   boxes, compared at their pins alone: 8

Faulty inputs
-------------

One AND2 of the base's ECO netlist was made an OR2 (``u_query._6503_``,
feeding ``u_query.outstanding[2][1]``):

* the register-by-register match gave exit 1 in 6 s and named the gate, and
  make failed;
* the proof against the RTL gave exit 2 after 784 s, without a trace.

Three faulty synthesized netlists (the same gate, and a NAND2 made NOR2 in
front of ``q_resp_data[0]``, in the replace and settled modes) also ended
with exit 2 against the RTL after their 300 s budgets. Exit 2 fails make, but
against the RTL the checker finds no trace from an unknown power-up through
the reset handshake to the fault, so a fault of synthesis itself would fail
slowly and without a name. Layout faults fail at the first link.

In make signoff
---------------

In the release run of ``make signoff`` on a clean checkout of commit c57d538
(``runs/release_signoff.rst``), revision C's own checks ran this recipe: the
register match and then the proof against the RTL, which ended "No
difference was found" with exit 0, so ``make signoff`` ended with exit 0.

What stays open
---------------

* The proof lets the RTL's x values take any value. That only a power-up
  state reaches the egress read past slot 5 rests on reading the RTL, not on
  a tool.
* The control rule is off at the top, as before, because the checker cannot
  judge the crossings between ``clk`` and ``qclk``. Glitches and crossings
  are left to the sign-off command's crossing check.
