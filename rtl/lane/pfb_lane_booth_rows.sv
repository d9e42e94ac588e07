// Partial product rows of a signed multiplicand and a Booth-recoded multiplier.
module pfb_lane_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 4,
  parameter int WIDTH              = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows,
  output logic [WIDTH-1:0]              last_negative,
  output logic [WIDTH-1:0]              offset
);

  // WIDTH must be at least MULTIPLICAND_WIDTH + 3.
  localparam int FIELD = MULTIPLICAND_WIDTH + 1;

  // Every row carries its sign as an inverted top bit, so the rows need no sign
  // extension. The constant row takes 2^(FIELD-1) off again for every row.
  function automatic logic [WIDTH-1:0] row_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (FIELD - 1 + 2 * digit < WIDTH)
        total = total - (WIDTH'(1) << (FIELD - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = row_offset();

  logic [FIELD-1:0] single;
  logic [FIELD-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // ROWS
  // The +1 of a negated row goes into the free column below the next row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [FIELD-1:0] magnitude;
    logic [FIELD-1:0] inverted;

    assign magnitude = ({FIELD{one[digit]}} & single) | ({FIELD{two[digit]}} & double);
    assign inverted = magnitude ^ {FIELD{negative[digit]}};

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'({~inverted[FIELD-1], inverted[FIELD-2:0]});
    end else begin : g_next
      assign rows[digit] = WIDTH'({~inverted[FIELD-1], inverted[FIELD-2:0], 1'b0, negative[digit-1]})
                           << (2 * digit - 2);
    end
  end

  assign last_negative = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  assign offset = OFFSET;

endmodule
