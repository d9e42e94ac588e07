// Rate accumulator that places one or two interpolator outputs on every input word.
module pfb_lane_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] rate,
  input  logic [15:0] frac_delay,
  input  logic [16:0] rate_plus_frac,
  output logic        first_valid,
  output logic        second_valid,
  output logic        first_odd,
  output logic [16:0] first_phase_frac,
  output logic [16:0] second_phase_frac
);

  logic [15:0] phase;
  logic        odd;               // base of the next output is 2j + odd at step j
  logic [1:0]  words_seen;
  logic        step;
  logic [16:0] phase_once;
  logic [16:0] phase_twice;
  logic        two_outputs;

  // STEP START
  // Step j runs on word j+2. Step 0 has no output, so steps start on word 3.
  assign step = word_valid && (words_seen == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n)
      words_seen <= '0;
    else if (word_valid && words_seen != 2'd3)
      words_seen <= words_seen + 2'd1;
  end

  // ACCUMULATOR LOOP
  // Both phases come from the registered phase, and twice the rate is the rate
  // register shifted, so the loop is two adders and a select. phase_twice
  // needs only 17 bits because it is used only when phase + rate < 2^16.
  assign phase_once = {1'b0, phase} + {1'b0, rate};
  assign phase_twice = {1'b0, phase} + {rate, 1'b0};
  assign two_outputs = !odd && !phase_once[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      odd <= 1'b0;
    end else if (step) begin
      phase <= two_outputs ? phase_twice[15:0] : phase_once[15:0];
      odd <= two_outputs ? phase_twice[16] : odd & phase_once[16];
    end
  end

  // STEP OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= step;
      second_valid <= step && two_outputs;
    end
  end

  // The fractional delay is added here, outside the loop, so that the offset
  // stage only adds the correction.
  always_ff @(posedge clk) begin
    first_odd <= odd;
    first_phase_frac <= {1'b0, phase} + {1'b0, frac_delay};
    second_phase_frac <= {1'b0, phase} + rate_plus_frac;
  end

endmodule
