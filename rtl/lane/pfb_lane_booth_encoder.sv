// Radix-4 Booth recoding of a multiplier operand into digits of -2 to +2.
module pfb_lane_booth_encoder #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b0,
  localparam int DIGITS = SIGNED ? (WIDTH + 1) / 2 : WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two
);

  logic [2*DIGITS:0] extended;

  // Bit i+1 of extended is bit i of the value, bit 0 is the implicit zero below it.
  assign extended[0] = 1'b0;

  for (genvar position = 1; position <= 2 * DIGITS; position++) begin : g_extend
    if (position <= WIDTH) begin : g_value
      assign extended[position] = value[position-1];
    end else if (SIGNED) begin : g_sign
      assign extended[position] = value[WIDTH-1];
    end else begin : g_zero
      assign extended[position] = 1'b0;
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low = extended[2*digit];
    assign negative[digit] = high;
    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
