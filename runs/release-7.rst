Release run 7
=============

``make -j6 -O signoff RELEASE=1 SIGNOFF_CORES=4`` in a clone beside the locked limits with an empty ``build/``, at
``6a5af67``, which release 1.2 is. It started on 2026-12-24 at 02:31:40 and ended at 07:09:23, 16,663 s (4 h 38 min)
later, within the five hours set for the run, without a stop and with nothing else running beside it. It is the first
release run that builds the top ECO's rule for a chain's first delay buffer (``97842e3``, runs/top-eco-clock-2).

The make ended with exit status 2, from the one listed miss: the base bank's utilization (``make targets``).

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
     - ``SIGNOFF PASS``, 34 checks
     - +116.9 ps
     - +17.5 ps
     - 1.48%
     - 276.0 mW
     - 29/30, 17/20
   * - ``bpu_top-merged``
     - ``SIGNOFF PASS``, 34 checks
     - +93.9 ps
     - +12.9 ps
     - 1.48%
     - 292.8 mW
     - 30/30, 18/20

The recorded runs of each level's figure checks wrote ``runs/signoff.csv`` with the values that it already held: every
figure of the file is the same as in release run 6 for the partitions and the base top, and as in runs/top-eco-clock-2
for the merged top. The port skew of ``clk`` at SS is 23.2 ps at the base top and 31.5 ps at the merged top, against
62.5 ps.

The base top's ECO took 41 delay buffers off the core clock's groups and moved 5 between a branch and its groups, the
same edits as in release run 6. The merged top's ECO took 14 off, one more than in release run 6: ``u_bank3``'s chain
lost its last delay buffer (612.0 ps before the ECO, 574.4 ps with two fewer, none left). Its stage log gives the same
figures as runs/top-eco-clock-2 line for line.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base hierarchy
     - merged hierarchy
   * - flat timing, setup at SS and hold at FF, functional mode
     - +57.5 ps, +6.8 ps
     - +57.5 ps, +6.8 ps
   * - flat timing, shift mode
     - +648.3 ps, +6.8 ps
     - +661.6 ps, +6.8 ps
   * - insertion and register skew at SS, from the ``clk`` port
     - 576.4 ps, 72.7 ps
     - 570.6 ps, 84.8 ps
   * - insertion and register skew at FF
     - 363.0 ps, 62.1 ps
     - 362.6 ps, 69.5 ps
   * - partition drop (``make partition-drop``): the top's static drop at each partition's supply pins
     - 0.90 to 1.31% on VDD, 1.30 to 1.48% on VSS (``u_index``); the script tabulates and compares with no limit
     - not run: ``make signoff`` runs it on the base top only
   * - ``make merged-frozen``
     -
     - passes at the bank (39,679 supply shapes equal) and the top (194,934)
   * - targets
     - fails on the base bank's utilization only (38.9% against 49 to 51%), as listed
     - pass

Scan shift of every level, the four-state check and the reset proof passed (``early-checks``); the reset proof's bad
input ``dr26`` failed as it must. ``make targets`` gives 102,362 cells as placed and 14.9% SLVT over the base hierarchy,
and 164,141 cells and 13.1% SLVT over the merged one.

Worst paths
-----------

From each top's sign-off reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``). The partitions'
slacks equal release run 6's (runs/release-6, "Worst paths").

.. code-block:: text

   bpu_top          setup func SS  scan_in[6] (input port) -> u_index                                   +0.1169 ns
                    hold  func FF  u_index -> g_bank[1].update_slot[1]$_DFF_P_                         +0.0175 ns
   bpu_top-merged   setup func SS  retire_valid[0] (input port) -> u_edge_retire_gate.u_icg             +0.0939 ns
                    hold  func FF  u_index -> g_bank[3].update_row[30]$_DFF_P_                         +0.0129 ns

Against release run 6
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run 6
     - release run 7
   * - merged hierarchy: insertion and skew at SS
     - 589.1, 103.4 ps (skew over the limit)
     - 570.6, 84.8 ps
   * - merged hierarchy: insertion and skew at FF
     - 372.9, 79.8 ps
     - 362.6, 69.5 ps
   * - merged hierarchy: flat setup at SS, hold at FF
     - +53.1, +6.8 ps
     - +57.5, +6.8 ps
   * - merged hierarchy: flat setup at SS in shift mode
     - +656.5 ps
     - +661.6 ps
   * - merged top ECO: delay buffers taken off
     - 13
     - 14
   * - merged top wire length
     - 278,253 um
     - 278,255 um
   * - sign-off ``drc`` of the base and the merged top
     - 3,344 s and 3,645 s
     - 5,575 s and 6,238 s
   * - whole run
     - 15,585 s from the first start, with a stop
     - 16,663 s, without a stop

Every other figure of the verdict table and the base hierarchy's own checks is equal to release run 6's.

Time line
---------

``scripts/run_timeline.py`` gives the stages and sign-off runs (seconds from the start):

.. code-block:: text

     start     end  seconds  item
       276    2518     2242  bpu_index/5_2_detail_route.odb         four threads, nice 5
       381    3699     3318  bpu_bank/5_2_detail_route.odb          four threads, nice 5
       736    3786     3050  merged/bpu_bank/5_2_detail_route.odb   seven threads
      3922     9157           bpu_top, synthesis to views           six threads, full priority
      5937     8617     2680    bpu_top/5_3_eco.odb
      4200     8153           merged/bpu_top, vars to views
      6304     7645     1341    merged/bpu_top/5_3_eco.odb
      9098    15337     6239  signoff/bpu_top-merged (--release)    drc 6,238 s
      9566    15141     5575  signoff/bpu_top (--release)           drc 5,575 s
     15337    16663     1326  merged frozen comparison, flat timing, clock tree and hand-off views

The longest chain ran through the merged bank's routing, the merged top and its sign-off run. The two tops' ``drc``
checks took 1.7 times as long as in release run 6, and they set the run's length; the cause was not traced. At release
run 6's times the run would have ended about 2,600 s earlier.

Layouts
-------

The base top and the merged top after routing, from their final stages:

.. image:: img/release-7-top.png
   :width: 700

.. image:: img/release-7-merged-top.png
   :width: 700

Not run or open
---------------

- The base bank's utilization, 38.9% against 49 to 51% (``make targets``), as listed in ``signoff/pending``.
- The top's clock tree still reads the branch wires across the index unit short at its balance on global routes; the
  ECO corrects for it after routing (runs/top-eco-clock-1).
- Power was not broken down again: every level's total equals release run 6's.
- The slower ``drc`` was not traced.
