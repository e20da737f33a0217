Top: clock skew, estimated against routed trunk wires
=====================================================

The top's ``clk`` skew over its 15,511 registers is 27.2, 23.0 and 22.9 ps at
SS, TT and FF after routing, against 11.5 to 12.1 ps on the estimate that the
tree is built on. These runs measured where the routed tree departs from that
estimate and tried the fixes that the measurement pointed to. They ran on a
copy of the repository at commit 4fa14e8 with eight threads; the copy
rebuilt the top from synthesis and gave exactly the figures of the clean
build (27.2, 23.0, 22.9 ps), so the flow repeats across thread counts. None
of the fixes lowered the skew, and the signed-off layout is unchanged.

Measurement
-----------

Per clock net we took the length on each layer and the via count from the
routed DEF, R and C from its SPEF, and the estimate of the same database.

======================================== ===== ======== ======== ======= ======= ======= ======
``clk`` nets                             nets  est. um  routed   M2-M3   M4-M5   M6-M7   vias
======================================== ===== ======== ======== ======= ======= ======= ======
trunk, above the leaf buffers            442   15,439   16,475   1%      31%     68%     9,454
leaf nets                                966   28,668   25,646   58%     37%     5%      47,719
======================================== ===== ======== ======== ======= ======= ======= ======

* Resistance per layer extracted from the routed wires equals the platform's
  values. Capacitance is 10 to 25% lower, because the clock wires carry
  double spacing.
* The clock wire layer given to the estimate has no effect with our router,
  which prices clock trunks by the layers that clock routing may use. The
  tree timed with M5, with M6 and M7, or with twice the resistance gave the
  same arrival at every register. The setting and its comment in the top's
  clock tree script are therefore misleading; the slice's script has the
  same line.
* Early and late branches lie alike 90 to 95% on M6 and M7. The layer is not
  the cause.
* Split along each register's clock path, the change from estimate to routed
  has a standard deviation of 4.0 ps at SS, of which 3.1 ps is in the trunk
  wires above the clock gates, 1.3 ps in the trunk drivers and 1.2 ps below
  the gates.
* Per trunk net, the change follows the extra routed length: 0.17 ps per um
  on M4 to M7 alike, 0.014 ps per via. Summed along each path, the extra
  length follows the register's shift with a correlation of 0.68 at SS and
  0.72 at FF.

The late branches are the crossbar's head, band and answer gates (+5 to
+10 ps) and a few ungated leaves in the map column and the query region,
where trunk nets of 80 to 130 um route 11 to 22 um longer than estimated, in
steps down to M3 and M4 with up to 89 vias. The net after the crossbar's head
gate routes 102 um against 84 um estimated and adds 3.9 ps. The egress slot
gates hang from long, clean M6 and M7 trunks that route within 2 to 3% of the
estimate, so they land 7 to 8 ps early.

The same placement estimate with the extraction rules loaded forecasts the
routed offsets with a correlation of 0.88 (0.47 for the estimate the tree is
built on), and leaves a spread of 15 to 17 ps.

Cause: the tree is balanced on a wire estimate that misses the detours of
the trunk routes. Branches whose trunks route longer land late, and those on
clean upper-layer trunks land early.

Fixes tried
-----------

Each variant ran the top from the clock tree stage through the ECO stage,
then ``make layout-targets``. Setup and hold are the ECO stage's own reports
(functional mode), which read slightly above sign-off's +30.7 and +8.3 ps.

=========================================== ================ ======== ======== ========== ===========
variant                                     skew SS/TT/FF    setup    hold     hold cells DRC
=========================================== ================ ======== ======== ========== ===========
base                                        27.2/23.0/22.9   +32.2    +8.7     2,532      0
extraction rules loaded before the tree     46.1/37.7/37.6   +6.1     +3.1     3,830      0
clock routed on M6 and M7 alone             52.0/49.1/49.1   +4.0     -2.6     4,456      0
=========================================== ================ ======== ======== ========== ===========

* With the extraction rules loaded, the tree builder still balanced on its
  own model and built a worse tree (36.7 ps by the forecast against 21.5 ps
  for the base tree), and the repairs on the new estimate cost setup and
  added hold cells.
* With the clock on M6 and M7 alone, the trunks routed 14% longer than
  estimated (7% in the base), and the shift followed the extra length with a
  correlation of 0.94.

Shorter trials rebuilt the tree from the placed database and routed it
without timing repair, reading the register spread at SS alone:

================================================================ ========
trial                                                            SS
================================================================ ========
tree as built, non-default rule on every level                   22.8 ps
non-default rule on half the levels                              38.7 ps
no non-default rule                                              41.9 ps
clock tree stage database routed again                           24.9 ps
164 short clock nets given a length limit, so they route first   27.3 ps
the layout tool's clock tree repair, on routed wires             27.2 ps
================================================================ ========

The repair command undid each of its rounds as worse, on the routed and on
the unrouted tree. The same placement reads 22.8 to 27.2 ps after different
routings, so changes of 2 to 4 ps are routing noise.

What stays open
---------------

* A fix at the cause would balance the tree on the forecast, which the tree
  builder does not do. Sizing the gates and branch buffers after the tree,
  judged on the forecast, was not tried; the forecast's own 15 to 17 ps of
  spread suggests a floor near 17 ps.
* Placing the clock gates at the centroid of their sinks was not tried,
  because the part of the path below the gates carries 1.2 ps of the 4.0 ps.
* Not run on any variant: sign-off, simulation, equivalence. The branch
  split was made at SS and FF only.
