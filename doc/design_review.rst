Dordogne-QT design review
=========================

Each row is a fault that was shown on the block's plan with a concrete failing
case, and the change that closed it. Findings 1 to 10 were found on the first
plan. Findings 11 to 14 came from a second review of configuration order, reset
entry and the power analysis. Finding 15 came from a third review, of the
power changes of release 1.1 (the SRAM clock gates and the issue window's
payload store), which worked ordinary operation, resets, scan and the
budgets through the changed plan and found no other fault. Findings 16 and 17
came from a fourth review, of the two later power changes of release 1.1: the
parked payload store and the crossbar lane registers, which leave the bands
for the logic column beside the crossbar head, so that the slice inputs cross
the die in one cycle from there. It traced every way an entry is taken and
freed, the intake hold against commands and resets, the clock gates and the
ordering rules, and found no other fault. A finding is serious when its case
breaks a requirement or a port rule, and minor when it only blocks a later
step of the plan.

.. list-table::
   :header-rows: 1
   :widths: 3 33 7 35 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A series in its secondary bucket learns of the overflow only after its
       primary read, so its entries reach the slice later than the stage count
       assumed. With the spare cycles spent on transit registers it breaks 17
       cycles without any contention.
     - serious
     - The stage plan counts the replay: 12 cycles from the primary bucket, 16
       from the secondary. The registered miss of finding 2 and a staging
       register added for placed timing make the extra cycles.
     - ``latency`` (measures a secondary-bucket series)
   * - 2
     - An entry misses its primary while the expander has already issued the
       next pair. Two cycles later its replay needs a bank that one of them
       holds, so three lookups compete for two lanes, and stopping the
       expander would need SRAM data in the same cycle. A same-cycle replay
       also made an SRAM-to-SRAM path of about 570 ps.
     - serious
     - The miss is registered. In the next cycle the replay takes one issue
       slot and its bank ahead of newer entries, and at most one new entry is
       picked on another bank. No SRAM output reaches an SRAM address or the
       expander in the same cycle.
     - ``replay_load`` (order and latency under full load), ``replay_full``
       (all eight replay slots filled behind a waiting crossbar head, then
       released with order per series and a bound on the last replayed
       record), placed timing of ``qt_top``
   * - 3
     - A beat is on the ``out_`` pins with ``out_ready`` low. The output
       registers load on a choice made from the ready of the cycle before, so
       the next beat overwrites it. Waiting for a registered ready instead
       halves the egress.
     - serious
     - A two-entry output buffer beside the east pins. ``out_ready`` drives
       only its load and select, the ``out_`` pins stay within about 100 um,
       and the merge sees a registered count of free entries.
     - ``random_ready`` (no beat lost or repeated), placed timing at 40% and,
       after the ECO, 52%
   * - 4
     - A query to slice 0 waits behind two write-backs while a later query to
       slice 1 reads first. The answer carried no index, so the host takes the
       second state for the first query.
     - serious
     - The answer carries ``q_resp_index``. Answers from one slice stay in
       order, and across slices the order is free.
     - ``queries`` (all slices under update load, matched by index)
   * - 5
     - Entry A of a series leaves on lane 1 and entry B of the same series on
       lane 0 a cycle later, into a full slice. When one credit returns, lane 0
       is served first, B merges before A, and the state keeps A's older prices
       with a false record.
     - serious
     - The older entry of a pair goes on lane 0, a pair moves through the
       crossbar as a unit, and the slice enqueues lane 0 first.
     - ``order_full`` (one slice queue held full)
   * - 6
     - A query for row 63 reaches its slice about eight cycles after
       ``rst_n`` rises, before the sweep has cleared that row, and returns the
       power-up contents.
     - serious
     - ``q_req_ready`` stays low until the sweep ends, and the sweep holds
       every state bank while it runs.
     - ``reset_clk``, ``reset_both`` (query in the first ``qclk`` cycle after
       the reset, on RTL and netlist from a random state)
   * - 7
     - Both pointers of the response FIFO stand at 5 (Gray 0111). ``rst_n``
       alone clears the write pointer in one edge, and the ``qclk`` side can
       sample 0101 and present a stale entry. A short ``qrst_n`` flushes the
       ``clk`` half only briefly, and the answer to a query sent before the
       reset comes back after it.
     - serious
     - Either reset holds both FIFO halves in reset, and they leave it
       together by a handshake. Answers to queries sent before the reset are
       dropped by the rule of finding 13. Each reset's minimum length follows
       from the handshake.
     - ``reset_clk``, ``reset_q``, ``reset_both`` (minimum length, random
       start, each cycle of a transfer)
   * - 8
     - A configuration register behind a clock gate whose enable is its write
       strobe gets no clock edge during reset and leaves reset with its
       power-up value. A valid bit behind a gate can power up set and be taken
       for a real entry.
     - serious
     - Each domain's synchronized reset is ORed into every clock-gate enable
       of that domain.
     - ``reset_clk``, ``reset_q`` from a random state on the netlist, and the
       four-state reset simulation with gating in
   * - 9
     - The pick in cycle 2 needs the primary bank of all four window entries,
       but the hash was computed one stage later and only for the two issued
       entries.
     - minor
     - The hash is computed as each entry enters the window (cycle 1).
     - ``workload`` (pick rate in the sustained figure), placed timing of
       ``qt_top``
   * - 10
     - One part of the plan put every ``q_`` register beside its pin, another
       at mid-height. Registers by the south pins would leave revision C the
       whole die height to cross.
     - minor
     - The query boundary registers sit at mid-height in the east region, and
       the ``q_`` ports are exempt from the beside-the-pin rule.
     - floorplan check, placed timing of ``q_`` to the south edge (base) and
       the north edge (ECO)
   * - 11
     - A map write reaches its bank while an older entry still waits in the
       window for a partner, so the older entry is looked up in the new map. A
       bind on a side path can reach its slice before an older update of its
       index or after a newer one.
     - serious
     - Configuration messages are barriers. They wait for every older lookup
       and replay, and newer entries wait for them. A bind travels through the
       crossbar lanes and the slice queue in order with the updates.
     - ``config_mid``
   * - 12
     - As a reset of one domain begins, one side clears its pointer while the
       other samples it and presents a false query answer. The ``clk`` logic
       can also go into reset while the ``qclk`` side still accepts a request.
     - serious
     - The entry handshake of the interface's Resets section. A side clears
       only after it sees the other side's stop, and the ``clk`` reset from
       ``rst_n`` is applied only after the ``qclk`` side has closed.
     - ``reset_clk``, ``reset_q``, ``reset_both``
   * - 13
     - A query waits in a slice across two ``qrst_n`` pulses. A single epoch
       bit returns to its old value, and the old answer is accepted as
       current.
     - serious
     - No epoch bit. The ``clk`` side drops answers while it is stopped and
       does not release until its count of queries outstanding in the slices
       is zero.
     - ``reset_q`` (``qrst_n`` at each offset of a query's round trip, and
       two pulses of the minimum length back to back while four queries wait
       in slice 0 behind write-backs on their banks). In some of those trials
       a query enters the slice before the first pulse falls and answers after
       the second has fallen, and its answer is dropped
   * - 14
     - The top's locked power table names only the 16 mW of the map SRAMs,
       while 80 mW of slice SRAMs and the slice cells flow through the top's
       M7 to M9 grid. A drop analysis without that load passes a grid sized
       for a sixth of the SRAM current.
     - serious
     - The top's drop analysis loads each slice's supply pins with the slice's
       whole power from the slice's own sign-off run of the same build, over
       the steady window of the sustained workload (the top's configuration
       names no figure), and the M7 to M9 grid is sized for it.
     - the ``ir`` check of the top's sign-off run with that load: in
       ``make signoff`` of release 1.0 with the slices at 35.48 mW over the
       whole workload run, and from release 1.1 on with the slice run's own
       figure over the steady window (run record *Release 1.1: power at the
       sustained workload*)
   * - 15
     - The specification gives the SRAM clock gates no reset term, while the
       interface specification ORs each domain's reset into every clock gate.
       With ``rst_n`` held for four cycles, a design or a checker built from
       the interface opens all 20 SRAM gates and clocks the macros with their
       chip enables low, where the specification clocks none of them.
     - minor
     - The interface specification now ORs the reset into the gates of
       registers only, and states that the SRAM gates have no reset term and
       what the macros see in shift mode.
     - no test: no port shows the difference, since the read data of a macro
       is not used in or just after reset; the four-state check (``make
       xcheck``) runs with the gates as specified
   * - 16
     - In the full replay case every entry of the parked store is held by
       lanes in replay, in the crossbar queue and in the window, and two items
       arrive. Without a free entry an arriving word overwrites one that a
       replay still needs, and the replayed update reaches its slice with
       another entry's prices.
     - serious
     - The window takes items only while two entries are free. The flag is
       registered from the next cycle's busy flags, so it is exact, and no
       holder of an entry waits for the intake, so a held intake always
       resumes. The store asserts that an arrival finds a free entry.
     - ``replay_full`` and ``replay_load``, which fill all 16 entries and
       hold the intake; in the review, copies without the hold and with a
       hold at one free entry failed the locked bench
   * - 17
     - A lane register of a band keeps an earlier pair's data while its lane
       goes to the other band. A slice that read lane data without its valid
       bit would take that stale word.
     - minor
     - The interface specification states that lane data is read only while
       its ``lane_valid`` bit is set. The slice queue loads a slot only under
       the enqueue strobes, which carry it, and the bind flag travels with
       lane 0.
     - every run of the locked bench (a copy that clocked the bind flag with
       lane 1 failed it in the review)
