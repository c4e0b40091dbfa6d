Integration notes
=================

Penafiel-BPU is delivered as one hardened block, ``bpu_top``, in ASAP7. It contains four placed copies of the weight
bank (``u_bank0`` to ``u_bank3``) and one index unit (``u_index``), each hardened on its own. One instance serves one
core. Fetch abuts its south edge, retire sends from across the core to its east edge, and the AHB-Lite fabric reaches
its north edge. The ports and their behaviour are given in Interface, and the floorplan, clocking and partition budgets
in Specification.

Hand-off views
--------------

The views of every level are written by ``make views`` from the routed databases, once the flow of that level reaches
routing. You need only the top's views to place the block. The partition views are the ones that the top was closed
with, and they come along for flat timing and for debugging. The partition port budgets are in Specification.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - full layout of the level, the partitions included in the top's
   * - LEF abstract
     - outline, pins and blockages, with the supply pins on the top metal of the level
   * - Liberty
     - one file per corner, SS (0.63 V, 100 C) and FF, with the port timing of the level
   * - netlist
     - gate-level Verilog after scan stitching and routing
   * - SPEF
     - extracted parasitics of the routed level
   * - SDC
     - one file per mode, ``func`` and ``shift``, with the clocks and port budgets below

Every timing arc that passes through an SRAM rests on the kit's typical-only SRAM view, so such arcs are estimates. At
the top no port path passes through an SRAM, because the rows are registered at the pins.

Pins and edges
--------------

The pins are placed in the order below. Bit order ascends along the direction given.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - edge
     - direction
     - pins in order
   * - south
     - west to east
     - ``clk``, ``rst_n``, ``rows_weight[0]`` to ``[255]`` under ``u_bank0``, ``rows_weight[256]`` to ``[511]``
       under ``u_bank1``, then under ``u_index`` the lookup group (``lookup_valid``, ``lookup_tag``, ``lookup_pc``,
       ``lookup_history``, ``lookup_ready``, ``rows_valid``, ``rows_tag``), then ``rows_weight[767]`` down to
       ``[512]`` under ``u_bank2`` and ``rows_weight[1023]`` down to ``[768]`` under ``u_bank3``
   * - east
     - south to north, in the south row
     - ``retire_valid``, ``retire_tag``, ``retire_slot``, ``retire_taken``, ``retire_sum``
   * - north
     - west to east, in the channel mouth between ``u_bank1`` and ``u_bank2``
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``,
       ``hreadyout``, ``hresp``, ``hrdata``
   * - north
     - straight above each bank's scan pins
     - the scan inputs and outputs of the bank's four chains: ``scan_in[12:9]`` and ``scan_out[12:9]`` above
       ``u_bank0``, ``[16:13]`` above ``u_bank1``, ``[20:17]`` above ``u_bank2`` and ``[24:21]`` above ``u_bank3``
   * - west
     - south to north
     - ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` in pairs for c = 0 to 8

The row bits under ``u_bank2`` and ``u_bank3`` run from east to west because those banks are mirrored, so that every
row wire runs straight south. Fetch therefore finds tables 0 to 3 at the west end of the edge and tables 12 to 15 at the
east end.

The exact place of every pin is in the pin order file of each level, ``doc/pins/bpu_top.pins`` for the block and
``bpu_bank.pins`` and ``bpu_index.pins`` for the partitions. ``make pin-order`` writes them from the routed databases,
and the floorplan check of each level (``make check-LEVEL``) fails when its placed layout differs from the file by a
port, an edge, a layer, a direction or more than 0.01 um of position. Each line holds one pin shape in five columns
separated by spaces, and lines that begin with ``#`` are comments, the first of which names the database that the
file was written from. Lines are ordered by edge (north, east, south, west, then area) and by position. A supply port
has one line for each of its straps.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - content
   * - edge
     - ``north``, ``east``, ``south`` or ``west``, or ``area`` for a supply strap that touches no edge
   * - position
     - um from the lower-left corner of the die: x on the north and south edges, y on the east and west edges, and
       the centre line of an area strap (y for a horizontal M6 strap, x for a vertical M9 strap)
   * - layer
     - metal layer of the pin shape
   * - direction
     - ``input``, ``output`` or ``inout``
   * - port
     - port name, with its bit in brackets

Clock and reset
---------------

``clk`` enters at the south-west corner and should come from the core's clock spine. The insertion delay from the
``clk`` pin to any register or SRAM clock pin is at most 600 ps, and the skew across the whole hierarchy is at most
100 ps, so that you can balance fetch's tree to the block. The routed figures are recorded with the top's clock tree run.

``hclk`` enters on the north edge beside the AHB-Lite pins. It is asynchronous to ``clk``, and no phase relation is
needed.

``rst_n`` is asynchronous and may fall or rise at any time. Keep ``clk`` running while it is low, and hold it low for
at least two ``clk`` cycles, because every register is reset synchronously behind a two-stage synchronizer. After it
rises, wait for ``lookup_ready`` before you send lookups or retires.

``hresetn`` may be asserted at any time, and it must be released in step with ``hclk``, as the AHB-Lite bus reset
normally is. It is timed as an ``hclk`` input within the AHB-Lite budget. Keep ``hclk`` running while it is low.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at the block's port registers. The block
uses the rest of the cycle. The early delay of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 20 20

   * - interface
     - ports
     - clock
     - ``func``
     - ``shift``
   * - lookup
     - ``lookup_*`` in, ``lookup_ready`` out
     - ``clk``
     - 560 ps in, 500 ps out
     - 2.5 ns
   * - rows
     - ``rows_*`` out
     - ``clk``
     - 500 ps
     - 2.5 ns
   * - retire
     - ``retire_*`` in
     - ``clk``
     - 680 ps
     - 2.5 ns
   * - AHB-Lite
     - ``h*``, ``hresetn`` included
     - ``hclk``
     - 1,000 ps each way
     - 2.5 ns
   * - scan
     - ``scan_*``
     - ``clk``, ``hclk``
     - 625 ps each way
     - 2.5 ns

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF. The budgets are signed off
with these drivers and loads at SS for setup and at SS and FF for hold.

Scan
----

The top has 25 scan chains, numbered as in Interface. Chain 4 alone holds the ``hclk`` registers, so no chain crosses a
clock domain. Chains 0 to 8 (the top's and the index unit's) and ``scan_en`` have their ports on the west edge, and
the four chains of each bank (9 to 24) on the north edge above that bank. In ``shift``,
``scan_en`` is 1 and both clocks run at 100 MHz. In ``func``, tie ``scan_en`` to 0. Chains are stitched in the layout
flow, so the chain lengths come with the netlist of each revision.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block carries its own M8 and M9 mesh over the whole outline and is fed at
bump sites that the top's power grid places over it. The LEF abstract carries these sites as M9 supply pins, and your
bump map must put a ``VDD`` or ``VSS`` bump on each. The block's static drop stays within 3% a rail, counted from the
bumps, with 1.8 mW drawn by every SRAM and each bump spread over a pad-sized area of the straps. The drop above the
bumps belongs to the chip.

Signals inside the block use every layer up to M7, and M8 and M9 carry its mesh, so route none of the chip's signals
over it.

Revisions
---------

Two revisions are delivered. The base revision has no update merging, and the merged revision adds it inside each bank's
queues and read-modify-write pipelines. They share the outline, the pins, the macro placement and the power grid at
every level, so their LEF abstracts are the same, and you can exchange them without touching the floorplan. The GDS,
netlist, SPEF and Liberty differ, so re-time the chip with the views of the revision that you place. Each revision is
signed off with its own configurations (``bpu_bank`` and ``bpu_top`` for the base, ``bpu_bank-merged`` and
``bpu_top-merged`` for the merged revision), and ``bpu_index`` is the same in both.
