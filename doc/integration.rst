Integration notes
=================

Penafiel-BPU is delivered as one hardened block, ``bpu_top``, in ASAP7. It contains four placed copies of the weight
bank (``u_bank0`` to ``u_bank3``) and one index unit (``u_index``), each hardened on its own. One instance serves one
core. Fetch abuts its south edge, retire sends from across the core to its east edge, and the AHB-Lite fabric reaches
its north edge. The ports and their behaviour are given in Interface, and the floorplan, clocking and partition budgets
in Specification.

Hand-off views
--------------

``make handoff`` collects the views of the base revision in ``build/handoff``, and ``make signoff`` also collects the
merged revision's in ``build/merged/handoff``. Each folder has a ``SHA256SUMS`` file. You need only the top's views to
place the block. The partition views are the ones that the top was closed with, and they come along for flat timing
and for debugging.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``bpu_top/bpu_top.gds``
     - full layout, the partitions included
   * - ``bpu_top/bpu_top.lef``
     - abstract: outline, pins and blockages, with the supply pins on the top's straps
   * - ``bpu_top/bpu_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT and FF, each written in a session with that corner alone, from the
       routed database and the flow's extraction, with the clock ports undriven so that no driving cell is counted
       into the arcs
   * - ``bpu_top/bpu_top.v``
     - gate-level netlist after scan stitching and routing, the partitions as instances
   * - ``bpu_top/bpu_top_SS.spef``, ``bpu_top_FF.spef``
     - parasitics of the top as sign-off extracted them at SS and FF
   * - ``bpu_top/constraints/``
     - SDC by mode, ``bpu_top.func.sdc`` and ``bpu_top.shift.sdc``, with ``bpu_top.sdc`` and ``top.sdc`` that they
       source from a folder ``constraints/``. ``top.sdc`` takes the mean register clock arrival from a helper of the
       sign-off tool (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``); outside this machine, replace those two lines
       with your tool's latency of the ``clk`` and ``hclk`` registers
   * - ``bpu_top/bpu_top.pins``
     - pin order, described below
   * - ``bpu_bank/``, ``bpu_index/``
     - each partition's abstract, timing model at SS, TT and FF, pin order, and its port budgets: its SDC by mode with
       the environment that they source (``partition.sdc``)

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

``clk`` enters at the south-west corner and should come from the core's clock spine. The specification gives at most
600 ps of insertion delay from the ``clk`` pin to any register or SRAM clock pin and at most 100 ps of skew across the
whole hierarchy, so that you can balance fetch's tree to the block. Release run 7 (runs/release-7), which signed off
release 1.2, measured, flat from the pin over the routed hierarchy (``make clock-skew``):

.. list-table::
   :header-rows: 1

   * - revision and corner
     - insertion, latest sink
     - skew over the registers
   * - base, SS
     - 576.4 ps
     - 72.7 ps
   * - base, FF
     - 363.0 ps
     - 62.1 ps
   * - merged, SS
     - 570.6 ps
     - 84.8 ps
   * - merged, FF
     - 362.6 ps
     - 69.5 ps

Balance fetch to the mean arrival of the block's port registers, which the port budgets below count from.

``hclk`` enters on the north edge beside the AHB-Lite pins. It is asynchronous to ``clk``, and no phase relation is
needed. The transfers between the two clocks are specified for a ``clk`` period from 1.25 to 1.33 ns and an ``hclk``
period from 2.0 to 2.08 ns. The waits after a reset (Specification, "Configuration and status transfers") fit three
cycles of the receiving clock into five ``clk`` or two ``hclk`` cycles, which holds only within that range. Outside it,
a reset can leave the other side with a mixed word. Either clock may stop outside its reset, and Interface, section
AHB-Lite registers, gives how the transfer bounds then count.

``rst_n`` is asynchronous and may fall or rise at any time. Keep ``clk`` running while it is low. Every register is
reset synchronously behind a two-stage synchronizer, and one cycle of synchronized reset clears the whole core, the
update credits included (Specification, "Reset of one domain"). ``rst_n`` must therefore be low across one rising
``clk`` edge with the first synchronizer flop's setup and hold time met, that is, for one ``clk`` period plus that
window. A shorter pulse is either missed or taken as a full reset, never as part of one. A pulse of two ``clk`` cycles
(2.5 ns) is always seen. After it rises, wait for ``lookup_ready`` before you send lookups or retires.

Each reset alone, and the first access after it:

- Core reset alone: the core stops taking lookups and retires by the fourth ``clk`` edge after ``rst_n`` falls
  (``lookup_ready`` 0). Each table half then writes 0 to its 128 rows, which takes 128 cycles after the synchronized
  reset ends. ``lookup_ready`` rises once every bank has finished and a configuration transfer has completed. A lookup
  or retire in the first cycle with ``lookup_ready`` at 1 is taken. The AHB-Lite port keeps working throughout:
  ``STATUS``, ``TRAINED`` and ``DROPPED`` read 0 from the third ``hclk`` edge after the core reset takes effect until
  the core sends new values.
- Fabric reset alone: ``hresetn`` returns ``CONTROL`` and ``THRESHOLD`` to their reset values, and the slave takes no
  transfer while it is low. A transfer in the first ``hclk`` cycle after it rises completes normally. The core keeps
  running with the configuration that it last received until the first configuration transfer after the reset.

Interface, section Resets, gives the cycle-exact rules.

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

The supply nets are ``VDD`` and ``VSS``. The block carries its own M8 and M9 mesh over the whole outline, 2 um
straps every 5.4 um on each layer, VDD and VSS alternating, and is fed at bump sites over it. The sign-off runs
feed each rail at the sites of a 45 um array with VDD and VSS alternating, each site a 25 um pad on the M9 straps of
its rail; the points are listed in ``signoff/bpu_top.power.toml``. Your bump map must put a bump of the same rail on
each of those sites, or the drop below is not what you get. The LEF abstract carries the M9 straps as supply pins.

The specification allows 3% of static drop a rail from the bumps to any cell or SRAM, with 1.8 mW drawn by every
SRAM. It is split as 0.8% inside each partition, from its M6 supply pins, and 2.2% in the top, from the bumps to the
partitions' supply pins and to the top's own cells. Each share is signed off at its level (runs/index.rst gives the
figures of each run). The drop above the bumps belongs to the chip.

Signals inside the block use every layer up to M7, and M8 and M9 carry its mesh, so route none of the chip's signals
over it.

AHB-Lite registers
------------------

The slave has no wait states and always answers OKAY. Every access is a 32-bit word access at a word-aligned offset
from the block's base address, which the fabric's decoder gives through ``hsel``. Interface, section AHB-Lite
registers, gives the fields and the transfer rules.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - offset
     - register
     - access
     - use
   * - 0x00
     - ``CONTROL``
     - RW
     - lookup and training enables, both 1 after reset
   * - 0x04
     - ``THRESHOLD``
     - RW
     - training threshold, 38 after reset
   * - 0x08
     - ``STATUS``
     - RO
     - core ready
   * - 0x0C
     - ``TRAINED``
     - RO
     - trained branches
   * - 0x10
     - ``DROPPED``
     - RO
     - dropped branches and discarded updates

A written value is in use in the core no more than 64 ``clk`` cycles after its data phase, and the read-only copies are
no more than 64 ``clk`` cycles old.

Known limits
------------

- Release 1.2 gives ``SIGNOFF PASS`` at every level of both revisions, and one of the project's own checks is open
  (release run 7): the base bank's utilization is 38.9% against 49 to 51%. The merged top's worst hold at FF is
  +12.9 ps in sign-off.
- Timing arcs through the SRAMs rest on the kit's typical-only SRAM view, and the SRAM itself is the kit's
  ``fakeregfile_128x64``, a placeholder with no silicon behind it.
- ``top.sdc`` takes the mean register clock arrival from a helper of the sign-off tool on this machine (Hand-off
  views).
- The outlines of the bank and the top are larger than the outlines that were frozen at RTL freeze, because the full
  update-merging rule needs a larger bank; both revisions share the larger outline. README and signoff/pending give
  the figures.
- The README's targets table and signoff/pending list every target that is not met, with its figure and the run that
  gave it.

Revisions
---------

Two revisions are delivered. The base revision has no update merging, and the merged revision adds it inside each bank's
queues and read-modify-write pipelines. They share the outline, the pins, the macro placement and the power grid at
every level, so their LEF abstracts are the same, and you can exchange them without touching the floorplan. The GDS,
netlist, SPEF and Liberty differ, so re-time the chip with the views of the revision that you place. Each revision is
signed off with its own configurations (``bpu_bank`` and ``bpu_top`` for the base, ``bpu_bank-merged`` and
``bpu_top-merged`` for the merged revision), and ``bpu_index`` is the same in both.
