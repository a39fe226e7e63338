// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift and capture through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA      = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [39:0] dc_data = '0;
  logic        dc_valid = 1'b0;
  logic        dc_sync = 1'b0;
  logic        ev_ready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;

  wire  [39:0] ch_data;
  wire         ch_valid;
  wire         ch_sync;
  wire  [1:0]  ch_cancelled;
  wire         ch_uncancelled;
  wire  [31:0] ev_data;
  wire         ev_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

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

  // ---------------------------------------------------------------------------
  // Chain state
  // ---------------------------------------------------------------------------

  int unsigned seed = 32'h5ca9_0001;
  int          length [CHAINS];
  bit          on_ring [CHAINS];
  bit          stream [CHAINS][MAX_LENGTH];
  int          shifts [CHAINS];
  int          known_from [CHAINS];
  int          compared [CHAINS];
  int          errors;

  // Each chain keeps the bits it was given in a ring buffer. Bit n of the
  // stream must leave scan_out at shift n + length, unless a capture on the
  // chain's clock came in between.
  task automatic drive_scan_in;
    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = $urandom(seed) & 1;
      stream[i][shifts[i] % MAX_LENGTH] = scan_in[i];
    end
  endtask

  task automatic check_scan_out;
    for (int i = 0; i < CHAINS; i++) begin
      if (shifts[i] >= known_from[i]) begin
        if (scan_out[i] !== stream[i][(shifts[i] - length[i]) % MAX_LENGTH]) begin
          if (errors < 20)
            $display("ERROR chain %0d shift %0d: scan_out %b, expected %b", i, shifts[i],
                     scan_out[i], stream[i][(shifts[i] - length[i]) % MAX_LENGTH]);
          errors++;
        end
        compared[i]++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycles
  // ---------------------------------------------------------------------------

  // One 50 ns cycle. Inputs change at its start, outputs are sampled at 20 ns
  // and the selected clocks are high from 25 ns to 50 ns.
  task automatic cycle(input bit pulse_clk, input bit pulse_ring);
    #20;
    check_scan_out();
    #5;
    clk      = pulse_clk;
    ring_clk = pulse_ring;
    #25;
    clk      = 1'b0;
    ring_clk = 1'b0;
  endtask

  task automatic shift(input int count);
    scan_en = 1'b1;
    repeat (count) begin
      drive_scan_in();
      cycle(1'b1, 1'b1);
      for (int i = 0; i < CHAINS; i++)
        shifts[i]++;
    end
  endtask

  // The captured bits of the pulsed domain are not known, so its chains are
  // compared again only once the next load has pushed them out.
  task automatic capture(input bit pulse_clk, input bit pulse_ring);
    scan_en = 1'b0;
    cycle(pulse_clk, pulse_ring);
    for (int i = 0; i < CHAINS; i++)
      if (on_ring[i] ? pulse_ring : pulse_clk)
        known_from[i] = shifts[i] + length[i];
    scan_en = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Reset after test mode
  // ---------------------------------------------------------------------------

  int valid_errors;

  task automatic check_valid(input string phase);
    if (ring_out_valid !== 1'b0 || ev_valid !== 1'b0 || ch_valid !== 1'b0) begin
      if (valid_errors < 20)
        $display("ERROR %s at %0t: ring_out_valid %b ev_valid %b ch_valid %b",
                 phase, $realtime, ring_out_valid, ev_valid, ch_valid);
      valid_errors++;
    end
  endtask

  // Both clocks keep their 50 ns shift period. ring_rst_n is released after
  // 4 periods and rst_n after 32, counted from the same edge.
  task automatic reset_after_test(input int after);
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    for (int n = 0; n < 32; n++) begin
      if (n == 4)
        ring_rst_n = 1'b1;
      #20;
      if (n > 0)
        check_valid("reset held");
      #5;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #25;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
    rst_n = 1'b1;
    repeat (after) begin
      #20;
      check_valid("after release");
      #5;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #25;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int longest;
  int given;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", i), given)) begin
        $display("ERROR no length given for chain %0d", i);
        $display("SCAN FAIL");
        $finish;
      end
      length[i]     = given;
      on_ring[i]    = (i == 0);
      shifts[i]     = 0;
      known_from[i] = length[i];
      compared[i]   = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (length[i] > longest)
        longest = length[i];
    errors = 0;
    valid_errors = 0;

    // load, then flush through every chain
    shift(longest + EXTRA);
    $display("flush: %0d errors", errors);

    // A broken chain makes every later step meaningless, so the run stops
    // after the flush.
    if (errors == 0) begin
      capture(1'b1, 1'b0);
      shift(longest + EXTRA);
      $display("capture on clk: %0d errors", errors);

      capture(1'b0, 1'b1);
      shift(longest + EXTRA);
      $display("capture on ring_clk: %0d errors", errors);

      reset_after_test(16);
      $display("reset after test mode: %0d errors", valid_errors);
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %0d: length %0d, %0d bits compared", i, length[i], compared[i]);

    if (errors == 0 && valid_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR time-out");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
