Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, to show that it fails. The bad inputs were scratch copies under ``build/``, never committed.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` on a copy of the placed index unit with one SRAM turned to R0, ``retire_valid[0]`` moved to the north edge, and DFFHQx4 left out of the synthesis don't-use list::

  FAIL  132 pins retire_* on the east edge from 0.0 to 1.0, misplaced: {retire_valid[0]}
  FAIL  no cell within 2.0 um of an SRAM, 1170 found: output2968 _09091_ _09092_
  FAIL  u_snapshot.g_word\[0\].u_sram_a.u_sram pins face east
  FAIL  DFFHQx4 barred in synthesis
  4 checks failed for bpu_index
  exit 1

On the first bank outline (89.1 x 101.25 um) it failed the real build on utilization, as :doc:`partitions-place-1` records.

Four-state reset check
----------------------

``scripts/check_xprop.sh`` on copies of the RTL, each with one fault:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure printed
   * - threshold clock gate without its reset term (DR-5)
     - ``XCHECK FAIL hrdata[0] is x at hclk cycle 9, read of 0x04``
   * - update queue entry gate without its reset term
     - ``XCHECK FAIL hrdata[0] is x at hclk cycle 106, read of 0x0c``
   * - reset of the queue entry valid bit removed
     - ``TRAINED`` reads x, as above
   * - reset of ``rows_valid`` removed
     - ``XCHECK FAIL rows_valid is x at clk cycle 4``
   * - ``lookup_ready`` held at 0
     - ``XCHECK FAIL lookup_ready is 0, not 1, at clk cycle 208``

The script also exits 1 on a missing ``iverilog``, a syntax error, a missing RTL folder, a simulator crash, a run with no PASS line and a time-out. Its model of the clock gate passes no edge while the latched enable is unknown. A model that passes a 0-to-X clock edge, as Icarus does by default, let both DR-5 faults through.

Testbench
---------

A bench copy with a wrong hash rotation failed ``test=lookup`` and ``test=train`` at once. The mutation check of ``signoff`` measures the rest. In the clean-clone run of ``.ci/run`` at ``ea09046`` (depth 20) the bench caught 29 of 30 mutants over all modules of the top and 17 of 20 in control logic, 29 of 30 and 20 of 20 in the bank, and 30 of 30 and 15 of 20 in the index unit (bars 26 and 14).

The control survivors are clock-gate enables whose reset term only gates data qualified by a valid bit, which change no port. At depth 16 the bench had caught 30 of 30 mutants over all modules of the top and 17 of 20 in control logic, 30 of 30 and 19 of 20 in the bank, and 30 of 30 and 15 of 20 in the index unit (bars 26 and 14). Its survivors then changed no port, and one of them needs two pushes into a queue holding depth - 1 entries, which the credit rule never allows.

The bank's own draw (``signoff run signoff/bpu_bank.toml --only mutants -j 2``, depth 20) left three survivors, all in the update queue. Each now has a bench phase written from the queue and discard rules of the interface specification:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - phase that catches it
   * - 18, ``prefix[36]`` stuck at 0 in ``g_table[0].g_half[0]``
     - drops the match of entry 16 from the prefix of entries 17 to 19. When entry 16 is the oldest match and entry 17 does not match, the update leaves without being written and without its credit, and entry 17 is kept twice
     - ``test=queues``, two phases that fill one half of every table with 20 updates to distinct rows and look up each position as the only match, once with no entry above it and once with one
   * - 100, ``blocked_count[3]`` stuck at 0 at the adder in ``g_table[2].g_half[1]``
     - the count never reaches 255, so that half never discards
     - ``test=drops``, in which three updates wait behind stall lookups after a lookup of the head's row has cleared the count. Runs of 255, 256, 258 and 261 blocked cycles must discard 0, 1, 3 and 3 updates a table in each half of every table, which ``DROPPED`` and the weights must show
   * - 101, bit 0 of the cleared count stuck at 0 in ``g_table[0].g_half[0]``
     - the count stays at 0, so that half never discards
     - ``test=drops``, as above

The earlier queues phases missed mutant 18 because their lookups matched pairs of entries, so entry 17 matched whenever entry 16 did. The loop phases check discards only in sum and through the training rate, which a half that never discards need not move. The same mutants run on the new bench fails each of them at its first check:

.. code-block:: text

   18   test=queues  ERROR cycle 11693: tag 7a74 table 0 row 8: weights 0000fe0000000000, expected fffffe0000000000
   100  test=drops   ERROR cycle 4719: 256 blocked cycles: TRAINED 24 DROPPED 124, expected 24 and 128
   101  test=drops   ERROR cycle 1671: 256 blocked cycles: TRAINED 8 DROPPED 12, expected 8 and 16

.. list-table::
   :header-rows: 1

   * - bank mutants, same draw
     - over all modules
     - in control logic
   * - bench before the new phases
     - 29 of 30
     - 18 of 20
   * - bench with them
     - 30 of 30
     - 20 of 20

With no mutant every run passes at the bank, the index unit and the top (``signoff run signoff/NAME.toml --only design,bench``). The eleven runs take 16.7 s together at the bank, 17.9 s at the top and 19.9 s at the index unit. The new phases add about 0.9 s to ``test=drops`` and 0.5 s to ``test=queues``. The top's draw on that bench (``signoff run signoff/bpu_top.toml --only mutants -j 2``) caught 28 of 30 and 17 of 20, within the bars, and left five survivors.

One of them changes a port, and ``test=core_reset`` now ends with a phase for it, written from the reset rules of the interface specification (the core reset clears the counts, and the shortest core reset clears them in the same way):

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - phase that catches it
   * - 7, ``core_reset_n`` stuck at 1 on the top's ``discarded`` register
     - the register takes the bank's discard count in the reset cycle too. After a core reset of a single cycle, the discards made just before ``rst_n`` fell reach ``DROPPED``. A reset of two cycles or more clears the count register behind it while the stale value passes, which is why the short resets of two and three cycles earlier in the test missed it
     - ``test=core_reset``, last phase. One half of every table holds 16 updates behind stall lookups until they are discarded, one a cycle, and ``rst_n`` is low for one cycle in the middle of those discards. Once ``lookup_ready`` is back, ``TRAINED`` and ``DROPPED`` must read 0 and the rows 0

In the top's draw on the new bench (``signoff run signoff/bpu_top.toml --only mutants -j 2``, same 30 and 20 mutants) it fails at the count check:

.. code-block:: text

   7   test=core_reset  ERROR cycle 6841: one-cycle core reset during discards: TRAINED 0 DROPPED 4, expected 0 and 0

The other four change no port of the top in any cycle, so no test can catch them:

- 22, ``g_entry[3].shift_load`` stuck at 1 in a queue of ``u_bank0``, and 102, ``entry_valid[4]`` stuck at 1 in ``g_entry[4].shift_load`` of a queue of ``u_bank3``. Both make that entry load whenever it shifts. This differs from the design only in a cycle in which the entry is empty and no second push lands in it. Valid entries fill the queue from entry 0, so the entry above is empty too, and the entry loads valid 0 and data 0 instead of keeping its stale data. No output reads the data of an empty entry: the match and the oldest-match select are gated by the valid bit, the entry below takes it only when it is valid, and an entry that becomes valid loads new data at that edge. A scratch simulation of the queue beside a mutated copy, with 2 million cycles of random pushes within the credits, lookups and runs of discards, saw the load of entry 3 differ in 2,011 cycles and that of entry 4 in 3,559, and no output of the queue differ. The same comparison with ``shift_load`` held at 0 instead saw outputs differ from cycle 17 on.
- 91, the reset term of ``u_index.u_lookup_gate`` stuck at 1. ``lookup_req_tag`` and ``lookup_req_row`` then load in every cycle instead of on accepted lookups and in reset. Both are used only with the valid of an accepted lookup, and in those cycles both versions hold the same record: a bank reads its request row only with the request valid, and ``rows_tag`` loads only with the valid of the same lookup, two cycles later.
- 103, the reset term of ``u_forward_gate`` inverted in a half of ``u_bank1``. ``forward_row`` then loads in every cycle out of reset, and in reset only with an update in flight. The half reads it only for an update that follows an update of the same row in the cycle before, and that earlier update loaded it in both versions. The sweep writes 0 whatever the source row.

.. list-table::
   :header-rows: 1

   * - top mutants, same draw
     - over all modules
     - in control logic
   * - bench before the new phase
     - 28 of 30
     - 17 of 20
   * - bench with it
     - 29 of 30
     - 17 of 20

With the new phase every run passes with no mutant at the three levels (``signoff run signoff/NAME.toml --only design,bench``). The eleven runs take 21.3 s together at the top, 20.6 s at the bank and 17.9 s at the index unit, on a machine shared with layout runs. The new phase adds 0.1 s to 0.5 s to ``test=core_reset``, and the throughput figures are unchanged (idle 1856.5, busy 886.4 and loop 1000.4 trained a kilocycle). The bank's draw on the new bench (``signoff run signoff/bpu_bank.toml --only mutants -j 2``) still catches 30 of 30 and 20 of 20.

The mutants of the index unit were not run again for this change.

Index unit survivors
~~~~~~~~~~~~~~~~~~~~

The index unit's draw in its sign-off run in the 53% outline (:doc:`closure-1`) caught 29 of 30 mutants over all modules and 15 of 20 in control logic (bars 85% and 70%). None of its six survivors changes a port of the top in any cycle. At the ports of ``u_index`` they change only fields whose valid bit is 0. The interface leaves those values free and nothing reads them, so no test written from the specification can catch these mutants, and none was added. The reasons, step by step:

- 13, ``rehash_valid_a`` stuck at 1 where ``decide_valid`` loads, so that an empty decide stage counts as valid.

  #. A bubble loads ``decide_live_a`` and ``decide_live_b`` with 0, because ``rehash_live_a`` and ``rehash_live_b`` include ``rehash_valid_a`` and ``rehash_valid_b``, and ``rehash_valid_b`` is never 1 without ``rehash_valid_a``.
  #. With both live bits at 0 no half needs a credit, so ``credit_ok`` is 1. ``decide_free`` is then 1 in both versions, and the rehash stage, the pops and the snapshot reads are unchanged.
  #. The bubble issues with ``train_a`` and ``train_b`` at 0, since both include their live bit. ``update_valid`` stays 0, no credit is spent, ``TRAINED`` does not move, and ``previous_trained`` loads 0, which is what the design loads for an empty stage.
  #. The issue also loads ``update_row``, ``update_slot`` and ``update_taken`` from the decide registers. Those load only when a pair moves in, and every pair issues before the next one moves in, so once a pair has issued after a reset the load changes nothing. Before that first issue the update registers can hold an older value than the decide registers, because a reset loads each from the stage before it, and the fields then differ at the ports of ``u_index`` while ``update_valid`` is 0.
  #. The top's copies beside each bank load only when a bit of ``update_valid`` is 1, or in reset with ``update_valid`` held at 0 behind them, and a bank takes a branch's fields only with that branch's ``update_valid`` bit at 1.

- 97, 98, 107 and 109, the reset term of the clock-gate enable of retire buffer entries 22, 23, 10 and 24. Mutants 97 and 107 tie ``!rst_n`` to 0, and 98 and 109 tie ``rst_n`` to 1, which is the same fault. The entry then keeps its contents through a reset instead of loading the retire lanes.

  #. A buffer entry has no valid bit. The occupied entries are given by ``count``, ``head`` and ``tail``, which are on the free-running clock with a synchronous reset, so none of that state is behind the gate.
  #. After a reset ``head`` and ``tail`` are 0 and entries are written in order from the tail through ``entry_write``, which the mutant keeps. Every entry from ``head`` to ``head + count - 1`` has therefore been written since the reset.
  #. A pop needs ``count`` at 1 or more, so the older branch of a pop and its snapshot read come from an occupied entry. The younger branch's snapshot read is made only with ``head_pair``.
  #. An entry not written since the reset reaches a register in two ways: as the younger branch of a pop with ``count`` at 1, and at the first edge of a reset, when the rehash registers load the entries that ``head`` still points to (from the next edge on, ``head`` is 0 and entries 0 and 1 are read). Either way the rehash valid bit of that branch is 0, so its live and train bits are 0. The credit check and the spend ignore it, and ``previous_trained`` masks its outcome and its shared counts for the next pair.
  #. Its slot and outcome still pass to ``update_slot`` and ``update_taken``, with that branch's ``update_valid`` bit at 0, or through the registers of a reset. The top's copies beside the banks load them when the other branch trains or in reset, and a bank takes a branch's fields only with that branch's ``update_valid`` bit at 1.

- 99, ``rst_n`` inverted in the enable of ``u_lookup_gate``. ``lookup_req_tag`` and ``lookup_req_row`` then load in every cycle out of reset, and in reset only for an accepted record, where the design loads them for every accepted record and in reset.

  #. Both versions load at the edge of every accepted record, so whenever ``lookup_req_valid`` is 1 they hold the same request, as for the top's mutant 91.
  #. The top's ``tag_e2`` and ``tag_e3`` follow the tag in every cycle, but ``rows_tag`` loads only with ``valid_e3``, the valid of the request whose tag ``tag_e3`` holds.
  #. The request row beside each bank loads only with ``lookup_req_valid`` and in reset, so after a reset it can differ until the first lookup. The bank uses it with ``lookup_req_valid`` for the read address, the half's lookup valid and the queue's match, and without it only in ``half_select``, which steers ``rows_weight``. The top's pin registers load ``rows_weight`` only with ``valid_e3``, in the cycle after a request row that was loaded with its valid.

A scratch testbench ran each mutated copy beside ``rtl/`` (the copy's modules renamed) for 1,000,000 cycles of random traffic. It compared every output of the top at each falling edge of either clock, and the ports of ``u_index`` in every cycle, each data field only while its valid bit is 1. The traffic came in phases of 300 to 3,300 cycles with lookups in 0 to 100% of cycles, at random rows or from loops of 1, 2 and 8 blocks, up to four retires a cycle with recent and stale tags, single-lane phases, random ``CONTROL`` and ``THRESHOLD`` writes, reads of every register and rare fabric resets. It held 130 core resets of 1 to 140 cycles in mid-traffic, and 393,363 trained branches issued. Registers start at 0 (zero initialization in Verilator), so the old contents that a mutant keeps come from the traffic before a reset.

.. list-table::
   :header-rows: 1

   * - copy
     - cycles in which the mutated state differs
     - cycles in which a ``u_index`` field with its valid at 0 differs
     - top outputs, and ``u_index`` valids, counts and valid fields, that differ
   * - 13
     - 520,916
     - 14,596 (update, branch 0), 14,876 (branch 1)
     - none
   * - 97
     - 58,498
     - 1 (branch 0), 243 (branch 1)
     - none
   * - 98
     - 58,640
     - 274 (branch 1)
     - none
   * - 99
     - 75,410
     - 456,952 (request)
     - none
   * - 107
     - 53,372
     - 270 (branch 1)
     - none
   * - 109
     - 59,321
     - 447 (branch 1)
     - none
   * - entry 10 never written, a fault that must show
     - 950,417
     - 125,405 (branch 0), 192,686 (branch 1)
     - 1,155,838 clock edges at the top, 1,032,510 cycles at ``u_index``

The single branch-0 cycle under mutant 97 is the reset path of step 4. The control draw of the index unit stands at 15 of 20 against a bar of 14, so one more survivor in control logic would fail it.

Merged bank survivors
~~~~~~~~~~~~~~~~~~~~~

The merged bank's first draw (``signoff run signoff/bpu_bank-merged.toml --only lock,design,bench,coverage,mutants -j 2``
on ``a56e024``) caught 19 of 30 mutants and 19 of 20 in control logic, against bars of 85% and 70%. Bench and coverage
passed. Eleven of the twelve survivors sat in the merge logic of the update queue and one in the saturation of a table
half. The bench then gained two sets of cases, written from the merge rule of the specification (section Merged
revision) and the saturation rule of the interface:

- ``test=train`` now takes every slot of both halves of every table to +127 and to -128, two steps back, and onto the
  limit again (four slot and half pairs before). It catches mutant 17, a saturation bit of slot 3 tied off.
- ``test=merge`` gained a section that holds one half of every table with lookups of word 0, so that its queue
  stays in place, and places events at every queue position from 0 to 18 queued entries: a pair that makes two new
  entries from words one bit apart, a pair of which one branch folds and the other makes a new entry, a single fold,
  a pair split across the halves, and a request against an entry of the other direction on its lane, which must not
  fold. Fourteen further rounds place the one-bit neighbours of a word and of its complement at positions 0 to 13.
  Lookups of one word in consecutive cycles then take its entries one at a time, and each row returned is compared
  with a model of the fold rule in the bench. The section runs twice, so that it covers both halves of every table.
  The first round of each pass decides from the rows whether the revision merges (two requests of one word on
  different lanes written together in all sixteen tables) or not, and fails if the tables disagree. It catches
  mutants 8, 12, 13, 20, 22, 26, 28 and 29.

On the new bench the merged draw (same command, same mutants) caught 28 of 30 and 19 of 20, and the base bank's draw
(``signoff run signoff/bpu_bank.toml --only lock,design,bench,coverage,mutants -j 2``) still caught 30 of 30 and 20
of 20. ``test=merge`` grew from 3,914 to 9,254 cycles and ``test=train`` from 4,838 to 6,641. A fault that removed
merging from every half at once would make the merged copy look like the base to this section. The weights would
still be checked, but the grouping checks would pass.

Three survivors remain, 7 and 25 of the whole draw and 94 of the control draw. Each only adds a load of a queue entry
whose valid bit is 0 and stays 0, so none can change a port:

#. An entry's valid bit and its word, lane and direction fields load together, on the entry's own gated clock, so a
   later load that sets the valid bit also writes the fields.
#. Every use of those fields is qualified by the entry's valid bit.
#. The valid entries always form a prefix from entry 0. Mutant 7 (entry 6 shifts in with ``tail[6]`` tied to 1)
   acts only when entries 5 and 6 are both empty, so the valid bit that it loads is that of entry 7, which is 0.
   Mutant 25 (entry 4 shifts in whenever one request arrives) and mutant 94 (entry 3 holds its second request
   whenever one arrives) act only when fewer than two requests arrive, so no second new entry is made and the valid
   bit loaded is 0.

A scratch testbench ran signoff's mutated netlist of the bank beside the bank RTL on the same random traffic, within
the credit limit, for 1,000,053 cycles each, and compared every bank output in every cycle. The top sees a bank only
at those ports.

.. list-table::
   :header-rows: 1

   * - copy
     - cycles in which the mutant changed a load
     - bank output mismatches
   * - no mutant
     -
     - 0
   * - 7
     - 70,148
     - 0
   * - 25
     - 10,558
     - 0
   * - 94
     - 17,888
     - 0
   * - 12, a fault that must show
     - 2,911
     - 5,261 (first in cycle 21,746: ``credit_return`` of table 1 half 0 is 1 for 2)
   * - 8, a fault that must show
     -
     - 4,645

Merged top survivors
~~~~~~~~~~~~~~~~~~~~

The merged top's draw in release run 2 (``make signoff`` on ``65d658a``, :doc:`release-2`) caught 27 of 30 mutants
and 18 of 20 in control logic, within the bars, and left five survivors. Three sit in the fold and shift logic of the
update queue, at entries and branches that the merged bank's own draw did not pick, and each changes the rows that a
lookup returns. ``test=merge`` missed them because it holds every queue in place while requests arrive, and because
the lanes and directions of its folds are drawn at random:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - why ``test=merge`` missed it
   * - 21, the lane compare of the opposite-direction check inverted, branch 0 against entry 11 of table 3 half 0
     - branch 0 folds into entry 11 when it meets the other direction on the entry's lane, and takes an entry of its
       own when both the lane and the direction differ
     - branch 0 met entry 11 once in that half, as a fold whose direction was drawn equal to the entry's. Opposite
       requests on one lane came only from branch 1, at entries 4, 8, 12 and 16
   * - 25, ``update_taken[1]`` stuck at 1 in that check, branch 1 against entry 5 of table 7 half 1
     - a not-taken branch 1 request folds into entry 5 against a taken request on its lane, and no longer folds into
       it when the entry holds a not-taken request there
     - branch 1 met entry 5 twice in that half, both times as a fold on a lane drawn at random, and the mutant acts
       only when the lanes are equal and branch 1 is not taken
   * - 22, the two-push term of ``shift_load`` inverted at entry 15 of table 4 half 1
     - when a lookup takes an entry from a queue of 15 and a pair makes two new entries in that cycle, entry 15 does
       not load, so the younger request is never written and its credit never returns
     - no entry left a queue while requests arrived

``test=merge`` now ends with two kinds of round in each phase, written from the fold rule and the queue rules of the
specification (section Merged revision) and the ordering rule of the interface:

- Four opposite rounds. The 20 requests of one word alternate in direction on one lane, so each meets the youngest
  entry of its word holding the other direction on that lane and must take an entry of its own, one position higher
  each time. The rounds turn which branch and which direction meet each of entries 0 to 18, on a lane and on its
  complement. Lookups in consecutive cycles then take the 20 entries one at a time, and every row is compared with the
  bench's model of the fold rule, as in the earlier rounds.
- One shift round. A branch alone, then 18 pairs of new words, 10 cycles apart. Each pair reaches its half in the
  cycle in which a lookup takes the head, so the queue shifts as both requests take entries and the younger one lands at
  entry 1 for the first pair and at entry 18 for the last. The weight image of every word is read back afterwards. A
  scratch copy of the bench that printed the queue of table 0 saw every pair arrive with a shift and 1 to 18 entries
  queued, in both halves.

The draw on the new bench fails each of the three in ``test=merge``:

.. code-block:: text

   21  ERROR cycle 10374: merge: phase 1, opposite requests on lane 6, entry 0 met by branch 1, lookup 13 of word 76,
       table 3 half 0: 0001000000000000, expected 0000000000000000 (folds at)
   22  ERROR cycle 10734: tag bfcc table 4 row 35: weights 0000ff0000000000, expected 0100ff0000000000
   25  ERROR cycle 9405: merge: phase 0, opposite requests on lane 1, entry 0 met by branch 0, lookup 7 of word 112,
       table 7 half 1: fe00feff00000100, expected fe00feff00000000 (folds at)

The other two survivors are reset terms of clock-gate enables, as in the base top's draw above, and change no port.
A core reset in mid-traffic followed by the first access is already a case of ``test=core_reset`` (lookups offered in
every cycle across the release, and a one-cycle reset during discards), and both mutants survive it:

- 91, the reset term of ``u_index.u_lookup_gate`` stuck at 1. ``lookup_req_tag`` and ``lookup_req_row`` load in
  every cycle instead of with an accepted record or in reset, so they differ only until the next accepted record.
  The request registers beside the banks load only with ``lookup_req_valid`` or in reset, and their reset is a copy
  of the index unit's taken at the same edge, so only a reset that lasts one cycle there can leave them with a
  different row, until the first lookup. A bank uses that row without the valid bit only in ``half_select``, and the
  top's pin registers load ``rows_weight`` and ``rows_tag`` only with ``valid_e3``, a cycle after a request row loaded
  with its valid. The first lookup after the reset loads the same row and tag in both versions.
- 103, the reset term of ``u_forward_gate`` inverted in table 7 half 1. ``forward_row`` then loads in every cycle out
  of reset, and in reset only while an operation is in its write cycle. The half reads it only when
  ``forward_select`` is 1 in a write cycle, which needs an operation in its write cycle in the cycle before, and at
  that edge both versions load it. The first operation after a reset reads the SRAM, because ``rmw_valid`` was 0 in
  its read cycle, and the sweep writes 0 whatever the source row.

A scratch testbench ran signoff's mutated netlist of release run 2, whose merged RTL is that of ``b49251f``, beside
the unmutated RTL for 300,000 cycles of random traffic (lookups in 0 to 100% of cycles, from a pool of up to eight
blocks or at random, up to four retires a cycle of recent records, AHB reads) with 184 core resets of 1 to 12 cycles,
94 of them one cycle long. ``lookup_ready`` rose 171 times, 91 of them with a lookup offered in the first cycle. The
scratch bench compared every output of the top at each falling edge of either clock, and table 7 half 1 forwarded a
row to 27,981 writes.

.. list-table::
   :header-rows: 1

   * - copy
     - top outputs that differ
   * - no mutant
     - 0
   * - 91
     - 0
   * - 103
     - 0
   * - 0, ``add_first_valid`` inverted in the shift of entry 11 of a queue of ``u_bank3``, a fault that must show
     - 2,231 cycles, the first in cycle 33,126

Figures of the draws and benches, each on ``b49251f``, the commit that added the rounds, with every mutant of the
draw the same as in release run 2. The bench times are the sums of the runs' wall times, on a machine shared with a
release build, so they move by a few seconds between runs of the same bench.

.. list-table::
   :header-rows: 1

   * - run
     - over all modules
     - in control logic
     - bench, 12 runs
   * - merged top, release run 2 (``65d658a``)
     - 27 of 30
     - 18 of 20
     - 27.9 s, ``test=merge`` 9,254 cycles
   * - merged top, ``signoff run signoff/bpu_top-merged.toml --only lock,design,bench,coverage,mutants --out
       /var/cache/penafiel/mut/top-merged -j 3``
     - 30 of 30
     - 18 of 20
     - 26.8 s, ``test=merge`` 10,748 cycles
   * - merged bank, release run 2
     - 28 of 30
     - 19 of 20
     - 29.2 s
   * - merged bank, ``signoff run signoff/bpu_bank-merged.toml`` with the same options
     - 28 of 30
     - 19 of 20
     - 29.5 s
   * - base top, release run 2
     - 29 of 30
     - 17 of 20
     - 20.9 s, ``test=merge`` 9,254 cycles
   * - base top, ``signoff run signoff/bpu_top.toml`` with the same options
     - 29 of 30
     - 17 of 20
     - 21.5 s, ``test=merge`` 10,748 cycles

Every run of those draws passed its bench and coverage (400 of 400 lines and 166 of 166 branches at the merged top),
and the survivors of the merged bank (7, 25, 94) and of the base top (22, 91, 102, 103) are the ones argued above. The
bench alone (``--only lock,design,bench``) passes on ``b49251f`` at both revisions of the top and the bank, in 20.5 s
of run time at the base top, 19.3 s at the base bank, 32.6 s at the merged top and 31.0 s at the merged bank, and
``make merged-bench`` passes with the model's 20 worked sequences. ``test=merge`` grows by 1,494 cycles, about 0.5 s.
The index unit's bench, which is the same bench at ``dut.u_index``, and the draws of the index unit and the base bank
were not run again.

Weaknesses that stay:

- The opposite rounds check only requests that must not fold at each position. Requests that must fold (the other
  direction on another lane, or the same direction on the entry's lane) still meet each position once or twice a
  half in the sweep, with the lanes and directions drawn at random, so a fault that acts only on one of those cases at
  one entry can survive.
- The shift round moves the queue by a lookup only. A pair that meets a shift by the head's own read or by a discard
  is not placed at every position.

Short core resets
-----------------

``test=short_reset`` pulses ``rst_n`` low for exactly one ``clk`` cycle and for exactly two, in four kinds of update
traffic, each over consecutive cycles:

- every credit in use: lookups of word 0 alternate between the halves of every table while two branches a cycle
  retire to one half, so every queue holds 16 to 20 entries and its other credits are on their way (offsets 0 to 3)
- a queued update leaving: one half of every table full behind lookups, and a lookup of a queued row in cycle L,
  whose credit leaves the bank in cycle L + 5 (offsets L - 2 to L + 5)
- discards: one half of every table held until it discards an update a cycle (two offsets)
- every credit in use, with back-to-back reads of ``TRAINED``, ``DROPPED`` and ``STATUS`` and a ``THRESHOLD`` write
  across the pulse (offsets 0 to 2)

After each of the 35 pulses the case checks that ``lookup_ready`` is low three cycles after the fall and rises no
sooner than 128 cycles after the release, that the counts read 0, and that all 4,096 rows read zero in 256 lookups
from the first ready cycle. It then trains on the credits. With one half of every table held, 22 branches meet 20
credits and ``TRAINED`` must rise by exactly 20, then the same for the other half, and once both drain every trained
row is compared with the bench's weight image. ``make bench`` also defines ``BPU_TB_QUEUE_CHECK``, under which the
bench adds each half's valid entries and offered pushes, by name inside ``bpu_update_queue``, and fails when the sum
is over the depth. Sign-off bars a bench that reaches inside the design and runs with no define, so the queue check
is left out there, as it must be in a netlist run (``BENCH_DEFINES=``). Sign-off also allows twelve runs, so the case
follows ``test=core_reset`` in one run. ``make bench-short-reset`` runs each pulse width on its own.

The bad input is ``tests/cases/dr26_credit_register.patch`` (review row DR-26) on a copy of ``rtl/``:

.. list-table::
   :header-rows: 1

   * - RTL
     - one-cycle pulses
     - two-cycle pulses
     - run time
   * - ``rtl/``
     - pass
     - pass
     - 21.7 s and 21.3 s alone, ``test=core_reset,short_reset`` 47.4 s
   * - merged copy (``make merged-bench``)
     - pass
     - pass
     - ``test=core_reset,short_reset`` 61.3 s
   * - DR-26 patch
     - fail at the first pulse
     - pass
     - 3.3 s to the failure, 22.4 s for two-cycle pulses

On the patched copy the first one-cycle pulse with every credit in use (``rst_n`` falling in cycle 1,199) gave::

  ERROR cycle 1849: table 0 half 1 offered a push beyond its 20 entries (20 valid, 1 offered)

and the same in every table t at half (t + 1) mod 2. In the
full ``make bench`` run the same pulse fell in cycle 7,874 and failed in cycle 8,524 at table 0 half 1. Built without
the queue check, the model check alone fails on the same pulse (``TRAINED 43 DROPPED 0, expected 42 and 0`` in cycle
1,947, then table 0 row 217 reading 0 where the image holds -1). In a scratch copy of the bench with no limit on
errors (``+pulse_phase=leave +pulse_cycles=1``), only the leaving-update pulse at L + 1 fails,
the pulse whose bank reset cycle is the one in which the credit is on ``credit_return``, so L - 2 to L and L + 2 to
L + 5 pass. The first discard pulse and the first AHB pulse fail too (a run stops at 20 errors, so the later ones
were not reached). ``test=core_reset`` alone passes on the patched copy, because its
one-cycle pulse during discards checks only the counts and one row afterwards.

Not covered: the queue check counts entries, so in the merged revision a second request folded into a full queue's
entry is held to the credits only by the model check. No queue is at 20 entries with credits in flight in the same
cycle, since the two together are the 20 credits.

Reset details
-------------

Review row DR-30 found four reset details missing from the specification, which now states them. The bench checks
each under ``make bench`` at ``e3c99f9``. The checks that name signals inside the design sit under
``BPU_TB_QUEUE_CHECK`` and the new ``BPU_TB_TRANSFER_CHECK``, both set by ``make bench`` and left out of sign-off's
runs, which bar such a bench, and of netlist runs.

.. list-table::
   :header-rows: 1

   * - rule
     - check
     - bad input in ``tests/cases/``
   * - status copies cleared while the stale flag is set
     - copies 0 after every ``hclk`` edge with the synchronized flag set (transfer check), and ``TRAINED`` read in
       every ``hclk`` cycle across the first status transfer after each short core reset (ports)
     - ``dr30_status_masked.patch``, copies gated at the read data instead
   * - four ``hclk`` cycles before the first configuration word after a fabric reset
     - each held word loaded only with its handshake idle (transfer check), over twelve one-cycle fabric resets one
       cycle apart, added to ``test=fabric_reset``
     - ``dr30_config_settle.patch``, a wait of one cycle
   * - seven ``clk`` cycles before the first status word after a core reset
     - the same check, over the short core resets of ``test=core_reset,short_reset``
     - ``dr30_status_settle.patch``, a wait of one cycle
   * - no update held or offered in a half while it clears its rows
     - queue check
     - ``dr30_update_register.patch``, the update register beside each bank left out of the reset
   * - blocked count cleared by the core reset
     - queue check, every count 0 after a reset edge
     - ``dr30_blocked_kept.patch``, the reset term of the count removed

Each patch was applied to a copy of ``rtl/`` under ``build/dr30/`` and run with ``make bench
RTL_DIR=build/dr30/NAME/rtl BENCH_DIR=build/dr30/NAME/bench BENCH_JOBS=3``. Every patch fails exactly one run and
passes the other eleven:

.. list-table::
   :header-rows: 1

   * - patch
     - failing run
     - first failure
   * - status copies masked
     - ``test=core_reset,short_reset``
     - cycle 838, the first core reset (``rst_n`` fell in cycle 830): ``status copies 1 000000f8 00000311 after an hclk
       edge with the stale flag set``
   * - configuration wait of one cycle
     - ``test=fabric_reset``
     - cycle 5,243, the one-cycle fabric reset at offset 3: ``configuration source loads a word with its loop at 0001``
   * - status wait of one cycle
     - ``test=core_reset,short_reset``
     - cycle 5,061, the third short core reset: ``status source loads a word with its loop at 0010``
   * - update register not reset
     - ``test=core_reset,short_reset``
     - cycle 9,942, the third one-cycle pulse with every credit in use: ``table 0 half 0 holds 0 updates and is
       offered 2 while it clears its rows``, and the same in half t mod 2 of every table t
   * - blocked count not reset
     - ``test=core_reset,short_reset``
     - cycle 834, the first core reset: ``table 0 half 1 has a blocked count after a core reset edge``, and eight
       more halves at that edge

On ``rtl/`` (``make bench BENCH_JOBS=3``) and on the merged copy (``make merged-bench BENCH_JOBS=3``) all twelve runs
pass, with the model's 20 worked sequences. ``test=core_reset,short_reset`` takes 51.5 s and 66.3 s, and
``test=fabric_reset`` 9.1 s and 10.4 s, against about 5 s before the one-cycle fabric resets. In that run of each
revision the checks saw 184,320 cycles of row clearing summed over the 32 halves, 3,379 configuration and 3,201
status loads, 1,631 ``hclk`` cycles with the stale flag set, and a half blocked or counting at 798 reset edges (804
merged).

Before the one-cycle fabric resets were added, the configuration patch passed every run. Every fabric reset of the
bench then lasted at least six ``hclk`` cycles, in which the handshake empties whatever the wait. After the reset at
offset 3 the configuration handshake does not recover: the source takes late acknowledges as answers and loads a word
with its loop busy every three to five cycles until the run stops at 20 errors. With the status patch the slave's own
assertion (the held word equals the copy while the acknowledge is up) also fails two cycles after the bench's check
and stops the run.

Built without the transfer check (``BENCH_DEFINES=+define+BPU_TB_QUEUE_CHECK``), the masked patch still fails
``test=core_reset,short_reset`` at the ports. After short core resets 0, 1 and 3 the back-to-back reads return the
old count after zeros (``short reset 0: TRAINED read 00000004 in read 7 of 32 back to back after the fall``, cycle
4,544), and two of the fabric-busy pulses of ``test=short_reset`` fail the older read check in the same way (cycles
40,270 and 41,315). In the other short resets the first status word after the reset is loaded no later than the flag
falls, so the masked copies show nothing old.

Without the transfer check the two wait patches are still caught, by the RTL's own assertions rather than the bench:
the top's check of the held configuration word stops ``test=fabric_reset`` at 6,791 ns, and the slave's check of the
held status word stops ``test=core_reset,short_reset`` at 6,329 ns.

Copies of ``rtl/`` with waits between one cycle and the specification's were run through the failing case alone
(``build/dr30/extra``):

.. list-table::
   :header-rows: 1

   * - wait
     - one cycle
     - two
     - three
     - four
     - five
     - six
   * - configuration, ``test=fabric_reset``
     - fail
     - pass
     - pass
     - as built, pass
     -
     -
   * - status, ``test=core_reset,short_reset``
     - fail
     -
     - fail at cycle 6,638
     - fail at cycle 13,984
     - pass
     - pass

In RTL simulation no synchronizer stage samples a signal just as it changes, so after a one-cycle reset the loop is
idle one edge sooner than the specification's table counts, and waits of two (configuration) and five (status) cycles
pass. The last cycle of each count and the spare cycle rest on the derivation alone.

Not checked: the bank's handling of an update that arrives while it clears its rows. The top never sends one, so no
input at its ports can show it, and the bank's bench is the same bench at ``dut.u_bank0``.
