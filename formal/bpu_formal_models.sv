// Formal stand-ins for the SRAM, the AHB slave and the clock gate

// Cut the SRAM: its read data is free in every cycle
(* blackbox *)
module bpu_sram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);
endmodule

// Cut the fabric side: the configuration and status handshakes are free in every cycle
(* blackbox *)
module bpu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic [31:0] hwdata,
  input  logic        hwrite,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  output logic        config_request,
  output logic [9:0]  config_data,
  input  logic        config_acknowledge,
  input  logic        status_request,
  input  logic [64:0] status_data,
  output logic        status_acknowledge,
  input  logic        status_stale
);
endmodule

// Give the clock gate's enable as seen at the rising edge of clk.
// The copy of the RTL that the proof reads clocks every gated register from clk with this output as its enable,
// which is what the ICG's low-phase latch gives in a zero-delay model.
module bpu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = enable | scan_en;

endmodule
