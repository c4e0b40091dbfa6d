Update merging for the weight bank

Each queue entry of a table half holds up to two requests to one row, in any lanes. A request folds into the
youngest entry of its row when that entry has room and holds no request to the same lane in the opposite direction,
and that entry may be the one leaving for the read-modify-write in the same cycle. A last flag in every entry marks
the youngest entry of its row, so no search for it is needed. The read-modify-write register holds an enable, a
direction and a double step for each lane, loaded in the read cycle, and each of the eight lane adders takes a step
of one or two. A write or a discard returns the credits of all of its requests at once, two at most. Apply from the
repository root with patch -p1 to a copy of rtl/.

diff -ruN a/rtl/bpu_bank.sv b/rtl/bpu_bank.sv
--- a/rtl/bpu_bank.sv
+++ b/rtl/bpu_bank.sv
@@ -36,7 +36,7 @@
 
   assign init_done = sweep_count[7];
 
-  logic half_discarded [8];
+  logic [1:0] half_discarded [8];
 
   // Tables
   for (genvar j = 0; j < 4; j++) begin : g_table
@@ -55,7 +55,7 @@
       localparam logic HALF = 1'(b);
 
       logic [1:0] push_valid;
-      logic       credit;
+      logic [1:0] credit;
 
       // Steer each branch to the half named by bit 0 of its row
       assign push_valid[0] = update_valid[0] & (update_row[8*j] == HALF);
@@ -80,14 +80,14 @@
         .discarded    (half_discarded[2*j+b])
       );
 
-      assign credit_return[2*(2*j+b) +: 2] = {1'b0, credit};
+      assign credit_return[2*(2*j+b) +: 2] = credit;
     end
 
     // Return the row through the half multiplexer
     assign rows_weight[64*j +: 64] = half_select ? half_data[1] : half_data[0];
   end
 
-  // Count the updates that the halves discarded
+  // Count the requests that the halves discarded
   logic [4:0] discarded_sum;
 
   always_comb begin
diff -ruN a/rtl/bpu_table_half.sv b/rtl/bpu_table_half.sv
--- a/rtl/bpu_table_half.sv
+++ b/rtl/bpu_table_half.sv
@@ -15,43 +15,86 @@
   input  logic [5:0]  push_lane,
   input  logic [1:0]  push_taken,
   output logic [63:0] read_data,
-  output logic        credit,
-  output logic        discarded
+  output logic [1:0]  credit,
+  output logic [1:0]  discarded
 );
 
   logic       head_valid;
   logic       leave_valid;
   logic [6:0] leave_word;
-  logic [2:0] leave_lane;
-  logic       leave_taken;
+  logic [2:0] leave_first_lane;
+  logic       leave_first_taken;
+  logic       leave_second_valid;
+  logic [2:0] leave_second_lane;
+  logic       leave_second_taken;
   logic       discard;
+  logic       head_double;
 
   // Queue and read-port arbiter
   bpu_update_queue #(
     .DEPTH (UPDATE_QUEUE_DEPTH)
   ) u_queue (
-    .clk          (clk),
-    .rst_n        (rst_n),
-    .scan_en      (scan_en),
-    .push_valid   (push_valid),
-    .push_word    (push_word),
-    .push_lane    (push_lane),
-    .push_taken   (push_taken),
-    .lookup_valid (lookup_valid),
-    .lookup_word  (lookup_word),
-    .head_valid   (head_valid),
-    .leave_valid  (leave_valid),
-    .leave_word   (leave_word),
-    .leave_lane   (leave_lane),
-    .leave_taken  (leave_taken),
-    .discard      (discard)
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .push_valid         (push_valid),
+    .push_word          (push_word),
+    .push_lane          (push_lane),
+    .push_taken         (push_taken),
+    .lookup_valid       (lookup_valid),
+    .lookup_word        (lookup_word),
+    .head_valid         (head_valid),
+    .leave_valid        (leave_valid),
+    .leave_word         (leave_word),
+    .leave_first_lane   (leave_first_lane),
+    .leave_first_taken  (leave_first_taken),
+    .leave_second_valid (leave_second_valid),
+    .leave_second_lane  (leave_second_lane),
+    .leave_second_taken (leave_second_taken),
+    .discard            (discard),
+    .head_double        (head_double)
   );
 
+  // Spread the leaving operation's requests over the lanes
+  logic [7:0] leave_enable;
+  logic [7:0] leave_taken;
+  logic [7:0] leave_double;
+
+  for (genvar s = 0; s < 8; s++) begin : g_request
+    logic first_here;
+    logic second_here;
+
+    assign first_here      = (leave_first_lane == 3'(s));
+    assign second_here     = leave_second_valid & (leave_second_lane == 3'(s));
+    assign leave_enable[s] = first_here | second_here;
+    assign leave_taken[s]  = first_here ? leave_first_taken : leave_second_taken;
+    assign leave_double[s] = first_here & second_here;
+  end
+
+`ifndef SYNTHESIS
+  // Checks start after the first reset: in a gate-level run of the hierarchy, rst_n comes from the top's reset
+  // synchronizer and can read 1 before any reset has cleared the queue
+  logic reset_seen = 1'b0;
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Check that two requests on one lane of an operation have one direction
+  always @(posedge clk) begin
+    if (reset_seen && rst_n && leave_valid && leave_second_valid && leave_second_lane == leave_first_lane) begin
+      assert (leave_second_taken == leave_first_taken);
+    end
+  end
+`endif
+
   // Read-modify-write register
   logic       rmw_valid;
   logic [6:0] rmw_word;
-  logic [2:0] rmw_lane;
-  logic       rmw_taken;
+  logic [7:0] lane_enable;
+  logic [7:0] lane_taken;
+  logic [7:0] lane_double;
   logic       forward_select;
   logic       rmw_clock;
 
@@ -73,22 +116,32 @@
   // Decide forwarding a cycle early, against the update now being written
   always_ff @(posedge rmw_clock) begin
     rmw_word       <= leave_word;
-    rmw_lane       <= leave_lane;
-    rmw_taken      <= leave_taken;
+    lane_enable    <= leave_enable;
+    lane_taken     <= leave_taken;
+    lane_double    <= leave_double;
     forward_select <= rmw_valid & (leave_word == rmw_word);
   end
 
-  // Report a discard
+  // Count the requests of the operation or of the discarded head
+  logic [1:0] credit_count;
+  logic       two_requests;
+  logic       one_request;
+
+  assign two_requests = (leave_valid & leave_second_valid) | (discard & head_double);
+  assign one_request  = (leave_valid & !leave_second_valid) | (discard & !head_double);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      discarded <= 1'b0;
+      credit_count <= 2'd0;
+      discarded    <= 2'd0;
     end else begin
-      discarded <= discard;
+      credit_count <= {two_requests, one_request};
+      discarded    <= {discard & head_double, discard & !head_double};
     end
   end
 
-  // Return the credit of the entry that left or was discarded
-  assign credit = rmw_valid | discarded;
+  // Return the credits of the entry that left or was discarded
+  assign credit = credit_count;
 
   // Take the row just written when the SRAM still returns the old one
   logic [63:0] forward_row;
@@ -96,28 +149,27 @@
 
   assign source_row = forward_select ? forward_row : read_data;
 
-  // Step all eight lanes, saturating at +127 and -128
-  logic [7:0]  limit;
-  logic [7:0]  step;
+  // Step every enabled lane by one or two, saturating at +127 and -128
   logic [63:0] stepped_row;
-  logic [7:0]  lane_select;
   logic [63:0] written_row;
 
-  assign limit       = rmw_taken ? 8'h7f : 8'h80;
-  assign step        = rmw_taken ? 8'h01 : 8'hff;
-  assign lane_select = 8'b1 << rmw_lane;
-
   for (genvar s = 0; s < 8; s++) begin : g_lane
     logic [7:0] weight;
+    logic [7:0] limit;
+    logic [7:0] step;
     logic       saturated;
 
-    assign weight    = source_row[8*s +: 8];
-    assign saturated = (weight == limit);
+    assign weight = source_row[8*s +: 8];
+    assign limit  = lane_taken[s] ? 8'h7f : 8'h80;
+    assign step   = lane_taken[s] ? {6'b000000, lane_double[s], !lane_double[s]} : {7'b1111111, !lane_double[s]};
+
+    // Saturate a double step one short of the limit as well
+    assign saturated = (weight[7:1] == limit[7:1]) & (lane_double[s] | (weight[0] == limit[0]));
 
     // Write zero during the sweep, folded into the saturation select
-    assign stepped_row[8*s +: 8] = ({8{!sweep_active & saturated}} & weight)
+    assign stepped_row[8*s +: 8] = ({8{!sweep_active & saturated}} & limit)
                                  | ({8{!sweep_active & !saturated}} & (weight + step));
-    assign written_row[8*s +: 8] = lane_select[s] ? stepped_row[8*s +: 8] : weight;
+    assign written_row[8*s +: 8] = lane_enable[s] ? stepped_row[8*s +: 8] : weight;
   end
 
   // Keep the written row for the next update
@@ -134,7 +186,8 @@
     forward_row <= written_row;
   end
 
-  // Share the write port between the sweep and the update
+  // Share the write port between the sweep and the update.
+  // The lane enables hold their last operation while the register is idle, so rmw_valid qualifies the mask.
   logic        write_enable;
   logic [6:0]  write_address;
   logic [63:0] write_mask;
@@ -143,7 +196,7 @@
   assign write_address = sweep_active ? sweep_word : rmw_word;
 
   for (genvar s = 0; s < 8; s++) begin : g_mask
-    assign write_mask[8*s +: 8] = {8{sweep_active | lane_select[s]}};
+    assign write_mask[8*s +: 8] = {8{sweep_active | (rmw_valid & lane_enable[s])}};
   end
 
   // Read for the lookup first, else for the oldest update
diff -ruN a/rtl/bpu_update_queue.sv b/rtl/bpu_update_queue.sv
--- a/rtl/bpu_update_queue.sv
+++ b/rtl/bpu_update_queue.sv
@@ -15,41 +15,51 @@
   output logic        head_valid,
   output logic        leave_valid,
   output logic [6:0]  leave_word,
-  output logic [2:0]  leave_lane,
-  output logic        leave_taken,
-  output logic        discard
+  output logic [2:0]  leave_first_lane,
+  output logic        leave_first_taken,
+  output logic        leave_second_valid,
+  output logic [2:0]  leave_second_lane,
+  output logic        leave_second_taken,
+  output logic        discard,
+  output logic        head_double
 );
 
-  // Queued update
+  // Word and first request of an entry
   typedef struct packed {
     logic [6:0] word;
-    logic [2:0] lane;
-    logic       taken;
-  } update_t;
-
-  logic    [DEPTH-1:0] entry_valid;
-  update_t [DEPTH-1:0] entry;
-  logic    [DEPTH-1:0] tail;
-  logic    [DEPTH-1:0] match;
-  logic    [DEPTH-1:0] match_prefix;
-  logic    [DEPTH-1:0] oldest;
-  logic    [DEPTH-1:0] shift;
-  update_t             found;
-
-  // Order this cycle's pushes, branch 0 first
-  logic    first_valid;
-  logic    second_valid;
-  update_t branch0;
-  update_t branch1;
-  update_t first_entry;
-  update_t second_entry;
-
-  assign branch0      = {push_word[6:0], push_lane[2:0], push_taken[0]};
-  assign branch1      = {push_word[13:7], push_lane[5:3], push_taken[1]};
-  assign first_valid  = push_valid[0] | push_valid[1];
-  assign second_valid = push_valid[0] & push_valid[1];
-  assign first_entry  = push_valid[0] ? branch0 : branch1;
-  assign second_entry = branch1;
+    logic [2:0] first_lane;
+    logic       first_taken;
+  } entry_t;
+
+  // Second request of an entry, and whether the entry is the youngest of its word
+  typedef struct packed {
+    logic       second_valid;
+    logic [2:0] second_lane;
+    logic       second_taken;
+    logic       last;
+  } merge_t;
+
+  logic   [DEPTH-1:0] entry_valid;
+  entry_t [DEPTH-1:0] entry;
+  merge_t [DEPTH-1:0] merge;
+  logic   [DEPTH-1:0] tail;
+  logic   [DEPTH-1:0] match;
+  logic   [DEPTH-1:0] match_prefix;
+  logic   [DEPTH-1:0] oldest;
+  logic   [DEPTH-1:0] shift;
+  entry_t             found;
+  merge_t             found_merge;
+
+  // Split the pushes, branch 0 the older
+  logic [6:0] branch_word [2];
+  logic [2:0] branch_lane [2];
+  logic       branch_taken [2];
+
+  for (genvar b = 0; b < 2; b++) begin : g_branch
+    assign branch_word[b]  = push_word[7*b +: 7];
+    assign branch_lane[b]  = push_lane[3*b +: 3];
+    assign branch_taken[b] = push_taken[b];
+  end
 
   // Find the first free entry
   assign tail[0] = !entry_valid[0];
@@ -108,38 +118,154 @@
   // Shift down from the leaving entry, or from the head when no lookup reads this half
   assign shift = lookup_valid ? match_prefix : {DEPTH{entry_valid[0]}};
 
+  // Find the fold targets of each push: the youngest entry of its word, if it has room.
+  // A starved head is never a target. It leaves in this cycle whether or not it is discarded, and the registered
+  // flag keeps the lookup compare out of the fold logic, at the cost of a rare missed fold.
+  logic [DEPTH-1:0] open;
+  logic [DEPTH-1:0] row_match [2];
+  logic [DEPTH-1:0] room [2];
+  logic [DEPTH-1:0] target [2];
+  logic [DEPTH-1:0] fold [2];
+  logic             same;
+  logic [1:0]       create;
+  logic             join_pair;
+  logic [DEPTH-1:0] clear;
+
+  assign open = {{(DEPTH-1){1'b1}}, !starved};
+
+  for (genvar b = 0; b < 2; b++) begin : g_target
+    for (genvar i = 0; i < DEPTH; i++) begin : g_entry_target
+      logic opposite;
+
+      assign opposite        = (entry[i].first_lane == branch_lane[b]) & (entry[i].first_taken != branch_taken[b]);
+      assign row_match[b][i] = entry_valid[i] & (entry[i].word == branch_word[b]);
+      assign room[b][i]      = !merge[i].second_valid & !opposite;
+      assign target[b][i]    = row_match[b][i] & merge[i].last & open[i];
+    end
+  end
+
+  // Fold branch 0 first, then branch 1, which may join the entry that branch 0 makes
+  assign same      = push_valid[0] & push_valid[1] & (branch_word[0] == branch_word[1]);
+  assign fold[0]   = {DEPTH{push_valid[0]}} & target[0] & room[0];
+  assign create[0] = push_valid[0] & !(|fold[0]);
+  assign join_pair = same & create[0] & !((branch_lane[0] == branch_lane[1]) & (branch_taken[0] != branch_taken[1]));
+  assign fold[1]   = {DEPTH{push_valid[1] & !same}} & target[1] & room[1];
+  assign create[1] = push_valid[1] & !(|fold[1]) & !join_pair;
+
+  // Pass last to a new entry of the word
+  assign clear = (target[0] & {DEPTH{create[0]}}) | (target[1] & {DEPTH{create[1]}});
+
+  // Apply this cycle's folds and clears to every entry.
+  // The second request is taken from a push whenever the entry has none, because second_valid qualifies it.
+  merge_t [DEPTH-1:0] folded;
+
+  for (genvar i = 0; i < DEPTH; i++) begin : g_folded
+    assign folded[i].second_valid = merge[i].second_valid | fold[0][i] | fold[1][i];
+    assign folded[i].second_lane  = merge[i].second_valid ? merge[i].second_lane : (fold[1][i] ? branch_lane[1] : branch_lane[0]);
+    assign folded[i].second_taken = merge[i].second_valid ? merge[i].second_taken : (fold[1][i] ? branch_taken[1] : branch_taken[0]);
+    assign folded[i].last         = merge[i].last & !clear[i];
+  end
+
+  // Order the new entries, branch 0 first
+  logic   add_first_valid;
+  logic   add_second_valid;
+  entry_t first_entry;
+  merge_t first_merge;
+  entry_t second_entry;
+  merge_t second_merge;
+
+  assign add_first_valid  = create[0] | create[1];
+  assign add_second_valid = create[0] & create[1];
+
+  assign first_entry.word         = create[0] ? branch_word[0] : branch_word[1];
+  assign first_entry.first_lane   = create[0] ? branch_lane[0] : branch_lane[1];
+  assign first_entry.first_taken  = create[0] ? branch_taken[0] : branch_taken[1];
+  assign first_merge.second_valid = create[0] & join_pair;
+  assign first_merge.second_lane  = branch_lane[1];
+  assign first_merge.second_taken = branch_taken[1];
+  assign first_merge.last         = !(create[0] & same & create[1]);
+
+  assign second_entry.word         = branch_word[1];
+  assign second_entry.first_lane   = branch_lane[1];
+  assign second_entry.first_taken  = branch_taken[1];
+  assign second_merge.second_valid = 1'b0;
+  assign second_merge.second_lane  = branch_lane[1];
+  assign second_merge.second_taken = branch_taken[1];
+  assign second_merge.last         = 1'b1;
+
   // Select the oldest match
   always_comb begin
-    found = '0;
+    found       = '0;
+    found_merge = '0;
     for (int i = 0; i < DEPTH; i++) begin
-      found = found | (oldest[i] ? entry[i] : '0);
+      found       = found | (oldest[i] ? entry[i] : '0);
+      found_merge = found_merge | (oldest[i] ? merge[i] : '0);
     end
   end
 
   // Release one entry to the read-modify-write
+  entry_t leaving;
+  merge_t leaving_merge;
+
+  assign leaving       = lookup_valid ? found : entry[0];
+  assign leaving_merge = lookup_valid ? found_merge : merge[0];
+
   assign head_valid  = entry_valid[0];
   assign leave_valid = lookup_valid ? (match_prefix[DEPTH-1] & !discard) : entry_valid[0];
   assign leave_word  = lookup_valid ? lookup_word : entry[0].word;
-  assign leave_lane  = lookup_valid ? found.lane : entry[0].lane;
-  assign leave_taken = lookup_valid ? found.taken : entry[0].taken;
+
+  // Add a push that joins the leaving entry as its second request
+  logic [1:0] join_leaving;
+
+  for (genvar b = 0; b < 2; b++) begin : g_join
+    assign join_leaving[b] = lookup_valid ? |(fold[b] & oldest) : fold[b][0];
+  end
+
+  assign leave_first_lane   = leaving.first_lane;
+  assign leave_first_taken  = leaving.first_taken;
+  assign leave_second_valid = leaving_merge.second_valid | (|join_leaving);
+  assign leave_second_lane  = ({3{join_leaving[0]}} & branch_lane[0])
+                            | ({3{join_leaving[1]}} & branch_lane[1])
+                            | ({3{leaving_merge.second_valid}} & leaving_merge.second_lane);
+  assign leave_second_taken = (join_leaving[0] & branch_taken[0])
+                            | (join_leaving[1] & branch_taken[1])
+                            | (leaving_merge.second_valid & leaving_merge.second_taken);
+
+  // Report the request count of the head for a discard
+  assign head_double = merge[0].second_valid;
+
+  // Second requests and last flags, which a fold changes without a load, on one clock gate for the queue
+  logic merge_clock;
+
+  bpu_clock_gate u_merge_gate (
+    .clk       (clk),
+    .enable    ((|push_valid) | shift[DEPTH-1] | !rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (merge_clock)
+  );
 
   // Entries, each on its own clock gate
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
-    logic    tail_below;
-    logic    above_valid;
-    update_t above_entry;
-    logic    hold_load;
-    logic    shift_load;
-    logic    shift_valid;
-    logic    take_above;
-    logic    take_first;
-    logic    take_second;
-    logic    load;
-    logic    next_valid;
-    update_t next_entry;
-    logic    entry_clock;
-    logic    valid_q;
-    update_t entry_q;
+    logic   tail_below;
+    logic   above_valid;
+    entry_t above_entry;
+    merge_t above_merge;
+    logic   hold_load;
+    logic   shift_load;
+    logic   hold_valid;
+    logic   shift_valid;
+    logic   take_above;
+    logic   take_first;
+    logic   take_second;
+    logic   take_self;
+    logic   load;
+    logic   next_valid;
+    entry_t next_entry;
+    merge_t next_merge;
+    logic   entry_clock;
+    logic   valid_q;
+    entry_t entry_q;
+    merge_t merge_q;
 
     if (i == 0) begin : g_bottom
       assign tail_below = 1'b0;
@@ -150,25 +276,34 @@
     if (i == DEPTH - 1) begin : g_top
       assign above_valid = 1'b0;
       assign above_entry = '0;
+      assign above_merge = '0;
     end else begin : g_lower
       assign above_valid = entry_valid[i+1];
       assign above_entry = entry[i+1];
+      assign above_merge = folded[i+1];
     end
 
-    // Load a push at the tail, or the entry above when an entry at or below leaves
-    assign hold_load   = (tail[i] & first_valid) | (tail_below & second_valid);
-    assign shift_load  = entry_valid[i] | (tail[i] & second_valid);
-    assign shift_valid = above_valid | (entry_valid[i] & first_valid) | (tail[i] & second_valid);
+    // Load the tail on any push, or the entry above when an entry at or below leaves.
+    // Whether a push takes an entry is known late, so it steers the valid bit and not the clock gate.
+    assign hold_load   = (tail[i] & (|push_valid)) | (tail_below & (&push_valid));
+    assign shift_load  = entry_valid[i] | (tail[i] & (&push_valid));
+    assign hold_valid  = entry_valid[i] | (tail[i] & add_first_valid) | (tail_below & add_second_valid);
+    assign shift_valid = above_valid | (entry_valid[i] & add_first_valid) | (tail[i] & add_second_valid);
     assign load        = shift[i] ? shift_load : hold_load;
-    assign next_valid  = shift[i] ? shift_valid : 1'b1;
+    assign next_valid  = shift[i] ? shift_valid : hold_valid;
 
     // Select the source one-hot, so that each bit is a single AND-OR
     assign take_above  = shift[i] & above_valid;
     assign take_first  = shift[i] ? (entry_valid[i] & !above_valid) : tail[i];
     assign take_second = shift[i] ? tail[i] : tail_below;
-    assign next_entry  = ({$bits(update_t){take_above}} & above_entry)
-                       | ({$bits(update_t){take_first}} & first_entry)
-                       | ({$bits(update_t){take_second}} & second_entry);
+    assign take_self   = !shift[i] & entry_valid[i];
+    assign next_entry  = ({$bits(entry_t){take_above}} & above_entry)
+                       | ({$bits(entry_t){take_first}} & first_entry)
+                       | ({$bits(entry_t){take_second}} & second_entry);
+    assign next_merge  = ({$bits(merge_t){take_above}} & above_merge)
+                       | ({$bits(merge_t){take_self}} & folded[i])
+                       | ({$bits(merge_t){take_first}} & first_merge)
+                       | ({$bits(merge_t){take_second}} & second_merge);
 
     bpu_clock_gate u_entry_gate (
       .clk       (clk),
@@ -189,8 +324,47 @@
       entry_q <= next_entry;
     end
 
+    always_ff @(posedge merge_clock) begin
+      merge_q <= next_merge;
+    end
+
     assign entry_valid[i] = valid_q;
     assign entry[i]       = entry_q;
+    assign merge[i]       = merge_q;
+  end
+
+`ifndef SYNTHESIS
+  // Checks start after the first reset: in a gate-level run of the hierarchy, rst_n comes from the top's reset
+  // synchronizer and can read 1 before any reset has cleared the queue
+  logic reset_seen = 1'b0;
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // Check that exactly one entry of each queued word is marked last, and that no lane of an entry holds both
+  // directions
+  function automatic int last_count(input logic [6:0] word);
+    last_count = 0;
+    for (int j = 0; j < DEPTH; j++) begin
+      if (entry_valid[j] && entry[j].word == word && merge[j].last) begin
+        last_count = last_count + 1;
+      end
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (reset_seen && rst_n) begin
+      for (int i = 0; i < DEPTH; i++) begin
+        if (entry_valid[i]) begin
+          assert (last_count(entry[i].word) == 1);
+          assert (!merge[i].second_valid || merge[i].second_lane != entry[i].first_lane
+                  || merge[i].second_taken == entry[i].first_taken);
+        end
+      end
+    end
   end
+`endif
 
 endmodule
