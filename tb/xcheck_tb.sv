// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state reset check of the control outputs
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD  = 13.333;
  localparam real RING_PERIOD = 100.0;
  localparam int  CLK_RESET   = 32;
  localparam int  RING_RESET  = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  // Every input other than the clocks, the resets and the following stays
  // unknown. dc_valid and dc_sync are idle, because the delay line carries
  // them to ch_valid and ch_sync, and the mode pins are in function.
  logic [39:0] dc_data = 'x;
  logic        dc_valid = 1'b0;
  logic        dc_sync = 1'b0;
  logic        ev_ready = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_in_valid = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;

  logic [39:0] ch_data;
  logic        ch_valid;
  logic        ch_sync;
  logic [1:0]  ch_cancelled;
  logic        ch_uncancelled;
  logic [31:0] ev_data;
  logic        ev_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  gurla_rfi dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .dc_data        (dc_data),
    .dc_valid       (dc_valid),
    .dc_sync        (dc_sync),
    .ch_data        (ch_data),
    .ch_valid       (ch_valid),
    .ch_sync        (ch_sync),
    .ch_cancelled   (ch_cancelled),
    .ch_uncancelled (ch_uncancelled),
    .ev_data        (ev_data),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2)  clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  logic [6:0] controls;
  int         errors = 0;
  int         samples = 0;
  bit         checking = 1'b0;

  assign controls = {ch_valid, ch_sync, ch_cancelled, ch_uncancelled, ev_valid, ring_out_valid};

  task automatic check_controls;
    samples++;
    if ($isunknown(controls)) begin
      if (errors < 20)
        $display("ERROR %0t: ch_valid %b ch_sync %b ch_cancelled %b ch_uncancelled %b ev_valid %b ring_out_valid %b",
                 $realtime, ch_valid, ch_sync, ch_cancelled, ch_uncancelled, ev_valid, ring_out_valid);
      errors++;
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_controls();

  always @(negedge ring_clk)
    if (checking)
      check_controls();

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int cycles = 2000;

  // Each reset is released on its own falling edge after its minimum length.
  // The check starts on release of the later one, before any further edge.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    fork
      begin
        repeat (CLK_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    #0.001;
    checking = 1'b1;
    check_controls();

    repeat (cycles) @(posedge clk);
    #1;
    $display("%0d samples after release over %0d clk cycles, %0d with X or Z", samples, cycles, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
