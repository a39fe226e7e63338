// -----------------------------------------------------------------------------
// rfi_ring_node.sv
// Ring node, configuration registers and ring-side crossings
// -----------------------------------------------------------------------------

module rfi_ring_node #(
  parameter logic [31:0] THRESH_RESET    = 32'h0000_1420,
  parameter logic [31:0] DETECT_RESET    = 32'h0040_2006,
  parameter logic [31:0] THRESH_MASK     = 32'h0000_ffff,
  parameter logic [31:0] DETECT_MASK     = 32'hffff_ff0f,
  parameter logic [15:0] TRACK_TOL_RESET = 16'h0040
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // stream to the sample side
  output logic        stream_req,
  output logic [9:0]  stream_addr,
  output logic [31:0] stream_data,
  input  logic        stream_ack,

  // readback from the sample side
  input  logic        readback_req,
  input  logic [5:0]  readback_addr,
  input  logic [31:0] readback_data,
  output logic        readback_ack,

  input  logic        sample_alive
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0]  ADDR_ID            = 6'h00;
  localparam logic [5:0]  ADDR_CTRL          = 6'h01;
  localparam logic [5:0]  ADDR_THRESH        = 6'h02;
  localparam logic [5:0]  ADDR_DETECT        = 6'h03;
  localparam logic [5:0]  ADDR_SLOT_EN       = 6'h04;
  localparam logic [5:0]  ADDR_TRACK_TOL     = 6'h05;
  localparam logic [5:0]  ADDR_STATUS        = 6'h06;
  localparam logic [5:0]  ADDR_STATUS_CLR    = 6'h07;
  localparam logic [5:0]  ADDR_EV_DROPS      = 6'h08;
  localparam logic [5:0]  ADDR_TIME_SET      = 6'h09;
  localparam logic [5:0]  ADDR_LAST_SLOT     = 6'h2e;
  localparam logic [31:0] ID_VALUE           = 32'h5246_4931;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_ff00;
  localparam int          STATUS_OVERFLOW    = 26;
  localparam int          STATUS_CFG         = 24;

  logic [1:0]       ctrl;
  logic [31:0]      thresh;
  logic [31:0]      detect;
  logic [7:0]       slot_en;
  logic [15:0]      track_tol;
  logic [7:0][23:0] slot_pri;
  logic [7:0][29:0] slot_rot;
  logic [7:0][23:0] slot_dwell;
  logic [31:0]      status_shadow;
  logic [15:0]      drops_shadow;
  logic             overflow;

  // slot registers sit at 0x10 + 4s + field, field 3 reserved, 0x30 up unmapped
  function automatic logic is_slot_reg(input logic [5:0] addr);
    return (addr[5] != addr[4]) && (addr[1:0] != 2'b11);
  endfunction

  function automatic logic is_rw_reg(input logic [5:0] addr);
    return ((addr >= ADDR_CTRL) && (addr <= ADDR_TRACK_TOL)) || is_slot_reg(addr);
  endfunction

  // Call this only from always_comb, which also wakes on the registers read
  // inside the function. A continuous assignment would miss their updates.
  function automatic logic [31:0] register_read(input logic [5:0] addr);
    logic [2:0] slot;
    slot = 3'(addr[5:2] - 4'd4);
    register_read = '0;
    case (addr)
      ADDR_ID:        register_read = ID_VALUE;
      ADDR_CTRL:      register_read = {30'd0, ctrl};
      ADDR_THRESH:    register_read = thresh;
      ADDR_DETECT:    register_read = detect;
      ADDR_SLOT_EN:   register_read = {24'd0, slot_en};
      ADDR_TRACK_TOL: register_read = {16'd0, track_tol};
      ADDR_STATUS:    register_read = {status_shadow[31:27], overflow, status_shadow[25:0]};
      ADDR_EV_DROPS:  register_read = {16'd0, drops_shadow};
      default: begin
        if (is_slot_reg(addr)) begin
          case (addr[1:0])
            2'd0:    register_read = {8'd0, slot_pri[slot]};
            2'd1:    register_read = {2'd0, slot_rot[slot]};
            default: register_read = {8'd0, slot_dwell[slot]};
          endcase
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic        listening;
  logic [2:0]  position;
  logic        command_here;
  logic        command_read;
  logic [15:0] packet_addr;
  logic [23:0] packet_data;
  logic [23:0] response_data;
  logic        packet_mapped;
  logic        responding;
  logic        read_slot;
  logic        reading;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic        header_slot;
  logic        response_slot;
  logic [7:0]  response_byte;
  logic [7:0]  header_out;
  logic [7:0]  forward_byte;

  assign packet_mapped = (packet_addr[15:6] == 10'd0);
  assign responding    = command_here & command_read;
  assign read_slot     = listening & (position == 3'd3);
  assign reading       = read_slot & ring_in_valid;
  assign write_value   = {packet_data, ring_in_data};

  // The read response has a register mux of its own, separate from the
  // copy, so ring_in_valid never steers a mux address.
  always_comb begin
    read_value = register_read(packet_addr[5:0]);
  end

  // next byte from registered state
  assign header_slot   = (position == 3'd0);
  assign response_slot = responding & (position >= 3'd3) & (position <= 3'd6);

  always_comb begin
    case (position)
      3'd3:    response_byte = packet_mapped ? read_value[31:24] : 8'd0;
      3'd4:    response_byte = response_data[23:16];
      3'd5:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  // header rewrite
  always_comb begin
    if (ring_in_data[7]) begin
      header_out = ring_in_data;
    end else if (ring_in_data[5:0] == 6'd0) begin
      header_out = 8'h80;
    end else begin
      header_out = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
    end
  end

  // input byte picks
  always_comb begin
    if (response_slot) begin
      forward_byte = response_byte;
    end else if (header_slot) begin
      forward_byte = header_out;
    end else begin
      forward_byte = ring_in_data;
    end
  end

  // The output registers take the input at the same edge, so every byte
  // leaves exactly one ring_clk after it arrived.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= listening & ring_in_valid;
      ring_out_data  <= (listening & ring_in_valid) ? forward_byte : 8'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position     <= '0;
      command_here <= 1'b0;
      command_read <= 1'b0;
    end else if (!ring_in_valid) begin
      position <= '0;
    end else begin
      if (position != 3'd7) begin
        position <= position + 3'd1;
      end
      if (position == 3'd0) begin
        command_here <= ~ring_in_data[7] & (ring_in_data[5:0] == 6'd0);
        command_read <= ring_in_data[6];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      case (position)
        3'd1: packet_addr[15:8]  <= ring_in_data;
        3'd2: packet_addr[7:0]   <= ring_in_data;
        3'd3: packet_data[23:16] <= ring_in_data;
        3'd4: packet_data[15:8]  <= ring_in_data;
        3'd5: packet_data[7:0]   <= ring_in_data;
        default: ;
      endcase
    end
    if (reading) begin
      response_data <= packet_mapped ? read_value[23:0] : 24'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic       write_template;
  logic       write_register;
  logic       write_command;
  logic       write_next;
  logic       write_armed;
  logic       register_armed;
  logic       write_streamed;
  logic       queue_full;
  logic       push_ready;
  logic       queue_push;
  logic [9:0] queue_push_addr;

  assign write_template = (packet_addr[15:9] == 7'b0001_000);
  assign write_register = packet_mapped & is_rw_reg(packet_addr[5:0]);
  assign write_command  = packet_mapped & ((packet_addr[5:0] == ADDR_STATUS_CLR) || (packet_addr[5:0] == ADDR_TIME_SET));
  assign write_next     = listening & (position == 3'd5) & command_here & ~command_read;

  // A write is qualified at byte 5, when its header and address are
  // complete, so the last byte only gates the flags below.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_armed    <= 1'b0;
      register_armed <= 1'b0;
    end else begin
      write_armed    <= ring_in_valid & write_next & (write_template | write_register | write_command);
      register_armed <= ring_in_valid & write_next & write_register;
    end
  end

  assign push_ready     = write_armed & ~queue_full;
  assign write_streamed = write_armed & ring_in_valid;
  assign queue_push     = push_ready & ring_in_valid;

  assign queue_push_addr = write_template ? {1'b1, packet_addr[8:0]} : {4'd0, packet_addr[5:0]};

  // ---------------------------------------------------------------------------
  // Readback receiver
  // ---------------------------------------------------------------------------

  logic        readback_seen;
  logic        readback_take;
  logic        readback_valid;
  logic [5:0]  readback_word_addr;
  logic [31:0] readback_word_data;
  logic        alive;
  logic        cfg_ready;
  logic        refilling;
  logic        refill_write;

  rfi_sync u_sync_readback (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (readback_req),
    .q     (readback_seen)
  );

  rfi_sync u_sync_alive (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sample_alive),
    .q     (alive)
  );

  assign readback_take = readback_seen & ~readback_ack;
  assign refill_write  = readback_valid & alive & refilling & is_rw_reg(readback_word_addr);

  always_ff @(posedge ring_clk) begin
    if (readback_take) begin
      readback_word_addr <= readback_addr;
      readback_word_data <= readback_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      readback_ack   <= 1'b0;
      readback_valid <= 1'b0;
      status_shadow  <= '0;
      drops_shadow   <= '0;
    end else begin
      readback_valid <= readback_take;
      if (readback_take) begin
        readback_ack <= 1'b1;
      end else if (!readback_seen) begin
        readback_ack <= 1'b0;
      end
      // While the sample side is in reset its copies read as after rst_n,
      // and a word still in flight from before the reset is discarded.
      if (!alive) begin
        status_shadow <= STATUS_AFTER_RESET;
        drops_shadow  <= '0;
      end else if (readback_valid && readback_word_addr == ADDR_STATUS) begin
        status_shadow <= readback_word_data;
      end else if (readback_valid && readback_word_addr == ADDR_EV_DROPS) begin
        drops_shadow <= readback_word_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refill and configuration copy
  // ---------------------------------------------------------------------------

  logic       status_take;
  logic       sample_cfg_valid;
  logic       copy_active;
  logic       copy_guard;
  logic       copy_start;
  logic [5:0] copy_addr;
  logic       copy_advance;
  logic       copy_done;

  assign status_take      = readback_valid & alive & (readback_word_addr == ADDR_STATUS);
  assign sample_cfg_valid = readback_word_data[STATUS_CFG];
  assign copy_start       = status_take & ~sample_cfg_valid & ~copy_active & ~copy_guard;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_ready   <= 1'b0;
      refilling   <= 1'b0;
      listening   <= 1'b0;
      copy_active <= 1'b0;
      copy_guard  <= 1'b0;
      copy_addr   <= ADDR_CTRL;
    end else begin
      // refill from a readback cycle that starts with CFG_VALID set
      if (!cfg_ready && status_take) begin
        if (sample_cfg_valid) begin
          refilling <= 1'b1;
        end else begin
          cfg_ready <= 1'b1;
        end
      end else if (refilling && readback_valid && readback_word_addr == ADDR_LAST_SLOT) begin
        refilling <= 1'b0;
        cfg_ready <= 1'b1;
      end else if (!alive) begin
        refilling <= 1'b0;
      end

      if (cfg_ready && !ring_in_valid) begin
        listening <= 1'b1;
      end

      // A copy ends with the end word. Older readback words may still show
      // CFG_VALID low, so the next copy waits for a STATUS with it set.
      if (!alive) begin
        copy_active <= 1'b0;
        copy_guard  <= 1'b0;
        copy_addr   <= ADDR_CTRL;
      end else if (copy_start) begin
        copy_active <= 1'b1;
        copy_addr   <= ADDR_CTRL;
      end else if (copy_advance) begin
        if (copy_done) begin
          copy_active <= 1'b0;
          copy_guard  <= 1'b1;
          copy_addr   <= ADDR_CTRL;
        end else if (copy_addr == ADDR_TRACK_TOL) begin
          copy_addr <= 6'h10;
        end else if (copy_addr == ADDR_LAST_SLOT) begin
          copy_addr <= ADDR_ID;
        end else if (copy_addr[5:4] != 2'b00 && copy_addr[1:0] == 2'd2) begin
          copy_addr <= copy_addr + 6'd2;
        end else begin
          copy_addr <= copy_addr + 6'd1;
        end
      end
      if (status_take && sample_cfg_valid) begin
        copy_guard <= 1'b0;
      end
    end
  end

  assign copy_done = (copy_addr == ADDR_ID);

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // One write port serves ring writes and the refill, which never overlap
  // because packets are taken only after the refill has ended.
  logic        register_ready;
  logic        register_write;
  logic [5:0]  register_addr;
  logic [31:0] register_value;
  logic [2:0]  register_slot;

  assign register_ready = register_armed & ~queue_full;
  assign register_write = refill_write | (register_ready & ring_in_valid);
  assign register_addr  = refill_write ? readback_word_addr : packet_addr[5:0];
  assign register_value = refill_write ? readback_word_data : write_value;
  assign register_slot  = 3'(register_addr[5:2] - 4'd4);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl       <= '0;
      thresh     <= THRESH_RESET;
      detect     <= DETECT_RESET;
      slot_en    <= '0;
      track_tol  <= TRACK_TOL_RESET;
      slot_pri   <= '0;
      slot_rot   <= '0;
      slot_dwell <= '0;
    end else if (register_write) begin
      case (register_addr)
        ADDR_CTRL:      ctrl      <= register_value[1:0];
        ADDR_THRESH:    thresh    <= register_value & THRESH_MASK;
        ADDR_DETECT:    detect    <= register_value & DETECT_MASK;
        ADDR_SLOT_EN:   slot_en   <= register_value[7:0];
        ADDR_TRACK_TOL: track_tol <= register_value[15:0];
        default: begin
          case (register_addr[1:0])
            2'd0:    slot_pri[register_slot]   <= register_value[23:0];
            2'd1:    slot_rot[register_slot]   <= register_value[29:0];
            default: slot_dwell[register_slot] <= register_value[23:0];
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overflow <= 1'b0;
    end else if (write_streamed && queue_full) begin
      overflow <= 1'b1;
    end else if (queue_push && packet_addr[5:0] == ADDR_STATUS_CLR && !write_template && write_value[STATUS_OVERFLOW]) begin
      overflow <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream queue
  // ---------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic [41:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));

  always_ff @(posedge ring_clk) begin
    if (queue_push) begin
      queue[queue_write_ptr] <= {queue_push_addr, write_value};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream sender
  // ---------------------------------------------------------------------------

  logic        stream_acked;
  logic        stream_from_copy;
  logic        stream_idle;
  logic        send_queue;
  logic        send_copy;
  logic [31:0] copy_value;

  rfi_sync u_sync_stream_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (stream_ack),
    .q     (stream_acked)
  );

  always_comb begin
    copy_value = register_read(copy_addr);
  end

  assign stream_idle  = ~stream_req & ~stream_acked & alive;
  assign send_queue   = stream_idle & (queue_count != 3'd0);
  assign send_copy    = stream_idle & ~send_queue & copy_active & ~copy_start & ~reading;
  assign queue_pop    = stream_req & stream_acked & ~stream_from_copy;
  assign copy_advance = stream_req & stream_acked & stream_from_copy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stream_req       <= 1'b0;
      stream_from_copy <= 1'b0;
    end else if (stream_req) begin
      // a sample-side reset abandons the request and keeps the word
      if (stream_acked || !alive) begin
        stream_req <= 1'b0;
      end
    end else if (send_queue || send_copy) begin
      stream_req       <= 1'b1;
      stream_from_copy <= send_copy;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_queue) begin
      {stream_addr, stream_data} <= queue[queue_read_ptr];
    end else if (send_copy) begin
      stream_addr <= {4'd0, copy_addr};
      stream_data <= copy_value;
    end
  end

endmodule
