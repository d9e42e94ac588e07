// One lane of the channelizer: branch filter, Farrow interpolator, output gearbox and lane registers.
module pfb_lane #(
  parameter int TAPS = 3
) (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_n,
  input  logic         rst_half_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [31:0]  br_in_data,
  input  logic         br_in_valid,
  input  logic         br_in_swap,
  output logic [63:0]  br_out_data,
  output logic         br_out_valid,
  input  logic [63:0]  sk_data,
  input  logic         sk_valid,
  output logic [127:0] eq_data,
  output logic         eq_valid,
  input  logic [15:0]  eq_corr,
  input  logic         eq_phase,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [4:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic         reg_rvalid
);

  // SCAN
  // The chains are stitched in the flow, so the RTL leaves scan_en and scan_in
  // unread and ties scan_out off.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic [31:0] pair_data;
  logic        pair_valid;
  logic        pair_swap;
  logic [63:0] word_data;
  logic        word_valid;
  logic [15:0] correction;
  logic [1:0]  phase_pipe;
  logic        request_valid;
  logic        request_write;
  logic [4:0]  request_address;
  logic [15:0] request_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_swap <= 1'b0;
      word_valid <= 1'b0;
      phase_pipe <= '0;
      request_valid <= 1'b0;
    end else begin
      pair_valid <= br_in_valid;
      pair_swap <= br_in_swap;
      word_valid <= sk_valid;
      phase_pipe <= {phase_pipe[0], eq_phase};
      request_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pair_data <= br_in_data;
    word_data <= sk_data;
    correction <= eq_corr;
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // LANE REGISTERS
  logic [TAPS-1:0][15:0] shadow_bank;
  logic [TAPS-1:0][15:0] active_bank;
  logic                  shadow_write;
  logic [2:0]            shadow_index;
  logic [15:0]           shadow_data;
  logic [15:0]           frac_delay;
  logic [15:0]           rate;
  logic [16:0]           rate_plus_frac;

  pfb_lane_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .shadow_bank    (shadow_bank),
    .active_bank    (active_bank),
    .shadow_write    (shadow_write),
    .shadow_index    (shadow_index),
    .shadow_data     (shadow_data),
    .frac_delay      (frac_delay),
    .rate            (rate),
    .rate_plus_frac  (rate_plus_frac),
    .read_data       (reg_rdata),
    .read_valid      (reg_rvalid)
  );

  // BRANCH FILTER
  pfb_lane_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .pair_data    (pair_data),
    .pair_valid   (pair_valid),
    .pair_swap    (pair_swap),
    .shadow_write (shadow_write),
    .shadow_index (shadow_index),
    .shadow_data  (shadow_data),
    .shadow_bank (shadow_bank),
    .active_bank (active_bank),
    .out_data     (br_out_data),
    .out_valid    (br_out_valid)
  );

  // FARROW INTERPOLATOR
  logic        first_valid;
  logic [31:0] first_sample;
  logic        second_valid;
  logic [31:0] second_sample;

  pfb_lane_farrow u_farrow (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .rate           (rate),
    .frac_delay     (frac_delay),
    .rate_plus_frac (rate_plus_frac),
    .correction     (correction),
    .first_valid    (first_valid),
    .first_sample   (first_sample),
    .second_valid   (second_valid),
    .second_sample  (second_sample)
  );

  // OUTPUT GEARBOX
  // eq_phase repeats every two cycles, so its value two cycles ago is the
  // value for the current cycle.
  pfb_lane_gearbox u_gearbox (
    .clk_core       (clk_core),
    .clk_half       (clk_half),
    .rst_n          (rst_n),
    .rst_half_n     (rst_half_n),
    .half_edge_next (phase_pipe[1]),
    .first_valid    (first_valid),
    .first_sample   (first_sample),
    .second_valid   (second_valid),
    .second_sample  (second_sample),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid)
  );

endmodule
