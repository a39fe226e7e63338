// -----------------------------------------------------------------------------
// rfi_multiplier.sv
// Signed multiplier in two register stages
// -----------------------------------------------------------------------------

module rfi_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int CHUNK = (B_WIDTH + 1) / 2;
  localparam int B_PAD = 2 * CHUNK;
  localparam int PART  = A_WIDTH + CHUNK + 1;
  localparam int FULL  = A_WIDTH + B_WIDTH;

  logic signed [B_PAD-1:0] b_pad;
  logic signed [PART-1:0]  part_low;
  logic signed [PART-1:0]  part_high;

  assign b_pad = B_PAD'(b);

  // partial products, the upper half carries the sign of b
  always_ff @(posedge clk) begin
    part_low  <= a * $signed({1'b0, b_pad[CHUNK-1:0]});
    part_high <= a * $signed(b_pad[B_PAD-1:CHUNK]);
  end

  // product
  always_ff @(posedge clk) begin
    product <= FULL'(part_low) + FULL'(part_high <<< CHUNK);
  end

endmodule
