// The ingest and its mutated copy side by side, under the specification's clocks and resets.
module ingest_hold_check #(
  parameter bit MITER = 1'b0,             // compare the two copies' outputs instead
  parameter int ADC_RESET_CYCLES = 17,    // shortest internal ADC reset, clk_adc cycles
  parameter int CORE_RESET_CYCLES = 17    // shortest internal core reset, clk_core cycles
) (
  input logic clk_adc,
  input logic clk_core,
  input logic adc_reset_next,
  input logic core_reset_next,
  input logic adc_valid,
  input logic adc_bit
);

  ingest_clock_ratio u_clock_ratio (
    .clk_adc  (clk_adc),
    .clk_core (clk_core)
  );

  // INTERNAL RESETS
  logic adc_rst_n;
  logic core_rst_n;

  ingest_reset_source #(.CYCLES(ADC_RESET_CYCLES)) u_adc_reset (
    .clk        (clk_adc),
    .rst_n_next (adc_reset_next),
    .rst_n      (adc_rst_n)
  );

  ingest_reset_source #(.CYCLES(CORE_RESET_CYCLES)) u_core_reset (
    .clk        (clk_core),
    .rst_n_next (core_reset_next),
    .rst_n      (core_rst_n)
  );

  // INGEST PAIR
  // Only bit 0 of the ADC bus is free and the rest is held at 0, which removes the constant data
  // flip-flops. The bit is free in every cycle, so two copies that deliver different words at
  // one edge can still be told apart.
  logic [127:0] adc_data;
  logic         original_valid;
  logic [127:0] original_data;
  logic         original_overflow;
  logic         mutant_valid;
  logic [127:0] mutant_data;
  logic         mutant_overflow;

  assign adc_data = {127'd0, adc_bit};

  pfb_ingest u_original (
    .*,
    .out_valid (original_valid),
    .out_data  (original_data),
    .overflow  (original_overflow)
  );

  pfb_ingest_mutant u_mutant (
    .*,
    .out_valid (mutant_valid),
    .out_data  (mutant_data),
    .overflow  (mutant_overflow)
  );

  // MUTANT CLEARED AGE
  // The mutant differs from the original in cleared_age alone, which only write_hold reads. So the
  // mutant runs exactly as the original for as long as the two would update write_hold alike.
  // mutant_age is the mutant's cleared_age, driven by the original's signals.
  logic [1:0] mutant_age;
  logic       hold_set;
  logic       same_update;
  logic       outputs_agree;

  always_ff @(posedge clk_adc) begin
    mutant_age <= {mutant_age[0], mutant_age[0] | ~u_original.clear_write}
                  & {2{u_original.write_hold}};
  end

  assign hold_set      = !adc_rst_n || u_original.core_reset_adc;
  assign same_update   = hold_set || !u_original.write_hold
                         || u_original.cleared_age[1] == mutant_age[1] || !u_original.read_idle_adc;
  assign outputs_agree = original_valid == mutant_valid && original_data == mutant_data
                         && original_overflow == mutant_overflow;

  always @* begin
    if (MITER)
      assert (outputs_agree);
    else
      assert (same_update);
  end

endmodule
