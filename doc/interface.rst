Interface
=========

This page gives what you see at the ports and registers of every level of Penafiel-BPU. It is written to verify from. Times are in cycles of the core clock ``clk`` unless ``hclk`` is named. A cycle is counted from the rising edge that samples an input: a value on an input in cycle 0 is sampled at edge E0, and a register loaded at that edge drives its output in cycle 1.

Top level: ``bpu_top``
----------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low, synchronized inside
   * - ``lookup_valid``
     - in
     - clk
     - a lookup record is offered
   * - ``lookup_tag[15:0]``
     - in
     - clk
     - record tag; bits [6:0] name its snapshot slot
   * - ``lookup_pc[47:0]``
     - in
     - clk
     - fetch block address
   * - ``lookup_history[127:0]``
     - in
     - clk
     - sixteen folded history segments, segment t in bits [8t+7:8t]
   * - ``lookup_ready``
     - out
     - clk
     - the core is out of reset and initialized, and the enables do not change it
   * - ``rows_valid``
     - out
     - clk
     - ``rows_tag`` and ``rows_weight`` carry a lookup's rows
   * - ``rows_tag[15:0]``
     - out
     - clk
     - tag of the record that the rows belong to
   * - ``rows_weight[1023:0]``
     - out
     - clk
     - row of table t in bits [64t+63:64t], weight of slot s in bits [8s+7:8s] of the row
   * - ``retire_valid[3:0]``
     - in
     - clk
     - lane i holds a resolved branch; lane 0 is the oldest
   * - ``retire_tag[63:0]``
     - in
     - clk
     - tag of the record that predicted lane i, bits [16i+15:16i]
   * - ``retire_slot[11:0]``
     - in
     - clk
     - branch slot of lane i, bits [3i+2:3i]
   * - ``retire_taken[3:0]``
     - in
     - clk
     - outcome of lane i, 1 for taken
   * - ``retire_sum[47:0]``
     - in
     - clk
     - saved output sum of lane i, 12-bit two's complement, bits [12i+11:12i]
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - fabric reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - clk, hclk
     - scan chains, listed below; ``scan_out`` is 0 until chains are stitched

Scan chain ``c`` of ``scan_in`` and ``scan_out``:

.. list-table::
   :header-rows: 1

   * - chains
     - registers
   * - 0 to 3
     - the top's own ``clk`` registers
   * - 4
     - the top's ``hclk`` registers
   * - 5 to 8
     - ``u_index``, its chains 0 to 3
   * - 9 + 4k to 12 + 4k
     - ``u_bank`` k, its chains 0 to 3

Lookup
~~~~~~

A record is accepted at edge E0 when ``lookup_valid`` and ``lookup_ready`` are both 1 and the lookup enable (register ``CONTROL``) is 1 in the core. Each accepted record is answered exactly five cycles later: the record is on the pins in cycle 0 and ``rows_valid`` is 1 in cycle 5, with ``rows_tag`` equal to the record's tag. ``rows_valid`` is 1 in no other cycle. While ``rows_valid`` is 0, ``rows_tag`` and ``rows_weight`` hold their last values. A lookup is taken every cycle with no back-pressure. With the lookup enable at 0, a record is ignored and no rows return, while ``lookup_ready`` stays 1.

Table t (0 to 15) is read at the row

``row[t] = lookup_history[8t+7:8t] XOR rotate_left(fold, t mod 8)``

where ``fold`` is the exclusive OR of the six bytes ``lookup_pc[8k+7:8k]``, k = 0 to 5, and ``rotate_left`` turns an 8-bit value. This is the gshare-style hashed indexing of Tarjan and Skadron, *Merging Path and Gshare Indexing in Perceptron Branch Prediction*, section 3.2. Bit 0 of the row names the half of the table, and bits [7:1] the word in that half. ``rows_weight`` returns all eight weights of the row (slots 0 to 7) as signed 8-bit values.

The rows returned show every weight update that was written before the read, at edge E3 of the lookup (three edges after E0). An update written at the same edge E3 is not yet seen. The accepted record is also written to slot ``tag[6:0]`` of the snapshot store at edge E1, replacing whatever record the slot held.

Retire and training
~~~~~~~~~~~~~~~~~~~

A lane i is offered at an edge when ``retire_valid[i]``, ``lookup_ready`` and the training enable are 1. Offered branches enter a retire buffer of 32 entries in lane order, lane 0 first. The free entries are counted at the start of the cycle, so branches that leave the buffer in the same cycle make no room. An offered branch that does not fit is dropped and counted in ``DROPPED``.

The buffer sends its two oldest branches on as a pair, the older first, or its only branch alone. Each rereads the snapshot slot ``tag[6:0]``. If the stored tag differs from the branch's tag, the slot was reused before the branch retired: the branch is dropped and counted in ``DROPPED``. A slot that no accepted record has written since the last core reset holds no record, so a branch that rereads it is dropped and counted in the same way, whatever record the slot held before the reset. A reread in the same cycle as the write of a new record to that slot returns the old record. Otherwise the rows are computed again from the stored record, as for a lookup.

The pair is then decided and issued. The index unit decides one pair (or a single branch) at a time and holds it until it issues, including a pair whose branches were all dropped as stale. A pair that waits is decided with the threshold in use in the cycle in which it issues. A branch trains if either of these holds:

- it was mispredicted: a saved sum of 0 or more predicts taken, and the outcome differs from that prediction;
- the magnitude of its corrected sum is at most the threshold (register ``THRESHOLD``, reset value 38).

The corrected sum is the saved sum plus a correction for weights that earlier trained branches have already moved. The earlier branches are the older branch of the same pair if it trained, and the trained branches of the previous pair, three at most. The previous pair is the one that issued at the edge at which this pair was taken up for its decision. If no pair issued at that edge, there is none. A pair is taken up a fixed number of cycles after it leaves the buffer, or at the edge at which the pair ahead of it issues, if that is later. Without a wait for credits, the buffer sends a pair every cycle in which it holds branches. Two pairs retired in consecutive cycles into an empty buffer therefore make the first the previous pair of the second, and pairs retired with an idle cycle between them do not. For each such earlier branch e and each table t in which branch e has the same row and the same slot as this branch, add +1 if e was taken and -1 if not. The corrected sum lies between -2096 and +2095 and is computed in 13 bits. The misprediction test uses the saved sum alone.

A pair is issued as a unit when every table half that it targets has enough credits for both of its branches to train, whether they do or not. An older branch whose halves have credits never issues ahead of a younger one whose halves have none. A pair that waits for credits keeps its place and its previous pair, however many cycles it waits. A trained branch sends one update to each of the 16 tables: its row, slot and outcome. The update moves the weight of that slot by +1 if the branch was taken and -1 if not, saturating at +127 and -128. ``TRAINED`` counts trained branches, each once. The index unit drops no update after its branch is decided, and a table half drops one only by the discard rule below.

Updates to one row of one table half are applied in the order that their branches were issued. Updates to different rows may be applied in any order. Each table half applies at most one update a cycle. When a lookup reads a row that an update queued for that half targets, the oldest such update takes the lookup's read data and goes ahead of older updates to other rows. Otherwise the oldest update reads when the lookup leaves that half's read port free.

A cycle is blocked for a half when its queue holds an update and a lookup reads a row of the half other than the oldest update's. In the 256th blocked cycle in a row, and in every further blocked cycle in a row, the half discards its oldest update: the update is not written, its credit is returned, and ``DROPPED`` counts it as one. No update takes the lookup's read data in a cycle with a discard.

Throughput
~~~~~~~~~~

With every offered branch training and rows drawn at random, the block trains at least 1,700 branches per 1,000 cycles with lookups idle and four retires offered a cycle, and at least 800 with a lookup every cycle. With a lookup every cycle from a loop of one fetch block whose branches retire, it trains at least 900, from at most 600 cycles after the loop starts, even when it starts behind full queues of updates to other rows. When the two branches of each pair fall in opposite halves of every table and lookups are idle, two branches train every cycle.

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

The slave has no wait states: ``hreadyout`` is always 1 and ``hresp`` always 0 (OKAY). A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1. Every access is a 32-bit word access, whatever ``hsize`` says. A write to a read-only or unused address is ignored, and a read of an unused address returns 0. Read data is returned in the data phase.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - bit 0 lookup enable, bit 1 training enable; other bits read 0
   * - 0x04
     - ``THRESHOLD``
     - RW
     - 0x0000_0026
     - bits [7:0] training threshold (38); other bits read 0
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bit 0 core ready (``lookup_ready`` as last transferred, cleared by a core reset as given in Resets)
   * - 0x0C
     - ``TRAINED``
     - RO
     - 0
     - count of trained branches, wraps at 2^32
   * - 0x10
     - ``DROPPED``
     - RO
     - 0
     - count of dropped branches (full buffer and stale snapshot) plus discarded updates (one of a branch's sixteen each), wraps at 2^32

``CONTROL`` and ``THRESHOLD`` reach the core by a continuous transfer. A value written in a data phase is in use in the core no more than 64 ``clk`` cycles after that data phase ends. A write that meets a transfer in progress is carried by the next one, and the order of writes to one register is kept. ``STATUS``, ``TRAINED`` and ``DROPPED`` are copies taken from the core by a second continuous transfer, and are no more than 64 ``clk`` cycles old when read, except during a core reset (see Resets). Either clock may stop outside its reset, and the bounds of 64 ``clk`` cycles then count only cycles in which both clocks run. Back-to-back transfers, a write followed by a read of the same register in the next cycle included, return the written value. Each transfer moves a whole word: a reset of either side that cuts one leaves the other side with the whole old word or the whole new one, never a mix of their bits.

Resets
~~~~~~

A core reset (``rst_n`` low) is synchronized inside and takes effect at the fourth rising edge of ``clk`` after ``rst_n`` falls, at the latest. ``lookup_ready`` is then 0. Records accepted in the last five cycles before it falls may return no rows, and rows that do return are correct. The core reset clears the retire buffer, the queues, the credits and the counts, and each table half writes 0 to its 128 rows, which takes 128 cycles. ``lookup_ready`` rises once every bank has finished and a configuration transfer has completed after the reset. While it is 0 no record or retire is taken: no rows return, nothing is buffered and nothing is counted. A lookup in the first cycle with ``lookup_ready`` at 1 is taken. The AHB port keeps working during a core reset. From the third rising edge of ``hclk`` after the core reset takes effect, ``STATUS``, ``TRAINED`` and ``DROPPED`` read 0 until the core is ready again, whatever the width of the reset pulse. Before that edge a read may still return the values from before the reset, even after ``rst_n`` has risen. Reads of the three registers therefore return 0 from four ``clk`` edges and three ``hclk`` edges after ``rst_n`` falls at the latest, about 11 ns at the rated clocks, and software must wait that long after it starts a core reset before it polls ``STATUS``. ``STATUS`` reads 1 again only after ``lookup_ready`` has risen, and no more than 64 ``clk`` cycles after.

A fabric reset (``hresetn`` low) returns ``CONTROL`` and ``THRESHOLD`` to their reset values and clears the copies of ``STATUS``, ``TRAINED`` and ``DROPPED`` until the next transfer from the core. During it the slave takes no transfer and ``hreadyout`` is 1. A transfer in the first cycle after ``hresetn`` rises completes normally. The core keeps running and keeps its counts. Until the first configuration transfer after ``hresetn`` rises, it keeps the configuration that it last received, which is a whole word that software wrote before the reset, and from that transfer on it uses the reset values of ``CONTROL`` and ``THRESHOLD``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - a lookup and an update on one row in one cycle
     - the lookup returns the row before the update's write; the update is written
   * - two updates on one row in one or consecutive cycles
     - both are applied, in issue order; the second sees the first's result by forwarding
   * - an update served from a lookup's read data
     - the same result as if the update had read the row itself
   * - a snapshot write and a reread of one slot in one cycle
     - the reread returns the old record
   * - a reread of a slot not written since the core reset
     - the branch is dropped and counted in ``DROPPED``, even if the slot held its tag before the reset
   * - a pair whose older branch has credits and whose younger branch has none
     - neither issues until both have them
   * - a full retire buffer
     - the branches that do not fit are dropped and counted; the order of the rest is kept
   * - credits at zero
     - the pair waits; no decided branch is dropped
   * - lookups of other rows of a half in 256 cycles in a row, with updates queued
     - the half discards its oldest update in the 256th cycle and in each later one, and ``DROPPED`` counts each
   * - two updates of one row in one queue entry (merged revision)
     - both are written at once, and each weight moves as if its updates were applied one at a time in issue order, saturating after each; opposite updates of one weight never share an entry
   * - a discarded entry that holds two updates (merged revision)
     - neither is written, both credits return in the next cycle, and ``DROPPED`` counts two
   * - an AHB write during a configuration transfer
     - the next transfer carries it
   * - an AHB transfer in the first cycle after ``hresetn`` rises
     - completes normally
   * - a fabric reset during a configuration transfer
     - the core keeps the old word or takes the cut one, whole, and takes the reset values with the first transfer after the reset
   * - a core reset during a status transfer
     - the fabric's copies keep the old word or take the cut one, whole, and then read 0 until the core is ready again
   * - a read of ``STATUS`` after ``rst_n`` falls
     - may return the value from before the reset until four ``clk`` edges and three ``hclk`` edges after the fall (about 11 ns), and returns 0 from then until the core is ready again, whatever the width of the pulse
   * - a lookup in the first cycle after ``lookup_ready`` rises
     - is taken and answered five cycles later

Weight bank: ``bpu_bank``
-------------------------

Bank k holds tables 4k to 4k+3 as its local tables 0 to 3. Each table has two halves; local half h = 2j + b is half b of local table j. Every input but ``scan_en`` comes from a top register, and every output but ``rows_weight`` from a bank register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low
   * - ``lookup_req_valid``
     - in
     - a lookup reads this cycle
   * - ``lookup_req_row[31:0]``
     - in
     - row of local table j in bits [8j+7:8j]
   * - ``update_valid[1:0]``
     - in
     - branch b (0 older) trained
   * - ``update_row[63:0]``
     - in
     - row of branch b in local table j, bits [32b+8j+7:32b+8j]
   * - ``update_slot[5:0]``
     - in
     - slot of branch b, bits [3b+2:3b]
   * - ``update_taken[1:0]``
     - in
     - outcome of branch b
   * - ``rows_weight[255:0]``
     - out
     - row of local table j in bits [64j+63:64j], from the SRAMs in the cycle after the lookup
   * - ``credit_return[15:0]``
     - out
     - number of requests returned in local half h, bits [2h+1:2h], 0 or 1 (0 to 2 in the merged revision)
   * - ``stat_discarded[4:0]``
     - out
     - number of updates that the bank's halves discarded two cycles before, 0 to 8 (0 to 16 merged)
   * - ``init_done``
     - out
     - every row of the bank has been written with 0 since reset
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

The SRAM read address is captured at the edge that samples ``lookup_req_valid``. ``rows_weight`` then carries the row in the next cycle through the half multiplexer, with no register. Each half holds up to ``UPDATE_QUEUE_DEPTH`` updates. The index unit never sends more updates to a half than it has credits for, and each credit is returned when its update leaves the queue or is discarded. The credit of an update discarded in cycle n is on ``credit_return`` in cycle n + 1, and the discard is counted on ``stat_discarded`` in cycle n + 2. After reset every half writes 0 to its 128 rows, then ``init_done`` rises and stays 1 until the next reset. Lookups and updates are not sent before the top sees ``init_done``.

Merged revision
~~~~~~~~~~~~~~~

The merged revision has the same ports. A queue entry of a half can hold two updates of one row, in any lanes, and writes them at once. Which updates share an entry is set by the fold rule in Specification, "Merged revision". These differ from the base at the bank's ports:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - behaviour
     - base
     - merged revision
   * - ``credit_return`` of one half in one cycle
     - 0 or 1
     - 0, 1 or 2, with 2 when an entry that holds two updates is written or discarded; 3 never occurs
   * - ``stat_discarded``
     - 0 to 8
     - 0 to 16, each update of a discarded entry counted as one
   * - updates that a half writes in one cycle
     - at most one
     - at most two, in one write
   * - change that one write makes to a row
     - one weight by one
     - one weight by one or two, or two weights by one each
   * - discard in a blocked cycle
     - the oldest update
     - the oldest entry, which holds the oldest update and may hold a younger update of the same row

A credit comes back in the cycle after its update's entry leaves the queue or is discarded, as in the base, and every update returns exactly one. An update that shares an older update's entry returns its credit with that one, so it can come back sooner than in the base, but never before the cycle in which the update is written or discarded. Updates to one row are still applied in issue order. A lookup can see the two updates of one entry appear together, never one of them alone.

Index unit: ``bpu_index``
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, synchronous reset (active low)
   * - ``lookup_valid``, ``lookup_tag[15:0]``, ``lookup_pc[47:0]``, ``lookup_history[127:0]``
     - in
     - accepted record, from the top's E0 registers
   * - ``lookup_req_valid``, ``lookup_req_tag[15:0]``, ``lookup_req_row[127:0]``
     - out
     - request of edge E1; row of table t in bits [8t+7:8t]
   * - ``retire_valid[3:0]``, ``retire_tag[63:0]``, ``retire_slot[11:0]``, ``retire_taken[3:0]``, ``retire_sum[47:0]``
     - in
     - offered branches, lanes as at the top, from the top's second retire stage
   * - ``update_valid[1:0]``
     - out
     - branch b trained (b = 0 the older)
   * - ``update_row[255:0]``
     - out
     - row of branch b in table t, bits [128b+8t+7:128b+8t]
   * - ``update_slot[5:0]``, ``update_taken[1:0]``
     - out
     - slot and outcome of branch b
   * - ``credit_return[63:0]``
     - in
     - credits returned to half h = 2t + (row bit 0), bits [2h+1:2h]
   * - ``cfg_lookup_enable``, ``cfg_train_enable``, ``cfg_threshold[7:0]``
     - in
     - configuration from the top, changed only by a transfer
   * - ``stat_trained[31:0]``, ``stat_dropped[31:0]``
     - out
     - counts
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

With the lookup enable at 0, records are ignored: no request and no snapshot write. With the training enable at 0, offered branches are ignored: nothing is buffered and nothing is counted. The index unit holds one credit count a half, reset to ``UPDATE_QUEUE_DEPTH``, takes one for each update that it sends to the half, and adds what ``credit_return`` gives back. After reset it writes every snapshot slot once, one slot a cycle for 128 cycles, and a lookup in those cycles is not stored. The top sends none, because ``lookup_ready`` waits for the banks' ``init_done``, which takes as long from the same reset edge.
