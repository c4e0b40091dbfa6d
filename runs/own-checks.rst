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

With no mutant every run passes at the bank, the index unit and the top (``signoff run signoff/NAME.toml --only design,bench``). The eleven runs take 16.7 s together at the bank, 17.9 s at the top and 19.9 s at the index unit. The new phases add about 0.9 s to ``test=drops`` and 0.5 s to ``test=queues``. The top's draw on the new bench (``signoff run signoff/bpu_top.toml --only mutants -j 2``) caught 28 of 30 and 17 of 20, within the bars. It has no bench run to compare with from before the change. Its survivors have no new test yet:

- ``u_bank0`` ``g_entry[3].shift_load`` stuck at 1 (entry 3 loads from the entry above whenever it shifts), as in the earlier draw.
- ``core_reset_n`` stuck at 1 on the top's ``discarded`` register, which then keeps its value through a core reset.
- ``u_bank3`` ``entry_valid[4]`` stuck at 1 in ``g_entry[4].shift_load``, in control logic.
- The reset terms of the clock gates ``u_index.u_lookup_gate`` (stuck at 1) and ``u_forward_gate`` of a table half (inverted), in control logic.

The mutants of the index unit were not run again for this change.
