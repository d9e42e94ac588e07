// Cubic Farrow interpolator with its rate accumulator, one or two output samples per input word.
module pfb_lane_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  input  logic [15:0] rate,
  input  logic [15:0] frac_delay,
  input  logic [16:0] rate_plus_frac,
  input  logic [15:0] correction,
  output logic        first_valid,
  output logic [31:0] first_sample,
  output logic        second_valid,
  output logic [31:0] second_sample
);

  logic             step_word_valid;
  logic             step_first_valid;
  logic             step_second_valid;
  logic             step_first_odd;
  logic [16:0]      step_first_phase_frac;
  logic [16:0]      step_second_phase_frac;
  logic             first_terms_valid;
  logic [8:0]       first_mu_negative;
  logic [8:0]       first_mu_one;
  logic [8:0]       first_mu_two;
  logic [1:0][18:0] first_d3;
  logic [1:0][19:0] first_d2;
  logic [1:0][19:0] first_d1;
  logic [1:0][18:0] first_d0;
  logic             second_terms_valid;
  logic [8:0]       second_mu_negative;
  logic [8:0]       second_mu_one;
  logic [8:0]       second_mu_two;
  logic [1:0][18:0] second_d3;
  logic [1:0][19:0] second_d2;
  logic [1:0][19:0] second_d1;
  logic [1:0][18:0] second_d0;

  // WINDOW TERMS AND OFFSET
  pfb_lane_window u_window (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .word_data              (word_data),
    .word_valid             (word_valid),
    .step_word_valid        (step_word_valid),
    .step_first_valid       (step_first_valid),
    .step_second_valid      (step_second_valid),
    .step_first_odd         (step_first_odd),
    .step_first_phase_frac  (step_first_phase_frac),
    .step_second_phase_frac (step_second_phase_frac),
    .correction             (correction),
    .first_valid            (first_terms_valid),
    .first_mu_negative      (first_mu_negative),
    .first_mu_one           (first_mu_one),
    .first_mu_two           (first_mu_two),
    .first_d3               (first_d3),
    .first_d2               (first_d2),
    .first_d1               (first_d1),
    .first_d0               (first_d0),
    .second_valid           (second_terms_valid),
    .second_mu_negative     (second_mu_negative),
    .second_mu_one          (second_mu_one),
    .second_mu_two          (second_mu_two),
    .second_d3              (second_d3),
    .second_d2              (second_d2),
    .second_d1              (second_d1),
    .second_d0              (second_d0)
  );

  // RATE ACCUMULATOR
  pfb_lane_rate u_rate (
    .clk               (clk),
    .rst_n             (rst_n),
    .word_valid        (step_word_valid),
    .rate              (rate),
    .frac_delay        (frac_delay),
    .rate_plus_frac    (rate_plus_frac),
    .first_valid       (step_first_valid),
    .second_valid      (step_second_valid),
    .first_odd         (step_first_odd),
    .first_phase_frac  (step_first_phase_frac),
    .second_phase_frac (step_second_phase_frac)
  );

  // POLYNOMIAL
  pfb_lane_horner u_first (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (first_terms_valid),
    .mu_negative (first_mu_negative),
    .mu_one      (first_mu_one),
    .mu_two      (first_mu_two),
    .d3          (first_d3),
    .d2          (first_d2),
    .d1          (first_d1),
    .d0          (first_d0),
    .out_valid   (first_valid),
    .sample      (first_sample)
  );

  pfb_lane_horner u_second (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (second_terms_valid),
    .mu_negative (second_mu_negative),
    .mu_one      (second_mu_one),
    .mu_two      (second_mu_two),
    .d3          (second_d3),
    .d2          (second_d2),
    .d1          (second_d1),
    .d0          (second_d0),
    .out_valid   (second_valid),
    .sample      (second_sample)
  );

endmodule
