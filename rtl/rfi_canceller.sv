// -----------------------------------------------------------------------------
// rfi_canceller.sv
// Model subtraction, saturation and window flags
// -----------------------------------------------------------------------------

module rfi_canceller #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_sram_n,

  input  logic                 d_valid,
  input  logic [39:0]          d_data,
  input  logic                 d_sync,
  input  logic [31:0]          d_time,
  input  logic                 out_ready,

  input  logic                 win_valid,
  input  logic [31:0]          win_t0,
  input  logic [FIT_WIDTH-1:0] amp_h_re,
  input  logic [FIT_WIDTH-1:0] amp_h_im,
  input  logic [FIT_WIDTH-1:0] amp_v_re,
  input  logic [FIT_WIDTH-1:0] amp_v_im,
  input  logic                 rej_valid,
  input  logic [31:0]          rej_t0,
  input  logic                 time_set,

  output logic                 mdl_rd_en,
  output logic [7:0]           mdl_rd_addr,
  input  logic [31:0]          mdl_rd_data,

  output logic [39:0]          ch_data,
  output logic                 ch_valid,
  output logic                 ch_sync,
  output logic [1:0]           ch_cancelled,
  output logic                 ch_uncancelled
);

  localparam int FW      = FIT_WIDTH;
  localparam int F       = 2 * FW - 13;
  localparam int PW      = 2 * FW + 1;
  localparam int RW      = PW - F;
  localparam int ENTRIES = 6;

  // ---------------------------------------------------------------------------
  // Fitted window, one at a time
  // ---------------------------------------------------------------------------

  logic                 pending;
  logic [31:0]          window_t0;
  logic signed [FW-1:0] a_h_re;
  logic signed [FW-1:0] a_h_im;
  logic signed [FW-1:0] a_v_re;
  logic signed [FW-1:0] a_v_im;
  logic                 window_done;
  logic [1:0]           fresh;

  // The pending bit enables the model reads, so it is reset with the SRAM
  // pin registers.
  always_ff @(posedge clk) begin
    if (!rst_sram_n || time_set) begin
      pending <= 1'b0;
    end else if (win_valid) begin
      pending <= 1'b1;
    end else if (window_done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    fresh <= {fresh[0], win_valid};
    if (win_valid) begin
      window_t0 <= win_t0;
      a_h_re    <= amp_h_re;
      a_h_im    <= amp_h_im;
      a_v_re    <= amp_v_re;
      a_v_im    <= amp_v_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: input registers and model read
  // ---------------------------------------------------------------------------

  logic [39:0] data [1:7];
  logic [7:1]  sync;
  logic [7:1]  valid;
  logic [2:1]  ready;
  logic [31:0] time1;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      mdl_rd_en <= 1'b0;
    end else begin
      mdl_rd_en <= pending;
    end
  end

  always_ff @(posedge clk) begin
    mdl_rd_addr <= d_time[7:0] - window_t0[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data[1]  <= '0;
      sync[1]  <= 1'b0;
      valid[1] <= 1'b0;
      ready[1] <= 1'b0;
      ready[2] <= 1'b0;
      time1    <= '0;
    end else begin
      data[1]  <= out_ready ? d_data : 40'd0;
      sync[1]  <= out_ready && d_sync;
      valid[1] <= out_ready && d_valid;
      ready[1] <= out_ready;
      ready[2] <= ready[1];
      time1    <= d_time;
    end
  end

  for (genvar s = 2; s <= 7; s++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data[s]  <= '0;
        sync[s]  <= 1'b0;
        valid[s] <= 1'b0;
      end else begin
        data[s]  <= data[s-1];
        sync[s]  <= sync[s-1];
        valid[s] <= valid[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: window compares
  // ---------------------------------------------------------------------------

  logic [31:0] window_offset;
  logic        fitted3;
  logic [7:4]  fitted;

  always_ff @(posedge clk) begin
    window_offset <= time1 - window_t0;
  end

  // Past the last sample, or a window that is already behind the stream. The
  // offset is not used in the two clocks after a hand-over, while it still
  // refers to the previous window.
  assign window_done = pending && (fresh == 2'b00) && !window_offset[31] && (window_offset[30:0] >= 31'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitted3 <= 1'b0;
      fitted  <= '0;
    end else begin
      fitted3 <= pending && (fresh == 2'b00) && (window_offset[31:8] == 24'd0) && ready[2];
      fitted  <= {fitted[6:4], fitted3};
    end
  end

  // ---------------------------------------------------------------------------
  // Unfitted windows
  // ---------------------------------------------------------------------------

  logic [31:0]        entry_start [ENTRIES];
  logic [31:0]        entry_end   [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [2:0]         newest;
  logic [2:0]         used;
  logic               insert_pending;
  logic [31:0]        insert_start;
  logic [31:0]        insert_end;
  logic [31:0]        insert_gap;
  logic [31:0]        insert_growth;
  logic               update_pending;
  logic [31:0]        update_start;
  logic [31:0]        update_end;
  logic [31:0]        newest_end;
  logic               mergeable;
  logic               full;
  logic               extend;
  logic               retire;
  logic               inserted;
  logic               extended;
  logic [31:0]        head_start;
  logic [31:0]        head_end;
  logic [31:0]        from_start;
  logic [31:0]        to_end;
  logic [2:0]         compared;
  logic               after_start;
  logic               before_end;
  logic               at_end;
  logic               head_live;
  logic               current;
  logic               member;
  logic [7:3]         unfitted;

  // Insertion takes three clocks: register, compare with the newest end,
  // update. Triggers are far more than three clocks apart, so the compare
  // never sees an update in flight.
  assign newest        = (tail == 3'd0) ? 3'(ENTRIES - 1) : tail - 3'd1;
  assign insert_gap    = insert_start - newest_end;
  assign insert_growth = insert_end - newest_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_pending <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      insert_pending <= rej_valid && !time_set;
      update_pending <= insert_pending && !time_set;
    end
  end

  always_ff @(posedge clk) begin
    insert_start <= rej_t0;
    insert_end   <= rej_t0 + 32'd255;
    update_end   <= insert_end;
    update_start <= insert_start;
    mergeable    <= (used != 3'd0) && (insert_gap[31] || insert_gap <= 32'd1);
    full         <= (used == 3'(ENTRIES));
    extend       <= !insert_growth[31] && (insert_growth != 32'd0);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rej_valid && (insert_pending || update_pending)));
    end
  end

  // Entries are disjoint and in time order, and an entry leaves as soon as
  // its end has passed, so only the oldest entry can hold the sample.
  assign head_start = entry_start[head];
  assign head_end   = entry_end[head];
  assign from_start      = time1 - head_start;
  assign to_end      = head_end - time1;

  // stage 2: sample against the oldest entry
  always_ff @(posedge clk) begin
    compared    <= head;
    after_start <= !from_start[31];
    before_end  <= !to_end[31];
    at_end      <= (to_end == 32'd0);
    head_live   <= entry_valid[head];
  end

  assign current = head_live && entry_valid[compared] && (compared == head);
  assign member  = current && after_start && before_end;
  assign retire  = current && (at_end || !before_end) && ready[2];

  assign inserted = update_pending && !mergeable && !full;
  assign extended = update_pending && (mergeable || full) && extend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      used        <= '0;
    end else if (time_set) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      used        <= '0;
    end else begin
      if (retire) begin
        entry_valid[head] <= 1'b0;
        head              <= (head == 3'(ENTRIES - 1)) ? 3'd0 : head + 3'd1;
      end
      if (inserted) begin
        entry_valid[tail] <= 1'b1;
        tail              <= (tail == 3'(ENTRIES - 1)) ? 3'd0 : tail + 3'd1;
      end
      case ({inserted, retire})
        2'b10:   used <= used + 3'd1;
        2'b01:   used <= used - 3'd1;
        default: used <= used;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inserted) begin
      entry_start[tail] <= update_start;
      entry_end[tail]   <= update_end;
    end else if (extended) begin
      entry_end[newest] <= update_end;
    end
    if (inserted || extended) begin
      newest_end <= update_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unfitted <= '0;
    end else begin
      unfitted <= {unfitted[6:3], member && ready[2]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 4 to 6: model word, amplitude times model
  // ---------------------------------------------------------------------------

  logic signed [FW-1:0]   m_re;
  logic signed [FW-1:0]   m_im;
  logic signed [2*FW-1:0] h_rr;
  logic signed [2*FW-1:0] h_ii;
  logic signed [2*FW-1:0] h_ri;
  logic signed [2*FW-1:0] h_ir;
  logic signed [2*FW-1:0] v_rr;
  logic signed [2*FW-1:0] v_ii;
  logic signed [2*FW-1:0] v_ri;
  logic signed [2*FW-1:0] v_ir;

  // The model word is registered first, because it arrives from the macro
  // at the far side of the fit logic.
  always_ff @(posedge clk) begin
    m_re <= mdl_rd_data[FW-1:0];
    m_im <= mdl_rd_data[16 +: FW];
  end

  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_h_rr (.clk(clk), .a(a_h_re), .b(m_re), .product(h_rr));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_h_ii (.clk(clk), .a(a_h_im), .b(m_im), .product(h_ii));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_h_ri (.clk(clk), .a(a_h_re), .b(m_im), .product(h_ri));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_h_ir (.clk(clk), .a(a_h_im), .b(m_re), .product(h_ir));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_v_rr (.clk(clk), .a(a_v_re), .b(m_re), .product(v_rr));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_v_ii (.clk(clk), .a(a_v_im), .b(m_im), .product(v_ii));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_v_ri (.clk(clk), .a(a_v_re), .b(m_im), .product(v_ri));
  rfi_multiplier #(.A_WIDTH(FW), .B_WIDTH(FW)) u_mul_v_ir (.clk(clk), .a(a_v_im), .b(m_re), .product(v_ir));

  // ---------------------------------------------------------------------------
  // Stage 7: complex sums, rounded to sample units
  // ---------------------------------------------------------------------------

  localparam logic signed [PW-1:0] HALF = PW'(1) <<< (F - 1);

  logic signed [PW-1:0] sum_h_re;
  logic signed [PW-1:0] sum_h_im;
  logic signed [PW-1:0] sum_v_re;
  logic signed [PW-1:0] sum_v_im;
  logic signed [RW-1:0] p_h_re;
  logic signed [RW-1:0] p_h_im;
  logic signed [RW-1:0] p_v_re;
  logic signed [RW-1:0] p_v_im;

  assign sum_h_re = PW'(h_rr) - PW'(h_ii) + HALF;
  assign sum_h_im = PW'(h_ri) + PW'(h_ir) + HALF;
  assign sum_v_re = PW'(v_rr) - PW'(v_ii) + HALF;
  assign sum_v_im = PW'(v_ri) + PW'(v_ir) + HALF;

  always_ff @(posedge clk) begin
    p_h_re <= RW'(sum_h_re >>> F);
    p_h_im <= RW'(sum_h_im >>> F);
    p_v_re <= RW'(sum_v_re >>> F);
    p_v_im <= RW'(sum_v_im >>> F);
  end

  // ---------------------------------------------------------------------------
  // Stage 8: subtract, saturate, output registers
  // ---------------------------------------------------------------------------

  localparam logic signed [RW:0] TOP    = (RW + 1)'(511);
  localparam logic signed [RW:0] BOTTOM = -(RW + 1)'(512);

  function automatic logic [9:0] subtract(input logic [9:0] x, input logic signed [RW-1:0] p);
    logic signed [RW:0] difference;
    difference = (RW + 1)'($signed(x)) - (RW + 1)'(p);
    if (difference > TOP) begin
      return 10'h1ff;
    end else if (difference < BOTTOM) begin
      return 10'h200;
    end
    return difference[9:0];
  endfunction

  logic [39:0] cancelled;

  assign cancelled = {subtract(data[7][39:30], p_v_im),
                      subtract(data[7][29:20], p_v_re),
                      subtract(data[7][19:10], p_h_im),
                      subtract(data[7][9:0],   p_h_re)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_data        <= '0;
      ch_valid       <= 1'b0;
      ch_sync        <= 1'b0;
      ch_cancelled   <= '0;
      ch_uncancelled <= 1'b0;
    end else begin
      ch_data        <= fitted[7] ? cancelled : data[7];
      ch_valid       <= valid[7];
      ch_sync        <= sync[7];
      ch_cancelled   <= {2{fitted[7]}};
      ch_uncancelled <= unfitted[7];
    end
  end

endmodule
