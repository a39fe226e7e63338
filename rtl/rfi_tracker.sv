// -----------------------------------------------------------------------------
// rfi_tracker.sv
// Arrival tracker: eight emitter slots and window prediction
// -----------------------------------------------------------------------------

module rfi_tracker (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             det_trigger,
  input  logic [31:0]      det_time,
  input  logic             det_clear,
  input  logic [31:0]      det_lead_time,

  input  logic [15:0]      cfg_track_tol,
  input  logic [7:0]       cfg_slot_active,
  input  logic [7:0][23:0] cfg_slot_pri,
  input  logic [7:0][29:0] cfg_slot_rot,
  input  logic [7:0][23:0] cfg_slot_dwell,

  output logic             trk_in_window,
  output logic             trk_valid,
  output logic [31:0]      trk_t0,
  output logic [31:0]      trk_det_time,
  output logic [2:0]       trk_slot,
  output logic             trk_matched,
  output logic             trk_slot_ok
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ACQ   = 2'd1;
  localparam logic [1:0] TRACK = 2'd2;
  localparam logic [1:0] WAIT  = 2'd3;

  localparam logic [1:0] OP_MATCH   = 2'd0;
  localparam logic [1:0] OP_ACQUIRE = 2'd1;
  localparam logic [1:0] OP_MISS    = 2'd2;

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  logic [1:0]  slot_state [0:7];
  logic [31:0] slot_low   [0:7];
  logic [31:0] slot_high  [0:7];
  logic [31:0] slot_burst [0:7];
  logic [2:0]  slot_cool  [0:7];

  logic [7:0]  idle;
  logic [7:0]  tracking;
  logic [7:0]  following;
  logic [7:0]  configured;
  logic [7:0]  busy;

  // ---------------------------------------------------------------------------
  // Window compare, 32-bit differences split over two stages
  // ---------------------------------------------------------------------------

  logic [7:0]  low_borrow;
  logic [7:0]  high_borrow;
  logic [15:0] lead_upper;
  logic [7:0]  in_range_early;
  logic [7:0]  expired_early;
  logic [7:0]  in_range_late;
  logic [7:0]  expired_late;
  logic [7:0]  in_range;
  logic [7:0]  expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_borrow  <= '0;
      high_borrow <= '0;
      lead_upper  <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        low_borrow[s]  <= det_lead_time[15:0] < slot_low[s][15:0];
        high_borrow[s] <= slot_high[s][15:0] < det_lead_time[15:0];
      end
      lead_upper <= det_lead_time[31:16];
    end
  end

  logic [15:0] low_difference  [0:7];
  logic [15:0] high_difference [0:7];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      low_difference[s]  = lead_upper - slot_low[s][31:16] - {15'b0, low_borrow[s]};
      high_difference[s] = slot_high[s][31:16] - lead_upper - {15'b0, high_borrow[s]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range_early  <= '0;
      expired_early <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        in_range_early[s]  <= !low_difference[s][15] & !high_difference[s][15];
        expired_early[s] <= high_difference[s][15];
      end
    end
  end

  // Predicted window for the detector's threshold choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_in_window <= 1'b0;
    end else begin
      trk_in_window <= |(in_range_early & tracking & ~busy);
    end
  end

  // Delay the flags to the clock in which the detector reports the same sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range_late  <= '0;
      expired_late <= '0;
      in_range       <= '0;
      expired      <= '0;
    end else begin
      in_range_late  <= in_range_early;
      expired_late <= expired_early;
      in_range       <= in_range_late;
      expired      <= expired_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------

  logic       unit_active;
  logic       unit_last;
  logic [2:0] unit_slot;
  logic       pending_valid;
  logic [2:0] pending_slot;
  logic [2:0] acquire_pointer;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      idle[s]       = slot_state[s] == IDLE;
      tracking[s]   = (slot_state[s] == ACQ) | (slot_state[s] == TRACK);
      following[s]  = (slot_state[s] == TRACK) | (slot_state[s] == WAIT);
      configured[s] = cfg_slot_pri[s] != 24'd0;
      busy[s]       = (unit_active & (unit_slot == 3'(s)))
                    | (pending_valid & (pending_slot == 3'(s)))
                    | (slot_cool[s] != 3'd0);
    end
  end

  logic [7:0] eligible;
  logic [7:0] match_follow;
  logic [7:0] match_acquire;
  logic [7:0] candidates;

  assign eligible      = in_range & ~idle & ~busy;
  assign match_follow  = eligible & following;
  assign match_acquire = eligible & ~following;
  assign candidates    = idle & ~busy & configured;

  logic [2:0] lowest_follow;
  logic [2:0] lowest_acquire;
  logic [2:0] lowest_configured;
  logic [2:0] next_candidate;

  always_comb begin
    lowest_follow     = '0;
    lowest_acquire    = '0;
    lowest_configured = '0;
    next_candidate    = '0;
    for (int s = 7; s >= 0; s--) begin
      if (match_follow[s]) begin
        lowest_follow = 3'(s);
      end
      if (match_acquire[s]) begin
        lowest_acquire = 3'(s);
      end
      if (configured[s]) begin
        lowest_configured = 3'(s);
      end
    end
    for (int k = 7; k >= 0; k--) begin
      if (candidates[3'(acquire_pointer + 3'(k))]) begin
        next_candidate = 3'(acquire_pointer + 3'(k));
      end
    end
  end

  logic       trigger_op;
  logic [1:0] trigger_kind;
  logic [1:0] trigger_from;
  logic [2:0] trigger_slot;
  logic       trigger_matched;

  always_comb begin
    trigger_op      = 1'b0;
    trigger_kind    = OP_MATCH;
    trigger_from    = IDLE;
    trigger_matched = 1'b0;
    trigger_slot    = 3'd0;
    if (match_follow != 8'd0) begin
      trigger_op      = 1'b1;
      trigger_slot    = lowest_follow;
      trigger_matched = 1'b1;
    end else if (match_acquire != 8'd0) begin
      trigger_op      = 1'b1;
      trigger_slot    = lowest_acquire;
      trigger_matched = 1'b1;
    end else if (candidates != 8'd0) begin
      trigger_op      = 1'b1;
      trigger_kind    = OP_ACQUIRE;
      trigger_slot    = next_candidate;
    end else begin
      trigger_slot    = lowest_configured;
    end
    trigger_from = slot_state[trigger_slot];
    trigger_op   = trigger_op & det_trigger;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid    <= 1'b0;
      trk_t0       <= '0;
      trk_det_time <= '0;
      trk_slot     <= '0;
      trk_matched  <= 1'b0;
      trk_slot_ok  <= 1'b0;
    end else begin
      trk_valid <= det_trigger & !det_clear;
      if (det_trigger) begin
        trk_t0       <= det_time - 32'd32;
        trk_det_time <= det_time;
        trk_slot     <= trigger_slot;
        trk_matched  <= trigger_matched;
        trk_slot_ok  <= cfg_slot_active[trigger_slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_pointer <= '0;
    end else if (det_clear) begin
      acquire_pointer <= '0;
    end else if (trigger_op && trigger_kind == OP_ACQUIRE) begin
      acquire_pointer <= trigger_slot + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Update start: pending trigger, new trigger, then expiry scan
  // ---------------------------------------------------------------------------

  logic [1:0]  pending_kind;
  logic [1:0]  pending_from;
  logic        unit_free;
  logic [2:0]  scan_slot;
  logic        scan_miss;

  logic        start;
  logic [1:0]  start_kind;
  logic [1:0]  start_from;
  logic [2:0]  start_slot;
  logic        pending_load;
  logic        pending_clear;

  assign unit_free = !unit_active | unit_last;
  assign scan_slot = det_time[2:0];
  assign scan_miss = !idle[scan_slot] & !busy[scan_slot] & expired[scan_slot];

  always_comb begin
    start         = 1'b0;
    start_kind    = trigger_kind;
    start_from    = trigger_from;
    start_slot    = trigger_slot;
    pending_load  = 1'b0;
    pending_clear = 1'b0;
    if (pending_valid) begin
      if (unit_free) begin
        start         = 1'b1;
        start_kind    = pending_kind;
        start_from    = pending_from;
        start_slot    = pending_slot;
        pending_clear = !trigger_op;
        pending_load  = trigger_op;
      end
    end else if (trigger_op) begin
      start        = unit_free;
      pending_load = !unit_free;
    end else if (unit_free && scan_miss) begin
      start      = 1'b1;
      start_kind = OP_MISS;
      start_from = slot_state[scan_slot];
      start_slot = scan_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_kind  <= OP_MATCH;
      pending_from  <= IDLE;
      pending_slot  <= '0;
    end else if (det_clear) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
      pending_kind  <= trigger_kind;
      pending_from  <= trigger_from;
      pending_slot  <= trigger_slot;
    end else if (pending_clear) begin
      pending_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Update unit: one adder, one step per clock
  // ---------------------------------------------------------------------------

  logic [2:0]  unit_step;
  logic [1:0]  unit_kind;
  logic [1:0]  unit_from;
  logic [31:0] accumulator;
  logic [24:0] half_width;
  logic        offset_large;
  logic [23:0] offset_small;
  logic        keep_burst;

  logic [31:0] low_read;
  logic [31:0] burst_read;
  logic [23:0] pri_read;
  logic [29:0] rot_read;
  logic [23:0] dwell_read;
  logic        miss_track;
  logic        keep_now;

  assign low_read    = slot_low[unit_slot];
  assign burst_read  = slot_burst[unit_slot];
  assign pri_read    = cfg_slot_pri[unit_slot];
  assign rot_read    = cfg_slot_rot[unit_slot];
  assign dwell_read  = cfg_slot_dwell[unit_slot];
  assign unit_active = unit_step != 3'd0;
  assign miss_track  = (unit_kind == OP_MISS) & (unit_from == TRACK);
  assign keep_now    = !offset_large & (offset_small < dwell_read);

  always_comb begin
    if (unit_kind != OP_MISS) begin
      unit_last = unit_step == 3'd3;
    end else if (unit_from == TRACK) begin
      unit_last = unit_step == 3'd6;
    end else begin
      unit_last = unit_step == 3'd1;
    end
  end

  // A match or acquisition takes its time from trk_det_time, which holds until
  // the next trigger. Triggers are at least 33 clocks apart and an update ends
  // within 9 clocks of its trigger.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        subtract;
  logic [31:0] unit_sum;

  always_comb begin
    operand_a = accumulator;
    operand_b = {7'b0, half_width};
    subtract  = 1'b0;
    if (!miss_track) begin
      case (unit_step)
        3'd1: begin
          operand_a = trk_det_time;
          operand_b = {8'b0, pri_read};
        end
        3'd2: begin
          subtract = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      case (unit_step)
        3'd1: begin
          operand_a = low_read;
          operand_b = {16'b0, cfg_track_tol};
        end
        3'd2: begin
          operand_b = {8'b0, pri_read};
        end
        3'd3: begin
          operand_b = burst_read;
          subtract  = 1'b1;
        end
        3'd4: begin
          operand_a = burst_read;
          operand_b = {2'b0, rot_read};
        end
        3'd5: begin
          subtract = 1'b1;
        end
        default: begin
        end
      endcase
    end
    unit_sum = operand_a + (subtract ? ~operand_b : operand_b) + {31'b0, subtract};
  end

  logic write_low;
  logic write_high;

  assign write_low  = unit_active & (miss_track ? unit_step == 3'd5 : unit_step == 3'd2);
  assign write_high = unit_active & unit_last & (unit_kind != OP_MISS | unit_from == TRACK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_step    <= '0;
      unit_kind    <= OP_MATCH;
      unit_from    <= IDLE;
      unit_slot    <= '0;
      accumulator  <= '0;
      half_width   <= '0;
      offset_large <= 1'b0;
      offset_small <= '0;
      keep_burst   <= 1'b0;
    end else if (det_clear) begin
      unit_step <= '0;
    end else begin
      if (start) begin
        unit_step <= 3'd1;
        unit_kind <= start_kind;
        unit_from <= start_from;
        unit_slot <= start_slot;
      end else if (unit_last) begin
        unit_step <= '0;
      end else if (unit_active) begin
        unit_step <= unit_step + 3'd1;
      end

      if (unit_active) begin
        if (!miss_track) begin
          if (unit_step == 3'd1) begin
            accumulator <= unit_sum;
            half_width  <= {9'b0, cfg_track_tol};
          end
        end else begin
          case (unit_step)
            3'd1, 3'd2: begin
              accumulator <= unit_sum;
            end
            3'd3: begin
              offset_large <= unit_sum[31:24] != 8'd0;
              offset_small <= unit_sum[23:0];
            end
            3'd4: begin
              keep_burst <= keep_now;
              half_width <= keep_now ? {9'b0, cfg_track_tol} : {1'b0, dwell_read} + {9'b0, cfg_track_tol};
              if (!keep_now) begin
                accumulator <= unit_sum;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot writes, enabled per slot
  // ---------------------------------------------------------------------------

  logic [1:0] final_state;

  always_comb begin
    if (unit_kind == OP_ACQUIRE) begin
      final_state = ACQ;
    end else if (unit_kind == OP_MATCH) begin
      final_state = TRACK;
    end else if (unit_from == TRACK) begin
      final_state = keep_burst ? TRACK : WAIT;
    end else begin
      final_state = IDLE;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic mine;

    assign mine = unit_active & (unit_slot == 3'(s)) & !det_clear;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[s] <= IDLE;
      end else if (det_clear) begin
        slot_state[s] <= IDLE;
      end else if (mine && unit_last) begin
        slot_state[s] <= final_state;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_low[s] <= '0;
      end else if (mine && write_low) begin
        slot_low[s] <= unit_sum;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_high[s] <= '0;
      end else if (mine && write_high) begin
        slot_high[s] <= unit_sum;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_burst[s] <= '0;
      end else if (mine && unit_last && unit_kind != OP_MISS && unit_from != ACQ && unit_from != TRACK) begin
        slot_burst[s] <= trk_det_time;
      end
    end

    // Flags computed before the last write are ignored for four more clocks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_cool[s] <= '0;
      end else if (det_clear) begin
        slot_cool[s] <= '0;
      end else if (mine && unit_last) begin
        slot_cool[s] <= 3'd4;
      end else if (slot_cool[s] != 3'd0) begin
        slot_cool[s] <= slot_cool[s] - 3'd1;
      end
    end
  end

endmodule
