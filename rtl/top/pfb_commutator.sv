// Deals each ADC word into the eight branch pairs, keeping one half-word of history.
module pfb_commutator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         swap_request,     // one-cycle pulse from the configuration unit
  output logic         br_valid,
  output logic         br_swap,
  output logic [255:0] br_data,          // lane p pair at [32p+31:32p]
  output logic         swap_sent         // the marker left on this cycle's pairs
);

  // Samples 4 to 7 of the previous word are the only history that a frame needs.
  logic [63:0] history;
  logic        history_valid;
  logic        swap_waiting;
  logic        send;

  assign send = in_valid & history_valid;

  always_ff @(posedge clk) begin
    if (in_valid)
      history <= in_data[127:64];
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      swap_waiting  <= 1'b0;
      br_valid      <= 1'b0;
      br_swap       <= 1'b0;
      swap_sent     <= 1'b0;
    end else begin
      if (in_valid)
        history_valid <= 1'b1;
      if (swap_request)
        swap_waiting <= 1'b1;
      else if (send)
        swap_waiting <= 1'b0;
      br_valid  <= send;
      br_swap   <= send & swap_waiting;
      swap_sent <= send & swap_waiting;
    end
  end

  // BRANCH PAIRS
  // Branch p takes x[4n + 3 - p] for frame n: the even frame reaches back into the previous
  // word for branches 4 to 7, the odd frame stays inside the current word.
  logic [15:0] current_sample [8];
  logic [15:0] history_sample [4];

  always_comb begin
    for (int s = 0; s < 8; s++)
      current_sample[s] = in_data[16*s +: 16];
    for (int s = 0; s < 4; s++)
      history_sample[s] = history[16*s +: 16];
  end

  always_ff @(posedge clk) begin
    if (send) begin
      for (int p = 0; p < 4; p++)
        br_data[32*p +: 32] <= {current_sample[7-p], current_sample[3-p]};
      for (int p = 4; p < 8; p++)
        br_data[32*p +: 32] <= {current_sample[7-p], history_sample[7-p]};
    end
  end

endmodule
