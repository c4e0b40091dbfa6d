// Last flags of the update queue

module bpu_queue_check #(
  parameter int DEPTH = bpu_pkg::UPDATE_QUEUE_DEPTH
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  // Hold scan shift off, as the top's proof does
  always_comb begin
    assume (!scan_en);
  end

  // Mark every cycle after the queue's first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Choose one word for the whole run.
  // The register has no reset, so the solver picks its value, and a proof for this word holds for every word.
  logic [6:0] chosen;

  always_ff @(posedge clk) begin
    chosen <= chosen;
  end

  // Mark the valid entries of that word that carry the last flag
  logic [DEPTH-1:0] marked;

  for (genvar i = 0; i < DEPTH; i++) begin : g_mark
    assign marked[i] = bpu_update_queue.entry_valid[i] && bpu_update_queue.entry[i].word == chosen
                    && bpu_update_queue.merge[i].last;
  end

  // Check that valid entries fill the queue from the head and that one entry of the word is marked at most
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      head_fill   : assert ((bpu_update_queue.entry_valid & (bpu_update_queue.entry_valid + 1'b1)) == '0);
      single_last : assert ((marked & (marked - 1'b1)) == '0);
    end
  end

endmodule

bind bpu_update_queue bpu_queue_check #(.DEPTH(DEPTH)) u_queue_check (.*);
