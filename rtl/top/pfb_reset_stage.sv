// One register of the core reset distribution, an instance of its own so that synthesis keeps every copy.
module pfb_reset_stage (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
