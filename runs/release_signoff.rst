Release 1.0: whole sign-off of both revisions
=============================================

Two runs of ``make signoff`` from a clean checkout with an empty build folder
make the release. The first, with ``RECORD=--record`` at commit 38c3225,
wrote the figures of ``runs/signoff.csv``. The second, with
``RELEASE=--release`` at commit c57d538, applied the release bars to every
level and compared each figure with that record. Between the two commits only
the equivalence recipe, the records, the documents and the open items
changed; both runs built the same layouts.

Release run
-----------

``make signoff SIGNOFF_JOBS=12 RELEASE=--release`` ran on a clean checkout of
commit c57d538 with an empty build folder. It built both levels from their
sources to GDS, revision C by ECO on the base's routed database, ran the
sign-off command under the release bars on ``qt_slice``, ``qt_top`` and
``qt_top_eco`` one after the other, then the project's own checks. It took
222 minutes and ended with exit 0: every part passed.

.. code-block:: text

   SIGNOFF PASS qt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report gives the command's version 1.6d and marks the run as a release
with no check left unrun. The release bars add ``record`` at every level and
``levels`` at both tops to the whole run's checks: every recorded figure was
within 2% of ``runs/signoff.csv`` (20 of 20 at the slice, 21 of 21 at the
top, 22 of 22 in revision C), and both tops' ``levels`` found a slice run
that had judged the slice GDS that they read. The slice's run took about 9
minutes, the top's 95 and revision C's 106.

Every figure of the record run below came out again: setup +140.3, +30.7 and
+16.6 ps at SS, hold +7.5, +8.3 and +8.3 ps at FF, power 35.48 and 184.24 mW,
drop 0.224% and 1.294% on VDD, 0.218% and 1.173% on VSS, revision C's frozen
figures 460, 33, 99 and 186 (778) with 887 nets rerouted. The mutant draws
under the release bars, where the slice's own bench does not count: slice 27
of 30 and 16 of 20, top and revision C 28 of 30 and 20 of 20.

=================================== =========================================
own check                           result in the release run
=================================== =========================================
scan shift, slice and top           pass (2 chains of 2,167 flops; 12 chains)
four-state check                    pass
flat timing, revision B             +30.3 ps setup at SS, +7.2 ps hold at FF,
                                    no failing endpoint in either mode
layout targets, both levels         pass; clock skew 17.4/11.0/10.6 ps in the
                                    slice, 27.2/23.0/22.9 ps at the top
register locations, revision C      pass, 15,913 compared, none moved
equivalence checker, revision C     proved against the RTL
flat timing, revision C             +15.8 ps setup at SS, +7.3 ps hold at FF
layout targets, revision C          pass, SLVT 4.75% of the top's own cells,
                                    clock skew 27.2/22.0/22.8 ps
scan shift, revision C              pass
=================================== =========================================

``make handoff`` then ran from the same checkout on this build, with every
stage found unchanged, and wrote the views of both revisions (hand-off below).

Record run
----------

``make signoff SIGNOFF_JOBS=12 RECORD=--record`` ran on a clean checkout of
commit 38c3225 with an empty build folder. It built the slice and the top
from their sources to GDS (about ten minutes), revision C by ECO on the
base's routed database, then ran the sign-off command on ``qt_slice``,
``qt_top`` and ``qt_top_eco`` one after the other, and the project's own
checks. The layouts are those of commit 80a6363 and its ECO, and every
layout figure below equals that of the clean build of that commit. The only
change to the
configurations is the slice's load in the top's drop analysis, now the
35.48 mW of the slice's own run in place of 35.44 mW.

A first call of this run, with ``--record`` and ``--release`` together, was
refused by the sign-off command at its start ("CI and releases compare
figures with the record; write it in a run of your own"), so the record and
the release bars are given in separate runs.

Verdicts of the record run:

.. code-block:: text

   SIGNOFF PASS qt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qt_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's run took about 8 minutes, the top's 88 and revision C's
93. At ``-j 12`` the top's run spends most of its time in checks
that run on one core (timing audits, the routing check).

=============================== ================= ================= =================
figure                          ``qt_slice``      ``qt_top``        ``qt_top_eco``
=============================== ================= ================= =================
setup slack, SS                 +140.3 ps         +30.7 ps          +16.6 ps
hold slack, FF                  +7.5 ps           +8.3 ps           +8.3 ps
cells at synthesis              14,951            38,888            same netlist
cell area (without macros)      3,126 um2         9,116 um2         9,143 um2
power, whole workload run       35.48 mW          184.2 mW          184.2 mW
static drop, VDD                0.224%            1.294%            1.294%
static drop, VSS                0.218%            1.173%            1.173%
mutants, all and control        28/30, 19/20      28/30, 20/20      28/30, 20/20
DRC, LVS, routing               clean             clean             clean
=============================== ================= ================= =================

The drop of each rail across the hierarchy is the slice's plus the top's:
1.518% on VDD and 1.391% on VSS, against the requirements' 3% for each rail.
The top's DRC ran on 342 of its 1,710 windows and the slice's on 36 of 169,
as the command draws them; ASAP7 has no LVS deck, so the command traced the
GDS's metal and vias to the cells' pins.

Own checks of the record run:

Revision C's frozen check found 460 cells added, 33 removed, 99 resized and
186 moved (778 against the goal of 1,500), no change to ports, logic, clock
tree or outline, and 887 nets rerouted. Its worst setup path is ``out_ready``
to the egress head gate's enable, at +16.6 ps.

=================================== =========================================
own check                           result in this run
=================================== =========================================
scan shift, slice                   pass, 2 chains of 2,167 flops
scan shift, top                     pass, 12 chains
four-state check                    pass
flat timing, revision B             +30.3 ps setup at SS, +7.2 ps hold at FF,
                                    no failing endpoint in either mode
layout targets, both levels         pass; clock skew 17.4/11.0/10.6 ps in the
                                    slice, 27.2/23.0/22.9 ps at the top
register locations, revision C      pass, 15,913 compared, none moved
flat timing, revision C             +15.8 ps setup at SS, +7.3 ps hold at FF
layout targets, revision C          pass, SLVT 4.75% of the top's own cells
scan shift, revision C              pass
equivalence checker, revision C     no answer (exit 2) after 13 minutes
=================================== =========================================

The equivalence job in this run was that of commit 38c3225, with the RTL's x
values free, and it gave no answer as in every earlier run, so ``make
signoff`` ended with exit 2 on that target alone. Its fix came in commits
1c33246 and b2f6abe (record of the top's equivalence). From a checkout of
commit 2c8042d on this same build, ``make qt_top_eco-equiv``, ``make
qt_top-equiv`` (placed netlist), ``make qt_top-equiv EQUIV_STAGE=eco``
(revision B's final netlist) and ``make qt_slice-equiv EQUIV_STAGE=route``
all proved their netlists against the RTL.

That checkout's first call rebuilt every stage in place, because the
equivalence recipe shares a file with the synthesis command, which is an
input of the synthesis stage. The rebuilt files equal the ones that the three
whole runs read, by the sha256 that each run recorded (slice views and GDS,
both tops' DEF and the synthesized netlist); the slice's GDS differs only in
the date stamps of its 170 cells. The rebuild ran while the release run of
revision C below was reading the same build.

First release bars
------------------

These release runs came before the release run above. They ran on the record
run's build from a checkout of commit 2c8042d, whose ``runs/signoff.csv``
holds the record run's figures.

``signoff run signoff/qt_top_eco.toml --release -j 12`` took 99 minutes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5934 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail qt_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL qt_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The slice's GDS had been rewritten by the rebuild described above, with the
same layout and new date stamps, after the slice's own run had judged it, so
the ``levels`` check found no slice run on this GDS. Every other check
passed, and every recorded figure was within 2%.

``signoff run signoff/qt_slice.toml --release -j 12`` then judged the
rewritten GDS in 9 minutes: SIGNOFF PASS, 29 checks, 20 of 20 recorded
figures within 2%, and the mutant draw without the slice's own bench (27 of
30 and 16 of 20). The whole run's slice
report was kept beside it. After it, ``signoff run
signoff/qt_top_eco.toml --only levels`` passed (1 of 1). Revision C's
release run was not made again in full on that build, and the release run
of ``qt_top`` was not made there; the release run above made both, on one
build that no other checkout touched.

Hand-off
--------

``make handoff`` from the release run's checkout, on its build, found every
stage unchanged and in 2 minutes wrote 23 files for each revision into
``build/handoff``: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF for
each corner and SDC of each mode for the top, the same views of the slice,
and both pin orders. Each Liberty view is written in a session of its own
with only its corner loaded. Read from the files of this run, the first
clock-to-output table of each view starts at 190 ps in the slice's fast view
against 343 ps in its slow one, and at 340 ps against 518 ps in the top's
(both revisions alike), so the fast views carry the fast corner's delays.

On the record run's build, ``make handoff`` from the checkout of commit
2c8042d had written the same 23 files a revision, after rebuilding both tops'
GDS, whose stage stamps had changed with the rebuild described above.
