// Credit view of a table half, merged revision

module bpu_half_view #(
  parameter int DEPTH = bpu_pkg::UPDATE_QUEUE_DEPTH
) (
  input logic [1:0] push_valid,
  input logic [1:0] credit_count
);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] second_valid;
  logic [DEPTH-1:0] last;
  logic [6:0]       word [DEPTH];
  logic [DEPTH-1:0] last_ok;
  logic [7:0]       pushes;
  logic [7:0]       entries;
  logic [7:0]       queued;
  logic [7:0]       pending;
  logic             full;
  logic             shape_ok;

  assign entry_valid = u_queue.entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign second_valid[i] = u_queue.merge[i].second_valid;
    assign last[i]         = u_queue.merge[i].last;
    assign word[i]         = u_queue.entry[i].word;
  end

  // Find the last flag on exactly the youngest valid entry of each word, so that a push folds into one entry at most
  for (genvar i = 0; i < DEPTH; i++) begin : g_last
    logic [DEPTH-1:0] younger;

    for (genvar j = 0; j < DEPTH; j++) begin : g_other
      assign younger[j] = j > i && entry_valid[j] && word[j] == word[i];
    end

    assign last_ok[i] = !entry_valid[i] || last[i] == (younger == '0);
  end

  // Count requests offered, queued and awaiting their credit, two to an entry at most
  always_comb begin
    entries = '0;
    queued  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entries = entries + 8'(entry_valid[i]);
      queued  = queued + 8'(entry_valid[i]) + 8'(entry_valid[i] & second_valid[i]);
    end
  end

  assign pushes  = 8'(push_valid[0]) + 8'(push_valid[1]);
  assign pending = 8'(credit_count);
  assign full    = &entry_valid;

  // Check that valid entries fill the queue from the head, that only the youngest entry of a word is last, and that the credit
  // count is 0, 1 or 2
  assign shape_ok = ((entry_valid & (entry_valid + 1'b1)) == '0) && (&last_ok) && credit_count != 2'd3;

endmodule

bind bpu_table_half bpu_half_view #(.DEPTH(UPDATE_QUEUE_DEPTH)) u_credit_view (.*);
