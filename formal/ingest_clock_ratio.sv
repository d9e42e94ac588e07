// Free clk_adc and clk_core, with one or two clk_core rises in every clk_adc period.
module ingest_clock_ratio #(
  parameter int MIN_CORE_EDGES = 1,
  parameter int MAX_CORE_EDGES = 2
) (
  input logic clk_adc,
  input logic clk_core
);

  (* gclk *) logic formal_clock;

  logic       adc_before;
  logic       core_before;
  logic       adc_started;
  logic [1:0] core_edges;                 // clk_core rises since the last clk_adc rise
  logic       adc_rise;
  logic       core_rise;
  logic [2:0] period_edges;

  assign adc_rise     = clk_adc & ~adc_before;
  assign core_rise    = clk_core & ~core_before;
  assign period_edges = core_edges + core_rise;

  always @(posedge formal_clock) begin
    adc_before  <= clk_adc;
    core_before <= clk_core;
    if (adc_rise) begin
      core_edges  <= '0;
      adc_started <= 1'b1;
    end else if (core_rise) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  // The count runs from time 0, so no clk_adc period escapes the upper bound. The lower bound
  // starts with the first whole period.
  always @* begin
    assume (period_edges <= MAX_CORE_EDGES);
    if (adc_rise && adc_started)
      assume (period_edges >= MIN_CORE_EDGES);
  end

endmodule
