// Reset synchronizers and the ordered entry and exit of the core and ADC resets.
module pfb_reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_half,
  input  logic       clk_adc,
  input  logic       rst_core_n,
  input  logic       rst_adc_n,
  input  logic       scan_mode,
  input  logic       eq_phase,
  output logic       run_request,
  output logic       restart_request,
  output logic       stop_request,
  output logic       start_enable,
  output logic       port_open,
  output logic [9:0] core_rst_n,        // lanes 0 to 7, north arm, DFT
  output logic       half_rst_n,
  output logic       adc_rst_n
);

  localparam int HOLD_CYCLES = 16;

  // CORE PIN SYNCHRONIZER
  logic core_pin_n;
  logic core_pin_reset;

  pfb_sync #(.WIDTH(1), .STAGES(2)) u_core_pin_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_pin_n)
  );

  // The synchronizer is bypassed in scan mode so that shift never sees a reset.
  assign core_pin_reset = ~core_pin_n & ~scan_mode;

  // CORE HOLD AFTER RELEASE
  logic [4:0] core_release_count;
  logic       core_hold;

  always_ff @(posedge clk_core) begin
    if (core_pin_reset)
      core_release_count <= '0;
    else if (core_release_count != 5'(HOLD_CYCLES))
      core_release_count <= core_release_count + 5'd1;
  end

  assign core_hold = core_pin_reset | (core_release_count != 5'(HOLD_CYCLES));

  // ENTRY SEQUENCE
  logic entry_q;

  always_ff @(posedge clk_core) begin
    entry_q <= core_hold;
  end

  // DIVIDER DURING THE HOLD
  // The divider runs while the pin is held, started if it was stopped, so that every clk_half
  // flop takes its synchronous reset, power-up included. Early in the hold after the release it
  // restarts from a known phase, and it stops before the hold ends to wait for half_sync.
  assign run_request     = core_pin_reset;
  assign restart_request = core_release_count == 5'd2;
  assign stop_request    = core_release_count == 5'd14;

  // EXIT SEQUENCE
  logic       reset_request_q;
  logic [1:0] half_edge_count;
  logic       release_now;

  assign start_enable = reset_request_q & ~entry_q;

  always_ff @(posedge clk_core) begin
    if (entry_q)
      half_edge_count <= '0;
    else if (eq_phase && half_edge_count != 2'd3)
      half_edge_count <= half_edge_count + 2'd1;
  end

  // The request drops at a clk_half rise, so two stages later the core copy and the clk_half
  // copy change at the same edge.
  assign release_now = start_enable & eq_phase & (half_edge_count != 2'd0);

  always_ff @(posedge clk_core) begin
    if (entry_q)
      reset_request_q <= 1'b1;
    else if (release_now)
      reset_request_q <= 1'b0;
  end

  // RESET DISTRIBUTION
  // One stage feeds the core copies and the clk_half copy, so the lanes, the top core logic,
  // the FIFO read side and the clk_half domain leave reset at one edge. The core copies are
  // separate instances, one beside each lane and two on the spine, because a single register
  // cannot reach the whole column in one cycle and synthesis would merge plain duplicates.
  logic       stage_q;
  logic [9:0] core_reset_q;
  logic       half_reset_q;

  always_ff @(posedge clk_core) begin
    stage_q <= reset_request_q;
  end

  for (genvar copy = 0; copy < 10; copy++) begin : g_core_copy
    pfb_reset_stage u_stage (
      .clk (clk_core),
      .d   (stage_q),
      .q   (core_reset_q[copy])
    );
  end

  always_ff @(posedge clk_half) begin
    half_reset_q <= stage_q;
  end

  // Ports close on the first cycle of hold and open one cycle after the logic is released.
  always_ff @(posedge clk_core) begin
    port_open <= ~core_hold & ~core_reset_q[8];
  end

  assign core_rst_n = ~core_reset_q | {10{scan_mode}};
  assign half_rst_n = ~half_reset_q | scan_mode;

  // ADC PIN SYNCHRONIZER
  logic adc_pin_n;
  logic adc_pin_reset;

  pfb_sync #(.WIDTH(1), .STAGES(2)) u_adc_pin_sync (
    .clk (clk_adc),
    .d   (rst_adc_n),
    .q   (adc_pin_n)
  );

  assign adc_pin_reset = ~adc_pin_n & ~scan_mode;

  // ADC HOLD AFTER RELEASE
  logic [4:0] adc_release_count;
  logic       adc_reset_q;

  always_ff @(posedge clk_adc) begin
    if (adc_pin_reset)
      adc_release_count <= '0;
    else if (adc_release_count != 5'(HOLD_CYCLES))
      adc_release_count <= adc_release_count + 5'd1;
  end

  always_ff @(posedge clk_adc) begin
    adc_reset_q <= adc_pin_reset | (adc_release_count != 5'(HOLD_CYCLES));
  end

  assign adc_rst_n = ~adc_reset_q | scan_mode;

endmodule
