Specification
=============

Penafiel-BPU holds the weight tables and the trainer of a hashed perceptron branch predictor for one core's front end.
It is built in ASAP7 for a core clock of 800 MHz (1.25 ns). Fetch sends one lookup record per fetch block each cycle.
The index unit hashes the record into one row of each of sixteen weight tables, and four weight banks return the
sixteen rows (1,024 bits) to fetch five cycles after the record. Retire sends up to four resolved branches a cycle.
The index unit rereads the record of each branch, hashes it again, decides whether the branch trains and sends one
saturating update per table to the banks. An AHB-Lite slave gives software the threshold, the enables and the counts.

The row of each table is a segment of global history combined with the branch address by exclusive OR, the gshare-style
hashed indexing of Tarjan and Skadron, *Merging Path and Gshare Indexing in Perceptron Branch Prediction*, section 3.2.
Training follows section 3.3.1 of the same paper. A branch trains when it was mispredicted or when the magnitude of
its output is at most the threshold θ = ⌊1.93 h + h/2⌋, which is 38 for h = 16 tables and is the reset value of the
threshold register.

What you see at the ports and registers of every level is specified in Interface and is not repeated here.

Levels
------

The block is closed at three levels. The level and instance names are fixed, because the locked sign-off limits use
them.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 10 32

   * - level
     - instances
     - cells (estimate)
     - SRAMs
     - outline
   * - ``bpu_top``
     - one
     - 9,000 of its own
     - 0
     - 2:1
   * - ``bpu_bank``
     - ``u_bank0`` to ``u_bank3``, west to east
     - 20,000 each
     - 8
     - near square, 55% with the merged netlist
   * - ``bpu_index``
     - ``u_index``
     - 19,000
     - 6
     - 3:2 at 53%

The placed block thus holds about 108,000 cells and 38 SRAMs, of which about 48,000 cells are unique. Bank k holds
tables 4k to 4k+3, each as two halves of 128 rows. The six SRAMs of the index unit are the snapshot store, two copies of
three SRAMs, so that a 192-bit record fills one word of three SRAMs in each copy.

Every SRAM is ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port, bit write mask,
8.36 x 33.6 um, every pin on one long edge on M4), used only through ``bpu_sram_128x64``. A read of the row written at
the same edge returns the old word. The kit's simulation model has the wrong ports, so the testbench uses the project's
own model in ``sim/``. The kit's only Liberty view of the SRAM is typical, so every figure on this page that rests on
SRAM timing is an estimate.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - clock
     - ``func``
     - ``shift``
     - logic
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - everything but the AHB slave
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - the AHB slave and its side of the transfers, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 40 ps of setup uncertainty and 10 ps of hold uncertainty.

Every register is a scan flop. A group of registers with an enable is clock-gated by ``bpu_clock_gate``. Its enable is
the group's enable or the reset, so that a gated register still loads its reset value, and its test enable is
``scan_en``. The top drives ``scan_en`` into the partitions through a buffer tree and never through a register, because
a scan flop in that path would load chain data during shift.

No ASAP7 scan flop has an asynchronous reset, so every register that needs a reset uses a synchronous one. ``rst_n``
is asynchronous and passes through ``bpu_reset_sync`` in the top. The top registers the synchronized reset once more
into copies that all load on the same edge: one for its own logic, one for the index unit, and beside each bank one
for the bank's ``rst_n`` and one for the registers beside it. Every register with a reset, the top's included,
therefore leaves reset on the same edge. Only ``lookup_ready`` is also cleared from the synchronized reset itself, so
that the port closes one edge earlier. ``hresetn`` is released in
step with ``hclk``, as AHB-Lite requires, so it is timed as an ``hclk`` input and used directly as the slave's
synchronous reset. The slave then leaves reset on the same edge as the bus master.

Configuration and status transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration (``CONTROL`` and ``THRESHOLD``) crosses from ``hclk`` to ``clk``, and the status and the counts cross
from ``clk`` to ``hclk``, each by a request and acknowledge handshake. The request and the acknowledge each pass through
``bpu_sync``. The sending side holds its data register from the request until the acknowledge returns, so the data
bits cross without synchronizers, on paths bounded to one core cycle. Each handshake starts its next transfer as soon as
one completes, so each side sees a value at most a few transfers old. Interface gives the bound in cycles.

The held word is a register of its own, apart from the registers that software writes or the counters that it reads.
It loads only when a transfer starts, with no request up and the acknowledge low, and it has no reset. A reset of the
sending side that cuts a transfer lowers the request but leaves the word as it is, so the receiving side, which may
still take the cut request, takes either the word of the last complete transfer or the word of the cut one, never a mix
of their bits. The receiving side ignores a word that arrives while it is itself in reset. A core reset thus never
leaves the fabric with a mixed count, and a fabric reset never leaves the core with a mixed threshold. During a long
fabric reset no transfer completes, and the core keeps using the configuration that it last received, which software
wrote before the reset.

After its reset the sending side waits before it loads a new word, until nothing of the cut request can be left in the
loop. The reset lowers the request at its first edge. The receiving side follows it through the two stages of its
request synchronizer and its acknowledge register, and the acknowledge then returns through the two stages of the
sending side's acknowledge synchronizer. Counted from the edge that lowered the request, the sending side may load
its next word after:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - step
     - configuration (sent on ``hclk``)
     - status (sent on ``clk``)
   * - receiving side lowers its acknowledge, three cycles of its own clock
     - 3 x 1.25 = 3.75 ns
     - 3 x 2.0 = 6.0 ns
   * - the same in whole cycles of the sending clock
     - 2 (4.0 ns)
     - 5 (6.25 ns)
   * - acknowledge synchronizer of the sending side
     - 2
     - 2
   * - first load of a new word
     - 4 ``hclk`` cycles
     - 7 ``clk`` cycles

The sending side therefore counts four ``hclk`` cycles (configuration) or seven ``clk`` cycles (status) from its first
edge out of reset before it may load a word. The reset lasts at least one cycle, so the first new word is loaded at
least five ``hclk`` or eight ``clk`` edges after the request fell, one more than the table needs. The rounding in the
second row gains only 0.25 ns in both cases, so the first acknowledge stage may sample the acknowledge just as it
falls. The table therefore counts until the second stage has passed that sample on, and a first stage that resolves
to 1 still holds off the load for a cycle. At every load of the held word, in normal operation and after either reset,
both request stages and the acknowledge of the receiving side and the first acknowledge stage of the sending side are
therefore 0 (the second stage is 0 by the load condition itself). A word loaded sooner could change while the
receiving side still takes the cut request, and the sending side could take the late acknowledge of the cut request
as the answer to its new one.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone clears the retire buffer, the update queues, the credits, the counts and every pipeline valid bit.
Each table half then writes zero to its 128 rows, which takes 128 cycles, and the bank reports ``init_done`` when all
of its halves are done. ``lookup_ready`` rises once every bank reports ``init_done`` and a configuration transfer has
completed after the reset. Until then the top ignores the lookup and retire inputs. The AHB slave keeps working.

No update waits in a queue during this sweep. The queues and the read-modify-write registers are cleared on the edge
at which the reset takes effect, so an update queued then is never written and its credit comes back through the
count reset, not through ``credit_return``. An update in its write cycle at that edge is written, and the sweep then
overwrites its row. No new update reaches a half before the sweep ends, because every stage from the retire inputs to
the queues is cleared on the same edge and the retire inputs are ignored until ``lookup_ready`` rises. The sweep has
the write port of the half in every one of its cycles, and the queue does not stop for it. An update that reached a
half during the sweep would therefore still read its row, and the sweep's write would replace its own, so the update
would be lost with its credit returned and no discard counted. This is why the bank must receive no update before it
reports ``init_done``.

The core reset also clears the blocked count of every half (see Discarded updates). The count would reach zero in the
sweep in any case, because no lookup reads a half and no update is queued, so after the reset a half discards only
after 256 blocked cycles in a row that all follow the rise of ``lookup_ready``.

While the core is in reset, its side of the status transfer is in reset too and sends nothing, so the fabric's copies
of ``STATUS``, ``TRAINED`` and ``DROPPED`` would keep showing a ready core and the counts from before the reset. You
could then reset the core, poll ``STATUS`` and go on before the tables are cleared. The top therefore sets a stale flag
in the core clock domain at the first edge of the core reset and clears it one edge after the first status request
after the reset has risen. After a one-cycle reset the flag is set for nine ``clk`` cycles (11.25 ns), the seven idle
cycles of the sending side and two more in which it loads a word and raises the request, so even the shortest reset
reaches the fabric side. The AHB slave synchronizes the flag in two ``hclk`` stages.

While the synchronized flag is set, the slave clears its copies rather than masking them. Every ``hclk`` edge loads
zero into ``STATUS``, ``TRAINED`` and ``DROPPED`` and drops any word that a transfer brings in that cycle, so a word
that the fabric takes from a transfer that the reset cut is cleared at the next edge. When the flag falls, the copies
hold zero and never a word from before the reset. The first request after the reset rises one ``clk`` cycle before
the flag falls. The request and the flag cross by two-stage synchronizers of their own, each with a data path of up to
one core cycle, so the fabric sees the request within one ``hclk`` cycle of the fall, before or after it. Its word is
dropped if it arrives while the flag is still set and taken otherwise, and the copies read zero in every case, because
that word carries a core that is not ready and zero counts. ``STATUS`` reads 1 again only after ``lookup_ready`` has
risen.

A fabric reset alone returns ``CONTROL`` and ``THRESHOLD`` to their reset values and clears the status copies. The
core keeps running and keeps its counts, and it takes the reset configuration with the next transfer. A transfer that
either reset cuts short is repeated once both sides are out of reset. A core reset therefore never stalls the bus, and
a fabric reset never stops the core.

A request's credit passes through six registers in turn: the index unit's count for its half, the index unit's update
register, the update register beside the bank, an entry of the half's queue, the half's read-modify-write or discard
register, and the top's credit return register, which adds it to the count again. Every one of them is cleared, and
the count set to ``UPDATE_QUEUE_DEPTH``, by a copy of the core reset that the top registers from the synchronizer's
output, and all the copies load on the same edge. A reset that the synchronizer holds for a single cycle therefore
clears the whole loop on one edge, and no credit returned before that edge reaches a count after it. One cycle of
synchronized reset is enough, and ``make reset-proof`` proves the loop for resets of every width. This holds only while
every copy comes from the one synchronizer output: a copy retimed by a stage of its own, or a credit register left out
of the reset, lets a credit returned in the reset cycle arrive after the count was reset, and a half can then take
one request more than its queue holds (design review DR-26).

A lookup accepted between the fall of ``rst_n`` and the synchronized reset taking effect is carried on until a reset
reaches its valid bit. ``lookup_ready`` falls at the first edge after the synchronized reset falls. The registered
copies, the top's and the partitions', take effect one edge later, and the first zero is written by the sweep one
edge after that.
A row that reaches the pins was therefore read before the sweep began, and it is correct. Records accepted in the last
five cycles before ``lookup_ready`` falls may return no rows.

Lookup pipeline
---------------

Edges are counted from the one that samples the record at the pins. A record on the pins in cycle 0 gives rows on the
pins in cycle 5, so there are five register stages from pin to pin, and the SRAM's own address register is one of them.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - edge
     - place
     - action
   * - E0
     - top, south edge centre
     - ``lookup_*`` registered
   * - E1
     - ``u_index``
     - sixteen 8-bit row indices registered, record written to both snapshot copies at slot ``tag[6:0]``
   * - E2
     - top, beside each bank
     - request registered again
   * - E3
     - bank
     - SRAM read address captured in the half named by bit 0 of each table's row, ahead of any update
   * - E4
     - top, south edge
     - rows registered at the pins with ``rows_valid`` and ``rows_tag``

A lookup reads only the half named by bit 0 of its row, so the other half of each table keeps its read port for
updates. The bank's ``rows_weight`` comes from the SRAMs through the half multiplexer without a register, and the top
registers it at the pins. The top carries ``rows_valid`` and ``rows_tag`` in its own pipeline beside the request.

Training pipeline
-----------------

``retire_*`` is registered at the east edge and again within 30 um of ``u_index``. The second stage costs a cycle of
training latency and no throughput.

The retire buffer (32 entries) takes up to four branches a cycle in lane order and drops those that do not fit. Two
branches leave it each cycle as a pair, oldest first. The older one rereads snapshot copy A and the younger one copy B,
at slot ``tag[6:0]``. A stored tag that differs from the retire tag means that the slot was reused before the branch
retired, so that branch is dropped. Full-buffer drops and these stale drops are counted together. The remaining
branches are hashed again from the stored record, exactly as for a lookup.

The snapshot SRAMs keep their contents through a core reset, so a slot could still hold a record, tag included, from
before the reset. The index unit therefore writes every slot once after its reset, one slot a cycle over the 128 cycles
in which the banks clear their rows, with a tag whose bit 0 differs from that of the slot number. A branch whose slot
no lookup has written since the reset fails the tag check and is dropped and counted as stale. The sweep ends before
``lookup_ready`` can rise, because the banks and the index unit leave reset on the same edge and ``lookup_ready`` waits
for every bank's ``init_done``. This costs an 8-bit counter and a multiplexer on the write address, where a valid bit
per slot would cost 128 registers and two 128-way multiplexers in the buffer's read path.

The decision uses the training rule above with a correction. The saved sum of a branch was computed before the
branches just ahead of it moved the weights that they share with it. The index unit decides one pair at a time in its
decision stage, where the pair stays until it issues. The earlier branches of a pair are its older branch and the
branches of the previous pair, which is the pair that left the decision stage at the edge at which this pair entered
it. For each earlier branch that trained, three at most, and for each table in which that branch has the same row and
slot, the correction adds +1 if the earlier branch was taken and -1 if not. The corrected sum needs 13 bits. The
misprediction test uses the saved sum alone.

The correction thus covers the same cycle of the decision stage and the one before. After a cycle in which the stage
is empty, the next pair has no previous pair, however recently the last pair issued. A branch trained earlier than
that is not counted, because the branches that follow it may well have been looked up after its updates were written,
and counting it again would move their sums the wrong way. A pair that waits for credits holds the stage, so it keeps
its previous pair for as long as it waits.

The index unit keeps a credit count for each of the 32 table halves, reset to ``UPDATE_QUEUE_DEPTH``. A pair issues
only when every half that it targets has credits for both branches, whether they train or not. It issues as a unit,
so an older branch whose halves have credits waits with a younger one whose halves have none, and the younger keeps
the older as its earlier branch. The banks return credits on ``credit_return``, two bits a half, as a count of
requests. The base returns at most one a cycle, and the merged revision at most two, when an entry that holds two
requests is written or discarded. The index unit drops no update after its branch is decided. Only a table
half can still discard one, as described below.

Each table half has an update queue of ``UPDATE_QUEUE_DEPTH`` entries and one read-modify-write pipeline, sharing the
SRAM's single read port with the lookup:

- When a lookup reads a row that a queued update of the same half targets, the oldest such update takes the lookup's
  read data and leaves the queue. Every entry is compared, not only the head. Without this rule a loop whose lookups
  read the same rows every cycle would starve the updates to those rows and stop all training.
- Otherwise the oldest update reads when the lookup leaves the half's read port free.
- The update adds one to or subtracts one from the weight in its lane, saturating at -128 and +127, and writes that
  lane alone through the write mask.

The SRAM returns the old word for a row written at the same edge, so the row written in one cycle is forwarded to the
next cycle's update of the same row. Row match, forwarding multiplexer, saturating add and lane select form one loop,
which is the bank's critical path.

Discarded updates
~~~~~~~~~~~~~~~~~

A loop whose lookups read one row of a half every cycle leaves that half no free read cycle. Updates to other rows of
the half, sent by branches retired from before the loop's history settled, would then wait until the loop ends. They
hold the half's credits, and once the credits run out no pair issues to any table, so training stops.

To avoid this, each half counts its blocked cycles in a row. A cycle is blocked when the queue is not empty and a
lookup of another row keeps the oldest update from reading. Any other cycle clears the count. In the 256th blocked
cycle in a row the half discards its oldest update without writing it and returns its credit, and it does the same in
every further blocked cycle in a row, so that the updates stuck behind a loop leave at one a cycle. No update takes
the lookup's read data in a cycle with a discard. A loop shorter than 256 cycles therefore loses no update, and a loop
that starts behind full queues trains at the full rate again about 300 cycles after it starts. The updates of the loop
itself read the loop's row, so they clear the count whenever they reach the head. With lookups at random rows, a half
is read by 256 lookups in a row with a probability of 2\ :sup:`-256`, so ordinary traffic discards nothing.

The dropped count records each discarded update as one, where an update is one of the sixteen that a trained branch
sends. It therefore counts branches dropped by a full buffer or a stale snapshot, and updates discarded by the halves,
in one sum. A trained branch counts once in the trained count even when some of its updates are discarded.

Floorplan
---------

The top is a 2:1 rectangle of 500.256 x 250.290 um. The four banks stand in one row along the north edge, ``u_bank0`` at
the west, with channels of about 10 um between them. ``u_bank2`` and ``u_bank3`` are placed mirrored about the vertical
axis. The south row holds ``u_index`` in the middle, under the centre of the bank row, and the top's own logic:

- the lookup and row registers along the south edge, in a strip about 10 um high
- the request and reset registers beside each bank, and the credit registers beside ``u_index``
- the retire registers at the east edge and again beside ``u_index``
- the AHB slave and its synchronizers at the south end of the channel between ``u_bank1`` and ``u_bank2``, whose mouth
  on the north edge carries the AHB-Lite pins.

No channel between partitions is wider than 12 um. The channel between the bank row and the south row also carries the
clock trunk. The south row beside the index unit is mostly empty, which is the price of a 2:1 outline with these
shapes.

Every partition has its pins on the edges that face its traffic. The bank has all of its pins on its south edge, the
rows on the outer part and the request, update and credit pins on the inner part, with the clock pin in the middle.
With the two eastern banks mirrored, every bank's rows go straight south on M7 to their own stretch of the top's south
edge, clear of ``u_index``, and every bank's request pins face the centre. The 1,024-bit return therefore never
converges, and the request fan-out runs north and outward from the index unit. The index unit has its bank, AHB and
clock pins on its north edge, its lookup pins on its south edge and its retire pins on its east edge. The top has the
lookup and row pins on the south edge, the retire pins on the south part of the east edge, the AHB-Lite pins on the
north edge, and ``scan_en`` with the chains of the top and the index unit on the west edge. Each bank's four chains
have their ports on the north edge straight above the bank's scan pins, so that they cross only the bank on M7 and stay
within the functional-mode scan budget. ``clk`` and ``rst_n`` enter at the west end of the south edge.

Inside a bank the eight SRAMs stand upright in the northern part as two rows of two tables. The two halves of each table
face each other across a shared pin channel at least 8 um wide, which holds their drivers and hold buffers. The queues
and read-modify-write logic of each table sit at those pin edges, and the half multiplexers sit along the south edge
under the row pins. The bank's outline, pins, macro placement and power grid are set once for the base and kept for the
merged revision, so this region is sized for the merged netlist from the start.

Placement and global routing in the partitions follow the cells' pin access on M2. The placer's target density is the
level's utilization plus 0.12, at most 0.62, where the utilization counts the movable cells with their padding over
the core outside the SRAMs, their halos and the taps. The base bank at about 0.35 is then placed at about 0.47, so its
cells spread evenly over the southern logic instead of packing into rows at 0.62 with empty space between them. The
index unit at about 0.49 is placed at about 0.61 and the merged bank stays at 0.62. Global routing leaves 60% of the M2
tracks and 45% of the M3 tracks to the detailed router, against 20% on M4 and 15% on M5 and M6, so the longer wires
run on M4 and above and M2 is left for the short connections at the cell pins. The top keeps a fixed density of 0.62
for its own cells and a uniform 25% on M2 to M7.

Clock tree
----------

``clk`` enters at the south-west corner. M7 runs north and south in this kit and M6 east and west, so the top's trunk
runs east on M6 in the channel between the bank row and the south row, on tracks kept free for it. It drops on M7 to each
partition's clock pin, at the middle of the south edge of a bank and on the north edge of the index unit. The trunk is
balanced to the farthest tap, ``u_bank3``, about 570 um from the corner, and delay is added on the nearer taps and on
the index unit's.

The trunk is a chain of ``BUFx16f`` buffers, one at the pin and one in the channel under each partition's clock pin.
Each drives a tap buffer beside it, so that the loads of a tap do not slow the trunk. A tap feeds the root buffer of its
partition and a branch buffer for the top's own registers near it. Under a branch, every clock gate and every 40 um
band of ungated registers has a root buffer and a tree of its own. Delay buffers in front of the roots balance the
tree in two steps, first the groups on each branch against each other and then the branches and the partitions
against the latest of them. A partition counts with the latency that its timing view gives. The top's registers thus
share the delay that matches them to the partitions, and its derate, on their branch. The tree is balanced when it is
built and again on the global routes, because the drops to the south edge come out slower once routed. On the routed
and extracted top, the post-route ECO takes delay buffers off next to the root of every group whose latest sink is
later than 570 ps. The first buffer of a chain that a branch feeds stays, because the ECO reads a long routed branch
net badly once it changes the net's loads. A partition's chain, whose tap net spans under 5 um, can lose every
buffer. Where a group is still late with no buffer left to lose, its branch loses as many of its own delay buffers as
bring that group nearest 570 ps, keeping the first, and every other group on the branch gains as many in front of its
root. The trunk, the taps and the upper levels of the trees are routed on M6 and M7 alone, the trunk at twice the
width and spacing, and half of the M6 tracks in the channel are kept from other nets.

Insertion delay from the ``clk`` pin to any register or SRAM clock pin is at most 600 ps, and skew across the whole
hierarchy is at most 100 ps. The budget is about 300 ps for the trunk and 250 ps inside a partition, which leaves about
50 ps. Each partition builds its tree to the same insertion target, and the top balances its taps against the latency of
each routed partition. The SRAM clock pins hang on the register tree rather than on a separate macro tree, so that
they stay within the partition's skew. ``hclk`` enters on the north edge beside the AHB-Lite pins and stays in the
top.

Power
-----

The partitions have rails on M1 and M2 and straps on M5 and M6, with their supply pins on M6. A partition's abstract
obstructs each layer up to M6 over its whole outline, so that the top's grid over and between the partitions follows
the outlines alone and is the same in both revisions. The M5 straps cross the
SRAMs and connect to their M4 supply bars. The top adds M7 straps that meet the partitions' M6 pins, and an M8 and M9
mesh fed at bump sites placed over the block. Partitions route signals up to M6 and the top up to M7, and M8 and M9
carry power alone.

The static drop limit of 3% a rail is shared between the levels, because their drops add. The top's grid may drop
2.2% and each partition's 0.8%. Every SRAM is taken to draw 1.8 mW, which gives 14.4 mW in each bank and 10.8 mW in
the index unit. The SRAMs alone come to about 1.6 W/mm2 over a bank, and the bank row runs at about 2 W/mm2 with its
logic. At that density a bump modelled as one point concentrates the current in the thin M9 and overstates the drop,
so each source is spread over a pad-sized area of the straps under its bump site.

The die is taken to carry a micro-bump array at a pitch of 45 um in both directions, with VDD and VSS alternating as
on a checkerboard, and a 25 um pad under each bump. This is the pitch class (40 to 55 um) of server dies mounted on a
silicon interposer. M8 and M9 are as resistive as M7 in this kit (0.4 ohm a square), and there is no thick layer above
them, so a C4 array at 130 um or more would leave each bump several times the area to feed and would not meet the
2.2%. Each rail has a bump every 63.6 um on the diagonal. M8 and M9 carry straps 1.6 um wide, a pair every 10.8 um,
and M7 carries straps 0.544 um wide at the same pitch, across the partitions' M6 supply pins.

Sizes and margins
-----------------

Area and outlines
~~~~~~~~~~~~~~~~~

Areas are planned at about 0.12 um2 a cell. An SRAM covers 281 um2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - bank, base
     - bank, merged
     - index unit
   * - cells (estimate)
     - 20,000
     - 22,200
     - 19,000
   * - cell area (um2)
     - 2,400
     - 2,660
     - 2,280
   * - SRAM area (um2)
     - 2,250
     - 2,250
     - 1,690
   * - target utilization
     -
     - 55%
     - 53%
   * - outline area (um2)
     - 8,930
     - 8,930
     - 7,480
   * - outline (um)
     - 89 x 101
     - 89 x 101
     - 105 x 70
   * - utilization in that outline
     - 52%
     - 55%
     - 54%

The bank outline is sized for the merged netlist and kept for the base. The 2:1 top then fixes the bank's shape. With
a bank w um wide and 8,930/w um tall, the row of four banks and three 10 um channels (4w + 30) must be twice the
height of the top, which is a bank, the 12 um channel, the 70 um index unit and the 10 um register strip
(8,930/w + 92). This gives w of about 89 um and a bank height of about 101 um, so the top is about 385 x 193 um.

Eight upright SRAMs with a pin channel for each pair would need about 99 um of width (8 x 8.36 um plus four channels of
8 um), against 89 um, which is why the bank stacks them in two rows. The index unit, centred under the bank row, spans
about 140 to 245 um from the west edge. That leaves the outer 40 um or so of the south edge of ``u_bank1`` and
``u_bank2`` clear of it, and the row pins of every bank stay within that stretch.

These figures carry no margin, and placement adds 8 to 24% to the cell area. With 5% growth the merged bank would
reach 56% in this outline, and with 10% about 58%. The outline of each level is therefore fixed at RTL freeze from the
placed area of the base and a trial synthesis of the merged bank, and the placed cell counts and measured outlines are
recorded then. Until that point the figures above are planning figures.

Outlines as built
~~~~~~~~~~~~~~~~~

The planning table above is superseded. The outlines were fixed at RTL freeze, and the bank's was then enlarged for
the full merge rule (see "Merged revision", Size), which widens the top with the bank row. The limits' die areas state
the outlines as built: at most 13,605 um2 for the bank, 125,210 um2 for the top and 6,840 um2 for the index unit. The
built figures come from release run 7: cells as placed (``make targets``), and the cell area per cell and the die
from the sign-off run of the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 14 14 12

   * - level
     - outline at RTL freeze (um)
     - outline as built (um)
     - cells as placed
     - utilization as placed
     - cell area a routed cell (um2)
   * - bank, base
     - 104.004 x 103.950 (10,812 um2)
     - 116.640 x 116.640 (13,605 um2)
     - 20,523
     - 38.9%
     - 0.140
   * - bank, merged
     - 104.004 x 103.950 (10,812 um2)
     - 116.640 x 116.640 (13,605 um2)
     - 35,966
     - 55.1%
     - 0.139
   * - index unit
     - 101.088 x 67.500 (6,823 um2, against at most 6,840)
     - unchanged
     - 11,899
     - 52.9%
     - 0.142
   * - top
     - 448.848 x 224.640 (100,830 um2)
     - 500.256 x 250.290 (125,209 um2)
     - 8,371 (base)
     - channels 10.37 to 11.07 um
     -

Planned size of the merged revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate update merging at about 2,200 cells a bank. The full rule costs about seven times that, so
the merged revision's planned size is taken from the measured one and the design is left as it is. ``make
merged-size`` maps the update queue, the table half and the bank of both revisions with the slow-corner LVT cells, as
synthesis maps them before timing repair, and splits the growth as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - part that merging grows
     - in a bank
     - cells each
     - cells a bank
   * - queue entry (word compares, room check, second request)
     - 160
     - 94.6
     - 15,128
   * - table half outside its queue (read-modify-write step and credit count)
     - 8
     - 67
     - 536
   * - bank outside its halves (credit fields, discard count)
     - 1
     - 214
     - 214
   * - total as mapped
     -
     -
     - 15,878
   * - total as placed (release run 3, 35,966 against 20,476)
     -
     -
     - 15,490

Almost all of the growth is in the queue entries, so it scales with ``UPDATE_QUEUE_DEPTH``. The placed figure is the
one that counts, because the specification counts cells as placed. The merged revision is therefore planned at the
base's 108,000 cells and four banks of 15,490 more, 169,960 cells, and ``make targets`` judges the merged hierarchy
against that figure with the base's tolerance of 10% (152,964 to 186,956). The base stays planned at about 108,000.

Pins
~~~~

Pins on the north and south edges are on M5 and pins on the east and west edges on M4. The technology LEF gives both
layers a pitch of 0.048 um. Pins are planned at one on every second track, so that each pin keeps a free track beside
it.

.. list-table::
   :header-rows: 1
   :widths: 12 20 30 8 10 10 10

   * - level
     - edge
     - ports
     - pins
     - length (um)
     - tracks
     - used
   * - bank
     - south, outer part
     - ``rows_weight``
     - 256
     - 40
     - 833
     - 61%
   * - bank
     - south, inner half
     - requests, updates, credits, ``init_done``, ``clk``, ``rst_n``, scan
     - 135
     - 44.5
     - 927
     - 29%
   * - index
     - north
     - requests, updates, credits, ``cfg_``, ``stat_``, ``clk``, ``rst_n``, scan
     - 560
     - 105
     - 2,187
     - 51%
   * - index
     - south
     - ``lookup_*``
     - 193
     - 105
     - 2,187
     - 18%
   * - index
     - east
     - ``retire_*``
     - 132
     - 70
     - 1,458
     - 18%
   * - top
     - south, whole edge
     - ``clk``, ``rst_n``, lookup, rows
     - 1,237
     - 385
     - 8,020
     - 31%
   * - top
     - south, under one bank
     - 256 bits of ``rows_weight``
     - 256
     - 40
     - 833
     - 61%
   * - top
     - east, south row
     - ``retire_*``
     - 132
     - 92
     - 1,916
     - 14%
   * - top
     - north, channel mouth
     - AHB-Lite and ``hclk``
     - 84
     - 10
     - 208
     - 81%
   * - top
     - west
     - ``scan_*``
     - 51
     - 193
     - 4,020
     - 3%

The channel mouth on the north edge is the tightest stretch. It holds the 84 AHB-Lite pins with about 40 tracks to
spare. Below each bank the 256 row wires run straight south on M7, whose pitch is 0.064 um, and take about 33 um at one
wire on every second track, within the 40 um stretch.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input except ``scan_en`` comes from a top register placed within 30 um of the pin. Every partition
output comes from a partition register and goes to a top register, except the bank's ``rows_weight``. The budgets are
the part of the 1.25 ns cycle that lies outside the partition, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - ports
     - outside
     - what the outside part covers
   * - every input but the scan ports
     - 200 ps
     - clock to output of the top register (about 80 ps at SS) and up to 30 um of wire with one buffer
   * - register outputs (``lookup_req_*``, ``update_*``, ``credit_return``, ``init_done``, ``stat_*``)
     - 700 ps
     - up to about 130 um of channel route to the top register (the request registers beside the outer banks), its
       setup, uncertainty and up to 100 ps of skew
   * - ``rows_weight`` of the bank
     - 550 ps
     - the route across the south row to the top's pin register, as below
   * - scan ports in ``func``
     - 625 ps
     - half the cycle each way
   * - every port in ``shift``
     - 2.5 ns
     - a quarter of the shift cycle each way

The bank's ``rows_weight`` path starts at the SRAM clock pin and ends at the top's pin register, with no register at
the bank edge. The split below is an estimate, because the SRAM has only a typical view.

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - step
     - level
     - estimate
   * - SRAM clock to output, 0.22 ns at typical, with the 10% derate of a typical-only view
     - bank
     - 240 ps
   * - half multiplexer and output buffer
     - bank
     - 100 ps
   * - route across the south row, about 90 um on M7 with one repeater
     - top
     - 120 ps
   * - setup of the pin register
     - top
     - 30 ps
   * - setup uncertainty
     - each level
     - 40 ps
   * - skew between the SRAM clock pins and the pin register
     - top
     - up to 100 ps

The bank keeps 700 ps and uses about 380 ps of it, and the top keeps 550 ps and uses about 290 ps, each counting its
own uncertainty. The rest covers OCV on the two clock paths. Routed timing of the top against the bank's timing model
replaces these figures.

Queue depth
~~~~~~~~~~~

``UPDATE_QUEUE_DEPTH`` is the parameter that moves the bank's size most. It was planned at 16 and is set from the first
placed cell count, within 14 to 24, to bring the bank nearest 20,000 placed cells. Placed cells here leave out taps,
the tie cells that hold scan inputs until the chains are stitched, and the SRAMs.

.. list-table::
   :header-rows: 1

   * - depth
     - placed cells a bank
     - run
   * - 16
     - 18,201
     - first placement
   * - 19
     - 19,236
     - trial placement at the depth
   * - 21
     - 20,428
     - trial placement at the depth
   * - 20
     - 20,016
     - set, placed in the bank's own outline

The depth is therefore 20. The model gives 1,852 trained per 1,000 cycles idle and 880 busy at this depth, against 1,797
and 835 at 16, so the busy goal of 800 gains margin too.

The throughput goals in Interface hold only at a depth of about 14 or more. With lookups idle and rows drawn at random,
a pair puts on average one update into each half of every table, and a half applies at most one update a cycle. At the
idle goal every half is therefore busy about 85% of the time. A pair issues only when all the halves that it targets
have credits, so issue waits on the fullest of sixteen queues, and a credit is also held on its way from issue to the
queue and back. Below about 14 entries the fullest queue stops issue often enough that the idle goal is missed, by
about 30 branches per 1,000 cycles at 12 entries (Design review, DR-7). The queues cannot be cut to recover area.

Merged revision
---------------

The final RTL drop adds update merging to every table half. A queue entry holds up to two requests to one row, so
that one write moves two weights of the row by one each, or one weight by two. A request is one table's part of a
trained branch: its row, its slot (the lane of the row) and its direction, +1 if taken and -1 if not. No port changes.
The merged revision is delivered as a patch in ``eco/`` applied to a copy of the frozen RTL. It runs the full flow in
the base outline, pins, macro placement and power grid, with its own sign-off configurations (``bpu_bank-merged`` and
``bpu_top-merged``), and the base stays buildable and signed off.

Every weight must end exactly as if its requests had been applied one at a time in issue order, saturating after
each. Two steps in one direction saturated once give that result. Two opposite steps do not, because at +127 a taken
request followed by a not-taken one gives 126 while their net change leaves 127 (Design review, DR-20). Opposite
requests to one lane therefore never share an entry.

Queue entry
~~~~~~~~~~~

Entries keep the base's order, entry 0 the oldest, and shift down as in the base when an entry leaves or the head is
discarded. The first request of an entry is always the older of its two.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - field
     - bits
     - content
   * - ``valid``
     - 1
     - the entry holds requests
   * - ``word``
     - 7
     - bits [7:1] of the row
   * - ``first_lane``
     - 3
     - lane of the first request
   * - ``first_taken``
     - 1
     - direction of the first request, 1 for +1
   * - ``second_valid``
     - 1
     - the entry holds a second request
   * - ``second_lane``
     - 3
     - lane of the second request
   * - ``second_taken``
     - 1
     - direction of the second request
   * - ``last``
     - 1
     - the entry is the youngest entry of its word in the queue

An entry has 18 bits against the base's 12. ``last`` replaces a search for the youngest entry of a row. Exactly one
valid entry of each word in the queue has it set, the youngest one, and an assertion in the RTL checks this. Another
checks that two requests on one lane of an entry or of an operation have the same direction. The valid bits, ``rmw_valid``
and the two count registers below are reset, and the other fields need no reset because a valid bit qualifies them.

Fold rule
~~~~~~~~~

A request folds into the youngest entry of its word when that entry has room and holds no request to the same lane in
the opposite direction. Otherwise it takes an entry of its own, behind every entry in the queue. The youngest entry
may be the one that leaves for the read-modify-write in the same cycle, called the operation in its read cycle. It is
never an operation that left in an earlier cycle, nor a head whose blocked count has reached its limit, so that no
request is discarded in the cycle in which it arrives. That head leaves in the same cycle, by a discard, a lookup or a
read, so excluding it costs at most an occasional fold, and the registered flag keeps the lookup's row out of the fold
decision. The entry that leaves is always the oldest of its word, so a request
joins it only when it is the only entry of its word, and no request ever passes an older request of its row. The two
branches of a pair are taken in order, branch 0 (the older) first. A new entry made by branch 0 is the youngest of its
word for branch 1 (Design review, DR-21).

Push b of a half is valid (``push_valid[b]``) when ``update_valid[b]`` is 1 and bit 0 of branch b's row names the
half. It carries the word w\ :sub:`b`, lane s\ :sub:`b` and direction t\ :sub:`b`. ``leave[i]`` marks the entry that
leaves for the read-modify-write, exactly as in the base, and ``blocked_full`` is the registered flag that the head's
blocked count has reached the discard limit. For every entry i:

.. code-block:: text

   row_b[i]    = valid[i] & (word[i] == w_b)
   room_b[i]   = !second_valid[i] & !((first_lane[i] == s_b) & (first_taken[i] != t_b))
   target_b[i] = row_b[i] & last[i] & !((i == 0) & blocked_full)
   same        = push_valid[0] & push_valid[1] & (w_0 == w_1)
   fold_0[i]   = push_valid[0] & target_0[i] & room_0[i]
   new_0       = push_valid[0] & !(|fold_0)
   join_1      = same & new_0 & !((s_0 == s_1) & (t_0 != t_1))
   fold_1[i]   = push_valid[1] & !same & target_1[i] & room_1[i]
   new_1       = push_valid[1] & !(|fold_1) & !join_1
   clear[i]    = (target_0[i] & new_0) | (target_1[i] & new_1)

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - condition
     - result at the end of the cycle
   * - ``fold_b[i] & leave[i]``
     - push b joins the operation in its read cycle as its second request
   * - ``fold_b[i] & !leave[i]``
     - entry i takes push b as its second request, at the place that it has after this cycle's shift
   * - ``new_0``
     - a new entry at the tail holds w\ :sub:`0` and push 0 as its first request, push 1 as its second if ``join_1``,
       and ``last`` = ``!(same & new_1)``
   * - ``new_1``
     - a new entry holds w\ :sub:`1` and push 1 alone, with ``last`` set, above branch 0's new entry if there is one
   * - ``clear[i]``
     - ``last[i]`` is cleared

At most one push joins the operation, because both can target it only when ``same`` is 1. For timing the join can be
found without the one-hot search: push b joins when an entry leaves, w\ :sub:`b` equals the read address, the
leaving entry has ``last`` set and ``room_b`` holds for it, and b is 0 or ``same`` is 0. This equals
``|(fold_b & leave)``, because the entry that leaves is the oldest of its word. The second request and ``last`` of
every entry load whenever a push reaches the half or the entry shifts, with the fold choosing the data. A fold is
known too late in the cycle to drive a clock-gate enable.

Every case of a pair whose two pushes reach one half:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - pair
     - outcome
   * - rows differ
     - each push follows the rule for its own word, so one may fold while the other takes a new entry; new entries
       are made in branch order
   * - one row, one weight in either direction included, branch 0 folds into the youngest entry or the operation
     - that entry is now full, so branch 1 takes an entry of its own
   * - one row, branch 0 does not fold, lanes differ
     - branch 0 takes a new entry and branch 1 joins it
   * - one weight in one direction, branch 0 does not fold
     - branch 0 takes a new entry and branch 1 joins it, a step of two on that lane
   * - one weight in opposite directions, branch 0 does not fold
     - branch 0 and branch 1 take an entry each, in that order

A pair whose pushes go to different halves, or a single push, follows the rule for one request in each half.

Stages
~~~~~~

A request on ``update_*`` in cycle P reaches the queue at the end of P. One that joins the operation in its read
cycle is read in cycle P. Any other is read in a later cycle R, when its entry leaves.

.. list-table::
   :header-rows: 1
   :widths: 10 26 18 26 20

   * - cycle
     - queue
     - read port
     - read-modify-write register
     - forwarding
   * - P
     - pushes of the half compared with every entry; folds, new entries and ``last`` written at the end of P
     -
     - a push that joins the operation adds its lane to it (see R)
     -
   * - R, read
     - the entry leaves: with a lookup on the half, the oldest entry of the lookup's word, and otherwise the head
     - reads the leaving entry's word (the lookup's word when a lookup reads the half)
     - loads the word, the per-lane step and ``credit_count`` from the entry and a push that joins it
     - ``forward_select`` loads 1 when the operation in its write cycle has the same word
   * - R + 1, write
     - pushes of R + 1 can no longer join this operation
     - returns the row without the write made at the same edge, the end of R
     - steps each enabled lane with saturation and writes the row under the lane mask at the end of R + 1;
       ``credit_return`` carries ``credit_count``
     - the source row is ``forward_row`` when ``forward_select`` is 1, else the SRAM's data; ``forward_row`` loads
       the written row
   * - D, discard
     - the head leaves unread and unwritten, nothing else leaves, and no push joins it
     - reads for the lookup only
     - ``rmw_valid`` loads 0; ``credit_count`` and ``discarded`` load the head's request count
     -
   * - D + 1
     -
     -
     - ``credit_return`` carries ``credit_count``
     -
   * - D + 2
     -
     -
     - ``stat_discarded`` includes ``discarded``
     -

The read-modify-write register holds these fields:

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - field
     - bits
     - loaded at the end of the read cycle with
   * - ``rmw_valid``
     - 1
     - an entry leaves
   * - ``rmw_word``
     - 7
     - the read address
   * - ``lane_enable``
     - 8
     - bit s is 1 when a request of the operation is on lane s
   * - ``lane_taken``
     - 8
     - bit s is the direction of the requests on lane s
   * - ``lane_double``
     - 8
     - bit s is 1 when two requests are on lane s
   * - ``forward_select``
     - 1
     - as in the base
   * - ``credit_count``
     - 2
     - the number of requests in the operation (1 or 2), or in the discarded head, else 0; loaded every cycle
   * - ``discarded``
     - 2
     - the number of requests in the discarded head, else 0; loaded every cycle

The requests of an operation are its entry's first request, its second if ``second_valid`` is 1, and the push that
joins it, if any. They replace the base's ``rmw_lane`` and ``rmw_taken``. In the write cycle each lane s of the source
row (``weight``) becomes:

.. code-block:: text

   limit     = lane_taken[s] ? +127 : -128
   step      = lane_taken[s] ? (lane_double[s] ? +2 : +1) : (lane_double[s] ? -2 : -1)
   saturated = (weight[7:1] == limit[7:1]) & (lane_double[s] | (weight[0] == limit[0]))
   stepped   = sweep_active ? 0 : (saturated ? limit : weight + step)
   written   = lane_enable[s] ? stepped : weight
   mask      = sweep_active | lane_enable[s]

The SRAM takes ``stepped`` under ``mask`` and ``forward_row`` takes ``written``.

Credits and discards
~~~~~~~~~~~~~~~~~~~~

Each request holds one credit from issue until its entry is written or discarded, so a half never holds more
requests, or entries, than ``UPDATE_QUEUE_DEPTH``. A write returns the credits of all of the operation's requests
at once, including one that joined in the read cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event in cycle n
     - ``credit_return`` of the half in n + 1
     - ``stat_discarded`` in n + 2
   * - an operation with one request leaves for the read-modify-write
     - 1
     - 0
   * - an operation with two requests leaves, a joining push included
     - 2
     - 0
   * - the head is discarded with one request
     - 1
     - 1
   * - the head is discarded with two requests
     - 2
     - 2
   * - a push folds into a queued entry
     - nothing until that entry leaves
     - 0

A discard cycle sends nothing to the read-modify-write, so a half returns at most two credits a cycle and never
three. The bank sums the eight ``discarded`` counts into ``stat_discarded`` (0 to 16), and the top counts every
discarded request as one in ``DROPPED``. The blocked-cycle count is the base's, taken on the head's word.

Lookups
~~~~~~~

When a lookup reads a word of a half, the oldest entry of that word leaves with the lookup's read data, as in the
base. A merged entry leaves whole, and both of its requests are applied in the one write that follows. A push of the
same cycle joins it when it is the only entry of its word and ``room_b`` holds for it, so a loop whose lookups and
updates share a row can apply two requests a write. The lookup returns the row before that write, as in the base.
In a cycle with a discard no entry takes the lookup's read data.

Forwarding loop
~~~~~~~~~~~~~~~

The loop is the base's: ``forward_row``, the forwarding multiplexer, a saturating adder on each of the eight lanes and
the lane select, back into ``forward_row``. Its controls all come from registers loaded in the read cycle
(``forward_select``, ``lane_enable``, ``lane_taken`` and ``lane_double``). The adder's operand takes two variable low
bits in place of one, and the saturation test compares seven bits and then the low bit unless the step is double.
Neither adds a level to the loop. The row match, the fold search and the step assembly all lie in the read cycle and
end in registers.

A fold into an operation in its write cycle would put a compare of the update inputs in series with the loop, which
cost about 150 ps in the trial (Design review, DR-22). A request that arrives in the write cycle therefore goes to a
queued or new entry. If that entry leaves in the same cycle, it meets the written row through forwarding.

The new read-cycle paths start at the ``update_*`` inputs (200 ps of the cycle outside the bank) and at
``lookup_req_*``. On the first, the compare of each push with every word feeds ``new_0``, an OR of ``DEPTH`` terms,
and branch 1's result waits on it. On the second, the base's search for the leaving entry feeds the selection of its
request fields, one lane decode and ``credit_count``. The trial's worst path, on the update inputs, had +149.9 ps
unplaced at depth 20, and its worst slack with the discard logic was +159.1 ps. That trial searched for the youngest
entry with a tree of ``log2(DEPTH)`` levels after the compare, which the ``last`` flag removes. The placed and
globally routed trial of this rule must show positive slack on these paths at SS.

Worked sequences
~~~~~~~~~~~~~~~~

Row 17 is word 8 of half 1, and lane 5 of it holds +126. Operation A (+1 on lane 5) is the only entry of word 8 and
leaves in cycle 1. The pair X0 (-1 on lane 5) and X1 (+1 on lane 5) is on ``update_*`` in cycle 1, and no lookup reads
half 1.

.. list-table::
   :header-rows: 1
   :widths: 8 70 10 12

   * - cycle
     - what happens
     - queue after
     - lane 5 after
   * - 1
     - A leaves. X0 targets A, which has room but holds +1 on lane 5, so X0 takes new entry E. X1 has X0's word and
       X0 made a new entry, so X1 may join only E, which holds -1 on lane 5, and X1 takes entry F. E's ``last`` is
       clear. The register holds A, +1 on lane 5, count 1.
     - E, F
     - +126
   * - 2
     - A is written, 126 to 127, and returns one credit. E leaves, and ``forward_select`` loads 1.
     - F
     - +127
   * - 3
     - E steps the forwarded row, 127 to 126, and returns one credit. F leaves, and ``forward_select`` loads 1.
     -
     - +126
   * - 4
     - F steps the forwarded row, 126 to 127, and returns one credit.
     -
     - +127

The result is +127, as in arrival order (127, 126, 127). Had X1 joined A, A would have written 127 (128 saturated) and
E 126. The pair gets the same entries if it arrives while A still waits in the queue. If it arrives while A is in its
write cycle, A is no longer a target, and X0 and X1 take E and F in the same way.

At -127 with the same directions every order gives -126, because no step saturates, so that case cannot show the
fault. The case at -127 that does is the mirror, A -1, X0 +1 and X1 -1. X0 and X1 again take entries of their own, and
the writes give -128, -127 and -128, as in arrival order, where X1 joining A would have left -127.

For the opposite requests of DR-20, a weight at +127 has a taken request Q queued, and a not-taken request U of the
same row and lane arrives. U meets Q's +1 on its lane, so it takes an entry of its own. Q writes 127 (saturated) and
U then 126. At -128 with the directions swapped, the writes give -128 and then -127. The same holds when Q and U come
as branch 0 and branch 1 of one pair. Two taken requests on one lane of one entry at +126 give 127 (128 saturated),
as one at a time (127, then 127).

Size
~~~~

The requirements estimate the merging at about 2,200 cells a bank. The full rule needs two 7-bit word compares, a room
check and six more bits in each of the 160 entries of a bank, and 23 more bits in each read-modify-write register.
In release run 2 its patch synthesizes to 37,307 cells against the base's 21,089 (+16,218, sign-off ``size``), and the
merged bank places at 35,966 cells against the base's 20,476 (``make targets``), about seven times the estimate.
Almost all of the growth is in the queues.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank, as placed
     - outline
     - utilization
   * - base
     - 104.004 x 103.950 um
     - 49.1%
   * - merged
     - 104.004 x 103.950 um
     - 69.5%
   * - merged
     - 116.640 x 116.640 um
     - 55.1% (release run 7)
   * - base
     - 116.640 x 116.640 um
     - 38.9% (release run 7)

The outline fixed at RTL freeze could not hold the merged bank at 55% (54 to 56), so the bank outline of both revisions
is 116.640 um square, with a core of 114.48 um square (2,120 sites by 424 rows). The base then fills about 39% of it
instead of about 50%, and the top grows with the bank row (run record "Closure").
