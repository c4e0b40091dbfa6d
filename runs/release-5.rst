Release run 5
=============

``make -j6 -O signoff RELEASE=1 SIGNOFF_CORES=4`` in a clone beside the locked limits with an empty ``build/``, started
at ``8607713`` on 2026-12-23 at 00:02:38. It is the first run of the release schedule: every level's thread count is
fixed (bank 4, merged bank 7, index unit 4, top 6), the merged revision is built at full priority and the base at nice
5, and each level gets one ``--release`` run after a recorded run of the checks that give its figures. It is also the
first run with the partitions' new placement density and global-route layer settings (runs/routing-time-1), so every
level was built again.

How the run went
----------------

The make was stopped twice, each time for a fault in the new sign-off recipes, and started again in the same build
folder after the fix. Each time the make processes alone were stopped, the flow stages that were running finished
and wrote their hashes, and the clone was moved to the fixed commit before the next start.

- At 3,711 s the record runs were found to run the bench alone, in the full run's folder: the commas of the check list
  split the recipe's arguments. The base bank's detailed routing and the merged bank's views finished, and the make
  started again at ``0f2f6b0`` at 3,888 s. That commit also carries review row DR-30's bench checks and the merged
  credit proof at a queue depth of 20.
- At 4,380 s the three record runs were found waiting on each other: ``signoff`` takes its own lock on
  ``runs/signoff.csv``, which the recipe's ``flock`` around it already held. The base top's global placement and the
  merged top's global routing finished, and the make started again at ``69a95f9`` at 4,565 s.

No input of any flow stage changed between the three commits: each start found every stage built before up to date.
The two stops cost the run about 4 minutes on its longest chain (86 s and 165 s of idle time), and the index unit's
sign-off started 35 minutes late, off that chain.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``--release`` verdict
     - setup at SS
     - hold at FF
     - static drop
     - power at TT
     - mutants, all and control
   * - ``bpu_index``
     - ``SIGNOFF PASS``, 34 checks
     - +54.0 ps
     - +6.8 ps
     - 0.66%
     - 42.0 mW
     - 29/30, 15/20
   * - ``bpu_bank``
     - ``SIGNOFF PASS``, 34 checks
     - +162.6 ps
     - +6.9 ps
     - 0.76%
     - 56.9 mW
     - 30/30, 20/20
   * - ``bpu_bank-merged``
     - ``SIGNOFF PASS``, 34 checks
     - +37.0 ps
     - +11.9 ps
     - 0.75%
     - 61.1 mW
     - 28/30, 19/20
   * - ``bpu_top``
     - ``SIGNOFF FAIL``, 33 of 34 checks pass, ``clocks`` fails on port skew at SS
     - +96.3 ps
     - +12.2 ps
     - 1.48%
     - 276.1 mW
     - 29/30, 17/20
   * - ``bpu_top-merged``
     - ``SIGNOFF PASS``, 34 checks
     - +86.6 ps
     - +15.4 ps
     - 1.48%
     - 292.7 mW
     - 30/30, 18/20

Worst paths
-----------

From each level's sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   bpu_index        setup func SS  cfg_threshold[0] (input port) -> u_credits.credit[42]$_SDFF_PN1_     +0.0540 ns
                    hold  func FF  lookup_req_row[115]$_DFF_P_ -> u_retire_buffer.g_entry[6].stored[16]$_DFF_P_ (SI)
                                                                                                         +0.0068 ns
   bpu_bank         setup func SS  lookup_req_row[2] (input port)
                                   -> g_table[0].g_half[1].u_half.u_queue.g_entry[16].u_entry_gate.u_icg +0.1626 ns
                    hold  func FF  g_table[2].g_half[0].u_half.rmw_valid$_SDFF_PN0_
                                   -> g_table[2].g_half[0].u_half.u_sram.u_sram                          +0.0069 ns
   bpu_bank-merged  setup func SS  update_row[50] (input port)
                                   -> g_table[2].g_half[0].u_half.u_queue.g_entry[4].merge_q[0]$_DFF_P_  +0.0370 ns
                    hold  func FF  g_table[2].g_half[1].u_half.lane_taken[7]$_DFF_P_
                                   -> g_table[2].g_half[1].u_half.u_sram.u_sram                          +0.0119 ns
   bpu_top          setup func SS  retire_valid[1] (input port) -> u_edge_retire_gate.u_icg             +0.0963 ns
                    hold  func FF  lookup_pc[43] (input port) -> record_pc[43]$_DFF_P_                   +0.0122 ns
   bpu_top-merged   setup func SS  scan_in[6] (input port) -> u_index                                    +0.0866 ns
                    hold  func FF  u_index -> g_bank[3].update_row[30]$_DFF_P_                           +0.0154 ns

Against release run 4
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run 4
     - release run 5
   * - ``bpu_index`` setup at SS, hold at FF
     - +38.8 ps, +11.5 ps
     - +54.0 ps, +6.8 ps
   * - ``bpu_bank`` setup at SS, hold at FF
     - +145.7 ps, +5.2 ps
     - +162.6 ps, +6.9 ps
   * - ``bpu_bank-merged`` setup at SS, hold at FF
     - +6.6 ps, +9.5 ps
     - +37.0 ps, +11.9 ps
   * - wire length: index, bank, merged bank
     - 100,948, 144,306, 244,451 um
     - 99,269, 153,752, 242,282 um
   * - cell area: index, bank, merged bank
     - 2,014.0, 3,246.4, 5,452.6 um2
     - 2,016.3, 3,226.4, 5,452.4 um2
   * - power at TT: index, bank, merged bank
     - 42.0, 56.9, 61.1 mW
     - 42.0, 56.9, 61.1 mW
   * - partition detailed routing: index, bank, merged bank
     - 2,656, 4,672, 6,492 s (five threads each)
     - 2,376, 3,358, 2,635 s (four, four and seven threads)
   * - ``bpu_top`` setup at SS, hold at FF
     - +68.1 ps, +19.3 ps
     - +96.3 ps, +12.2 ps
   * - ``bpu_top-merged`` setup at SS, hold at FF
     - +87.4 ps, +5.0 ps
     - +86.6 ps, +15.4 ps
   * - power at TT: top, merged top
     - 276.0, 293.0 mW
     - 276.1, 292.7 mW
   * - whole run
     - 27,971 s for the make, then three ``--release`` runs
     - 13,251 s from the first start to the end, every ``--release`` run included

The index unit's hold at FF fell by 4.7 ps. Its worst path is a scan link in functional mode, into the SI pin of a
retire buffer entry, placed anew by the new density. The flow repairs hold at global routing with a 15 ps margin, and
the detailed route took 8 ps of it. The path passes sign-off, and the loss is accepted. The base bank needs 6.5% more
wire, spread over the larger area that its cells now take.

Time line
---------

The run took 13,251 s (3 h 41 min) from the first start to the end, within the five hours set for it, and its exit
status is 2. Peak memory in use was 36.6 GB of 47, sampled every 20 s. ``scripts/run_timeline.py`` places every stage
and sign-off run on one time line from the start of its log and the date of its result (seconds from the first start):

.. code-block:: text

     start     end  seconds  item
       474    3886     3412  bpu_bank/5_2_detail_route.odb        four threads, nice 5
       739    3434     2695  merged/bpu_bank/5_2_detail_route.odb seven threads
      3641    3802      161  merged/bpu_bank/views/bpu_bank.lef
      3888    6766     2878  merged/bpu_top, vars to 6_final.odb six threads
      4007    4065       58  bpu_bank/views/bpu_bank.lef
      4065    8231     4166  bpu_top, synthesis to 6_final.odb   six threads, nice 5
      4703    5325      622    bpu_top/5_1_global_route.odb
      5324    6670     1346    bpu_top/5_2_detail_route.odb
      6670    7919     1249    bpu_top/5_3_eco.odb
      5059    6876          partitions' --release runs        1,495 to 1,662 s each, mutants the slowest
      8231    8530      298  signoff/record-bpu_top-merged
      8532   12372     3841  signoff/bpu_top-merged (--release)  drc 3,840 s
      8553   12188     3635  signoff/bpu_top (--release)         drc 3,634 s
     12372   13251      879  merged frozen comparison, flat timing, clock tree and hand-off views

The longest chain ran through the base revision, not the merged one. The merged top's final database was ready at
6,766 s, but its sign-off runs wait for the base top's final database, their ``[frozen]`` start, which came at 8,231 s.
Before that the base top waited for the base bank, whose detailed routing at four threads and nice 5 ended at 3,886 s,
and then ran at nice 5 beside the partitions' sign-off runs. The chain is therefore the base bank's routing (3,412 s),
the base top's stages (4,166 s, 165 s of it idle at the second stop), the merged top's record run (298 s) and
``--release`` run (3,841 s, bound by ``drc``), and the merged checks and hand-off (879 s). The merged top idled 1,465 s
on the base top. ``c000ec4`` keeps the top's stages at full priority and lets the merged levels' record runs start
without the base's database, which should take most of that wait off the chain. No release run has tried it yet.

Layouts
-------

Each level after routing, from its final stage: the index unit, the base bank and the merged bank, then the base top
and the merged top.

.. image:: img/release-5-index.png
   :width: 340

.. image:: img/release-5-bank.png
   :width: 340

.. image:: img/release-5-merged-bank.png
   :width: 340

.. image:: img/release-5-top.png
   :width: 700

.. image:: img/release-5-merged-top.png
   :width: 700

Power
-----

Power at TT on the bench workload, in mW, from each level's sign-off run (``power``). This is the input for the next
power job, and nothing was changed for it. At a partition the SRAM figure is the macros' power from their Liberty
model plus the 1.8 mW a macro that the limits add, which has no kind, so the kinds sum to the total less 1.8 mW a
macro. At a top the SRAM column holds the partitions' own sign-off power, and the kinds are those of the top's own
cells.

.. list-table::
   :header-rows: 1

   * - level
     - clock network
     - registers
     - combinational
     - SRAMs or partitions
     - internal
     - switching
     - leakage
     - total
   * - ``bpu_index``
     - 0.96
     - 1.28
     - 2.26
     - 37.47
     - 28.28
     - 2.08
     - 0.80
     - 41.96
   * - ``bpu_bank``
     - 2.40
     - 1.35
     - 3.22
     - 49.97
     - 38.31
     - 3.14
     - 1.09
     - 56.94
   * - ``bpu_bank-merged``
     - 3.27
     - 2.04
     - 5.76
     - 49.99
     - 40.69
     - 4.83
     - 1.13
     - 61.05
   * - ``bpu_top``
     - 1.79
     - 2.14
     - 2.42
     - 269.71
     - 3.57
     - 2.76
     - 0.01
     - 276.06
   * - ``bpu_top-merged``
     - 1.82
     - 2.22
     - 2.53
     - 286.17
     - 3.68
     - 2.88
     - 0.01
     - 292.75

The SRAMs are 82 to 89% of each partition's power, almost all of it internal power of their model. In the base bank the
clock network is a third of the logic's power (2.40 of 6.97 mW).

Leakage by threshold voltage, summed per instance at TT by ``scripts/leakage_vt.tcl`` on each level's final database,
in uW. The partitions' views carry no leakage, so a top's rows are its own cells.

.. list-table::
   :header-rows: 1

   * - level
     - LVT cells
     - LVT leakage
     - SLVT cells
     - SLVT leakage
     - SLVT share of the cells' leakage
     - SRAMs
   * - ``bpu_index``
     - 12,997
     - 13.6
     - 1,241
     - 11.2
     - 45%
     - 773.4 (6)
   * - ``bpu_bank``
     - 19,576
     - 23.3
     - 3,519
     - 32.3
     - 58%
     - 1,031.2 (8)
   * - ``bpu_bank-merged``
     - 34,065
     - 39.1
     - 5,119
     - 45.3
     - 54%
     - 1,031.2 (8)
   * - ``bpu_top``
     - 12,834
     - 13.7
     - 101
     - 1.1
     - 7%
     -
   * - ``bpu_top-merged``
     - 12,372
     - 13.7
     - 101
     - 1.1
     - 8%
     -

An SLVT cell leaks about eight times as much as an LVT cell here, so the 9 to 15% of SLVT cells in the partitions give
about half of their cells' leakage. The SRAM model's leakage (129 uW a macro) is 92 to 97% of each partition's.

Not run or open
---------------

- ``bpu_top`` fails ``--release`` on ``clocks``: the port registers' latest clock arrival at SS is 67.1 ps after their
  mean, against 62.5 ps (``rows_valid`` at 588.7 ps, mean 521.6 ps, 55 of 1,370 port registers over). It passes at TT
  (59.9 ps) and FF (54.7 ps), and the merged top passes at every corner. With the partitions' new views the base top's
  ECO stage took 45 delay buffers off 26 clock groups whose latest sink came after its 570 ps target (up to 638 ps
  before, against 608 ps in the earlier build), which most likely pulled the port registers' mean down while the row
  output registers on the south edge kept their arrival. The stage's target does not look at the port registers' spread. The
  own clock tree check fails with it (insertion 628.5 ps against 600 ps and register skew 124.9 ps against 100 ps at
  SS, 105.4 ps at FF), and flat timing of the base hierarchy reads hold at FF of -3.4 ps at 16 endpoints. The merged
  hierarchy passes both (571.7 and 84.9 ps at SS, flat hold +6.8 ps at FF).
- ``make merged-frozen`` fails at the top: 94 M7 supply shapes over a bank stand 64 nm apart in the two
  revisions (``VDD`` at x = 376.832 against 376.768 um), while the outline, the macros and the bank's own grid are equal.
  The two banks' abstracts differ only in their obstructions, which follow each bank's routed wires (one starts at
  0.469 um in the base bank and at 0.517 um in the merged bank), so the top's macro grid over the banks is
  most likely placed from the abstract's extent rather than the outline. This was not traced further.
- The base bank's utilization, 38.9% against 49 to 51% (``make targets``), as listed in ``signoff/pending``.
- Release 1.1 is not marked, because ``bpu_top`` does not pass.
