Both levels: scan chains ordered by clock leaf
=============================================

The chains were stitched by location before the clock tree existed, so
neighbouring registers in a chain often sat on different clock leaves. About
half the chain links then needed a hold cell: 3,213 hold cells in the slice and
11,109 at the top, most of them on QN to SI links. At FF a link between two
registers on one leaf has about 17 ps of hold slack, less than the skew
between many leaves.

The clock tree stage of both levels now reorders each chain right after the
tree is built (``flow/common/scan_reorder.tcl``). A chain keeps its registers,
its clock and its ports. It visits its leaves in bands, north through the west
half of its registers and back south through the east half, and takes each
leaf's registers nearest first. A synchronizer's first stage still never ends a
chain. Buffers that drove only the old scan inputs are removed.

The slice's setup repair stopped at its 10 ps margin once the new links changed
the loads, and routed at +30 ps, against +88.6 ps before. We raised the
slice's setup margin to 80 ps, which took it to +134.5 ps for 22 um2 of cells.

The figures are the flow's own reports of the clean build of ``make
signoff`` at commit 80a6363 (six threads); the earlier ones are the same
reports at commit 4548d18. Commit 70249ab had a fault that commit 80a6363
mends: where the old last flop of a chain reached its scan output through a
buffer that also drove logic, that buffer was moved to the new last flop. The
sign-off command's equivalence and gate simulation of the top failed on one
crossbar register (``u_xbar.gen_band[1].query_valid_held[1]``), and the
reorder now leaves such a buffer on its flop.

========================================== ================ ================
figure                                     before           after
========================================== ================ ================
slice links between two leaves             3,142 of 4,332   240
slice hold cells                           3,213            689
slice cell area (without SRAMs)            3,245 um2        3,103 um2
slice setup at SS, hold at FF (routed)     +88.6, +7.8 ps   +134.5, +7.9 ps
top links between two leaves (chains 8-11) 10,688 of 15,507 1,052
top hold cells                             11,109           2,532
top cell area (without slices and SRAMs)   9,543 um2        9,007 um2
top setup at SS, hold at FF (ECO stage)    +25.9, +7.4 ps   +32.2, +8.7 ps
========================================== ================ ================

Hold repair after the tree inserted 2,295 cells in the slice before and 464
after, and 5,428 at the top before and 1,200 after:

.. code-block:: text

   scan reorder: links between clock leaves 3142 before, 240 after; 0 idle buffers removed
   scan reorder: links between clock leaves 10688 before, 1052 after; 90 idle buffers removed

The scan shift simulation passes through all 12 chains at both levels
(``make qt_slice-scan qt_top-scan``). The chains are longer in wire: chain 10
went from 6,060 to 12,538 um between registers, because a leaf's registers
are not always next to the chain's previous ones.

Clock skew
----------

The top's skew over its ``clk`` registers was 25.9, 26.7 and 28.5 ps at SS,
TT and FF. We traced every register to its leaf and its clock gate at both
corners, on the placement estimates of the tree stage and on the routed
wires. At the tree stage the branches behind the clock gates lie within 1 ps of
the register mean. Routed, whole branches move: at SS the crossbar's answer,
head and band gates land +6 to +9 ps late and the egress slot gates 5 to 7 ps
early, and at FF the counters' held gate and the query answer slot gates are
the late ones. A few small ungated leaves by the ingress pins are the
earliest registers, at -11 ps. Single registers inside a leaf spread by 3 ps
at most.

We tried three fixes on copies of the build, and kept none:

* Sizing each clock gate and ungated leaf buffer on the extracted wires, at
  both corners, and routing the resized cells anew. The branch offsets fell
  from -11.4..+9.2 to -9.0..+8.5 ps by the measurement, but the new wires moved
  other branches, and the skew rose to 29.6 ps at SS.
* A tree skew limit of 10 ps in place of 25. The builder reached 11.0 ps
  against 11.5, and the slices' clock pins then broke the stage's own limit.
* Non-default rules on every tree level. The builder already applies them
  everywhere on this top, and nothing changed.

With the chains reordered the tree was built afresh and routed, and its skew
is 27.2, 23.0 and 22.9 ps at SS, TT and FF, with the port registers within
-9.1 and +7.3 ps of the mean (``make layout-targets`` in ``make signoff`` at
commit 80a6363). The build of commit 70249ab, whose routing differed only
around the mended buffers, read 24.8, 19.2 and 20.6 ps, so the skew moves by
about 3 ps from one routing to the next. The slice's skew is 17.4, 11.0 and
10.6 ps. The specification
derives a budget of 30 ps for the skew over the registers and 15 ps for two
linked registers from these figures (Clocks and resets, Clock skew budget).
