Post-route ECO on the top
=========================

The flow has a stage ``eco`` between detailed routing and fill (``flow/scripts/eco.tcl``). It reads
``5_2_detail_route.odb`` and writes ``5_3_eco.odb``, which fill now reads. The stage extracts the routed database with
the kit's RCX rules, reads the parasitics at the slow and fast corners, and reports setup and hold slack at both
corners and the slew and capacitance misses. When nothing misses, it writes the database unchanged. Otherwise it
repairs them on the routed database:

#. ``repair_design``, then a buffer beside the driver of each net still over its slew or capacitance limit.
#. ``repair_timing -setup`` and ``-hold`` with the level's margins (0 and 25 ps at the top), in up to three rounds.
   Each round ends by reading the extracted parasitics again for every net whose pins did not change.
#. Legalization of the new and resized cells alone, with every other placed cell set ``LOCKED`` around
   ``detailed_placement`` and ``PLACED`` again after it.
#. ``odb::dbWire_destroy`` on every net whose pins changed or moved, then ``global_route``, which routes every net
   left without wires around the wires of the rest, then ``detailed_route`` with the settings of
   ``detail_route.tcl``. The first trial below ran with an incremental pair (``global_route -start_incremental`` and
   ``-end_incremental``) around the repair instead, which the second trial replaced.
#. Antenna repair and a repair loop for leftover routing violations, both as in ``detail_route.tcl``. The stage
   stops on an unrouted net or a violation.
#. The database is written, extracted again and reported. The log and ``reports/5_3_eco.rpt`` hold a table of the
   figures before and after.

Setup is read with ``scan_en`` held at 0, as in the functional mode, and hold with it free, so that shift paths
count.

Trial
-----

The stage ran on a copy of the top's ``5_2_detail_route.odb`` from the rebuild with the trunk at 0.16 um
(:doc:`route-2`), with copies of the partitions' views that the top was routed on. It ran outside ``build/`` with
``LEVEL=bpu_top LEVEL_DIR=COPY openroad -no_init -exit -threads 4 flow/scripts/eco.tcl``. That database misses setup
at ``scan_out[21]`` (-30.0 ps at SS in sign-off) and slew at ``tag_e2[3]/D`` and ``tag_e2[6]/D`` (348.8 and 343.4 ps
against 320 ps).

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - before
     - after
   * - setup at SS (``scan_out[21]``)
     - -18.1 ps
     - +1.1 ps
   * - setup at FF
     - +169.3 ps
     - +169.3 ps
   * - hold at SS
     - +21.2 ps
     - +43.5 ps
   * - hold at FF
     - +6.6 ps
     - +16.8 ps (``edge_retire_valid[1]/SI``)
   * - slew misses, worst pin
     - 2, 348.8 ps at ``tag_e2[3]/D``
     - 0, 298.0 ps at ``g_bank[2].side_reset_n/SI``
   * - capacitance misses
     - 0
     - 0
   * - cells added
     -
     - 20 (18 hold buffers, 2 slew buffers), 3 resized
   * - nets routed again
     -
     - 44
   * - routing violations after routing
     -
     - 0 (passes: 244, 1, 1, 0), no antenna violation
   * - run time at 4 threads
     -
     - 28.6 min, of which detailed routing 21.3 min

The stage's log::

   Timing round 1: setup -17.4 and 169.3 ps, hold 47.0 and 17.0 ps
   Timing round 2: setup -13.1 and 169.3 ps, hold 47.0 and 17.0 ps
   Timing round 3: setup 2.7 and 169.3 ps, hold 47.0 and 17.0 ps
   Repair inserted 20 cells, resized 3 and removed 0
   Routing 44 changed nets again
   Routing violations: 0

The setup fix upsized the three buffers between ``u_bank3/scan_out[0]`` and the port (``place6159`` and
``place6158`` to ``BUFx4f_ASAP7_75t_SL``, ``output3758`` to ``BUFx3_ASAP7_75t_L``). The slew buffers
(``BUFx4_ASAP7_75t_L``) stand at the ``u_index`` request tag pins and bring ``tag_e2[3]/D`` to 255.9 ps and
``tag_e2[6]/D`` to 207.8 ps. Compared with the input database, 41 existing nets have new wiring and 20 nets are new.
Every other net's wire has the same length and entry count, and the legalizer moved only the new and resized cells.

Findings
--------

The first run extracted the stage's own block before routing, as ``final.tcl`` does after writing its database.
Extraction rewrites every wire of the block it reads (``_0000_`` went from 43 wire entries to 8), and the router then
ended its first pass with 304,513 violations, reported 918 nets with unvisited pins and crashed after 16 minutes. A
plain ``detailed_route`` on the same database without extraction ended its first pass with 0 violations. The stage
now extracts each database in a session of its own and reads the SPEF back, so its own block is never extracted.

``repair_design`` found both slew misses and left them. It judges a net by its estimated wire, and the
``index_request_tag[3]`` net from ``u_index`` to ``tag_e2[3]`` reads 16.7 fF estimated against 44.0 fF extracted
over about 75 um. The stage therefore buffers each net still over its limit beside its driver.

The resizer also judges every net that it changes by its estimate. In a run with a single repair pass, one resize
of ``output3758`` read +1.2 ps estimated, and setup came out at -17.5 ps after routing and extraction. The repair now
runs in rounds that read the extracted parasitics again, and the cells resized in one round are held (dont_touch) in
the next, so that the resizer tries others. Round 3 read +2.7 ps, and the routed database +1.1 ps.

What was not checked
--------------------

- Sign-off did not run on the ECO database, and the flow's own extraction stands in for it. Before the ECO the flow
  read ``scan_out[21]`` at -18.1 ps where sign-off read -30.0 ps, so the +1.1 ps above may still be a miss of about
  11 ps at sign-off. The top's setup margin is 0.
- Fill, final, the GDS and the deck's DRC and LVS did not run on ``5_3_eco.odb``.
- Two branches of the stage did not run: the retry after a pin without access (DRT-1231), and the step that puts
  new cells standing in the AHB fence into its group (no new cell landed there).
- ``make`` did not run the stage, and the partitions have not run it. The path with nothing to fix ran once, on a copy
  of the ECO database as input: it took 44 s and wrote a database identical to its input, byte for byte. Adding the
  stage makes fill and final run again at every level.
- The hold repair aimed at 25 ps on estimates and reached +16.8 ps at FF once routed.

Second trial
------------

The stage ran again on a copy of the current top's ``5_2_detail_route.odb``, in which the bank chains' scan ports
stand on the north edge above each bank, with copies of the partitions' views and the same command at 4 threads. The
database misses hold at both corners (-10.0 ps at SS at ``u_bank0/scan_in[0]``, -1.3 ps at FF). Hold repair inserted
106 ``HB4xp67_ASAP7_75t_L``: 59 on the lookup inputs at the south edge, 9 on scan inputs (8 of them the bank chains'
at the north edge), 4 on the retire valid inputs and 34 on internal nets. The stage then stopped in global routing::

   Routing 217 changed nets again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: eco.tcl, 321 GRT-0116

With ``-allow_congestion`` in a copy of the stage, the router reports a total overflow of one track::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1360829          3954            0.29%             1 /  0 /  1

The gcell map written to the database puts it on a single M2 edge at x = 445.7 um, y = 63.3 um, with 15 wires
against 14 tracks. That is the column of east-edge retire input registers (``edge_retire_*`` at x = 446.3 um), packed
with their input buffers and the hold buffers of earlier stages. A plain incremental pass with no change leaves that
edge at 14 of 14, so the detailed wires alone fill it. No gcell over the banks, at the north edge or on M5 to M7 is
over capacity. The top's own global-route settings (clock on M6 and M7, half of M6 kept in the channel) do not bear
on it, since none of the rerouted nets is a clock net and none of their routes uses M6 or M7.

``repair_timing -hold`` also removes wires that it does not replace. After the repair 239 nets had no wires: 106 new
ones, 111 whose pins had changed, and 22 with exactly their old pins. Of those 22, 21 are outputs of the east-edge
retire registers, each driving the next register's scan input and a repeater about 56 um to the west (``_1963_`` from
``edge_retire_sum[13]`` is one). The stage counted only the 217 changed nets. Its
incremental route put ``_1963_`` back on M2 for the whole 56 um run, as the stage's own global route had, and through
the full edge next to its register. A global route of the whole block on the same database routes only the 239 nets
without wires, around the wires of every other net. It puts ``_1963_`` on M4 and has no overflow (4,377 um of new
route against 5,504 um for the incremental route).

The stage now opens no incremental pair around the repair. After legalization it removes the wires of the changed
nets as before and routes every net left without wires with ``global_route -congestion_iterations 30``. The rounds for
leftover violations use the same route, because the incremental pair gives new routes only to nets whose pins moved,
so the nets whose wires those rounds remove kept their old guides. The figure "nets rerouted" counts every net
without wires.

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - before
     - after
   * - setup at SS
     - +130.2 ps
     - +85.6 ps (``retire_valid[3]`` to the ``u_edge_retire_gate`` clock gate, through ``hold10358``)
   * - setup at FF
     - +304.3 ps
     - +299.2 ps
   * - hold at SS
     - -10.0 ps
     - +28.2 ps
   * - hold at FF
     - -1.3 ps
     - +9.8 ps (``g_bank[1].rows[7]/SI``)
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0
   * - cells added
     -
     - 106 hold buffers, none resized
   * - nets routed again
     -
     - 239 (217 changed, 22 stripped by the repair)
   * - global route of those nets
     - overflow 1 on M2, stage stopped
     - overflow 0, 4,377 um
   * - routing violations after routing
     -
     - 0 (passes: 117, 8, 2, 0), no antenna violation
   * - run time at 4 threads
     -
     - 32.5 min

Compared with the input, 231 of the 239 nets have new wiring and 8 came back as they were. The six ``clock_trunk_*``
nets carry extra non-default-rule entries in their wire encoding, with the same points and vias. Every other net's
wire is unchanged. Besides the 106 new cells, four existing cells moved by one row in the legalization that
``repair_timing`` runs itself: ``hold7856`` on ``scan_in[3]`` and the north-edge port buffers ``input2654``,
``output3760`` and ``output3761``. Their nets are among the 111 changed ones.

Not checked in the second trial:

- Sign-off did not run on ``5_3_eco.odb``, and fill, final, the GDS and the deck's DRC and LVS did not run on it.
- Hold at FF is +9.8 ps after routing, under the 25 ps that the repair aims at, because the repair stops once no
  slack is negative. The worst endpoints (``g_bank[1].rows[7]/SI`` and 18 retire register scan inputs at 19.3 to
  23.8 ps) sit on nets that the repair stripped and left unchanged.
- The leftover-violation rounds and the retry after a pin without access (DRT-1231) did not run, so their new route
  is untried.
- The run used a copy of the stage that differs from ``flow/scripts/eco.tcl`` only in the wording of one comment.
  ``make`` did not run the stage.
- Why the resizer removes the wires of nets that it leaves unchanged was measured, not traced in its source.
