// -----------------------------------------------------------------------------
// rfi_fit_project.sv
// Phase-difference sums and least-squares projection
// -----------------------------------------------------------------------------

module rfi_fit_project #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        phase_mode,
  input  logic                        clear,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic signed [9:0]           h_i,
  input  logic signed [9:0]           h_q,
  input  logic signed [9:0]           v_i,
  input  logic signed [9:0]           v_q,
  input  logic signed [FIT_WIDTH-1:0] m_re,
  input  logic signed [FIT_WIDTH-1:0] m_im,
  output logic [FIT_WIDTH+18:0]       num_h_re,
  output logic [FIT_WIDTH+18:0]       num_h_im,
  output logic [FIT_WIDTH+18:0]       num_v_re,
  output logic [FIT_WIDTH+18:0]       num_v_im,
  output logic [2*FIT_WIDTH+8:0]      energy,
  output logic [2*FIT_WIDTH+8:0]      chirp_im
);

  localparam int FW   = FIT_WIDTH;
  localparam int NW   = FW + 19;
  localparam int EW   = 2 * FW + 9;
  localparam int XP   = FW + 10;
  localparam int LAG  = 16;
  localparam int DROP = 22 - FW;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic signed [9:0]    x_h_i;
  logic signed [9:0]    x_h_q;
  logic signed [9:0]    x_v_i;
  logic signed [9:0]    x_v_q;
  logic signed [FW-1:0] op_h_re;
  logic signed [FW-1:0] op_h_im;
  logic signed [FW-1:0] op_v_re;
  logic signed [FW-1:0] op_v_im;
  logic                 valid0;

  // In the phase pass the model operand is the previous sample of the same
  // polarization, so the products are x[n] * conj(x[n-1]).
  always_ff @(posedge clk) begin
    valid0 <= in_valid;
    if (in_valid) begin
      x_h_i <= h_i;
      x_h_q <= h_q;
      x_v_i <= v_i;
      x_v_q <= v_q;
      if (!phase_mode) begin
        op_h_re <= m_re;
        op_h_im <= m_im;
        op_v_re <= m_re;
        op_v_im <= m_im;
      end else if (in_first) begin
        op_h_re <= '0;
        op_h_im <= '0;
        op_v_re <= '0;
        op_v_im <= '0;
      end else begin
        op_h_re <= FW'(x_h_i);
        op_h_im <= FW'(x_h_q);
        op_v_re <= FW'(x_v_i);
        op_v_im <= FW'(x_v_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample times model products
  // ---------------------------------------------------------------------------

  logic signed [XP-1:0] h_ir;
  logic signed [XP-1:0] h_qi;
  logic signed [XP-1:0] h_qr;
  logic signed [XP-1:0] h_ii;
  logic signed [XP-1:0] v_ir;
  logic signed [XP-1:0] v_qi;
  logic signed [XP-1:0] v_qr;
  logic signed [XP-1:0] v_ii;

  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_h_ir (.clk(clk), .a(x_h_i), .b(op_h_re), .product(h_ir));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_h_qi (.clk(clk), .a(x_h_q), .b(op_h_im), .product(h_qi));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_h_qr (.clk(clk), .a(x_h_q), .b(op_h_re), .product(h_qr));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_h_ii (.clk(clk), .a(x_h_i), .b(op_h_im), .product(h_ii));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_v_ir (.clk(clk), .a(x_v_i), .b(op_v_re), .product(v_ir));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_v_qi (.clk(clk), .a(x_v_q), .b(op_v_im), .product(v_qi));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_v_qr (.clk(clk), .a(x_v_q), .b(op_v_re), .product(v_qr));
  rfi_multiplier #(.A_WIDTH(10), .B_WIDTH(FW)) u_mul_v_ii (.clk(clk), .a(x_v_i), .b(op_v_im), .product(v_ii));

  logic [2:1]             valid_product;
  logic                   valid4;
  logic signed [XP:0]     term_h_re;
  logic signed [XP:0]     term_h_im;
  logic signed [XP:0]     term_v_re;
  logic signed [XP:0]     term_v_im;

  always_ff @(posedge clk) begin
    valid_product <= {valid_product[1], valid0};
    valid4        <= valid_product[2];
    term_h_re     <= (XP + 1)'(h_ir) + (XP + 1)'(h_qi);
    term_h_im     <= (XP + 1)'(h_qr) - (XP + 1)'(h_ii);
    term_v_re     <= (XP + 1)'(v_ir) + (XP + 1)'(v_qi);
    term_v_im     <= (XP + 1)'(v_qr) - (XP + 1)'(v_ii);
  end

  // ---------------------------------------------------------------------------
  // Numerator accumulators
  // ---------------------------------------------------------------------------

  logic [NW-1:0] add_h_re;
  logic [NW-1:0] add_h_im;
  logic [NW-1:0] add_v_re;
  logic [NW-1:0] add_v_im;

  assign add_h_re = valid4 ? NW'(term_h_re) : '0;
  assign add_h_im = valid4 ? NW'(term_h_im) : '0;
  assign add_v_re = valid4 ? NW'(term_v_re) : '0;
  assign add_v_im = valid4 ? NW'(term_v_im) : '0;

  rfi_accumulator #(.WIDTH(NW)) u_acc_h_re (.clk(clk), .clear(clear), .value(add_h_re), .sum(num_h_re));
  rfi_accumulator #(.WIDTH(NW)) u_acc_h_im (.clk(clk), .clear(clear), .value(add_h_im), .sum(num_h_im));
  rfi_accumulator #(.WIDTH(NW)) u_acc_v_re (.clk(clk), .clear(clear), .value(add_v_re), .sum(num_v_re));
  rfi_accumulator #(.WIDTH(NW)) u_acc_v_im (.clk(clk), .clear(clear), .value(add_v_im), .sum(num_v_im));

  // ---------------------------------------------------------------------------
  // Phase pass: lag-1 difference, rounded, and its lag-16 product
  // ---------------------------------------------------------------------------

  logic signed [22:0]   d1_re;
  logic signed [22:0]   d1_im;
  logic                 valid5;
  logic signed [FW-1:0] d1r_re;
  logic signed [FW-1:0] d1r_im;
  logic                 valid6;
  logic signed [FW-1:0] history_re [LAG];
  logic signed [FW-1:0] history_im [LAG];
  logic signed [22:0]   round_re;
  logic signed [22:0]   round_im;

  always_ff @(posedge clk) begin
    valid5 <= valid4 && phase_mode;
    d1_re  <= 23'(term_h_re) + 23'(term_v_re);
    d1_im  <= 23'(term_h_im) + 23'(term_v_im);
  end

  assign round_re = (d1_re + 23'(1 << (DROP - 1))) >>> DROP;
  assign round_im = (d1_im + 23'(1 << (DROP - 1))) >>> DROP;

  always_ff @(posedge clk) begin
    valid6 <= valid5;
    if (clear) begin
      d1r_re <= '0;
      d1r_im <= '0;
      for (int k = 0; k < LAG; k++) begin
        history_re[k] <= '0;
        history_im[k] <= '0;
      end
    end else if (valid5) begin
      d1r_re        <= FW'(round_re);
      d1r_im        <= FW'(round_im);
      history_re[0] <= d1r_re;
      history_im[0] <= d1r_im;
      for (int k = 1; k < LAG; k++) begin
        history_re[k] <= history_re[k-1];
        history_im[k] <= history_im[k-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Energy and chirp products
  // ---------------------------------------------------------------------------

  logic signed [FW-1:0]   e0_a;
  logic signed [FW-1:0]   e0_b;
  logic signed [FW-1:0]   e1_a;
  logic signed [FW-1:0]   e1_b;
  logic signed [FW-1:0]   c0_a;
  logic signed [FW-1:0]   c0_b;
  logic signed [FW-1:0]   c1_a;
  logic signed [FW-1:0]   c1_b;
  logic                   valid_e0;
  logic                   chirp_e0;

  // In the model pass these multipliers give re^2 + im^2 of the model. In the
  // phase pass the same two give the real part of d1[n] * conj(d1[n-16]).
  always_ff @(posedge clk) begin
    if (phase_mode) begin
      valid_e0 <= valid6;
      chirp_e0 <= valid6;
      e0_a     <= d1r_re;
      e0_b     <= history_re[LAG-1];
      e1_a     <= d1r_im;
      e1_b     <= history_im[LAG-1];
    end else begin
      valid_e0 <= valid0;
      chirp_e0 <= 1'b0;
      e0_a     <= op_h_re;
      e0_b     <= op_h_re;
      e1_a     <= op_h_im;
      e1_b     <= op_h_im;
    end
    c0_a <= d1r_im;
    c0_b <= history_re[LAG-1];
    c1_a <= d1r_re;
    c1_b <= history_im[LAG-1];
  end

  logic signed [2*FW-1:0] e0_product;
  logic signed [2*FW-1:0] e1_product;
  logic signed [2*FW-1:0] c0_product;
  logic signed [2*FW-1:0] c1_product;

  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_e0 (.clk(clk), .a(e0_a), .b(e0_b), .product(e0_product));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_e1 (.clk(clk), .a(e1_a), .b(e1_b), .product(e1_product));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_c0 (.clk(clk), .a(c0_a), .b(c0_b), .product(c0_product));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_c1 (.clk(clk), .a(c1_a), .b(c1_b), .product(c1_product));

  logic [2:1]             valid_e;
  logic [2:1]             chirp_e;
  logic                   valid_e4;
  logic                   chirp_e4;
  logic signed [2*FW:0]   energy_term;
  logic signed [2*FW:0]   chirp_term;

  always_ff @(posedge clk) begin
    valid_e     <= {valid_e[1], valid_e0};
    chirp_e     <= {chirp_e[1], chirp_e0};
    valid_e4    <= valid_e[2];
    chirp_e4    <= chirp_e[2];
    energy_term <= (2 * FW + 1)'(e0_product) + (2 * FW + 1)'(e1_product);
    chirp_term  <= (2 * FW + 1)'(c0_product) - (2 * FW + 1)'(c1_product);
  end

  logic [EW-1:0] add_energy;
  logic [EW-1:0] add_chirp;

  assign add_energy = valid_e4 ? EW'(energy_term) : '0;
  assign add_chirp  = chirp_e4 ? EW'(chirp_term) : '0;

  rfi_accumulator #(.WIDTH(EW)) u_acc_energy (.clk(clk), .clear(clear), .value(add_energy), .sum(energy));
  rfi_accumulator #(.WIDTH(EW)) u_acc_chirp  (.clk(clk), .clear(clear), .value(add_chirp), .sum(chirp_im));

endmodule
