// -----------------------------------------------------------------------------
// rfi_fit.sv
// Fit engine: phase estimate, model and projection
// -----------------------------------------------------------------------------

module rfi_fit #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_sram_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  input  logic                 cfg_fit_en,
  input  logic                 cfg_valid,
  input  logic                 time_set,

  input  logic                 trk_valid,
  input  logic [31:0]          trk_t0,
  input  logic [31:0]          trk_det_time,
  input  logic [2:0]           trk_slot,
  input  logic                 trk_matched,
  input  logic                 trk_slot_ok,

  output logic                 cap_arm,
  output logic [31:0]          cap_t0,
  input  logic                 cap_frozen,
  output logic                 cap_release,
  output logic                 cap_rd_en,
  output logic [7:0]           cap_rd_addr,
  input  logic [31:0]          cap_rd_data_h,
  input  logic [31:0]          cap_rd_data_v,

  input  logic                 tpl_wr_valid,
  input  logic [8:0]           tpl_wr_addr,
  input  logic [31:0]          tpl_wr_data,
  output logic                 tpl_wr_ready,

  input  logic                 mdl_rd_en,
  input  logic [7:0]           mdl_rd_addr,
  output logic [31:0]          mdl_rd_data,

  output logic                 win_valid,
  output logic [31:0]          win_t0,
  output logic [FIT_WIDTH-1:0] amp_h_re,
  output logic [FIT_WIDTH-1:0] amp_h_im,
  output logic [FIT_WIDTH-1:0] amp_v_re,
  output logic [FIT_WIDTH-1:0] amp_v_im,

  output logic                 rej_valid,
  output logic [31:0]          rej_t0,

  output logic                 rec_valid,
  output logic                 rec_fitted,
  output logic                 rec_matched,
  output logic [2:0]           rec_slot,
  output logic [31:0]          rec_t0,
  output logic [7:0]           rec_mag_h,
  output logic [7:0]           rec_mag_v,

  output logic                 fit_busy,
  output logic [2:0]           fit_slot
);

  localparam int FW = FIT_WIDTH;
  localparam int NW = FW + 19;
  localparam int EW = 2 * FW + 9;

  localparam int SPACING      = 1300;
  localparam int ARM_LIMIT    = 511;
  localparam int PHASE_DRAIN  = 20;
  localparam int ANGLE_LEAD   = 46;
  localparam int OFFSET_TAKEN = 11;
  localparam int MODEL_DRAIN  = 14;

  typedef enum logic [3:0] {
    IDLE,
    ARMED,
    PHASE,
    PHASE_DRAIN_WAIT,
    ANGLES,
    MODEL,
    MODEL_DRAIN_WAIT,
    DIVIDE_RE,
    DIVIDE_IM,
    MAGNITUDE,
    HANDOVER
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Trigger acceptance
  // ---------------------------------------------------------------------------

  logic        trigger;
  logic [31:0] trigger_t0;
  logic [31:0] trigger_det;
  logic [2:0]  trigger_slot;
  logic        trigger_matched;
  logic        trigger_ok;
  logic [31:0] spacing;
  logic        have_last;
  logic [31:0] last_det;
  logic        accept;
  logic        reject;
  logic        expire;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      trigger <= 1'b0;
    end else begin
      trigger <= trk_valid && !time_set;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_valid) begin
      trigger_t0      <= trk_t0;
      trigger_det     <= trk_det_time;
      trigger_slot    <= trk_slot;
      trigger_matched <= trk_matched;
      trigger_ok      <= trk_slot_ok;
      spacing         <= trk_det_time - last_det;
    end
  end

  // A trigger that meets TIME_SET here is dropped without a record.
  assign accept = trigger && !time_set && cfg_fit_en && cfg_valid && trigger_ok && (state == IDLE) && !cap_frozen
                  && (!have_last || spacing >= 32'(SPACING));
  assign reject = trigger && !time_set && !accept;

  always_ff @(posedge clk) begin
    if (!rst_sram_n || time_set) begin
      have_last <= 1'b0;
    end else if (accept) begin
      have_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_det <= trigger_det;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [31:0]           fit_t0;
  logic                  fit_matched;
  logic [8:0]            count;
  logic                  phase_mode;
  logic                  project_clear;
  logic                  vector_start;
  logic                  vector_done;
  logic [31:0]           chirp;
  logic [31:0]           offset;
  logic                  generator_start;
  logic                  generator_abort;
  logic                  gen_valid;
  logic [7:0]            gen_index;
  logic signed [FW-1:0]  gen_re;
  logic signed [FW-1:0]  gen_im;
  logic                  divide_start;
  logic                  divide_h_done;
  logic                  divide_v_done;
  logic signed [FW-1:0]  quotient_h;
  logic signed [FW-1:0]  quotient_v;
  logic [NW-1:0]         num_h_re;
  logic [NW-1:0]         num_h_im;
  logic [NW-1:0]         num_v_re;
  logic [NW-1:0]         num_v_im;
  logic [EW-1:0]         energy;
  logic [EW-1:0]         chirp_im;
  logic [EW-1:0]         offset_re;
  logic [EW-1:0]         offset_im;
  logic [NW-1:0]         divide_h;
  logic [NW-1:0]         divide_v;
  logic [FW-2:0]         abs_h_re;
  logic [FW-2:0]         abs_h_im;
  logic [FW-2:0]         abs_v_re;
  logic [FW-2:0]         abs_v_im;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      state           <= IDLE;
      count           <= '0;
      phase_mode      <= 1'b0;
      project_clear   <= 1'b0;
      vector_start    <= 1'b0;
      generator_start <= 1'b0;
      generator_abort <= 1'b0;
      divide_start    <= 1'b0;
      cap_arm         <= 1'b0;
      cap_release     <= 1'b0;
      win_valid       <= 1'b0;
      fit_busy        <= 1'b0;
    end else begin
      project_clear   <= 1'b0;
      vector_start    <= 1'b0;
      generator_start <= 1'b0;
      generator_abort <= 1'b0;
      divide_start    <= 1'b0;
      cap_arm         <= 1'b0;
      cap_release     <= 1'b0;
      win_valid       <= 1'b0;

      if (time_set && state != IDLE) begin
        state           <= IDLE;
        cap_release     <= 1'b1;
        generator_abort <= 1'b1;
        fit_busy        <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (accept) begin
              state    <= ARMED;
              count    <= '0;
              cap_arm  <= 1'b1;
              fit_busy <= 1'b1;
            end
          end

          // A window that never closes is given up as unfitted, so that a
          // late arm cannot hold the engine.
          ARMED: begin
            if (count != 9'(ARM_LIMIT)) begin
              count <= count + 9'd1;
            end
            if (cap_frozen) begin
              state         <= PHASE;
              count         <= '0;
              phase_mode    <= 1'b1;
              project_clear <= 1'b1;
            end else if (expire) begin
              state       <= IDLE;
              cap_release <= 1'b1;
              fit_busy    <= 1'b0;
            end
          end

          PHASE: begin
            count <= count + 9'd1;
            if (count == 9'd255) begin
              state <= PHASE_DRAIN_WAIT;
              count <= '0;
            end
          end

          PHASE_DRAIN_WAIT: begin
            count <= count + 9'd1;
            if (count == 9'(PHASE_DRAIN)) begin
              state        <= ANGLES;
              count        <= '0;
              vector_start <= 1'b1;
            end
          end

          // The generator reads its first template points while the angles
          // are still being resolved.
          ANGLES: begin
            count <= count + 9'd1;
            if (count == 9'(ANGLE_LEAD)) begin
              state           <= MODEL;
              count           <= '0;
              phase_mode      <= 1'b0;
              project_clear   <= 1'b1;
              generator_start <= 1'b1;
            end
          end

          MODEL: begin
            count <= count + 9'd1;
            if (gen_valid && gen_index == 8'd255) begin
              state <= MODEL_DRAIN_WAIT;
              count <= '0;
            end
          end

          MODEL_DRAIN_WAIT: begin
            count <= count + 9'd1;
            if (count == 9'(MODEL_DRAIN)) begin
              state        <= DIVIDE_RE;
              divide_start <= 1'b1;
              cap_release  <= 1'b1;
            end
          end

          DIVIDE_RE: begin
            if (divide_h_done) begin
              state        <= DIVIDE_IM;
              divide_start <= 1'b1;
            end
          end

          DIVIDE_IM: begin
            if (divide_h_done) begin
              state <= MAGNITUDE;
              count <= '0;
            end
          end

          MAGNITUDE: begin
            count <= count + 9'd1;
            if (count == 9'd1) begin
              state <= HANDOVER;
            end
          end

          default: begin
            if (!reject) begin
              state     <= IDLE;
              win_valid <= 1'b1;
              fit_busy  <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fit_t0      <= trigger_t0;
      fit_slot    <= trigger_slot;
      fit_matched <= trigger_matched;
      cap_t0      <= trigger_t0;
    end
  end

  assign expire = (state == ARMED) && !cap_frozen && (count == 9'(ARM_LIMIT)) && !reject && !time_set;

  // ---------------------------------------------------------------------------
  // Capture reads and projection inputs
  // ---------------------------------------------------------------------------

  logic                 read_first;
  logic [2:1]           read_valid;
  logic [2:1]           read_first_late;
  logic signed [FW-1:0] model_re [1:3];
  logic signed [FW-1:0] model_im [1:3];

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      cap_rd_en <= 1'b0;
    end else if (state == PHASE) begin
      cap_rd_en <= 1'b1;
    end else if (state == MODEL) begin
      cap_rd_en <= gen_valid;
    end else begin
      cap_rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PHASE) begin
      cap_rd_addr <= fit_t0[7:0] + count[7:0];
      read_first  <= (count == 9'd0);
    end else begin
      cap_rd_addr <= fit_t0[7:0] + gen_index;
      read_first  <= (gen_index == 8'd0);
    end
    model_re[1]     <= gen_re;
    model_im[1]     <= gen_im;
    model_re[2]     <= model_re[1];
    model_im[2]     <= model_im[1];
    model_re[3]     <= model_re[2];
    model_im[3]     <= model_im[2];
    read_valid      <= {read_valid[1], cap_rd_en};
    read_first_late <= {read_first_late[1], read_first};
  end

  rfi_fit_project #(.FIT_WIDTH(FW)) u_project (
    .clk        (clk),
    .phase_mode (phase_mode),
    .clear      (project_clear),
    .in_valid   (read_valid[2]),
    .in_first   (read_first_late[2]),
    .h_i        (cap_rd_data_h[9:0]),
    .h_q        (cap_rd_data_h[19:10]),
    .v_i        (cap_rd_data_v[9:0]),
    .v_q        (cap_rd_data_v[19:10]),
    .m_re       (model_re[3]),
    .m_im       (model_im[3]),
    .num_h_re   (num_h_re),
    .num_h_im   (num_h_im),
    .num_v_re   (num_v_re),
    .num_v_im   (num_v_im),
    .energy     (energy),
    .chirp_im   (chirp_im)
  );

  // ---------------------------------------------------------------------------
  // Angles
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    offset_re <= EW'($signed(num_h_re)) + EW'($signed(num_v_re));
    offset_im <= EW'($signed(num_h_im)) + EW'($signed(num_v_im));
  end

  // The generator takes offset and chirp OFFSET_TAKEN clocks after its start
  // pulse, so the angles must be ready by then. A TIME_SET abandons the fit
  // but lets the vectoring unit and the dividers finish, and the done of an
  // abandoned run is ignored.
  logic vector_live;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      vector_live <= 1'b0;
    end else if (time_set && state != IDLE) begin
      vector_live <= 1'b0;
    end else if (vector_start) begin
      vector_live <= 1'b1;
    end else if (vector_done) begin
      vector_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rst_sram_n && vector_done && vector_live) begin
      assert (state == MODEL && count < 9'(OFFSET_TAKEN));
    end
  end

  rfi_fit_vector #(.FIT_WIDTH(FW)) u_vector (
    .clk        (clk),
    .rst_sram_n (rst_sram_n),
    .start      (vector_start),
    .chirp_re   (energy),
    .chirp_im   (chirp_im),
    .offset_re  (offset_re),
    .offset_im  (offset_im),
    .done       (vector_done),
    .chirp      (chirp),
    .offset     (offset)
  );

  // ---------------------------------------------------------------------------
  // Model generator and template store
  // ---------------------------------------------------------------------------

  logic        gen_tpl_read;
  logic [8:0]  gen_tpl_addr;
  logic [31:0] tpl_rdata;
  logic        tpl_en;
  logic        tpl_we;
  logic [8:0]  tpl_addr;
  logic [31:0] tpl_wdata;
  logic [31:0] tpl_unused;

  rfi_fit_generator #(.FIT_WIDTH(FW)) u_generator (
    .clk           (clk),
    .rst_sram_n    (rst_sram_n),
    .start         (generator_start),
    .abort         (generator_abort),
    .slot          (fit_slot),
    .offset        (offset),
    .chirp         (chirp),
    .tpl_read      (gen_tpl_read),
    .tpl_read_addr (gen_tpl_addr),
    .tpl_data      (tpl_rdata),
    .out_valid     (gen_valid),
    .out_index     (gen_index),
    .out_re        (gen_re),
    .out_im        (gen_im)
  );

  // Ring writes take every clock in which the generator does not read.
  assign tpl_wr_ready = !gen_tpl_read;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      tpl_en <= 1'b0;
      tpl_we <= 1'b0;
    end else begin
      tpl_en <= gen_tpl_read || tpl_wr_valid;
      tpl_we <= !gen_tpl_read && tpl_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    tpl_addr  <= gen_tpl_read ? gen_tpl_addr : tpl_wr_addr;
    tpl_wdata <= tpl_wr_data;
  end

  rfi_sram_512x32 #(.GATED(1), .USE_PORT1(0)) u_template (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (tpl_en),
    .we0       (tpl_we),
    .addr0     (tpl_addr),
    .wdata0    (tpl_wdata),
    .rdata0    (tpl_rdata),
    .en1       (1'b0),
    .addr1     (9'd0),
    .rdata1    (tpl_unused)
  );

  // ---------------------------------------------------------------------------
  // Model buffer, written here and read by the canceller
  // ---------------------------------------------------------------------------

  logic        mdl_we;
  logic [7:0]  mdl_wr_addr;
  logic [31:0] mdl_wdata;
  logic [31:0] mdl_unused;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      mdl_we <= 1'b0;
    end else begin
      mdl_we <= gen_valid && (state == MODEL);
    end
  end

  always_ff @(posedge clk) begin
    mdl_wr_addr <= gen_index;
    mdl_wdata   <= {16'(gen_im), 16'(gen_re)};
  end

  rfi_sram_256x32 #(.GATED(1), .USE_PORT1(0)) u_model (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (mdl_we || mdl_rd_en),
    .we0       (mdl_we),
    .addr0     (mdl_we ? mdl_wr_addr : mdl_rd_addr),
    .wdata0    (mdl_wdata),
    .rdata0    (mdl_rd_data),
    .en1       (1'b0),
    .addr1     (8'd0),
    .rdata1    (mdl_unused)
  );

  // The model pass of a fit and the reads of the previous window are kept
  // apart by the trigger spacing, never by arbitration.
  always_ff @(posedge clk) begin
    if (rst_n && rst_sram_n) begin
      assert (!(mdl_we && mdl_rd_en));
    end
  end

  // ---------------------------------------------------------------------------
  // Divisions, both polarizations together, real parts first
  // ---------------------------------------------------------------------------

  assign divide_h = (state == DIVIDE_RE) ? num_h_re : num_h_im;
  assign divide_v = (state == DIVIDE_RE) ? num_v_re : num_v_im;

  rfi_divider #(.FIT_WIDTH(FW)) u_divide_h (
    .clk        (clk),
    .rst_sram_n (rst_sram_n),
    .start      (divide_start),
    .numerator  (divide_h),
    .energy     (energy),
    .done       (divide_h_done),
    .quotient   (quotient_h)
  );

  rfi_divider #(.FIT_WIDTH(FW)) u_divide_v (
    .clk        (clk),
    .rst_sram_n (rst_sram_n),
    .start      (divide_start),
    .numerator  (divide_v),
    .energy     (energy),
    .done       (divide_v_done),
    .quotient   (quotient_v)
  );

  always_ff @(posedge clk) begin
    if (divide_h_done && state == DIVIDE_RE) begin
      amp_h_re <= quotient_h;
      amp_v_re <= quotient_v;
    end
    if (divide_h_done && state == DIVIDE_IM) begin
      amp_h_im <= quotient_h;
      amp_v_im <= quotient_v;
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-over and event records
  // ---------------------------------------------------------------------------

  function automatic logic [FW-2:0] magnitude(input logic [FW-1:0] value);
    return value[FW-1] ? (FW - 1)'(-value) : value[FW-2:0];
  endfunction

  logic [FW-2:0] peak_h;
  logic [FW-2:0] peak_v;

  always_ff @(posedge clk) begin
    abs_h_re <= magnitude(amp_h_re);
    abs_h_im <= magnitude(amp_h_im);
    abs_v_re <= magnitude(amp_v_re);
    abs_v_im <= magnitude(amp_v_im);
  end

  assign peak_h = (abs_h_re > abs_h_im) ? abs_h_re : abs_h_im;
  assign peak_v = (abs_v_re > abs_v_im) ? abs_v_re : abs_v_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rej_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      rej_valid <= reject || expire;
      rec_valid <= reject || expire || (state == HANDOVER && !time_set);
    end
  end

  always_ff @(posedge clk) begin
    if (reject) begin
      rej_t0      <= trigger_t0;
      rec_fitted  <= 1'b0;
      rec_matched <= trigger_matched;
      rec_slot    <= trigger_slot;
      rec_t0      <= trigger_t0;
      rec_mag_h   <= '0;
      rec_mag_v   <= '0;
    end else if (expire) begin
      rej_t0      <= fit_t0;
      rec_fitted  <= 1'b0;
      rec_matched <= fit_matched;
      rec_slot    <= fit_slot;
      rec_t0      <= fit_t0;
      rec_mag_h   <= '0;
      rec_mag_v   <= '0;
    end else if (state == HANDOVER) begin
      rec_fitted  <= 1'b1;
      rec_matched <= fit_matched;
      rec_slot    <= fit_slot;
      rec_t0      <= fit_t0;
      rec_mag_h   <= 8'(peak_h >> (FW - 8));
      rec_mag_v   <= 8'(peak_v >> (FW - 8));
      win_t0      <= fit_t0;
    end
  end

endmodule
