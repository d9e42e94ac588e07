// An internal reset from a flip-flop on its own clock, held low for at least CYCLES cycles.
module ingest_reset_source #(
  parameter int CYCLES = 17
) (
  input  logic clk,
  input  logic rst_n_next,
  output logic rst_n
);

  // low_age[i]: the reset has been low for i + 1 cycles. A shift register rather than a counter
  // keeps each step of the proof to one bit.
  logic [CYCLES-2:0] low_age;

  always @(posedge clk) begin
    rst_n   <= rst_n_next;
    low_age <= {low_age[CYCLES-3:0], 1'b1} & {(CYCLES - 1){~rst_n}};
  end

  always @* begin
    if (!rst_n && !low_age[CYCLES-2])
      assume (!rst_n_next);
  end

endmodule
