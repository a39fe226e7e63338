// -----------------------------------------------------------------------------
// rfi_detector.sv
// Pulse detector: window power, noise floor, trigger
// -----------------------------------------------------------------------------

module rfi_detector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_valid,
  input  logic [39:0] s_data,
  input  logic [31:0] s_time,
  input  logic        time_set,

  input  logic        cfg_valid,
  input  logic        cfg_det_en,
  input  logic [7:0]  cfg_t_normal,
  input  logic [7:0]  cfg_t_window,
  input  logic [3:0]  cfg_floor_shift,
  input  logic [7:0]  cfg_rearm,
  input  logic [15:0] cfg_floor_min,

  input  logic        trk_in_window,

  output logic        det_trigger,
  output logic [31:0] det_time,
  output logic        det_clear,
  output logic [31:0] det_lead_time
);

  // ---------------------------------------------------------------------------
  // Sample time and time-set flag, one register per stage
  // ---------------------------------------------------------------------------

  logic [31:0] time_stage [1:8];
  logic [8:1]  load_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 8; i++) begin
        time_stage[i] <= '0;
      end
      load_stage <= '0;
    end else begin
      time_stage[1] <= s_time;
      load_stage[1] <= time_set;
      for (int i = 2; i <= 8; i++) begin
        time_stage[i] <= time_stage[i-1];
        load_stage[i] <= load_stage[i-1];
      end
    end
  end

  assign det_lead_time = time_stage[5];

  // ---------------------------------------------------------------------------
  // Magnitude estimate
  // ---------------------------------------------------------------------------

  logic [9:0] abs_h_i;
  logic [9:0] abs_h_q;
  logic [9:0] abs_v_i;
  logic [9:0] abs_v_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_h_i <= '0;
      abs_h_q <= '0;
      abs_v_i <= '0;
      abs_v_q <= '0;
    end else if (!s_valid) begin
      abs_h_i <= '0;
      abs_h_q <= '0;
      abs_v_i <= '0;
      abs_v_q <= '0;
    end else begin
      abs_h_i <= s_data[9]  ? ~s_data[9:0]   + 10'd1 : s_data[9:0];
      abs_h_q <= s_data[19] ? ~s_data[19:10] + 10'd1 : s_data[19:10];
      abs_v_i <= s_data[29] ? ~s_data[29:20] + 10'd1 : s_data[29:20];
      abs_v_q <= s_data[39] ? ~s_data[39:30] + 10'd1 : s_data[39:30];
    end
  end

  logic [9:0] large_h;
  logic [9:0] small_h;
  logic [9:0] large_v;
  logic [9:0] small_v;
  logic [9:0] mag_h;
  logic [9:0] mag_v;

  assign large_h = (abs_h_i > abs_h_q) ? abs_h_i : abs_h_q;
  assign small_h = (abs_h_i > abs_h_q) ? abs_h_q : abs_h_i;
  assign large_v = (abs_v_i > abs_v_q) ? abs_v_i : abs_v_q;
  assign small_v = (abs_v_i > abs_v_q) ? abs_v_q : abs_v_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_h <= '0;
      mag_v <= '0;
    end else begin
      mag_h <= large_h + (small_h >> 1);
      mag_v <= large_v + (small_v >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Square per polarization, split into 5-bit halves
  // ---------------------------------------------------------------------------

  logic [9:0]  high_high_h;
  logic [9:0]  high_low_h;
  logic [9:0]  low_low_h;
  logic [9:0]  high_high_v;
  logic [9:0]  high_low_v;
  logic [9:0]  low_low_v;
  logic [19:0] square_h;
  logic [19:0] square_v;
  logic [20:0] sample_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high_h <= '0;
      high_low_h  <= '0;
      low_low_h   <= '0;
      high_high_v <= '0;
      high_low_v  <= '0;
      low_low_v   <= '0;
    end else begin
      high_high_h <= mag_h[9:5] * mag_h[9:5];
      high_low_h  <= mag_h[9:5] * mag_h[4:0];
      low_low_h   <= mag_h[4:0] * mag_h[4:0];
      high_high_v <= mag_v[9:5] * mag_v[9:5];
      high_low_v  <= mag_v[9:5] * mag_v[4:0];
      low_low_v   <= mag_v[4:0] * mag_v[4:0];
    end
  end

  // The low square is below 1024, so the high square is simply placed above it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_h <= '0;
      square_v <= '0;
    end else begin
      square_h <= {high_high_h, low_low_h} + {4'b0, high_low_h, 6'b0};
      square_v <= {high_high_v, low_low_v} + {4'b0, high_low_v, 6'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_power <= '0;
    end else begin
      sample_power <= {1'b0, square_h} + {1'b0, square_v};
    end
  end

  // ---------------------------------------------------------------------------
  // Sliding-window power over 16 samples
  // ---------------------------------------------------------------------------

  logic [20:0] power_history [0:15];
  logic [21:0] power_delta;
  logic [24:0] window_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        power_history[i] <= '0;
      end
    end else begin
      power_history[0] <= sample_power;
      for (int i = 1; i < 16; i++) begin
        power_history[i] <= power_history[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_delta  <= '0;
      window_power <= '0;
    end else begin
      power_delta  <= {1'b0, sample_power} - {1'b0, power_history[15]};
      window_power <= window_power + {{3{power_delta[21]}}, power_delta};
    end
  end

  // ---------------------------------------------------------------------------
  // Noise floor: smallest block sum of each epoch of eight blocks
  // ---------------------------------------------------------------------------

  logic [3:0]  block_shift;
  logic [9:0]  block_mask;
  logic [12:0] epoch_mask;

  always_comb begin
    if (cfg_floor_shift < 4'd4) begin
      block_shift = 4'd4;
    end else if (cfg_floor_shift > 4'd10) begin
      block_shift = 4'd10;
    end else begin
      block_shift = cfg_floor_shift;
    end
    block_mask = 10'((11'd1 << block_shift) - 11'd1);
    epoch_mask = 13'((14'd1 << (block_shift + 4'd3)) - 14'd1);
  end

  // A change of FLOOR_SHIFT mixes block sizes, so the block that holds the
  // first sample after it is incomplete, as after a TIME_SET.
  logic [3:0]  shift_last;
  logic        shift_changed;
  logic        block_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_last <= 4'd4;
    end else begin
      shift_last <= block_shift;
    end
  end

  assign shift_changed = (block_shift != shift_last);
  assign block_break   = load_stage[5] | shift_changed;

  logic [30:0] block_sum;
  logic [30:0] block_total;
  logic        block_ok;
  logic        block_end;
  logic        epoch_end;

  assign block_total = block_sum + {10'b0, sample_power};
  assign block_end   = (time_stage[5][9:0] & block_mask) == block_mask;
  assign epoch_end   = (time_stage[5][12:0] & epoch_mask) == epoch_mask;

  logic [30:0] closed_sum;
  logic        closed_block;
  logic        closed_epoch;
  logic        closed_valid;
  logic [3:0]  closed_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum    <= '0;
      block_ok     <= 1'b0;
      closed_sum   <= '0;
      closed_block <= 1'b0;
      closed_epoch <= 1'b0;
      closed_valid <= 1'b0;
      closed_shift <= 4'd4;
    end else begin
      block_sum    <= block_end ? '0 : block_total;
      block_ok     <= block_end | (block_ok & !block_break);
      closed_sum   <= block_total;
      closed_block <= block_end;
      closed_epoch <= epoch_end;
      closed_valid <= block_ok & !block_break;
      closed_shift <= block_shift;
    end
  end

  logic [30:0] block_min;
  logic [30:0] smallest;
  logic        epoch_ok;
  logic        epoch_valid;
  logic        floor_ready;
  logic [30:0] floor_source;
  logic [3:0]  source_shift;

  assign smallest    = (closed_valid && closed_sum < block_min) ? closed_sum : block_min;
  assign epoch_valid = epoch_ok & closed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_min    <= '1;
      epoch_ok     <= 1'b0;
      floor_ready  <= 1'b0;
      floor_source <= '0;
      source_shift <= 4'd4;
    end else begin
      floor_ready <= closed_block & closed_epoch & epoch_valid;
      if (closed_block) begin
        floor_source <= smallest;
        source_shift <= closed_shift;
        if (closed_epoch) begin
          block_min <= '1;
          epoch_ok  <= 1'b1;
        end else begin
          block_min <= smallest;
          epoch_ok  <= epoch_valid;
        end
      end
    end
  end

  // Scale the block sum to a 16-sample window, by the shift that its epoch
  // closed with
  logic [24:0] floor_scaled;
  logic        scaled_ready;
  logic [24:0] floor_shifted;

  assign floor_shifted = 25'(floor_source >> (source_shift - 4'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_scaled <= '0;
      scaled_ready <= 1'b0;
    end else begin
      floor_scaled <= floor_shifted;
      scaled_ready <= floor_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Thresholds: floor times T, one bit of T per clock, normal then window
  // ---------------------------------------------------------------------------

  logic [24:0] floor_limited;
  logic [24:0] noise_floor;
  logic [32:0] multiplicand;
  logic [15:0] multiplier_bits;
  logic [4:0]  multiply_count;
  logic [32:0] product;
  logic [32:0] product_sum;
  logic [32:0] product_normal;
  logic [32:0] thresh_normal;
  logic [32:0] thresh_window;

  assign floor_limited = (floor_scaled > {9'b0, cfg_floor_min}) ? floor_scaled : {9'b0, cfg_floor_min};
  assign product_sum   = product + (multiplier_bits[0] ? multiplicand : 33'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_floor     <= '1;
      multiplicand    <= '0;
      multiplier_bits <= '0;
      multiply_count  <= '0;
      product         <= '0;
      product_normal  <= '0;
      thresh_normal   <= '1;
      thresh_window   <= '1;
    end else if (scaled_ready) begin
      noise_floor     <= floor_limited;
      multiplicand    <= {8'b0, floor_limited};
      multiplier_bits <= {cfg_t_window, cfg_t_normal};
      multiply_count  <= 5'd16;
      product         <= '0;
    end else if (multiply_count != 5'd0) begin
      multiplier_bits <= multiplier_bits >> 1;
      multiply_count  <= multiply_count - 5'd1;
      if (multiply_count == 5'd9) begin
        multiplicand   <= {8'b0, noise_floor};
        product        <= '0;
        product_normal <= product_sum;
      end else begin
        multiplicand <= multiplicand << 1;
        product      <= product_sum;
      end
      if (multiply_count == 5'd1) begin
        thresh_normal <= product_normal;
        thresh_window <= product_sum;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold compare, split at bit 17
  // ---------------------------------------------------------------------------

  logic [32:0] power_scaled;
  logic        normal_high_gt;
  logic        normal_high_eq;
  logic        normal_low_gt;
  logic        window_high_gt;
  logic        window_high_eq;
  logic        window_low_gt;

  assign power_scaled = {5'b0, window_power, 3'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_high_gt <= 1'b0;
      normal_high_eq <= 1'b0;
      normal_low_gt  <= 1'b0;
      window_high_gt <= 1'b0;
      window_high_eq <= 1'b0;
      window_low_gt  <= 1'b0;
    end else begin
      normal_high_gt <= power_scaled[32:17] > thresh_normal[32:17];
      normal_high_eq <= power_scaled[32:17] == thresh_normal[32:17];
      normal_low_gt  <= power_scaled[16:0] > thresh_normal[16:0];
      window_high_gt <= power_scaled[32:17] > thresh_window[32:17];
      window_high_eq <= power_scaled[32:17] == thresh_window[32:17];
      window_low_gt  <= power_scaled[16:0] > thresh_window[16:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Trigger, rearm and hold-off
  // ---------------------------------------------------------------------------

  logic        above_normal;
  logic        above_window;
  logic        above;
  logic [10:0] holdoff_count;
  logic        holdoff;
  logic        trigger_enable;
  logic        armed;
  logic [7:0]  below_count;
  logic [7:0]  rearm_last;

  assign above_normal   = normal_high_gt | (normal_high_eq & normal_low_gt);
  assign above_window   = window_high_gt | (window_high_eq & window_low_gt);
  assign above          = trk_in_window ? above_window : above_normal;
  assign holdoff        = load_stage[8] | (holdoff_count != 11'd0);
  assign trigger_enable = cfg_valid & cfg_det_en & !holdoff;
  assign rearm_last     = (cfg_rearm < 8'd32) ? 8'd31 : cfg_rearm - 8'd1;

  // Hold-off covers the first 2048 samples with the new time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (load_stage[8]) begin
      holdoff_count <= 11'd2047;
    end else if (holdoff_count != 11'd0) begin
      holdoff_count <= holdoff_count - 11'd1;
    end
  end

  // A crossing while triggers are held off disarms like a trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b1;
      below_count <= '0;
      det_trigger <= 1'b0;
    end else begin
      det_trigger <= armed & above & trigger_enable;
      if (armed) begin
        if (above) begin
          armed       <= 1'b0;
          below_count <= '0;
        end
      end else if (above) begin
        below_count <= '0;
      end else if (below_count == rearm_last) begin
        armed       <= 1'b1;
        below_count <= '0;
      end else begin
        below_count <= below_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_time  <= '0;
      det_clear <= 1'b0;
    end else begin
      det_time  <= time_stage[8];
      det_clear <= load_stage[8];
    end
  end

endmodule
