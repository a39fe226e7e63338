// -----------------------------------------------------------------------------
// rfi_input.sv
// Input port registers and sample time counter
// -----------------------------------------------------------------------------

module rfi_input (
  input  logic        clk,
  input  logic        rst_sram_n,

  input  logic [39:0] dc_data,
  input  logic        dc_valid,
  input  logic        dc_sync,

  input  logic        time_set,
  input  logic [31:0] time_set_value,

  output logic        s_valid,
  output logic [39:0] s_data,
  output logic        s_sync,
  output logic [31:0] s_time,
  output logic        s_time_set
);

  // port registers
  always_ff @(posedge clk) begin
    s_data <= dc_data;
    s_sync <= dc_sync;
  end

  // The valid flag and the counter feed SRAM words and the capture address,
  // so they take the synchronous reset. Time 0 is held over the first sample
  // after release and counting starts with the second.
  logic counting;

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      s_valid    <= 1'b0;
      s_time     <= '0;
      s_time_set <= 1'b0;
      counting   <= 1'b0;
    end else begin
      s_valid    <= dc_valid;
      s_time_set <= time_set;
      counting   <= 1'b1;
      if (time_set) begin
        s_time <= time_set_value;
      end else if (counting) begin
        s_time <= s_time + 32'd1;
      end
    end
  end

endmodule
