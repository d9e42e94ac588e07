// Output gearbox that packs interpolated samples four to a word for the clk_half word register.
module pfb_lane_gearbox (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_n,
  input  logic         rst_half_n,
  input  logic         half_edge_next,
  input  logic         first_valid,
  input  logic [31:0]  first_sample,
  input  logic         second_valid,
  input  logic [31:0]  second_sample,
  output logic [127:0] eq_data,
  output logic         eq_valid
);

  // The store holds the samples that have not left yet. At most 3 remain after
  // a clk_half edge and at most 2 arrive per clk_core cycle, so 5 entries
  // suffice. The word register reads the store and the incoming samples
  // directly, so a sample can leave on the first clk_half edge after it arrives.
  localparam int DEPTH = 5;

  logic [31:0] store [DEPTH];
  logic [2:0]  count;
  logic [1:0]  arriving;
  logic [3:0]  total;
  logic        word_ready;
  logic        word_taken;
  logic [31:0] word [4];

  assign arriving = 2'(first_valid) + 2'(second_valid);
  assign total = 4'(count) + 4'(arriving);
  assign word_ready = total >= 4'd4;
  assign word_taken = word_ready && half_edge_next;

  // Position i of the joined sequence is store entry i below count, then the
  // first sample, then the second. A second sample never comes without a first.
  function automatic logic [31:0] joined(input int position);
    if (position < int'(count))
      return store[position];
    else if (position == int'(count))
      return first_sample;
    else
      return second_sample;
  endfunction

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      word[slot] = joined(slot);
  end

  // CORE SIDE
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      count <= '0;
    else
      count <= 3'(total - (word_taken ? 4'd4 : 4'd0));
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < DEPTH; entry++)
      store[entry] <= joined(word_taken ? entry + 4 : entry);
  end

  // WORD REGISTER
  // The core side keeps word and word_ready stable through the clk_core cycle
  // that ends with the clk_half edge, so this is a one-cycle path.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n)
      eq_valid <= 1'b0;
    else
      eq_valid <= word_ready;
  end

  always_ff @(posedge clk_half) begin
    if (word_ready)
      eq_data <= {word[3], word[2], word[1], word[0]};
  end

endmodule
