// Eight-point DFT of both frames of every valid pair, rounded once to 16 bits.
module pfb_dft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  localparam int LATENCY = 5;

  function automatic logic [15:0] saturate (input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  // VALID PIPELINE
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end
    else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // TRANSFORMS
  // The first stage splits the inputs into sums for the even subcarriers and
  // differences for the odd ones. All integer twiddles of the odd half are applied
  // once, to the differences, so the radix-2 result equals the direct sum exactly.
  for (genvar frame = 0; frame < 2; frame++) begin : g_frame

    // Inputs
    logic signed [15:0] sample_i [8];
    logic signed [15:0] sample_q [8];

    for (genvar p = 0; p < 8; p++) begin : g_sample
      assign sample_i[p] = in_data[64*p + 32*frame +: 16];
      assign sample_q[p] = in_data[64*p + 32*frame + 16 +: 16];
    end

    // The odd frame negates its odd subcarriers by swapping the operands of the
    // differences, which feed only those subcarriers.
    logic signed [15:0] minuend_i [4];
    logic signed [15:0] minuend_q [4];
    logic signed [15:0] subtrahend_i [4];
    logic signed [15:0] subtrahend_q [4];

    for (genvar p = 0; p < 4; p++) begin : g_operand
      if (frame == 0) begin : g_keep
        assign minuend_i[p]    = sample_i[p];
        assign minuend_q[p]    = sample_q[p];
        assign subtrahend_i[p] = sample_i[p+4];
        assign subtrahend_q[p] = sample_q[p+4];
      end
      else begin : g_negate
        assign minuend_i[p]    = sample_i[p+4];
        assign minuend_q[p]    = sample_q[p+4];
        assign subtrahend_i[p] = sample_i[p];
        assign subtrahend_q[p] = sample_q[p];
      end
    end

    // STAGE 1: first butterflies
    logic signed [16:0] sum_i [4];
    logic signed [16:0] sum_q [4];
    logic signed [16:0] difference_i [4];
    logic signed [16:0] difference_q [4];

    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        sum_i[p]        <= 17'(sample_i[p]) + 17'(sample_i[p+4]);
        sum_q[p]        <= 17'(sample_q[p]) + 17'(sample_q[p+4]);
        difference_i[p] <= 17'(minuend_i[p]) - 17'(subtrahend_i[p]);
        difference_q[p] <= 17'(minuend_q[p]) - 17'(subtrahend_q[p]);
      end
    end

    // STAGE 2: even half butterflies
    // The rounding offset 1024 of the even subcarriers is 4 before the factor 256.
    // It enters once on each output path, through terms 0 and 2.
    logic signed [18:0] even_i [4];
    logic signed [18:0] even_q [4];

    always_ff @(posedge clk) begin
      even_i[0] <= 19'(sum_i[0]) + 19'(sum_i[2]) + 19'sd4;
      even_q[0] <= 19'(sum_q[0]) + 19'(sum_q[2]) + 19'sd4;
      even_i[1] <= 19'(sum_i[1]) + 19'(sum_i[3]);
      even_q[1] <= 19'(sum_q[1]) + 19'(sum_q[3]);
      even_i[2] <= 19'(sum_i[0]) - 19'(sum_i[2]) + 19'sd4;
      even_q[2] <= 19'(sum_q[0]) - 19'(sum_q[2]) + 19'sd4;
      even_i[3] <= 19'(sum_i[1]) - 19'(sum_i[3]);
      even_q[3] <= 19'(sum_q[1]) - 19'(sum_q[3]);
    end

    // STAGE 2: odd half twiddles
    // Differences 0 and 2 carry the twiddles 256 and -256j. They are kept without
    // the factor 256 and take the rounding offset as 4 as well. Differences 1 and 3
    // carry 181(1-j) and -181(1+j). They are rotated here and scaled by 181 once
    // their sum and difference are formed.
    logic signed [18:0] base_i [2];
    logic signed [18:0] base_q [2];
    logic signed [17:0] rotated_i [2];
    logic signed [17:0] rotated_q [2];

    always_ff @(posedge clk) begin
      base_i[0] <= 19'(difference_i[0]) + 19'(difference_q[2]) + 19'sd4;
      base_q[0] <= 19'(difference_q[0]) - 19'(difference_i[2]) + 19'sd4;
      base_i[1] <= 19'(difference_i[0]) - 19'(difference_q[2]) + 19'sd4;
      base_q[1] <= 19'(difference_q[0]) + 19'(difference_i[2]) + 19'sd4;

      rotated_i[0] <= 18'(difference_i[1]) + 18'(difference_q[1]);
      rotated_q[0] <= 18'(difference_q[1]) - 18'(difference_i[1]);
      rotated_i[1] <= 18'(difference_i[3]) - 18'(difference_q[3]);
      rotated_q[1] <= 18'(difference_i[3]) + 18'(difference_q[3]);
    end

    // STAGE 3: even subcarriers 0, 2, 4, 6 rounded
    logic signed [19:0] even_total_i [4];
    logic signed [19:0] even_total_q [4];
    logic [15:0] even_result_i [4];
    logic [15:0] even_result_q [4];

    always_comb begin
      even_total_i[0] = 20'(even_i[0]) + 20'(even_i[1]);
      even_total_q[0] = 20'(even_q[0]) + 20'(even_q[1]);
      even_total_i[1] = 20'(even_i[2]) + 20'(even_q[3]);
      even_total_q[1] = 20'(even_q[2]) - 20'(even_i[3]);
      even_total_i[2] = 20'(even_i[0]) - 20'(even_i[1]);
      even_total_q[2] = 20'(even_q[0]) - 20'(even_q[1]);
      even_total_i[3] = 20'(even_i[2]) - 20'(even_q[3]);
      even_total_q[3] = 20'(even_q[2]) + 20'(even_i[3]);
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < 4; m++) begin
        even_result_i[m] <= saturate(even_total_i[m][19:3]);
        even_result_q[m] <= saturate(even_total_q[m][19:3]);
      end
    end

    // STAGE 3: sum and difference of the rotated terms
    logic signed [18:0] cross_i [2];
    logic signed [18:0] cross_q [2];
    logic signed [18:0] base_delay_i [2];
    logic signed [18:0] base_delay_q [2];

    always_ff @(posedge clk) begin
      cross_i[0] <= 19'(rotated_i[0]) - 19'(rotated_i[1]);
      cross_q[0] <= 19'(rotated_q[0]) - 19'(rotated_q[1]);
      cross_i[1] <= 19'(rotated_i[0]) + 19'(rotated_i[1]);
      cross_q[1] <= 19'(rotated_q[0]) + 19'(rotated_q[1]);
      for (int n = 0; n < 2; n++) begin
        base_delay_i[n] <= base_i[n];
        base_delay_q[n] <= base_q[n];
      end
    end

    // STAGE 4: products by 181 in two parts, 160 and 21
    // Every odd output is 256 times a base term plus or minus 181 times a cross
    // term. Each pair below holds one base and one cross term and feeds two
    // subcarriers of opposite sign, as the output register shows.
    logic signed [18:0] pair_base [4];
    logic signed [18:0] pair_cross [4];
    logic signed [27:0] upper_plus [4];
    logic signed [27:0] upper_minus [4];
    logic signed [23:0] lower [4];
    logic [15:0] even_delay_i [4];
    logic [15:0] even_delay_q [4];

    assign pair_base[0]  = base_delay_i[0];
    assign pair_cross[0] = cross_i[0];
    assign pair_base[1]  = base_delay_q[0];
    assign pair_cross[1] = cross_q[0];
    assign pair_base[2]  = base_delay_i[1];
    assign pair_cross[2] = cross_q[1];
    assign pair_base[3]  = base_delay_q[1];
    assign pair_cross[3] = cross_i[1];

    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        upper_plus[j]  <= (28'(pair_base[j]) <<< 8) + (28'(pair_cross[j]) <<< 7) + (28'(pair_cross[j]) <<< 5);
        upper_minus[j] <= (28'(pair_base[j]) <<< 8) - (28'(pair_cross[j]) <<< 7) - (28'(pair_cross[j]) <<< 5);
        lower[j]       <= (24'(pair_cross[j]) <<< 4) + (24'(pair_cross[j]) <<< 2) + 24'(pair_cross[j]);
      end
      for (int m = 0; m < 4; m++) begin
        even_delay_i[m] <= even_result_i[m];
        even_delay_q[m] <= even_result_q[m];
      end
    end

    // STAGE 5: odd subcarriers 1, 3, 5, 7 summed and rounded
    // Bits 10 to 0 of each sum are dropped after their carry is formed, which is
    // the floor shift by 11.
    logic signed [27:0] total_plus [4];
    logic signed [27:0] total_minus [4];
    logic [15:0] rounded_plus [4];
    logic [15:0] rounded_minus [4];
    logic [15:0] result_i [8];
    logic [15:0] result_q [8];

    for (genvar j = 0; j < 4; j++) begin : g_round
      assign total_plus[j]    = upper_plus[j] + 28'(lower[j]);
      assign total_minus[j]   = upper_minus[j] - 28'(lower[j]);
      assign rounded_plus[j]  = saturate(total_plus[j][27:11]);
      assign rounded_minus[j] = saturate(total_minus[j][27:11]);
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < 4; m++) begin
        result_i[2*m] <= even_delay_i[m];
        result_q[2*m] <= even_delay_q[m];
      end
      result_i[1] <= rounded_plus[0];
      result_q[1] <= rounded_plus[1];
      result_i[5] <= rounded_minus[0];
      result_q[5] <= rounded_minus[1];
      result_i[3] <= rounded_plus[2];
      result_q[3] <= rounded_minus[3];
      result_i[7] <= rounded_minus[2];
      result_q[7] <= rounded_plus[3];
    end

    for (genvar k = 0; k < 8; k++) begin : g_output
      assign out_data[64*k + 32*frame +: 16]      = result_i[k];
      assign out_data[64*k + 32*frame + 16 +: 16] = result_q[k];
    end

  end

endmodule
