// -----------------------------------------------------------------------------
// rfi_reset_sync_pair.sv
// Reset synchronizer with asynchronous and synchronous outputs
// -----------------------------------------------------------------------------

module rfi_reset_sync_pair (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_out_n
);

  // Release synchronizer
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Both outputs follow stage2 by two clocks, so one synchronizer decides the
  // release edge of both. The synchronous pair samples stage2 twice because
  // stage2 falls at any time when rst_in_n is asserted.
  logic [1:0] async_hold;
  logic [1:0] sync_hold;

  // In test_mode the port clears the pair, so that shifting stage2 cannot.
  logic hold_clear_n;

  assign hold_clear_n = test_mode ? rst_in_n : stage2;

  always_ff @(posedge clk or negedge hold_clear_n) begin
    if (!hold_clear_n) begin
      async_hold <= '0;
    end else begin
      async_hold <= {async_hold[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    sync_hold <= {sync_hold[0], stage2};
  end

  // scan drives both reset nets directly
  assign rst_out_n       = test_mode ? rst_in_n : async_hold[1];
  assign rst_sync_out_n  = test_mode ? rst_in_n : sync_hold[1];

endmodule
