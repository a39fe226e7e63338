// -----------------------------------------------------------------------------
// rfi_fit_generator.sv
// Model generator: template interpolation, quadratic phase, rotation
// -----------------------------------------------------------------------------

module rfi_fit_generator #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_sram_n,
  input  logic                        start,
  input  logic                        abort,
  input  logic [2:0]                  slot,
  input  logic [31:0]                 offset,
  input  logic [31:0]                 chirp,
  output logic                        tpl_read,
  output logic [8:0]                  tpl_read_addr,
  input  logic [31:0]                 tpl_data,
  output logic                        out_valid,
  output logic [7:0]                  out_index,
  output logic signed [FIT_WIDTH-1:0] out_re,
  output logic signed [FIT_WIDTH-1:0] out_im
);

  localparam int FW = FIT_WIDTH;

  // ---------------------------------------------------------------------------
  // Template reads, one point every four clocks
  // ---------------------------------------------------------------------------

  logic       reading;
  logic [8:0] read_count;
  logic [6:0] read_point;
  logic [3:1] arrive;

  assign read_point = read_count[8:2];

  // Point 64 reads point 63 again, so the last four samples interpolate
  // towards a copy of the last point and stay flat.
  always_ff @(posedge clk) begin
    if (!rst_sram_n || abort) begin
      reading    <= 1'b0;
      read_count <= '0;
      tpl_read   <= 1'b0;
    end else if (start) begin
      reading    <= 1'b1;
      read_count <= '0;
      tpl_read   <= 1'b0;
    end else if (reading) begin
      read_count <= read_count + 9'd1;
      tpl_read   <= (read_count[1:0] == 2'd0);
      if (read_point == 7'd64) begin
        reading <= 1'b0;
      end
    end else begin
      tpl_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_point[6]) begin
      tpl_read_addr <= {slot, 6'd63};
    end else begin
      tpl_read_addr <= {slot, read_point[5:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Current and next point
  // ---------------------------------------------------------------------------

  logic [15:0] env_now;
  logic [15:0] env_next;
  logic [15:0] phase_now;
  logic [15:0] phase_next;
  logic [1:0]  arrived;
  logic        running;
  logic [7:0]  sample;

  always_ff @(posedge clk) begin
    if (!rst_sram_n || abort || start) begin
      arrive <= '0;
    end else begin
      arrive <= {arrive[2:1], tpl_read};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive[3]) begin
      env_now    <= env_next;
      phase_now  <= phase_next;
      env_next   <= tpl_data[31:16];
      phase_next <= tpl_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sram_n || abort || start) begin
      arrived <= '0;
      running <= 1'b0;
      sample  <= '0;
    end else begin
      if (arrive[3] && arrived != 2'd2) begin
        arrived <= arrived + 2'd1;
      end
      if (arrive[3] && arrived == 2'd1) begin
        running <= 1'b1;
      end else if (running && sample == 8'd255) begin
        running <= 1'b0;
      end
      if (running) begin
        sample <= sample + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------

  logic               valid1;
  logic [7:0]         index1;
  logic [15:0]        env1;
  logic [15:0]        phase1;
  logic signed [16:0] env_delta1;
  logic signed [15:0] phase_delta1;
  logic               valid2;
  logic [7:0]         index2;
  logic [15:0]        env2;
  logic [15:0]        phase2;
  logic signed [18:0] env_scaled2;
  logic signed [17:0] phase_scaled2;
  logic               valid3;
  logic [7:0]         index3;
  logic [15:0]        env3;
  logic [15:0]        phase3;

  always_ff @(posedge clk) begin
    valid1       <= running;
    index1       <= sample;
    env1         <= env_now;
    phase1       <= phase_now;
    env_delta1   <= $signed({1'b0, env_next}) - $signed({1'b0, env_now});
    phase_delta1 <= $signed(phase_next - phase_now);
  end

  logic signed [18:0] env_product;
  logic signed [17:0] phase_product;

  always_comb begin
    env_product   = '0;
    phase_product = '0;
    if (index1[1]) begin
      env_product   = 19'(env_delta1) <<< 1;
      phase_product = 18'(phase_delta1) <<< 1;
    end
    if (index1[0]) begin
      env_product   = env_product + 19'(env_delta1);
      phase_product = phase_product + 18'(phase_delta1);
    end
  end

  always_ff @(posedge clk) begin
    valid2        <= valid1;
    index2        <= index1;
    env2          <= env1;
    phase2        <= phase1;
    env_scaled2   <= env_product >>> 2;
    phase_scaled2 <= phase_product >>> 2;
  end

  always_ff @(posedge clk) begin
    valid3 <= valid2;
    index3 <= index2;
    env3   <= 16'($signed({3'b000, env2}) + env_scaled2);
    phase3 <= phase2 + 16'(phase_scaled2);
  end

  // ---------------------------------------------------------------------------
  // Quadratic phase, 16-bit halves with the upper half one clock behind
  // ---------------------------------------------------------------------------

  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic [15:0] step_low;
  logic [15:0] step_high;
  logic        phase_carry;
  logic        step_carry;
  logic [15:0] phase_low_late;

  always_ff @(posedge clk) begin
    if (valid1 && index1 == 8'd0) begin
      phase_low   <= '0;
      step_low    <= offset[15:0];
      phase_carry <= 1'b0;
      step_carry  <= 1'b0;
    end else if (valid2) begin
      {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, step_low};
      {step_carry, step_low}   <= {1'b0, step_low} + {1'b0, chirp[15:0]};
    end
    phase_low_late <= phase_low;
  end

  always_ff @(posedge clk) begin
    if (valid2 && index2 == 8'd0) begin
      phase_high <= '0;
      step_high  <= offset[31:16];
    end else if (valid3) begin
      phase_high <= phase_high + step_high + 16'(phase_carry);
      step_high  <= step_high + chirp[31:16] + 16'(step_carry);
    end
  end

  // ---------------------------------------------------------------------------
  // Angle and amplitude into the rotator
  // ---------------------------------------------------------------------------

  logic        valid4;
  logic [7:0]  index4;
  logic [31:0] theta4;
  logic [15:0] amplitude4;

  always_ff @(posedge clk) begin
    valid4     <= valid3;
    index4     <= index3;
    theta4     <= {phase3 + phase_high, phase_low_late};
    amplitude4 <= (env3 >> (18 - FW)) + (env3 >> (21 - FW));
  end

  rfi_fit_rotate #(.FIT_WIDTH(FW)) u_rotate (
    .clk          (clk),
    .in_valid     (valid4),
    .in_index     (index4),
    .in_amplitude (amplitude4),
    .in_theta     (theta4),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_re       (out_re),
    .out_im       (out_im)
  );

endmodule
