// Credit view of a table half, merged revision

module bpu_half_view #(
  parameter int DEPTH = bpu_pkg::UPDATE_QUEUE_DEPTH
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] push_valid,
  input logic [1:0] credit_count
);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] second_valid;
  logic [7:0]       pushes;
  logic [7:0]       entries;
  logic [7:0]       queued;
  logic [7:0]       pending;
  logic             full;
  logic             shape_ok;

  assign entry_valid = u_queue.entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign second_valid[i] = u_queue.merge[i].second_valid;
  end

  // Weigh every entry by its requests, and find the entry that leaves
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] leaving;
  logic [7:0]       weight [DEPTH];
  logic [7:0]       leaving_weight;

  assign shift = u_queue.shift;

  for (genvar i = 0; i < DEPTH; i++) begin : g_weight
    assign weight[i] = 8'(entry_valid[i]) + 8'(entry_valid[i] & second_valid[i]);
    if (i == 0) begin : g_head
      assign leaving[i] = shift[i];
    end else begin : g_body
      assign leaving[i] = shift[i] & !shift[i-1];
    end
  end

  always_comb begin
    leaving_weight = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leaving_weight = leaving_weight | (leaving[i] ? weight[i] : 8'd0);
    end
  end

  // Carry the count of requests up to and including each entry as a register of its own.
  // A count summed over the whole queue at every step makes the solver match the sums across a shift from any
  // entry, which did not end at a depth of 20. Each running count is checked against its neighbour instead.
  logic [7:0]       prefix [DEPTH];
  logic [7:0]       prefix_next [DEPTH];
  logic [7:0]       added [DEPTH];
  logic [DEPTH-1:0] prefix_ok;

  for (genvar i = 0; i < DEPTH; i++) begin : g_prefix
    logic [7:0] landing;
    logic [7:0] created;
    logic [7:0] kept;
    logic [7:0] below;

    // Count this cycle's requests that end up in entry i
    if (i == DEPTH - 1) begin : g_top
      assign landing = shift[i] ? 8'd0 : 8'(u_queue.fold[0][i]) + 8'(u_queue.fold[1][i]);
      assign kept    = shift[i] ? prefix[i] - leaving_weight : prefix[i];
    end else begin : g_lower
      assign landing = shift[i] ? 8'(u_queue.fold[0][i+1]) + 8'(u_queue.fold[1][i+1])
                                : 8'(u_queue.fold[0][i]) + 8'(u_queue.fold[1][i]);
      assign kept    = shift[i] ? prefix[i+1] - leaving_weight : prefix[i];
    end

    assign created = (u_queue.g_entry[i].take_first & u_queue.add_first_valid
                      ? 8'd1 + 8'(u_queue.first_merge.second_valid) : 8'd0)
                   + 8'(u_queue.g_entry[i].take_second & u_queue.add_second_valid);

    if (i == 0) begin : g_first
      assign added[i] = landing + created;
      assign below    = 8'd0;
    end else begin : g_next
      assign added[i] = added[i-1] + landing + created;
      assign below    = prefix[i-1];
    end

    assign prefix_next[i] = kept + added[i];
    assign prefix_ok[i]   = prefix[i] == below + weight[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefix[i] <= 8'd0;
      end else begin
        prefix[i] <= prefix_next[i];
      end
    end
  end

  // Count requests offered, queued and awaiting their credit, two to an entry at most
  always_comb begin
    entries = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entries = entries + 8'(entry_valid[i]);
    end
  end

  assign queued  = prefix[DEPTH-1];
  assign pushes  = 8'(push_valid[0]) + 8'(push_valid[1]);
  assign pending = 8'(credit_count);
  assign full    = &entry_valid;

  // Check that valid entries fill the queue from the head, that the running counts match the entries, and that
  // the credit count is 0, 1 or 2
  assign shape_ok = ((entry_valid & (entry_valid + 1'b1)) == '0) && (&prefix_ok) && credit_count != 2'd3;

  // Mark every cycle after the half's first reset
  logic queue_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_reset_seen <= 1'b1;
    end
  end

  // Let each push find one fold target at most.
  // This follows from the queue proof (bpu_queue_check.sv), which shows that no two valid entries of one word
  // carry the last flag after the first reset, and it is assumed here rather than proven again.
  logic [DEPTH-1:0] target [2];

  assign target[0] = u_queue.target[0];
  assign target[1] = u_queue.target[1];

  always_comb begin
    if (queue_reset_seen) begin
      single_target_0 : assume ((target[0] & (target[0] - 1'b1)) == '0);
      single_target_1 : assume ((target[1] & (target[1] - 1'b1)) == '0);
    end
  end

endmodule

bind bpu_table_half bpu_half_view #(.DEPTH(UPDATE_QUEUE_DEPTH)) u_credit_view (.*);
