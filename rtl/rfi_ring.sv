// -----------------------------------------------------------------------------
// rfi_ring.sv
// Register ring node with its clock-domain crossings
// -----------------------------------------------------------------------------

module rfi_ring (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sram_n,

  output logic             cfg_valid,
  output logic             cfg_det_en,
  output logic             cfg_fit_en,
  output logic [7:0]       cfg_t_normal,
  output logic [7:0]       cfg_t_window,
  output logic [3:0]       cfg_floor_shift,
  output logic [7:0]       cfg_rearm,
  output logic [15:0]      cfg_floor_min,
  output logic [15:0]      cfg_track_tol,
  output logic [7:0]       cfg_slot_active,
  output logic [7:0][23:0] cfg_slot_pri,
  output logic [7:0][29:0] cfg_slot_rot,
  output logic [7:0][23:0] cfg_slot_dwell,
  output logic             time_set,
  output logic [31:0]      time_set_value,

  output logic             tpl_wr_valid,
  output logic [8:0]       tpl_wr_addr,
  output logic [31:0]      tpl_wr_data,
  input  logic             tpl_wr_ready,

  input  logic             fit_busy,
  input  logic [2:0]       fit_slot,
  input  logic [15:0]      ev_drops
);

  // register map reset values shared by both halves
  localparam logic [31:0] THRESH_RESET    = 32'h0000_1420;
  localparam logic [31:0] DETECT_RESET    = 32'h0040_2006;
  localparam logic [15:0] TRACK_TOL_RESET = 16'h0040;

  // implemented bits of THRESH and DETECT, the others read 0
  localparam logic [31:0] THRESH_MASK     = 32'h0000_ffff;
  localparam logic [31:0] DETECT_MASK     = 32'hffff_ff0f;

  logic        stream_req;
  logic [9:0]  stream_addr;
  logic [31:0] stream_data;
  logic        stream_ack;
  logic        readback_req;
  logic [5:0]  readback_addr;
  logic [31:0] readback_data;
  logic        readback_ack;
  logic        sample_alive;

  rfi_ring_node #(
    .THRESH_RESET    (THRESH_RESET),
    .DETECT_RESET    (DETECT_RESET),
    .TRACK_TOL_RESET (TRACK_TOL_RESET),
    .THRESH_MASK     (THRESH_MASK),
    .DETECT_MASK     (DETECT_MASK)
  ) u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .stream_req     (stream_req),
    .stream_addr    (stream_addr),
    .stream_data    (stream_data),
    .stream_ack     (stream_ack),
    .readback_req   (readback_req),
    .readback_addr  (readback_addr),
    .readback_data  (readback_data),
    .readback_ack   (readback_ack),
    .sample_alive   (sample_alive)
  );

  rfi_ring_sample #(
    .THRESH_RESET    (THRESH_RESET),
    .DETECT_RESET    (DETECT_RESET),
    .TRACK_TOL_RESET (TRACK_TOL_RESET),
    .THRESH_MASK     (THRESH_MASK),
    .DETECT_MASK     (DETECT_MASK)
  ) u_sample (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_sram_n      (rst_sram_n),
    .stream_req      (stream_req),
    .stream_addr     (stream_addr),
    .stream_data     (stream_data),
    .stream_ack      (stream_ack),
    .readback_req    (readback_req),
    .readback_addr   (readback_addr),
    .readback_data   (readback_data),
    .readback_ack    (readback_ack),
    .sample_alive    (sample_alive),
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
