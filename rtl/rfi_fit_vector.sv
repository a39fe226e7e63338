// -----------------------------------------------------------------------------
// rfi_fit_vector.sv
// CORDIC vectoring: chirp rate and carrier offset
// -----------------------------------------------------------------------------

module rfi_fit_vector #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_sram_n,
  input  logic                          start,
  input  logic signed [2*FIT_WIDTH+8:0] chirp_re,
  input  logic signed [2*FIT_WIDTH+8:0] chirp_im,
  input  logic signed [2*FIT_WIDTH+8:0] offset_re,
  input  logic signed [2*FIT_WIDTH+8:0] offset_im,
  output logic                          done,
  output logic [31:0]                   chirp,
  output logic [31:0]                   offset
);

  localparam int VW    = 2 * FIT_WIDTH + 9;
  localparam int SW    = 24;
  localparam int DW    = 26;
  localparam int STEPS = 24;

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
      16 : return 32'd10430;
      17 : return 32'd5215;
      18 : return 32'd2608;
      19 : return 32'd1304;
      20 : return 32'd652;
      21 : return 32'd326;
      22 : return 32'd163;
      23 : return 32'd81;
      default: return 'x;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Normalization, the chirp sum first and the offset sum one clock later
  // ---------------------------------------------------------------------------

  logic signed [VW-1:0] second_re;
  logic signed [VW-1:0] second_im;
  logic [3:0]           stage;
  logic signed [VW-1:0] norm_re;
  logic signed [VW-1:0] norm_im;
  logic [VW-1:0]        magnitude;
  logic                 norm_zero;
  logic [5:0]           shift;
  logic [5:0]           shift_next;
  logic signed [VW-1:0] shifted_re;
  logic signed [VW-1:0] shifted_im;
  logic signed [SW-1:0] slice_re;
  logic signed [SW-1:0] slice_im;
  logic                 slice_zero;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], start};
    end
  end

  // magnitude bound from one's complements
  always_ff @(posedge clk) begin
    if (start) begin
      second_re <= offset_re;
      second_im <= offset_im;
      norm_re   <= chirp_re;
      norm_im   <= chirp_im;
      magnitude <= (chirp_re ^ {VW{chirp_re[VW-1]}}) | (chirp_im ^ {VW{chirp_im[VW-1]}});
      norm_zero <= (chirp_re == '0) && (chirp_im == '0);
    end else begin
      norm_re   <= second_re;
      norm_im   <= second_im;
      magnitude <= (second_re ^ {VW{second_re[VW-1]}}) | (second_im ^ {VW{second_im[VW-1]}});
      norm_zero <= (second_re == '0) && (second_im == '0);
    end
  end

  // left shift that puts the leading bit at VW-3
  always_comb begin
    shift_next = 6'(VW - 3);
    for (int b = 0; b < VW; b++) begin
      if (magnitude[b]) begin
        shift_next = (b >= VW - 3) ? 6'd0 : 6'(VW - 3 - b);
      end
    end
  end

  logic signed [VW-1:0] hold_re;
  logic signed [VW-1:0] hold_im;
  logic                 hold_zero;

  always_ff @(posedge clk) begin
    shift     <= shift_next;
    hold_re   <= norm_re;
    hold_im   <= norm_im;
    hold_zero <= norm_zero;
  end

  assign shifted_re = hold_re <<< shift;
  assign shifted_im = hold_im <<< shift;

  always_ff @(posedge clk) begin
    slice_re   <= shifted_re[VW-1 -: SW];
    slice_im   <= shifted_im[VW-1 -: SW];
    slice_zero <= hold_zero;
  end

  // ---------------------------------------------------------------------------
  // Two contexts, iterated alternately in a two-stage loop
  // ---------------------------------------------------------------------------

  logic signed [DW-1:0] x [2];
  logic signed [DW-1:0] y [2];
  logic [31:0]          z [2];
  logic [1:0]           zero;
  logic                 iterating;
  logic [5:0]           count;
  logic                 sel_a;
  logic [4:0]           step_a;
  logic                 valid_a;
  logic                 up_a;
  logic signed [DW-1:0] x_shift_a;
  logic signed [DW-1:0] y_shift_a;
  logic signed [DW-1:0] load_x;
  logic signed [DW-1:0] load_y;

  assign load_x = DW'(slice_re);
  assign load_y = DW'(slice_im);

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      iterating <= 1'b0;
      count     <= '0;
      valid_a   <= 1'b0;
    end else begin
      valid_a <= iterating;
      if (stage[3]) begin
        iterating <= 1'b1;
        count     <= '0;
      end else if (iterating) begin
        count <= count + 6'd1;
        if (count == 6'(2 * STEPS - 1)) begin
          iterating <= 1'b0;
        end
      end
    end
  end

  // stage A: shifted copies of one context
  always_ff @(posedge clk) begin
    sel_a     <= count[0];
    step_a    <= count[5:1];
    up_a      <= !y[count[0]][DW-1];
    x_shift_a <= x[count[0]] >>> count[5:1];
    y_shift_a <= y[count[0]] >>> count[5:1];
  end

  // Stage B updates the context that stage A read one clock earlier, while
  // stage A reads the other context, so neither reads a value in flight.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if ((stage[2] && c == 0) || (stage[3] && c == 1)) begin
        zero[c] <= slice_zero;
        if (slice_re[SW-1]) begin
          x[c] <= -load_x;
          y[c] <= -load_y;
          z[c] <= 32'h8000_0000;
        end else begin
          x[c] <= load_x;
          y[c] <= load_y;
          z[c] <= '0;
        end
      end else if (valid_a && sel_a == c[0]) begin
        if (up_a) begin
          x[c] <= x[c] + y_shift_a;
          y[c] <= y[c] - x_shift_a;
          z[c] <= z[c] + atan_turns(step_a);
        end else begin
          x[c] <= x[c] - y_shift_a;
          y[c] <= y[c] + x_shift_a;
          z[c] <= z[c] - atan_turns(step_a);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chirp from the lag-16 angle, offset corrected to the window centre
  // ---------------------------------------------------------------------------

  logic [2:0]  finish;
  logic [31:0] chirp_angle;
  logic [31:0] offset_angle;
  logic [31:0] partial;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      finish <= '0;
      done   <= 1'b0;
    end else begin
      finish <= {finish[1:0], valid_a && !iterating && sel_a};
      done   <= finish[2];
    end
  end

  always_ff @(posedge clk) begin
    if (finish[0]) begin
      chirp_angle  <= zero[0] ? 32'd0 : 32'($signed(z[0]) >>> 4);
      offset_angle <= zero[1] ? 32'd0 : z[1];
    end
    if (finish[1]) begin
      partial <= offset_angle + chirp_angle;
    end
    if (finish[2]) begin
      chirp  <= chirp_angle;
      offset <= partial - (chirp_angle << 7);
    end
  end

endmodule
