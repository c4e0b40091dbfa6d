// Credit view of a table half

module bpu_half_view #(
  parameter int DEPTH = bpu_pkg::UPDATE_QUEUE_DEPTH
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] push_valid,
  input logic       rmw_valid,
  input logic       discarded
);

  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       pushes;
  logic [7:0]       entries;
  logic [7:0]       queued;
  logic [7:0]       pending;
  logic             full;
  logic             shape_ok;

  assign entry_valid = u_queue.entry_valid;

  // Count requests offered, queued and awaiting their credit
  always_comb begin
    entries = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entries = entries + 8'(entry_valid[i]);
    end
  end

  assign pushes  = 8'(push_valid[0]) + 8'(push_valid[1]);
  assign queued  = entries;
  assign pending = 8'(rmw_valid) + 8'(discarded);
  assign full    = &entry_valid;

  // Check that valid entries fill the queue from the head, and that a half returns one credit a cycle at most
  assign shape_ok = ((entry_valid & (entry_valid + 1'b1)) == '0) && !(rmw_valid && discarded);

  // Mark every cycle after the half's first reset
  logic queue_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_reset_seen <= 1'b1;
    end
  end

endmodule

bind bpu_table_half bpu_half_view #(.DEPTH(UPDATE_QUEUE_DEPTH)) u_credit_view (.*);
