// -----------------------------------------------------------------------------
// rfi_delay_line.sv
// Fixed sample delay through four SRAM banks
// -----------------------------------------------------------------------------

module rfi_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sram_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        s_valid,
  input  logic [39:0] s_data,
  input  logic        s_sync,
  input  logic [31:0] s_time,

  output logic        d_valid,
  output logic [39:0] d_data,
  output logic        d_sync,
  output logic [31:0] d_time,
  output logic        out_ready
);

  // ---------------------------------------------------------------------------
  // Latency budget
  // ---------------------------------------------------------------------------

  // Edges after the s_* load: 4 write stages, SRAM input registers, macro
  // write, RAM delay, wrapper read register, d_* register. 4+1+1+1023+1+1 = 1031.
  localparam int WRITE_STAGES = 4;
  localparam int FILL_CYCLES  = 1031;

  // ---------------------------------------------------------------------------
  // Write-side pipeline
  // ---------------------------------------------------------------------------

  logic [41:0] write_pipe [WRITE_STAGES];

  always_ff @(posedge clk) begin
    write_pipe[0] <= {s_valid, s_sync, s_data};
    for (int i = 1; i < WRITE_STAGES; i++) begin
      write_pipe[i] <= write_pipe[i - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank addressing
  // ---------------------------------------------------------------------------

  // One counter serves both sides. The read registers take the count one
  // ahead of the write registers, which is the entry written 1023 clocks
  // earlier, in the bank that is not being written.
  logic [9:0]  position;
  logic [9:0]  position_ahead;
  logic [8:0]  write_addr;
  logic [1:0]  write_enable;
  logic [8:0]  read_addr;
  logic [1:0]  read_enable;
  logic [31:0] write_word_h;
  logic [31:0] write_word_v;

  assign position_ahead = position + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      position     <= '0;
      write_enable <= '0;
      read_enable  <= '0;
    end else begin
      position     <= position_ahead;
      write_enable <= {position[0], ~position[0]};
      read_enable  <= {position_ahead[0], ~position_ahead[0]};
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= position[9:1];
    read_addr  <= position_ahead[9:1];
  end

  // word: {10'b0, valid, sync, q, i}
  always_ff @(posedge clk) begin
    write_word_h <= {10'd0, write_pipe[WRITE_STAGES - 1][41:40], write_pipe[WRITE_STAGES - 1][19:0]};
    write_word_v <= {10'd0, write_pipe[WRITE_STAGES - 1][41:40], write_pipe[WRITE_STAGES - 1][39:20]};
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [31:0] read_h0;
  logic [31:0] read_h1;
  logic [31:0] read_v0;
  logic [31:0] read_v1;
  logic [31:0] unused_h0;
  logic [31:0] unused_h1;
  logic [31:0] unused_v0;
  logic [31:0] unused_v1;

  rfi_sram_512x32 u_dly_h0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (write_enable[0]),
    .we0       (write_enable[0]),
    .addr0     (write_addr),
    .wdata0    (write_word_h),
    .rdata0    (unused_h0),
    .en1       (read_enable[0]),
    .addr1     (read_addr),
    .rdata1    (read_h0)
  );

  rfi_sram_512x32 u_dly_h1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (write_enable[1]),
    .we0       (write_enable[1]),
    .addr0     (write_addr),
    .wdata0    (write_word_h),
    .rdata0    (unused_h1),
    .en1       (read_enable[1]),
    .addr1     (read_addr),
    .rdata1    (read_h1)
  );

  rfi_sram_512x32 u_dly_v0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (write_enable[0]),
    .we0       (write_enable[0]),
    .addr0     (write_addr),
    .wdata0    (write_word_v),
    .rdata0    (unused_v0),
    .en1       (read_enable[0]),
    .addr1     (read_addr),
    .rdata1    (read_v0)
  );

  rfi_sram_512x32 u_dly_v1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (write_enable[1]),
    .we0       (write_enable[1]),
    .addr0     (write_addr),
    .wdata0    (write_word_v),
    .rdata0    (unused_v1),
    .en1       (read_enable[1]),
    .addr1     (read_addr),
    .rdata1    (read_v1)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // bank of the word arriving in the wrapper read registers
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], read_enable[1]};
  end

  // Fill counter: out_ready rises with the d_* load of the first sample
  // captured after rst_n release.
  logic [10:0] fill_count;
  logic        filled;

  assign filled = (fill_count == 11'(FILL_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      out_ready  <= 1'b0;
    end else begin
      if (!filled) begin
        fill_count <= fill_count + 11'd1;
      end
      out_ready <= filled;
    end
  end

  logic [31:0] read_h;
  logic [31:0] read_v;

  assign read_h = read_bank[1] ? read_h1 : read_h0;
  assign read_v = read_bank[1] ? read_v1 : read_v0;

  // outputs stay 0 until the line holds samples taken since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_sync  <= 1'b0;
      d_data  <= '0;
    end else begin
      d_valid <= filled & read_h[21];
      d_sync  <= filled & read_h[20];
      d_data  <= filled ? {read_v[19:0], read_h[19:0]} : 40'd0;
    end
  end

  // time of the sample loaded into d_* at this edge
  always_ff @(posedge clk) begin
    d_time <= s_time - 32'(FILL_CYCLES - 1);
  end

endmodule
