logic         clk_core = 1'b0;
logic         clk_adc = 1'b0;
logic         scan_clk = 1'b0;
logic         rst_core_n = 1'b0;
logic         rst_adc_n = 1'b0;
logic         half_sync = 1'b0;
logic         scan_mode = 1'b0;
logic         scan_en = 1'b0;
logic [15:0]  scan_in = '0;
wire  [15:0]  scan_out;
logic [127:0] adc_data = '0;
logic         adc_valid = 1'b0;
logic [31:0]  cfg_in_data = '0;
logic         cfg_in_sop = 1'b0;
logic         cfg_in_valid = 1'b0;
wire          cfg_in_ready;
wire  [31:0]  cfg_out_data;
wire          cfg_out_sop;
wire          cfg_out_valid;
logic         cfg_out_ready = 1'b0;
wire  [127:0] eq_data [8];
wire  [7:0]   eq_valid;
logic [15:0]  eq_corr [8];

pfb_top dut (
  .clk_core      (clk_core),
  .clk_adc       (clk_adc),
  .scan_clk      (scan_clk),
  .rst_core_n    (rst_core_n),
  .rst_adc_n     (rst_adc_n),
  .half_sync     (half_sync),
  .scan_mode     (scan_mode),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
  .adc_data      (adc_data),
  .adc_valid     (adc_valid),
  .cfg_in_data   (cfg_in_data),
  .cfg_in_sop    (cfg_in_sop),
  .cfg_in_valid  (cfg_in_valid),
  .cfg_in_ready  (cfg_in_ready),
  .cfg_out_data  (cfg_out_data),
  .cfg_out_sop   (cfg_out_sop),
  .cfg_out_valid (cfg_out_valid),
  .cfg_out_ready (cfg_out_ready),
  .eq0_data      (eq_data[0]),
  .eq1_data      (eq_data[1]),
  .eq2_data      (eq_data[2]),
  .eq3_data      (eq_data[3]),
  .eq4_data      (eq_data[4]),
  .eq5_data      (eq_data[5]),
  .eq6_data      (eq_data[6]),
  .eq7_data      (eq_data[7]),
  .eq0_valid     (eq_valid[0]),
  .eq1_valid     (eq_valid[1]),
  .eq2_valid     (eq_valid[2]),
  .eq3_valid     (eq_valid[3]),
  .eq4_valid     (eq_valid[4]),
  .eq5_valid     (eq_valid[5]),
  .eq6_valid     (eq_valid[6]),
  .eq7_valid     (eq_valid[7]),
  .eq0_corr      (eq_corr[0]),
  .eq1_corr      (eq_corr[1]),
  .eq2_corr      (eq_corr[2]),
  .eq3_corr      (eq_corr[3]),
  .eq4_corr      (eq_corr[4]),
  .eq5_corr      (eq_corr[5]),
  .eq6_corr      (eq_corr[6]),
  .eq7_corr      (eq_corr[7])
);
