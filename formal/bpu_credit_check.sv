// Credit loop checks of the top

module bpu_credit_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        reset_sync_n,
  input logic        core_reset_n,
  input logic        index_reset_n,
  input logic [3:0]  bank_reset_n,
  input logic [63:0] credit_return
);

  localparam int Depth = bpu_pkg::UPDATE_QUEUE_DEPTH;

  // Hold scan shift off, which is not a functional mode
  always_comb begin
    assume (!scan_en);
  end

`ifdef MIN_RESET_CYCLES
  // Hold every low pulse of rst_n, as clk samples it, for MIN_RESET_CYCLES cycles at least
  logic [3:0] low_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 4'd0;
    end else if (low_cycles != 4'd15) begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  always_comb begin
    if (rst_n && low_cycles != 4'd0) begin
      assume (low_cycles >= 4'(`MIN_RESET_CYCLES));
    end
  end
`endif

  // Count the first three cycles, while the synchronizer and the reset copies still hold their power-up values
  logic [1:0] settle = 2'd0;

  always_ff @(posedge clk) begin
    if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // Mark every cycle after the first core reset that came from rst_n
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (settle == 2'd3 && !core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Gather each half's counts, half h = 2 * table + (bit 0 of the row)
  logic [7:0] credit [32];
  logic [7:0] issued [32];
  logic [7:0] pushes [32];
  logic [7:0] entries [32];
  logic [7:0] queued [32];
  logic [7:0] pending [32];
  logic [7:0] returned [32];
  logic       full [32];
  logic       shape_ok [32];
  logic       half_reset_seen [32];
  logic [3:0] side_reset_n;

  for (genvar h = 0; h < 32; h++) begin : g_half
    localparam int Table = h / 2;
    localparam logic Half = 1'(h % 2);

    assign credit[h]   = 8'(u_index.u_credits.credit[h]);
    assign issued[h]   = 8'(u_index.update_valid[0] & (u_index.update_row[8*Table] == Half))
                       + 8'(u_index.update_valid[1] & (u_index.update_row[128+8*Table] == Half));
    assign returned[h] = 8'(credit_return[2*h +: 2]);
  end

  for (genvar j = 0; j < 4; j++) begin : g_table
    for (genvar b = 0; b < 2; b++) begin : g_side
      localparam int H = 2 * j + b;

      assign pushes[H]      = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.pushes;
      assign pushes[8+H]    = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.pushes;
      assign pushes[16+H]   = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.pushes;
      assign pushes[24+H]   = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.pushes;
      assign entries[H]     = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.entries;
      assign entries[8+H]   = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.entries;
      assign entries[16+H]  = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.entries;
      assign entries[24+H]  = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.entries;
      assign queued[H]      = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.queued;
      assign queued[8+H]    = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.queued;
      assign queued[16+H]   = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.queued;
      assign queued[24+H]   = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.queued;
      assign pending[H]     = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.pending;
      assign pending[8+H]   = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.pending;
      assign pending[16+H]  = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.pending;
      assign pending[24+H]  = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.pending;
      assign full[H]        = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.full;
      assign full[8+H]      = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.full;
      assign full[16+H]     = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.full;
      assign full[24+H]     = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.full;
      assign shape_ok[H]    = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.shape_ok;
      assign shape_ok[8+H]  = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.shape_ok;
      assign shape_ok[16+H] = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.shape_ok;
      assign shape_ok[24+H] = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.shape_ok;
      assign half_reset_seen[H]    = u_bank0.g_table[j].g_half[b].u_half.u_credit_view.queue_reset_seen;
      assign half_reset_seen[8+H]  = u_bank1.g_table[j].g_half[b].u_half.u_credit_view.queue_reset_seen;
      assign half_reset_seen[16+H] = u_bank2.g_table[j].g_half[b].u_half.u_credit_view.queue_reset_seen;
      assign half_reset_seen[24+H] = u_bank3.g_table[j].g_half[b].u_half.u_credit_view.queue_reset_seen;
    end
  end

  assign side_reset_n = {g_bank[3].side_reset_n, g_bank[2].side_reset_n, g_bank[1].side_reset_n, g_bank[0].side_reset_n};

  // Check that every registered copy of the reset agrees, since they share one input
  always_ff @(posedge clk) begin
    assert (!reset_seen || settle == 2'd3);
    if (settle != 2'd0) begin
      assert (index_reset_n == core_reset_n);
      assert (bank_reset_n == {4{core_reset_n}});
      assert (side_reset_n == {4{core_reset_n}});
    end
  end

`ifdef CHECK_HALF
  localparam int FirstHalf = `CHECK_HALF;
  localparam int LastHalf  = `CHECK_HALF;
`else
  localparam int FirstHalf = 0;
  localparam int LastHalf  = 31;
`endif

  // Check the credit loop of every half in every cycle out of reset
  for (genvar h = FirstHalf; h <= LastHalf; h++) begin : g_check
    always_ff @(posedge clk) begin
      if (reset_seen) begin
        assert (shape_ok[h]);
        assert (half_reset_seen[h]);
      end
      if (reset_seen && core_reset_n) begin
        credit_sum : assert (credit[h] + issued[h] + pushes[h] + queued[h] + pending[h] + returned[h] == 8'(Depth));
        push_full  : assert (!(full[h] && pushes[h] != 8'd0));
        push_room  : assert (entries[h] + pushes[h] <= 8'(Depth));
      end
    end
  end

endmodule

bind bpu_top bpu_credit_check u_credit_check (.*);
