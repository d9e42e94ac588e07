// Prints the times of the first and the last valid input cycle of a bench run.
module power_window;

  `POWER_BENCH bench ();

  realtime first = -1.0;
  realtime last = -1.0;

  // The bench changes its inputs after the edge, so an edge sees the cycle that it captures.
  // A bench may offer transfers during reset, which the design ignores.
  always @(posedge bench.`POWER_CLOCK) begin
    if (bench.`POWER_VALID === 1'b1 && bench.`POWER_RESET === 1'b1) begin
      if (first < 0.0) begin
        first = $realtime;
      end
      last = $realtime;
    end
  end

  final begin
    $display("POWER WINDOW %0.3f %0.3f", first, last);
  end

endmodule
