// Branch filter with shadow and active coefficient banks, two TAPS-tap filters for the even and odd frames.
module pfb_lane_filter #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           pair_data,
  input  logic                  pair_valid,
  input  logic                  pair_swap,
  input  logic                  shadow_write,
  input  logic [2:0]            shadow_index,
  input  logic [15:0]           shadow_data,
  output logic [TAPS-1:0][15:0] shadow_bank,
  output logic [TAPS-1:0][15:0] active_bank,
  output logic [63:0]           out_data,
  output logic                  out_valid
);

  // Components of a pair in the order of the pair word: even I, even Q, odd I, odd Q.
  localparam int PARTS = 4;
  localparam int DIGITS = 4;
  localparam int WIDTH = 27;
  localparam int ROWS = TAPS * (DIGITS + 1) + 1;

  // COEFFICIENT BANKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_bank <= '0;
    end else if (shadow_write) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (shadow_index == 3'(tap))
          shadow_bank[tap] <= shadow_data;
      end
    end
  end

  // The pair that carries the marker enters the tap line at the same edge as
  // the copy, so it is the first pair filtered with the new bank.
  always_ff @(posedge clk) begin
    if (!rst_n)
      active_bank <= '0;
    else if (pair_valid && pair_swap)
      active_bank <= shadow_bank;
  end

  // TAP LINE
  // Samples are stored Booth-recoded, tap k holding pair n-k.
  logic [PARTS-1:0][DIGITS-1:0] pair_negative;
  logic [PARTS-1:0][DIGITS-1:0] pair_one;
  logic [PARTS-1:0][DIGITS-1:0] pair_two;
  logic [PARTS-1:0][DIGITS-1:0] tap_negative [TAPS];
  logic [PARTS-1:0][DIGITS-1:0] tap_one [TAPS];
  logic [PARTS-1:0][DIGITS-1:0] tap_two [TAPS];

  for (genvar part = 0; part < PARTS; part++) begin : g_recode
    pfb_lane_booth_encoder #(.WIDTH(8), .SIGNED(1'b1)) u_encoder (
      .value    (pair_data[8*part +: 8]),
      .negative (pair_negative[part]),
      .one      (pair_one[part]),
      .two      (pair_two[part])
    );
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      tap_negative[0] <= pair_negative;
      tap_one[0] <= pair_one;
      tap_two[0] <= pair_two;
      for (int tap = 1; tap < TAPS; tap++) begin
        tap_negative[tap] <= tap_negative[tap-1];
        tap_one[tap] <= tap_one[tap-1];
        tap_two[tap] <= tap_two[tap-1];
      end
    end
  end

  // FILL AND VALIDS
  // The first TAPS-1 pairs after reset only fill the tap line.
  logic [2:0] pairs_seen;
  logic       products_valid;
  logic       sums_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_seen <= '0;
      products_valid <= 1'b0;
      sums_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (pair_valid && pairs_seen != 3'(TAPS - 1))
        pairs_seen <= pairs_seen + 3'd1;
      products_valid <= pair_valid && pairs_seen == 3'(TAPS - 1);
      sums_valid <= products_valid;
      out_valid <= sums_valid;
    end
  end

  // PRODUCTS AND SUM
  // Per component, all taps and the rounding constant 128 are reduced to three
  // rows in the first cycle. The second cycle adds them, shifts and saturates.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [TAPS-1:0][WIDTH-1:0] offsets;
    logic [WIDTH-1:0]           offset_total;
    logic [2:0][WIDTH-1:0]      reduced;
    logic [2:0][WIDTH-1:0]      reduced_q;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [DIGITS-1:0][WIDTH-1:0] product_rows;
      logic [WIDTH-1:0]             last_negative;

      pfb_lane_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .DIGITS             (DIGITS),
        .WIDTH              (WIDTH)
      ) u_rows (
        .multiplicand  (active_bank[tap]),
        .negative      (tap_negative[tap][part]),
        .one           (tap_one[tap][part]),
        .two           (tap_two[tap][part]),
        .rows          (product_rows),
        .last_negative (last_negative),
        .offset        (offsets[tap])
      );

      assign rows[tap*(DIGITS+1) +: DIGITS] = product_rows;
      assign rows[tap*(DIGITS+1)+DIGITS] = last_negative;
    end

    // The offsets are constants, so this sum folds away in synthesis.
    always_comb begin
      offset_total = WIDTH'(128);
      for (int tap = 0; tap < TAPS; tap++)
        offset_total = offset_total + offsets[tap];
    end

    assign rows[ROWS-1] = offset_total;

    pfb_lane_csa_tree #(
      .ROWS     (ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (3)
    ) u_tree (
      .rows_in  (rows),
      .rows_out (reduced)
    );

    always_ff @(posedge clk) begin
      reduced_q <= reduced;
    end

    // ROUND AND SATURATE
    logic [1:0][WIDTH-1:0] final_rows;

    pfb_lane_csa_tree #(
      .ROWS     (3),
      .WIDTH    (WIDTH),
      .OUT_ROWS (2)
    ) u_final (
      .rows_in  (reduced_q),
      .rows_out (final_rows)
    );

    // Only the carry out of the low 8 bits is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-9:0] scaled;
    logic             above;
    logic             below;

    assign total = final_rows[0] + final_rows[1];
    assign scaled = total[WIDTH-1:8];
    assign above = !scaled[WIDTH-9] && (scaled[WIDTH-10:15] != '0);
    assign below = scaled[WIDTH-9] && (scaled[WIDTH-10:15] != '1);

    always_ff @(posedge clk) begin
      if (above)
        out_data[16*part +: 16] <= 16'h7fff;
      else if (below)
        out_data[16*part +: 16] <= 16'h8000;
      else
        out_data[16*part +: 16] <= scaled[15:0];
    end
  end

endmodule
