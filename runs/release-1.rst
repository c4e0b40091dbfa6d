Release run 1
=============

This is the first ``make signoff`` from a clean checkout with an empty ``build/``: commit ``4e412d1``, cloned to a
folder of its own and run as ``make -j3 -O signoff NUM_CORES=7 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record``. It built
every level of the base revision from synthesis to GDS, ECO stage included, signed each off and ran the own checks
of the hierarchy. The merged revision was not part of it, because its targets came in later commits (see Merged
revision below). The clone had no lock folder beside it, so ``lock`` read N/A in every run. The locked limits files
of the clone are those of the project, which ``signoff lock`` compares.

Two changes to the flow went into this run, each from the analysis of the closing runs:

- The top's ``drc`` had failed on 35 markers of V7.AUX.1 (V7 must be inside M7 and M8) beside ``u_bank1``. In the
  channel between the index unit and the bank row, the core grid's M7 straps are cut short by the partitions' macro
  grids, and a VSS strap then met a VSS M8 strap over 20 nm only (123.56 to 123.58 um). pdngen still put an array of
  one row of seven V7 cuts there, 32 nm tall, 12 nm of it outside the M8 strap. ``flow/scripts/pdn.tcl`` now removes
  every supply via from M7 up that is not inside straps of its net on both layers. It removed 10 at the top and none
  in the partitions, and ``check_power_grid`` still finds every shape connected.
- The clock tree across the hierarchy had missed its limits at SS (624.4 ps of insertion and 113.3 ps of skew). On
  the routed top of the closing runs, flat analysis put the partitions' sinks 20 to 26 ps later than their views say,
  since the views are written with the clock pin undriven, while the top's register groups came out 8 to 77 ps
  earlier than the estimate that the tree is balanced on. Matched by the middle of their views, the partitions ended
  about 40 ps later than the top's registers, and their SRAMs set the insertion. The top's balancing now matches
  each partition by its latest sink instead (``group_arrival`` in ``flow/bpu_top/layout.tcl``), which moved the
  partitions' clocks about 35 ps earlier in the tree's own estimate.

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
     - ``SIGNOFF PASS``, 27 checks
     - +38.8 ps (SRAM read data to ``decide_shared_a[3]``)
     - +11.5 ps (``lookup_tag[1]`` to an SRAM write address)
     - 0.67% (at most 0.8%)
     - 42.0 mW
     - 52.9%
   * - ``bpu_bank``
     - ``SIGNOFF OPEN``, 26 checks pass, ``goals`` open on the die area
     - +145.7 ps (``half_select`` to ``rows_weight[42]``)
     - +5.2 ps (``rmw_taken`` to an SRAM write data pin)
     - 0.75%
     - 56.9 mW
     - 38.9%
   * - ``bpu_top``
     - ``SIGNOFF FAIL`` on ``levels`` alone (see below), 26 checks pass, ``goals`` open on the die area
     - +132.6 ps (``u_index/scan_out[3]`` to ``scan_out[8]``)
     - +20.5 ps (``retire_valid[2]`` to ``edge_retire_valid[2]``)
     - 1.31% VDD, 1.48% VSS (at most 2.2%)
     - 276.0 mW
     - channels 10.37 to 11.07 um

The partitions came out as in the closing runs, figure for figure, since their inputs were the same but for the
removed vias, none of which was in a partition. Detailed routing took 7,109 s for the bank (passes of 8,355, 1,634,
1,298, 29, 3, 1, 1 and 0 violations) and 4,673 s for the index unit (4,222, 579, 412, 17, 3, 3, 0), side by side at
seven threads each. The top's took 1,761 s (2,536, 460, 292, 2, 0).

Top
---

.. image:: img/release-1-top.png
   :width: 700

The ECO stage found two slew misses (347.7 and 324.9 ps against 320 ps) and hold under the top's 10 ps floor at FF,
on the flow's extraction of the routed top. It added 2 slew buffers and 19 hold buffers, routed 42 nets again with no
violation, and took 26.7 minutes:

.. code-block:: text

   figure                         before      after
   setup slow                      135.1      135.1
   setup fast                      311.2      311.2
   hold slow                        11.6       42.1
   hold fast                         5.5       23.0
   slew misses                         2          0
   worst slew slack                -27.7       20.9
   nets rerouted                                 42
   routing violations                             0

Sign-off then read hold at FF at +20.5 ps (``retire_valid[2]`` to ``edge_retire_valid[2]``), where the closing run
had -4.5 ps on ``scan_in[21]``. ``drc`` passes: the deck ran 258 rules on 266 of the die's
1,326 windows in 3,189 s and found no marker outside the 19 rules that stock blocks break too. ``lvs``, ``ir``,
``routing`` and the top's mutant draw (29 of 30 and 17 of 20) pass as well.

The run's verdict is ``SIGNOFF FAIL``, on ``levels`` alone: it read ``build/signoff/release-bpu_bank/report.json``,
the bank's ``--release`` run (below), which had been written under ``build/signoff/`` while the top was being signed
off, and which fails. With those folders moved out, ``signoff run signoff/bpu_top.toml --only levels,goals --out
build/top-levels-check`` reads ``levels`` OPEN (the bank's own report says OPEN). ``goals`` is open on the die area
(125,209 um2 against 100,830), as listed in ``signoff/pending``. A ``--release`` output folder belongs outside
``build/signoff/``.

The make target started the top's sign-off run with four jobs. With the session's time in view it was stopped
and the same command was run by hand with twelve jobs (``signoff run signoff/bpu_top.toml -j 12 --record``). The first
of those runs failed ``slack`` on ``signoff/pending`` alone: its row for the top's hold miss no longer matched a
failure. The rows for the hold miss and the drc markers were taken out (``signoff/pending`` of ``a7ffe34``, copied into
the clone), and the run was started again. The own checks of the hierarchy were then run by hand in the clone with the
make targets that ``make signoff`` calls: ``targets``, ``flat-timing``, ``clock-skew``, ``partition-drop``,
``scan-shift-LEVEL`` and ``xcheck``.

Clock tree from the ``clk`` port, flat over the routed hierarchy (``make clock-skew``):

.. code-block:: text

   insertion delay, every sink  FF        385.4    600.0  pass
   skew, registers              FF         79.0    100.0  pass
   insertion delay, every sink  SS        603.7    600.0  FAIL
   skew, registers              SS         95.7    100.0  pass

   level    earliest   latest
   bpu_top     500.2    583.8
   u_bank0     505.4    564.3
   u_index     514.2    577.5
   u_bank2     524.1    583.0
   u_bank1     531.4    590.3
   u_bank3     544.8    603.7

.. list-table::
   :header-rows: 1

   * - figure at SS
     - closing run
     - this run
   * - insertion, latest sink
     - 624.4 ps (SRAM of ``u_bank3``)
     - 603.7 ps (SRAM of ``u_bank3``)
   * - skew over the registers
     - 113.3 ps
     - 95.7 ps
   * - earliest top register
     - 503.4 ps
     - 500.2 ps
   * - ``u_bank3`` latest
     - 624.4 ps
     - 603.7 ps

The partitions moved earlier by 20 to 40 ps, as the tree's estimate had said. ``u_bank3``, at the east end of the
trunk, now has no delay buffer in front of its root (it had two), so its own tree and the trunk set the insertion,
3.7 ps over the limit. Taking it further needs a faster trunk to the east end or a shorter tree inside the bank, and
the top's registers would then have to follow to keep skew within 100 ps. The miss stays in ``signoff/pending``.

Flat timing over the routed hierarchy (``make flat-timing``) passes in both modes at both corners:

.. code-block:: text

   setup  func  FF          272.2          0.0        0  pass
   hold   func  FF            5.2          0.0        0  pass
   setup  func  SS           40.9          0.0        0  pass
   hold   func  SS           34.5          0.0        0  pass
   setup  shift FF          879.3          0.0        0  pass
   hold   shift FF            5.2          0.0        0  pass
   setup  shift SS          641.2          0.0        0  pass
   hold   shift SS           34.5          0.0        0  pass

Worst static drop at each partition's supply pins (``make partition-drop``), unchanged from the closing run:

.. code-block:: text

   rail  partition   drop mV  drop %  worst node (um)
   VDD   u_bank2        9.14    1.31  (313.656, 190.707)
   VDD   u_index        8.85    1.26  (250.128, 86.217)
   VSS   u_bank2        9.46    1.35  (313.656, 190.323)
   VSS   u_index       10.38    1.48  (250.128, 87.993)

``make targets`` passes but for the base bank's utilization, 38.9% against 49 to 51% (``signoff/pending``): 102,170
cells as placed over the hierarchy, 14.9% SLVT, channels 10.37 to 11.07 um. Scan shift passes through every chain of
the three levels (4, 4 and 25 chains), and the four-state check passes.

Release bars
------------

``signoff run signoff/NAME.toml --release`` was run at the partitions on this run's databases, each with its own
``--out``. ``bpu_index``: ``SIGNOFF PASS``, 28 checks (``record`` compares the figures with runs/signoff.csv).
``bpu_bank``: ``SIGNOFF FAIL``, 27 checks pass and ``goals`` fails on the die area, since ``--release`` allows
nothing open. ``bpu_top``: not run in this session, since a second top run takes about
an hour. It would fail on the top's open die-area goal, as the bank's did.

Partitions
----------

.. image:: img/release-1-bank.png
   :width: 400

.. image:: img/release-1-index.png
   :width: 400

Neither partition needed the ECO stage (no miss on the flow's extraction). The bank's worst setup path is
``half_select`` to ``rows_weight[42]`` (+145.7 ps), its worst hold ``rmw_taken`` to an SRAM's write data at FF
(+5.2 ps), and its drop 0.75% at an SRAM clock buffer beside the eastern SRAM column. The index unit's worst setup
path is SRAM read data to ``decide_shared_a[3]`` (+38.8 ps), and its drop 0.67%.


Not run
-------

- The merged revision. Its build folder, sign-off configurations, frozen-layout comparison and hand-off targets
  came in commits after ``4e412d1``. A run of the merged bank's detailed routing on three threads beside this run
  reached 13,724 violations after its first pass in 85 minutes and was stopped, so that the base run kept the cores.
- ``make handoff``, which came after ``4e412d1`` as well.
