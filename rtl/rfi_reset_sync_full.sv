// -----------------------------------------------------------------------------
// rfi_reset_sync_full.sv
// Reset synchronizer, synchronous assertion and release
// -----------------------------------------------------------------------------

module rfi_reset_sync_full (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Both edges are taken on clk, so logic that drives SRAM pins and clock-gate
  // enables sees reset only at a clock edge and a macro write is never cut.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
