// -----------------------------------------------------------------------------
// rfi_ring_sample.sv
// Sample-side configuration, slot rules and crossings
// -----------------------------------------------------------------------------

module rfi_ring_sample #(
  parameter logic [31:0] THRESH_RESET    = 32'h0000_1420,
  parameter logic [31:0] DETECT_RESET    = 32'h0040_2006,
  parameter logic [31:0] THRESH_MASK     = 32'h0000_ffff,
  parameter logic [31:0] DETECT_MASK     = 32'hffff_ff0f,
  parameter logic [15:0] TRACK_TOL_RESET = 16'h0040
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sram_n,

  // stream from the ring side
  input  logic             stream_req,
  input  logic [9:0]       stream_addr,
  input  logic [31:0]      stream_data,
  output logic             stream_ack,

  // readback to the ring side
  output logic             readback_req,
  output logic [5:0]       readback_addr,
  output logic [31:0]      readback_data,
  input  logic             readback_ack,

  output logic             sample_alive,

  // configuration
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

  // template store port of the fit engine
  output logic             tpl_wr_valid,
  output logic [8:0]       tpl_wr_addr,
  output logic [31:0]      tpl_wr_data,
  input  logic             tpl_wr_ready,

  input  logic             fit_busy,
  input  logic [2:0]       fit_slot,
  input  logic [15:0]      ev_drops
);

  localparam logic [5:0] ADDR_COPY_END   = 6'h00;
  localparam logic [5:0] ADDR_CTRL       = 6'h01;
  localparam logic [5:0] ADDR_THRESH     = 6'h02;
  localparam logic [5:0] ADDR_DETECT     = 6'h03;
  localparam logic [5:0] ADDR_SLOT_EN    = 6'h04;
  localparam logic [5:0] ADDR_TRACK_TOL  = 6'h05;
  localparam logic [5:0] ADDR_STATUS     = 6'h06;
  localparam logic [5:0] ADDR_STATUS_CLR = 6'h07;
  localparam logic [5:0] ADDR_EV_DROPS   = 6'h08;
  localparam logic [5:0] ADDR_TIME_SET   = 6'h09;
  localparam logic [5:0] ADDR_LAST_SLOT  = 6'h2e;

  // ---------------------------------------------------------------------------
  // Stream receiver
  // ---------------------------------------------------------------------------

  // The receiver and the template port run on the synchronous reset, so an
  // asynchronous rst_n assertion can never cut or mix a template write.
  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_EXECUTE,
    RECEIVE_TEMPLATE,
    RECEIVE_DONE
  } receive_state_t;

  receive_state_t receive_state;
  logic           stream_seen;
  logic [9:0]     word_addr;
  logic [31:0]    word_data;
  logic           word_template;
  logic [2:0]     word_slot;
  logic [5:0]     word_point;
  logic [7:0]     slot_idle;
  logic           apply;
  logic           template_accept;
  logic           template_refuse;

  rfi_sync u_sync_stream (
    .clk   (clk),
    .rst_n (rst_sram_n),
    .d     (stream_req),
    .q     (stream_seen)
  );

  assign word_template   = word_addr[9];
  assign word_slot       = word_addr[8:6];
  assign word_point      = word_addr[5:0];
  assign apply           = (receive_state == RECEIVE_EXECUTE) & ~word_template;
  assign template_accept = (receive_state == RECEIVE_EXECUTE) & word_template & slot_idle[word_slot];
  assign template_refuse = (receive_state == RECEIVE_EXECUTE) & word_template & ~slot_idle[word_slot];

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      receive_state <= RECEIVE_IDLE;
      stream_ack    <= 1'b0;
      tpl_wr_valid  <= 1'b0;
      time_set      <= 1'b0;
    end else begin
      time_set <= apply & (word_addr[5:0] == ADDR_TIME_SET);
      case (receive_state)
        RECEIVE_IDLE: begin
          if (stream_seen) begin
            receive_state <= RECEIVE_EXECUTE;
          end
        end
        RECEIVE_EXECUTE: begin
          if (template_accept) begin
            tpl_wr_valid  <= 1'b1;
            receive_state <= RECEIVE_TEMPLATE;
          end else begin
            stream_ack    <= 1'b1;
            receive_state <= RECEIVE_DONE;
          end
        end
        RECEIVE_TEMPLATE: begin
          if (tpl_wr_ready) begin
            tpl_wr_valid  <= 1'b0;
            stream_ack    <= 1'b1;
            receive_state <= RECEIVE_DONE;
          end
        end
        default: begin
          if (!stream_seen) begin
            stream_ack    <= 1'b0;
            receive_state <= RECEIVE_IDLE;
          end
        end
      endcase
    end
  end

  // The ring side holds its word from request to acknowledge.
  always_ff @(posedge clk) begin
    if (receive_state == RECEIVE_IDLE && stream_seen) begin
      word_addr <= stream_addr;
      word_data <= stream_data;
    end
  end

  assign tpl_wr_addr = word_addr[8:0];
  assign tpl_wr_data = word_data;

  always_ff @(posedge clk) begin
    if (apply && word_addr[5:0] == ADDR_TIME_SET) begin
      time_set_value <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [2:0]  apply_slot;
  logic [31:0] cfg_thresh;
  logic [31:0] cfg_detect;
  logic [7:0]  cfg_slot_en;

  assign cfg_t_normal    = cfg_thresh[7:0];
  assign cfg_t_window    = cfg_thresh[15:8];
  assign cfg_floor_shift = cfg_detect[3:0];
  assign cfg_rearm       = cfg_detect[15:8];
  assign cfg_floor_min   = cfg_detect[31:16];

  assign apply_slot = 3'(word_addr[5:2] - 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid      <= 1'b0;
      cfg_det_en     <= 1'b0;
      cfg_fit_en     <= 1'b0;
      cfg_thresh     <= THRESH_RESET;
      cfg_detect     <= DETECT_RESET;
      cfg_slot_en    <= '0;
      cfg_track_tol  <= TRACK_TOL_RESET;
      cfg_slot_pri   <= '0;
      cfg_slot_rot   <= '0;
      cfg_slot_dwell <= '0;
    end else if (apply) begin
      case (word_addr[5:0])
        ADDR_COPY_END:   cfg_valid <= 1'b1;
        ADDR_CTRL: begin
          cfg_det_en <= word_data[0];
          cfg_fit_en <= word_data[1];
        end
        ADDR_THRESH:     cfg_thresh    <= word_data & THRESH_MASK;
        ADDR_DETECT:     cfg_detect    <= word_data & DETECT_MASK;
        ADDR_SLOT_EN:    cfg_slot_en   <= word_data[7:0];
        ADDR_TRACK_TOL:  cfg_track_tol <= word_data[15:0];
        ADDR_STATUS_CLR: ;
        ADDR_TIME_SET:   ;
        default: begin
          if (word_addr[5] != word_addr[4]) begin
            case (word_addr[1:0])
              2'd0:    cfg_slot_pri[apply_slot]   <= word_data[23:0];
              2'd1:    cfg_slot_rot[apply_slot]   <= word_data[29:0];
              2'd2:    cfg_slot_dwell[apply_slot] <= word_data[23:0];
              default: ;
            endcase
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Slot enables and template points
  // ---------------------------------------------------------------------------

  localparam int SETTLE_CYCLES = 32;

  logic [7:0]      slot_request;
  logic [7:0]      slot_settling;
  logic [4:0]      settle_count;
  logic [7:0]      slot_idle_last;
  logic [7:0][6:0] point_next;
  logic [7:0]      tpl_loaded;
  logic            enable_refused;
  logic            tpl_refused;

  assign slot_request = word_data[7:0];

  // A slot counts as idle only 32 clocks after its enable went away, which
  // covers a trigger still on its way from the tracker into the fit engine.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_idle[s]  = ~cfg_slot_active[s] & ~slot_settling[s] & ~(fit_busy & (fit_slot == 3'(s)));
      tpl_loaded[s] = (point_next[s] == 7'd64);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_slot_active <= '0;
      slot_settling   <= '0;
      settle_count    <= '0;
      slot_idle_last  <= '1;
      point_next      <= '0;
      enable_refused  <= 1'b0;
      tpl_refused     <= 1'b0;
    end else begin
      slot_idle_last <= slot_idle;

      if (apply && word_addr[5:0] == ADDR_SLOT_EN) begin
        cfg_slot_active <= slot_request & (cfg_slot_active | tpl_loaded);
        slot_settling   <= slot_settling | (cfg_slot_active & ~slot_request);
        settle_count    <= 5'(SETTLE_CYCLES - 1);
        if ((slot_request & ~cfg_slot_active & ~tpl_loaded) != 8'd0) begin
          enable_refused <= 1'b1;
        end
      end else if (settle_count != 5'd0) begin
        settle_count <= settle_count - 5'd1;
      end else begin
        slot_settling <= '0;
      end

      for (int s = 0; s < 8; s++) begin
        if (slot_idle[s] && !slot_idle_last[s]) begin
          point_next[s] <= '0;
        end else if (template_accept && word_slot == 3'(s)) begin
          if ({1'b0, word_point} == point_next[s]) begin
            point_next[s] <= point_next[s] + 7'd1;
          end else if (word_point == 6'd0) begin
            point_next[s] <= 7'd1;
          end else begin
            point_next[s] <= 7'd127;
          end
        end
      end

      if (template_refuse) begin
        tpl_refused <= 1'b1;
      end

      if (apply && word_addr[5:0] == ADDR_STATUS_CLR) begin
        if (word_data[25]) begin
          enable_refused <= 1'b0;
        end
        if (word_data[27]) begin
          tpl_refused <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readback sender
  // ---------------------------------------------------------------------------

  logic        readback_acked;
  logic [5:0]  readback_next;
  logic [31:0] status_word;
  logic [31:0] select_value;
  logic [2:0]  select_slot;

  rfi_sync u_sync_readback_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (readback_ack),
    .q     (readback_acked)
  );

  assign status_word = {3'd0, fit_busy, tpl_refused, 1'b0, enable_refused, cfg_valid,
                        tpl_loaded, slot_idle, cfg_slot_active};

  assign select_slot = 3'(readback_next[5:2] - 4'd4);

  always_comb begin
    select_value = '0;
    case (readback_next)
      ADDR_CTRL:      select_value = {30'd0, cfg_fit_en, cfg_det_en};
      ADDR_THRESH:    select_value = cfg_thresh;
      ADDR_DETECT:    select_value = cfg_detect;
      ADDR_SLOT_EN:   select_value = {24'd0, cfg_slot_en};
      ADDR_TRACK_TOL: select_value = {16'd0, cfg_track_tol};
      ADDR_STATUS:    select_value = status_word;
      ADDR_EV_DROPS:  select_value = {16'd0, ev_drops};
      default: begin
        case (readback_next[1:0])
          2'd0:    select_value = {8'd0, cfg_slot_pri[select_slot]};
          2'd1:    select_value = {2'd0, cfg_slot_rot[select_slot]};
          default: select_value = {8'd0, cfg_slot_dwell[select_slot]};
        endcase
      end
    endcase
  end

  // cycle: STATUS, EV_DROPS, CTRL .. TRACK_TOL, then every slot register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_req  <= 1'b0;
      readback_next <= ADDR_STATUS;
      sample_alive  <= 1'b0;
    end else begin
      sample_alive <= rst_sram_n;
      if (readback_req) begin
        if (readback_acked) begin
          readback_req <= 1'b0;
        end
      end else if (!readback_acked) begin
        readback_req <= 1'b1;
        case (readback_next)
          ADDR_STATUS:    readback_next <= ADDR_EV_DROPS;
          ADDR_EV_DROPS:  readback_next <= ADDR_CTRL;
          ADDR_TRACK_TOL: readback_next <= 6'h10;
          ADDR_LAST_SLOT: readback_next <= ADDR_STATUS;
          default: begin
            if (readback_next[5:4] != 2'b00 && readback_next[1:0] == 2'd2) begin
              readback_next <= readback_next + 6'd2;
            end else begin
              readback_next <= readback_next + 6'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!readback_req && !readback_acked) begin
      readback_addr <= readback_next;
      readback_data <= select_value;
    end
  end

endmodule
