Partition detailed routing time
===============================

Detailed routing was most of a release run: 4,672 s for the base bank, 6,492 s for the merged bank and 2,656 s for
the index unit in release run 4, at five threads under ``make -j5``. Release run 2 traced the time to M2 at the cell
pins (end-of-line keep-outs, rechecks and shorts in the first pass) in rows that the placer packed to its fixed target
density of 0.62, while global routing ended at 16.6% use with no overflow. This record tries the two changes that it
named, judges them at global routing and in the first passes of the router, and measures the chosen pair through a
whole detailed route of each partition.

The changes, as ``8607713`` sets them in ``flow/layout.tcl`` and the specification states them ("Floorplan"):

- The placer's target density is the level's utilization plus 0.12, at most 0.62. ``global_place.tcl`` counts the
  movable cells with their padding over the core outside the fixed instances and their halos. The base bank (0.345)
  is placed at 0.465, the index unit (0.493) at 0.613, and the merged bank (0.600) stays at 0.62.
- Global routing keeps 60% of the M2 tracks and 45% of the M3 tracks for the detailed router, and 20% of M4 and 15% of
  M5 and M6, where every layer had 25%. The top keeps its fixed density and its uniform 25%.

Global routing
--------------

Each variant was built from the same netlists to global routing at five threads (density alone, adjustment alone,
both). Use is the share of each layer's tracks left to the global router. None overflowed, and setup at SS on the
global routes moved by a few ps at most.

.. list-table::
   :header-rows: 1

   * - level
     - settings
     - M2
     - M3
     - M4
     - M5
     - wire (um)
     - setup SS (ps)
   * - ``bpu_bank``
     - before
     - 24.3%
     - 28.3%
     - 9.3%
     - 9.6%
     - 188,803
     - +77.2
   * - ``bpu_bank``
     - density
     - 27.4%
     - 31.5%
     - 8.6%
     - 8.6%
     - 199,802
     - +85.2
   * - ``bpu_bank``
     - adjustment
     - 32.2%
     - 33.5%
     - 16.9%
     - 14.9%
     - 189,477
     - +79.5
   * - ``bpu_bank``
     - both
     - 38.1%
     - 36.9%
     - 16.5%
     - 14.6%
     - 199,943
     - +78.2
   * - ``bpu_index``
     - before
     - 34.3%
     - 40.5%
     - 20.0%
     - 13.8%
     - 124,785
     - +22.1
   * - ``bpu_index``
     - both
     - 46.0%
     - 46.9%
     - 29.3%
     - 20.9%
     - 124,882
     - +16.9
   * - merged ``bpu_bank``
     - before
     - 44.6%
     - 47.6%
     - 15.9%
     - 14.7%
     - 321,238
     - +2.6
   * - merged ``bpu_bank``
     - both
     - 57.1%
     - 54.9%
     - 30.3%
     - 24.8%
     - 322,562
     - +2.7

Counted in raw tracks, the base bank's M2 demand fell from 18.2% to 15.2% and its M4 demand rose from 6.9% to 13.2%.
The spread-out bank needs 6% more wire. The merged bank's density-only build gives the same global route as the build
before the change, since its target stays at 0.62.

First passes
------------

``scripts/route_probe.tcl`` runs the router's first passes on a level's global route, and
``scripts/route_stats.py`` reads the log. On the base bank, with three probes side by side at four threads:

.. list-table::
   :header-rows: 1

   * - settings
     - violations after pass 0
     - on M2
     - M2 end-of-line keep-out
     - cpu s, pass 0
     - violations after pass 1
     - cpu s, pass 1
   * - before (flow build, five threads)
     - 8,355
     - 6,218
     - 3,681
     - 2,907
     - 1,634
     - 4,791
   * - density
     - 7,524
     - 5,770
     - 3,453
     - 2,914
     - not run
     -
   * - adjustment
     - 6,922
     - 4,882
     - 2,997
     - 2,881
     - not run
     -
   * - both
     - 6,511
     - 4,892
     - 3,129
     - 2,706
     - 1,074
     - 4,178

The adjustment does most of the work and the density adds to it, so both were kept. The merged bank's probe with both
left 10,366 violations after pass 0 against 13,879. The density-only and adjustment-only probes were stopped in pass 1
to keep memory for the others, and no probe ran on the index unit.

The 1,074 violations left after pass 1 with both changes lie in the logic south of and between the SRAM columns, not
at the SRAM pin channels (``scripts/route_violation_map.py``, bins of 8 um, x to the east):

.. code-block:: text

   1074 violations, M1 8, M2 882, M3 127, M4 20, M5 7, V3 18, V4 9, V5 3
       40   .   .   .   6   8   7  34  12  23  21   .   3   4   1   .
       32   .   1   .   .   6  20   1   7  11  36   1   .   1   3   .
       24   .   .   .   .   3  17   7   .  18   5   2   4   5   .   .
       16   .   .   .  14  18  17  22  20  17  22  10  46  20  12   .
        8   .   .   .   2  15   7  23   5  19  19  16  17  17  11   8
        0   .   .   .   .   4   .  13   .   7  14   7   1   7  17   .

Padding beside the SRAM pin edges was therefore not tried, and neither were other pin access settings.

Whole detailed routes
---------------------

Before: the flow of ``8ecf2b6`` built the three partitions side by side at five threads each. After: release run 5
at ``8607713`` built them side by side at their own thread counts, the base bank and the index unit at nice 5
beside the merged bank (runs/release-5). Elapsed times at different thread counts do not compare, so the
table gives cpu seconds too. Slack is the flow's figure after routing, on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - threads
     - elapsed s
     - cpu s
     - violations by pass
     - first pass M2 / M3 / other
     - setup SS
     - hold FF
   * - ``bpu_bank``
     - before
     - 5
     - 2,944
     - 13,847
     - 8,355, 1,634, 1,298, 29, 3, 1, 1, 0
     - 6,218 / 1,593 / 544
     - +77.2
     - +15.0
   * - ``bpu_bank``
     - after
     - 4
     - 3,358
     - 10,563
     - 6,511, 1,074, 662, 19, 0
     - 4,892 / 977 / 642
     - +78.2
     - +15.0
   * - merged ``bpu_bank``
     - before
     - 5
     - 3,985
     - 18,968
     - 13,879, 2,143, 1,454, 67, 2, 2, 0
     - 9,765 / 3,108 / 1,006
     - +2.6
     - +15.0
   * - merged ``bpu_bank``
     - after
     - 7
     - 2,635
     - 17,048
     - 10,366, 1,272, 938, 2, 1, 1, 0
     - 6,904 / 2,078 / 1,384
     - +2.7
     - +15.0
   * - ``bpu_index``
     - before
     - 5
     - 1,764
     - 7,140
     - 4,222, 579, 412, 17, 3, 3, 0
     - 2,591 / 1,044 / 587
     - +22.1
     - +14.2
   * - ``bpu_index``
     - after
     - 4
     - 2,376
     - 6,307
     - 3,545, 354, 268, 10, 0
     - 2,019 / 791 / 735
     - +16.9
     - +15.1

The changes cut the router's work by 24% on the base bank, 10% on the merged bank and 12% on the index unit, and the
two smaller partitions end in five passes instead of seven or eight. Every partition ends with no violation. The
merged bank, which leads the release run's longest chain, routes in 2,635 s at seven threads against 6,492 s in release
run 4. Most of that gain is the threads and the cores that the schedule gives it; the settings give a tenth.

The index unit's setup after routing is 5.2 ps lower than before, and the base bank needs 6% more wire. The other
slacks are within 1 ps. In sign-off (release run 5) every partition closes: setup at SS is +54.0, +162.6 and +37.0 ps
for the index unit, the bank and the merged bank, against +38.8, +145.7 and +6.6 ps in release run 4, and hold at FF
is +6.8, +6.9 and +11.9 ps against +11.5, +5.2 and +9.5 ps. The index unit's hold is the one loss: its worst path is a
scan link into a retire buffer entry, placed anew, and it still passes (runs/release-5). The router ends with no
violation at every partition, as in release run 4.

.. image:: img/routing-time-1-bank-before.png
   :width: 340

.. image:: img/release-5-bank.png
   :width: 340

The base bank after routing, before (left) and after (right): the logic now fills the south of the core and the space
between the SRAM pairs at an even density.

Not run
-------

- Whole detailed routes of the density-only and adjustment-only settings, and any setting on the index unit alone.
- Padding beside the SRAM pin edges and other pin access settings, which the violation map does not point to.
