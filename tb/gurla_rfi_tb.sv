// -----------------------------------------------------------------------------
// gurla_rfi_tb.sv
// Self-checking top-level testbench
// -----------------------------------------------------------------------------

module gurla_rfi_tb;

  // ---------------------------------------------------------------------------
  // Sizes and codes shared with model/make_cases.py
  // ---------------------------------------------------------------------------

  localparam int LATENCY      = 1040;
  localparam int RELEASE      = 4;
  localparam int STIMULUS_MAX = 1 << 17;
  localparam int OUT_MAX      = 1 << 15;
  localparam int EVENT_MAX    = 1024;
  localparam int OP_MAX       = 4096;
  localparam int HEAD_MAX     = 64;
  localparam int HISTORY      = 2048;
  localparam int RING_SLOTS   = 256;
  localparam int ERROR_PRINTS = 40;
  localparam int OP_TIMEOUT   = 20000;
  localparam int DRAIN        = 1200;

  localparam int HEAD_STIMULUS  = 0;
  localparam int HEAD_OUT       = 1;
  localparam int HEAD_EVENTS    = 2;
  localparam int HEAD_OPS       = 3;
  localparam int HEAD_ABANDONED = 4;
  localparam int HEAD_OPTIONS   = 5;
  localparam int HEAD_RANGES    = 6;
  localparam int HEAD_TIME_SET  = 7;
  localparam int HEAD_EXACT     = 8;
  localparam int HEAD_TEST_MODE = 9;
  localparam int HEAD_WORDS     = 16;

  localparam int OPTION_FIGURES = 1;
  localparam int OPTION_CYCLIC  = 2;

  localparam logic [7:0] OP_WRITE  = 8'h01;
  localparam logic [7:0] OP_READ   = 8'h02;
  localparam logic [7:0] OP_POLL   = 8'h03;
  localparam logic [7:0] OP_RESET  = 8'h04;
  localparam logic [7:0] OP_CUT    = 8'h05;
  localparam logic [7:0] OP_STREAM = 8'h06;
  localparam logic [7:0] OP_ACCEPT = 8'h07;
  localparam logic [7:0] OP_RAW    = 8'h08;
  localparam logic [7:0] OP_WAIT   = 8'h09;
  localparam logic [7:0] OP_CHECK  = 8'h0A;
  localparam logic [7:0] OP_END    = 8'hFF;

  localparam logic [7:0] FLAG_MAYBE_IGNORED = 8'h01;
  localparam logic [7:0] FLAG_IGNORED       = 8'h02;
  localparam logic [7:0] FLAG_EITHER        = 8'h04;
  localparam logic [7:0] FLAG_REMEMBER      = 8'h08;
  localparam logic [7:0] FLAG_RECALL        = 8'h10;
  localparam logic [7:0] FLAG_AFTER_PACKET  = 8'h20;
  localparam logic [7:0] FLAG_FOLLOW        = 8'h40;

  localparam int EXPECT_IDLE  = 0;
  localparam int EXPECT_BYTE  = 1;
  localparam int EXPECT_MAYBE = 2;
  localparam int EXPECT_ANY   = 3;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        rst_n;
  logic        ring_rst_n     = 1'b1;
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
  logic        ev_ready       = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  logic        file_rst_n     = 1'b1;
  logic        program_rst_n  = 1'b1;

  assign rst_n = file_rst_n & program_rst_n;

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
  // Case files
  // ---------------------------------------------------------------------------

  // Line layouts, as model/make_cases.py writes them:
  //   NAME_in      {rst_n, ev_ready, dc_valid, dc_sync, dc_data} for each clk edge
  //   NAME_out     {input edge, 0, uncancelled, cancelled[1:0], data} of each flagged sample
  //   NAME_events  {TIME_SET count, beat 0, beat 1} of each record, in order
  //   NAME_ring    {op, arg, gate edge, timeout, header, flags, addr, data, mask}
  //   NAME_head    counts, options and residual limits
  logic [43:0]  stimulus    [STIMULUS_MAX];
  logic [75:0]  expected    [OUT_MAX];
  logic [67:0]  records     [EVENT_MAX];
  logic [191:0] ring_ops    [OP_MAX];
  logic [31:0]  head        [HEAD_MAX];

  string test_name = "";
  int    seed      = 1;
  real   period_ns = 13.333;
  bit    loaded    = 1'b0;

  int last_epoch       = 0;
  int stimulus_count   = 0;
  int out_count    = 0;
  int record_count = 0;
  int op_count     = 0;
  int options      = 0;

  initial begin
    for (int i = 0; i < HEAD_MAX; i++) begin
      head[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    $readmemh($sformatf("tests/cases/%s_head.hex", test_name), head);
    $readmemh($sformatf("tests/cases/%s_in.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%s_out.hex", test_name), expected);
    $readmemh($sformatf("tests/cases/%s_events.hex", test_name), records);
    $readmemh($sformatf("tests/cases/%s_ring.hex", test_name), ring_ops);

    stimulus_count   = int'(head[HEAD_STIMULUS]);
    out_count    = int'(head[HEAD_OUT]);
    record_count = int'(head[HEAD_EVENTS]);
    op_count     = int'(head[HEAD_OPS]);
    options      = int'(head[HEAD_OPTIONS]);
    if (stimulus_count == 0 || stimulus_count > STIMULUS_MAX || out_count > OUT_MAX || record_count > EVENT_MAX
        || op_count == 0 || op_count > OP_MAX) begin
      $display("BENCH FAIL: case files of %s missing or too large", test_name);
      $finish;
    end
    for (int i = 0; i < record_count; i++) begin
      if (int'(records[i][67:64]) > last_epoch) begin
        last_epoch = int'(records[i][67:64]);
      end
    end
    $display("run %s: %0d edges, %0d flagged samples, %0d records, %0d ring operations, seed %0d",
             test_name, stimulus_count, out_count, record_count, op_count, seed);
    loaded = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int errors = 0;

  int unsigned edge_count = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at a phase chosen by the seed, so that runs with
  // different seeds meet the crossings at different points.
  initial begin
    wait (loaded);
    #(real'((seed * 7919) % 1000) / 10.0 + 0.37);
    forever begin
      #50.0;
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  logic [43:0] line;

  task automatic drive_line();
    if (edge_count < stimulus_count) begin
      line = stimulus[edge_count];
    end else if ((options & OPTION_CYCLIC) != 0) begin
      line = stimulus[edge_count % stimulus_count];
      line[43:42] = 2'b11;
    end else begin
      line = {4'b1100, 40'd0};
    end
    test_mode  = head[HEAD_TEST_MODE] != 0 && edge_count >= head[HEAD_TEST_MODE];
    file_rst_n = line[43];
    ev_ready   = line[42];
    dc_valid   = line[41];
    dc_sync    = line[40];
    dc_data    = line[39:0];
  endtask

  // Both resets fall shortly after time 0, so that they act on the design
  // before its first clock edge whatever state it started in.
  initial begin
    wait (loaded);
    #1;
    drive_line();
    ring_rst_n = 1'b0;
  end

  always @(negedge clk) begin
    if (loaded) begin
      drive_line();
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks, one per rising edge of clk
  // ---------------------------------------------------------------------------

  logic [41:0] history [HISTORY];

  bit          in_reset      = 1'b1;
  bit          reset_acted   = 1'b0;
  longint      first_sample  = -1;
  longint      last_segment  = -1;
  int          out_pointer   = 0;
  int          sync_edges [$];
  int          latency_seen  = -1;
  longint      valid_count   = 0;
  longint      valid_span    = 0;

  bit          hold_beat     = 1'b0;
  logic [31:0] hold_data     = '0;

  longint      run_start     = -1;
  longint      run_length    = 0;
  longint      cancelled_t0 [$];

  always @(posedge clk) begin
    automatic longint edge_index = longint'(edge_count);

    if (loaded) begin
      edge_count <= edge_count + 1;

      // reset and release as the design sees them
      if (!rst_n) begin
        in_reset = 1'b1;
        first_sample = -1;
        sync_edges.delete();
      end else if (in_reset) begin
        // rst_n rose between edges E - 1 and E, and the first sample taken
        // is the one of edge E + 4 (Interface Specification, section 3.1)
        in_reset = 1'b0;
        first_sample = edge_index + RELEASE;
        last_segment = first_sample;
      end

      history[edge_index % HISTORY] = {dc_valid, dc_sync, dc_data};
      if (rst_n && first_sample >= 0 && edge_index >= first_sample && dc_sync) begin
        sync_edges.push_back(int'(edge_index));
      end

      // A reset that was low from the start has no edge, so the design takes
      // it at its first clock edge and nothing before that is judged.
      if (!reset_acted) begin
        reset_acted = !rst_n;
      end else if (test_mode) begin
        check_test_mode();
        check_link();
      end else begin
        check_samples(edge_index);
        check_sync(edge_index);
        check_link();
      end
    end
  end

  function automatic void check_samples(input longint edge_index);
    automatic longint      source   = edge_index - LATENCY;
    automatic bit          refilled = rst_n && first_sample >= 0 && source >= first_sample;
    automatic logic [41:0] entry;
    automatic logic [39:0] want_data;
    automatic logic [2:0]  want_flags = 3'b000;

    while (out_pointer < out_count && longint'(expected[out_pointer][75:44]) < source) begin
      fail($sformatf("flagged sample of edge %0d never left", expected[out_pointer][75:44]));
      out_pointer++;
    end

    if (!refilled) begin
      if (ch_valid || ch_sync || ch_cancelled != 2'b00 || ch_uncancelled || ch_data != '0) begin
        fail($sformatf("outputs not 0 before the delay line refilled (valid %0b sync %0b flags %0b%02b)",
                       ch_valid, ch_sync, ch_uncancelled, ch_cancelled));
      end
      return;
    end

    entry = history[source % HISTORY];
    want_data = entry[39:0];
    if (out_pointer < out_count && longint'(expected[out_pointer][75:44]) == source) begin
      want_flags = expected[out_pointer][42:40];
      want_data  = expected[out_pointer][39:0];
      out_pointer++;
    end
    if (ch_valid !== entry[41] || ch_sync !== entry[40]) begin
      fail($sformatf("sample of edge %0d: valid %0b sync %0b, expected %0b %0b",
                     source, ch_valid, ch_sync, entry[41], entry[40]));
    end
    if ({ch_uncancelled, ch_cancelled} !== want_flags) begin
      fail($sformatf("sample of edge %0d: flags %0b%02b, expected %0b%02b", source,
                     ch_uncancelled, ch_cancelled, want_flags[2], want_flags[1:0]));
    end
    if (ch_data !== want_data) begin
      fail($sformatf("sample of edge %0d: data %010h, expected %010h (input %010h)",
                     source, ch_data, want_data, entry[39:0]));
    end
    check_residual(source);
    track_cancelled(source);
    valid_count += longint'(ch_valid);
    valid_span++;
  endfunction

  // In test_mode rst_n drives the reset nets directly (Interface
  // Specification, section 9.1), so every output is 0 while it is low, and
  // the sample path works again once it has risen. The delay of the path is
  // not judged, since every SRAM wrapper returns its write data in test_mode.
  bit tm_reset   = 1'b0;
  bit tm_running = 1'b0;

  function automatic void check_test_mode();
    if (!rst_n) begin
      tm_reset = 1'b1;
      if (ch_valid || ch_sync || ch_cancelled != 2'b00 || ch_uncancelled || ch_data != '0) begin
        fail($sformatf("outputs not 0 while rst_n is low in test_mode (valid %0b sync %0b flags %0b%02b)",
                       ch_valid, ch_sync, ch_uncancelled, ch_cancelled));
      end
    end else if (tm_reset && ch_valid === 1'b1) begin
      tm_running = 1'b1;
    end
  endfunction

  // latency measured on the sync marks
  function automatic void check_sync(input longint edge_index);
    if (!ch_sync) return;
    if (sync_edges.size() == 0) begin
      fail("ch_sync without a dc_sync");
      return;
    end
    if (latency_seen < 0) begin
      latency_seen = int'(edge_index) - sync_edges[0];
    end
    if (int'(edge_index) - sync_edges[0] != LATENCY) begin
      fail($sformatf("sync mark of edge %0d left after %0d clocks", sync_edges[0],
                     int'(edge_index) - sync_edges[0]));
    end
    void'(sync_edges.pop_front());
  endfunction

  // The link carries at most one beat every two clocks, also after a beat
  // that waited with ev_ready low (Interface Specification, section 7.2).
  bit          beat_before   = 1'b0;
  bit          beat_waited   = 1'b0;

  function automatic void check_link();
    automatic bit beat = ev_valid === 1'b1 && ev_ready === 1'b1;
    if (!rst_n) begin
      if (ev_valid) begin
        fail("ev_valid high in reset");
      end
      hold_beat = 1'b0;
      beat_before = 1'b0;
      beat_waited = 1'b0;
      return;
    end
    if (hold_beat && (ev_valid !== 1'b1 || ev_data !== hold_data)) begin
      fail($sformatf("stalled beat changed from %08h to %08h (valid %0b)", hold_data, ev_data, ev_valid));
    end
    if (beat && beat_before) begin
      fail($sformatf("beat %08h transferred in the clock after the beat before it%s", ev_data,
                     beat_waited ? ", which had waited with ev_ready low" : ""));
    end
    if (beat) begin
      take_beat(ev_data);
      beat_waited = hold_beat;
    end
    hold_beat = ev_valid && !ev_ready;
    hold_data = ev_data;
    beat_before = beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Residual limits and cancelled runs
  // ---------------------------------------------------------------------------

  function automatic int magnitude10(input logic [9:0] value);
    automatic int signed_value = int'($signed(value));
    return signed_value < 0 ? -signed_value : signed_value;
  endfunction

  function automatic void check_residual(input longint source);
    for (int r = 0; r < int'(head[HEAD_RANGES]); r++) begin
      if (source >= longint'(head[HEAD_WORDS + 3 * r]) && source < longint'(head[HEAD_WORDS + 3 * r + 1])) begin
        automatic int limit = int'(head[HEAD_WORDS + 3 * r + 2]);
        if (ch_cancelled != 2'b11) begin
          fail($sformatf("pulse sample of edge %0d not cancelled", source));
        end
        for (int part = 0; part < 4; part++) begin
          if (magnitude10(ch_data[10 * part +: 10]) > limit) begin
            fail($sformatf("residual %0d over %0d at edge %0d", magnitude10(ch_data[10 * part +: 10]),
                           limit, source));
          end
        end
      end
    end
  endfunction

  function automatic void track_cancelled(input longint source);
    if (ch_cancelled == 2'b11) begin
      if (run_length == 0) begin
        run_start = source - last_segment;
      end
      run_length++;
    end else begin
      if (run_length >= 256) begin
        cancelled_t0.push_back(run_start);
      end
      run_length = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Event monitor, framed again by bit 31
  // ---------------------------------------------------------------------------

  bit          have_first    = 1'b0;
  logic [31:0] first_beat    = '0;
  int          record_pointer = 0;
  int          abandoned     = 0;
  longint      time_shift [16];
  bit          shift_known [16];
  longint      fitted_t0 [$];

  initial begin
    for (int k = 0; k < 16; k++) begin
      time_shift[k] = 0;
      shift_known[k] = 1'b0;
    end
  end

  function automatic void take_beat(input logic [31:0] beat);
    if (beat[31]) begin
      if (have_first) begin
        abandoned++;
      end
      have_first = 1'b1;
      first_beat = beat;
    end else if (!have_first) begin
      fail($sformatf("second beat %08h without a first beat", beat));
    end else begin
      have_first = 1'b0;
      check_record(first_beat, beat);
    end
  endfunction

  function automatic void check_record(input logic [31:0] beat0, input logic [31:0] beat1);
    automatic logic [31:0] got_t0 = {beat0[23:0], beat1[30:23]};
    automatic logic [67:0] want;
    automatic logic [31:0] want_t0;
    automatic int          epoch;
    automatic longint      shift;

    if (beat0[30]) begin
      fitted_t0.push_back(longint'(got_t0));
    end
    if (record_pointer >= record_count) begin
      fail($sformatf("unexpected record %08h %08h", beat0, beat1));
      return;
    end
    want = records[record_pointer];
    record_pointer++;
    want_t0 = {want[55:32], want[30:23]};
    epoch = int'(want[67:64]);

    // a TIME_SET lands at a clock the ring phase decides, learnt from its first record
    if (epoch != 0) begin
      shift = longint'($signed(got_t0 - want_t0));
      if (!shift_known[epoch]) begin
        if (shift > longint'(head[HEAD_TIME_SET]) || shift < -longint'(head[HEAD_TIME_SET])) begin
          fail($sformatf("record t0 %08h is %0d samples from %08h after TIME_SET", got_t0, shift, want_t0));
        end
        // from epoch HEAD_EXACT on, each TIME_SET is placed to the clock in a
        // step of a fit, and a record shows that it was executed there
        if (head[HEAD_EXACT] != 0 && epoch >= int'(head[HEAD_EXACT]) && shift != 0) begin
          fail($sformatf("TIME_SET %0d executed %0d clocks away from the clock it was placed at", epoch, -shift));
        end
        time_shift[epoch] = shift;
        shift_known[epoch] = 1'b1;
      end
      want_t0 = want_t0 + 32'(time_shift[epoch]);
    end
    if (beat0[31:24] !== want[63:56] || got_t0 !== want_t0 || beat1[22:0] !== want[22:0]) begin
      fail($sformatf("record %0d is %08h %08h, expected %08h %08h (t0 %08h)", record_pointer - 1,
                     beat0, beat1, want[63:32], want[31:0], want_t0));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------------

  int unsigned ring_count = 0;
  int          expect_kind  [RING_SLOTS];
  logic [7:0]  expect_byte  [RING_SLOTS];
  logic [7:0]  expect_mask  [RING_SLOTS];
  int unsigned expect_cycle [RING_SLOTS];
  int          expect_index [RING_SLOTS];

  bit          ring_acted     = 1'b0;
  bit          packet_ignored = 1'b0;
  bit          packet_seen    = 1'b0;
  logic [31:0] response       = '0;

  initial begin
    for (int i = 0; i < RING_SLOTS; i++) begin
      expect_kind[i]  = EXPECT_IDLE;
      expect_byte[i]  = '0;
      expect_mask[i]  = '0;
      expect_cycle[i] = 32'hFFFFFFFF;
      expect_index[i] = 0;
    end
  end

  always @(posedge ring_clk) begin
    automatic int unsigned cycle = ring_count;
    automatic int          slot;
    automatic int          kind;

    if (loaded) begin
      ring_count <= ring_count + 1;
      if (!ring_acted) begin
        ring_acted = !ring_rst_n;
      end else if (cycle > 0) begin
        slot = int'((cycle - 1) % RING_SLOTS);
        kind = expect_cycle[slot] == cycle - 1 ? expect_kind[slot] : EXPECT_IDLE;

        // the first byte of a packet that may be ignored decides for all of it
        if (kind == EXPECT_MAYBE && expect_index[slot] == 0) begin
          packet_ignored = !ring_out_valid;
        end
        if (kind == EXPECT_MAYBE && packet_ignored) begin
          kind = EXPECT_IDLE;
        end
        if (kind == EXPECT_MAYBE) begin
          kind = EXPECT_BYTE;
        end

        if (kind == EXPECT_ANY) begin
          // cut short by a reset that is part of the test
        end else if (kind == EXPECT_IDLE) begin
          if (ring_out_valid) begin
            fail($sformatf("ring output %02h where none is due", ring_out_data));
          end
        end else begin
          if (!ring_out_valid) begin
            fail($sformatf("ring byte %0d missing", expect_index[slot]));
          end else if ((ring_out_data & expect_mask[slot]) !== (expect_byte[slot] & expect_mask[slot])) begin
            fail($sformatf("ring byte %0d is %02h, expected %02h", expect_index[slot], ring_out_data,
                           expect_byte[slot]));
          end
          if (expect_index[slot] >= 3 && expect_index[slot] <= 6) begin
            response[8 * (6 - expect_index[slot]) +: 8] = ring_out_data;
          end
          if (expect_index[slot] == 0) begin
            packet_seen = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring driver
  // ---------------------------------------------------------------------------

  real         last_byte_time = 0.0;
  bit          reset_done     = 1'b1;
  bit          program_done   = 1'b0;
  logic [31:0] remembered [int];

  task automatic ring_cycle(input bit valid, input logic [7:0] data, input int kind,
                            input logic [7:0] want, input logic [7:0] mask, input int index);
    automatic int slot;
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 8'h00;
    slot = int'(ring_count % RING_SLOTS);
    expect_cycle[slot] = ring_count;
    expect_kind[slot]  = kind;
    expect_byte[slot]  = want;
    expect_mask[slot]  = mask;
    expect_index[slot] = index;
    if (valid) begin
      last_byte_time = $realtime + 50.0;
    end
  endtask

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      ring_cycle(1'b0, 8'h00, EXPECT_IDLE, 8'h00, 8'h00, 0);
    end
  endtask

  // Bytes as the next node must see them: a request for this node comes back
  // as a response, one for a node further on loses one hop.
  function automatic logic [7:0] forwarded_header(input logic [7:0] header);
    if (header[7:6] == 2'b00 || header[7:6] == 2'b01) begin
      return header[5:0] != 6'd0 ? {header[7:6], header[5:0] - 6'd1} : 8'h80;
    end
    return header;
  endfunction

  function automatic logic [7:0] packet_byte(input logic [191:0] op, input int index);
    automatic logic [15:0] addr = op[79:64];
    automatic logic [31:0] data = op[63:32];
    case (index)
      0:       return op[95:88];
      1:       return addr[15:8];
      2:       return addr[7:0];
      3:       return data[31:24];
      4:       return data[23:16];
      5:       return data[15:8];
      6:       return data[7:0];
      default: return 8'hA5 ^ 8'(index);
    endcase
  endfunction

  task automatic send_packet(input logic [191:0] op, input int length, input int gap, input int mode);
    automatic logic [7:0] header = op[95:88];
    automatic bit         local_read = header[7:6] == 2'b01 && header[5:0] == 6'd0;
    for (int index = 0; index < length; index++) begin
      automatic logic [7:0] value = packet_byte(op, index);
      automatic logic [7:0] want  = index == 0 ? forwarded_header(header) : value;
      automatic logic [7:0] mask  = (local_read && index >= 3 && index <= 6) ? 8'h00 : 8'hFF;
      ring_cycle(1'b1, value, mode, want, mask, index);
    end
    ring_idle(gap);
  endtask

  task automatic settle_response();
    @(posedge ring_clk);
    #1;
  endtask

  // one request; returns 1 when the node answered
  task automatic ring_request(input logic [191:0] op, input int mode, output bit answered);
    automatic int gap = int'(op[183:160]) == 0 ? 1 : int'(op[183:160]);
    packet_seen = 1'b0;
    send_packet(op, 7, gap, mode);
    settle_response();
    answered = packet_seen;
  endtask

  // The reset starts a given number of clk edges after the last byte of the
  // packet in the same operation, so a sweep of offsets walks it across the
  // crossing of that packet's word.
  task automatic start_reset(input logic [191:0] op);
    automatic int     which  = int'(op[161:160]);
    automatic int     length = int'(op[183:168]);
    automatic int     offset = int'(op[31:0]);
    automatic bit     after  = (op[87:80] & FLAG_AFTER_PACKET) != 0;
    automatic longint gate   = longint'(op[159:128]);
    reset_done = 1'b0;
    fork
      begin
        if (after) begin
          wait ($realtime >= last_byte_time);
          repeat (offset + 1) @(negedge clk);
        end else begin
          do @(negedge clk); while (longint'(edge_count) < gate);
        end
        if ((which & 1) != 0) program_rst_n = 1'b0;
        if ((which & 2) != 0) ring_rst_n = 1'b0;
        repeat (length) @(negedge clk);
        program_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        reset_done = 1'b1;
      end
    join_none
  endtask

  task automatic run_op(input logic [191:0] op);
    automatic logic [7:0]  code    = op[191:184];
    automatic int          arg     = int'(op[183:160]);
    automatic longint      gate    = longint'(op[159:128]);
    automatic longint      timeout = longint'(op[127:96]);
    automatic logic [7:0]  flags   = op[87:80];
    automatic logic [15:0] addr    = op[79:64];
    automatic logic [31:0] data    = op[63:32];
    automatic logic [31:0] mask    = op[31:0];
    automatic longint      limit;
    automatic bit          answered;
    automatic int          mode;

    if (code != OP_RESET && code != OP_CHECK) begin
      while (longint'(edge_count) < gate) ring_idle(1);
    end
    limit = longint'(edge_count) + (timeout != 0 ? timeout : OP_TIMEOUT);
    mode = (flags & FLAG_IGNORED) != 0 ? EXPECT_IDLE
         : (flags & FLAG_MAYBE_IGNORED) != 0 ? EXPECT_MAYBE : EXPECT_BYTE;

    case (code)
      OP_WRITE: begin
        ring_request(op, mode, answered);
      end

      OP_READ: begin
        ring_request(op, mode, answered);
        if (op[95:88] == 8'h40 && answered) begin
          if ((flags & FLAG_EITHER) != 0) begin
            if (response !== data && response !== mask) begin
              fail($sformatf("read %04h gave %08h, expected %08h or %08h", addr, response, data, mask));
            end
          end else if ((flags & FLAG_RECALL) != 0) begin
            if (!remembered.exists(int'(addr))) begin
              fail($sformatf("read %04h: no earlier value", addr));
            end else if (response !== remembered[int'(addr)]) begin
              fail($sformatf("read %04h gave %08h, the domains held %08h", addr, response,
                             remembered[int'(addr)]));
            end
          end else if ((response & mask) !== (data & mask)) begin
            fail($sformatf("read %04h gave %08h, expected %08h (mask %08h)", addr, response, data, mask));
          end
          if ((flags & FLAG_REMEMBER) != 0) begin
            remembered[int'(addr)] = response;
          end
        end
      end

      OP_POLL: begin
        forever begin
          ring_request(op, EXPECT_BYTE, answered);
          if ((response & mask) == (data & mask)) break;
          if (longint'(edge_count) > limit) begin
            fail($sformatf("read %04h still %08h, waited for %08h (mask %08h)", addr, response, data, mask));
            break;
          end
          ring_idle(4);
        end
      end

      OP_ACCEPT: begin
        forever begin
          ring_request(op, EXPECT_MAYBE, answered);
          if (answered) begin
            if (response !== data) begin
              fail($sformatf("first answered read %04h gave %08h", addr, response));
            end
            break;
          end
          if (longint'(edge_count) > limit) begin
            fail("ring node never answered after its reset");
            break;
          end
        end
      end

      OP_RESET: begin
        if ((flags & FLAG_AFTER_PACKET) != 0) begin
          // the echo may be cut by a ring reset, so it is not checked
          for (int index = 0; index < 7; index++) begin
            ring_cycle(1'b1, packet_byte(op, index), (arg & 2) != 0 ? EXPECT_ANY : EXPECT_BYTE,
                       index == 0 ? forwarded_header(op[95:88]) : packet_byte(op, index), 8'hFF, index);
          end
        end
        start_reset(op);
        while (!reset_done) ring_idle(1);
        if ((flags & FLAG_FOLLOW) != 0) begin
          send_packet(op, 7, 1, (arg & 2) != 0 ? EXPECT_IDLE : EXPECT_BYTE);
        end
      end

      OP_CUT: begin
        // the reset lands as byte "cut" is driven, and a stream follows without an idle cycle
        automatic int cut = arg % 256;
        automatic int hold = arg / 256;
        for (int index = 0; index < 7; index++) begin
          automatic logic [7:0] value = packet_byte(op, index);
          ring_cycle(1'b1, value, index <= cut - 2 ? EXPECT_BYTE : EXPECT_IDLE,
                     index == 0 ? forwarded_header(value) : value, 8'hFF, index);
          if (index == cut) begin
            ring_rst_n = 1'b0;
            fork
              begin
                repeat (hold) @(negedge clk);
                ring_rst_n = 1'b1;
              end
            join_none
          end
        end
      end

      OP_STREAM: begin
        for (int index = 0; index < arg; index++) begin
          ring_cycle(1'b1, packet_byte(op, index % 7), EXPECT_IDLE, 8'h00, 8'h00, 0);
        end
        ring_idle(1);
      end

      OP_RAW: begin
        send_packet(op, arg, 3, mode);
      end

      OP_WAIT: begin
        if (timeout != 0) begin
          limit = longint'(edge_count) + timeout;
          while (longint'(edge_count) < limit) ring_idle(1);
        end
      end

      OP_CHECK: begin
        if (longint'(edge_count) > gate) begin
          fail($sformatf("ring program reached the checkpoint of edge %0d late", gate));
        end
      end

      default: begin
        fail($sformatf("unknown ring operation %02h", code));
      end
    endcase
  endtask

  initial begin
    wait (loaded);
    for (int index = 0; index < op_count; index++) begin
      if (ring_ops[index][191:184] == OP_END) break;
      run_op(ring_ops[index]);
    end
    program_done = 1'b1;
    forever ring_idle(1);
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  initial begin
    automatic longint finish_edge;
    wait (loaded);
    if ((options & OPTION_CYCLIC) != 0) begin
      wait (program_done);
      finish_edge = longint'(edge_count) + DRAIN;
    end else begin
      finish_edge = stimulus_count;
    end
    while (longint'(edge_count) < finish_edge) @(posedge clk);
    #1;
    finish_run();
  end

  // watchdog on simulated time
  initial begin
    wait (loaded);
    #((real'(stimulus_count) + 400000.0) * period_ns);
    fail("watchdog: run did not end");
    finish_run();
  end

  function automatic void finish_run();
    automatic longint spacing = -1;
    if (!program_done) begin
      fail("ring program did not finish");
    end
    if (out_pointer < out_count) begin
      fail($sformatf("%0d flagged samples never left", out_count - out_pointer));
    end
    if (record_pointer < record_count) begin
      fail($sformatf("%0d of %0d records missing", record_count - record_pointer, record_count));
    end
    if (head[HEAD_EXACT] != 0) begin
      for (int k = int'(head[HEAD_EXACT]); k <= last_epoch; k++) begin
        if (!shift_known[k]) begin
          fail($sformatf("no record shows where TIME_SET %0d was executed", k));
        end
      end
    end
    if (head[HEAD_TEST_MODE] != 0 && !(tm_reset && tm_running)) begin
      fail("in test_mode the sample path did not leave reset when rst_n rose");
    end
    if (abandoned != int'(head[HEAD_ABANDONED])) begin
      fail($sformatf("%0d records abandoned, expected %0d", abandoned, head[HEAD_ABANDONED]));
    end
    $display("run %s: %0d edges, %0d records, %0d abandoned, %0d ring cycles, %0d errors",
             test_name, edge_count, record_pointer, abandoned, ring_count, errors);

    if ((options & OPTION_FIGURES) != 0) begin
      for (int i = 1; i < fitted_t0.size(); i++) begin
        if (cancelled_run(fitted_t0[i - 1]) && cancelled_run(fitted_t0[i])) begin
          if (spacing < 0 || fitted_t0[i] - fitted_t0[i - 1] < spacing) begin
            spacing = fitted_t0[i] - fitted_t0[i - 1];
          end
        end
      end
      if (latency_seen < 0 || spacing < 0 || valid_span == 0) begin
        fail("workload figures not measured");
      end else begin
        $display("FIGURE latency_cycles %0d", latency_seen);
        $display("FIGURE samples_per_cycle %0.3f", real'(valid_count) / real'(valid_span));
        $display("FIGURE pulse_spacing_cycles %0d", spacing);
      end
    end

    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic bit cancelled_run(input longint t0);
    foreach (cancelled_t0[i]) begin
      if (cancelled_t0[i] == t0) return 1'b1;
    end
    return 1'b0;
  endfunction

endmodule
