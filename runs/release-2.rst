Release run 2
=============

This is the first ``make signoff`` that builds both revisions: commit ``65d658a``, cloned to a folder of its own
beside the locked limits, with an empty ``build/``, and run as ``make -j5 -O signoff NUM_CORES=5 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record``. It built every level of the base and of the merged revision from synthesis to GDS, ECO stage
included, signed each off, and ran the own checks of both hierarchies and the hand-off views of both. The merged
revision reuses the base's index unit. ``lock`` passes in every run: the clone's locked limits equal the lock.

Four changes to the flow and the merged RTL went into this run, each from the analysis of the run records before it:

- ``eco/merge.patch``: the two checks that the merged revision adds to the queue RTL start after the first reset, and
  stand outside synthesis (``ifndef SYNTHESIS``). In the merged top's gate-level run of runs/merged-1, the banks'
  ``rst_n`` comes from the top's reset synchronizer and read 1 before any reset, so every test stopped at its first
  clock edge. The merged bank now synthesizes to 37,307 cells (37,156 in runs/merged-1).
- ``flow/scripts/eco.tcl``: a level's edits (the top's clock balance) are routed and extracted before any repair, and
  repair runs in up to two passes, each routed and extracted before the next is judged. In runs/merged-1 the hold
  repair had read an edited clock net on an estimate (+22.0 ps) that the extraction then put at +1.8 ps.
- ``flow/bpu_top/cts.tcl``: the top's ungated registers are grouped by the nearest trunk tap within squares of 40 um
  (bands of 40 um from south to north before). A group of fewer registers than the tree builder's cluster size hangs
  on its root buffer alone, and in runs/merged-1 one band had put ``core_reset_n`` 70 um from its root, at 82.4 ps of
  clock slew at TT against 60 ps.
- ``flow/scripts/detail_route.tcl``: the repair rounds after detailed routing, which had never run, are taken out.
  The stage counts violations with the router's own figure (``detailed_route_num_drvs``) and stops on any.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static drop
     - power at TT
     - utilization as placed
   * - ``bpu_index``
     - ``SIGNOFF PASS``, 28 checks
     - +38.8 ps
     - +11.5 ps
     - 0.67%
     - 42.0 mW
     - 52.9%
   * - ``bpu_bank``
     - ``SIGNOFF OPEN``, 27 checks pass, ``goals`` open on the die area
     - +145.7 ps
     - +5.2 ps
     - 0.75%
     - 56.9 mW
     - 38.9%
   * - ``bpu_top``
     - ``SIGNOFF OPEN``, 27 checks pass, ``goals`` (die area) and ``levels`` (the bank is open) open
     - +68.1 ps
     - +19.3 ps
     - 1.48%
     - 276.0 mW
     - channels 10.37 to 11.07 um
   * - ``bpu_bank-merged``
     - ``SIGNOFF OPEN``, 28 checks pass, ``goals`` open on the die area
     - +6.6 ps
     - +9.5 ps
     - 0.75%
     - 61.1 mW
     - 55.1%
   * - ``bpu_top-merged``
     - ``SIGNOFF OPEN``, 28 checks pass, ``goals`` (die area) and ``levels`` (the merged bank is open) open
     - +87.4 ps
     - +5.8 ps
     - 1.48%
     - 293.0 mW
     - the base's

Every open item is a row of ``signoff/pending``: the die-area goal of each level but the index unit, whose outline
grew for the full merge rule (review row DR-24), and the top's ``levels``, which follows the bank's OPEN verdict.

How the run went. ``make signoff`` built and signed off every level, and ran the own checks, the scan shift
simulations, the four-state check and both revisions' hand-off views. Two of its steps were stopped by hand and run
again by hand in the clone, on the same databases:

- The merged top's sign-off run (``make merged-signoff-bpu_top``) was stopped after its gate-level runs had begun to
  pass. It would have failed on the two rows of ``signoff/pending`` that this run mended, since sign-off fails a row
  under which nothing fails. The rows were taken out (``signoff/pending`` of ``8cef5fe``, copied into the clone), and
  ``signoff run signoff/bpu_top-merged.toml -j 8 --record`` ran again in full.
- The base's ``make flat-timing`` was stopped by the same hand, by mistake, while it ran; ``make flat-timing`` then ran
  again in the clone on the same netlists and parasitics, and its figures are those below.

So the make target's own exit status is a failure, for those two stops and for the listed target misses.

Partitions
----------

The base bank and the index unit came out as in release run 1, figure for figure: the same router passes (bank 8,355,
1,634, 1,298, 29, 3, 1, 1 and 0 violations; index unit 4,222, 579, 412, 17, 3, 3 and 0), the same slack, drop and
power. Their detailed routing ran at five threads here and at seven there. Neither needed the ECO stage.

- ``bpu_index``: worst setup at SS SRAM read data to ``decide_shared_a[3]`` (+38.8 ps), worst hold at FF
  ``lookup_tag[1]`` to an SRAM address (+11.5 ps), drop 0.67%, 42.0 mW at TT, mutants 29 of 30 and 15 of 20.
- ``bpu_bank``: worst setup ``half_select`` to ``rows_weight[42]`` (+145.7 ps), worst hold ``rmw_taken`` to an SRAM's
  write data (+5.2 ps), drop 0.75%, 56.9 mW, mutants 30 of 30 and 20 of 20.
- ``bpu_bank-merged``: worst setup ``update_row[50]`` to a queue entry's merge field (+6.6 ps, a port budget into the
  fold logic), worst hold ``scan_in[0]`` to a queue entry (+9.5 ps), drop 0.75%, 61.1 mW, mutants 28 of 30 and 19 of
  20 (the three survivors of runs/own-checks, "Merged bank survivors"). Loop training rate 1,937.8 per 1,000 cycles
  against its own goal of 1,800; idle 1,996.0 and busy 1,132.7. ``frozen`` passes: pins, pin order and outline equal
  the base bank's final database.

.. image:: img/release-2-merged-bank.png
   :width: 400

The merged bank places at 55.1% (window 54 to 56%) with 35,966 cells as placed, 14.0% SLVT. Its detailed routing
took 6,492 s (13,879, 2,143, 1,454, 67, 2, 2 and 0 violations), and the ECO stage found no miss on the flow's
extraction. Read-modify-write and fold regions at SS on the flow's extraction (``make merged-rmw-paths``, commit
``0c4d2c1``, on this run's database; at ``19be720`` it gives the same figures, and prints "RMW PATHS FAIL: a region
has no path" on the index unit, which has none of these registers):

.. code-block:: text

   region                                         worst path                                                      slack
   forwarding loop, to forward_row                forward_select to forward_row[9], table 3 half 0               261.7
   read-modify-write, to the SRAM's write pins    forward_select to the SRAM's wdata_in[30], table 1 half 0      162.2
   fold, from registers to queue entries          head_valid to entry[35], table 2 half 1                        317.9
   fold, from the ports to queue entries          update_row[50] to g_entry[4].merge_q[0], table 2 half 0          9.1

The forwarding loop and the fold close in one cycle at SS with room. The bank's margin is in the port budgets into
the fold logic: sign-off reads that last path at +6.6 ps, 20 ps less than in runs/merged-1, whose synthesis of the
merged bank differed (37,156 cells against 37,307 here).

Top
---

.. image:: img/release-2-top.png
   :width: 700

``bpu_top``: ``SIGNOFF OPEN``, 27 checks pass and two are open: ``goals`` on the die area (listed) and ``levels``,
since the bank's own verdict is OPEN. Worst setup at SS is ``retire_valid[0]`` to the enable of
``u_edge_retire_gate`` (+68.1 ps; two hold buffers of an earlier stage sit on that input), worst hold at FF
``u_index`` to ``g_bank[3].update_row[59]`` (+19.3 ps). Static drop 1.48%, power 276.0 mW at TT, clock slew 44.8 ps at
TT, mutants 29 of 30 and 17 of 20, ``drc`` clean (258 rules, 4,119 s at six jobs).

The tree stage gave the core clock 43 groups (the ungated registers by squares of 40 um, the clock gates and the
partitions). Detailed routing took 1,430 s (2,459, 398, 233 and 0 violations). The ECO stage then ran its new passes:

.. code-block:: text

   Took 13 delay buffers off the core clock's groups for a latest sink of 570.0 ps at most
   edits:   routed 10 nets again, 0 violations, extracted
   repair1: 92 hold buffers and 1 slew buffer, routed 186 nets again, 0 violations, extracted

   figure                         before      after
   setup slow                      143.9       66.8
   setup fast                      300.8      290.9
   hold slow                         4.3       39.3
   hold fast                         0.7       19.3
   slew misses                         1          0
   worst slew slack                -36.1       20.0
   passes                                         2
   run time (min)                              42.6

The hold it left, +19.3 ps at FF on the extraction, is what sign-off read.

Merged top
----------

.. image:: img/release-2-merged-top.png
   :width: 700

The merged top ran the top's flow with the merged bank's views and the base's index unit. Detailed routing took
1,400 s (2,833, 363, 240, 3, 3 and 0 violations). The ECO stage took 3 delay buffers off the groups of ``u_bank3``,
``u_bank1`` and ``u_index``, routed and extracted them, and then repaired in two passes:

.. code-block:: text

   figure                         before      after
   setup slow                       77.5       96.8
   setup fast                      265.0      275.7
   hold slow                        19.2       23.8
   hold fast                         6.0        5.8
   cells inserted                               310
   nets rerouted                                816
   routing violations                             0
   passes                                         3
   run time (min)                              54.9

Its hold repair found 311 endpoints under the margin and put in 39 hold buffers, but its later rounds did not move
the worst path (a scan input of ``g_bank[1].rows[0]`` at FF), so hold stayed under the top's 10 ps floor on the flow's
extraction; the second repair pass changed nothing that mattered and cost about 15 minutes.

Sign-off (``signoff run signoff/bpu_top-merged.toml -j 8 --record``, run by hand in the clone as said above):
``SIGNOFF OPEN``, 28 checks pass and two are open, ``goals`` on the die area
(listed) and ``levels``, since the merged bank's verdict is OPEN. Worst setup at SS is ``u_index`` to ``scan_out[8]``
(+87.4 ps), worst hold at FF the scan link ``g_bank[0].rows[255]`` to ``g_bank[1].rows[0]`` (+5.8 ps). Static drop
1.48%, power 293.0 mW at TT, clock slew 46.9 ps at TT, ``drc`` clean (3,939 s at eight jobs).

Both misses of runs/merged-1 are mended: ``clocks`` passes 16 of 16 items (clock slew within 60 ps at TT), and
``gatesim`` passes 24 of 24 on the synthesized and final netlists with the banks' merged RTL. ``frozen`` passes:
pins, pin order and outline equal the base top's final database.

The top's mutant draw passes its bars, 27 of 30 and 18 of 20, but leaves five survivors, three of them in the merged
queue's fold logic that the merged bank's own draw did not hit: ``bpu_update_queue.sv:140``, the lane compare of the
opposite-direction check inverted (survivor 21) and ``update_taken[1]`` stuck at 1 in it (25), and
``bpu_update_queue.sv:289``, a shift load inverted (22); and two reset terms of clock-gate enables
(``bpu_index.sv:115``, 91; ``bpu_table_half.sv:180``, 103), of the kind that runs/own-checks shows change no port.
The first three are listed as bench weaknesses: they were not analysed in this run, and they have no better test
yet.

Own checks
----------

Base hierarchy, on the final netlists and parasitics that sign-off writes:

.. code-block:: text

   clock clk from its port (make clock-skew)
   insertion delay, every sink  SS        569.8    600.0  pass
   skew, registers              SS         79.0    100.0  pass
   insertion delay, every sink  FF        365.2    600.0  pass
   skew, registers              FF         62.3    100.0  pass

   level    earliest   latest   (SS)
   u_bank3     490.9    549.7
   u_bank1     494.7    553.6
   u_index     494.7    558.0
   u_bank0     507.4    566.3
   u_bank2     507.9    566.8
   bpu_top     509.0    569.8

   flat timing (make flat-timing), worst slack in ps
   setup  func  SS           41.0      hold   func  SS           29.2
   setup  func  FF          281.0      hold   func  FF            5.2
   setup  shift SS          661.4      hold   shift SS           29.2
   setup  shift FF          890.6      hold   shift FF            5.2

   partition drop (make partition-drop), worst node of each partition
   VDD   u_bank0  0.90%   u_bank1  1.30%   u_bank2  1.31%   u_bank3  1.02%   u_index  1.26%
   VSS   u_bank0  1.30%   u_bank1  1.31%   u_bank2  1.35%   u_bank3  1.30%   u_index  1.48%

The clock now meets 600 ps at SS with 30 ps to spare (603.7 ps in release run 1, 566.7 ps in runs/top-clock-1).
``make targets`` passes but for the base bank's utilization, 38.9% against 49 to 51% (listed): 102,170 cells as
placed, 14.9% SLVT, channels 10.37 to 11.07 um, index unit 52.9%.

Merged hierarchy (``make merged-frozen merged-checks``):

.. code-block:: text

   FROZEN PASS outline, 8 macros and 39679 supply shapes equal     (bank against the base's final database)
   FROZEN PASS outline, 5 macros and 195836 supply shapes equal    (top)

   clock clk from its port (make clock-skew on the merged netlists)
   insertion delay, every sink  SS        566.0    600.0  pass
   skew, registers              SS         86.6    100.0  pass
   insertion delay, every sink  FF        361.0    600.0  pass
   skew, registers              FF         70.6    100.0  pass

   level    earliest   latest   (SS)
   bpu_top     479.4    543.8
   u_bank0     485.6    549.9
   u_bank1     489.9    554.2
   u_index     492.1    555.4
   u_bank2     500.9    565.1
   u_bank3     501.7    566.0

   flat timing, worst slack in ps
   setup  func  SS           41.0      hold   func  SS           23.8
   setup  func  FF          270.0      hold   func  FF            5.8
   setup  shift SS          664.5      hold   shift SS           23.8
   setup  shift FF          890.8      hold   shift FF            5.8

Flat hold at FF is +5.8 ps, the figure that the merged top's ECO stage left on the flow's extraction and could not
lift to its 10 ps floor (runs/merged-1 read -3.7 ps flat, after a hold repair judged on an estimated clock net). The
worst hold path into or out of a partition has +17.8 ps (``u_index`` to ``g_bank[1].request_row[8]``). ``make targets TARGETS_REVISION=merged`` passes but for the
cell count of the hierarchy, 164,137 against about 108,000 (listed): the merged bank places 35,966 cells at 55.1%.

Detailed routing time
---------------------

Detailed routing is most of each partition's run: 4,672 s for the base bank, 6,492 s for the merged bank and
2,656 s for the index unit at five threads, against 1,430 s for the base top. The first three passes take nine
tenths of it (the bank: 14, 26, 19 and 13 minutes for its first four). Global routing does not explain it: the base
bank's global route ends with 16.6% of the routing resources in use and no overflow, 24% on M2 and 28% on M3, under 10%
on M4 to M6. The violations sit on M2 at cell pins: of the bank's 8,355 after the first pass, 3,681 are M2 end-of-line
keep-outs, 1,131 M2 rechecks, 618 M2 end-of-line spacing and 575 M2 shorts. The placer packs cells to its target
density of 0.62 (with one site of padding in the bank) whatever the outline's utilization, so the base bank at 38.9%
has clusters of dense rows with empty space between, and the merged bank, at 55% and 39,185 cells, starts with 13,879.
Two changes would test this: a target density near the level's utilization for the base bank, and a higher global
route adjustment on M2 and M3 to move wires up. Neither has been run; both change every partition's placement.

Not run
-------

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` ran on this run's databases at the partitions, each with its own ``--out``
outside ``build/signoff/``: ``bpu_index`` ``SIGNOFF PASS``, 29 checks (``record`` compares the figures with
runs/signoff.csv); ``bpu_bank`` ``SIGNOFF FAIL``, 28 checks pass and ``goals`` fails on the die area, since
``--release`` allows nothing open. ``bpu_bank-merged`` ``SIGNOFF FAIL``, 29 checks pass and ``goals`` fails on the die area. The tops were not run with ``--release``: each takes over an hour, and
each would fail on its open die-area goal as the bank does.

Not run or not finished
~~~~~~~~~~~~~~~~~~~~~~~

- The merged revision's hand-off views. The step in ``make signoff`` called ``make handoff`` for the merged build
  folder without the merged RTL folder, so make read the base RTL's hash there and began to synthesize the base RTL
  into ``build/merged``. It was stopped at synthesis, before any database was replaced, and the Makefile now passes the
  folder (``6493269``). The stopped step had already removed the hash beside the merged bank's synthesized netlist,
  so a rerun in this clone would rebuild the merged revision, about three hours; it was left for a later run. The
  base's hand-off views were built (``build/handoff``).
- The three new survivors of the merged top's mutant draw (above) have no better test yet.
- Repeating the merged hand-off step by hand at four threads rebuilt ``vars.tcl`` of the merged levels with
  ``-threads 4``; every stage after synthesis hashes ``vars.tcl``, so the thread count alone would have redone the
  merged revision from its floorplan. It was stopped, and ``vars.tcl`` rebuilt at five threads.
