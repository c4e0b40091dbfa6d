Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup at SS with 5% OCV and 40 ps uncertainty, in ps, with ideal clocks before the clock tree. Hold, overflow and DRC are empty until the stages that give them have run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - :doc:`partitions-place-1`
     - ``7986aa9``
     - ``bpu_bank`` at 89.1 x 101.25 um
     - detailed placement
     - +186
     - 0
     -
     -
     -
     - 2,581 cells
     - 56.7%, over the limit
   * - :doc:`partitions-place-1`
     - ``7986aa9``
     - ``bpu_bank`` at 91.368 x 103.95 um
     - detailed placement
     - +179.9
     - 0
     -
     -
     -
     - 4,895 with SRAMs
     - 53.9%
   * - :doc:`partitions-place-1`
     - ``7986aa9``
     - ``bpu_index``
     - detailed placement
     - +167.4
     - 0
     -
     -
     -
     - 3,517 with SRAMs
     - 51.5%
   * - :doc:`top-place-1`
     - ``44c9dea``
     - ``bpu_top``
     - detailed placement
     - +376.7
     - 0
     -
     -
     -
     - 1,171.5 own cells
     - 59.5% of the core with the partitions
   * - :doc:`place-2`
     - ``7e3fa4a``
     - ``bpu_bank``, depth 20
     - detailed placement
     - +186.4
     - 0
     -
     -
     -
     - 5,204 with SRAMs
     - 50.2%
   * - :doc:`place-2`
     - ``7e3fa4a``
     - ``bpu_index``
     - detailed placement
     - +137.5
     - 0
     -
     -
     -
     - 3,553 with SRAMs
     - 52.1%
   * - :doc:`place-2`
     - ``7e3fa4a``
     - ``bpu_top``
     - detailed placement
     - +310.3
     - 0
     -
     -
     -
     - 51,904 with partitions
     - 52.2%
   * - :doc:`merged-trial-1`
     - ``7b0279d`` with ``eco/merge.patch``
     - ``bpu_bank`` merged, depth 20
     - detailed placement
     - +146.6
     - 0
     -
     -
     -
     - 5,647 with SRAMs
     - 54.5%
   * - :doc:`bank-discard-1`
     - ``8374d14``
     - ``bpu_bank``, depth 20, with discards
     - detailed placement
     - +126.0
     - 0
     -
     -
     -
     - 5,150 with SRAMs
     - 49.7%
   * - :doc:`bank-discard-1`
     - ``8374d14``, with ``eco/merge.patch``
     - ``bpu_bank`` merged, depth 20, with discards
     - detailed placement
     - +172.0
     - 0
     -
     -
     -
     - 5,668 with SRAMs
     - 54.7%
   * - :doc:`route-1`
     - ``8374d14``
     - ``bpu_index``
     - sign-off (every check but ``gatesim`` passed)
     - +85.3
     - 0
     - +7.3 at FF
     - 0
     - 0
     - 3,731 with SRAMs
     - 55.4%
   * - :doc:`route-1`
     - ``8374d14``
     - ``bpu_bank``
     - detailed routing, stopped in pass 6 with 1 violation
     - +81.8 at global route
     - 0
     - +15.1 at FF
     - 0
     - 1
     - 5,476 with SRAMs
     - 53%
   * - :doc:`route-1`
     - scratch build on placed partition views
     - ``bpu_top``
     - detailed routing, fill, GDS
     - +154.2
     - 0
     - -51.3 at FF
     - 0
     - 0
     -
     -
   * - :doc:`route-1`
     - ``43cbb72``, bank views from its global route
     - ``bpu_top``
     - detailed routing, fill, GDS
     - +23.6
     - 0
     - -1.2 at FF
     - 0
     - 0
     -
     -
   * - :doc:`route-1`
     - ``8374d14``, two passes of detailed routing
     - ``bpu_bank``
     - fill, GDS, with violations
     - +94.0
     - 0
     - +11.8 at FF
     - 0
     - 1,333
     - 5,476 with SRAMs
     - 53%

   * - :doc:`route-2`
     - ``c1755da``
     - ``bpu_bank``
     - sign-off, PASS
     - +150.9
     - 0
     - +11.3 at FF
     - 0
     - 0
     - 10,811 die, 23,042 cells
     - 53.4%
   * - :doc:`route-2`
     - ``c1755da``
     - ``bpu_index``
     - sign-off, PASS
     - +85.3
     - 0
     - +7.3 at FF
     - 0
     - 0
     - 7,192 die, 14,570 cells
     - 55.4%
   * - :doc:`route-2`
     - ``c1755da``
     - ``bpu_top``
     - sign-off, FAIL on drc, power and ir open
     - +8.0
     - 0
     - +6.7 at FF
     - 0
     - 12 (trunk width)
     - 100,829 die, 11,758 cells
     - 52.6%

   * - :doc:`route-2`
     - ``6b4ed4d``, trunk at 0.16 um
     - ``bpu_top``
     - sign-off, FAIL on slack and electrical, power and ir open
     - -30.0
     - -30.0
     - +6.6 at FF
     - 0
     - 0
     - 100,829 die
     -
   * - :doc:`eco-1`
     - ``c5e35de``
     - ``bpu_top`` of route-2, a copy
     - post-route ECO stage
     - +1.1 (flow extraction)
     - 0
     - +16.8 at FF
     -
     - 0
     - 20 cells added
     -
   * - :doc:`closure-1`
     - ``67534fb``
     - ``bpu_index`` at 53%
     - sign-off, PASS
     - +38.8
     - 0
     - +11.5 at FF
     - 0
     - 0
     - 6,823 die, 14,215 cells
     - 52.9% placed
   * - :doc:`closure-1`
     - ``b3f72f8``
     - merged ``bpu_bank``, both outlines
     - global route
     - +17.7
     - 0
     - +15.0 at FF
     - 0
     -
     - 35,867 cells
     - 69.5%, then 55.0%
   * - :doc:`closure-1`
     - ``1fa9f0d``
     - ``bpu_bank`` at 116.64 um
     - sign-off, goals open (die area)
     - +145.7
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 13,605 die, 23,278 cells
     - 38.9% placed
   * - :doc:`closure-1`
     - ``7e1606f``
     - ``bpu_top`` at 500.26 x 250.29 um
     - sign-off, FAIL on drc and hold
     - +129.9
     - 0
     - -4.5 at FF
     - 0
     - 35 (V7.AUX.1)
     - 125,209 die
     -
   * - :doc:`release-1`
     - ``4e412d1``
     - ``bpu_index``, clean ``make signoff``
     - sign-off, PASS
     - +38.8
     - 0
     - +11.5 at FF
     - 0
     - 0
     - 6,823 die, 14,215 cells
     - 52.9% placed
   * - :doc:`release-1`
     - ``4e412d1``
     - ``bpu_bank``, clean ``make signoff``
     - sign-off, goals open (die area)
     - +145.7
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 13,605 die, 23,278 cells
     - 38.9% placed
   * - :doc:`release-1`
     - ``4e412d1``
     - ``bpu_top``, clean ``make signoff``
     - sign-off, FAIL on levels (see record), goals open (die area)
     - +132.6
     - 0
     - +20.5 at FF
     - 0
     - 0
     - 125,209 die
     -
   * - :doc:`top-clock-1`
     - ``e3d89e8``
     - ``bpu_top``, rebuilt with the clock balanced in the ECO stage
     - sign-off OPEN (goals, levels)
     - +141.3
     - 0
     - +19.8 at FF
     - 0
     - 0
     - 125,209 die
     -
   * - :doc:`merged-1`
     - ``e3d89e8``
     - ``bpu_bank-merged``
     - sign-off, FAIL on goals alone (die area, listed)
     - +26.4
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 13,605 die, 35,867 cells
     - 55.0% placed
   * - :doc:`merged-1`
     - ``e3d89e8``
     - ``bpu_top-merged``
     - sign-off stopped before drc; clocks and gatesim fail
     - +77.1 (flow)
     - 0
     - +1.8 at FF (flow)
     - 0
     - 0
     - 125,209 die
     -
   * - :doc:`release-2`
     - ``65d658a``
     - ``bpu_index``, clean ``make signoff`` of both revisions
     - sign-off, PASS
     - +38.8
     - 0
     - +11.5 at FF
     - 0
     - 0
     - 6,823 die, 14,215 cells
     - 52.9% placed
   * - :doc:`release-2`
     - ``65d658a``
     - ``bpu_bank``
     - sign-off, OPEN (goals: die area)
     - +145.7
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 13,605 die, 23,278 cells
     - 38.9% placed
   * - :doc:`release-2`
     - ``65d658a``
     - ``bpu_top``
     - sign-off, OPEN (goals: die area; levels)
     - +68.1
     - 0
     - +19.3 at FF
     - 0
     - 0
     - 125,209 die
     - 
   * - :doc:`release-2`
     - ``65d658a``
     - ``bpu_bank-merged``
     - sign-off, OPEN (goals: die area)
     - +6.6
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 13,605 die, 39,185 cells
     - 55.1% placed
   * - :doc:`release-2`
     - ``65d658a``
     - ``bpu_top-merged``
     - sign-off, OPEN (goals: die area; levels)
     - +87.4
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 125,209 die
     - 
   * - :doc:`release-3`
     - ``2876513``
     - ``bpu_index``, ``make signoff`` of release 1.0
     - sign-off, PASS
     - +38.8
     - 0
     - +11.5 at FF
     - 0
     - 0
     - 6,823 die, 14,215 cells
     - 52.9% placed
   * - :doc:`release-3`
     - ``2876513``
     - ``bpu_bank``
     - sign-off, OPEN (goals: die area)
     - +145.7
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 13,605 die, 23,278 cells
     - 38.9% placed
   * - :doc:`release-3`
     - ``2876513``
     - ``bpu_top``
     - sign-off, OPEN (goals: die area; levels)
     - +68.1
     - 0
     - +19.3 at FF
     - 0
     - 0
     - 125,209 die
     - 
   * - :doc:`release-3`
     - ``2876513``
     - ``bpu_bank-merged``
     - sign-off, OPEN (goals: die area)
     - +6.6
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 13,605 die, 39,185 cells
     - 55.1% placed
   * - :doc:`release-3`
     - ``2876513``
     - ``bpu_top-merged``
     - sign-off, OPEN (goals: die area; levels)
     - +87.4
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 125,209 die
     - 
   * - :doc:`release-4`
     - ``406a376``
     - ``bpu_index``, ``make signoff`` of release 1.0.1
     - sign-off, PASS
     - +38.8
     - 0
     - +11.5 at FF
     - 0
     - 0
     - 6,823 die, 14,215 cells
     - 52.9% placed
   * - :doc:`release-4`
     - ``406a376``
     - ``bpu_bank``
     - sign-off, PASS
     - +145.7
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 13,605 die, 23,278 cells
     - 38.9% placed
   * - :doc:`release-4`
     - ``406a376``
     - ``bpu_top``
     - sign-off, PASS
     - +68.1
     - 0
     - +19.3 at FF
     - 0
     - 0
     - 125,209 die
     - 
   * - :doc:`release-4`
     - ``406a376``
     - ``bpu_bank-merged``
     - sign-off, PASS
     - +6.6
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 13,605 die, 39,185 cells
     - 55.1% placed
   * - :doc:`release-4`
     - ``406a376``
     - ``bpu_top-merged``
     - sign-off, PASS
     - +87.4
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 125,209 die
     - 
   * - :doc:`release-5`
     - ``69a95f9``
     - every level of both revisions
     - sign-off, ``--release``
     - +37.0 (merged bank)
     - 0
     - +6.8 at FF (index unit)
     - 0
     - 0
     - 
     - ``bpu_top`` fails ``clocks`` (port skew at SS)
   * - :doc:`routing-time-1`
     - ``8607713``
     - the three partitions
     - detailed routing
     - +2.7 (merged bank, flow)
     - 0
     - +15.0 at FF (flow)
     - 0
     - 0
     - 
     - 
   * - :doc:`top-eco-clock-1`
     - ``5f82a82``, and a trial of ``808f3b9``
     - ``bpu_top`` of release run 5, ECO to final
     - final
     - +98.8 (flow)
     - 0
     - +14.1 at FF (flow)
     - 0
     - 0
     - 
     - port skew at SS 20.4 ps

   * - :doc:`release-6`
     - ``808f3b9``
     - both revisions, every level
     - sign-off
     - +37.0 (merged bank)
     - 0
     - +6.8 at FF (index)
     - 0
     - 0
     - 
     - ``--release`` passes at all five

   * - :doc:`top-eco-clock-2`
     - ``97842e3``
     - merged hierarchy from an empty build, top ECO to final
     - sign-off of ``bpu_top-merged``
     - +93.9 (merged top)
     - 0
     - +12.9 at FF (merged top)
     - 0
     - 0
     - 
     - flat register skew at SS 84.8 ps

   * - :doc:`release-7`
     - ``6a5af67``
     - both revisions, every level
     - sign-off
     - +37.0 (merged bank)
     - 0
     - +6.8 at FF (index)
     - 0
     - 0
     - 
     - ``--release`` passes at all five; merged flat register skew at SS 84.8 ps

.. toctree::
   :hidden:

   partitions-place-1
   top-place-1
   queue-depth
   place-2
   own-checks
   merged-trial-1
   bank-discard-1
   route-1
   route-2
   eco-1
   closure-1
   release-1
   top-clock-1
   merged-1
   release-2
   release-3
   release-4
   reset-credits-1
   determinism-1
   routing-time-1
   release-5
   top-eco-clock-1
   release-6
   top-eco-clock-2
   release-7
