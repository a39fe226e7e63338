// -----------------------------------------------------------------------------
// rfi_divider.sv
// Sequential divider: amplitude from numerator and energy
// -----------------------------------------------------------------------------

module rfi_divider #(
  parameter int FIT_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_sram_n,
  input  logic                          start,
  input  logic signed [FIT_WIDTH+18:0]  numerator,
  input  logic [2*FIT_WIDTH+8:0]        energy,
  output logic                          done,
  output logic signed [FIT_WIDTH-1:0]   quotient
);

  localparam int FW    = FIT_WIDTH;
  localparam int NW    = FW + 19;
  localparam int DW    = 2 * FW + 9;
  localparam int BITS  = FW + 1;
  localparam int SHIFT = 2 * FW - 12;
  localparam int SCW   = NW + SHIFT;
  localparam int LOW   = DW / 2;
  localparam int HIGH  = DW - LOW;

  localparam logic [BITS:0] LIMIT = (BITS + 1)'((1 << (FW - 1)) - 1);

  typedef enum logic [2:0] {
    IDLE,
    ABSOLUTE,
    LOAD,
    COMPARE_LOW,
    COMPARE_HIGH,
    ROUND,
    SIGN
  } state_t;

  state_t            state;
  logic              negative;
  logic              overflow;
  logic              first;
  logic [NW-1:0]     value;
  logic [DW-1:0]     divisor;
  logic [DW-1:0]     trial;
  logic [BITS-1:0]   low_bits;
  logic [BITS-1:0]   bits;
  logic [5:0]        count;
  logic [LOW-1:0]    diff_low;
  logic              borrow_low;
  logic [HIGH-1:0]   diff_high;
  logic              borrow_high;
  logic [DW-1:0]     remainder;
  logic [BITS:0]     magnitude;
  logic [SCW-1:0]    scaled;

  assign scaled = {value, SHIFT'(0)};

  assign {borrow_high, diff_high} = {1'b0, trial[DW-1:LOW]} - {1'b0, divisor[DW-1:LOW]} - (HIGH + 1)'(borrow_low);
  assign remainder = borrow_high ? trial : {diff_high, diff_low};

  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            negative <= numerator[NW-1];
            value    <= numerator;
            divisor  <= energy;
            state    <= ABSOLUTE;
          end
        end

        ABSOLUTE: begin
          if (negative) begin
            value <= -value;
          end
          state <= LOAD;
        end

        // scaled numerator split at the quotient bits
        LOAD: begin
          trial    <= DW'(scaled[SCW-1:BITS]);
          low_bits <= scaled[BITS-1:0];
          bits     <= '0;
          count    <= 6'(BITS);
          first    <= 1'b1;
          overflow <= 1'b0;
          state    <= COMPARE_LOW;
        end

        COMPARE_LOW: begin
          {borrow_low, diff_low} <= {1'b0, trial[LOW-1:0]} - {1'b0, divisor[LOW-1:0]};
          state                  <= COMPARE_HIGH;
        end

        COMPARE_HIGH: begin
          // An overflow still runs every step, so a division always takes
          // the same number of clocks.
          if (first) begin
            first    <= 1'b0;
            overflow <= !borrow_high;
            trial    <= {trial[DW-2:0], low_bits[BITS-1]};
            low_bits <= low_bits << 1;
            state    <= COMPARE_LOW;
          end else begin
            bits     <= {bits[BITS-2:0], !borrow_high};
            trial    <= {remainder[DW-2:0], low_bits[BITS-1]};
            low_bits <= low_bits << 1;
            count    <= count - 6'd1;
            if (count == 6'd1) begin
              state <= ROUND;
            end else begin
              state <= COMPARE_LOW;
            end
          end
        end

        ROUND: begin
          magnitude <= ((BITS + 1)'(bits) + (BITS + 1)'(1)) >> 1;
          state     <= SIGN;
        end

        default: begin
          if (divisor == '0) begin
            quotient <= '0;
          end else if (overflow || magnitude > LIMIT) begin
            quotient <= negative ? -FW'(LIMIT) : FW'(LIMIT);
          end else begin
            quotient <= negative ? -FW'(magnitude) : FW'(magnitude);
          end
          done  <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
