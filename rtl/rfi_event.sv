// -----------------------------------------------------------------------------
// rfi_event.sv
// Event record FIFO and 32-bit valid/ready link
// -----------------------------------------------------------------------------

module rfi_event (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  input  logic        rec_fitted,
  input  logic        rec_matched,
  input  logic [2:0]  rec_slot,
  input  logic [31:0] rec_t0,
  input  logic [7:0]  rec_mag_h,
  input  logic [7:0]  rec_mag_v,

  output logic [31:0] ev_data,
  output logic        ev_valid,
  input  logic        ev_ready,

  output logic [15:0] ev_drops
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Record store
  // ---------------------------------------------------------------------------

  // record: {fitted, matched, slot, t0, drops, mag_h, mag_v}
  logic [59:0] records [DEPTH];
  logic [3:0]  stored;
  logic [2:0]  write_ptr;
  logic [2:0]  head_ptr;
  logic [2:0]  fetch_ptr;
  logic        fetch_second;
  logic [6:0]  pending_drops;
  logic        accept;
  logic        full;
  logic        freed;

  assign full   = (stored == 4'(DEPTH));
  assign accept = rec_valid & ~full;

  always_ff @(posedge clk) begin
    if (accept) begin
      records[write_ptr] <= {rec_fitted, rec_matched, rec_slot, rec_t0, pending_drops, rec_mag_h, rec_mag_v};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      head_ptr      <= '0;
      stored        <= '0;
      pending_drops <= '0;
      ev_drops      <= '0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (freed) begin
        head_ptr <= head_ptr + 3'd1;
      end
      stored <= stored + 4'(accept) - 4'(freed);

      if (accept) begin
        pending_drops <= '0;
      end else if (rec_valid && pending_drops != 7'h7f) begin
        pending_drops <= pending_drops + 7'd1;
      end

      if (rec_valid && full && ev_drops != 16'hffff) begin
        ev_drops <= ev_drops + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat staging
  // ---------------------------------------------------------------------------

  logic [59:0] fetch_record;
  logic [31:0] fetch_beat;
  logic [3:0]  fetched;
  logic        stage_valid;
  logic        stage_last;
  logic [31:0] stage_data;
  logic        load_stage;
  logic        load_output;
  logic        ev_last;
  logic        last_taken;

  assign fetch_record = records[fetch_ptr];
  assign fetch_beat   = fetch_second
                      ? {1'b0, fetch_record[30:16], fetch_record[15:0]}
                      : {1'b1, fetch_record[59:55], 2'b00, fetch_record[54:31]};

  // records fully fetched but not yet freed
  assign fetched    = 4'(fetch_ptr - head_ptr);
  assign load_stage = ~stage_valid & (stored > fetched);

  always_ff @(posedge clk) begin
    if (load_stage) begin
      stage_data <= fetch_beat;
    end
  end

  // The output registers load only while ev_valid is low, so every transfer
  // leaves the link idle for a clock even when a beat waits in the stage.
  // ev_ready reaches only ev_valid, which keeps the FIFO logic out of its
  // 7 ns input budget.
  assign load_output = ~ev_valid & stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr    <= '0;
      fetch_second <= 1'b0;
      stage_valid  <= 1'b0;
      stage_last   <= 1'b0;
      ev_valid     <= 1'b0;
      ev_last      <= 1'b0;
      last_taken   <= 1'b0;
    end else begin
      if (load_stage) begin
        fetch_second <= ~fetch_second;
        if (fetch_second) begin
          fetch_ptr <= fetch_ptr + 3'd1;
        end
        stage_valid <= 1'b1;
        stage_last  <= fetch_second;
      end else if (load_output) begin
        stage_valid <= 1'b0;
      end

      if (load_output) begin
        ev_valid <= 1'b1;
        ev_last  <= stage_last;
      end else if (ev_ready) begin
        ev_valid <= 1'b0;
      end

      last_taken <= ev_valid & ev_ready & ev_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_data <= '0;
    end else if (load_output) begin
      ev_data <= stage_data;
    end
  end

  assign freed = last_taken;

endmodule
