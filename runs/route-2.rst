Second route of every level
===========================

This run rebuilt every level with ``make`` from an empty ``build/``, on the frozen RTL, to GDS and views, and then ran
``signoff run`` on each. The partitions ran side by side (bank at eight threads, index unit at four), and the top
followed on the partitions' routed views. Stage scripts and settings are those of commit ``c1755da``; the bench is
that of ``5ff20cc`` for the partitions' runs and ``00e8586`` for the top's.

Changes since the first route
-----------------------------

The bank's first route spent three slow passes of detailed routing on M2 end-of-line keep-outs and shorts between
abutting cells, and its drop was 0.84% against 0.8%. Three changes went into this run:

- Every bank cell keeps one free site to its right in global placement and in every legalization
  (``cell_padding`` in ``flow/bpu_bank/layout.tcl``).
- The bank's M5 and M6 straps are 4.32 um apart instead of 5.4 um.
- ``flow/scripts/detail_route.tcl`` no longer gives up on a few violations. Where 200 or fewer are left, it removes
  the wires of the nets that they name, routes those nets again from new guides and repeats, up to three rounds. It
  still stops on any violation after that.

The top got a hold margin of 25 ps instead of 15 ps and a slew target of 290 ps at global route, after the first
route missed hold at FF by 1.2 ps and slew by 15 ps (``flow/bpu_top/layout.tcl``, ``flow/bpu_top/global_route.tcl``).

Partitions
----------

Both partitions routed clean and pass every sign-off check (``signoff run signoff/NAME.toml --record``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``bpu_bank``
     - ``bpu_index``
   * - setup at SS, clock tree / global route / final extracted
     - +96.5 / +82.8 / +101.3 ps
     - +102.9 / +53.8 / +88.5 ps
   * - hold at FF, final extracted
     - +10.8 ps
     - +6.4 ps
   * - cells, SLVT
     - 23,042, 15.3%
     - 14,570, 8.5%
   * - detailed routing passes
     - 8,047, 1,567, 1,195, 29, 3, 3, 0
     - 4,271, 504, 402, 1, 0
   * - detailed routing time
     - 85 min at 8 threads
     - 71 min at 4 threads
   * - whole level from synthesis to GDS
     - 99 min
     - 83 min
   * - sign-off verdict
     - PASS, 27 checks
     - PASS, 27 checks
   * - setup at SS, sign-off
     - +150.9 ps (``rows_weight[161]`` from an SRAM)
     - +85.3 ps
   * - hold at FF, sign-off
     - +11.3 ps
     - +7.3 ps
   * - insertion, register skew, port skew at SS
     - 198.4, 55.1, 30.9 ps
     - 216.8, 48.5, 29.5 ps
   * - static drop, worst rail
     - 0.42% (VDD)
     - 0.77% (VSS)
   * - power on the workload at TT
     - 56.9 mW
     - 42.1 mW
   * - utilization
     - 53.4%
     - 55.4%
   * - mutants, all modules and control
     - 30 of 30, 20 of 20
     - 29 of 30, 15 of 20

The padding did not lower the first pass's count (8,047 against 7,542), but the passes after it ran five to ten times
faster, and the router reached 0 on its own in pass 6. The repair rounds of ``detail_route.tcl`` therefore did not
run at either partition, and have not yet been exercised on a real database. The closer straps halved the bank's drop.
The index unit's figures equal those of the first route to the last digit, since its inputs changed only in
``stage.tcl`` and ``layout.tcl`` lines that it does not use.

The bank's sign-off run first failed ``structure`` on nine constant outputs: the upper bit of each two-bit
``credit_return`` field and ``stat_discarded[4]``, which the base revision ties to 0 and the merged revision drives.
They are now listed under ``[[allow]]`` in ``signoff/bpu_bank.toml`` with that reason.

The bank's sign-off run, drop and worst paths::

   ir drop/VDD | 0.42329 % (at most 0.8), 2.96 mV at g_table[3].g_half[0].u_half.u_sram.u_sram_clock_buffer4859 (85.212, 66.69)
   ir drop/VSS | 0.40129 % (at most 0.8), 2.81 mV at g_table[2].g_half[1].u_half.u_sram.u_sram (98.734, 85.68)
   output_setup/func/SS | 0.15091 ns (at least 0), g_table[2].g_half[0].u_half.u_sram.u_sram/rdata_out[33] to rows_weight[161]
   setup/func/SS | 0.17169 ns (at least 0), lookup_req_row[25] to g_table[3].g_half[0].u_half.u_rmw_gate.u_icg/ENA
   hold/func/FF | 0.01127 ns (at least 0), g_table[0].g_half[1].u_half.rmw_valid$_SDFF_PN0_/QN to g_table[0].g_half[1].u_half.u_sram.u_sram/wen_in
   port_skew/func/SS/clk | 0.030918 ns (at most 0.0625), g_table[3].g_half[0].u_half.rmw_word[6]$_DFF_P_/CLK at 0.1675, mean 0.1984

The bank's global route (``build/bpu_bank/logs/5_1_global_route.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              222527         69525           31.24%             0 /  0 /  0
   M3              289850        104257           35.97%             0 /  0 /  0
   M4              225413         27284           12.10%             0 /  0 /  0
   M5              237843         28061           11.80%             0 /  0 /  0
   M6              168481         10519            6.24%             0 /  0 /  0

.. image:: img/route-2-bank.png
   :width: 600

.. image:: img/route-2-index.png
   :width: 600

Top
---

The top ran ``make final-bpu_top`` on the partitions' routed views, from synthesis to GDS in 49 minutes at eight
threads. Global routing had no overflow (M3 at 12.2% use, the most), and detailed routing went from 2,408 violations
to 324, 142, 1 and 0 in 14.5 minutes. The flow's own setup reports read -399.3 ps at SS, all of it on ``scan_en`` into
the scan enables at the functional clock, which neither sign-off mode times (``scan_en`` is free in the flow's SDC).

Its sign-off run (``signoff run signoff/bpu_top.toml --record``, 61 minutes at ``-j 8``) passed 26 checks, bench,
coverage, mutants (29 of 30, 17 of 20), gatesim, lvs, levels and goals among them, and failed one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +8.0 ps at SS (``u_bank3/scan_out[3]`` to ``scan_out[24]``), +95.8 ps between registers; hold +6.7 ps at
       FF, +22.2 ps in shift at SS
   * - clocks
     - arrival at the top's registers 450.9 ps at SS, port skew 14.8 ps (``clk``) and 11.4 ps (``hclk``), slew 36.7 ps
   * - electrical
     - worst slew 315.7 ps at ``tag_e2[6]/D`` against 320 ps, which the 290 ps target at global route brought under
       the limit
   * - crossings
     - passes, with the bank outputs that the base revision ties low listed as static
   * - levels
     - both partitions' runs say PASS on the same GDS and RTL
   * - drc
     - FAIL: 12 markers of M6.W.3 and M7.W.3, a width that is an even multiple of the minimum, on the clock trunk near
       the ``clk`` pin and the drops to ``u_bank1`` and ``u_bank2``
   * - power, ir
     - open, because the locked limits give the SRAMs a power figure that ``signoff`` refuses at the top

The trunk's non-default rule gave its wires twice the minimum width (0.064 um), which the router accepts and the
deck does not, since M6 and M7 allow only the widths of their width table. ``flow/bpu_top/cts.tcl`` now gives the
rule 0.16 um, the table's next width. The top has to be rebuilt from the clock tree and run again with it.

A scratch copy of the locked limits without ``[power.macro_mw]`` (``signoff run --only power,ir`` into
``build/scratch``) passed power at 275.5 mW, each partition counted with its own run's power, and gave 4.51% of drop
on VDD and 4.59% on VSS against 2.2%, at ``u_index`` and then at the banks. Its current file shows the cause. The
solver draws each partition's whole current at one node in the middle of each M6 supply pin, 3.9 um along the pin from
the nearest M7 strap, and those M6 segments carry up to 3.15 mA and drop up to 20.9 mV. Between the bumps, M8 and M9
segments drop up to 6.8 mV each. M7 straps over the middle of each partition and wider M8 and M9 straps are the next
change to the top's grid::

   drop/VDD: 4.5051 % (at most 2.2), 31.5 mV at u_index (224.424, 73.257)
   drop/VSS: 4.5909 % (at most 2.2), 32.1 mV at u_index (224.424, 72.873)

The top's sign-off run, worst paths and slew::

   output_setup/func/SS | 0.007992 ns (at least 0), u_bank3/scan_out[3] to scan_out[24]
   setup/func/SS | 0.095813 ns (at least 0), scan_in[23] to u_bank3/scan_in[2]
   hold/func/FF | 0.006671 ns (at least 0), g_bank[3].rows[253]$_DFF_P_/QN to g_bank[2].rows[2]$_DFF_P_/SI
   slew/func/SS | 0 pins over; worst tag_e2[6]$_DFF_P_/D 0.3157 ns (at most 0.32)
   fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (2.76, 2.26) in bpu_top, (2.86, 2.26) in bpu_top, (167.36, 113.36) in bpu_top and 3 more; stock blocks have none
   fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (277.65, 114.29) in bpu_top, (277.65, 113.90) in bpu_top, (167.63, 113.97) in bpu_top and 3 more; stock blocks have none

The partitions' runs were repeated while the top's run was under way, since a stray command had emptied their output
folders, and gave the same verdicts. The top's bench is that of ``00e8586``, which adds a phase to ``test=core_reset``;
the partitions' recorded runs used ``5ff20cc``, and their benches pass on ``00e8586`` too
(``signoff run signoff/NAME.toml --only design,bench``).

.. image:: img/route-2-top.png
   :width: 900

Top with the trunk's new width
------------------------------

``make final-bpu_top`` then rebuilt the top from the clock tree with the trunk rule at 0.16 um (33 minutes at twelve
threads; detailed routing 2,315, 355, 162, 2 and 0 in 10 minutes), and its sign-off run (``--record``, ``-j 15``, 42
minutes) ran again. The trunk passes ``drc`` now, on the 207 of 1,035 windows that ``signoff`` samples. The rebuild
moved two marginal figures over their limits, and the run failed ``slack`` and ``electrical`` with them (both now rows of
``signoff/pending``), and ``drc`` on its pending row, which the fix had made stale and which is now removed. ``power`` and ``ir`` stayed open, and every other check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - trunk at 0.064 um
     - trunk at 0.16 um
   * - setup at SS, output ``scan_out[21]`` from ``u_bank3/scan_out[0]``
     - +8.0 ps (worst output, ``scan_out[24]``)
     - -30.0 ps, one endpoint
   * - slew at SS, ``tag_e2[3]/D`` and ``tag_e2[6]/D``
     - 315.7 ps
     - 348.8 ps and 343.4 ps against 320 ps
   * - hold at FF
     - +6.7 ps
     - +6.6 ps
   * - drc
     - 12 markers on the trunk
     - 0 beyond the stock blocks' classes

The ``scan_out`` path crosses from ``u_bank3`` at the east end to its port through four buffers, 1.106 ns after the
edge against 1.076 ns required, with the 625 ps output budget that the functional mode gives scan ports. The
``tag_e2`` registers take ``u_index``'s request tag over a long wire whose extracted slew came out 50 ps over the
flow's estimate at global route. Both are the top's own placement and repair, and neither has been changed yet.

The rebuilt top's sign-off run::

   fail slew/func/SS: 2 pins over; worst tag_e2[3]$_DFF_P_/D 0.3488 ns (at most 0.32), tag_e2[6]$_DFF_P_/D 0.3434 ns (at most 0.32)
   fail output_setup/func/SS: -0.029967 ns (at least 0), u_bank3/scan_out[0] to scan_out[21]; 1 of 1099 endpoints miss, by 0.02997 ns in all

.. image:: img/route-2-top-trunk.png
   :width: 900

Flat timing and clock tree across the hierarchy
-----------------------------------------------

``make flat-timing`` and ``make clock-skew`` read the final netlists and SPEF that the three sign-off runs wrote
(``build/signoff/NAME/layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``), link the top and annotate each
partition's copies by instance path. Both passed.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - SS
     - FF
   * - setup slack
     - func
     - +12.7 ps
     - +153.2 ps
   * - hold slack
     - func
     - +22.2 ps
     - +6.7 ps
   * - setup slack
     - shift
     - +652.2 ps
     - +887.4 ps
   * - hold slack
     - shift
     - +22.2 ps
     - +6.7 ps
   * - insertion delay, every sink of ``clk``
     -
     - 557.4 ps
     - 345.7 ps
   * - skew between registers
     -
     - 90.5 ps
     - 67.1 ps

The worst flat setup path at SS runs from ``scan_in[22]`` into a scan input of ``u_bank3`` (+12.7 ps); the scan
inputs are timed in the functional mode too, since only ``scan_en`` is held there. The latest sinks lie in
``u_bank2`` at 557.4 ps, and the earliest are the top's own row registers at 467.0 ps::

   level    earliest   latest
   bpu_top     467.0    509.3
   u_bank0     482.4    541.9
   u_bank1     488.7    548.2
   u_index     493.3    551.7
   u_bank3     495.8    555.3
   u_bank2     497.9    557.4

Own target checks
-----------------

``make targets`` on the three final databases passed: 118,496 cells over the hierarchy against 97,200 to 118,800
(bank 23,042 each, index unit 14,570, top 11,758), SLVT 13.0%, bank 52.8% and index unit 54.7% utilization as the
script counts it, outlines within their ratios and channels of 10.04 to 11.07 um. The cell count is 1.8% under the
upper end of its window: hold repair and scan grew the bank from 20,405 cells as placed to 23,042.
