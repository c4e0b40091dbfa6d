// Penafiel-BPU testbench

`timescale 1ns/1ps

module bpu_tb;

  // Sizes and bounds of the interface
  localparam int TABLES = 16;
  localparam int ROWS = 256;
  localparam int SLOTS = 8;
  localparam int SNAPSHOT_SLOTS = 128;
  localparam int LOOKUP_LATENCY = 5;
  localparam int TRANSFER_CYCLES = 64;
  localparam int INIT_CYCLES = 128;
  localparam int BLOCKED_LIMIT = 256;
  localparam int RESET_EFFECT_CYCLES = 3;
  localparam int THRESHOLD_RESET = 38;
  localparam int CONTROL_RESET = 3;

  // Bench margins
  localparam int COPY_WAIT = TRANSFER_CYCLES + 2;
  localparam int DRAIN_CYCLES = 200;
  localparam int READY_LIMIT = INIT_CYCLES + RESET_EFFECT_CYCLES + 2 * TRANSFER_CYCLES + 40;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_OFFSET_NS = 0.377;
  localparam int CUT_TRIALS = 6;
  localparam int SHORT_FABRIC_TRIALS = 12;
  localparam int CUT_RESET_CYCLES = 60;
  localparam int LONG_RESET_CYCLES = 2000;
  localparam int STATUS_CLEAR_HCLK = 3;
  localparam int SHORT_RESET_TRIALS = 6;
  localparam int STALE_READS = 32;

  // Register offsets
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] THRESHOLD = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] TRAINED = 8'h0C;
  localparam logic [7:0] DROPPED = 8'h10;

  // Monitor checks of a lookup
  localparam int CHECK_TAG = 0;
  localparam int CHECK_IMAGE = 1;
  localparam int CHECK_SLOT = 2;
  localparam int CHECK_RECORD = 3;

  // Lookup sources
  localparam int LOOKUP_QUEUE = 0;
  localparam int LOOKUP_RANDOM = 1;
  localparam int LOOKUP_LOOP = 2;
  localparam int LOOKUP_POOL = 3;

  // Retire sources
  localparam int RETIRE_QUEUE = 0;
  localparam int RETIRE_SNAPSHOT = 1;
  localparam int RETIRE_RECENT = 2;
  localparam int RETIRE_PEAK = 3;

  // Script operations of the correction cases
  localparam int OP_END = 8'h00;
  localparam int OP_LOOKUP = 8'h01;
  localparam int OP_RETIRE = 8'h02;
  localparam int OP_WAIT = 8'h03;
  localparam int OP_COUNTS = 8'h04;
  localparam int OP_CHECK = 8'h05;
  localparam int OP_THRESHOLD = 8'h06;
  localparam int OP_STALL_BEGIN = 8'h07;
  localparam int OP_STALL_END = 8'h08;
  localparam int OP_CASE = 8'h09;
  localparam int OP_DEPTH = 8'h0A;
  localparam int OP_IDLE = 8'h0B;
  localparam int OP_POOL_BEGIN = 8'h0C;
  localparam int SCRIPT_WORDS = 2048;

  typedef struct packed {
    logic [15:0]  tag;
    logic [47:0]  pc;
    logic [127:0] history;
    logic [1:0]   check;
    logic [2:0]   slot;
    logic [127:0] expected;
    logic         hold;
  } lookup_item_t;

  typedef struct packed {
    longint       due;
    logic [15:0]  tag;
    logic [127:0] rows;
    logic [1:0]   check;
    logic [2:0]   slot;
    logic [127:0] expected;
    logic         optional;
  } pending_t;

  typedef struct packed {
    logic [3:0]   valid;
    logic [63:0]  tag;
    logic [11:0]  slot;
    logic [3:0]   taken;
    logic [47:0]  sum;
  } retire_item_t;

  typedef struct packed {
    logic         write;
    logic [7:0]   address;
    logic [31:0]  data;
    logic         check;
    logic [2:0]   size;
    logic [1:0]   trans;
    logic         select;
    logic         ready;
  } ahb_item_t;

  // Clocks
  real period_ns;
  logic clk;
  logic hclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  // Device under test
  logic          rst_n;
  logic          lookup_valid;
  logic [15:0]   lookup_tag;
  logic [47:0]   lookup_pc;
  logic [127:0]  lookup_history;
  logic          lookup_ready;
  logic          rows_valid;
  logic [15:0]   rows_tag;
  logic [1023:0] rows_weight;
  logic [3:0]    retire_valid;
  logic [63:0]   retire_tag;
  logic [11:0]   retire_slot;
  logic [3:0]    retire_taken;
  logic [47:0]   retire_sum;
  logic          hresetn;
  logic          hsel;
  logic [7:0]    haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;
  logic          scan_en;
  logic [24:0]   scan_in;
  logic [24:0]   scan_out;

  bpu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .lookup_pc      (lookup_pc),
    .lookup_history (lookup_history),
    .lookup_ready   (lookup_ready),
    .rows_valid     (rows_valid),
    .rows_tag       (rows_tag),
    .rows_weight    (rows_weight),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag),
    .retire_slot    (retire_slot),
    .retire_taken   (retire_taken),
    .retire_sum     (retire_sum),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  string        test_name;
  int           errors;
  longint       cycle;
  longint       watchdog_cycles;
  bit           monitor_on;
  bit           ahb_monitor_on;
  bit           core_lookup_enable;
  bit           core_train_enable;
  bit           reset_window;
  bit           ready_now;
  logic [15:0]  last_rows_tag;
  logic [1023:0] last_rows_weight;

  lookup_item_t lookup_queue[$];
  retire_item_t retire_queue[$];
  pending_t     pending[$];
  ahb_item_t    ahb_list[$];
  logic [31:0]  ahb_read_data[$];
  bit           release_hresetn_at_start;
  bit           release_rst_n_at_start;

  int           lookup_mode;
  int           lookup_check_mode;
  int           tag_slot_low;
  int           tag_slot_high;
  int           generated_slot;
  logic [8:0]   generated_epoch;
  int           loop_blocks;
  int           loop_index;
  logic [47:0]  loop_pc [8];
  logic [127:0] loop_history [8];

  int           retire_mode;
  int           retire_percent;
  int           snapshot_low;
  int           snapshot_high;
  bit           retire_stop_when_ready;
  bit           image_tracking;

  longint       offered;
  longint       lookups_accepted;
  longint       rows_seen;
  longint       accepted_count;
  logic [15:0]  accepted_tags [64];
  bit           accepted_live [64];
  bit           lookup_live;
  int           pool_live;

  bit           snap_valid [SNAPSHOT_SLOTS];
  logic [15:0]  snap_tag [SNAPSHOT_SLOTS];
  logic [127:0] snap_rows [SNAPSHOT_SLOTS];
  logic signed [7:0] image [TABLES][ROWS][SLOTS];

  logic [383:0] script [SCRIPT_WORDS];
  logic [1023:0] recorded_rows[$];
  int           merge_latency;
  int           merge_serial;

  // Core reset pulses that the clock engine applies on set cycles
  longint       pulse_fall_cycle;
  longint       pulse_rise_cycle;
  logic         ready_after_fall;

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  // Row hash of a lookup record
  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [127:0] row_hash(input logic [47:0] pc, input logic [127:0] history);
    logic [7:0]   fold;
    logic [127:0] rows;
    fold = '0;
    for (int k = 0; k < 6; k++) begin
      fold ^= pc[8*k +: 8];
    end
    for (int t = 0; t < TABLES; t++) begin
      rows[8*t +: 8] = history[8*t +: 8] ^ rotate_left(fold, t % 8);
    end
    return rows;
  endfunction

  // The hash is its own inverse for a given pc
  function automatic logic [127:0] history_for_rows(input logic [127:0] rows, input logic [47:0] pc);
    return row_hash(pc, rows);
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [47:0] random_pc();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[47:0];
  endfunction

  // Weight image
  function automatic logic [63:0] image_row(input int table_index, input int row);
    logic [63:0] value;
    for (int s = 0; s < SLOTS; s++) begin
      value[8*s +: 8] = image[table_index][row][s];
    end
    return value;
  endfunction

  task automatic clear_image();
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int s = 0; s < SLOTS; s++) begin
          image[t][r][s] = 8'sd0;
        end
      end
    end
  endtask

  task automatic train_image(input logic [127:0] rows, input logic [2:0] slot, input logic taken);
    int weight;
    for (int t = 0; t < TABLES; t++) begin
      weight = int'(image[t][rows[8*t +: 8]][slot]) + (taken ? 1 : -1);
      if (weight > 127) begin
        weight = 127;
      end
      if (weight < -128) begin
        weight = -128;
      end
      image[t][rows[8*t +: 8]][slot] = 8'(weight);
    end
  endtask

  // Saved sum that mispredicts the outcome
  function automatic logic [11:0] wrong_sum(input logic taken);
    int magnitude;
    magnitude = ($urandom_range(3, 0) == 0) ? int'($urandom_range(40, 0)) : int'($urandom_range(2047, 0));
    return taken ? 12'(-1 - (magnitude % 2048)) : 12'(magnitude);
  endfunction

  // Check the rows output
  task automatic check_rows();
    pending_t expect_item;
    bit       due;
    logic [63:0] seen;
    logic [63:0] wanted;
    due = (pending.size() > 0) && (pending[0].due == cycle);
    if (pending.size() > 0 && pending[0].due < cycle) begin
      fail($sformatf("rows of tag %h overdue", pending[0].tag));
      void'(pending.pop_front());
    end
    if (due) begin
      expect_item = pending.pop_front();
      if (rows_valid === 1'b1) begin
        rows_seen++;
        if (rows_tag !== expect_item.tag) begin
          fail($sformatf("rows_tag %h, expected %h", rows_tag, expect_item.tag));
        end else if (expect_item.check == CHECK_IMAGE) begin
          for (int t = 0; t < TABLES; t++) begin
            wanted = image_row(t, expect_item.rows[8*t +: 8]);
            seen = rows_weight[64*t +: 64];
            if (seen !== wanted) begin
              fail($sformatf("tag %h table %0d row %0d: weights %h, expected %h",
                             rows_tag, t, expect_item.rows[8*t +: 8], seen, wanted));
              break;
            end
          end
        end else if (expect_item.check == CHECK_SLOT) begin
          for (int t = 0; t < TABLES; t++) begin
            if (rows_weight[64*t + 8*expect_item.slot +: 8] !== expect_item.expected[8*t +: 8]) begin
              fail($sformatf("table %0d row %0d slot %0d: weight %0d, expected %0d", t,
                             expect_item.rows[8*t +: 8], expect_item.slot,
                             $signed(rows_weight[64*t + 8*expect_item.slot +: 8]),
                             $signed(expect_item.expected[8*t +: 8])));
            end
          end
        end else if (expect_item.check == CHECK_RECORD) begin
          recorded_rows.push_back(rows_weight);
        end
      end else if (!expect_item.optional) begin
        fail($sformatf("no rows for tag %h, %0d cycles after its record", expect_item.tag, LOOKUP_LATENCY));
      end
    end else if (rows_valid !== 1'b0) begin
      fail($sformatf("rows_valid is %b with no lookup due (rows_tag %h)", rows_valid, rows_tag));
    end
    if (rows_valid === 1'b0 && (rows_tag !== last_rows_tag || rows_weight !== last_rows_weight)) begin
      fail($sformatf("rows_tag %h -> %h or rows_weight %h -> %h changed while rows_valid is 0", last_rows_tag,
                     rows_tag, last_rows_weight[63:0], rows_weight[63:0]));
    end
    last_rows_tag = rows_tag;
    last_rows_weight = rows_weight;
  endtask

  // Take a record into the bench's own snapshot copy
  task automatic accept_lookup(input lookup_item_t item);
    pending_t entry;
    logic [127:0] rows;
    int slot;
    rows = row_hash(item.pc, item.history);
    slot = int'(item.tag[6:0]);
    snap_valid[slot] = 1'b1;
    snap_tag[slot] = item.tag;
    snap_rows[slot] = rows;
    accepted_tags[accepted_count % 64] = item.tag;
    accepted_live[accepted_count % 64] = lookup_live;
    accepted_count++;
    lookups_accepted++;
    entry.due = cycle + LOOKUP_LATENCY;
    entry.tag = item.tag;
    entry.rows = rows;
    entry.check = item.check;
    entry.slot = item.slot;
    entry.expected = item.expected;
    entry.optional = reset_window;
    pending.push_back(entry);
  endtask

  function automatic lookup_item_t generate_lookup();
    lookup_item_t item;
    item = '0;
    item.check = 2'(lookup_check_mode);
    lookup_live = 1'b1;
    if (lookup_mode == LOOKUP_LOOP) begin
      item.pc = loop_pc[loop_index];
      item.history = loop_history[loop_index];
      loop_index = (loop_index + 1) % loop_blocks;
    end else if (lookup_mode == LOOKUP_POOL) begin
      loop_index = int'($urandom_range(loop_blocks - 1, 0));
      item.pc = loop_pc[loop_index];
      item.history = loop_history[loop_index];
      lookup_live = (loop_index < pool_live);
    end else begin
      item.pc = random_pc();
      item.history = random_wide();
    end
    item.tag = {generated_epoch, 7'(generated_slot)};
    if (generated_slot >= tag_slot_high) begin
      generated_slot = tag_slot_low;
      generated_epoch++;
    end else begin
      generated_slot++;
    end
    return item;
  endfunction

  task automatic drive_lookup();
    lookup_item_t item;
    bit have;
    bit from_queue;
    have = 1'b0;
    from_queue = 1'b0;
    if (lookup_queue.size() > 0) begin
      item = lookup_queue[0];
      have = 1'b1;
      from_queue = 1'b1;
      lookup_live = 1'b1;
    end else if (lookup_mode != LOOKUP_QUEUE) begin
      item = generate_lookup();
      have = 1'b1;
    end
    if (have) begin
      lookup_valid = 1'b1;
      lookup_tag = item.tag;
      lookup_pc = item.pc;
      lookup_history = item.history;
      if (ready_now && core_lookup_enable) begin
        accept_lookup(item);
      end
      if (from_queue && (!item.hold || ready_now)) begin
        void'(lookup_queue.pop_front());
      end
    end else begin
      lookup_valid = 1'b0;
      lookup_tag = 16'($urandom);
      lookup_pc = random_pc();
      lookup_history = random_wide();
    end
  endtask

  // Draw one mispredicted branch of a generated retire cycle
  function automatic void generate_lane(inout retire_item_t item, input int lane, input logic [15:0] tag);
    logic taken;
    taken = 1'($urandom);
    item.valid[lane] = 1'b1;
    item.tag[16*lane +: 16] = tag;
    item.slot[3*lane +: 3] = 3'($urandom);
    item.taken[lane] = taken;
    item.sum[12*lane +: 12] = wrong_sum(taken);
  endfunction

  function automatic logic [15:0] snapshot_tag_between(input int low, input int high, input int step);
    int slot;
    slot = low + step * int'($urandom_range((high - low) / step, 0));
    return snap_tag[slot];
  endfunction

  function automatic retire_item_t generate_retire();
    retire_item_t item;
    int age;
    item = '0;
    item.tag = {$urandom, $urandom};
    item.sum = {$urandom, $urandom};
    item.slot = 12'($urandom);
    item.taken = 4'($urandom);
    for (int lane = 0; lane < 4; lane++) begin
      if (retire_mode == RETIRE_SNAPSHOT) begin
        if (int'($urandom_range(99, 0)) < retire_percent) begin
          generate_lane(item, lane, snapshot_tag_between(snapshot_low, snapshot_high, 1));
        end
      end else if (retire_mode == RETIRE_RECENT) begin
        if (accepted_count > 48 && int'($urandom_range(99, 0)) < retire_percent) begin
          age = int'($urandom_range(40, 8));

          // Skip lookups that are never retired
          for (int tries = 0; tries < 8 && !accepted_live[(accepted_count - 1 - age) % 64]; tries++) begin
            age = int'($urandom_range(40, 8));
          end
          generate_lane(item, lane, accepted_tags[(accepted_count - 1 - age) % 64]);
        end
      end else if (retire_mode == RETIRE_PEAK && lane < 2) begin
        generate_lane(item, lane, snapshot_tag_between(lane, SNAPSHOT_SLOTS - 2 + lane, 2));
      end
    end
    return item;
  endfunction

  task automatic drive_retire();
    retire_item_t item;
    bit have;
    have = 1'b0;
    if (retire_stop_when_ready && ready_now) begin
      retire_mode = RETIRE_QUEUE;
      retire_stop_when_ready = 1'b0;
    end
    if (retire_queue.size() > 0) begin
      item = retire_queue.pop_front();
      have = 1'b1;
    end else if (retire_mode != RETIRE_QUEUE) begin
      item = generate_retire();
      have = 1'b1;
    end
    if (!have) begin
      item = '0;
      item.tag = {$urandom, $urandom};
      item.sum = {$urandom, $urandom};
      item.slot = 12'($urandom);
      item.taken = 4'($urandom);
    end
    retire_valid = item.valid;
    retire_tag = item.tag;
    retire_slot = item.slot;
    retire_taken = item.taken;
    retire_sum = item.sum;
    if (ready_now && core_train_enable) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (item.valid[lane]) begin
          offered++;
          if (image_tracking) begin
            train_image(snap_rows[item.tag[16*lane +: 7]], item.slot[3*lane +: 3], item.taken[lane]);
          end
        end
      end
    end
  endtask

  // Clock-domain engine: sample, check, then drive the next cycle
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle == pulse_fall_cycle) begin
      rst_n = 1'b0;
    end
    if (cycle == pulse_rise_cycle) begin
      rst_n = 1'b1;
    end
    if (cycle == pulse_fall_cycle + RESET_EFFECT_CYCLES) begin
      ready_after_fall = lookup_ready;
    end
    ready_now = (lookup_ready === 1'b1);
    if (reset_window && !ready_now) begin
      reset_window = 1'b0;
    end
    if (monitor_on) begin
      check_rows();
    end
    drive_lookup();
    drive_retire();
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // AHB-Lite protocol checks
  always @(negedge hclk) begin
    if (ahb_monitor_on) begin
      if (hreadyout !== 1'b1) begin
        fail($sformatf("hreadyout is %b", hreadyout));
      end
      if (hresp !== 1'b0) begin
        fail($sformatf("hresp is %b", hresp));
      end
    end
  end

`ifdef BPU_TB_QUEUE_CHECK
  // Queue check by name inside the design. Only the RTL has these names, so a gate-level build leaves out the define.
  // Pushes are counted with the valid entries, so two pushes onto the last free entry fail as one push onto none.
  localparam int HALVES = 32;
  localparam int QUEUE_ENTRIES = bpu_pkg::UPDATE_QUEUE_DEPTH;

  logic [QUEUE_ENTRIES-1:0] queue_valid [HALVES];
  logic [1:0]               queue_push [HALVES];
  logic                     queue_reset_n [HALVES];
  logic                     queue_discard [HALVES];
  logic                     queue_sweep [HALVES];
  logic                     queue_blocked [HALVES];
  logic                     queue_blocking [HALVES];
  logic                     queue_reset_before [HALVES];
  longint                   pushes_checked = 0;
  longint                   sweep_cycles_checked = 0;
  longint                   blocked_at_reset = 0;
  longint                   discards_seen = 0;
  int                       full_at_fall = 0;
  int                       fewest_at_fall = 0;
  longint                   discards_at_fall = 0;

`define BPU_TB_WATCH_BANK(BANK, NUMBER) \
  for (genvar j = 0; j < 4; j++) begin : g_watch_``BANK \
    for (genvar b = 0; b < 2; b++) begin : g_half \
      assign queue_valid[8 * NUMBER + 2 * j + b]   = dut.BANK.g_table[j].g_half[b].u_half.u_queue.entry_valid; \
      assign queue_push[8 * NUMBER + 2 * j + b]    = dut.BANK.g_table[j].g_half[b].u_half.u_queue.push_valid; \
      assign queue_reset_n[8 * NUMBER + 2 * j + b] = dut.BANK.g_table[j].g_half[b].u_half.u_queue.rst_n; \
      assign queue_discard[8 * NUMBER + 2 * j + b] = dut.BANK.g_table[j].g_half[b].u_half.u_queue.discard; \
      assign queue_sweep[8 * NUMBER + 2 * j + b]   = !dut.BANK.init_done; \
      assign queue_blocked[8 * NUMBER + 2 * j + b] = |dut.BANK.g_table[j].g_half[b].u_half.u_queue.blocked_count; \
      assign queue_blocking[8 * NUMBER + 2 * j + b] = dut.BANK.g_table[j].g_half[b].u_half.u_queue.blocked; \
    end \
  end

  `BPU_TB_WATCH_BANK(u_bank0, 0)
  `BPU_TB_WATCH_BANK(u_bank1, 1)
  `BPU_TB_WATCH_BANK(u_bank2, 2)
  `BPU_TB_WATCH_BANK(u_bank3, 3)
`undef BPU_TB_WATCH_BANK

  always @(negedge clk) begin
    int entries;
    int pushes;
    int full;
    int fewest;
    full = 0;
    fewest = QUEUE_ENTRIES;
    for (int h = 0; h < HALVES; h++) begin
      if (monitor_on && queue_reset_n[h] === 1'b1) begin
        entries = $countones(queue_valid[h]);
        pushes = $countones(queue_push[h]);
        pushes_checked += pushes;
        discards_seen += longint'(queue_discard[h] === 1'b1);
        if (entries == QUEUE_ENTRIES) begin
          full++;
        end
        if (entries < fewest) begin
          fewest = entries;
        end
        if (entries + pushes > QUEUE_ENTRIES) begin
          fail($sformatf("table %0d half %0d offered a push beyond its %0d entries (%0d valid, %0d offered)", h / 2,
                         h % 2, QUEUE_ENTRIES, entries, pushes));
        end

        // Hold no update while the rows are cleared
        if (queue_sweep[h] === 1'b1) begin
          sweep_cycles_checked++;
          if (entries + pushes > 0) begin
            fail($sformatf("table %0d half %0d holds %0d updates and is offered %0d while it clears its rows",
                           h / 2, h % 2, entries, pushes));
          end
        end
      end

      // Start from a blocked count of 0 after every reset edge
      if (monitor_on && queue_reset_n[h] === 1'b0 && queue_reset_before[h] === 1'b1 &&
          (queue_blocked[h] === 1'b1 || queue_blocking[h] === 1'b1)) begin
        blocked_at_reset++;
      end
      if (monitor_on && queue_reset_before[h] === 1'b0 && queue_blocked[h] !== 1'b0) begin
        fail($sformatf("table %0d half %0d has a blocked count after a core reset edge", h / 2, h % 2));
      end
      queue_reset_before[h] = queue_reset_n[h];
    end
    if (cycle == pulse_fall_cycle) begin
      full_at_fall = full;
      fewest_at_fall = fewest;
      discards_at_fall = discards_seen;
    end
  end
`endif

`ifdef BPU_TB_TRANSFER_CHECK
  // Transfer check by name inside the design, left out of a gate-level build as the queue check is.
  // A source may load its held word only when no part of an earlier request is still in the loop: both stages of
  // the sink's request synchronizer, the sink's acknowledge and the first stage of the source's acknowledge
  // synchronizer are 0. After a reset that cuts a request this holds only if the source waits long enough.
  longint config_captures_checked = 0;
  longint status_captures_checked = 0;
  longint stale_cycles_checked = 0;
  bit     stale_before = 1'b0;

  always @(negedge hclk) begin
    logic [3:0] loop;
    loop = {dut.u_config_sink.u_request_sync.stage1, dut.u_config_sink.u_request_sync.stage2,
            dut.u_config_sink.acknowledge, dut.u_ahb.u_config_source.u_acknowledge_sync.stage1};
    if (ahb_monitor_on && dut.u_ahb.u_config_source.capture === 1'b1) begin
      config_captures_checked++;
      if (loop !== 4'b0) begin
        fail($sformatf("configuration source loads a word with its loop at %b (sink request stages, acknowledge, %s",
                       loop, "source acknowledge stage)"));
      end
    end

    // Clear the status copies at every edge with the stale flag set
    if (ahb_monitor_on && stale_before) begin
      stale_cycles_checked++;
      if ({dut.u_ahb.status_ready, dut.u_ahb.status_trained, dut.u_ahb.status_dropped} !== 65'b0) begin
        fail($sformatf("status copies %b %h %h after an hclk edge with the stale flag set", dut.u_ahb.status_ready,
                       dut.u_ahb.status_trained, dut.u_ahb.status_dropped));
      end
    end
    stale_before = (dut.u_ahb.status_stale_sync === 1'b1);
  end

  always @(negedge clk) begin
    logic [3:0] loop;
    loop = {dut.u_ahb.u_status_sink.u_request_sync.stage1, dut.u_ahb.u_status_sink.u_request_sync.stage2,
            dut.u_ahb.u_status_sink.acknowledge, dut.u_status_source.u_acknowledge_sync.stage1};
    if (monitor_on && dut.u_status_source.capture === 1'b1) begin
      status_captures_checked++;
      if (loop !== 4'b0) begin
        fail($sformatf("status source loads a word with its loop at %b (sink request stages, acknowledge, %s",
                       loop, "source acknowledge stage)"));
      end
    end
  end
`endif

  // Run the queued AHB transfers back to back
  task automatic ahb_execute();
    int count;
    ahb_item_t previous;
    bit previous_taken;
    count = ahb_list.size();
    ahb_read_data.delete();
    previous_taken = 1'b0;
    for (int k = 0; k <= count; k++) begin
      @(negedge hclk);
      if (k > 0) begin
        previous = ahb_list[k - 1];
        if (previous_taken && !previous.write) begin
          ahb_read_data.push_back(hrdata);
          if (previous.check && hrdata !== previous.data) begin
            fail($sformatf("AHB read of %h gave %h, expected %h", previous.address, hrdata, previous.data));
          end
        end
        hwdata = (previous_taken && previous.write) ? previous.data : $urandom;
      end
      if (k == 0 && release_hresetn_at_start) begin
        hresetn = 1'b1;
        release_hresetn_at_start = 1'b0;
      end
      if (k == 0 && release_rst_n_at_start) begin
        rst_n = 1'b1;
        release_rst_n_at_start = 1'b0;
      end
      if (k < count) begin
        hsel = ahb_list[k].select;
        haddr = ahb_list[k].address;
        htrans = ahb_list[k].trans;
        hwrite = ahb_list[k].write;
        hsize = ahb_list[k].size;
        hready = ahb_list[k].ready;
        previous_taken = ahb_list[k].select && ahb_list[k].trans[1] && ahb_list[k].ready && hresetn;
      end else begin
        hsel = 1'b0;
        haddr = 8'($urandom);
        htrans = 2'b00;
        hwrite = 1'($urandom);
        hsize = 3'b010;
        hready = 1'b1;
      end
    end
    ahb_list.delete();
  endtask

  task automatic ahb_push(input logic write, input logic [7:0] address, input logic [31:0] data,
                          input logic check = 1'b1, input logic [1:0] trans = 2'b10,
                          input logic select = 1'b1, input logic ready = 1'b1, input logic [2:0] size = 3'b010);
    ahb_item_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.check = check;
    item.size = size;
    item.trans = trans;
    item.select = select;
    item.ready = ready;
    ahb_list.push_back(item);
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    ahb_push(1'b1, address, data);
    ahb_execute();
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    ahb_push(1'b0, address, 32'h0, 1'b0);
    ahb_execute();
    data = ahb_read_data[0];
  endtask

  task automatic ahb_expect(input logic [7:0] address, input logic [31:0] expected);
    ahb_push(1'b0, address, expected);
    ahb_execute();
  endtask

  // Waits in the core clock
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_queues();
    while (lookup_queue.size() > 0 || retire_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    wait_queues();
    wait_cycles(DRAIN_CYCLES);
  endtask

  // Drain a queues phase and check that every offered branch trained
  task automatic finish_queue_phase(input int phase);
    logic [31:0] trained;
    logic [31:0] dropped;

    lookup_mode = LOOKUP_QUEUE;
    drain();
    image_tracking = 1'b0;
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    $display("  offered %0d, TRAINED %0d, DROPPED %0d", offered, trained, dropped);
    if (dropped != 0 || longint'(trained) != offered) begin
      fail($sformatf("queues phase %0d: %0d trained and %0d dropped of %0d offered", phase, trained, dropped,
                     offered));
    end
  endtask

  // Write a configuration register and wait until the core uses it
  task automatic configure(input logic [7:0] address, input logic [31:0] data);
    ahb_write(address, data);
    wait_cycles(COPY_WAIT);
    if (address == CONTROL) begin
      core_lookup_enable = data[0];
      core_train_enable = data[1];
    end
  endtask

  task automatic read_counts(output logic [31:0] trained, output logic [31:0] dropped);
    ahb_push(1'b0, TRAINED, 32'h0, 1'b0);
    ahb_push(1'b0, DROPPED, 32'h0, 1'b0);
    ahb_execute();
    trained = ahb_read_data[0];
    dropped = ahb_read_data[1];
  endtask

  task automatic check_counts(input longint trained, input longint dropped, input string what);
    logic [31:0] seen_trained;
    logic [31:0] seen_dropped;
    wait_cycles(COPY_WAIT);
    read_counts(seen_trained, seen_dropped);
    $display("  %s: TRAINED %0d DROPPED %0d", what, seen_trained, seen_dropped);
    if (seen_trained !== 32'(trained) || seen_dropped !== 32'(dropped)) begin
      fail($sformatf("%s: TRAINED %0d DROPPED %0d, expected %0d and %0d", what, seen_trained,
                     seen_dropped, trained, dropped));
    end
  endtask

  // Read TRAINED until a new copy arrives, so that two reads are equally old
  task automatic fresh_trained(output logic [31:0] value, output longint at_cycle);
    logic [31:0] first;
    logic [31:0] now;
    ahb_read(TRAINED, first);
    now = first;
    for (int poll = 0; poll < 200 && now == first; poll++) begin
      ahb_read(TRAINED, now);
    end
    value = now;
    at_cycle = cycle;
  endtask

  task automatic measure_rate(input int window, output real per_kcycle);
    logic [31:0] start_value;
    logic [31:0] end_value;
    longint start_cycle;
    longint end_cycle;
    fresh_trained(start_value, start_cycle);
    wait_cycles(window);
    fresh_trained(end_value, end_cycle);
    per_kcycle = 1000.0 * real'(end_value - start_value) / real'(end_cycle - start_cycle);
    $display("  %0d trained in %0d cycles", end_value - start_value, end_cycle - start_cycle);
  endtask

  // Retire only branches of lookups taken from now on
  task automatic restart_recent();
    accepted_count = 0;
  endtask

  // Lookup requests from the test
  task automatic push_lookup(input logic [15:0] tag, input logic [47:0] pc, input logic [127:0] history,
                             input int check = CHECK_TAG, input logic [2:0] slot = 3'd0,
                             input logic [127:0] expected = '0, input logic hold = 1'b0);
    lookup_item_t item;
    item.tag = tag;
    item.pc = pc;
    item.history = history;
    item.check = 2'(check);
    item.slot = slot;
    item.expected = expected;
    item.hold = hold;
    lookup_queue.push_back(item);
  endtask

  task automatic push_record(input logic [15:0] tag, input logic [127:0] rows);
    logic [47:0] pc;
    pc = random_pc();
    push_lookup(tag, pc, history_for_rows(rows, pc));
  endtask

  task automatic check_image_rows(input logic [127:0] rows, input logic [15:0] tag);
    logic [47:0] pc;
    pc = ($urandom_range(1, 0) == 0) ? 48'h0 : random_pc();
    push_lookup(tag, pc, history_for_rows(rows, pc), CHECK_IMAGE);
  endtask

  // Records whose rows split evenly between the halves of every table
  task automatic preload_balanced(input logic [8:0] epoch);
    logic [127:0] rows [SNAPSHOT_SLOTS];
    bit halves [SNAPSHOT_SLOTS];
    int other;
    bit swap;
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < SNAPSHOT_SLOTS; i++) begin
        halves[i] = 1'(i);
      end
      for (int i = SNAPSHOT_SLOTS - 1; i > 0; i--) begin
        other = int'($urandom_range(i, 0));
        swap = halves[i];
        halves[i] = halves[other];
        halves[other] = swap;
      end
      for (int i = 0; i < SNAPSHOT_SLOTS; i++) begin
        rows[i][8*t +: 8] = {7'($urandom), halves[i]};
      end
    end
    for (int i = 0; i < SNAPSHOT_SLOTS; i++) begin
      push_record({epoch, 7'(i)}, rows[i]);
    end
    wait_queues();
  endtask

  task automatic push_retire_lane(inout retire_item_t item, input int lane, input logic [15:0] tag,
                                  input logic [2:0] slot, input logic taken, input logic [11:0] sum);
    item.valid[lane] = 1'b1;
    item.tag[16*lane +: 16] = tag;
    item.slot[3*lane +: 3] = slot;
    item.taken[lane] = taken;
    item.sum[12*lane +: 12] = sum;
  endtask

  function automatic retire_item_t empty_retire();
    retire_item_t item;
    item = '0;
    item.tag = {$urandom, $urandom};
    item.sum = {$urandom, $urandom};
    return item;
  endfunction

  // One branch in lane 0
  task automatic retire_one(input logic [15:0] tag, input logic [2:0] slot, input logic taken,
                            input logic [11:0] sum);
    retire_item_t item;
    item = empty_retire();
    push_retire_lane(item, 0, tag, slot, taken, sum);
    retire_queue.push_back(item);
  endtask

  // Resets
  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (lookup_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lookup_ready !== 1'b1) begin
      fail($sformatf("%s: lookup_ready still 0 after %0d cycles", what, waited));
    end else begin
      $display("  %s: lookup_ready rose %0d cycles after release", what, waited);
      if (waited < INIT_CYCLES) begin
        fail($sformatf("%s: lookup_ready rose after %0d cycles, before the %0d-cycle row clearing",
                       what, waited, INIT_CYCLES));
      end
    end
  endtask

  task automatic start_bench();
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    repeat (8) @(negedge hclk);
    ahb_monitor_on = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    last_rows_tag = rows_tag;
    last_rows_weight = rows_weight;
    monitor_on = 1'b1;
    wait_ready("power-on reset");
  endtask

  // Test: lookup
  task automatic test_lookup();
    logic [127:0] rows [24];
    logic [2:0] slot;
    logic taken;
    $display("lookup: back-to-back lookups after reset read zero weights");
    lookup_check_mode = CHECK_IMAGE;
    lookup_mode = LOOKUP_RANDOM;
    wait_cycles(300);
    lookup_mode = LOOKUP_QUEUE;

    $display("lookup: lookups with gaps");
    for (int i = 0; i < 200; i++) begin
      if ($urandom_range(1, 0) == 1) begin
        push_lookup({9'h1A0 + 9'(i), 7'($urandom)}, random_pc(), random_wide(), CHECK_IMAGE);
      end else begin
        wait_queues();
        wait_cycles(int'($urandom_range(3, 0)));
      end
    end
    wait_queues();
    wait_cycles(10);

    $display("lookup: no rows while the lookup enable is 0");
    configure(CONTROL, 32'h2);
    for (int i = 0; i < 40; i++) begin
      push_lookup(16'($urandom), random_pc(), random_wide(), CHECK_IMAGE);
    end
    wait_queues();
    wait_cycles(10);
    configure(CONTROL, 32'h3);

    $display("lookup: train 24 records, then read them back");
    image_tracking = 1'b1;
    for (int i = 0; i < 24; i++) begin
      for (int t = 0; t < TABLES; t++) begin
        rows[i][8*t +: 8] = 8'($urandom);
      end
      push_record({9'h010, 7'(i)}, rows[i]);
    end
    wait_queues();
    for (int i = 0; i < 96; i++) begin
      slot = 3'($urandom);
      taken = 1'($urandom);
      retire_one({9'h010, 7'(i % 24)}, slot, taken, wrong_sum(taken));
      retire_queue.push_back(empty_retire());
    end
    drain();
    image_tracking = 1'b0;
    for (int i = 0; i < 24; i++) begin
      check_image_rows(rows[i], {9'h011, 7'(100 + (i % 20))});
    end
    $display("lookup: back-to-back lookups at random records against the weight image");
    for (int i = 0; i < 400; i++) begin
      push_lookup({9'h012 + 9'(i / 128), 7'(i)}, random_pc(), random_wide(), CHECK_IMAGE);
    end
    wait_queues();
    wait_cycles(10);
    check_counts(96, 0, "lookup training");
  endtask

  // Test: train
  localparam int SATURATE_STEPS = 140;

  task automatic test_train();
    logic [127:0] rows;
    retire_item_t item;
    logic [2:0] slot;
    logic rise;
    $display("train: 96 records at random rows");
    image_tracking = 1'b1;
    for (int i = 0; i < 96; i++) begin
      push_record({9'h020, 7'(i)}, random_wide());
    end
    wait_queues();

    $display("train: random branches with lookups idle");
    retire_mode = RETIRE_SNAPSHOT;
    snapshot_low = 0;
    snapshot_high = 95;
    retire_percent = 30;
    wait_cycles(1500);
    retire_mode = RETIRE_QUEUE;
    wait_queues();

    // Records 96 and 97 lie in half 0 of every table, 98 and 99 in half 1. Each pair of a retire cycle falls in
    // both halves, so the base takes it in one cycle too.
    $display("train: saturate every slot at +127 and -128 in both halves of every table");
    for (int i = 96; i < 100; i++) begin
      rows = random_wide();
      for (int t = 0; t < TABLES; t++) begin
        rows[8*t] = (i >= 98);
      end
      push_record({9'h021, 7'(i)}, rows);
    end
    wait_queues();

    // Step each slot in turn towards its limit, two steps back near the end, then back onto the limit
    for (int i = 0; i < SLOTS * SATURATE_STEPS; i++) begin
      slot = 3'(i % SLOTS);
      rise = (i / SLOTS < SATURATE_STEPS - 6 || i / SLOTS > SATURATE_STEPS - 5);
      item = empty_retire();
      push_retire_lane(item, 0, {9'h021, 7'd96}, slot, rise, rise ? 12'hFFF : 12'h005);
      push_retire_lane(item, 1, {9'h021, 7'd98}, slot, rise, rise ? 12'hFFF : 12'h005);
      push_retire_lane(item, 2, {9'h021, 7'd97}, slot, !rise, rise ? 12'h100 : 12'hF00);
      push_retire_lane(item, 3, {9'h021, 7'd99}, slot, !rise, rise ? 12'h100 : 12'hF00);
      retire_queue.push_back(item);
      retire_queue.push_back(empty_retire());
    end
    wait_queues();
    for (int t = 0; t < TABLES; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (image[t][snap_rows[96][8*t +: 8]][s] != 8'sd127 || image[t][snap_rows[98][8*t +: 8]][s] != 8'sd127 ||
            image[t][snap_rows[97][8*t +: 8]][s] != -8'sd128 || image[t][snap_rows[99][8*t +: 8]][s] != -8'sd128) begin
          fail($sformatf("the saturation sequence did not end at +127 and -128 in table %0d slot %0d of the weight image",
                         t, s));
        end
      end
    end

    $display("train: random branches with a lookup every cycle");
    lookup_mode = LOOKUP_RANDOM;
    lookup_check_mode = CHECK_TAG;
    tag_slot_low = 100;
    tag_slot_high = 127;
    generated_slot = 100;
    retire_mode = RETIRE_SNAPSHOT;
    retire_percent = 12;
    wait_cycles(1000);
    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    image_tracking = 1'b0;
    check_counts(offered, 0, "after training");

    $display("train: read back every trained row");
    for (int i = 0; i < 100; i++) begin
      check_image_rows(snap_rows[i], {9'h022, 7'(100 + (i % 28))});
    end
    for (int i = 0; i < 300; i++) begin
      push_lookup({9'h023 + 9'(i / 28), 7'(100 + (i % 28))}, random_pc(), random_wide(), CHECK_IMAGE);
    end
    wait_queues();
    wait_cycles(10);
    opposite_updates();
  endtask

  // Test: correction
  task automatic test_correction();
    logic [383:0] word;
    int op;
    int cases;
    int index;
    int case_depth;
    retire_item_t item;
    foreach (script[i]) begin
      script[i] = '0;
    end
    $readmemh("tests/cases/correction.hex", script);
    cases = 0;
    case_depth = 0;
    index = 0;
    op = -1;
    while (op != OP_END && index < SCRIPT_WORDS) begin
      word = script[index];
      index++;
      op = int'(word[383:376]);
      case (op)
        OP_CASE: begin
          cases++;
          $display("correction: case %0d", word[31:0]);
        end
        OP_LOOKUP: begin
          push_lookup(word[375:360], word[351:304], word[127:0]);
        end
        OP_RETIRE: begin
          item.valid = word[371:368];
          for (int lane = 0; lane < 4; lane++) begin
            item.tag[16*lane +: 16] = word[32*lane + 16 +: 16];
            item.sum[12*lane +: 12] = word[32*lane + 4 +: 12];
            item.slot[3*lane +: 3] = word[32*lane + 1 +: 3];
            item.taken[lane] = word[32*lane];
          end
          retire_queue.push_back(item);
        end
        OP_WAIT: begin
          wait_queues();
          wait_cycles(int'(word[31:0]));
        end
        OP_COUNTS: begin
          wait_queues();
          if (lookup_mode == LOOKUP_LOOP) begin
            $display("  fillers issued before the stalled pair (cases assume a queue depth of %0d)", case_depth);
          end
          check_counts(longint'(word[63:32]), longint'(word[31:0]), "case counts");
        end
        OP_CHECK: begin
          push_lookup({9'($urandom), 7'h7E}, 48'h0, word[127:0], CHECK_SLOT, word[258:256], word[255:128]);
        end
        OP_THRESHOLD: begin
          wait_queues();
          configure(THRESHOLD, {24'h0, word[7:0]});
          $display("correction: threshold %0d", word[7:0]);
        end
        OP_STALL_BEGIN: begin
          loop_pc[0] = 48'h0;
          loop_history[0] = word[127:0];
          loop_blocks = 1;
          loop_index = 0;
          tag_slot_low = int'(word[366:360]);
          tag_slot_high = tag_slot_low;
          generated_slot = tag_slot_low;
          lookup_check_mode = CHECK_TAG;
          lookup_mode = LOOKUP_LOOP;
          $display("correction: lookups every cycle hold the read ports");
        end
        OP_STALL_END: begin
          lookup_mode = LOOKUP_QUEUE;
          $display("correction: lookups stop");
        end
        OP_IDLE: begin
          repeat (int'(word[31:0])) begin
            retire_queue.push_back(empty_retire());
          end
        end
        OP_POOL_BEGIN: begin
          loop_blocks = int'(word[259:256]);
          for (int b = 0; b < loop_blocks; b++) begin
            loop_pc[b] = 48'h0;
            loop_history[b] = (b == 0) ? word[127:0] : word[255:128];
          end
          tag_slot_low = int'(word[366:360]);
          tag_slot_high = tag_slot_low;
          generated_slot = tag_slot_low;
          lookup_check_mode = CHECK_TAG;
          lookup_mode = LOOKUP_POOL;
          $display("correction: one lookup in %0d reads the queued row", loop_blocks);
        end
        OP_DEPTH: begin
          case_depth = int'(word[31:0]);
        end
        OP_END: begin
        end
        default: begin
          fail($sformatf("unknown script word %h at %0d", word, index - 1));
          op = OP_END;
        end
      endcase
    end
    wait_queues();
    wait_cycles(10);
    if (cases == 0) begin
      fail("no correction case was read from tests/cases/correction.hex");
    end
    $display("correction: %0d cases run", cases);
  endtask

  // Drops: block one half of every table for a given number of cycles in a row behind three queued updates
  task automatic blocked_run(input int phase, input int trial, input int run);
    localparam int QUEUED = 3;
    localparam int LEAD = 200;
    logic [8:0]   epoch;
    logic [127:0] stall_rows;
    logic [127:0] record_rows [QUEUED + 1];
    logic [2:0]   slot [QUEUED + 1];
    logic         taken [QUEUED + 1];
    logic [6:0]   word;
    logic [31:0]  start_trained;
    logic [31:0]  start_dropped;
    int discards;
    int half;

    // Draw four records in the blocked half of every table, the first to head the queues
    epoch = 9'h1C0 + 9'(trial);
    for (int t = 0; t < TABLES; t++) begin
      half = (t + phase) % 2;
      stall_rows[8*t +: 8] = {7'd0, 1'(half)};
      for (int r = 0; r <= QUEUED; r++) begin
        word = 7'(1 + 30 * r + int'($urandom_range(29, 0)));
        record_rows[r][8*t +: 8] = {word, 1'(half)};
      end
    end
    for (int r = 0; r <= QUEUED; r++) begin
      push_record({epoch, 7'(r)}, record_rows[r]);
      slot[r] = 3'($urandom);
      taken[r] = 1'($urandom);
    end
    wait_queues();
    wait_cycles(10);
    read_counts(start_trained, start_dropped);

    // Queue the updates behind the stall lookups, free the head with a lookup of its row, then block the rest.
    // The head is freed after LEAD stall lookups, well short of the limit, so the counted run starts from zero.
    discards = run - (BLOCKED_LIMIT - 1);
    discards = (discards < 0) ? 0 : ((discards > QUEUED) ? QUEUED : discards);
    $display("drops: half (t + %0d) mod 2 of table t blocked %0d cycles in a row, %0d of %0d updates to discard",
             phase, run, discards, QUEUED);
    for (int k = 0; k < LEAD; k++) begin
      push_lookup({epoch, 7'd127}, 48'h0, history_for_rows(stall_rows, 48'h0));
    end
    push_lookup({epoch, 7'd126}, 48'h0, history_for_rows(record_rows[0], 48'h0));
    for (int k = 0; k < run; k++) begin
      push_lookup({epoch, 7'd127}, 48'h0, history_for_rows(stall_rows, 48'h0));
    end
    retire_queue.push_back(empty_retire());
    retire_queue.push_back(empty_retire());
    for (int r = 0; r <= QUEUED; r++) begin
      retire_one({epoch, 7'(r)}, slot[r], taken[r], wrong_sum(taken[r]));
      retire_queue.push_back(empty_retire());
    end

    // Apply every update but the discarded ones, which are the oldest behind the head
    for (int r = 0; r <= QUEUED; r++) begin
      if (r == 0 || r > discards) begin
        train_image(record_rows[r], slot[r], taken[r]);
      end
    end
    drain();
    check_counts(longint'(start_trained) + QUEUED + 1, longint'(start_dropped) + TABLES * discards,
                 $sformatf("%0d blocked cycles", run));
    for (int r = 0; r <= QUEUED; r++) begin
      check_image_rows(record_rows[r], {epoch, 7'(120 + r)});
    end
    wait_queues();
    wait_cycles(10);
  endtask

  // Drops: the discard starts in exactly the 256th blocked cycle in a row
  task automatic blocked_limit();
    int runs [4] = '{BLOCKED_LIMIT - 1, BLOCKED_LIMIT, BLOCKED_LIMIT + 2, BLOCKED_LIMIT + 5};
    int trial;
    trial = 0;
    for (int phase = 0; phase < 2; phase++) begin
      foreach (runs[k]) begin
        blocked_run(phase, trial++, runs[k]);
      end
    end
  endtask

  // Test: drops
  task automatic test_drops();
    logic [31:0] trained;
    logic [31:0] dropped;
    logic [31:0] start_trained;
    logic [31:0] start_dropped;
    longint start_offered;
    logic [127:0] rows;
    retire_item_t item;
    blocked_limit();

    $display("drops: four mispredicted retires a cycle fill the retire buffer");
    read_counts(start_trained, start_dropped);
    start_offered = offered;
    preload_balanced(9'h030);
    retire_mode = RETIRE_SNAPSHOT;
    snapshot_low = 0;
    snapshot_high = 127;
    retire_percent = 100;
    wait_cycles(400);
    retire_mode = RETIRE_QUEUE;
    drain();
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    $display("  offered %0d, TRAINED %0d, DROPPED %0d", offered - start_offered, trained - start_trained,
             dropped - start_dropped);
    if (longint'(trained - start_trained) + longint'(dropped - start_dropped) != offered - start_offered) begin
      fail($sformatf("TRAINED + DROPPED rose by %0d, offered %0d",
                     (trained - start_trained) + (dropped - start_dropped), offered - start_offered));
    end
    if (dropped == start_dropped) begin
      fail("a full retire buffer dropped nothing");
    end

    $display("drops: a branch retired after 127 newer lookups trains");
    rows = random_wide();
    push_record(16'h4005, rows);
    for (int i = 1; i < 128; i++) begin
      push_lookup(16'h4005 + 16'(i), random_pc(), random_wide());
    end
    wait_queues();
    retire_one(16'h4005, 3'd1, 1'b1, 12'hFF0);
    drain();
    check_counts(longint'(trained) + 1, dropped, "live snapshot");

    $display("drops: a branch retired after 128 newer lookups is dropped");
    push_lookup(16'h4005 + 16'd128, random_pc(), random_wide());
    wait_queues();
    retire_one(16'h4005, 3'd1, 1'b1, 12'hFF0);
    drain();
    check_counts(longint'(trained) + 1, longint'(dropped) + 1, "stale snapshot");

    $display("drops: a stale branch paired with a live one");
    item = empty_retire();
    push_retire_lane(item, 0, 16'h4005, 3'd3, 1'b0, 12'h010);
    push_retire_lane(item, 1, 16'h4006, 3'd3, 1'b0, 12'h010);
    push_retire_lane(item, 2, 16'h4007, 3'd4, 1'b1, 12'hF10);
    push_retire_lane(item, 3, 16'h4005, 3'd4, 1'b1, 12'hF10);
    retire_queue.push_back(item);
    drain();
    check_counts(longint'(trained) + 3, longint'(dropped) + 3, "stale and live lanes");
  endtask

  // Test: core_reset
  task automatic test_core_reset();
    longint fall_cycle;
    longint seen_before;
    int waited;
    longint release_cycle;
    longint ready_cycle;
    logic [31:0] value;
    logic [31:0] last_value;
    bit zero_seen;
    bit kept_valid [SNAPSHOT_SLOTS];
    logic [15:0] kept_tag [SNAPSHOT_SLOTS];
    logic [127:0] kept_rows [SNAPSHOT_SLOTS];
    retire_item_t item;
    logic taken;
    int unwritten;
    last_value = '0;
    zero_seen = 1'b0;
    $display("core_reset: a branch of a slot not written since power-on is dropped");
    retire_one(16'h0000, 3'd0, 1'b1, 12'hF00);
    drain();
    check_counts(0, 1, "slot not written since power-on");

    $display("core_reset: traffic with lookups and retires every cycle");
    configure(THRESHOLD, 32'h2A);
    restart_recent();
    lookup_mode = LOOKUP_RANDOM;
    lookup_check_mode = CHECK_TAG;
    retire_mode = RETIRE_RECENT;
    retire_percent = 100;
    wait_cycles(300);

    $display("core_reset: TRAINED read back to back while rst_n falls");
    for (int i = 0; i < 8; i++) begin
      ahb_read(TRAINED, value);
      if (value < last_value) begin
        fail($sformatf("TRAINED read %h after %h", value, last_value));
      end
      last_value = value;
    end
    if (last_value == 0) begin
      fail("nothing trained before the core reset");
    end

    $display("core_reset: rst_n low alone");
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    reset_window = 1'b1;
    foreach (pending[i]) begin
      pending[i].optional = 1'b1;
    end
    waited = 0;
    while (lookup_ready === 1'b1 && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    $display("  rst_n fell in cycle %0d, lookup_ready %0d cycles later", fall_cycle, waited);
    if (lookup_ready !== 1'b0 || waited > RESET_EFFECT_CYCLES) begin
      fail($sformatf("lookup_ready is %b %0d cycles after rst_n fell", lookup_ready, waited));
    end
    retire_stop_when_ready = 1'b1;

    // Keep the records taken before the reset, and let later lookups write only the lower half of the slots
    foreach (snap_valid[i]) begin
      kept_valid[i] = snap_valid[i];
      kept_tag[i] = snap_tag[i];
      kept_rows[i] = snap_rows[i];
      snap_valid[i] = 1'b0;
    end
    tag_slot_low = 0;
    tag_slot_high = SNAPSHOT_SLOTS / 2 - 1;
    generated_slot = 0;

    // Each copy is one that the core sent, or 0 once the reset has reached the fabric side
    $display("core_reset: TRAINED read back to back in the core reset");
    for (int i = 0; i < 24; i++) begin
      ahb_read(TRAINED, value);
      if (value != 0 && (i >= 2 || zero_seen || value < last_value)) begin
        fail($sformatf("TRAINED read %h in the core reset, after %h", value, last_value));
      end
      zero_seen |= (value == 0);
      last_value = value;
    end

    $display("core_reset: AHB transfers during the core reset");
    ahb_expect(CONTROL, CONTROL_RESET);
    ahb_write(THRESHOLD, 32'h33);
    ahb_expect(THRESHOLD, 32'h33);
    wait_cycles(int'(cycle - fall_cycle) < 24 ? 24 - int'(cycle - fall_cycle) : 0);
    if (lookup_ready !== 1'b0) begin
      fail("lookup_ready rose while rst_n is low");
    end
    @(negedge clk);
    rst_n = 1'b1;

    $display("core_reset: release, lookups offered every cycle until one is taken");
    clear_image();
    lookup_check_mode = CHECK_IMAGE;
    seen_before = rows_seen;
    wait_ready("core reset");
    offered = 0;

    $display("core_reset: branches with the tags of records from before the reset, in slots not written since");
    unwritten = 0;
    for (int i = SNAPSHOT_SLOTS - 1; i >= SNAPSHOT_SLOTS / 2; i -= 2) begin
      item = empty_retire();
      for (int lane = 0; lane < 2; lane++) begin
        if (kept_valid[i - lane]) begin
          taken = 1'($urandom);
          push_retire_lane(item, lane, kept_tag[i - lane], 3'($urandom), taken, wrong_sum(taken));
          unwritten++;
        end
      end
      retire_queue.push_back(item);
    end
    wait_cycles(LOOKUP_LATENCY + 1);
    if (rows_seen == seen_before) begin
      fail("no rows for the lookups taken after the core reset");
    end
    wait_cycles(200);
    lookup_mode = LOOKUP_QUEUE;
    for (int i = 0; i < SNAPSHOT_SLOTS; i++) begin
      if (snap_valid[i]) begin
        check_image_rows(snap_rows[i], {9'h042, 7'(i)});
      end
    end

    // Read the rows of the records from before the reset, which no branch may have trained
    for (int i = SNAPSHOT_SLOTS / 2; i < SNAPSHOT_SLOTS; i++) begin
      if (kept_valid[i]) begin
        check_image_rows(kept_rows[i], {9'h043, 7'(i - SNAPSHOT_SLOTS / 2)});
      end
    end
    wait_queues();
    wait_cycles(10);
    check_counts(0, unwritten, "unwritten slots dropped after the core reset");
    ahb_expect(THRESHOLD, 32'h33);
    ahb_expect(STATUS, 32'h1);

    $display("core_reset: training resumes");
    image_tracking = 1'b1;
    preload_balanced(9'h040);
    retire_mode = RETIRE_SNAPSHOT;
    snapshot_low = 0;
    snapshot_high = 127;
    retire_percent = 20;
    wait_cycles(200);
    retire_mode = RETIRE_QUEUE;
    drain();
    image_tracking = 1'b0;
    for (int i = 0; i < 128; i++) begin
      check_image_rows(snap_rows[i], {9'h041, 7'(i)});
    end
    wait_queues();
    wait_cycles(10);
    check_counts(offered - unwritten, unwritten, "training after the core reset");

    $display("core_reset: STATUS during a long quiet core reset and from the first cycle after it");
    ahb_expect(STATUS, 32'h1);
    @(negedge clk);
    rst_n = 1'b0;
    fall_cycle = cycle;
    wait_cycles(RESET_EFFECT_CYCLES + 1);
    repeat (STATUS_CLEAR_HCLK) @(negedge hclk);
    while (cycle - fall_cycle < LONG_RESET_CYCLES) begin
      ahb_push(1'b0, STATUS, 32'h0);
      ahb_push(1'b0, TRAINED, 32'h0);
      ahb_push(1'b0, DROPPED, 32'h0);
      ahb_execute();
      wait_cycles(LONG_RESET_CYCLES / 8);
    end

    // Release rst_n at the hclk edge before the address phase of the first read
    release_rst_n_at_start = 1'b1;
    release_cycle = cycle;
    ahb_push(1'b0, STATUS, 32'h0);
    ahb_push(1'b0, TRAINED, 32'h0);
    ahb_push(1'b0, STATUS, 32'h0);
    ahb_execute();

    // STATUS reads 1 only once lookup_ready has risen, and within a transfer of it
    value = '0;
    waited = 0;
    ready_cycle = 0;
    while (value != 32'h1 && waited < READY_LIMIT) begin
      if (lookup_ready === 1'b1 && ready_cycle == 0) begin
        ready_cycle = cycle;
      end
      ahb_read(STATUS, value);
      if (value != 32'h0 && lookup_ready !== 1'b1) begin
        fail($sformatf("STATUS read %h while lookup_ready is %b after the core reset", value, lookup_ready));
      end
      waited++;
    end
    $display("  STATUS read 1 again %0d cycles after the release, %0d after lookup_ready rose",
             cycle - release_cycle, cycle - ready_cycle);
    if (value != 32'h1 || cycle - ready_cycle > TRANSFER_CYCLES) begin
      fail("STATUS did not read 1 within a transfer of lookup_ready rising after the long core reset");
    end

    $display("core_reset: short core resets that cut status transfers");
    for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
      short_core_reset(trial);
    end

    discard_core_reset();
  endtask

  // Drop rst_n for two or three cycles after training some branches, so that the counts change with the reset
  task automatic short_core_reset(input int trial);
    logic [15:0] tag;
    logic [31:0] trained;
    logic [31:0] dropped;
    logic [31:0] value;
    bit zero_seen;
    int waited;
    tag = 16'h7000 + 16'(trial);
    push_record(tag, random_wide());
    wait_queues();
    for (int i = 0; i < 4; i++) begin
      retire_one(tag, 3'(i), 1'b1, 12'hF00);
    end
    wait_queues();
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    if (trained != 32'h4 || dropped != 32'h0) begin
      fail($sformatf("short reset %0d: TRAINED %0d DROPPED %0d before it, expected 4 and 0", trial, trained,
                     dropped));
    end

    // Move the reset by three cycles in each trial to meet the transfer at another point
    wait_cycles(3 * trial + 1);
    rst_n = 1'b0;
    wait_cycles(2 + trial / 4);
    rst_n = 1'b1;

    // Read TRAINED in every hclk cycle past the first status transfer after the reset. The copy may show the
    // count from before until the reset reaches the fabric side, then 0 for good, also once the stale flag clears.
    for (int i = 0; i < STALE_READS; i++) begin
      ahb_push(1'b0, TRAINED, 32'h0, 1'b0);
    end
    ahb_execute();
    zero_seen = 1'b0;
    foreach (ahb_read_data[i]) begin
      if (ahb_read_data[i] != 0 && (zero_seen || ahb_read_data[i] != trained)) begin
        fail($sformatf("short reset %0d: TRAINED read %h in read %0d of %0d back to back after the fall", trial,
                       ahb_read_data[i], i, STALE_READS));
      end
      zero_seen |= (ahb_read_data[i] == 0);
    end
    if (!zero_seen) begin
      fail($sformatf("short reset %0d: TRAINED never read 0 in %0d reads back to back", trial, STALE_READS));
    end

    // Read it again every other cycle
    zero_seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      ahb_read(TRAINED, value);
      if (value != 0 && (i >= 3 || zero_seen || value != trained)) begin
        fail($sformatf("short reset %0d: TRAINED read %h in read %0d after the fall", trial, value, i));
      end
      zero_seen |= (value == 0);
    end
    ahb_push(1'b0, STATUS, 32'h0);
    ahb_push(1'b0, DROPPED, 32'h0);
    ahb_execute();

    // Wait for the core and its status
    waited = 0;
    while (lookup_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(COPY_WAIT);
    ahb_push(1'b0, STATUS, 32'h1);
    ahb_push(1'b0, TRAINED, 32'h0);
    ahb_execute();
    $display("  short reset %0d of %0d cycles: the copies read 0 from the third read after the fall", trial,
             2 + trial / 4);
  endtask

  // Drop rst_n for a single cycle while one half of every table discards an update in every cycle.
  // Discards of the last cycles before the reset are still on their way to the count, and the reset must clear them.
  task automatic discard_core_reset();
    localparam int QUEUED = 16;
    localparam int LEAD = 200;
    localparam int TRAILING = 40;
    localparam int AIM = BLOCKED_LIMIT + QUEUED / 2;
    logic [8:0]   epoch;
    logic [127:0] stall_rows;
    logic [127:0] record_rows [QUEUED + 1];
    logic [6:0]   word;
    logic         taken;
    int           waited;

    // Draw the records in half t mod 2 of table t, each on its own word
    epoch = 9'h1E0;
    for (int t = 0; t < TABLES; t++) begin
      stall_rows[8*t +: 8] = {7'd0, 1'(t % 2)};
      for (int r = 0; r <= QUEUED; r++) begin
        word = 7'(1 + 7 * r + int'($urandom_range(6, 0)));
        record_rows[r][8*t +: 8] = {word, 1'(t % 2)};
      end
    end
    for (int r = 0; r <= QUEUED; r++) begin
      push_record({epoch, 7'(r)}, record_rows[r]);
    end
    wait_queues();
    wait_cycles(10);

    // Queue the updates behind stall lookups, free the head, then block the rest until they are discarded
    $display("core_reset: one-cycle core reset while %0d updates a half are discarded, one a cycle", QUEUED);
    for (int k = 0; k < LEAD; k++) begin
      push_lookup({epoch, 7'd127}, 48'h0, history_for_rows(stall_rows, 48'h0));
    end
    push_lookup({epoch, 7'd126}, 48'h0, history_for_rows(record_rows[0], 48'h0));
    for (int k = 0; k < BLOCKED_LIMIT + QUEUED + TRAILING; k++) begin
      push_lookup({epoch, 7'd127}, 48'h0, history_for_rows(stall_rows, 48'h0));
    end
    retire_queue.push_back(empty_retire());
    for (int r = 0; r <= QUEUED; r++) begin
      taken = 1'($urandom);
      retire_one({epoch, 7'(r)}, 3'($urandom), taken, wrong_sum(taken));
      retire_queue.push_back(empty_retire());
    end

    // Pulse rst_n once the stall lookup in the middle of the discards has been sent
    while (lookup_queue.size() > QUEUED + TRAILING - (AIM - BLOCKED_LIMIT)) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    reset_window = 1'b1;
    foreach (pending[i]) begin
      pending[i].optional = 1'b1;
    end
    @(negedge clk);
    rst_n = 1'b1;
    lookup_queue.delete();
    waited = 1;
    while (lookup_ready === 1'b1 && waited < RESET_EFFECT_CYCLES + 1) begin
      @(negedge clk);
      waited++;
    end
    if (lookup_ready !== 1'b0) begin
      fail($sformatf("lookup_ready is %b %0d cycles after a one-cycle rst_n pulse", lookup_ready, waited));
    end

    // Expect empty counts and cleared rows
    foreach (snap_valid[i]) begin
      snap_valid[i] = 1'b0;
    end
    clear_image();
    wait_ready("one-cycle core reset");
    check_counts(0, 0, "one-cycle core reset during discards");
    check_image_rows(record_rows[QUEUED], {epoch, 7'd125});
    wait_queues();
  endtask

  // Test: fabric_reset
  task automatic test_fabric_reset();
    longint expected_trained;
    $display("fabric_reset: traffic with a lookup every cycle");
    configure(THRESHOLD, 32'h50);
    restart_recent();
    lookup_mode = LOOKUP_RANDOM;
    lookup_check_mode = CHECK_TAG;
    retire_mode = RETIRE_RECENT;
    retire_percent = 10;
    wait_cycles(200);

    $display("fabric_reset: hresetn low alone, transfers offered during it");
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_push(1'b1, CONTROL, 32'h0, 1'b0);
    ahb_push(1'b1, THRESHOLD, 32'h0, 1'b0);
    ahb_push(1'b0, STATUS, 32'h0, 1'b0);
    ahb_execute();
    repeat (4) @(negedge hclk);

    $display("fabric_reset: a write and a read in the first cycle after release");
    release_hresetn_at_start = 1'b1;
    ahb_push(1'b1, THRESHOLD, 32'h45);
    ahb_push(1'b0, THRESHOLD, 32'h45);
    ahb_push(1'b0, CONTROL, CONTROL_RESET);
    ahb_execute();
    wait_cycles(300);
    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    check_counts(offered, 0, "counts kept through the fabric reset");
    expected_trained = offered;

    $display("fabric_reset: threshold 0x45 in use after the release");
    push_record(16'h5001, random_wide());
    wait_queues();
    retire_one(16'h5001, 3'd7, 1'b1, 12'hF00);
    retire_queue.push_back(empty_retire());
    retire_queue.push_back(empty_retire());
    retire_one(16'h5001, 3'd2, 1'b1, 12'd69);
    retire_queue.push_back(empty_retire());
    retire_one(16'h5001, 3'd3, 1'b1, 12'd70);
    drain();
    expected_trained += 2;
    check_counts(expected_trained, 0, "threshold 0x45");

    $display("fabric_reset: a read in the first cycle after a quiet fabric reset");
    configure(CONTROL, 32'h1);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);
    release_hresetn_at_start = 1'b1;
    ahb_push(1'b0, THRESHOLD, THRESHOLD_RESET);
    ahb_push(1'b0, CONTROL, CONTROL_RESET);
    ahb_execute();
    wait_cycles(COPY_WAIT);
    core_lookup_enable = 1'b1;
    core_train_enable = 1'b1;

    $display("fabric_reset: reset values of CONTROL and THRESHOLD reach the core");
    retire_one(16'h5001, 3'd4, 1'b1, 12'd38);
    retire_queue.push_back(empty_retire());
    retire_one(16'h5001, 3'd5, 1'b1, 12'd39);
    drain();
    expected_trained++;
    check_counts(expected_trained, 0, "threshold 38 and training enabled");
    ahb_expect(STATUS, 32'h1);

    $display("fabric_reset: resets that cut configuration transfers, with every bit of the word changing");
    for (int i = 0; i < 4; i++) begin
      push_record(16'h5111 + 16'(i), random_wide());
    end
    wait_queues();
    for (int trial = 0; trial < CUT_TRIALS; trial++) begin
      cut_configuration(trial);
    end

    $display("fabric_reset: one-cycle fabric resets at each point of a configuration transfer");
    for (int trial = 0; trial < SHORT_FABRIC_TRIALS; trial++) begin
      short_fabric_reset(trial);
    end
  endtask

  // Pulse hresetn for one hclk cycle, one cycle later in each trial, so that some pulse cuts a request that the
  // core has not answered yet. The core must then take the reset word.
  task automatic short_fabric_reset(input int trial);
    logic [31:0] trained;
    logic [31:0] dropped;
    configure(THRESHOLD, 32'hD9);
    read_counts(trained, dropped);
    repeat (trial) @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(COPY_WAIT);
    ahb_expect(THRESHOLD, THRESHOLD_RESET);
    probe_threshold();
    check_counts(longint'(trained) + 1, longint'(dropped),
                 $sformatf("threshold 38 in use after a one-cycle fabric reset at offset %0d", trial));
  endtask

  // Retire taken, correctly predicted branches with sums on both sides of the old and the reset threshold
  task automatic probe_threshold();
    logic [11:0] sums [4];
    sums = '{12'd38, 12'd39, 12'hD9, 12'hDA};
    for (int i = 0; i < 4; i++) begin
      retire_one(16'h5111 + 16'(i), 3'(i), 1'b1, sums[i]);
    end
    wait_queues();
    wait_cycles(40);
  endtask

  // Cut a configuration transfer by a long fabric reset, and check that the core keeps the old word during it
  task automatic cut_configuration(input int trial);
    logic [31:0] old_control;
    logic [31:0] trained_before;
    logic [31:0] dropped_before;
    logic [31:0] trained;
    logic [31:0] dropped;
    int expected;

    // Set the inverse of the reset word, with training on in even trials so that the threshold can be seen
    old_control = (trial % 2 == 0) ? 32'h2 : 32'h0;
    configure(CONTROL, old_control);
    configure(THRESHOLD, 32'hD9);
    read_counts(trained_before, dropped_before);

    // Assert hresetn two hclk cycles later in each trial, to meet the transfer at another point
    repeat (2 * trial) @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b0;

    // Offer lookups and branches while the fabric is in reset
    for (int i = 0; i < 8; i++) begin
      push_lookup(16'h5160 + 16'(i), random_pc(), random_wide());
    end
    probe_threshold();
    wait_cycles(CUT_RESET_CYCLES);

    // Release and wait for the reset word to reach the core
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(COPY_WAIT);
    core_lookup_enable = 1'b1;
    core_train_enable = 1'b1;
    read_counts(trained, dropped);
    expected = (trial % 2 == 0) ? 3 : 0;
    $display("  trial %0d: CONTROL %h and THRESHOLD D9 before the reset, %0d of 4 branches trained during it",
             trial, old_control[1:0], trained - trained_before);
    if (trained - trained_before != 32'(expected) || dropped != dropped_before) begin
      fail($sformatf("trial %0d: %0d trained and %0d dropped during the fabric reset, expected %0d and 0", trial,
                     trained - trained_before, dropped - dropped_before, expected));
    end

    // The reset threshold trains only the branch at 38
    probe_threshold();
    check_counts(longint'(trained) + 1, longint'(dropped), "reset word in use after the release");
  endtask

  // Test: ahb
  task automatic test_ahb();
    longint expected_trained;
    retire_item_t item;
    $display("ahb: reset values");
    ahb_push(1'b0, CONTROL, CONTROL_RESET);
    ahb_push(1'b0, THRESHOLD, THRESHOLD_RESET);
    ahb_push(1'b0, TRAINED, 32'h0);
    ahb_push(1'b0, DROPPED, 32'h0);
    ahb_execute();
    wait_cycles(COPY_WAIT);
    ahb_expect(STATUS, 32'h1);

    $display("ahb: writes keep only the defined bits");
    ahb_write(THRESHOLD, 32'hFFFF_FF5A);
    ahb_expect(THRESHOLD, 32'h5A);
    ahb_write(CONTROL, 32'hFFFF_FFFC);
    ahb_expect(CONTROL, 32'h0);
    ahb_write(CONTROL, 32'h2);
    ahb_expect(CONTROL, 32'h2);
    ahb_write(CONTROL, 32'hFFFF_FFFF);
    ahb_expect(CONTROL, 32'h3);

    $display("ahb: back-to-back transfers");
    ahb_push(1'b1, THRESHOLD, 32'h11);
    ahb_push(1'b0, THRESHOLD, 32'h11);
    ahb_push(1'b1, THRESHOLD, 32'h22);
    ahb_push(1'b1, CONTROL, 32'h1);
    ahb_push(1'b0, THRESHOLD, 32'h22);
    ahb_push(1'b0, CONTROL, 32'h1);
    ahb_push(1'b1, CONTROL, 32'h3, 1'b1, 2'b11);
    ahb_push(1'b0, CONTROL, 32'h3, 1'b1, 2'b11);
    ahb_push(1'b1, THRESHOLD, 32'h26, 1'b1, 2'b10, 1'b1, 1'b1, 3'b000);
    ahb_push(1'b0, THRESHOLD, 32'h26, 1'b1, 2'b10, 1'b1, 1'b1, 3'b001);
    ahb_execute();

    $display("ahb: unused and read-only addresses");
    ahb_push(1'b1, 8'h14, 32'hFFFF_FFFF);
    ahb_push(1'b0, 8'h14, 32'h0);
    ahb_push(1'b1, STATUS, 32'hFFFF_FFFE);
    ahb_push(1'b1, TRAINED, 32'h1234_5678);
    ahb_push(1'b1, DROPPED, 32'h8765_4321);
    ahb_push(1'b0, 8'h18, 32'h0);
    ahb_push(1'b0, 8'h40, 32'h0);
    ahb_push(1'b0, 8'hFC, 32'h0);
    ahb_push(1'b0, STATUS, 32'h1);
    ahb_push(1'b0, TRAINED, 32'h0);
    ahb_push(1'b0, DROPPED, 32'h0);
    ahb_execute();

    $display("ahb: transfers that are not taken");
    ahb_push(1'b1, THRESHOLD, 32'h77, 1'b0, 2'b00);
    ahb_push(1'b1, THRESHOLD, 32'h78, 1'b0, 2'b01);
    ahb_push(1'b1, THRESHOLD, 32'h79, 1'b0, 2'b10, 1'b0);
    ahb_push(1'b1, THRESHOLD, 32'h7A, 1'b0, 2'b10, 1'b1, 1'b0);
    ahb_push(1'b0, THRESHOLD, 32'h26);
    ahb_execute();
    wait_cycles(COPY_WAIT);

    $display("ahb: lookup enable 0 ignores records and keeps the snapshot");
    push_record(16'h6010, random_wide());
    wait_queues();
    configure(CONTROL, 32'h2);
    push_lookup(16'h6090, random_pc(), random_wide());
    for (int i = 0; i < 20; i++) begin
      push_lookup(16'($urandom), random_pc(), random_wide());
    end
    wait_queues();
    wait_cycles(10);
    configure(CONTROL, 32'h3);
    retire_one(16'h6010, 3'd6, 1'b0, 12'h020);
    drain();
    expected_trained = 1;
    check_counts(expected_trained, 0, "record kept while lookups were disabled");

    $display("ahb: training enable 0 ignores retires");
    configure(CONTROL, 32'h1);
    for (int i = 0; i < 50; i++) begin
      item = empty_retire();
      for (int lane = 0; lane < 4; lane++) begin
        push_retire_lane(item, lane, 16'h6010, 3'(lane), 1'b0, 12'h020);
      end
      retire_queue.push_back(item);
    end
    for (int i = 0; i < 20; i++) begin
      push_lookup(16'h6120 + 16'(i), random_pc(), random_wide());
    end
    wait_queues();
    wait_cycles(10);
    configure(CONTROL, 32'h3);
    drain();
    check_counts(expected_trained, 0, "nothing counted while training was disabled");

    $display("ahb: a threshold change takes effect");
    configure(THRESHOLD, 32'd100);
    retire_one(16'h6010, 3'd1, 1'b1, 12'd90);
    retire_queue.push_back(empty_retire());
    retire_one(16'h6010, 3'd2, 1'b0, -12'sd101);
    drain();
    expected_trained++;
    check_counts(expected_trained, 0, "threshold 100");
    configure(THRESHOLD, 32'd38);
    retire_one(16'h6010, 3'd1, 1'b1, 12'd90);
    retire_queue.push_back(empty_retire());
    retire_one(16'h6010, 3'd2, 1'b0, -12'sd38);
    drain();
    expected_trained++;
    check_counts(expected_trained, 0, "threshold 38");
  endtask

  // Test: loops
  task automatic run_loop(input int blocks, input real floor);
    real rate;
    logic [31:0] trained;
    logic [31:0] dropped;
    longint start_offered;
    logic [31:0] start_trained;
    logic [31:0] start_dropped;
    read_counts(start_trained, start_dropped);
    start_offered = offered;
    for (int b = 0; b < blocks; b++) begin
      loop_pc[b] = random_pc();
      loop_history[b] = random_wide();
    end
    loop_blocks = blocks;
    loop_index = 0;
    lookup_check_mode = CHECK_TAG;
    restart_recent();
    lookup_mode = LOOKUP_LOOP;
    retire_mode = RETIRE_RECENT;
    retire_percent = 100;
    wait_cycles(300);
    measure_rate(1500, rate);
    $display("loops: %0d fetch blocks, %0.0f trained per 1,000 cycles (floor %0.0f)", blocks, rate, floor);
    if (rate < floor) begin
      fail($sformatf("loop of %0d fetch blocks trains %0.0f per 1,000 cycles, below %0.0f", blocks, rate, floor));
    end
    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    if (longint'(trained - start_trained) + longint'(dropped - start_dropped) != offered - start_offered) begin
      fail($sformatf("loop of %0d: %0d trained and %0d dropped of %0d offered", blocks,
                     trained - start_trained, dropped - start_dropped, offered - start_offered));
    end
  endtask

  // Updates served from the lookup's read data give the same weights
  task automatic tracked_loop(input int blocks);
    logic [31:0] trained;
    logic [31:0] dropped;
    logic [31:0] start_trained;
    logic [31:0] start_dropped;
    longint start_offered;
    read_counts(start_trained, start_dropped);
    start_offered = offered;
    for (int b = 0; b < blocks; b++) begin
      loop_pc[b] = random_pc();
      loop_history[b] = random_wide();
    end
    loop_blocks = blocks;
    loop_index = 0;
    lookup_check_mode = CHECK_TAG;
    restart_recent();
    image_tracking = 1'b1;
    lookup_mode = LOOKUP_LOOP;
    retire_mode = RETIRE_RECENT;
    retire_percent = 15;
    wait_cycles(600);
    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    image_tracking = 1'b0;
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    $display("loops: %0d fetch blocks at a lower rate, %0d trained, %0d dropped", blocks,
             trained - start_trained, dropped - start_dropped);
    if (dropped != start_dropped || longint'(trained - start_trained) != offered - start_offered) begin
      fail($sformatf("loop of %0d: %0d trained and %0d dropped of %0d offered, expected all trained", blocks,
                     trained - start_trained, dropped - start_dropped, offered - start_offered));
    end
    for (int b = 0; b < blocks; b++) begin
      check_image_rows(row_hash(loop_pc[b], loop_history[b]), {9'h0B0 + 9'(b), 7'h7F});
    end
    wait_queues();
    wait_cycles(10);
  endtask

  task automatic test_loops();
    tag_slot_low = 0;
    tag_slot_high = 127;
    tracked_loop(1);
    tracked_loop(2);
    run_loop(1, 900.0);
    run_loop(2, 800.0);
    run_loop(8, 800.0);
    loop_entry();
  endtask

  // Test: queues
  task automatic queues_phase(input int phase);
    logic [7:0] deep_rows [TABLES][4];
    logic [7:0] other_rows [TABLES];
    logic [127:0] rows;
    logic [31:0] trained;
    logic [31:0] dropped;
    int deep_half;

    // Draw four rows in one half and one in the other, per table
    for (int t = 0; t < TABLES; t++) begin
      deep_half = (t + phase) % 2;
      for (int k = 0; k < 4; k++) begin
        deep_rows[t][k] = {7'(8 * k + int'($urandom_range(7, 0))), 1'(deep_half)};
      end
      other_rows[t] = {7'($urandom), 1'(1 - deep_half)};
    end

    // Retire five records, and look up three more that hold the deep halves' read ports
    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < TABLES; t++) begin
        if (b >= 5) begin
          rows[8*t +: 8] = deep_rows[t][3];
        end else if (b == t % 5) begin
          rows[8*t +: 8] = other_rows[t];
        end else begin
          rows[8*t +: 8] = deep_rows[t][(b + t) % 3];
        end
      end
      loop_pc[b] = random_pc();
      loop_history[b] = history_for_rows(rows, loop_pc[b]);
    end
    loop_blocks = 8;
    pool_live = 5;
    $display("queues: phase %0d, table t mostly in half (t + %0d) mod 2, eight records looked up at random",
             phase, phase);

    // Offer bursts that the retire buffer can hold
    lookup_check_mode = CHECK_TAG;
    restart_recent();
    image_tracking = 1'b1;
    lookup_mode = LOOKUP_POOL;
    wait_cycles(60);
    for (int burst = 0; burst < 24; burst++) begin
      retire_mode = RETIRE_RECENT;
      wait_cycles(7);
      retire_mode = RETIRE_QUEUE;
      wait_cycles(40);
    end
    finish_queue_phase(phase);

    // Read every row that the records touch
    for (int b = 0; b < 8; b++) begin
      check_image_rows(row_hash(loop_pc[b], loop_history[b]), {9'h0C0 + 9'(phase), 7'h70 + 7'(b)});
    end
    wait_queues();
    wait_cycles(10);
  endtask

  // Read the update queue depth that the correction cases were written for
  task automatic read_case_depth(output int depth);
    logic [383:0] word;
    foreach (script[i]) begin
      script[i] = '0;
    end
    $readmemh("tests/cases/correction.hex", script);
    depth = 0;
    for (int i = 0; i < SCRIPT_WORDS && depth == 0; i++) begin
      word = script[i];
      if (int'(word[383:376]) == OP_DEPTH) begin
        depth = int'(word[31:0]);
      end
    end
    if (depth < 8) begin
      fail($sformatf("no usable queue depth in tests/cases/correction.hex (%0d)", depth));
    end
  endtask

  // Hold the read port of every table's queued half with lookups every cycle
  task automatic hold_read_ports(input logic [127:0] rows);
    loop_pc[0] = 48'h0;
    loop_history[0] = history_for_rows(rows, 48'h0);
    loop_blocks = 1;
    loop_index = 0;
    tag_slot_low = 127;
    tag_slot_high = 127;
    generated_slot = 127;
    lookup_check_mode = CHECK_TAG;
    lookup_mode = LOOKUP_LOOP;
  endtask

  task automatic retire_record(input logic [8:0] epoch, input int record);
    logic taken;
    taken = 1'($urandom);
    retire_one({epoch, 7'(record)}, 3'($urandom), taken, wrong_sum(taken));
  endtask

  task automatic lookup_rows(input logic [127:0] rows, input int serial);
    push_lookup({9'h0E0 + 9'(serial / 27), 7'(100 + serial % 27)}, 48'h0, history_for_rows(rows, 48'h0));
  endtask

  // Shuffle each table's words 1 to 127, keeping word 0 for the port-holding lookups
  task automatic shuffle_words(output logic [6:0] words [TABLES][128]);
    logic [6:0] swap;
    int other;
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 128; w++) begin
        words[t][w] = 7'(w);
      end
      for (int w = 127; w > 1; w--) begin
        other = int'($urandom_range(w, 1));
        swap = words[t][w];
        words[t][w] = words[t][other];
        words[t][other] = swap;
      end
    end
  endtask

  // Fill the queues of one half per table, then free entries by lookups of queued rows
  task automatic full_queue_phase(input int phase, input int depth, input int fill);
    localparam int TRIAL_RECORDS = 12;
    localparam int TRIALS = 40;
    logic [8:0]   epoch;
    logic [6:0]   words [TABLES][128];
    logic [127:0] record_rows [124];
    int pair_shift;
    logic [127:0] stall_rows;
    logic [31:0]  trained;
    logic [31:0]  dropped;
    int order [$];
    int queued [$];
    int records;
    int half;
    int serial;
    int target;
    int middle;
    int next;
    int offset;

    // Draw distinct words per table, word 0 for the port-holding lookups
    epoch = 9'h0D0 + 9'(phase);
    pair_shift = fill % 2;
    records = fill + TRIAL_RECORDS;
    shuffle_words(words);
    for (int t = 0; t < TABLES; t++) begin
      half = (t + phase) % 2;
      stall_rows[8*t +: 8] = {7'd0, 1'(half)};
      for (int r = 0; r < records; r++) begin
        if (r < fill) begin
          record_rows[r][8*t +: 8] = {words[t][1 + (r + pair_shift) / 2], 1'(half)};
        end else begin
          record_rows[r][8*t +: 8] = {words[t][1 + r], 1'(half)};
        end
      end
    end
    $display("queues: phase %0d, %0d of %0d entries queued in half (t + %0d) mod 2 of table t", phase, fill,
             depth, phase % 2);
    for (int r = 0; r < records; r++) begin
      push_record({epoch, 7'(r)}, record_rows[r]);
    end
    wait_queues();

    // Fill the queues in issue order while lookups hold the read ports
    image_tracking = 1'b1;
    hold_read_ports(stall_rows);
    wait_cycles(10);
    for (int r = 0; r < fill; r++) begin
      retire_record(epoch, r);
      retire_queue.push_back(empty_retire());
    end
    wait_queues();
    wait_cycles(30);

    // Look up each pair of entries that share a row, newest pair first, so that the older of the pair matches
    $display("  lookups of the rows shared by entries %0d and %0d down to entries %0d and %0d", fill - 2, fill - 1,
             pair_shift, pair_shift + 1);
    serial = 0;
    for (int r = fill - 2; r >= pair_shift; r -= 2) begin
      lookup_rows(record_rows[r], serial++);
      wait_queues();
      wait_cycles(int'($urandom_range(4, 1)));
    end

    // Look up the remaining entries in random order
    $display("  lookups of the remaining entries in random order");
    for (int r = fill - 1; r >= 0; r -= 2) begin
      order.push_back(r);
    end
    order.shuffle();
    foreach (order[k]) begin
      lookup_rows(record_rows[order[k]], serial++);
      wait_queues();
      wait_cycles(int'($urandom_range(4, 1)));
    end
    wait_cycles(20);

    // Remove a middle entry of a short queue around the cycle that a new update enters
    $display("  %0d removals from queues of 2 to 5 entries, each near a new update", TRIALS);
    for (int trial = 0; trial < TRIALS; trial++) begin

      // Empty the queues every third trial, so that no update waits the 256 blocked cycles of a discard
      if (trial % 3 == 2) begin
        foreach (queued[k]) begin
          lookup_rows(record_rows[queued[k]], serial++);
        end
        queued.delete();
        wait_queues();
        wait_cycles(10);
      end
      target = int'($urandom_range(5, 2));
      while (queued.size() < target) begin
        next = fill + int'($urandom_range(TRIAL_RECORDS - 1, 0));
        if (!(next inside {queued})) begin
          retire_record(epoch, next);
          retire_queue.push_back(empty_retire());
          queued.push_back(next);
        end
      end
      wait_queues();
      wait_cycles(20);
      middle = (queued.size() > 2) ? int'($urandom_range(queued.size() - 2, 1)) : int'($urandom_range(1, 0));
      next = queued[middle];
      while (next inside {queued}) begin
        next = fill + int'($urandom_range(TRIAL_RECORDS - 1, 0));
      end
      offset = int'($urandom_range(14, 0)) - 2;
      for (int k = 0; k < offset; k++) begin
        push_lookup({epoch, 7'd127}, 48'h0, loop_history[0]);
      end
      for (int k = 0; k < -offset; k++) begin
        retire_queue.push_back(empty_retire());
      end
      lookup_rows(record_rows[queued[middle]], serial++);
      retire_record(epoch, next);
      queued.delete(middle);
      queued.push_back(next);
      wait_queues();
      wait_cycles(int'($urandom_range(6, 1)));
    end

    // Drain and read every touched row
    finish_queue_phase(phase);
    for (int r = 0; r < records; r++) begin
      check_image_rows(record_rows[r], {9'h0F0 + 9'(phase), 7'(100 + r % 27)});
    end
    wait_queues();
    wait_cycles(10);
  endtask

  // Fill the queues of one half per table with updates to distinct rows, then look up one queued row at a time
  task automatic distinct_queue_phase(input int phase, input int depth);
    logic [8:0]   epoch;
    logic [6:0]   words [TABLES][128];
    logic [127:0] record_rows [128];
    logic [127:0] stall_rows;
    int queued [$];
    int serial;
    int half;
    int position;

    // Draw distinct words per table, word 0 for the port-holding lookups
    epoch = 9'h0D4 + 9'(phase);
    shuffle_words(words);
    for (int t = 0; t < TABLES; t++) begin
      half = (t + phase) % 2;
      stall_rows[8*t +: 8] = {7'd0, 1'(half)};
      for (int r = 0; r < depth; r++) begin
        record_rows[r][8*t +: 8] = {words[t][1 + r], 1'(half)};
      end
    end
    $display("queues: phase %0d, %0d updates to distinct rows queued in half (t + %0d) mod 2 of table t", phase,
             depth, phase % 2);
    for (int r = 0; r < depth; r++) begin
      push_record({epoch, 7'(r)}, record_rows[r]);
    end
    wait_queues();
    image_tracking = 1'b1;
    hold_read_ports(stall_rows);
    serial = 0;

    // Take each position as the only match, first with no entry above it, then with one
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < depth; r++) begin
        retire_record(epoch, r);
        retire_queue.push_back(empty_retire());
        queued.push_back(r);
      end
      wait_queues();
      wait_cycles(20);
      if (round == 0) begin
        $display("  lookups of the newest entry, from position %0d down to 0", depth - 1);
      end else begin
        $display("  lookups of the entry below the newest, from position %0d down to 0", depth - 2);
      end
      while (queued.size() > 0) begin
        position = (round == 0 || queued.size() == 1) ? queued.size() - 1 : queued.size() - 2;
        lookup_rows(record_rows[queued[position]], serial++);
        queued.delete(position);
        wait_queues();
        wait_cycles(int'($urandom_range(2, 1)));
      end
      wait_cycles(10);
    end

    // Drain and read every touched row
    finish_queue_phase(phase);
    for (int r = 0; r < depth; r++) begin
      check_image_rows(record_rows[r], {9'h0F4 + 9'(phase), 7'(100 + r % 27)});
    end
    wait_queues();
    wait_cycles(10);
  endtask

  task automatic test_queues();
    int depth;
    read_case_depth(depth);
    tag_slot_low = 0;
    tag_slot_high = 111;
    retire_percent = 100;
    queues_phase(0);
    queues_phase(1);
    for (int phase = 0; phase < 4; phase++) begin
      full_queue_phase(phase, depth, depth - phase / 2);
    end
    distinct_queue_phase(0, depth);
    distinct_queue_phase(1, depth);
  endtask

  // Loops: a loop that starts behind queued updates to other rows
  task automatic loop_entry();
    real rate;
    logic [31:0] start_trained;
    logic [31:0] start_dropped;
    logic [31:0] trained;
    logic [31:0] dropped;
    longint start_offered;
    longint unapplied;
    read_counts(start_trained, start_dropped);
    start_offered = offered;

    $display("loops: a lookup every cycle at changing rows, four retires a cycle");
    tag_slot_low = 0;
    tag_slot_high = 127;
    lookup_check_mode = CHECK_TAG;
    restart_recent();
    lookup_mode = LOOKUP_RANDOM;
    retire_mode = RETIRE_RECENT;
    retire_percent = 100;
    wait_cycles(200);

    // Updates of the changing rows are still queued when the loop starts, and only discards free them
    $display("loops: the history settles into a loop of one fetch block, queues not drained");
    loop_pc[0] = random_pc();
    loop_history[0] = random_wide();
    loop_blocks = 1;
    loop_index = 0;
    lookup_mode = LOOKUP_LOOP;
    wait_cycles(BLOCKED_LIMIT + 350);
    measure_rate(1500, rate);
    $display("FIGURE trained_per_kcycle_loop_entry %0.1f", rate);
    if (rate < 900.0) begin
      fail($sformatf("loop entered behind queued updates trains %0.1f per 1,000 cycles, goal 900", rate));
    end

    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    unapplied = longint'(dropped - start_dropped) - (offered - start_offered - longint'(trained - start_trained));
    $display("loops: offered %0d, TRAINED %0d, DROPPED %0d, so %0d updates discarded", offered - start_offered,
             trained - start_trained, dropped - start_dropped, unapplied);
    if (unapplied <= 0) begin
      fail("DROPPED counts no discarded update, or misses branches that did not train");
    end
  endtask

  // Train: opposite updates of one weight at +127 and -128
  task automatic retire_weight(input logic [15:0] tag, input logic [2:0] slot, input string outcomes);
    retire_item_t item;
    logic taken;
    item = empty_retire();
    for (int lane = 0; lane < outcomes.len(); lane++) begin
      taken = (outcomes[lane] == "T");
      push_retire_lane(item, lane, tag, slot, taken, taken ? 12'hFFF : 12'h100);
    end
    retire_queue.push_back(item);
    retire_queue.push_back(empty_retire());
  endtask

  // Issue single and paired updates of both directions on one weight, as written from +127 (T taken, N not)
  task automatic opposite_sequence(input logic [15:0] tag, input logic [2:0] slot, input bit from_top);
    string steps [12] = '{"TN", "T", "N", "T", "TT", "N", "N", "T", "T", "NT", "T", "N"};
    string outcomes;
    for (int k = 0; k < 12; k++) begin
      outcomes = steps[k];
      if (!from_top) begin
        foreach (outcomes[i]) begin
          outcomes[i] = (outcomes[i] == "T") ? "N" : "T";
        end
      end
      retire_weight(tag, slot, outcomes);
    end
  endtask

  // Applied in order with saturation after each step, the sequence ends one step inside each limit
  task automatic check_opposite(input logic [127:0] rows, input string what);
    $display("  %s: table 0 slot 2 at %0d, slot 5 at %0d in the weight image", what, image[0][rows[7:0]][2],
             image[0][rows[7:0]][5]);
    for (int t = 0; t < TABLES; t++) begin
      if (image[t][rows[8*t +: 8]][2] != 8'sd126 || image[t][rows[8*t +: 8]][5] != -8'sd127) begin
        fail($sformatf("%s: the weight image of table %0d is not at +126 and -127", what, t));
      end
    end
  endtask

  task automatic opposite_updates();
    logic [127:0] rows;
    logic [127:0] hold_rows;
    logic [15:0] tag;
    retire_item_t item;
    rows = random_wide();
    for (int t = 0; t < TABLES; t++) begin
      rows[8*t] = 1'b0;
    end
    hold_rows = rows ^ {TABLES{8'h02}};
    tag = {9'h0A0, 7'd20};
    image_tracking = 1'b1;
    push_record(tag, rows);
    wait_queues();

    // Two steps a record in each direction, and 128 records, since the random training before leaves each weight
    // anywhere from -128 to +127 and the far limit is 255 steps away
    $display("train: saturate slot 2 at +127 and slot 5 at -128 in half 0 of every table");
    for (int i = 0; i < 128; i++) begin
      item = empty_retire();
      push_retire_lane(item, 0, tag, 3'd2, 1'b1, 12'hFFF);
      push_retire_lane(item, 1, tag, 3'd2, 1'b1, 12'hFFF);
      push_retire_lane(item, 2, tag, 3'd5, 1'b0, 12'h100);
      push_retire_lane(item, 3, tag, 3'd5, 1'b0, 12'h100);
      retire_queue.push_back(item);

      // Leave the half, which applies one update a cycle, time to keep up
      for (int k = 0; k < 4; k++) begin
        retire_queue.push_back(empty_retire());
      end
    end
    wait_queues();
    for (int t = 0; t < TABLES; t++) begin
      if (image[t][rows[8*t +: 8]][2] != 8'sd127 || image[t][rows[8*t +: 8]][5] != -8'sd128) begin
        fail($sformatf("the weight image of table %0d is not at +127 and -128", t));
      end
    end

    // Lookups of another row of the same half keep the updates queued together, so that they can merge
    $display("train: opposite updates queued together at +127 and -128");
    hold_read_ports(hold_rows);
    wait_cycles(10);
    opposite_sequence(tag, 3'd2, 1'b1);
    opposite_sequence(tag, 3'd5, 1'b0);
    wait_queues();
    wait_cycles(20);
    lookup_mode = LOOKUP_QUEUE;
    drain();
    check_opposite(rows, "after the queued sequence");
    check_image_rows(rows, {9'h0A1, 7'd21});
    wait_queues();
    wait_cycles(10);

    $display("train: the same updates with lookups idle, through the forwarding path");
    opposite_sequence(tag, 3'd2, 1'b1);
    opposite_sequence(tag, 3'd5, 1'b0);
    drain();
    image_tracking = 1'b0;
    check_opposite(rows, "after the forwarded sequence");
    check_image_rows(rows, {9'h0A1, 7'd22});
    wait_queues();
    wait_cycles(10);
    check_counts(offered, 0, "every offered branch trained");
  endtask

  // Test: merge
  localparam logic [8:0] MERGE_EPOCH = 9'h150;
  localparam int STALL_ROW = 1;
  localparam int PLUS_ROW = 17;
  localparam int MINUS_ROW = 19;
  localparam int JOIN_ROW = 21;
  localparam int LANES_ROW = 23;
  localparam int HEAD_ROW = 25;
  localparam int FOLD_ROW = 27;
  localparam int SEEN_ROW = 29;
  localparam int BLOCKER_ROW = 33;
  localparam int PROBE_ROW = 41;
  localparam int SEEN_LOOKUPS = 6;

  // Every table reads the same row, which lies in half 1, and the record's slot is that row
  function automatic logic [127:0] merge_rows(input int row);
    return {TABLES{8'(row)}};
  endfunction

  function automatic logic [15:0] merge_tag(input int row);
    return {MERGE_EPOCH, 7'(row)};
  endfunction

  // Step one weight of a row image, saturating
  function automatic logic [63:0] step_row(input logic [63:0] row, input int slot, input logic taken);
    int weight;
    weight = int'($signed(row[8*slot +: 8])) + (taken ? 1 : -1);
    weight = (weight > 127) ? 127 : ((weight < -128) ? -128 : weight);
    row[8*slot +: 8] = 8'(weight);
    return row;
  endfunction

  // Swap the directions of a plan
  function automatic string mirror(input string plan);
    string flipped;
    flipped = plan;
    foreach (plan[i]) begin
      if (plan[i] == "+") begin
        flipped[i] = "-";
      end else if (plan[i] == "-") begin
        flipped[i] = "+";
      end
    end
    return flipped;
  endfunction

  function automatic string repeat_plan(input string part, input int count);
    string plan;
    plan = "";
    for (int k = 0; k < count; k++) begin
      plan = {plan, part};
    end
    return plan;
  endfunction

  // Trials, run in order by merge_trials
  int    trial_row[$];
  string trial_plan[$];
  int    trial_stall[$];
  int    trial_aim[$];
  int    trial_slot[$];
  int    trial_value[$];
  string trial_name[$];

  function automatic void add_trial(input int row, input string plan, input int stall = 0, input int aim = -1,
                                    input int slot = -1, input int value = 0, input string name = "");
    trial_row.push_back(row);
    trial_plan.push_back(plan);
    trial_stall.push_back(stall);
    trial_aim.push_back(aim);
    trial_slot.push_back(slot);
    trial_value.push_back(value);
    trial_name.push_back(name);
  endfunction

  // Lookups of one row, or of word 0 of half 1 in every table to hold its read port, in slots that no record uses
  task automatic merge_lookup(input int row, input int check);
    merge_serial++;
    push_lookup({9'h160 + 9'(merge_serial / 27), 7'(100 + merge_serial % 27)}, 48'h0,
                history_for_rows(merge_rows(row), 48'h0), check);
  endtask

  // Retire mispredicted branches of one record from a plan of retire cycles, each "." (idle), one request such as
  // "5+" (slot 5 up) for a branch alone, or two such as "5-5+" for a pair
  task automatic retire_plan(input int row, input string plan);
    retire_item_t item;
    int lane;
    int slot;
    bit have;
    logic taken;
    item = empty_retire();
    lane = 0;
    slot = 0;
    have = 1'b0;
    for (int i = 0; i <= plan.len(); i++) begin
      if (i == plan.len() || plan[i] == " ") begin
        if (have) begin
          retire_queue.push_back(item);
        end
        item = empty_retire();
        lane = 0;
        have = 1'b0;
      end else if (plan[i] == ".") begin
        have = 1'b1;
      end else if (plan[i] == "+" || plan[i] == "-") begin
        taken = (plan[i] == "+");
        push_retire_lane(item, lane, merge_tag(row), 3'(slot), taken, wrong_sum(taken));
        lane++;
        have = 1'b1;
      end else begin
        slot = int'(plan[i]) - int'("0");
      end
    end
  endtask

  // Run every trial: retire its plan, with lookups holding the half for its stall, one of them at position aim
  // reading the trial's row; then read the row back, checking first one weight of the weight image against the
  // value that the specification gives
  task automatic merge_trials();
    int stall;
    int row;
    while (trial_row.size() > 0) begin
      row = trial_row.pop_front();
      stall = trial_stall.pop_front();
      for (int k = 0; k < stall; k++) begin
        merge_lookup((k == trial_aim[0]) ? row : STALL_ROW, CHECK_TAG);
      end
      retire_plan(row, trial_plan.pop_front());
      void'(trial_aim.pop_front());
      wait_queues();
      wait_cycles(merge_latency + 16);
      if (trial_name[0] != "") begin
        $display("  %s", trial_name[0]);
      end
      for (int t = 0; t < TABLES && trial_slot[0] >= 0; t++) begin
        if (int'(image[t][row][trial_slot[0]]) != trial_value[0]) begin
          fail($sformatf("%s: weight image of table %0d row %0d slot %0d at %0d, not %0d", trial_name[0], t, row,
                         trial_slot[0], image[t][row][trial_slot[0]], trial_value[0]));
          break;
        end
      end
      void'(trial_name.pop_front());
      void'(trial_slot.pop_front());
      void'(trial_value.pop_front());
      merge_lookup(row, CHECK_IMAGE);
      wait_queues();
      wait_cycles(LOOKUP_LATENCY + 1);
    end
  endtask

  // Find the cycle in which an update reaches its half: from then on lookups of its row every cycle show it
  task automatic merge_calibrate(input int lookups);
    localparam int RETIRE_AT = 2;
    logic [7:0] old_weight;
    int first;
    old_weight = image[0][PLUS_ROW][0];
    recorded_rows.delete();
    for (int k = 0; k < lookups; k++) begin
      merge_lookup(PLUS_ROW, CHECK_RECORD);
    end
    retire_plan(PLUS_ROW, ". . 0+");
    wait_queues();
    wait_cycles(LOOKUP_LATENCY + 1);
    first = -1;
    foreach (recorded_rows[k]) begin
      if (first < 0 && recorded_rows[k][7:0] !== old_weight) begin
        first = k;
      end
    end
    merge_latency = first - RETIRE_AT;
    $display("merge: an update retired in cycle n reaches its half in cycle n + %0d", merge_latency);
    if (recorded_rows.size() != lookups || first < 0 || merge_latency < 3) begin
      fail($sformatf("merge: %0d of %0d lookups returned, the update seen from lookup %0d", recorded_rows.size(),
                     lookups, first));
      merge_latency = 3;
    end
  endtask

  // Queue the trials of the worked sequences on the weight of slot 5 in one row, sign 1 for the row that goes to
  // +126 and -1 for its mirror at -127
  function automatic void worked_trials(input int row, input int sign);
    string plans [$] = '{"5+ 5-5+", "5+ . 5-5+", "5+ . 5-5+", "5+ . . 5-5+", "5+ . . 5-5+", "5+ . . 5-5+"};
    string names [$] = '{"the pair as A leaves", "the pair in A's write cycle", "the pair while A waits",
                         "the pair as a lookup takes A, a cycle early", "the pair as a lookup takes A",
                         "the pair as a lookup takes A, a cycle late"};
    string limit_plans [$] = '{"5+ . 5-", "5+5-", "5+5-", "5+5+", "5+5+"};
    string limit_names [$] = '{"U while Q waits", "Q and U as a pair", "Q and U as a queued pair", "as a pair",
                               "as a queued pair"};
    string name;
    int start;
    int stall;
    int aim;
    int limit;
    start = (sign > 0) ? 126 : -127;
    limit = (sign > 0) ? 127 : -128;

    // DR-21: A, then the pair X0 (against A) and X1 (with A); the aimed lookup reads in the pair's arrival cycle
    foreach (plans[variant]) begin
      stall = (variant == 2) ? merge_latency + 8 : 0;
      aim = -1;
      if (variant >= 3) begin
        aim = merge_latency + variant - 4;
        stall = aim + 7;
      end
      add_trial(row, (sign > 0) ? plans[variant] : mirror(plans[variant]), stall, aim, 5, start + sign,
                $sformatf("DR-21 at %0d, %s: %0d expected", start, names[variant], start + sign));
      add_trial(row, (sign > 0) ? "5-" : "5+");
    end

    // DR-20: Q at the limit and U against it, then two requests of one direction from one step inside it
    add_trial(row, (sign > 0) ? "5+" : "5-");
    foreach (limit_plans[variant]) begin
      stall = (variant == 0 || variant == 2 || variant == 4) ? merge_latency + 8 : 0;
      if (variant < 3) begin
        name = $sformatf("DR-20 at %0d, %s: %0d expected", limit, limit_names[variant], start);
      end else begin
        name = $sformatf("two steps of one direction at %0d, %s: %0d expected", start, limit_names[variant], limit);
      end
      add_trial(row, (sign > 0) ? limit_plans[variant] : mirror(limit_plans[variant]), stall, -1, 5,
                (variant < 3) ? start : limit, name);

      // Return to the limit after the first two, and one step inside it after the fourth
      if (variant < 2) begin
        add_trial(row, (sign > 0) ? "5+" : "5-");
      end else if (variant == 3) begin
        add_trial(row, (sign > 0) ? "5-" : "5+");
      end
    end

    // A full entry at the limit, one step back, and a request on another lane that folds with the step back
    add_trial(row, (sign > 0) ? "5+5+ . 5- . 3+" : "5-5- . 5+ . 3-", merge_latency + 14, -1, 5, start,
              $sformatf("a full entry at %0d, then a step back: %0d expected", limit, start));
  endfunction

  // Queue the trials of folds on other lanes: into the read-modify-write, and into queued entries
  function automatic void fold_trials();
    string plans [$] = '{"3+ 4+", "3+ 4+6-", "3+ . . 4-", "3+ . . 4-", "3+ . . 4-"};
    string names [$] = '{"the second request as the first leaves", "a pair as the first request leaves",
                         "the second request as a lookup takes the first, a cycle early",
                         "the second request as a lookup takes the first",
                         "the second request as a lookup takes the first, a cycle late"};
    int aim;
    foreach (plans[variant]) begin
      aim = (variant >= 2) ? merge_latency + variant - 3 : -1;
      add_trial(JOIN_ROW, plans[variant], (aim >= 0) ? aim + 7 : 0, aim, -1, 0,
                $sformatf("fold into the read-modify-write, %s", names[variant]));
    end
    add_trial(LANES_ROW, "0+ . 7- . 2+2+ . 2- . 5+", merge_latency + 16, -1, -1, 0,
              "two lanes of one row in one entry, a full entry, then a request against it");
  endfunction

  // Hold half 1 of every table, queue blockers and, with seen set, three requests of one row that lookups in
  // consecutive cycles take, then offer branches until the credits run out. The blockers stay queued, so a credit
  // returned twice shows as one more branch issued, and a credit lost as one fewer.
  task automatic probe_credits(input int depth, input bit seen, input longint dropped_total);
    logic [63:0] states [4];
    int position [TABLES];
    int found;
    int k;
    int t;
    int blockers;
    int seen_at;
    int probe_at;
    int probes;
    int stall;
    longint start;
    string plan;
    string shown;

    blockers = seen ? 4 : 0;
    seen_at = seen ? merge_latency + 12 : -1;
    probe_at = seen ? seen_at + SEEN_LOOKUPS + 4 : 0;
    probes = depth - blockers + 2;
    stall = probe_at + 2 * probes + merge_latency + 100;
    if (stall + 3 - merge_latency >= BLOCKED_LIMIT - 8) begin
      fail($sformatf("merge: a stall of %0d cycles would reach the discard limit", stall));
    end
    start = offered;

    // Every table holds the same row, since each record reads one row in all of them
    states[0] = image_row(0, SEEN_ROW);
    states[1] = step_row(states[0], 1, 1'b1);
    states[2] = step_row(states[1], 6, 1'b0);
    states[3] = step_row(states[2], 1, 1'b1);
    $display("merge: %0d blockers%s, then %0d branches for %0d credits of half 1 in every table", blockers,
             seen ? $sformatf(" and three requests of row %0d taken by lookups", SEEN_ROW) : "", probes,
             depth - blockers);

    // Hold the port until the counts are read, with lookups of the seen row in consecutive cycles
    recorded_rows.delete();
    for (int k = 0; k < stall; k++) begin
      merge_lookup((k >= seen_at && k < seen_at + SEEN_LOOKUPS) ? SEEN_ROW : STALL_ROW,
                   (k >= seen_at && k < seen_at + SEEN_LOOKUPS) ? CHECK_RECORD : CHECK_TAG);
    end

    // Blockers in cycles 0 to 6, the pair in 8 and the third request in 10, then one probe every other cycle
    for (int b = 0; b < blockers; b++) begin
      retire_plan(BLOCKER_ROW + 2 * b, $sformatf("%0d%s .", $urandom_range(7, 0), $urandom_range(1, 0) ? "+" : "-"));
    end
    if (seen) begin
      retire_plan(SEEN_ROW, "1+6- . 1+");
    end
    plan = "";
    for (int k = seen ? 11 : 0; k < probe_at; k++) begin
      plan = {plan, " ."};
    end
    for (int p = 0; p < probes; p++) begin
      plan = $sformatf("%s %0d%s .", plan, $urandom_range(7, 0), $urandom_range(1, 0) ? "+" : "-");
    end
    retire_plan(PROBE_ROW, plan);
    while (retire_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(merge_latency + 10);
    check_counts(start + depth + (seen ? 3 : 0), dropped_total, "issued on the credits while the port is held");
    if (lookup_queue.size() == 0) begin
      fail("merge: the port was released before the counts were read");
    end
    wait_queues();
    wait_cycles(merge_latency + 16);
    check_counts(offered, dropped_total, "every branch issued after the release");

    // Each lookup shows a prefix of the row's updates in issue order, the first none of them and the last all
    for (int i = 0; i < TABLES * recorded_rows.size(); i++) begin
      k = i / TABLES;
      t = i % TABLES;
      if (k == 0) begin
        position[t] = 0;
      end
      found = -1;
      for (int s = 3; s >= position[t]; s--) begin
        if (recorded_rows[k][64*t +: 64] === states[s]) begin
          found = s;
        end
      end
      if (found < 0 || (k == 0 && found != 0)) begin
        fail($sformatf("merge: lookup %0d of row %0d, table %0d: %h, not the row after %0d or more updates", k,
                       SEEN_ROW, t, recorded_rows[k][64*t +: 64], (k == 0) ? 0 : position[t]));
      end else begin
        position[t] = found;
      end
      if (t == 0) begin
        shown = (k == 0) ? $sformatf("%0d", found) : $sformatf("%s, %0d", shown, found);
      end
      if (k == SEEN_LOOKUPS - 1 && position[t] != 3) begin
        fail($sformatf("merge: the lookups of row %0d never showed all three updates in table %0d", SEEN_ROW, t));
      end
    end
    if (seen) begin
      $display("  lookups of row %0d in consecutive cycles showed %s of its updates in table 0", SEEN_ROW, shown);
      if (recorded_rows.size() != SEEN_LOOKUPS) begin
        fail($sformatf("merge: %0d of %0d lookups of row %0d returned", recorded_rows.size(), SEEN_LOOKUPS,
                       SEEN_ROW));
      end
    end
  endtask

  // A two-request entry behind a head that a lookup frees, then blocked for a number of cycles in a row. In the
  // 256th the base discards the older request and the merged revision the whole entry, and in the 257th the base
  // discards the younger one too. Each discarded request counts once in DROPPED.
  task automatic folded_discard(input int run, inout longint dropped_total);
    logic [31:0] trained;
    logic [31:0] dropped;
    longint start;
    int discarded;
    int lead;

    lead = merge_latency + 24;
    start = offered;
    $display("merge: a two-request entry of row %0d blocked %0d cycles in a row", FOLD_ROW, run);
    for (int k = 0; k <= lead + run; k++) begin
      merge_lookup((k == lead) ? HEAD_ROW : STALL_ROW, CHECK_TAG);
    end
    retire_plan(HEAD_ROW, ". . 2+ .");
    retire_plan(FOLD_ROW, "1+4- .");
    wait_queues();
    wait_cycles(merge_latency + 16 + COPY_WAIT);
    read_counts(trained, dropped);
    discarded = int'(dropped - 32'(dropped_total));
    $display("  TRAINED rose by %0d, DROPPED by %0d", trained - 32'(start), discarded);
    if (trained - 32'(start) != 32'd3) begin
      fail($sformatf("merge: TRAINED rose by %0d for the head and a pair, not 3", trained - 32'(start)));
    end
    if (discarded != 2 * TABLES && (discarded != TABLES || run != BLOCKED_LIMIT)) begin
      fail($sformatf("merge: %0d updates discarded after %0d blocked cycles, expected %0d%s", discarded, run,
                     2 * TABLES, (run == BLOCKED_LIMIT) ? $sformatf(" or %0d", TABLES) : ""));
    end

    // Take the discarded requests, oldest first, back out of the weight image, where no weight is near a limit
    for (int r = 0; r < discarded / TABLES && r < 2; r++) begin
      train_image(merge_rows(FOLD_ROW), (r == 0) ? 3'd1 : 3'd4, r != 0);
    end
    dropped_total += discarded;
  endtask

  // Folds at every queue position. A lookup of word 0 of the held half of every table keeps that half's queue in
  // place, so the queue holds exactly what the events put in it. Lookups of one word in consecutive cycles then take
  // its entries one at a time, and each returns the row as written before the entry that it takes, which shows
  // exactly which requests shared an entry.
  localparam logic [8:0] ROUND_EPOCH = 9'h17E;
  localparam int ROUND_SLOT = 44;
  localparam int OTHER_HALF = -1;
  localparam int NO_BRANCH = -2;
  localparam int OTHER_WORD = 127;
  localparam int FILLERS = 18;
  localparam int NEIGHBOUR_ROUNDS = 14;
  localparam int ROUND_DRAIN = 32;

  bit    merged_revision;
  bit    merged_revision_first;
  int    queue_depth;
  int    phase_words[$];
  int    event_branches[$];
  int    event_word[$];
  int    event_lane[$];
  bit    event_taken[$];
  int    round_observed[$];
  int    model_word[$];
  int    model_count[$];
  int    model_lane[$];
  bit    model_taken[$];
  string model_folds;

  // Phase p holds half (t + p) mod 2 of table t
  function automatic int held_half(input int table_index, input int phase);
    return (table_index + phase) % 2;
  endfunction

  function automatic logic [127:0] phase_rows(input int word, input int phase);
    logic [127:0] rows;
    for (int t = 0; t < TABLES; t++) begin
      if (word == OTHER_HALF) begin
        rows[8*t +: 8] = {7'(OTHER_WORD), 1'(1 - held_half(t, phase))};
      end else begin
        rows[8*t +: 8] = {7'(word), 1'(held_half(t, phase))};
      end
    end
    return rows;
  endfunction

  // Each phase word has its own snapshot slot, and the other half's word the first one
  function automatic logic [15:0] phase_tag(input int word, input int phase);
    int slot;
    slot = ROUND_SLOT;
    foreach (phase_words[i]) begin
      if (phase_words[i] == word) begin
        slot = ROUND_SLOT + 1 + i;
      end
    end
    return {ROUND_EPOCH + 9'(phase), 7'(slot)};
  endfunction

  function automatic bit word_free(input int word);
    return word > 0 && word < 128 && word != OTHER_WORD && !(word inside {phase_words});
  endfunction

  // One retire cycle: a branch alone, or a pair with branch 0 first
  function automatic void add_event(input int word0, input int lane0, input bit taken0, input int word1 = NO_BRANCH,
                                    input int lane1 = 0, input bit taken1 = 1'b0);
    event_branches.push_back((word1 == NO_BRANCH) ? 1 : 2);
    event_word.push_back(word0);
    event_lane.push_back(lane0);
    event_taken.push_back(taken0);
    event_word.push_back(word1);
    event_lane.push_back(lane1);
    event_taken.push_back(taken1);
  endfunction

  // Place one request by the fold rule: into the youngest entry of its word if that entry has room and holds no
  // request on the same lane in the other direction, else into a new entry behind every other
  function automatic void model_push(input int word, input int lane, input bit taken, input int branch);
    int youngest;
    youngest = -1;
    for (int i = 0; i < model_word.size(); i++) begin
      if (model_word[i] == word) begin
        youngest = i;
      end
    end
    if (merged_revision && youngest >= 0 && model_count[youngest] == 1 &&
        !(model_lane[2*youngest] == lane && model_taken[2*youngest] != taken)) begin
      model_count[youngest] = 2;
      model_lane[2*youngest+1] = lane;
      model_taken[2*youngest+1] = taken;
      model_folds = $sformatf("%s %0d(%0d)", model_folds, youngest, branch);
      return;
    end
    model_word.push_back(word);
    model_count.push_back(1);
    model_lane.push_back(lane);
    model_lane.push_back(0);
    model_taken.push_back(taken);
    model_taken.push_back(1'b0);
  endfunction

  function automatic void place_events();
    model_word.delete();
    model_count.delete();
    model_lane.delete();
    model_taken.delete();
    model_folds = "";
    foreach (event_branches[e]) begin
      for (int b = 0; b < event_branches[e]; b++) begin
        if (event_word[2*e+b] != OTHER_HALF) begin
          model_push(event_word[2*e+b], event_lane[2*e+b], event_taken[2*e+b], b);
        end
      end
    end
  endfunction

  // Row of a word after the first count entries of that word
  function automatic logic [63:0] model_row(input logic [63:0] row, input int word, input int count);
    int taken_entries;
    taken_entries = 0;
    for (int i = 0; i < model_word.size(); i++) begin
      if (model_word[i] == word && taken_entries < count) begin
        row = step_row(row, model_lane[2*i], model_taken[2*i]);
        if (model_count[i] == 2) begin
          row = step_row(row, model_lane[2*i+1], model_taken[2*i+1]);
        end
        taken_entries++;
      end
    end
    return row;
  endfunction

  task automatic round_lookup(input int word, input int phase, input int check);
    merge_serial++;
    push_lookup({9'h160 + 9'(merge_serial / 27), 7'(100 + merge_serial % 27)}, 48'h0,
                history_for_rows(phase_rows(word, phase), 48'h0), check);
  endtask

  // Run the events with the held halves' read ports held, then read each observed word's entries one at a time.
  // With decide set, the rows of the first observed word also tell the revision, which every table must agree on.
  task automatic fold_round(input int phase, input string name, input bit decide = 1'b0);
    logic [63:0] start [$];
    int lookups [$];
    int requests;
    int hold;
    int reads;
    int index;
    int merged_tables;
    int base_tables;
    logic [63:0] one_step;
    logic [63:0] wanted;
    logic [63:0] seen;
    retire_item_t item;

    // Count the requests of the held halves and of each observed word
    requests = 0;
    foreach (event_branches[e]) begin
      for (int b = 0; b < event_branches[e]; b++) begin
        requests += (event_word[2*e+b] != OTHER_HALF) ? 1 : 0;
      end
    end
    reads = 0;
    foreach (round_observed[o]) begin
      lookups.push_back(2);
      foreach (event_branches[e]) begin
        for (int b = 0; b < event_branches[e]; b++) begin
          lookups[o] += (event_word[2*e+b] == round_observed[o]) ? 1 : 0;
        end
      end
      reads += lookups[o];
      for (int t = 0; t < TABLES; t++) begin
        start.push_back(image_row(t, {7'(round_observed[o]), 1'(held_half(t, phase))}));
      end
    end
    hold = 2 + 2 * event_branches.size() + merge_latency + 8;
    if (requests > queue_depth || hold + reads > BLOCKED_LIMIT - 16) begin
      fail($sformatf("merge: %s needs %0d requests in %0d cycles", name, requests, hold + reads));
    end

    // Hold the port, retire the events, then look up each observed word once per request and twice more
    recorded_rows.delete();
    for (int k = 0; k < hold; k++) begin
      round_lookup(0, phase, CHECK_TAG);
    end
    foreach (round_observed[o]) begin
      for (int j = 0; j < lookups[o]; j++) begin
        round_lookup(round_observed[o], phase, CHECK_RECORD);
      end
    end
    retire_queue.push_back(empty_retire());
    foreach (event_branches[e]) begin
      item = empty_retire();
      for (int b = 0; b < event_branches[e]; b++) begin
        push_retire_lane(item, b, phase_tag(event_word[2*e+b], phase), 3'(event_lane[2*e+b]), event_taken[2*e+b],
                         wrong_sum(event_taken[2*e+b]));
      end
      retire_queue.push_back(item);
      retire_queue.push_back(empty_retire());
    end
    wait_queues();
    wait_cycles(ROUND_DRAIN);
    if (recorded_rows.size() != reads) begin
      fail($sformatf("merge: %s: %0d of %0d lookups returned", name, recorded_rows.size(), reads));
      return;
    end

    // Tell the revision from the third lookup of the first word: both of its first two requests, or the first alone
    if (decide) begin
      merged_tables = 0;
      base_tables = 0;
      merged_revision = 1'b1;
      place_events();
      for (int t = 0; t < TABLES; t++) begin
        one_step = step_row(start[t], model_lane[0], model_taken[0]);
        merged_tables += (recorded_rows[2][64*t +: 64] === model_row(start[t], round_observed[0], 1)) ? 1 : 0;
        base_tables += (recorded_rows[2][64*t +: 64] === one_step) ? 1 : 0;
      end
      if (phase == 0) begin
        merged_revision = (merged_tables > base_tables);
      end else begin
        merged_revision = merged_revision_first;
      end
      $display("merge: phase %0d, %0d tables show the two requests written together and %0d one at a time", phase,
               merged_tables, base_tables);
      if ((merged_revision ? merged_tables : base_tables) != TABLES) begin
        fail($sformatf("merge: phase %0d, the tables disagree on whether one entry holds two requests", phase));
      end
      merged_revision_first = merged_revision;
    end

    // Compare every lookup with the row after the entries that earlier lookups took
    place_events();
    index = 0;
    foreach (round_observed[o]) begin
      for (int j = 0; j < lookups[o]; j++) begin
        for (int t = 0; t < TABLES; t++) begin
          wanted = model_row(start[TABLES*o + t], round_observed[o], (j > 0) ? j - 1 : 0);
          seen = recorded_rows[index][64*t +: 64];
          if (seen !== wanted) begin
            fail($sformatf("merge: %s, lookup %0d of word %0d, table %0d half %0d: %h, expected %h (folds at%s)",
                           name, j, round_observed[o], t, held_half(t, phase), seen, wanted, model_folds));
          end
        end
        index++;
      end
    end
    $display("  %s: %0d requests in %0d entries, folds at%s", name, requests, model_word.size(),
             (model_folds == "") ? " none" : model_folds);
    event_branches.delete();
    event_word.delete();
    event_lane.delete();
    event_taken.delete();
    round_observed.delete();
  endtask

  // Draw a phase's words: a probe word, its complement and their fourteen one-bit neighbours; a word and its seven
  // one-bit neighbours; one more word; and the fillers
  // Draw a word whose one-bit neighbours, and with complement its complement's too, are all free, and claim them
  task automatic claim_word_group(output int word, input bit complement);
    int group [$];
    bit usable;
    do begin
      word = int'($urandom_range(126, 1));
      group.delete();
      group.push_back(word);
      if (complement) begin
        group.push_back(word ^ 127);
      end
      for (int j = 0; j < 7; j++) begin
        group.push_back(word ^ (1 << j));
        if (complement) begin
          group.push_back(word ^ 127 ^ (1 << j));
        end
      end
      usable = 1'b1;
      foreach (group[i]) begin
        usable &= word_free(group[i]);
      end
    end while (!usable);
    foreach (group[i]) begin
      phase_words.push_back(group[i]);
    end
  endtask

  task automatic draw_phase_words(output int probe, output int anchor, output int spare, output int fillers [$]);
    phase_words.delete();
    fillers.delete();
    claim_word_group(probe, 1'b1);
    claim_word_group(anchor, 1'b0);
    do begin
      spare = int'($urandom_range(126, 1));
    end while (!word_free(spare));
    phase_words.push_back(spare);
    while (fillers.size() < FILLERS) begin
      fillers.push_back(int'($urandom_range(126, 1)));
      if (!word_free(fillers[$])) begin
        void'(fillers.pop_back());
      end else begin
        phase_words.push_back(fillers[$]);
      end
    end
  endtask

  // Check the image of every word of the phase, which also writes their records
  task automatic check_phase_rows(input int phase);
    check_image_rows(phase_rows(OTHER_HALF, phase), phase_tag(OTHER_HALF, phase));
    foreach (phase_words[i]) begin
      check_image_rows(phase_rows(phase_words[i], phase), phase_tag(phase_words[i], phase));
    end
    wait_queues();
    wait_cycles(LOOKUP_LATENCY + 2);
  endtask

  // Queue k single-request entries of distinct words, two a cycle
  function automatic void add_fillers(input int fillers [$], input int count);
    for (int m = 0; m < count; m += 2) begin
      if (m + 1 < count) begin
        add_event(fillers[m], int'($urandom_range(7, 0)), 1'($urandom), fillers[m+1], int'($urandom_range(7, 0)),
                  1'($urandom));
      end else begin
        add_event(fillers[m], int'($urandom_range(7, 0)), 1'($urandom));
      end
    end
  endfunction

  // Direction of a request that must fold: that of the first request when it shares its lane
  function automatic bit fold_taken(input int lane, input int first_lane, input bit first_taken);
    return (lane == first_lane) ? first_taken : 1'($urandom);
  endfunction

  // Sweep: k fillers, then a pair that makes two entries (k, k + 1) of words one bit apart, a pair whose branch 1
  // folds into entry k + 1 while branch 0 makes entry k + 2, a branch alone that folds into entry k, and a pair whose
  // branch 1 alone reaches the half and folds into entry k + 2. The branch 1 fold of every fourth k meets the
  // opposite direction on its lane and takes an entry of its own instead. Fewer events fit as the queue fills.
  task automatic sweep_round(input int phase, input int k, input int anchor, input int spare, input int fillers [$]);
    int room;
    int first_word;
    int second_word;
    int lane [3];
    bit taken [3];
    int fold_lane [3];
    bit against;

    room = queue_depth - k;
    first_word = anchor;
    second_word = anchor ^ (1 << ((k + 3 * phase) % 7));
    for (int i = 0; i < 3; i++) begin
      lane[i] = int'($urandom_range(7, 0));
      taken[i] = 1'($urandom);
    end
    fold_lane[0] = (2 * k + phase) % 8;
    fold_lane[1] = (2 * k + 1 + phase) % 8;
    fold_lane[2] = (2 * k + 3 + phase) % 8;
    against = (k % 4 == 3);
    add_fillers(fillers, k);
    if (room >= 3) begin
      add_event(first_word, lane[0], taken[0], second_word, lane[1], taken[1]);
    end else begin
      add_event(first_word, lane[0], taken[0]);
    end
    if (room >= 4) begin
      add_event(spare, lane[2], taken[2], second_word, against ? lane[1] : fold_lane[1],
                against ? !taken[1] : fold_taken(fold_lane[1], lane[1], taken[1]));
      round_observed.push_back(spare);
    end
    if (room == 2 || room == 3 || room >= 5) begin
      add_event(first_word, fold_lane[0], fold_taken(fold_lane[0], lane[0], taken[0]));
    end
    if (room >= 6) begin
      add_event(OTHER_HALF, int'($urandom_range(7, 0)), 1'($urandom), spare, fold_lane[2],
                fold_taken(fold_lane[2], lane[2], taken[2]));
    end
    round_observed.push_front(first_word);
    if (room >= 3) begin
      round_observed.push_back(second_word);
    end
    fold_round(phase, $sformatf("phase %0d, %0d queued", phase, k));
  endtask

  // Neighbours: the fourteen one-bit neighbours of the probe word and of its complement, two new entries a cycle, in
  // an order turned by the round, so that over the rounds each position holds each bit of each direction once. Then
  // a pair of the two probe words, which take entries of their own, and the pair swapped, which folds into them.
  task automatic neighbour_round(input int phase, input int turn, input int probe);
    int neighbours [14];
    int origin;
    for (int m = 0; m < 14; m++) begin
      origin = ((m + turn) % 2 == 0) ? probe : probe ^ 127;
      neighbours[m] = origin ^ (1 << ((m / 2 + turn) % 7));
    end
    for (int m = 0; m < 14; m += 2) begin
      add_event(neighbours[m], int'($urandom_range(7, 0)), 1'($urandom), neighbours[m+1], int'($urandom_range(7, 0)),
                1'($urandom));
    end
    add_event(probe, 2, 1'b1, probe ^ 127, 5, 1'b0);
    add_event(probe ^ 127, 6, 1'b1, probe, 1, 1'b0);
    round_observed.push_back(probe);
    round_observed.push_back(probe ^ 127);
    fold_round(phase, $sformatf("phase %0d, neighbours turned by %0d", phase, turn));
  endtask

  task automatic fold_positions();
    int probe;
    int anchor;
    int spare;
    int fillers [$];
    for (int phase = 0; phase < 2; phase++) begin
      draw_phase_words(probe, anchor, spare, fillers);
      $display("merge: phase %0d, half (t + %0d) mod 2 of table t held, probe word %0d, anchor word %0d", phase,
               phase, probe, anchor);
      check_phase_rows(phase);

      // Two requests of one word on different lanes, which the merged revision writes together
      add_event(anchor, 1, 1'b1);
      add_event(anchor, 6, 1'b0);
      round_observed.push_back(anchor);
      fold_round(phase, $sformatf("phase %0d, two requests of one word", phase), 1'b1);

      for (int k = 0; k < queue_depth - 1; k++) begin
        sweep_round(phase, k, anchor, spare, fillers);
      end
      for (int turn = 0; turn < NEIGHBOUR_ROUNDS; turn++) begin
        neighbour_round(phase, turn, probe);
      end
      check_phase_rows(phase);
    end
  endtask

  // Opposite requests at every queue position. The requests of one word alternate in direction on one lane, so each
  // meets the youngest entry of its word holding the other direction there, takes an entry of its own, and is met in
  // turn one position higher. The four rounds of a phase give each position both branches and both directions, on a
  // lane and on its complement.
  task automatic opposite_round(input int phase, input int word, input int lane, input int first_branch,
                                input bit first_taken);
    bit taken;
    taken = first_taken;
    add_event(word, lane, taken);
    for (int position = 0; position < queue_depth - 1; position++) begin
      taken = !taken;
      if ((first_branch + position) % 2 == 0) begin
        add_event(word, lane, taken);
      end else begin
        add_event(OTHER_HALF, int'($urandom_range(7, 0)), 1'($urandom), word, lane, taken);
      end
    end
    round_observed.push_back(word);
    fold_round(phase, $sformatf("phase %0d, opposite requests on lane %0d, entry 0 met by branch %0d", phase, lane,
                                first_branch));
  endtask

  // Shifts. A branch alone, then pairs of two new words, each of which reaches the half in the cycle in which a
  // lookup takes the head. The queue shifts down as both requests take entries, so the younger one lands at entry 1
  // for the first pair and one entry higher for each pair after it. The weight image then shows any request lost.
  // The spacing lets the taken head's credit return before the next pair issues, since a pair that waited for
  // credits would miss its lookup.
  localparam int SHIFT_LEAD = 4;
  localparam int SHIFT_SPACING = 10;

  task automatic shift_round(input int phase, input int words [$]);
    retire_item_t item;
    int pairs;
    int aim [$];
    int next;
    int k;
    bit taken;
    pairs = queue_depth - 2;
    $display("merge: phase %0d, %0d pairs that each make two entries as a lookup takes the head", phase, pairs);

    // Retire the branch alone in cycle 1 and pair j in cycle SHIFT_LEAD + SHIFT_SPACING * j
    retire_queue.push_back(empty_retire());
    item = empty_retire();
    taken = 1'($urandom);
    push_retire_lane(item, 0, phase_tag(words[0], phase), 3'($urandom), taken, wrong_sum(taken));
    retire_queue.push_back(item);
    for (int j = 0; j < pairs; j++) begin
      while (retire_queue.size() < SHIFT_LEAD + SHIFT_SPACING * j) begin
        retire_queue.push_back(empty_retire());
      end
      item = empty_retire();
      for (int b = 0; b < 2; b++) begin
        taken = 1'($urandom);
        push_retire_lane(item, b, phase_tag(words[1 + 2 * j + b], phase), 3'($urandom), taken, wrong_sum(taken));
      end
      retire_queue.push_back(item);
      aim.push_back(SHIFT_LEAD + SHIFT_SPACING * j + merge_latency - 3);
    end

    // Hold the port, and look up the head, which is the word of the j-th request queued, as pair j arrives
    next = 0;
    k = 0;
    while (next < pairs) begin
      if (k == aim[next]) begin
        round_lookup(words[next], phase, CHECK_TAG);
        next++;
      end else begin
        round_lookup(0, phase, CHECK_TAG);
      end
      k++;
    end
    wait_queues();
    wait_cycles(ROUND_DRAIN);
  endtask

  // Opposite requests and shifts at every queue position, with words of their own in each phase
  task automatic order_positions();
    int word;
    int lane;
    int words [$];
    for (int phase = 0; phase < 2; phase++) begin
      phase_words.delete();
      while (phase_words.size() < 2 * queue_depth - 2) begin
        word = int'($urandom_range(126, 1));
        if (word_free(word)) begin
          phase_words.push_back(word);
        end
      end
      words = phase_words[1:$];
      lane = int'($urandom_range(7, 0));
      $display("merge: phase %0d, half (t + %0d) mod 2 of table t held, opposite word %0d", phase, phase,
               phase_words[0]);
      check_phase_rows(phase);
      for (int round = 0; round < 4; round++) begin
        opposite_round(phase, phase_words[0], (round % 2 == 0) ? lane : 7 - lane, round / 2, 1'(round % 2));
      end
      shift_round(phase, words);
      check_phase_rows(phase);
    end
  endtask

  task automatic test_merge();
    int depth;
    longint dropped_total;
    longint start_cycle;
    string plan;
    int steps[$];
    int records[$];
    read_case_depth(depth);
    start_cycle = cycle;
    dropped_total = 0;
    image_tracking = 1'b1;
    for (int row = PLUS_ROW; row <= PROBE_ROW; row += 2) begin
      records.push_back(row);
    end
    foreach (records[i]) begin
      push_record(merge_tag(records[i]), merge_rows(records[i]));
    end
    wait_queues();
    wait_cycles(10);
    merge_calibrate(40);

    // Bring slot 5 of row 17 to +126 and of row 19 to -127, two requests a pair
    plan = repeat_plan(" 5+5+ .", 63);
    add_trial(PLUS_ROW, plan, 0, -1, 5, 126, "slot 5 of row 17 brought to +126");
    add_trial(MINUS_ROW, {mirror(plan), " 5-"}, 0, -1, 5, -127, "slot 5 of row 19 brought to -127");
    worked_trials(PLUS_ROW, 1);
    worked_trials(MINUS_ROW, -1);
    fold_trials();
    $display("merge: DR-21, DR-20, saturation and folds in %0d trials", trial_row.size());

    // Run the trials, then probe the credits with lookups of a two-request entry, discard such an entry after 256
    // and 257 blocked cycles, and probe the credits once every queue has drained; read back the rows of each step
    steps = '{-1, 0, BLOCKED_LIMIT, BLOCKED_LIMIT + 1, 0};
    foreach (steps[i]) begin
      if (steps[i] > 0) begin
        folded_discard(steps[i], dropped_total);
        add_trial(HEAD_ROW, "");
        add_trial(FOLD_ROW, "");
      end else if (steps[i] == 0) begin
        probe_credits(depth, i == 1, dropped_total);
        add_trial(PROBE_ROW, "");
        add_trial(SEEN_ROW, "");
      end
      merge_trials();
    end
    queue_depth = depth;
    fold_positions();
    order_positions();
    $display("merge: %0d cycles", cycle - start_cycle);
  endtask

  // Test: short_reset
  localparam logic [8:0] SWEEP_EPOCH = 9'h1A0;
  localparam logic [8:0] PROBE_EPOCH = 9'h1A2;
  localparam logic [8:0] STALL_EPOCH = 9'h1A3;
  localparam int PROBE_LIMIT = 28;
  localparam int FILL_CYCLES = 100;
  localparam int TRAFFIC_TAIL = 80;
  localparam int LEAVE_LEAD = 4;
  localparam int LEAVE_RECORD = 5;
  localparam int DISCARD_AIM = 272;
  localparam int FABRIC_LEAD = 12;
  localparam int FABRIC_ROUNDS = 10;

  int           probe_depth;
  int           probe_count;
  logic [127:0] probe_rows [2][PROBE_LIMIT];
  logic [15:0]  probe_tags [2][PROBE_LIMIT];
  logic [127:0] probe_stall [2];
  int           pulse_count;
  logic [31:0]  fabric_threshold;

  // Draw the probe records: half (t + p) mod 2 of table t for parity p, on distinct words, word 0 left for stalls
  task automatic draw_probe_records();
    logic [6:0] words [TABLES][128];
    shuffle_words(words);
    for (int parity = 0; parity < 2; parity++) begin
      for (int t = 0; t < TABLES; t++) begin
        probe_stall[parity][8*t +: 8] = {7'd0, 1'(held_half(t, parity))};
        for (int r = 0; r < probe_count; r++) begin
          probe_rows[parity][r][8*t +: 8] = {words[t][1 + parity * probe_count + r], 1'(held_half(t, parity))};
        end
      end
      for (int r = 0; r < probe_count; r++) begin
        probe_tags[parity][r] = {PROBE_EPOCH, 7'(parity * probe_count + r)};
      end
    end
  endtask

  task automatic push_probe_records(input int check);
    logic [47:0] pc;
    for (int parity = 0; parity < 2; parity++) begin
      for (int r = 0; r < probe_count; r++) begin
        pc = random_pc();
        push_lookup(probe_tags[parity][r], pc, history_for_rows(probe_rows[parity][r], pc), check);
      end
    end
  endtask

  task automatic retire_probe(input int parity, input int record);
    logic taken;
    taken = 1'($urandom);
    retire_one(probe_tags[parity][record], 3'($urandom), taken, wrong_sum(taken));
  endtask

  // Look up every row of every table once, from the first cycle in which lookup_ready is high
  task automatic push_sweep_lookups();
    logic [127:0] rows;
    logic [47:0]  pc;
    for (int i = 0; i < ROWS; i++) begin
      for (int t = 0; t < TABLES; t++) begin
        rows[8*t +: 8] = 8'(i) ^ 8'(37 * t + 11);
      end
      pc = random_pc();
      push_lookup({SWEEP_EPOCH + 9'(i / SNAPSHOT_SLOTS), 7'(i)}, pc, history_for_rows(rows, pc), CHECK_IMAGE, 3'd0,
                  '0, 1'b1);
    end
  endtask

  // Hold one half of every table and offer two branches more than its credits, then the other half, then release
  // both. A half with a credit too many issues one branch more while it is held, and its queue is offered a push
  // with no free entry. Each hold stays well under the 256 blocked cycles of a discard.
  task automatic probe_training(input int first, input string what);
    int parity;
    logic [47:0] pc;
    image_tracking = 1'b1;
    for (int k = 0; k < 2; k++) begin
      parity = (k == 0) ? first : 1 - first;
      hold_read_ports(probe_stall[parity]);
      wait_cycles(8);
      for (int r = 0; r < probe_count; r++) begin
        retire_probe(parity, r);
        retire_queue.push_back(empty_retire());
      end
      wait_queues();
      wait_cycles(30);
      check_counts(k * probe_count + probe_depth, 0,
                   $sformatf("short_reset: %s, %0d branches offered to half (t + %0d) mod 2 while it is held",
                             what, probe_count, parity));
      if (k == 0) begin
        ahb_expect(STATUS, 32'h1);
      end
    end

    // Release both halves and read back every trained row
    lookup_mode = LOOKUP_QUEUE;
    wait_cycles(60);
    image_tracking = 1'b0;
    check_counts(offered, 0, $sformatf("short_reset: %s, after the release", what));
    push_probe_records(CHECK_IMAGE);
    wait_queues();
    wait_cycles(LOOKUP_LATENCY + 2);
  endtask

  // Have the clock engine pulse rst_n, and take every lookup from now until the fall as one that may return no rows
  task automatic schedule_pulse(input longint fall, input int width);
    if (fall <= cycle) begin
      fail($sformatf("short_reset: pulse scheduled for cycle %0d in cycle %0d", fall, cycle));
    end
    pulse_fall_cycle = fall;
    pulse_rise_cycle = fall + longint'(width);
    reset_window = 1'b1;
    foreach (pending[i]) begin
      pending[i].optional = 1'b1;
    end
  endtask

  // Check the reset's effects, then the sweep, the counts and training on the credits
  task automatic recover(input string phase, input int offset, input int width, input int parity);
    int waited;
    string queues;
    while (cycle <= pulse_fall_cycle + RESET_EFFECT_CYCLES) begin
      @(negedge clk);
    end
    lookup_mode = LOOKUP_QUEUE;
    retire_mode = RETIRE_QUEUE;
    lookup_queue.delete();
    retire_queue.delete();
    foreach (pending[i]) begin
      pending[i].optional = 1'b1;
    end
    if (ready_after_fall !== 1'b0) begin
      fail($sformatf("short_reset: lookup_ready is %b %0d cycles after a %0d-cycle rst_n pulse", ready_after_fall,
                     RESET_EFFECT_CYCLES, width));
    end

    // Expect empty counts and a cleared snapshot store and tables
    foreach (snap_valid[i]) begin
      snap_valid[i] = 1'b0;
    end
    clear_image();
    offered = 0;
    image_tracking = 1'b0;
    push_sweep_lookups();
    waited = int'(cycle - pulse_rise_cycle);
    while (lookup_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lookup_ready !== 1'b1 || waited < INIT_CYCLES) begin
      fail($sformatf("short_reset: lookup_ready is %b %0d cycles after release, with %0d cycles of row clearing",
                     lookup_ready, waited, INIT_CYCLES));
    end
    check_counts(0, 0, "short_reset: counts after the reset");
    push_probe_records(CHECK_TAG);
    wait_queues();
    wait_cycles(LOOKUP_LATENCY + 2);

    queues = "";
`ifdef BPU_TB_QUEUE_CHECK
    queues = $sformatf(", %0d of %0d queues full (fewest entries %0d), %0d discards before it", full_at_fall, HALVES,
                       fewest_at_fall, discards_at_fall);
`endif
    $display("  pulse %0d, %s: %0d-cycle pulse at offset %0d, rst_n fell in cycle %0d%s, lookup_ready rose %0d later",
             pulse_count, phase, width, offset, pulse_fall_cycle, queues, waited);
    pulse_count++;
    probe_training(parity, $sformatf("after pulse %0d", pulse_count - 1));
  endtask

  // Every credit in use: lookups of word 0 alternate between the halves of every table, so each half reads for
  // updates every other cycle, while two branches a cycle arrive for one half. Issue then waits on credits, with
  // every queue close to full and the rest of its credits on their way to or from it.
  task automatic traffic_pulse(input int offset, input int width, input bit fabric);
    logic [127:0] rows;
    logic [31:0]  values [3][FABRIC_ROUNDS];
    int           zero_at [3];
    logic [7:0]   address [3];
    retire_item_t item;
    logic         taken;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < TABLES; t++) begin
        rows[8*t +: 8] = {7'd0, 1'(held_half(t, k))};
      end
      loop_pc[k] = 48'h0;
      loop_history[k] = history_for_rows(rows, 48'h0);
    end
    loop_blocks = 2;
    loop_index = 0;
    tag_slot_low = 127;
    tag_slot_high = 127;
    generated_slot = 127;
    lookup_check_mode = CHECK_TAG;
    lookup_mode = LOOKUP_LOOP;

    // Retire two branches a cycle, both on records of one half of every table, the half alternating
    for (int k = 0; k < FILL_CYCLES + TRAFFIC_TAIL; k++) begin
      item = empty_retire();
      for (int lane = 0; lane < 2; lane++) begin
        taken = 1'($urandom);
        push_retire_lane(item, lane, probe_tags[k % 2][$urandom_range(probe_count - 1, 0)], 3'($urandom), taken,
                         wrong_sum(taken));
      end
      retire_queue.push_back(item);
    end
    wait_cycles(FILL_CYCLES);
    if (!fabric) begin
      schedule_pulse(cycle + 2 + offset, width);
      recover("every credit in use", offset, width, offset % 2);
      return;
    end

    // Read the counts and status back to back across the pulse, with a threshold write in the middle
    fabric_threshold = 32'(20 + pulse_count % 40);
    address = '{TRAINED, DROPPED, STATUS};
    schedule_pulse(cycle + FABRIC_LEAD + offset, width);
    for (int round = 0; round < FABRIC_ROUNDS; round++) begin
      if (round == FABRIC_ROUNDS / 2) begin
        ahb_push(1'b1, THRESHOLD, fabric_threshold);
      end
      foreach (address[k]) begin
        ahb_push(1'b0, address[k], 32'h0, 1'b0);
      end
    end
    ahb_execute();
    if (cycle < pulse_fall_cycle + 20) begin
      fail($sformatf("short_reset: the reads ended in cycle %0d, too soon after the fall in cycle %0d", cycle,
                     pulse_fall_cycle));
    end

    // Each register reads values from before the reset, never falling, until the reset reaches the fabric side,
    // then 0 to the end. A count may read 0 before the reset too, while its copy is older than the first drop.
    if (ahb_read_data.size() != 3 * FABRIC_ROUNDS) begin
      fail($sformatf("short_reset: %0d of %0d reads completed", ahb_read_data.size(), 3 * FABRIC_ROUNDS));
    end
    foreach (ahb_read_data[i]) begin
      values[i % 3][i / 3] = ahb_read_data[i];
    end
    for (int k = 0; k < 3; k++) begin
      zero_at[k] = FABRIC_ROUNDS;
      while (zero_at[k] > 0 && values[k][zero_at[k] - 1] == 0) begin
        zero_at[k]--;
      end
      if (zero_at[k] == FABRIC_ROUNDS) begin
        fail($sformatf("short_reset: %h reads %h at the end of the reads after the pulse", address[k],
                       values[k][FABRIC_ROUNDS - 1]));
      end
      for (int i = 1; i < zero_at[k]; i++) begin
        if (values[k][i] < values[k][i - 1]) begin
          fail($sformatf("short_reset: read %0d of %h gave %h after %h, before the reset reached the fabric side", i,
                         address[k], values[k][i], values[k][i - 1]));
        end
      end
    end
    recover("fabric busy", offset, width, offset % 2);
    ahb_expect(THRESHOLD, fabric_threshold);
  endtask

  // One half of every table full behind lookups of word 0, two branches waiting for credits, then a lookup of a
  // queued row in cycle L takes that update to the read-modify-write. Its credit leaves the bank in cycle L + 5.
  task automatic leave_pulse(input int offset, input int width);
    int parity;
    logic [47:0] pc;
    longint leave_cycle;
    parity = (offset + 2) % 2;
    hold_read_ports(probe_stall[parity]);
    wait_cycles(8);
    for (int r = 0; r < probe_count; r++) begin
      retire_probe(parity, r);
      retire_queue.push_back(empty_retire());
    end
    wait_queues();
    wait_cycles(20);

    // The queue is empty, so the clock engine sends the first of these lookups in the next cycle
    for (int k = 0; k < LEAVE_LEAD; k++) begin
      push_lookup({STALL_EPOCH, 7'd127}, 48'h0, history_for_rows(probe_stall[parity], 48'h0));
    end
    pc = random_pc();
    push_lookup(probe_tags[parity][LEAVE_RECORD], pc, history_for_rows(probe_rows[parity][LEAVE_RECORD], pc));
    leave_cycle = cycle + LEAVE_LEAD + 1;
    schedule_pulse(leave_cycle + offset, width);
    recover("queued update leaving", offset, width, parity);
  endtask

  // One half of every table held by lookups of word 0 until its queue discards an update in every cycle
  task automatic discard_pulse(input int offset, input int width);
    int parity;
    longint start;
    parity = offset % 2;
    hold_read_ports(probe_stall[parity]);
    wait_cycles(8);
    start = cycle + 1;
    for (int r = 0; r < probe_count; r++) begin
      retire_probe(parity, r);
      retire_queue.push_back(empty_retire());
    end
    schedule_pulse(start + DISCARD_AIM + offset, width);
    recover("discards", offset, width, parity);
  endtask

  task automatic test_short_reset();
    int widths [$];
    int width;
    string name;
    string phase;
    read_case_depth(probe_depth);
    probe_count = probe_depth + 2;
    if (probe_count > PROBE_LIMIT) begin
      fail($sformatf("short_reset: a queue depth of %0d needs more than %0d probe records", probe_depth, PROBE_LIMIT));
    end
    if (!$value$plusargs("pulse_phase=%s", phase)) begin
      phase = "all";
    end
    if ($value$plusargs("pulse_cycles=%d", width)) begin
      widths.push_back(width);
    end else begin
      widths = '{1, 2};
    end
    watchdog_cycles = cycle + 150000;
    pulse_count = 0;
    draw_probe_records();

    // Start from a pulse in idle, which clears whatever an earlier test left
    $display("short_reset: %0d-cycle core reset in idle, then %0d branches a half against %0d credits", widths[0],
             probe_count, probe_depth);
    schedule_pulse(cycle + 4, widths[0]);
    recover("idle", 0, widths[0], 0);

    foreach (widths[w]) begin
      name = $sformatf("%0d-cycle", widths[w]);
      if (phase == "all" || phase == "traffic") begin
        $display("short_reset: %s pulses with every credit in a queue or in flight, offsets 0 to 3", name);
        for (int offset = 0; offset < 4; offset++) begin
          traffic_pulse(offset, widths[w], 1'b0);
        end
      end
      if (phase == "all" || phase == "leave") begin
        $display("short_reset: %s pulses around a queued update leaving in cycle L, offsets L - 2 to L + 5", name);
        for (int offset = -2; offset <= 5; offset++) begin
          leave_pulse(offset, widths[w]);
        end
      end
      if (phase == "all" || phase == "discard") begin
        $display("short_reset: %s pulses while every held half discards an update a cycle", name);
        for (int offset = 0; offset < 4; offset += 3) begin
          discard_pulse(offset, widths[w]);
        end
      end
      if (phase == "all" || phase == "fabric") begin
        $display("short_reset: %s pulses with every credit in use and AHB reads in progress", name);
        for (int offset = 0; offset < 3; offset++) begin
          traffic_pulse(offset, widths[w], 1'b1);
        end
      end
    end
`ifdef BPU_TB_QUEUE_CHECK
    $display("short_reset: %0d pulses, %0d pushes checked against free entries, %0d discards", pulse_count,
             pushes_checked, discards_seen);
`else
    $display("short_reset: %0d pulses, queue check not compiled (BPU_TB_QUEUE_CHECK)", pulse_count);
`endif
  endtask

  // Test: peak
  task automatic test_peak();
    logic [127:0] rows;
    real rate;
    $display("peak: records of even slots in half 0 of every table, odd slots in half 1");
    image_tracking = 1'b1;
    for (int i = 0; i < SNAPSHOT_SLOTS; i++) begin
      rows = random_wide();
      for (int t = 0; t < TABLES; t++) begin
        rows[8*t] = 1'(i);
      end
      push_record({9'h070, 7'(i)}, rows);
    end
    wait_queues();
    $display("peak: two mispredicted branches a cycle, lookups idle");
    retire_mode = RETIRE_PEAK;
    wait_cycles(200);
    measure_rate(2000, rate);
    $display("peak: %0.0f trained per 1,000 cycles", rate);
    if (rate < 1950.0) begin
      fail($sformatf("peak training is %0.0f per 1,000 cycles, not two a cycle", rate));
    end
    retire_mode = RETIRE_QUEUE;
    drain();
    image_tracking = 1'b0;
    check_counts(offered, 0, "every offered branch trained");
    for (int i = 0; i < SNAPSHOT_SLOTS; i++) begin
      check_image_rows(snap_rows[i], {9'h071, 7'(i)});
    end
    wait_queues();
    wait_cycles(10);
  endtask

  // Test: workload
  task automatic workload_phase(input string name, input real goal);
    real rate;
    wait_cycles(300);
    measure_rate(2500, rate);
    $display("FIGURE trained_per_kcycle_%s %0.1f", name, rate);
    if (rate < goal) begin
      fail($sformatf("trained_per_kcycle_%s is %0.1f, goal %0.0f", name, rate, goal));
    end
  endtask

  task automatic test_workload();
    logic [31:0] trained;
    logic [31:0] dropped;
    longint start_cycle;
    start_cycle = cycle;
    $display("workload: idle, four retires a cycle at random records");
    preload_balanced(9'h080);
    retire_mode = RETIRE_SNAPSHOT;
    snapshot_low = 0;
    snapshot_high = 127;
    retire_percent = 100;
    workload_phase("idle", 1700.0);

    $display("workload: busy, a lookup every cycle at random rows");
    tag_slot_low = 0;
    tag_slot_high = 127;
    lookup_check_mode = CHECK_TAG;
    restart_recent();
    lookup_mode = LOOKUP_RANDOM;
    retire_mode = RETIRE_RECENT;
    workload_phase("busy", 800.0);

    // Drain first, so that the figure leaves out the discards that free updates of other rows in the loop's halves
    $display("workload: loop of one fetch block, after the queues drain");
    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    loop_pc[0] = random_pc();
    loop_history[0] = random_wide();
    loop_blocks = 1;
    loop_index = 0;
    restart_recent();
    lookup_mode = LOOKUP_LOOP;
    retire_mode = RETIRE_RECENT;
    workload_phase("loop", 900.0);

    retire_mode = RETIRE_QUEUE;
    lookup_mode = LOOKUP_QUEUE;
    drain();
    wait_cycles(COPY_WAIT);
    read_counts(trained, dropped);
    $display("workload: offered %0d, TRAINED %0d, DROPPED %0d", offered, trained, dropped);
    if (longint'(trained) + longint'(dropped) != offered) begin
      fail($sformatf("TRAINED + DROPPED is %0d, offered %0d", trained + dropped, offered));
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  task automatic run_test(input string name);
    case (name)
      "lookup": test_lookup();
      "train": test_train();
      "correction": test_correction();
      "drops": test_drops();
      "core_reset": test_core_reset();
      "short_reset": test_short_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "loops": test_loops();
      "peak": test_peak();
      "queues": test_queues();
      "workload": test_workload();
      "merge": test_merge();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests named by +test
  string remaining;
  string current;

  initial begin
    errors = 0;
    cycle = 0;
    watchdog_cycles = 60000;
    monitor_on = 1'b0;
    ahb_monitor_on = 1'b0;
    core_lookup_enable = 1'b1;
    core_train_enable = 1'b1;
    reset_window = 1'b0;
    ready_now = 1'b0;
    release_hresetn_at_start = 1'b0;
    release_rst_n_at_start = 1'b0;
    lookup_mode = LOOKUP_QUEUE;
    lookup_check_mode = CHECK_TAG;
    tag_slot_low = 0;
    tag_slot_high = 127;
    generated_slot = 0;
    generated_epoch = 9'h100;
    loop_blocks = 1;
    loop_index = 0;
    retire_mode = RETIRE_QUEUE;
    retire_percent = 100;
    snapshot_low = 0;
    snapshot_high = 127;
    retire_stop_when_ready = 1'b0;
    image_tracking = 1'b0;
    offered = 0;
    lookups_accepted = 0;
    rows_seen = 0;
    accepted_count = 0;
    lookup_live = 1'b1;
    pool_live = 8;
    merge_latency = 0;
    merge_serial = 0;
    pulse_fall_cycle = -1;
    pulse_rise_cycle = -1;
    ready_after_fall = 1'bx;
    lookup_valid = 1'b0;
    lookup_tag = '0;
    lookup_pc = '0;
    lookup_history = '0;
    retire_valid = '0;
    retire_tag = '0;
    retire_slot = '0;
    retire_taken = '0;
    retire_sum = '0;
    foreach (snap_valid[i]) begin
      snap_valid[i] = 1'b0;
      snap_tag[i] = '0;
      snap_rows[i] = '0;
    end
    foreach (accepted_tags[i]) begin
      accepted_tags[i] = '0;
      accepted_live[i] = 1'b1;
    end
    clear_image();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, period_ns, HCLK_PERIOD_NS);
    start_bench();

    // Run each test of a comma-separated list in turn
    remaining = test_name;
    while (remaining.len() > 0) begin
      current = remaining;
      remaining = "";
      for (int i = 0; i < current.len(); i++) begin
        if (current[i] == ",") begin
          remaining = current.substr(i + 1, current.len() - 1);
          current = current.substr(0, i - 1);
          break;
        end
      end
      run_test(current);
    end
    wait_cycles(LOOKUP_LATENCY + 2);
    if (pending.size() > 0) begin
      fail($sformatf("%0d lookups never answered", pending.size()));
    end
    $display("%s: %0d cycles, %0d lookups taken, %0d rows checked, %0d branches offered", test_name,
             cycle, lookups_accepted, rows_seen, offered);
`ifdef BPU_TB_QUEUE_CHECK
    $display("%s: %0d half-cycles of row clearing checked empty, %0d halves blocked at a reset edge", test_name,
             sweep_cycles_checked, blocked_at_reset);
`endif
`ifdef BPU_TB_TRANSFER_CHECK
    $display("%s: %0d configuration and %0d status loads checked with the loop idle, %0d stale hclk cycles",
             test_name, config_captures_checked, status_captures_checked, stale_cycles_checked);
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  end

  // Stop a run whose clock domain has hung
  initial begin
    #(1.0e6);
    $display("ERROR: watchdog time expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
