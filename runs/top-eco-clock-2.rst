Merged hierarchy's register skew after release 1.1
==================================================

Release run 6 (runs/release-6) left the merged hierarchy's register skew at SS at 103.4 ps against 100 ps, with an
insertion of 589.1 ps. This record traces the cause and builds the fix on main after release 1.1. The build started
from an empty ``build/`` at ``c8aeccf``, which has release 1.1's flow, with ``make -j4 merged-final-bpu_top
final-bpu_top`` at the Makefile's thread counts. It gave the same flat figures as release run 6, so only the top's ECO,
fill and final stages were run again with the fix.

Cause
-----

``make clock-skew`` on that build, from the flow's own netlists and extraction (``6_final.v`` and ``6_final.spef`` of
each level), reads 589.1 ps of insertion and 103.4 ps of register skew at SS, the figures of release run 6. The spread
of each level (ps, late arrival at SS):

.. code-block:: text

   level    earliest   latest
   u_bank2     485.7    550.7
   u_bank0     490.5    555.5
   u_bank1     495.6    560.5
   bpu_top     500.2    567.9
   u_index     508.2    565.4
   u_bank3     524.2    589.1

Each merged bank spreads its registers over 65 ps, so the banks' roots must lie within 35 ps of each other. The skew
runs from ``u_bank2``'s earliest register to ``u_bank3``'s latest, 38.4 ps apart. The top's ECO had brought every
other partition to a latest sink of 570 ps or less, but not ``u_bank3``:

.. code-block:: text

   Clock group clock_root_buffer_u_bank2: latest sink 591.7 ps, 553.3 ps with 2 delay buffers fewer (1 left)
   Clock group clock_root_buffer_u_bank3: latest sink 612.0 ps, 593.1 ps with 1 delay buffers fewer (1 left)

Since release 1.1 the ECO keeps the first delay buffer of each chain (runs/top-eco-clock-1). The rule was made for the
groups on the long clock branches, whose net the ECO re-estimates from its placement when it changes the net's loads.
A partition's chain is fed by its tap net instead, which reaches only that chain and the branch buffer beside the tap
buffer. In this build the partitions' tap nets span 2.5 to 3.5 um (``clock_tap_1``, ``_4`` and ``_5``), and the
branch nets 164 to 172 um (``clock_branch_clock_tap_3`` and ``_5``), as half-perimeters of their pins.

Fix
---

``flow/bpu_top/eco.tcl`` keeps the first delay buffer only where the feeding net's pins span more than 10 um. Every
partition's chain can therefore be emptied, and every chain on a branch keeps its first buffer as before. The
specification's "Clock tree" section states the rule. On the merged top the ECO then took ``u_bank3``'s last buffer:

.. code-block:: text

   Clock group clock_root_buffer_u_bank3: latest sink 612.0 ps, 574.4 ps with 2 delay buffers fewer (0 left)
   Took 14 delay buffers off the core clock's groups for a latest sink of 570.0 ps at most

No other group changed its count. The stage inserted 163 cells, as hold and repair buffers, in two passes, and
rerouted 365 nets with no routing violation in 24.9 minutes.

Result
------

Flat from the ``clk`` port over the routed merged hierarchy (``make clock-skew``), from the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.1's flow)
     - after
   * - insertion at SS
     - 589.1 ps
     - 570.6 ps
   * - register skew at SS
     - 103.4 ps, over the 100 ps limit
     - 84.8 ps
   * - ``u_bank3``, earliest and latest register at SS
     - 524.2, 589.1 ps
     - 505.7, 570.6 ps
   * - insertion and register skew at FF
     - 372.9, 79.8 ps (release run 6, sign-off's extraction)
     - 362.6, 69.5 ps

Flat timing over the merged hierarchy (``make merged-checks``, from sign-off's netlists and extraction) passes at
+57.5 ps of setup at SS and +6.8 ps of hold at FF in functional mode (release run 6: +53.1 and +6.8 ps), and gives
the clock figures above exactly. ``make targets`` passes for the merged revision.

The partitions were signed off first in this build, each with a plain ``signoff run`` at four threads: ``bpu_index``,
``bpu_bank`` and ``bpu_bank-merged`` each give ``SIGNOFF PASS``. The merged top's run, ``signoff run
signoff/bpu_top-merged.toml --record -j 4``, gives ``SIGNOFF PASS`` with 30 checks passed (DRC took 4,941 s):

.. list-table::
   :header-rows: 1

   * - figure
     - release run 6
     - this run
   * - setup at SS
     - +93.9 ps
     - +93.9 ps
   * - hold at FF
     - +12.9 ps
     - +12.9 ps
   * - port skew of ``clk`` at SS, TT, FF (limit 62.5 ps)
     - not recorded for the merged top
     - 31.5, 25.9, 23.3 ps
   * - static drop
     - 1.48%
     - 1.48%
   * - power at TT
     - 292.8 mW
     - 292.8 mW
   * - mutants, all and control
     - 30/30, 18/20
     - 30/30, 18/20

The run rewrote the merged top's rows of runs/signoff.csv; cell area, hold slack, power, setup slack and wire length
moved in their last digit.

Base top
--------

The base top's ECO logs the same edits under the new rule as under the old one, which are the edits that release run 6
logged (41 delay buffers off 25 groups, five moved on ``clock_tap_5``): no base chain with one buffer left is fed by a
tap net over the target. Its ``5_3_eco.odb``, rebuilt in a copy of this build, is byte-equal to the one built with the
old rule, so make found its later stages up to date. The base top was therefore not signed off again.

Layout
------

The merged top after the fixed ECO, from its final stage:

.. image:: img/top-eco-clock-2-merged-top.png
   :width: 700

Not run or open
---------------

- The commit after ``97842e3`` measures the feeding net by ``getTermBBox`` in place of a proc of its own, with the
  same 10 um bound. Its ECO stage was not run again. On both tops' routed databases (``5_2_detail_route.odb``), the
  two measures agree to 0.01 um on every chain's feeding net and give the same decision for all 52 (base) and 51
  (merged) groups, so the edits are the ones above. The stage's hash changes, so the next build runs it again.
- No release run has built ``97842e3``. Release 1.1 (``808f3b9``) keeps its 103.4 ps, and the integration notes give
  release 1.1's figures.
- The base top was not signed off again, for the reason above, and the base hierarchy's flat checks were not run in
  this build.
- The first delay buffer of a chain on a branch still stays, so a late group on a branch relies on the branch move of
  runs/top-eco-clock-1.
