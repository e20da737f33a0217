Top: payload store of the issue window
======================================

In the last sign-off power run the issue window's 1,068 registers drew 1.44 mW
of the top's 5.36 mW of register power, the most of any group, and their gated
clock branches about 0.6 mW more. The window compacts by shifting, so when an
older slot is picked every younger slot loads, and in the steady workload
nearly every slot loaded every cycle with its whole 178 bits.

Fix
---

We kept the window's order logic and moved the wide fields out of the slots
(commit 3a0b429):

* A slot now holds the kind, the primary bank and row, and a one-hot pointer
  to one of six payload entries, 23 bits in all.
* An entry holds the word, stamp, fingerprint and secondary row (161 bits)
  behind its own clock gate. It is written once when its item arrives and is
  free again from the cycle after the item is issued or taken as a command.
* The window takes items only while it holds four or fewer, so two entries
  are always free for an arriving pair.
* The lane select, the bind, the map write and the counter read take their
  payload through the pointer. The pointer select adds one AND-OR level after
  the pick on the way to the lane registers and nothing to the pick.

Results
-------

The bench gives the same cycle figures as before, so no port changed its
timing:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_steady_start_ns=8759.7 bench_steady_end_ns=11424
   bench_sustained_updates_per_cycle=1.731 bench_cycles=13072
   bench_entry_to_record_cycles=16 bench_slice_updates_per_cycle=1.532

The "before" column of synthesis is a scratch synthesis of dd36fd2 on the same
build, because the release build's reports come from an earlier netlist. The
lane select arrivals are from a timing run on the synthesized netlists at SS
with ideal clocks and no wires.

=====================================================  ============  ============
figure                                                 dd36fd2       3a0b429
=====================================================  ============  ============
``u_expander`` registers                               1,574         1,610
window registers that shift                            1,068         138
payload registers, loaded once per item                0             966
top registers at synthesis                             15,806        15,842
top cells at synthesis                                 37,873        38,182
worst estimated setup slack at synthesis (ps)          -150.8        -148.7
total negative slack at synthesis (ps)                 -197,703      -23,358
worst lane register arrival, no wires (ps)             655.9         672.5
worst setup slack at placement (ps)                    -16.8         +13.7
=====================================================  ============  ============

At synthesis the worst path of both netlists ends at a window slot after the
pick and the count of removed items. Before the change some 150 endpoints of
the window's payload sat at about -150 ps, and now only the slots' row and
bank bits remain on that path. The placement figure before the change is the
release build's, where the worst path ran into the query crossing, and the
expander's worst was +1.6 ps.

The mutant and coverage draws are unchanged. The two survivors are the ones
recorded before (Bench: mutant survivors and two review corners), with the
window bit renumbered by the smaller slot, and none lies in the new logic.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 714 s
     all: 93.333 % (at least 85), 28 of 30 caught
     control: 100 % (at least 70), 20 of 20 caught
     survivor 4 (all): rtl/qt_expander.sv:227: u_expander.window[88] stuck at 0
       in 'window[j].bank & window[i].bank', in the logic of u_expander.eligible
     survivor 18 (all): rtl/qt_slice.sv:237: '~snapshot' stuck at 1, in the
       logic of u_slice0.idle
   PASS  coverage     lines 99.83 % (1173 of 1175), branches 99.532 % (425 of 427)

The four-state power-up check (``make xcheck``) passes, and the early sign-off
run on the synthesized netlist passed ``constrained``, ``exceptions`` and
``sdc``.

Not checked
-----------

* Power was not measured again, so the saving is not yet a figure.
* The top was not taken through the clock tree, routing or sign-off.
* ``bind_index`` loads whenever lane 0 issues. With an empty head it now takes
  the word of whatever entry the stale pointer names, where it took the stale
  slot before. The map reads it only for a bind, so no port is affected.
