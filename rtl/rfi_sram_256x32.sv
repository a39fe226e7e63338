// -----------------------------------------------------------------------------
// rfi_sram_256x32.sv
// Wrapper for one 256x32 1RW+1R SRAM macro
// -----------------------------------------------------------------------------

module rfi_sram_256x32 #(
  parameter bit GATED     = 1'b0,
  parameter bit USE_PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic        macro_clk;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  // macro clock, stopped while both ports are idle
  if (GATED) begin : g_gate
    rfi_clock_gate u_gate (
      .clk     (clk),
      .enable  (en0 | en1),
      .scan_en (scan_en),
      .gclk    (macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (macro_clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (USE_PORT1 ? macro_clk : 1'b0),
    .csb1   (USE_PORT1 ? ~en1 : 1'b1),
    .addr1  (USE_PORT1 ? addr1 : 8'd0),
    .dout1  (dout1)
  );

  // read registers next to the macro, no logic in front
  always_ff @(posedge clk) begin
    dout0_q <= dout0;
  end

  if (USE_PORT1) begin : g_port1
    always_ff @(posedge clk) begin
      dout1_q <= dout1;
    end
  end else begin : g_no_port1
    assign dout1_q = 32'd0;
  end

  // In test mode the write data stand in for the macro, so that the logic
  // behind it is controllable during scan capture.
  assign rdata0 = test_mode ? wdata0 : dout0_q;
  assign rdata1 = test_mode ? wdata0 : dout1_q;

endmodule
