// -----------------------------------------------------------------------------
// rfi_fit_rotate.sv
// Pipelined CORDIC rotator for the model words
// -----------------------------------------------------------------------------

module rfi_fit_rotate #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        in_valid,
  input  logic [7:0]                  in_index,
  input  logic [15:0]                 in_amplitude,
  input  logic [31:0]                 in_theta,
  output logic                        out_valid,
  output logic [7:0]                  out_index,
  output logic signed [FIT_WIDTH-1:0] out_re,
  output logic signed [FIT_WIDTH-1:0] out_im
);

  localparam int FW    = FIT_WIDTH;
  localparam int XW    = FW + 3;
  localparam int ZW    = FW + 7;
  localparam int SHIFT = 24 - FW;

  // atan(2^-i) in turns, 2^32 = one turn. A function, not an array
  // parameter, because Icarus takes no array parameters.
  function automatic logic [31:0] atan_turns(input int i);
    case (i)
      0  : return 32'd536870912;
      1  : return 32'd316933406;
      2  : return 32'd167458907;
      3  : return 32'd85004756;
      4  : return 32'd42667331;
      5  : return 32'd21354465;
      6  : return 32'd10679838;
      7  : return 32'd5340245;
      8  : return 32'd2670163;
      9  : return 32'd1335087;
      10 : return 32'd667544;
      11 : return 32'd333772;
      12 : return 32'd166886;
      13 : return 32'd83443;
      14 : return 32'd41722;
      15 : return 32'd20861;
      default: return 'x;
    endcase
  endfunction

  function automatic logic signed [ZW-1:0] angle_step(input int i);
    logic [31:0] rounded;
    rounded = (atan_turns(i) + (32'd1 << (SHIFT - 1))) >> SHIFT;
    return ZW'(rounded);
  endfunction

  logic signed [XW-1:0] x [FW+1];
  logic signed [XW-1:0] y [FW+1];
  logic signed [ZW-1:0] z [FW+1];
  logic        [FW:0]   valid;
  logic        [7:0]    index [FW+1];

  // ---------------------------------------------------------------------------
  // Quadrant and residual angle
  // ---------------------------------------------------------------------------

  logic [31:0]          turned;
  logic [1:0]           quadrant;
  logic signed [29:0]   residual;
  logic signed [XW-1:0] start;

  assign turned   = in_theta + 32'h2000_0000;
  assign quadrant = turned[31:30];
  assign residual = {~turned[29], turned[28:0]};
  assign start    = XW'({in_amplitude, 2'b00});

  always_ff @(posedge clk) begin
    valid[0] <= in_valid;
    index[0] <= in_index;
    z[0]     <= ZW'(residual >>> SHIFT);
    case (quadrant)
      2'd0: begin
        x[0] <= start;
        y[0] <= '0;
      end
      2'd1: begin
        x[0] <= '0;
        y[0] <= start;
      end
      2'd2: begin
        x[0] <= -start;
        y[0] <= '0;
      end
      default: begin
        x[0] <= '0;
        y[0] <= -start;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Iterations, one per stage
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < FW; i++) begin : g_stage
    always_ff @(posedge clk) begin
      valid[i+1] <= valid[i];
      index[i+1] <= index[i];
      if (!z[i][ZW-1]) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - angle_step(i);
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + angle_step(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output rounding
  // ---------------------------------------------------------------------------

  logic signed [XW-1:0] round_re;
  logic signed [XW-1:0] round_im;

  assign round_re = (x[FW] + XW'(2)) >>> 2;
  assign round_im = (y[FW] + XW'(2)) >>> 2;

  always_ff @(posedge clk) begin
    out_valid <= valid[FW];
    out_index <= index[FW];
    out_re    <= FW'(round_re);
    out_im    <= FW'(round_im);
  end

endmodule
