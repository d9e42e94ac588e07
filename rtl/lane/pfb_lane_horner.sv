// Horner evaluation of the cubic Farrow polynomial for one output sample, I and Q.
module pfb_lane_horner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [8:0]       mu_negative,
  input  logic [8:0]       mu_one,
  input  logic [8:0]       mu_two,
  input  logic [1:0][18:0] d3,
  input  logic [1:0][19:0] d2,
  input  logic [1:0][19:0] d1,
  input  logic [1:0][18:0] d0,
  output logic             out_valid,
  output logic [31:0]      sample
);

  // Every step takes two cycles and the scaling two more, so the sample comes
  // out eight cycles after its terms.
  localparam int LATENCY = 8;

  logic [LATENCY-1:0] valid_pipe;
  logic [8:0]         negative_pipe [4];
  logic [8:0]         one_pipe [4];
  logic [8:0]         two_pipe [4];
  logic [1:0][19:0]   d1_pipe [2];
  logic [1:0][18:0]   d0_pipe [4];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // OPERAND DELAYS
  always_ff @(posedge clk) begin
    negative_pipe[0] <= mu_negative;
    one_pipe[0] <= mu_one;
    two_pipe[0] <= mu_two;
    d1_pipe[0] <= d1;
    d0_pipe[0] <= d0;
    for (int stage = 1; stage < 4; stage++) begin
      negative_pipe[stage] <= negative_pipe[stage-1];
      one_pipe[stage] <= one_pipe[stage-1];
      two_pipe[stage] <= two_pipe[stage-1];
      d0_pipe[stage] <= d0_pipe[stage-1];
    end
    d1_pipe[1] <= d1_pipe[0];
  end

  // STEPS PER COMPONENT
  // With 16-bit samples |h2| <= 655350, |h1| <= 1048560 and |h0| <= 1245168,
  // which sets the widths below.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [20:0] h2;
    logic [20:0] h1;
    logic [21:0] h0;

    pfb_lane_horner_step #(
      .H_WIDTH   (19),
      .D_WIDTH   (20),
      .OUT_WIDTH (21)
    ) u_step_h2 (
      .clk         (clk),
      .h           (d3[part]),
      .mu_negative (mu_negative),
      .mu_one      (mu_one),
      .mu_two      (mu_two),
      .d           (d2[part]),
      .result      (h2)
    );

    pfb_lane_horner_step #(
      .H_WIDTH   (21),
      .D_WIDTH   (20),
      .OUT_WIDTH (21)
    ) u_step_h1 (
      .clk         (clk),
      .h           (h2),
      .mu_negative (negative_pipe[1]),
      .mu_one      (one_pipe[1]),
      .mu_two      (two_pipe[1]),
      .d           (d1_pipe[1][part]),
      .result      (h1)
    );

    pfb_lane_horner_step #(
      .H_WIDTH   (21),
      .D_WIDTH   (19),
      .OUT_WIDTH (22)
    ) u_step_h0 (
      .clk         (clk),
      .h           (h1),
      .mu_negative (negative_pipe[3]),
      .mu_one      (one_pipe[3]),
      .mu_two      (two_pipe[3]),
      .d           (d0_pipe[3][part]),
      .result      (h0)
    );

    pfb_lane_round #(
      .H_WIDTH (22)
    ) u_round (
      .clk    (clk),
      .h      (h0),
      .result (sample[16*part +: 16])
    );
  end

endmodule
