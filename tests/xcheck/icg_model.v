// ICGx2_ASAP7_75t_L stand-in for the testbench and the four-state check

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Open the latch while the clock is low
  // An unknown clock makes the latch unknown unless it already holds the enable, so that an X clock is never
  // read as a closed latch.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch <= ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch <= 1'bx;
    end
  end

  // Gate the clock, passing no edge on an unknown enable
  // Icarus takes a rise from 0 to X as a rising edge, so the register behind the gate would load, its reset value
  // included, as if the enable were 1. Holding the clock low instead leaves that register unknown, which shows a
  // gate whose enable does not see the reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
