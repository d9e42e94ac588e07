// One Horner step, d + floor(h * mu / 2^16), over two clk_core cycles.
module pfb_lane_horner_step #(
  parameter int H_WIDTH   = 21,
  parameter int D_WIDTH   = 20,
  parameter int OUT_WIDTH = 21
) (
  input  logic                 clk,
  input  logic [H_WIDTH-1:0]   h,
  input  logic [8:0]           mu_negative,
  input  logic [8:0]           mu_one,
  input  logic [8:0]           mu_two,
  input  logic [D_WIDTH-1:0]   d,
  output logic [OUT_WIDTH-1:0] result
);

  // The sum is exact modulo 2^WIDTH because the result fits OUT_WIDTH bits.
  localparam int WIDTH = OUT_WIDTH + 16;
  localparam int ROWS = 12;
  localparam logic [WIDTH-1:0] D_OFFSET = -(WIDTH'(1) << (D_WIDTH + 15));

  logic [8:0][WIDTH-1:0]      product_rows;
  logic [WIDTH-1:0]           last_negative;
  logic [WIDTH-1:0]           product_offset;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0]      reduced;
  logic [WIDTH-1:0]           sum_q;
  logic [WIDTH-1:0]           carry_q;

  // PARTIAL PRODUCTS
  pfb_lane_booth_rows #(
    .MULTIPLICAND_WIDTH (H_WIDTH),
    .DIGITS             (9),
    .WIDTH              (WIDTH)
  ) u_rows (
    .multiplicand  (h),
    .negative      (mu_negative),
    .one           (mu_one),
    .two           (mu_two),
    .rows          (product_rows),
    .last_negative (last_negative),
    .offset        (product_offset)
  );

  assign rows[8:0] = product_rows;
  assign rows[9] = last_negative;
  assign rows[10] = WIDTH'({~d[D_WIDTH-1], d[D_WIDTH-2:0]}) << 16;
  assign rows[11] = product_offset + D_OFFSET;

  pfb_lane_csa_tree #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_tree (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  // CARRY-SAVE REGISTER
  always_ff @(posedge clk) begin
    sum_q <= reduced[0];
    carry_q <= reduced[1];
  end

  // FINAL ADD
  // Only the carry out of the low 16 bits is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    result <= total[WIDTH-1:16];
  end

endmodule
