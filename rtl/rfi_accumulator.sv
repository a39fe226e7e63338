// -----------------------------------------------------------------------------
// rfi_accumulator.sv
// Accumulator in short segments with registered carries
// -----------------------------------------------------------------------------

module rfi_accumulator #(
  parameter int WIDTH   = 35,
  parameter int SEGMENT = 12
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] sum
);

  localparam int COUNT = (WIDTH + SEGMENT - 1) / SEGMENT;

  logic [COUNT-1:0] carry;

  // Each segment adds its slice and the carry that the segment below
  // produced one clock earlier. The sum is exact once COUNT clocks of zero
  // input have passed after the last value.
  for (genvar j = 0; j < COUNT; j++) begin : g_segment
    localparam int LOW  = j * SEGMENT;
    localparam int BITS = (j == COUNT - 1) ? WIDTH - LOW : SEGMENT;

    logic [BITS-1:0] part;
    logic            carry_in;

    if (j == 0) begin : g_first
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = carry[j-1];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        part     <= '0;
        carry[j] <= 1'b0;
      end else begin
        {carry[j], part} <= {1'b0, part} + {1'b0, value[LOW +: BITS]} + (BITS + 1)'(carry_in);
      end
    end

    assign sum[LOW +: BITS] = part;
  end

endmodule
