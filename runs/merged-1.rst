Merged revision, first full build
=================================

The merged revision (``eco/merge.patch`` on a copy of the frozen RTL, ``make merged-rtl``) was built from synthesis to
GDS in ``build/merged`` with the flow of the base: ``make merged-final-bpu_bank NUM_CORES=10``, then
``make merged-final-bpu_top NUM_CORES=6`` at ``c9d35c3``, with the base's index unit reused (databases and views of
release run 1). The bank's synthesis, floorplan, placement, tree and global route came from the previous session's
trial at the same inputs (``make`` found them up to date); every later stage ran here. Sign-off ran with
``make merged-signoff-bpu_bank`` and ``make merged-signoff-bpu_top`` (``SIGNOFF_FLAGS=--record``) at ``e3d89e8``.
This is not a clean ``make signoff`` run: the merged revision has not yet been part of one.

Bank
----

.. image:: img/merged-1-bank.png
   :width: 500

The bank places at 55.0% in the shared outline (``make targets TARGETS_REVISION=merged``, window 54 to 56%), with
35,867 cells as placed, 13.7% SLVT. Detailed routing took 6,148 s at ten threads, with 13,724, 2,244, 1,660, 32, 4, 4
and 0 violations after its passes (the base bank: 8,355 to 0 in 7,109 s at seven threads). The ECO stage found no
miss on the flow's extraction (setup +32.2 ps at SS, hold +10.4 ps at FF) and wrote the database unchanged.

Sign-off (``signoff/bpu_bank-merged.toml``): ``SIGNOFF FAIL`` on ``goals`` alone, 28 checks pass. The goal that
fails is the die area, 13,605 um2 against 10,812, the outline that both revisions share (see
``bpu_bank:goals:die_area_um2`` in ``signoff/pending``); with a row for the merged configuration the verdict reads
OPEN. ``frozen`` passes: pins, pin order and outline equal the base's final database. The loop goal passes:

.. code-block:: text

   figure                                   base (release run 1)   merged
   bench_trained_per_kcycle_loop            (base bench)           1937.8   goal at least 1800
   bench_trained_per_kcycle_idle                                   1996.0
   bench_trained_per_kcycle_busy                                   1132.7
   setup slack at SS                        +145.7 ps              +26.4 ps
   hold slack at FF                         +5.2 ps                +10.4 ps
   power at TT                              56.9 mW                61.1 mW
   static drop                              0.75%                  0.72%
   mutants, all and control                 30/30, 20/20           28/30, 19/20 (bar met)

The worst setup paths at SS are port budgets into the merge logic: ``lookup_req_row[1]`` to the enable of a queue's
merge clock gate (+26.4 ps), ``update_slot[2]`` to a queue entry (+30.2 ps) and ``update_taken[1]`` to an entry's
merge field (+33.9 ps). The worst hold at FF is ``sweep_count[2]`` to an SRAM (+10.4 ps).

The first sign-off run of the bank failed ``gatesim`` on ``test=train`` at seed 2, in the synthesized and final
netlists alike, and the RTL bench failed there too, in the base as well. The bench drove two weights to their limits
with too few records (see :doc:`top-clock-1`, Bench fix). After the fix the second run passed ``gatesim``, 24 of 24.

Read-modify-write and fold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the flow's ``6_final.odb`` and its extraction, with ``scan_en`` at 0 (one STA session, slow libraries):

.. code-block:: text

   region                                   worst path                                          slack
   forwarding loop, to forward_row          forward_select to forward_row[12], table 0 half 1  +213.1 ps
   read-modify-write, to the SRAM's wdata   forward_select to the SRAM, table 3 half 0         +154.4 ps
   fold, from registers to queue entries    g_entry[3].above_valid to entry[85], table 0       +350.7 ps
   fold, from the ports to queue entries    update_slot[2] to entry[85], table 0               +34.5 ps

The forwarding loop and the fold close in one cycle at SS with room; the bank's margin is in the port budgets.

Weakness found: with ``+verilator+rand+reset+2`` and seeds 3 and 4, an assertion that the merged queue adds
(``bpu_update_queue.sv``, one entry marked last for each queued word) fires at the first clock edge, before the
reset has reached the queue through the top's reset synchronizer, whose random first value is 1. The assertion
should wait for a reset seen. The frozen RTL of this revision is not changed here; the bench and ``gatesim`` do not
run the RTL with random initial values, and the seeds with zero initial values pass.

Top
---

.. image:: img/merged-1-top.png
   :width: 700

The merged top ran the top's flow unchanged, with the merged bank's views. Detailed routing took 2,167 s at six
threads (2,568, 453, 258, 3 and 0 violations). The ECO stage took 4 delay buffers off the clock groups of
``u_bank1``, ``u_bank2``, ``u_bank3`` and ``u_index`` for a latest sink of 570 ps, added 48 hold buffers and routed
102 nets again with no violation in 31.1 minutes. On the flow's extraction it left setup at +77.1 ps (SS) and hold at
+1.8 ps (FF, ``u_index`` to ``g_bank[3].update_row[31]``), under the top's 10 ps floor: the hold repair read that
path on an estimate of the edited clock net and saw +22.0 ps.

Sign-off (``signoff/bpu_top-merged.toml -j 8 --record``) was stopped after 3,067 s, before ``drc``, ``levels`` and
``goals`` had finished, to leave the cores to the last CI run of the session. Up to then, ``slack`` (30 items, hold included), ``frozen``, ``lvs``, ``ir``, ``routing``, ``mutants`` and 19 other checks pass;
two fail:

- ``clocks``: 16 register clock pins over the 60 ps slew limit at TT, 82.4 ps at ``core_reset_n``. The tree builder
  put that register, placed at x = 374 um, on a leaf whose buffer and other 15 loads sit at x = 280 to 305 um. The
  base top passes the same check.
- ``gatesim``: every test stops at its first clock edge on the assertion that ``eco/merge.patch`` adds at the end of
  ``bpu_update_queue.sv``. Under the top's gate-level netlist the banks run as RTL, and their ``rst_n`` comes from the
  top's reset synchronizer, whose first value is 1, so the assertion reads the queues before any reset. A guard that
  waits for a reset was written and tried, but it changes the merged bank's synthesis (37,339 cells against 37,156,
  ABC's mapping moves), which would rebuild the merged revision from synthesis; it was left out of this session.

``make merged-frozen`` passes: outline, macros (8 in the bank, 5 at the top) and every supply shape equal the base's
final databases. ``make merged-checks`` ran flat timing until its time limit of this session: setup and hold pass in
the functional mode at SS, and hold fails at FF by 3.7 ps on one path through ``u_index``, the path that the ECO left
at +1.8 ps. The merged clock tree (``clock-skew``) was not measured.

Hierarchy targets
-----------------

``make targets TARGETS_REVISION=merged`` on the placed databases: every target passes but the cell count of the
hierarchy, 163,746 as placed against about 108,000 (97,200 to 118,800). Each merged bank places 35,867 cells against
the base's 23,278: the full merge rule (two requests a row in any lanes, folds into the read-modify-write, credits
per request) costs about 12,600 cells a bank, where the specification's "Merged revision" estimates about 2,200. The
miss is listed in ``signoff/pending`` under ``targets``.
