// Correction input registers and the eqK_valid port gates on clk_half.
module pfb_corr_regs (
  input  logic         clk_half,
  input  logic         port_open,        // clk_core flop of the reset controller
  input  logic [127:0] corr_in,          // eqK_corr at [16K+15:16K]
  output logic [127:0] corr_out,         // to lane K eq_corr
  input  logic [7:0]   lane_eq_valid,
  output logic [7:0]   eq_valid
);

  logic [7:0] gate_open;

  always_ff @(posedge clk_half) begin
    corr_out <= corr_in;
  end

  // The gates close on the first clk_half edge after the ports close, before the lanes reset.
  always_ff @(posedge clk_half) begin
    gate_open <= {8{port_open}};
  end

  assign eq_valid = lane_eq_valid & gate_open;

endmodule
