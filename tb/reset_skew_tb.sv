// -----------------------------------------------------------------------------
// reset_skew_tb.sv
// Reset release seen one edge apart by the synchronizer
// -----------------------------------------------------------------------------
//
// A zero-delay simulation gives every user of rst_n the same edge, so the copy
// that u_rst_sync takes on rst_in_n is forced to arrive 2 ns after, or before,
// the rest of the design sees a release 1 ns from a clk edge. The bench reaches
// inside the design, so it is not one of the runs of design.json.

`timescale 1ns / 1ps

module reset_skew_tb;

  localparam int  LATENCY      = 1040;
  localparam int  HISTORY      = 1 << 16;
  localparam int  TRAFFIC      = 1600;
  localparam int  RESET_LOW    = 40;
  localparam int  COUNTING     = 300;
  localparam int  PULSE_AT     = 6000;
  localparam int  PULSE_LENGTH = 20;
  localparam int  WHOLE_SPAN   = 600;
  localparam int  CYCLE_END    = 7600;
  localparam int  RING_WAIT    = 4000;
  localparam int  ERROR_PRINTS = 40;
  localparam real SKEW_NS      = 2.0;
  localparam real LEAD_NS      = 1.0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        rst_copy_n     = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [39:0] dc_data        = '0;
  logic        dc_valid       = 1'b0;
  logic        dc_sync        = 1'b0;
  logic [39:0] ch_data;
  logic        ch_valid;
  logic        ch_sync;
  logic [1:0]  ch_cancelled;
  logic        ch_uncancelled;
  logic [31:0] ev_data;
  logic        ev_valid;
  logic        ev_ready       = 1'b1;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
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

  // the synchronizer's own copy of rst_n
  initial begin
    force dut.u_rst_sync.rst_in_n = rst_copy_n;
  end

  // ---------------------------------------------------------------------------
  // Clocks, errors
  // ---------------------------------------------------------------------------

  real period_ns     = 13.333;
  int  release_edges = 4;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("release_edges=%d", release_edges));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #37.3;
    forever begin
      #50.0;
      ring_clk = ~ring_clk;
    end
  end

  longint edge_count = 0;
  int     errors     = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sample stream, driven at the falling edge of clk
  // ---------------------------------------------------------------------------

  // Each sample carries the number of the edge that captures it, so that an
  // output names the sample it came from. From shortly after each release
  // the data are 0, apart from one pulse, so that the detector's floor comes
  // down to FLOOR_MIN and the pulse triggers at its first sample.
  logic [41:0] history [HISTORY];

  longint quiet_from  = -1;
  longint quiet_to    = -1;
  longint pulse_edge  = -1;
  longint sync_edge   = -1;

  always @(negedge clk) begin
    automatic longint next = edge_count;
    dc_valid = 1'b1;
    dc_sync  = next == sync_edge;
    if (next >= pulse_edge && next < pulse_edge + PULSE_LENGTH) begin
      dc_data = 40'd100;
    end else if (next >= quiet_from && next < quiet_to) begin
      dc_data = '0;
    end else begin
      dc_data = 40'(next) * 40'h0100401;
    end
  end

  always @(posedge clk) begin
    history[edge_count % HISTORY] = {dc_valid, dc_sync, dc_data};
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  // zero_from to first_out - 1: every output 0
  // first_out to first_out + WHOLE_SPAN - 1: complete samples, unflagged
  longint zero_from = -1;
  longint first_out = -1;

  always @(posedge clk) begin
    automatic longint source = edge_count - LATENCY;
    automatic logic [41:0] entry;
    if (zero_from >= 0 && edge_count >= zero_from && edge_count < first_out) begin
      if (ch_valid !== 1'b0 || ch_sync !== 1'b0 || ch_data !== '0 || ch_cancelled !== 2'b00
          || ch_uncancelled !== 1'b0) begin
        fail($sformatf("output before the first sample: valid %b sync %b data %010h flags %b%02b",
                       ch_valid, ch_sync, ch_data, ch_uncancelled, ch_cancelled));
      end
    end else if (first_out >= 0 && edge_count >= first_out && edge_count < first_out + WHOLE_SPAN) begin
      entry = history[source % HISTORY];
      if (ch_valid !== entry[41] || ch_sync !== entry[40] || ch_data !== entry[39:0]
          || ch_cancelled !== 2'b00 || ch_uncancelled !== 1'b0) begin
        fail($sformatf("%s output is valid %b sync %b data %010h flags %b%02b, the sample of edge %0d is valid %b sync %b data %010h",
                       edge_count == first_out ? "first" : "later", ch_valid, ch_sync, ch_data,
                       ch_uncancelled, ch_cancelled, source, entry[41], entry[40], entry[39:0]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event records
  // ---------------------------------------------------------------------------

  bit          have_first = 1'b0;
  logic [31:0] first_beat = '0;
  logic [31:0] records [$];

  always @(posedge clk) begin
    if (ev_valid === 1'b1 && ev_ready) begin
      if (ev_data[31]) begin
        have_first = 1'b1;
        first_beat = ev_data;
      end else if (have_first) begin
        have_first = 1'b0;
        records.push_back({first_beat[23:0], ev_data[30:23]});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  logic [7:0] answer [7];
  int         answer_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (answer_count < 7) begin
        answer[answer_count] = ring_out_data;
      end
      answer_count++;
    end
  end

  // one packet of seven bytes and two idle cycles; returns the data of the
  // packet that came back
  task automatic ring_packet(input logic [7:0] header, input logic [15:0] addr, input logic [31:0] data,
                             output logic [7:0] back_header, output logic [31:0] back_data);
    automatic logic [7:0] bytes [7] = '{header, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8],
                                        data[7:0]};
    answer_count = 0;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
    end
    back_header = answer_count >= 7 ? answer[0] : 8'hFF;
    back_data   = {answer[3], answer[4], answer[5], answer[6]};
  endtask

  // CTRL.DET_EN is written once; the ring copies it across after each rst_n
  task automatic configure();
    automatic logic [7:0]  header;
    automatic logic [31:0] data;
    automatic int          tries = 0;
    do begin
      ring_packet(8'h40, 16'h0000, 32'h0, header, data);
      tries++;
    end while ((header !== 8'h80 || data !== 32'h52464931) && tries < 2000);
    if (tries >= 2000) begin
      fail("the ring node never answered");
    end
    ring_packet(8'h00, 16'h0001, 32'h1, header, data);
    ring_packet(8'h40, 16'h0001, 32'h0, header, data);
    if (header !== 8'h80 || data !== 32'h1) begin
      fail($sformatf("CTRL reads %08h after the write of 1", data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  // The first of rst_n and its copy rises LEAD_NS before a clk edge, and the
  // other SKEW_NS later: the copy (late), rst_n (early), or neither (on time).
  // The copy falls with the same skew.
  task automatic set_reset(input bit level, input real copy_delay);
    if (copy_delay >= 0.0) begin
      rst_n = level;
      #(copy_delay);
      rst_copy_n = level;
    end else begin
      rst_copy_n = level;
      #(-copy_delay);
      rst_n = level;
    end
  endtask

  // the first edge at which the synchronizer's copy is high
  task automatic release_at(input real copy_delay, output longint seen);
    @(posedge clk);
    #(period_ns - LEAD_NS);
    fork
      set_reset(1'b1, copy_delay);
    join_none
    seen = -1;
    while (seen < 0) begin
      @(posedge clk);
      if (rst_copy_n === 1'b1) begin
        seen = edge_count;
      end
    end
  endtask

  task automatic one_release(input string name, input real copy_delay);
    automatic longint start = edge_count;
    automatic longint seen;
    automatic longint first_edge;
    automatic int     records_before;
    automatic string  port;

    // valid traffic with the counting value, then the reset
    quiet_from = -1;
    quiet_to   = -1;
    pulse_edge = -1;
    sync_edge  = -1;
    while (edge_count < start + TRAFFIC) @(posedge clk);
    #(period_ns / 4.0);
    set_reset(1'b0, copy_delay);
    zero_from = edge_count + 1;
    first_out = 64'h7FFFFFFFFFFFFFFF;
    repeat (RESET_LOW - 1) @(posedge clk);

    // Samples are captured at the edge after they are driven, so the sync
    // mark and the quiet stretch are placed for edges that have not come yet:
    // the synchronizer sees the release at the edge after next at the latest.
    sync_edge  = edge_count + 2 + release_edges;
    quiet_from = sync_edge + COUNTING;
    quiet_to   = sync_edge + CYCLE_END;
    release_at(copy_delay, seen);
    // the counting value may trigger before the reset, whose records are
    // emptied from the FIFO; no trigger is raised before CFG_VALID
    records_before = records.size();
    first_edge = seen + release_edges;
    if (sync_edge != first_edge) begin
      sync_edge = first_edge;
      if (edge_count >= first_edge) begin
        fail("sync mark placed too late");
      end
    end
    first_out = first_edge + LATENCY;
    pulse_edge = seen + PULSE_AT;

    while (edge_count < pulse_edge + 400) @(posedge clk);
    if (records.size() != records_before + 1) begin
      fail($sformatf("%s: %0d records for one pulse", name, records.size() - records_before));
    end else if (records[records_before] != 32'(pulse_edge - 32 - first_edge)) begin
      fail($sformatf("%s: record t0 %0d, but the pulse's first sample comes %0d samples after the first output sample",
                     name, records[records_before], pulse_edge - first_edge));
    end
    port = "at the same edge";
    if (copy_delay > 0.0) port = "one edge earlier";
    if (copy_delay < 0.0) port = "one edge later";
    $display("%s: copy of rst_n seen at edge %0d, rst_n %s, first sample of edge %0d, record t0 %0d, %0d errors",
             name, seen, port,
             first_edge, records.size() > records_before ? int'(records[records_before]) : -1, errors);
    while (edge_count < seen + CYCLE_END) @(posedge clk);
  endtask

  initial begin
    #(period_ns * 40.5);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    rst_copy_n = 1'b1;
    configure();
    while (edge_count < RING_WAIT) @(posedge clk);
    one_release("copy late", SKEW_NS);
    one_release("copy early", -SKEW_NS);
    one_release("copy on time", 0.0);
    if (errors != 0) begin
      $display("RESET SKEW FAIL (%0d errors)", errors);
    end else begin
      $display("RESET SKEW PASS");
    end
    $finish;
  end

  initial begin
    #(period_ns * 60000.0);
    $display("ERROR: watchdog");
    $display("RESET SKEW FAIL");
    $finish;
  end

endmodule
