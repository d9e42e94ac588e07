// Farrow subfilter terms for every window start, and the offset stage that picks two windows.
module pfb_lane_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      word_data,
  input  logic             word_valid,
  output logic             step_word_valid,
  input  logic             step_first_valid,
  input  logic             step_second_valid,
  input  logic             step_first_odd,
  input  logic [16:0]      step_first_phase_frac,
  input  logic [16:0]      step_second_phase_frac,
  input  logic [15:0]      correction,
  output logic             first_valid,
  output logic [8:0]       first_mu_negative,
  output logic [8:0]       first_mu_one,
  output logic [8:0]       first_mu_two,
  output logic [1:0][18:0] first_d3,
  output logic [1:0][19:0] first_d2,
  output logic [1:0][19:0] first_d1,
  output logic [1:0][18:0] first_d0,
  output logic             second_valid,
  output logic [8:0]       second_mu_negative,
  output logic [8:0]       second_mu_one,
  output logic [8:0]       second_mu_two,
  output logic [1:0][18:0] second_d3,
  output logic [1:0][19:0] second_d2,
  output logic [1:0][19:0] second_d1,
  output logic [1:0][18:0] second_d0
);

  // With the samples a, b, c, d of a window starting at sample i, the first
  // differences are delta[i] = b - a, the second differences second[i] =
  // delta[i+1] - delta[i] and span[i] = 2 delta[i+1] + delta[i]. Then
  //   d3 = second[i+1] - second[i], d2 = 3 second[i],
  //   d1 = 2 span[i] - second[i+1], d0 = 6 b,
  // and each word adds two window starts, so every stage is one adder deep.
  // Word m holds samples 2m and 2m+1 and completes the starts 2m-3 and 2m-2.
  // Stage registers run every cycle. Only the values that the next word needs
  // and the terms themselves are held.

  logic        valid_delta;
  logic        valid_second;
  logic [63:0] word_last;         // last word that arrived
  logic [63:0] word_before_delta; // word m-1 during the second difference stage of word m
  logic [63:0] word_before_terms; // word m-1 during the term stage of word m

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delta <= 1'b0;
      valid_second <= 1'b0;
    end else begin
      valid_delta <= word_valid;
      valid_second <= valid_delta;
    end
  end

  // The rate step of word m is registered at the same edge as its window terms.
  assign step_word_valid = valid_second;

  always_ff @(posedge clk) begin
    if (word_valid)
      word_last <= word_data;
  end

  always_ff @(posedge clk) begin
    word_before_delta <= word_last;
    word_before_terms <= word_before_delta;
  end

  // Window starts 0 to 4 of step j are samples 2j-2 to 2j+2.
  logic [1:0][18:0] term_d3 [5];
  logic [1:0][19:0] term_d2 [5];
  logic [1:0][19:0] term_d1 [5];
  logic [1:0][18:0] term_d0 [5];
  logic [1:0][18:0] added_d3 [2];
  logic [1:0][19:0] added_d2 [2];
  logic [1:0][19:0] added_d1 [2];
  logic [1:0][18:0] added_d0 [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] sample_even;
    logic [15:0] sample_odd;
    logic [15:0] sample_last;
    logic [16:0] delta_early;     // delta[2m-1]
    logic [16:0] delta_late;      // delta[2m]
    logic [16:0] delta_before;    // delta[2m-2]
    logic [17:0] second_early;    // second[2m-2]
    logic [17:0] second_late;     // second[2m-1]
    logic [17:0] second_before;   // second[2m-3]
    logic [18:0] span_early;      // span[2m-2]
    logic [18:0] span_late;       // span[2m-1]
    logic [18:0] span_before;     // span[2m-3]
    logic [15:0] before_even;
    logic [15:0] before_odd;

    assign sample_even = word_data[16*part +: 16];
    assign sample_odd = word_data[32+16*part +: 16];
    assign sample_last = word_last[32+16*part +: 16];

    // FIRST DIFFERENCES
    always_ff @(posedge clk) begin
      delta_early <= {sample_even[15], sample_even} - {sample_last[15], sample_last};
      delta_late <= {sample_odd[15], sample_odd} - {sample_even[15], sample_even};
    end

    // SECOND DIFFERENCES
    always_ff @(posedge clk) begin
      second_early <= {delta_early[16], delta_early} - {delta_before[16], delta_before};
      second_late <= {delta_late[16], delta_late} - {delta_early[16], delta_early};
      span_early <= {delta_early[16], delta_early, 1'b0} + {{2{delta_before[16]}}, delta_before};
      span_late <= {delta_late[16], delta_late, 1'b0} + {{2{delta_early[16]}}, delta_early};
    end

    always_ff @(posedge clk) begin
      if (valid_delta)
        delta_before <= delta_late;
      if (valid_second) begin
        second_before <= second_late;
        span_before <= span_late;
      end
    end

    // NEW WINDOW TERMS
    assign before_even = word_before_terms[16*part +: 16];
    assign before_odd = word_before_terms[32+16*part +: 16];

    assign added_d3[0][part] = {second_early[17], second_early} - {second_before[17], second_before};
    assign added_d3[1][part] = {second_late[17], second_late} - {second_early[17], second_early};
    assign added_d2[0][part] = {second_before[17], second_before, 1'b0} + {{2{second_before[17]}}, second_before};
    assign added_d2[1][part] = {second_early[17], second_early, 1'b0} + {{2{second_early[17]}}, second_early};
    assign added_d1[0][part] = {span_before, 1'b0} - {{2{second_early[17]}}, second_early};
    assign added_d1[1][part] = {span_early, 1'b0} - {{2{second_late[17]}}, second_late};
    assign added_d0[0][part] = {before_even[15], before_even, 2'b0} + {{2{before_even[15]}}, before_even, 1'b0};
    assign added_d0[1][part] = {before_odd[15], before_odd, 2'b0} + {{2{before_odd[15]}}, before_odd, 1'b0};
  end

  // WINDOW TERMS
  always_ff @(posedge clk) begin
    if (valid_second) begin
      for (int start = 0; start < 3; start++) begin
        term_d3[start] <= term_d3[start+2];
        term_d2[start] <= term_d2[start+2];
        term_d1[start] <= term_d1[start+2];
        term_d0[start] <= term_d0[start+2];
      end
      for (int added = 0; added < 2; added++) begin
        term_d3[3+added] <= added_d3[added];
        term_d2[3+added] <= added_d2[added];
        term_d1[3+added] <= added_d1[added];
        term_d0[3+added] <= added_d0[added];
      end
    end
  end

  // OFFSET STAGE
  // u = phase + frac + correction splits into mu (the low 16 bits) and a
  // window shift of -1 to 2. The high part of the shift comes from registers
  // and is decoded early, so the carry out of the 16-bit add only moves the
  // one-hot window select by one place.
  logic [16:0] first_sum;
  logic [16:0] second_sum;
  logic [1:0]  first_base;
  logic [1:0]  second_base;
  logic [4:0]  first_select;
  logic [4:0]  second_select;
  logic [8:0]  first_negative;
  logic [8:0]  first_one;
  logic [8:0]  first_two;
  logic [8:0]  second_negative;
  logic [8:0]  second_one;
  logic [8:0]  second_two;

  assign first_sum = {1'b0, step_first_phase_frac[15:0]} + {1'b0, correction};
  assign second_sum = {1'b0, step_second_phase_frac[15:0]} + {1'b0, correction};
  assign first_base = 2'(step_first_odd + 2'd1 + step_first_phase_frac[16] - correction[15]);
  assign second_base = 2'(2'd2 + step_second_phase_frac[16] - correction[15]);

  // The second window never starts at 0.
  for (genvar start = 0; start < 5; start++) begin : g_select
    if (start == 0) begin : g_first
      assign first_select[start] = !first_sum[16] && first_base == 2'd0;
      assign second_select[start] = 1'b0;
    end else if (start == 4) begin : g_last
      assign first_select[start] = first_sum[16] && first_base == 2'd3;
      assign second_select[start] = second_sum[16] && second_base == 2'd3;
    end else begin : g_middle
      assign first_select[start] = first_sum[16] ? first_base == 2'(start - 1) : first_base == 2'(start);
      assign second_select[start] = second_sum[16] ? second_base == 2'(start - 1) : second_base == 2'(start);
    end
  end

  pfb_lane_booth_encoder #(.WIDTH(16), .SIGNED(1'b0)) u_first_mu (
    .value    (first_sum[15:0]),
    .negative (first_negative),
    .one      (first_one),
    .two      (first_two)
  );

  pfb_lane_booth_encoder #(.WIDTH(16), .SIGNED(1'b0)) u_second_mu (
    .value    (second_sum[15:0]),
    .negative (second_negative),
    .one      (second_one),
    .two      (second_two)
  );

  logic [1:0][18:0] first_d3_next;
  logic [1:0][19:0] first_d2_next;
  logic [1:0][19:0] first_d1_next;
  logic [1:0][18:0] first_d0_next;
  logic [1:0][18:0] second_d3_next;
  logic [1:0][19:0] second_d2_next;
  logic [1:0][19:0] second_d1_next;
  logic [1:0][18:0] second_d0_next;

  always_comb begin
    first_d3_next = '0;
    first_d2_next = '0;
    first_d1_next = '0;
    first_d0_next = '0;
    second_d3_next = '0;
    second_d2_next = '0;
    second_d1_next = '0;
    second_d0_next = '0;
    for (int start = 0; start < 5; start++) begin
      first_d3_next = first_d3_next | ({38{first_select[start]}} & term_d3[start]);
      first_d2_next = first_d2_next | ({40{first_select[start]}} & term_d2[start]);
      first_d1_next = first_d1_next | ({40{first_select[start]}} & term_d1[start]);
      first_d0_next = first_d0_next | ({38{first_select[start]}} & term_d0[start]);
      second_d3_next = second_d3_next | ({38{second_select[start]}} & term_d3[start]);
      second_d2_next = second_d2_next | ({40{second_select[start]}} & term_d2[start]);
      second_d1_next = second_d1_next | ({40{second_select[start]}} & term_d1[start]);
      second_d0_next = second_d0_next | ({38{second_select[start]}} & term_d0[start]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= step_first_valid;
      second_valid <= step_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_mu_negative <= first_negative;
    first_mu_one <= first_one;
    first_mu_two <= first_two;
    first_d3 <= first_d3_next;
    first_d2 <= first_d2_next;
    first_d1 <= first_d1_next;
    first_d0 <= first_d0_next;
    second_mu_negative <= second_negative;
    second_mu_one <= second_one;
    second_mu_two <= second_two;
    second_d3 <= second_d3_next;
    second_d2 <= second_d2_next;
    second_d1 <= second_d1_next;
    second_d0 <= second_d0_next;
  end

endmodule
