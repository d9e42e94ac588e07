// Scan clock selection at every tree root and the half-rate clock with its half_sync alignment.
module pfb_clock_unit (
  input  logic clk_core_in,
  input  logic clk_adc_in,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic half_sync,
  input  logic run_request,       // from the reset controller
  input  logic restart_request,   // from the reset controller
  input  logic stop_request,      // from the reset controller
  input  logic start_enable,      // from the reset controller
  output logic clk_core,
  output logic clk_adc,
  output logic clk_half,
  output logic eq_phase,          // this clk_core cycle ends with a clk_half rise
  output logic half_phase_error   // one-cycle pulse
);

  // CLOCK ROOTS
  pfb_clock_mux u_core_mux (
    .clk0    (clk_core_in),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  pfb_clock_mux u_adc_mux (
    .clk0    (clk_adc_in),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_adc)
  );

  // DIVIDER
  // The divider register is the enable of a clock gate on clk_core, so clk_half rises at the
  // end of each cycle in which the register is 1. The clk_half edges then come from clk_core
  // through the gate, and transfers between the two domains see one edge in simulation too.
  logic divider_q;
  logic divided_clock;
  logic running_q;
  logic start;
  logic running_d;
  logic divider_d;

  pfb_clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (divider_q),
    .test_enable (1'b0),
    .gated_clk   (divided_clock)
  );

  // The generated clock clk_half is defined on the output pin of this mux.
  pfb_clock_mux u_half_mux (
    .clk0    (divided_clock),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_half)
  );

  // A 1 on half_sync before edge t makes edge t + 1 a clk_half rise, so the start takes the
  // pin itself into the divider register at edge t.
  assign start = start_enable & ~running_q & half_sync;

  always_comb begin
    if (stop_request) begin
      running_d = 1'b0;
      divider_d = 1'b0;
    end else if (restart_request) begin
      running_d = 1'b1;
      divider_d = 1'b0;
    end else if (start) begin
      running_d = 1'b1;
      divider_d = 1'b1;
    end else begin
      running_d = running_q | run_request;
      divider_d = running_q & ~divider_q;
    end
  end

  always_ff @(posedge clk_core) begin
    running_q <= running_d;
    divider_q <= divider_d;
  end

  assign eq_phase = divider_q;

  // PHASE CHECK
  // A half_sync that announces a rise where the running divider has none.
  always_ff @(posedge clk_core) begin
    half_phase_error <= half_sync & running_q & divider_q & ~stop_request & ~restart_request;
  end

endmodule
