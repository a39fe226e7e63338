// -----------------------------------------------------------------------------
// rfi_capture.sv
// Circular capture buffers frozen on a fit window
// -----------------------------------------------------------------------------

module rfi_capture (
  input  logic        clk,
  input  logic        rst_sram_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [39:0] s_data,
  input  logic [31:0] s_time,

  input  logic        cap_arm,
  input  logic [31:0] cap_t0,
  input  logic        cap_release,
  output logic        cap_frozen,

  input  logic        cap_rd_en,
  input  logic [7:0]  cap_rd_addr,
  output logic [31:0] cap_rd_data_h,
  output logic [31:0] cap_rd_data_v
);

  // ---------------------------------------------------------------------------
  // Arming
  // ---------------------------------------------------------------------------

  logic        armed;
  logic [31:0] last_time;

  always_ff @(posedge clk) begin
    if (cap_arm) begin
      last_time <= cap_t0 + 32'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------

  logic        write_enable;
  logic        write_last;
  logic [7:0]  write_addr;
  logic [31:0] write_word_h;
  logic [31:0] write_word_v;
  logic        freezing;
  logic        frozen_next;

  assign freezing    = write_enable & write_last;
  assign frozen_next = (cap_frozen & ~cap_release) | freezing;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      armed        <= 1'b0;
      cap_frozen   <= 1'b0;
      write_enable <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      if (cap_arm) begin
        armed <= 1'b1;
      end else if (freezing || cap_release) begin
        armed <= 1'b0;
      end
      cap_frozen   <= frozen_next;
      write_enable <= ~frozen_next;
      write_last   <= armed & ~cap_arm & (s_time == last_time);
    end
  end

  always_ff @(posedge clk) begin
    write_addr   <= s_time[7:0];
    write_word_h <= {12'd0, s_data[19:0]};
    write_word_v <= {12'd0, s_data[39:20]};
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  // Port 0 is shared. The fit read port owns it while the buffer is frozen,
  // and its enable and address come straight from fit registers.
  logic       port_enable;
  logic       port_write;
  logic [7:0] port_addr;
  logic [31:0] unused_h;
  logic [31:0] unused_v;

  assign port_enable = cap_frozen ? cap_rd_en : write_enable;
  assign port_write  = ~cap_frozen & write_enable;
  assign port_addr   = cap_frozen ? cap_rd_addr : write_addr;

  rfi_sram_256x32 #(
    .GATED     (1'b1),
    .USE_PORT1 (1'b0)
  ) u_cap_h (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (port_enable),
    .we0       (port_write),
    .addr0     (port_addr),
    .wdata0    (write_word_h),
    .rdata0    (cap_rd_data_h),
    .en1       (1'b0),
    .addr1     (8'd0),
    .rdata1    (unused_h)
  );

  rfi_sram_256x32 #(
    .GATED     (1'b1),
    .USE_PORT1 (1'b0)
  ) u_cap_v (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en0       (port_enable),
    .we0       (port_write),
    .addr0     (port_addr),
    .wdata0    (write_word_v),
    .rdata0    (cap_rd_data_v),
    .en1       (1'b0),
    .addr1     (8'd0),
    .rdata1    (unused_v)
  );

endmodule
