// Farrow output scaling, sat16((h0 * 10923 + 32768) >>> 16), over two clk_core cycles.
module pfb_lane_round #(
  parameter int H_WIDTH = 22
) (
  input  logic               clk,
  input  logic [H_WIDTH-1:0] h,
  output logic [15:0]        result
);

  // One row per set bit of the scale factor. The result before saturation is
  // exact modulo 2^WIDTH.
  localparam logic [13:0] SCALE = 14'd10923;
  localparam int TERMS = $countones(SCALE);
  localparam int WIDTH = H_WIDTH + 15;
  localparam int ROWS = TERMS + 1;

  function automatic int term_shift(input int term);
    int found;
    found = 0;
    for (int position = 0; position < 14; position++) begin
      if (SCALE[position]) begin
        if (found == term)
          return position;
        found++;
      end
    end
    return 0;
  endfunction

  function automatic logic [WIDTH-1:0] row_offset();
    logic [WIDTH-1:0] total;
    total = WIDTH'(32768);
    for (int term = 0; term < TERMS; term++)
      total = total - (WIDTH'(1) << (H_WIDTH - 1 + term_shift(term)));
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = row_offset();

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0]      reduced;
  logic [WIDTH-1:0]           sum_q;
  logic [WIDTH-1:0]           carry_q;

  // CONSTANT MULTIPLY
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    assign rows[term] = WIDTH'({~h[H_WIDTH-1], h[H_WIDTH-2:0]}) << term_shift(term);
  end

  assign rows[TERMS] = OFFSET;

  pfb_lane_csa_tree #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  always_ff @(posedge clk) begin
    sum_q <= reduced[0];
    carry_q <= reduced[1];
  end

  // FINAL ADD AND SATURATION
  // Only the carry out of the low 16 bits is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-17:0] scaled;
  logic              above;
  logic              below;

  assign total = sum_q + carry_q;
  assign scaled = total[WIDTH-1:16];
  assign above = !scaled[WIDTH-17] && (scaled[WIDTH-18:15] != '0);
  assign below = scaled[WIDTH-17] && (scaled[WIDTH-18:15] != '1);

  always_ff @(posedge clk) begin
    if (above)
      result <= 16'h7fff;
    else if (below)
      result <= 16'h8000;
    else
      result <= scaled[15:0];
  end

endmodule
