Design review
=============

The plan of Penafiel-BPU was reviewed against the requirements before design work. The reviewers worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards) and reported each fault with a case that fails. The plan was then fixed, and the
Specification and Interface pages describe the fixed design.

The table keeps the result. Bench runs are runs of the testbench ``bpu_tb`` with the named ``+test``. The status says
what has been run: "passes" names the commit at which it passed, and "open" marks a test or run that does not exist
yet or has not reached the stage that covers the finding.

Findings
--------

DR-1 to DR-14 come from the review of the plan. DR-15 was found later, by the reference model and the bench, and a
second review of the plan reached it again. DR-16 to DR-20 come from that second review, and DR-21 to DR-23 from a
review of the plan's changes after the first full pass. DR-24 to DR-28 come from a review of the merged revision's
microarchitecture before its RTL was written. DR-29 and DR-30 come from a review of the specification's account of a
short core reset, made from the requirements and the specification alone after DR-26 was closed.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A loop of one fetch block with a lookup every cycle takes the read port of the rows that its own updates need,
       so those halves run out of credits and training stops.
     - high
     - The oldest queued update of the row that a lookup reads takes the lookup's read data, searched over every
       entry of the queue.
     - ``test=loops`` (loops of 1, 2 and 8 fetch blocks), ``test=queues`` (the oldest match leaves from anywhere in a deep queue), ``test=workload`` (``trained_per_kcycle_loop``)
     - bench passes at ``87d0e2c``
   * - DR-2
     - Six register stages put the rows on the pins six cycles after their record.
     - high
     - The bank returns rows from the SRAMs through the half multiplexer without a register, and the top registers
       them at the pins.
     - ``test=lookup`` (exactly five cycles on every lookup), routed timing of the top at SS
     - bench passes at ``87d0e2c``; routed timing open
   * - DR-3
     - With ``hresetn`` synchronized in two stages, a threshold write in the first cycles after reset completed with
       OKAY and was lost.
     - high
     - ``hresetn`` is released in step with ``hclk``, timed as an ``hclk`` input and used directly as the slave's
       synchronous reset.
     - ``test=fabric_reset`` (write and read in the first cycle after ``hresetn`` rises)
     - passes at ``87d0e2c``
   * - DR-4
     - A not-taken branch with a saved sum of -39 that shares one weight with the older, taken branch of its pair was
       corrected to -40 by its own sign instead of -38, so it did not train.
     - medium
     - Each earlier trained branch adds +1 if taken and -1 if not for every table where its row and slot match, in
       13 bits, and misprediction uses the saved sum.
     - ``test=correction`` (both signs, three earlier branches, a stalled pair, sums at plus and minus the threshold, one shared table at a time for each of the 16 tables)
     - passes at ``87d0e2c``
   * - DR-5
     - The threshold register, gated by its write strobe, never loaded its reset value when no write came during
       reset.
     - medium
     - Every ``bpu_clock_gate`` enable is the group's enable or the reset.
     - four-state simulation (``scripts/check_xprop.sh``), ``test=ahb`` (reset values)
     - bench and four-state check pass at ``87d0e2c``
   * - DR-6
     - About 275 row bits of ``u_bank1`` and ``u_bank2`` had to cross the index unit or share the request channel.
     - medium
     - Row pins on the outer part of the bank's south edge, request pins on the inner part, with ``u_bank2`` and
       ``u_bank3`` mirrored.
     - ``scripts/check_floorplan`` in CI (pin sides, macro orientation), congestion map of the first placement run
       of the top
     - floorplan check passes at ``7e3fa4a``; top congestion map open
   * - DR-7
     - The merged bank fills 54.6% of an outline frozen for both revisions, placement growth of 5 to 10% takes it to
       56 to 58%, and a smaller queue misses the idle goal.
     - medium
     - ``UPDATE_QUEUE_DEPTH`` is set from the first placed count within 14 to 24, and the outline is fixed at RTL
       freeze from the placed base and a trial synthesis of the merged bank.
     - first placement run records in ``runs/``, utilization check of ``scripts/check_floorplan``
     - base placed at 50.2% and merged trial at 54.5% of the outline; outline frozen at RTL freeze
   * - DR-8
     - A trunk on M7, which runs north and south, could not run east to the banks.
     - low
     - The trunk runs east on M6 in the channel between the rows, on kept tracks, and drops on M7.
     - the top's clock tree stage (``flow/bpu_top/cts.tcl``), ``make clock-skew`` across the hierarchy
     - passes on the final netlists of every level: 557.4 ps of insertion and 90.5 ps of skew at SS from the ``clk``
       port to every register and SRAM (runs/route-2)
   * - DR-9
     - A scan flop in front of each partition's ``scan_en`` would load chain data in shift, so the partitions would
       capture instead of shifting.
     - low
     - ``scan_en`` is buffered, never registered, and timed in ``shift``.
     - ``scripts/scan_shift.py`` through every chain of every level, and the chain checks of ``scripts/check_floorplan``
     - scan shift and chain checks pass on the placed netlists of every level; shift timing passes in the sign-off
       runs of every level and in flat timing (runs/route-2)
   * - DR-10
     - The east-edge retire registers stood 135 um from ``u_index``, against 30 um for a partition input.
     - low
     - A second retire stage beside ``u_index``, which costs one cycle of training latency and no throughput.
     - ``scripts/check_floorplan``, placed timing in the first placement run records
     - floorplan check and placed timing pass at ``7e3fa4a``
   * - DR-11
     - A stale snapshot found after the buffer was a drop that the drop accounting did not allow.
     - low
     - The dropped count records full-buffer and stale-snapshot drops, and no update is dropped after a branch is
       decided.
     - ``test=drops`` (a branch retired after 128 newer lookups)
     - passes at ``87d0e2c``
   * - DR-12
     - After a core reset alone, ``lookup_ready`` waited for a configuration transfer that only a write or a fabric
       reset would start.
     - low
     - Both handshakes start a new transfer as soon as one completes.
     - ``test=core_reset`` (reset in mid-traffic, lookup in the first cycle after ``lookup_ready`` rises)
     - passes at ``87d0e2c``
   * - DR-13
     - Eight upright SRAMs with their pin channels need about 99 um in a bank 89 um wide.
     - low
     - Two rows of two tables, each table's halves facing across a shared pin channel.
     - bank floorplan in the first placement run records, macro checks of ``scripts/check_floorplan``
     - placed, see runs; check passes
   * - DR-14
     - A lookup that read both halves of a table would leave no read port for updates under load.
     - low
     - A lookup reads only the half named by bit 0 of its row.
     - ``test=workload`` (``trained_per_kcycle_busy``)
     - passes at ``87d0e2c``
   * - DR-15
     - A loop of one fetch block that starts while the queues of its table halves hold updates to other rows takes
       those halves' read ports every cycle. The queued updates never read, the halves run out of credits and
       training stops until the loop ends. A second review of the plan reached the same case from a loop whose
       history changes for its first blocks, so that branches retired behind it target other rows. The model
       (``bpu_model.py loop-entry``) gave 0 to 4 trained per 1,000 cycles against 1,000 from empty queues.
     - medium
     - A half discards its oldest update in the 256th blocked cycle in a row, and in each further one, and returns
       its credit. ``DROPPED`` counts each discarded update as one of a branch's sixteen, through the bank's
       ``stat_discarded`` port. The loop trains at the full rate about 300 cycles after it starts.
     - ``test=loops`` (a loop entered after 200 cycles of lookups at changing rows, at least 900 trained per 1,000
       cycles from 606 cycles on, discards counted in ``DROPPED``), ``bpu_model.py loop-entry``
     - bench passes at ``8374d14`` with the fix (1,000.7 trained per 1,000 cycles), 0.0 before it
   * - DR-16
     - A fabric reset lands while the core is about to take a threshold of 25, and the fabric's registers return
       to 38 at the next ``hclk`` edge. If the core took the live registers, all six changing bits could be caught
       half-way, and the core would train with any threshold from 0 to 63 for the whole fabric reset. A core reset
       could mix the counts in the same way.
     - medium
     - None needed. Each side sends a held word of its own, loaded only when a transfer starts and never by reset,
       and waits after its reset until a cut request has been answered, so the far side takes the old word or the
       cut one, whole.
     - ``test=fabric_reset`` (ten fabric resets at successive ``hclk`` cycles with every bit of the word changing,
       threshold and enables measured in the core during each), ``test=core_reset`` (counts read back to back
       across a reset in mid-traffic, eight short resets at successive cycles), assertions in ``bpu_top`` and
       ``bpu_ahb_slave`` that the held word equals the one taken while the acknowledge is up
     - bench passes at ``8374d14``, with and without the fix of DR-17. Both assertions fire when the held word also loads
       during reset, and the status one when the sending side waits one cycle after its reset.
   * - DR-17
     - The core is reset alone for 10,000 cycles. Its side of the status transfer is in reset and sends nothing,
       so ``STATUS`` keeps reading ready, with the old counts, until the first transfer after the reset. Software
       that resets the core and polls for ready goes on before the tables are cleared.
     - medium
     - A flag in the core domain, set by the core reset and cleared when the first status transfer after it
       starts, is synchronized into ``hclk`` and holds the fabric's copies of ready and the counts at zero.
     - ``test=core_reset`` (status read during a 2,000-cycle core reset and in the first ``hclk`` cycle after it,
       ``STATUS`` polled until ``lookup_ready`` rises, short resets of two and three cycles)
     - bench passes at ``8374d14`` with the fix, failed before it
   * - DR-18
     - The snapshot SRAMs keep their records through a core reset alone. A block whose lookup came while
       ``lookup_ready`` was low is not stored, so when its branch retires with the tag that its slot held before the
       reset, the tag check passes and the branch trains sixteen rows of the old PC and history, counted as trained.
     - medium
     - The index unit writes every snapshot slot after reset, during the banks' 128-cycle row clearing, with a tag
       whose bit 0 differs from the slot's. Such a branch then fails the tag check and is dropped and counted in
       ``DROPPED``.
     - ``test=core_reset`` (branches with the tags of records from before a reset in mid-traffic, in slots not
       written since, from the first cycles of ``lookup_ready``, and a branch of a slot not written since power-on)
     - bench passes at ``8374d14`` with the fix, failed before it
   * - DR-19
     - The correction counted the pair issued last, however long before. A branch trained in cycle 100 moved a
       weight that a later branch, looked up in cycle 500, already saw in its saved sum of 38. Retired in cycle 600
       with nothing issued between, that branch was corrected to 39 and did not train. Whether a pair could issue its
       older branch alone was not stated.
     - medium
     - The previous pair is the one that left the decision stage as the pair entered it. A cycle with the stage
       empty clears it and a wait for credits keeps it. A pair issues only as a unit, so its younger branch keeps
       the older one as its earlier branch.
     - ``test=correction`` (pairs 0, 1, 2 and 5 idle cycles apart, a branch trained 400 cycles before, a pair whose
       younger branch has no credits, pairs stalled on credits), the reference model ``bpu_model.py``
     - bench passes at ``8374d14`` with the fix, failed before it
   * - DR-20
     - In the merged revision, a weight at +127 has a taken update queued, and a not-taken update of the same row
       and slot folds into that entry. Applied in order with saturation the weight ends at 126, but an entry that
       kept the net change leaves 127. Weights reach the limits only after more than 120 steps one way, so short
       random runs miss it.
     - low
     - Folded updates must give the weight that applying them in arrival order, saturating after each, gives. The
       merge patch folds only updates in one direction, so opposite updates keep their own entries and order.
     - ``test=train`` (opposite updates queued together and back to back at +127 and -128), on the base RTL and
       on the merged copy
     - passes on both at ``8374d14``; no change was needed
   * - DR-21
     - Row 17, lane 5 at +126. Operation A (+1 on lane 5) is in the read-modify-write with room. A pair brings X0
       (-1 on lane 5) and X1 (+1 on lane 5). X0 cannot join A and takes entry E, X1 joins A. A writes 127 and E then
       writes 126, but arrival order (A, X0, X1) gives 127.
     - high
     - A request folds into the read-modify-write only when that operation is the youngest of its row, with no
       queued entry of the row behind it, an entry just made by the older request of the same pair included.
     - ``test=merge`` (the sequence at +126, and mirrored at -127), checked against the reference model, on the
       base RTL and on the merged copy
     - passes on both at ``65d658a`` (CI, and the bench of release run 2)
   * - DR-22
     - The trial's fold sat in series with the forwarding loop, about 150 ps on the update path against +149.9 ps of
       unplaced slack, so the full rule started with no margin before wires, and an outline chosen by utilization
       alone could not be fixed once frozen.
     - high
     - The fold is decided a cycle early against the operation in its read cycle and registers a per-lane step of
       -2 to +2, so the forwarding loop is unchanged. The bank outline is chosen from a placed and globally routed
       trial of the full rule at 54 to 56% with positive slack on the update paths at SS, before the base's final run.
     - placement and global-route record of the merged bank, and the merged bank's sign-off slack
     - passes in release run 2: the merged bank signs off with +6.6 ps of setup at SS (a port budget into the fold);
       the forwarding loop has +261.7 ps and the fold from registers +317.9 ps on the flow's extraction
   * - DR-23
     - Six SRAMs at 1.8 mW over the shrunken index unit (6,840 um2) with logic at the bank's density draw about
       2.25 W/mm2, 11% above the bank row, and the drop analysis puts that current on the index unit's pin centre
       line, so a mesh that just meets 2.2% over the banks gives about 2.4% there.
     - medium
     - Each partition's M6 supply pins are crossed at their middle by a VDD and VSS pair of M7 straps, and the M8 and
       M9 mesh takes a 2 um strap a rail every 5.4 um. Each partition's worst node is reported on its own.
     - ``ir`` of the top's sign-off run, and ``make partition-drop`` (worst node of each partition)
     - passes in release run 2: the top's ``ir`` passes at 1.48%, and the worst node of each partition is 1.26%
       (VDD) and 1.48% (VSS) at ``u_index``, 1.02% to 1.35% at the banks
   * - DR-24
     - The full merge rule adds far more than the requirements' 2,200 cells a bank. Two row compares and six more bits
       in each of the 160 entries of a bank come to about 4,200 cells before any fold logic, and the outline fixed at
       RTL freeze (104.004 x 103.950 um) holds only 3,000 to 4,400 added cells at 54 to 56%.
     - high
     - The bank outline is sized from the placed merged bank. The first placement of the full rule gave 35,764 cells
       and 69.5% in the old outline, so both revisions take a 116.64 um square bank, in which the merged bank places
       at about 55% and the base at about 39%. The locked die-area goals now state this outline (at most 13,605 um2
       for the bank and 125,210 um2 for the top). The base's utilization window of about 50% no longer holds, and
       stands in ``signoff/pending`` with that reason.
     - placement and global-route record of the merged bank in both outlines (run record "Closure"); the die-area
       goals in every sign-off run from release run 4
     - outline changed; the base bank's utilization window stands in ``signoff/pending`` (release run 3: 38.9% as
       placed)
   * - DR-25
     - The planning table of "Sizes and margins" (an 89 x 101 um bank, a 385 x 193 um top) contradicts the outlines
       fixed at RTL freeze, and a 104 um bank row cannot fit a 2:1 top of that height.
     - medium
     - The table gives the frozen and the resized outlines with the measured area of a placed cell.
     - Specification, "Sizes and margins", "Outlines as built"
     - fixed in the specification with the figures of release run 2
   * - DR-26
     - A core reset that the synchronizer holds for a single cycle can leave a half with one credit more than its
       queue has entries. A credit returned in the reset cycle reaches the top's credit register after the index unit
       has reset its counts, so 21 requests can meet a 20-entry queue.
     - medium
     - No change. The RTL does not have the hazard: the top's credit return register is cleared by the core reset,
       and every register of the credit loop is reset by a copy registered from the synchronizer's output on the same
       edge, so one cycle of synchronized reset restarts the loop (Specification, "Reset of one domain"). The
       integration notes drop the three-cycle rule for ``rst_n``. The hazard as stated is kept as a bad input,
       ``tests/cases/dr26_credit_register.patch`` (the credit return register left out of the reset).
     - bench run ``test=core_reset,short_reset``: 35 one- and two-cycle pulses over update traffic (every credit in
       use, an update leaving, discards, AHB reads), with a push check at every queue under ``make bench``, on both
       revisions. ``make reset-proof``: k-induction on the whole top with ``rst_n`` free, base and merged at the
       queue depth of 20. On the patch, both fail at the first one-cycle pulse and pass with pulses of two cycles or
       more (runs/reset-credits-1).
     - closed: the hazard is not in the RTL. Bench and proof pass at ``94053de``, and fail on the patch
   * - DR-27
     - In the merged revision, a write enable or lane enable that is not qualified by the operation's valid bit steps
       a weight again in every idle cycle after a write, and a credit count of entries rather than requests loses a
       credit on every write of a two-request entry, until training stops.
     - medium
     - The write is ``sweep_active | rmw_valid`` and each lane's mask is ``sweep_active | (rmw_valid & lane_enable)``.
       ``credit_return`` counts requests, 0 to 2 a half in the merged revision.
     - ``test=merge`` (credits of a folded entry, idle cycles after a fold), on the merged copy
     - passes at ``65d658a`` (CI, and the merged bank's bench and gate-level runs in release run 2)
   * - DR-28
     - The fold chain of the merged revision could start from the discard decision, which depends on the lookup's
       row in the same cycle, and so put the lookup input in series with both pushes' fold decisions.
     - low
     - The head that a discard may remove is excluded from the fold targets by a registered flag (its blocked count
       at the limit), which loses an occasional fold and never a request.
     - merged bank's sign-off slack
     - passes in release run 2 (+6.6 ps at SS, on a port budget)
   * - DR-29
     - The specification said that the top clears its own logic from the synchronized reset and that the partitions
       see their reset one edge later. Read so, a one-cycle reset leaves the partitions running for a cycle after the
       top's registers left reset: a credit or an update crosses into the reset loop (a half with 21 requests), a stale
       ``init_done`` can raise ``lookup_ready`` for a cycle in the sweep, and a discard reaches the cleared counts.
     - high, as written
     - The RTL registers every copy, the top's own included, from the synchronizer on the same edge, and only
       ``lookup_ready`` is also cleared from the synchronizer's output. The specification ("Clocks, modes and resets",
       "Reset of one domain") now says so.
     - ``make reset-proof`` (all reset copies equal, and the credit loop for every reset width);
       ``test=core_reset,short_reset`` (counts, ``lookup_ready`` and the sweep after each pulse)
     - fixed in the specification; bench and proof pass at ``94053de``
   * - DR-30
     - The specification does not say whether the fabric's status copies are cleared or masked while the stale flag
       is set, does not derive the four- and seven-cycle waits of the status transfer, and does not say what a queued
       update does during the sweep or whether the blocked count is reset.
     - low
     - The specification ("Configuration and status transfers", "Reset of one domain") now states each detail as the
       RTL behaves. While the synchronized stale flag is set, every ``hclk`` edge clears the status copies and drops
       any word that arrives, so they hold zero when it falls. The waits are the receiving side's three cycles
       (two synchronizer stages and the acknowledge register), rounded up to two ``hclk`` or five ``clk`` cycles,
       plus the two stages of the sending side's acknowledge synchronizer, and a reset of at least one cycle gives
       one to spare. No update is queued during the sweep, because the queues and every stage from the retire inputs
       are cleared on the reset edge and retires wait for ``lookup_ready``. An update that reached a half during the
       sweep would be lost to the sweep's write with its credit returned. The core reset clears the blocked count,
       which the sweep would clear anyway.
     - ``test=core_reset,short_reset`` and ``test=fabric_reset`` under ``make bench``, on both revisions. The
       transfer check (``BPU_TB_TRANSFER_CHECK``) finds the copies zero after every edge with the flag set, and each
       held word loaded only with its handshake idle, over one-cycle fabric resets at twelve offsets and the short
       core resets. The queue check (``BPU_TB_QUEUE_CHECK``) finds no update held or offered in a half while it
       clears its rows, and no blocked count after a reset edge. ``TRAINED`` is read back to back across the first
       status transfer after each short core reset. Bad inputs ``tests/cases/dr30_status_masked.patch``,
       ``dr30_config_settle.patch``, ``dr30_status_settle.patch``, ``dr30_update_register.patch`` and
       ``dr30_blocked_kept.patch`` (runs/own-checks, "Reset details")
     - closed, bench passes at ``e3c99f9`` on both revisions and fails on each patch. These checks reach inside the
       design, so they run under ``make bench`` only, never in sign-off. Open for two parts: the bank's handling of
       an update that arrives during the sweep is stated but not checked, because no input at the top's ports can
       make one arrive, and the last cycle of each wait and its spare cycle cover synchronizer stages that resolve
       late, which RTL simulation never shows (waits of two and five cycles pass the bench)

Items settled in design
-----------------------

The review left four items to the design. Each was settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 40 22 10

   * - item
     - settlement
     - covered by
     - status
   * - what a lookup accepted between the fall of ``rst_n`` and the synchronized reset returns
     - Rows that return are correct, and records accepted in the last five cycles before ``lookup_ready`` falls may
       return none.
     - ``test=core_reset``
     - passes at ``65d658a`` on both revisions
   * - size of the merge row search at 16 entries a half
     - A search of every entry by both pushes cost up to +8,400 cells a bank. The trial patch compares only the
       older branch's push with every entry, on a 10-bit row and slot key, and adds 2,948 placed cells at depth 20.
     - run record "Trial synthesis of the merged bank"
     - measured on the trial patch
   * - static drop at the top at about 2 W/mm2
     - Each bump site feeds the M9 straps as a source spread over a pad-sized area.
     - static IR drop of the top in sign-off
     - passes in release run 2 (1.48% against 2.2%)
   * - width of the channels between banks
     - About 10 um, within the 12 um limit.
     - ``scripts/check_floorplan``
     - passes in release run 2: 10.37 to 10.39 um between banks
