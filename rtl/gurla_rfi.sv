// -----------------------------------------------------------------------------
// gurla_rfi.sv
// Radar pulse canceller, top level
// -----------------------------------------------------------------------------

module gurla_rfi #(
  parameter int FIT_WIDTH = 12
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [39:0] dc_data,
  input  logic        dc_valid,
  input  logic        dc_sync,

  output logic [39:0] ch_data,
  output logic        ch_valid,
  output logic        ch_sync,
  output logic [1:0]  ch_cancelled,
  output logic        ch_uncancelled,

  output logic [31:0] ev_data,
  output logic        ev_valid,
  input  logic        ev_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic sample_rst_n;
  logic ring_sync_rst_n;
  logic rst_sram_n;

  rfi_reset_sync_pair u_rst_sync (
    .clk             (clk),
    .rst_in_n        (rst_n),
    .test_mode       (test_mode),
    .rst_out_n       (sample_rst_n),
    .rst_sync_out_n  (rst_sram_n)
  );

  rfi_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  // input
  logic        s_valid;
  logic [39:0] s_data;
  logic        s_sync;
  logic [31:0] s_time;
  logic        s_time_set;

  // configuration
  logic             cfg_valid;
  logic             cfg_det_en;
  logic             cfg_fit_en;
  logic [7:0]       cfg_t_normal;
  logic [7:0]       cfg_t_window;
  logic [3:0]       cfg_floor_shift;
  logic [7:0]       cfg_rearm;
  logic [15:0]      cfg_floor_min;
  logic [15:0]      cfg_track_tol;
  logic [7:0]       cfg_slot_active;
  logic [7:0][23:0] cfg_slot_pri;
  logic [7:0][29:0] cfg_slot_rot;
  logic [7:0][23:0] cfg_slot_dwell;
  logic             time_set;
  logic [31:0]      time_set_value;

  // detector and tracker
  logic        det_trigger;
  logic [31:0] det_time;
  logic        det_clear;
  logic [31:0] det_lead_time;
  logic        trk_in_window;
  logic        trk_valid;
  logic [31:0] trk_t0;
  logic [31:0] trk_det_time;
  logic [2:0]  trk_slot;
  logic        trk_matched;
  logic        trk_slot_ok;

  // delay line
  logic        d_valid;
  logic [39:0] d_data;
  logic        d_sync;
  logic [31:0] d_time;
  logic        out_ready;

  // capture
  logic        cap_arm;
  logic [31:0] cap_t0;
  logic        cap_release;
  logic        cap_frozen;
  logic        cap_rd_en;
  logic [7:0]  cap_rd_addr;
  logic [31:0] cap_rd_data_h;
  logic [31:0] cap_rd_data_v;

  // template store
  logic        tpl_wr_valid;
  logic [8:0]  tpl_wr_addr;
  logic [31:0] tpl_wr_data;
  logic        tpl_wr_ready;

  // model buffer
  logic        mdl_rd_en;
  logic [7:0]  mdl_rd_addr;
  logic [31:0] mdl_rd_data;

  // windows
  logic                 win_valid;
  logic [31:0]          win_t0;
  logic [FIT_WIDTH-1:0] amp_h_re;
  logic [FIT_WIDTH-1:0] amp_h_im;
  logic [FIT_WIDTH-1:0] amp_v_re;
  logic [FIT_WIDTH-1:0] amp_v_im;
  logic                 rej_valid;
  logic [31:0]          rej_t0;

  // event records
  logic        rec_valid;
  logic        rec_fitted;
  logic        rec_matched;
  logic [2:0]  rec_slot;
  logic [31:0] rec_t0;
  logic [7:0]  rec_mag_h;
  logic [7:0]  rec_mag_v;
  logic [15:0] ev_drops;
  logic        fit_busy;
  logic [2:0]  fit_slot;

  // ---------------------------------------------------------------------------
  // Sample path
  // ---------------------------------------------------------------------------

  rfi_input u_input (
    .clk            (clk),
    .rst_sram_n     (rst_sram_n),
    .dc_data        (dc_data),
    .dc_valid       (dc_valid),
    .dc_sync        (dc_sync),
    .time_set       (time_set),
    .time_set_value (time_set_value),
    .s_valid        (s_valid),
    .s_data         (s_data),
    .s_sync         (s_sync),
    .s_time         (s_time),
    .s_time_set     (s_time_set)
  );

  rfi_delay_line u_delay (
    .clk        (clk),
    .rst_n      (sample_rst_n),
    .rst_sram_n (rst_sram_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .s_valid    (s_valid),
    .s_data     (s_data),
    .s_sync     (s_sync),
    .s_time     (s_time),
    .d_valid    (d_valid),
    .d_data     (d_data),
    .d_sync     (d_sync),
    .d_time     (d_time),
    .out_ready  (out_ready)
  );

  rfi_detector u_detector (
    .clk             (clk),
    .rst_n           (sample_rst_n),
    .s_valid         (s_valid),
    .s_data          (s_data),
    .s_time          (s_time),
    .time_set        (s_time_set),
    .cfg_valid       (cfg_valid),
    .cfg_det_en      (cfg_det_en),
    .cfg_t_normal    (cfg_t_normal),
    .cfg_t_window    (cfg_t_window),
    .cfg_floor_shift (cfg_floor_shift),
    .cfg_rearm       (cfg_rearm),
    .cfg_floor_min   (cfg_floor_min),
    .trk_in_window   (trk_in_window),
    .det_trigger     (det_trigger),
    .det_time        (det_time),
    .det_clear       (det_clear),
    .det_lead_time   (det_lead_time)
  );

  rfi_tracker u_tracker (
    .clk             (clk),
    .rst_n           (sample_rst_n),
    .det_trigger     (det_trigger),
    .det_time        (det_time),
    .det_clear       (det_clear),
    .det_lead_time   (det_lead_time),
    .cfg_track_tol   (cfg_track_tol),
    .cfg_slot_active (cfg_slot_active),
    .cfg_slot_pri    (cfg_slot_pri),
    .cfg_slot_rot    (cfg_slot_rot),
    .cfg_slot_dwell  (cfg_slot_dwell),
    .trk_in_window   (trk_in_window),
    .trk_valid       (trk_valid),
    .trk_t0          (trk_t0),
    .trk_det_time    (trk_det_time),
    .trk_slot        (trk_slot),
    .trk_matched     (trk_matched),
    .trk_slot_ok     (trk_slot_ok)
  );

  rfi_capture u_capture (
    .clk           (clk),
    .rst_sram_n    (rst_sram_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .s_data        (s_data),
    .s_time        (s_time),
    .cap_arm       (cap_arm),
    .cap_t0        (cap_t0),
    .cap_release   (cap_release),
    .cap_frozen    (cap_frozen),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data_h (cap_rd_data_h),
    .cap_rd_data_v (cap_rd_data_v)
  );

  rfi_fit #(
    .FIT_WIDTH (FIT_WIDTH)
  ) u_fit (
    .clk           (clk),
    .rst_n         (sample_rst_n),
    .rst_sram_n    (rst_sram_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_fit_en    (cfg_fit_en),
    .cfg_valid     (cfg_valid),
    .time_set      (s_time_set),
    .trk_valid     (trk_valid),
    .trk_t0        (trk_t0),
    .trk_det_time  (trk_det_time),
    .trk_slot      (trk_slot),
    .trk_matched   (trk_matched),
    .trk_slot_ok   (trk_slot_ok),
    .cap_arm       (cap_arm),
    .cap_t0        (cap_t0),
    .cap_frozen    (cap_frozen),
    .cap_release   (cap_release),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data_h (cap_rd_data_h),
    .cap_rd_data_v (cap_rd_data_v),
    .tpl_wr_valid  (tpl_wr_valid),
    .tpl_wr_addr   (tpl_wr_addr),
    .tpl_wr_data   (tpl_wr_data),
    .tpl_wr_ready  (tpl_wr_ready),
    .mdl_rd_en     (mdl_rd_en),
    .mdl_rd_addr   (mdl_rd_addr),
    .mdl_rd_data   (mdl_rd_data),
    .win_valid     (win_valid),
    .win_t0        (win_t0),
    .amp_h_re      (amp_h_re),
    .amp_h_im      (amp_h_im),
    .amp_v_re      (amp_v_re),
    .amp_v_im      (amp_v_im),
    .rej_valid     (rej_valid),
    .rej_t0        (rej_t0),
    .rec_valid     (rec_valid),
    .rec_fitted    (rec_fitted),
    .rec_matched   (rec_matched),
    .rec_slot      (rec_slot),
    .rec_t0        (rec_t0),
    .rec_mag_h     (rec_mag_h),
    .rec_mag_v     (rec_mag_v),
    .fit_busy      (fit_busy),
    .fit_slot      (fit_slot)
  );

  rfi_canceller #(
    .FIT_WIDTH (FIT_WIDTH)
  ) u_canceller (
    .clk            (clk),
    .rst_n          (sample_rst_n),
    .rst_sram_n     (rst_sram_n),
    .d_valid        (d_valid),
    .d_data         (d_data),
    .d_sync         (d_sync),
    .d_time         (d_time),
    .out_ready      (out_ready),
    .win_valid      (win_valid),
    .win_t0         (win_t0),
    .amp_h_re       (amp_h_re),
    .amp_h_im       (amp_h_im),
    .amp_v_re       (amp_v_re),
    .amp_v_im       (amp_v_im),
    .rej_valid      (rej_valid),
    .rej_t0         (rej_t0),
    .time_set       (s_time_set),
    .mdl_rd_en      (mdl_rd_en),
    .mdl_rd_addr    (mdl_rd_addr),
    .mdl_rd_data    (mdl_rd_data),
    .ch_data        (ch_data),
    .ch_valid       (ch_valid),
    .ch_sync        (ch_sync),
    .ch_cancelled   (ch_cancelled),
    .ch_uncancelled (ch_uncancelled)
  );

  rfi_event u_event (
    .clk         (clk),
    .rst_n       (sample_rst_n),
    .rec_valid   (rec_valid),
    .rec_fitted  (rec_fitted),
    .rec_matched (rec_matched),
    .rec_slot    (rec_slot),
    .rec_t0      (rec_t0),
    .rec_mag_h   (rec_mag_h),
    .rec_mag_v   (rec_mag_v),
    .ev_data     (ev_data),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_drops    (ev_drops)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  rfi_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .clk             (clk),
    .rst_n           (sample_rst_n),
    .rst_sram_n      (rst_sram_n),
    .cfg_valid       (cfg_valid),
    .cfg_det_en      (cfg_det_en),
    .cfg_fit_en      (cfg_fit_en),
    .cfg_t_normal    (cfg_t_normal),
    .cfg_t_window    (cfg_t_window),
    .cfg_floor_shift (cfg_floor_shift),
    .cfg_rearm       (cfg_rearm),
    .cfg_floor_min   (cfg_floor_min),
    .cfg_track_tol   (cfg_track_tol),
    .cfg_slot_active (cfg_slot_active),
    .cfg_slot_pri    (cfg_slot_pri),
    .cfg_slot_rot    (cfg_slot_rot),
    .cfg_slot_dwell  (cfg_slot_dwell),
    .time_set        (time_set),
    .time_set_value  (time_set_value),
    .tpl_wr_valid    (tpl_wr_valid),
    .tpl_wr_addr     (tpl_wr_addr),
    .tpl_wr_data     (tpl_wr_data),
    .tpl_wr_ready    (tpl_wr_ready),
    .fit_busy        (fit_busy),
    .fit_slot        (fit_slot),
    .ev_drops        (ev_drops)
  );

endmodule
