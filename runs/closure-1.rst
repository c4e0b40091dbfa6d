Closure
=======

This record follows the second route. It covers the index unit in its 53% outline, the top's power grid, scan ports
and request-tag registers, the placed trial of the full merge rule, and the bank outline that the trial forced. Runs
were made with ``make`` on the build folder of the second route, each level starting from the stage that its changes
reached. It is not the clean closing run of ``make signoff``.

Index unit at 53% and 3:2
-------------------------

Two stacked SRAMs (67.2 um) do not fit the 65.34 um core that 53% at 3:2 gives, so the six SRAMs stand in one row
along the south edge as three pairs, word w of copy A (mirrored) facing word w of copy B across a 10.5 um channel.
Both copies of a word take the same write data, which enters each channel from the lookup pins below. The north edge
(requests, updates and credits of all sixteen tables) and the east edge (retire) stay clear, and the logic fills the
band above the row and the strip east of it. The die is 101.088 x 67.500 um (``flow/bpu_index/layout.tcl``), and the
straps are 4.32 um apart as in the bank.

.. image:: img/closure-1-index.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (103.248 x 69.660 um)
     - this run (101.088 x 67.500 um)
   * - die area
     - 7,192.3 um2
     - 6,823.4 um2 (goal at most 6,840)
   * - utilization as placed (cells and SRAMs over the core)
     - 50.3%
     - 53.1%
   * - setup at SS after the tree / global route
     - +102.9 / +53.8 ps
     - +77.4 / +22.1 ps
   * - detailed routing passes
     - 4,271, 504, 402, 1, 0
     - 4,222, 579, 412, 17, 3, 3, 0
   * - ECO stage
     -
     - nothing to repair, 0.9 min
   * - sign-off verdict
     - PASS, 27 checks
     - PASS, 28 checks (``goals`` now judges the die area)
   * - setup at SS, sign-off
     - +85.3 ps
     - +38.8 ps (SRAM read data to ``decide_shared_a[3]``)
   * - hold at FF, sign-off
     - +7.3 ps
     - +11.5 ps (``lookup_tag[1]`` to an SRAM write address)
   * - static drop, VDD / VSS
     - 0.77%
     - 0.64% / 0.67% (at most 0.8%)
   * - power at TT
     - 42.1 mW
     - 42.0 mW
   * - mutants, all / control
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20

The mutant draw ran on the current bench. Its six survivors are listed under "Not closed".

Top power grid
--------------

The route-2 top dropped 4.51% on VDD and 4.59% on VSS against 2.2%, worst at ``u_index``. The drop analysis draws each
partition's current at the middle of each of its M6 supply pins, and there the nearest M7 strap stood 3.9 um away.
Each grid below was judged with ``signoff run --only power,ir`` on the routed route-2 top, with its supply wires
removed and the grid built again (``trial`` databases in the build cache, not committed), before any full route.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - route-2: M7 every 10.8 um, M8 and M9 1.6 um every 10.8 um a rail
     - 4.51%
     - 4.59%
   * - M7 pair at each partition's middle
     - 2.71%
     - 3.06%
   * - and M8 and M9 2.0 um every 5.4 um a rail
     - 1.80%
     - 1.89%

With the M7 pair in place the largest drops moved to the M8 segments that carry a partition's current from its
middle to the next M9 strap (up to 11 mV on 9 um of 2 um M8, whose sheet resistance in sign-off is that of M7). The
denser mesh halves those segments. 2 um is the widest strap that M8 and M9 allow. Worst node of each partition with
the last grid (``scripts/partition_drop.py`` on that run):

.. list-table::
   :header-rows: 1

   * - partition
     - VDD
     - VSS
   * - ``u_bank0``
     - 1.14%
     - 1.59%
   * - ``u_bank1``
     - 1.10%
     - 1.40%
   * - ``u_bank2``
     - 1.01%
     - 1.61%
   * - ``u_bank3``
     - 1.28%
     - 1.55%
   * - ``u_index``
     - 1.80%
     - 1.89%

These figures use the index unit of route-2, before it shrank, and the bump sites of a 45 um array with 25 um pads.

Merged bank trial
-----------------

The full merge rule (``eco/merge.patch``) synthesizes to 37,156 cells against the base's 21,097. Placed in the base
outline it gave 35,764 cells and 69.5% utilization, against 54 to 56%. The bank outline of both revisions is therefore
116.640 um square (core 114.48 um square), in which the merged bank places at 55.0% and global-routes with positive
slack:

.. list-table::
   :header-rows: 1

   * - figure
     - 104.004 x 103.950 um
     - 116.640 x 116.640 um
   * - cells as placed
     - 35,764
     - 35,867
   * - utilization as placed
     - 69.5%
     - 55.0%
   * - setup at SS, clock tree / global route
     -
     - +32.2 / +17.7 ps
   * - hold at SS / FF, global route
     -
     - +22.1 / +15.0 ps
   * - global-route overflow
     -
     - 0

.. image:: img/closure-1-bank-merged-place.png
   :width: 500

The worst setup path at global route ends at the enable of a half's new merge clock gate (+17.7 ps), and the next at
the queue entries' second-request registers (+39.7 ps and up). The forwarding loop of a half reads +198.1 ps at SS:

.. code-block:: text

   Startpoint: g_table[0].g_half[1].u_half.forward_select$_DFF_P_
   Endpoint: g_table[0].g_half[1].u_half.forward_row[12]$_DFF_P_
    259.7  259.7   clock network delay (propagated)
    118.5  378.2 v forward_select$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
     32.5 1222.8 v _61959_/Y (AO21x1_ASAP7_75t_L)
          1222.9   data arrival time
          1421.0   data required time
           198.1   slack (MET)

The base bank takes the same outline, since the outline, pins, macro placement and power grid are shared by both
revisions, and places at about 39% instead of about 50%.

Base bank in the new outline
----------------------------

The base bank was built again from its floorplan in the 116.640 um outline, at 10 threads: 76 min from floorplan to
views, of which detailed routing took 62 min (8,355, 1,634, 1,298, 29, 3, 1, 1, 0 violations). The ECO stage found
nothing to repair. ``signoff run signoff/bpu_bank.toml --record`` passed 27 checks, and ``goals`` stays open on the
die area alone, which ``signoff/pending`` lists.

.. image:: img/closure-1-bank.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (104.004 x 103.950 um)
     - this run (116.640 x 116.640 um)
   * - utilization as placed
     - 49.1%
     - 39.4%
   * - setup at SS after the tree / global route
     - +96.5 / +82.8 ps
     - +79.7 / +77.2 ps
   * - setup at SS, sign-off
     - +150.9 ps
     - +145.7 ps (``half_select`` to ``rows_weight[42]``)
   * - hold at FF, sign-off
     - +11.3 ps
     - +5.2 ps (``rmw_taken`` to an SRAM write data pin)
   * - static drop, VDD / VSS
     - 0.42%
     - 0.75% / 0.50% (at most 0.8%)
   * - power at TT
     - 56.9 mW
     - 56.9 mW
   * - cells, SLVT
     - 23,042, 15.3%
     - 23,278, 15.1%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The drop rose to 0.75%, worst at an SRAM clock buffer beside the eastern SRAM column, and the hold margin at FF fell
to 5.2 ps on an SRAM write data pin. Both pass, and neither cause was analysed further. ``make check-bpu_bank`` (floorplan, scan chains and
the new pin order file) and ``make scan-shift-bpu_bank`` pass.

Top
---

The top was built again from synthesis on the new partitions' views, at 11 threads: 500.256 x 250.290 um, channels of
10.37 um between banks and 11.07 um above the index unit. Three changes reached it:

- The bank chains' scan ports stand on the north edge straight above each bank's scan pins, so each chain crosses only
  its bank on M7. On the west edge, ``u_bank3``'s chains crossed the die and ``scan_out[21]`` missed the functional-mode
  budget by 30 ps in route-2.
- The registers that ``u_index`` outputs load directly (the 16 ``tag_e2`` registers) are placed beside those pins in
  global placement, like the registers that drive partition inputs.
- The grid of the trial above, with the bump sources generated again for the larger die (``scripts/bump_sources.tcl``).

.. image:: img/closure-1-top.png
   :width: 700

Detailed routing went 2,602, 443, 291, 0. The ECO stage read hold at FF as 0.0 ps on its own extraction and,
with nothing under 0, changed nothing. ``signoff run signoff/bpu_top.toml --record -j 12`` then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - route-2, rebuilt top
     - this run
   * - setup at SS, functional mode
     - -30.0 ps (``scan_out[21]``)
     - +129.9 ps (``scan_out[5]``)
   * - hold at FF
     - +6.6 ps
     - -4.5 ps (``scan_in[21]`` to ``u_bank3/scan_in[0]``, one endpoint, both modes)
   * - worst slew against 320 ps
     - 348.8 ps (``tag_e2[3]/D``)
     - 300.0 ps
   * - static drop, VDD / VSS
     - not run (locked key refused)
     - 1.31% / 1.48% (at most 2.2%)
   * - power at TT
     - 275.5 mW (scratch limits)
     - see ``runs/signoff.csv``
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - passes (4 survivors, listed in runs/own-checks)

Worst node of each partition (``make partition-drop`` on this run):

.. list-table::
   :header-rows: 1

   * - partition
     - VDD
     - VSS
   * - ``u_bank0``
     - 0.90%
     - 1.30%
   * - ``u_bank1``
     - 1.30%
     - 1.31%
   * - ``u_bank2``
     - 1.31%
     - 1.35%
   * - ``u_bank3``
     - 1.02%
     - 1.30%
   * - ``u_index``
     - 1.26%
     - 1.48%

The shrunken index unit is still the worst node on VSS, at 1.48%, and ``u_bank2`` on VDD, at 1.31%.

The hold miss is a new short path: the port of ``scan_in[21]`` now stands above ``u_bank3`` instead of across the
die, and the flow's extraction read the path 4.5 ps more optimistically than sign-off. The ECO stage now repairs hold
under a floor that a level may set (``flow/bpu_top/eco.tcl`` sets 10 ps). A trial of the changed stage on a copy of
this top's routed database (``/var/cache`` scratch folder, 4 threads) repaired hold with 16 buffers and read, on the
flow's extraction before routing, setup +133.2 ps and +307.2 ps and hold +35.4 ps and +21.7 ps at SS and FF. It
routed 55 nets again, of which 51 had changed, and detailed routing ended at 0 violations (47 after the first pass)
in 56 min under a loaded machine. On the flow's extraction after routing, hold reads +26.0 ps at SS and +18.1 ps at FF,
and setup is unchanged. Sign-off did not run on it, and the top was not rebuilt with the changed stage.

The sign-off run ended with ``SIGNOFF FAIL``: 25 checks pass, ``slack`` fails on the hold miss above, and ``drc``
fails on 35 markers of V7.AUX.1 (V7 must be inside M7 and M8) from (208.75, 123.59), beside the south-east corner of
``u_bank1``, in the 266 of 1,326 windows that the deck ran. The rule was clean in route-2, so the new grid's M7 to M8
vias are the first suspect, but the markers were not analysed. ``levels`` and ``goals`` are open on the bank's and the
top's die areas, which ``signoff/pending`` lists. Power is 276.0 mW.

Flat timing and clock tree
--------------------------

``make flat-timing`` and ``make clock-skew`` read the three levels' final netlists and parasitics as their sign-off
runs wrote them.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - setup, functional mode
     - +40.9 ps
     - +278.7 ps
   * - hold, functional mode
     - +10.0 ps
     - +5.2 ps
   * - setup, shift mode
     - +613.0 ps
     - +864.5 ps
   * - hold, shift mode
     - +10.0 ps
     - +5.2 ps
   * - clock insertion, every sink (at most 600 ps)
     - 624.4 ps, FAIL
     - 397.4 ps
   * - skew across the registers (at most 100 ps)
     - 113.3 ps, FAIL
     - 78.2 ps

Flat timing passes. The clock tree misses both limits at SS, against 557.4 and 90.5 ps in route-2. The latest sinks
are the SRAM clocks of ``u_bank3`` and ``u_bank2`` (624.4 ps), and the earliest the top's row registers of
``u_bank3`` (503.4 ps):

.. code-block:: text

   level    earliest   latest
   bpu_top     503.4    585.9
   u_bank0     545.5    604.4
   u_bank1     551.1    610.0
   u_index     553.4    616.6
   u_bank2     564.1    623.0
   u_bank3     565.5    624.4

The trunk now spans a die 51 um wider, and the banks' own trees in their larger outline were not measured on their
own. Both figures stand in ``signoff/pending`` under the script's key.
