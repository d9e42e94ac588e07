// Top level of the eight-channel polyphase channelizer.
module pfb_top (
  input  logic         clk_core,
  input  logic         clk_adc,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_adc_n,
  input  logic         half_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ADC
  input  logic [127:0] adc_data,
  input  logic         adc_valid,

  // CONFIGURATION
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_sop,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_sop,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // EQUALIZERS
  output logic [127:0] eq0_data,
  output logic [127:0] eq1_data,
  output logic [127:0] eq2_data,
  output logic [127:0] eq3_data,
  output logic [127:0] eq4_data,
  output logic [127:0] eq5_data,
  output logic [127:0] eq6_data,
  output logic [127:0] eq7_data,
  output logic         eq0_valid,
  output logic         eq1_valid,
  output logic         eq2_valid,
  output logic         eq3_valid,
  output logic         eq4_valid,
  output logic         eq5_valid,
  output logic         eq6_valid,
  output logic         eq7_valid,
  input  logic [15:0]  eq0_corr,
  input  logic [15:0]  eq1_corr,
  input  logic [15:0]  eq2_corr,
  input  logic [15:0]  eq3_corr,
  input  logic [15:0]  eq4_corr,
  input  logic [15:0]  eq5_corr,
  input  logic [15:0]  eq6_corr,
  input  logic [15:0]  eq7_corr
);

  // Equal to the lane's default TAPS, which the top never overrides.
  localparam int LANE_TAPS = 3;

  // CLOCKS AND RESETS
  logic       core_clock;
  logic       adc_clock;
  logic       half_clock;
  logic       eq_phase;
  logic       half_phase_error;
  logic       run_request;
  logic       restart_request;
  logic       stop_request;
  logic       start_enable;
  logic       port_open;
  logic [9:0] core_rst_n;        // lanes 0 to 7, north arm, DFT
  logic       half_rst_n;
  logic       adc_rst_n;

  pfb_clock_unit u_clock_unit (
    .clk_core_in      (clk_core),
    .clk_adc_in       (clk_adc),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .half_sync        (half_sync),
    .run_request      (run_request),
    .restart_request  (restart_request),
    .stop_request     (stop_request),
    .start_enable     (start_enable),
    .clk_core         (core_clock),
    .clk_adc          (adc_clock),
    .clk_half         (half_clock),
    .eq_phase         (eq_phase),
    .half_phase_error (half_phase_error)
  );

  pfb_reset_ctrl u_reset_ctrl (
    .clk_core        (core_clock),
    .clk_half        (half_clock),
    .clk_adc         (adc_clock),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (rst_adc_n),
    .scan_mode       (scan_mode),
    .eq_phase        (eq_phase),
    .run_request     (run_request),
    .restart_request (restart_request),
    .stop_request    (stop_request),
    .start_enable    (start_enable),
    .port_open       (port_open),
    .core_rst_n      (core_rst_n),
    .half_rst_n      (half_rst_n),
    .adc_rst_n       (adc_rst_n)
  );

  // INGEST
  logic         word_valid;
  logic [127:0] word_data;
  logic         fifo_overflow;

  pfb_ingest u_ingest (
    .clk_adc    (adc_clock),
    .clk_core   (core_clock),
    .adc_rst_n  (adc_rst_n),
    .core_rst_n (core_rst_n[8]),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .out_valid  (word_valid),
    .out_data   (word_data),
    .overflow   (fifo_overflow)
  );

  // COMMUTATOR
  logic         swap_request;
  logic         swap_sent;
  logic         branch_valid;
  logic         branch_swap;
  logic [255:0] branch_data;

  pfb_commutator u_commutator (
    .clk          (core_clock),
    .rst_n        (core_rst_n[8]),
    .in_valid     (word_valid),
    .in_data      (word_data),
    .swap_request (swap_request),
    .br_valid     (branch_valid),
    .br_swap      (branch_swap),
    .br_data      (branch_data),
    .swap_sent    (swap_sent)
  );

  // CONFIGURATION
  logic [71:0]  skew_delay;
  logic [7:0]   skew_delay_write;
  logic [7:0]   config_reg_valid;
  logic         config_reg_write;
  logic [4:0]   config_reg_addr;
  logic [15:0]  config_reg_wdata;
  logic [15:0]  config_reg_rdata;
  logic         config_reg_rvalid;

  pfb_config #(.TAPS(LANE_TAPS)) u_config (
    .clk              (core_clock),
    .rst_n            (core_rst_n[8]),
    .port_open        (port_open),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_sop       (cfg_in_sop),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_sop      (cfg_out_sop),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .half_phase_error (half_phase_error),
    .fifo_overflow    (fifo_overflow),
    .swap_request     (swap_request),
    .swap_sent        (swap_sent),
    .skew_delay       (skew_delay),
    .skew_delay_write (skew_delay_write),
    .reg_valid        (config_reg_valid),
    .reg_write        (config_reg_write),
    .reg_addr         (config_reg_addr),
    .reg_wdata        (config_reg_wdata),
    .reg_rdata        (config_reg_rdata),
    .reg_rvalid       (config_reg_rvalid)
  );

  // LANE REGISTER BUS STAGES
  // Lane 7 sits eight lane pitches south of the configuration unit, so the bus takes two
  // register stages each way on the spine: one shared stage and one copy beside each lane
  // on the way out, one gated stage beside each lane and one shared stage on the way back.
  // Only the addressed lane answers a read, so the answers are gated by their valid and
  // merged. The unit waits for reg_rvalid and allows for both outbound stages before a
  // swap marker, so the stages change no behaviour at the ports.
  logic [7:0]   bus_valid;
  logic         bus_write;
  logic [4:0]   bus_addr;
  logic [15:0]  bus_wdata;
  logic [7:0]   reg_valid;
  logic [7:0]   reg_write;
  logic [39:0]  reg_addr;
  logic [127:0] reg_wdata;
  logic [127:0] reg_rdata;
  logic [7:0]   reg_rvalid;
  logic [127:0] answer_data;
  logic [7:0]   answer_valid;
  logic [15:0]  answer_merged;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n[8]) begin
      bus_valid <= '0;
      config_reg_rvalid <= 1'b0;
    end else begin
      bus_valid <= config_reg_valid;
      config_reg_rvalid <= |answer_valid;
    end
  end

  // The stages beside each lane take that lane's reset copy.
  always_ff @(posedge core_clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!core_rst_n[lane]) begin
        reg_valid[lane] <= 1'b0;
        answer_valid[lane] <= 1'b0;
      end else begin
        reg_valid[lane] <= bus_valid[lane];
        answer_valid[lane] <= reg_rvalid[lane];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    bus_write <= config_reg_write;
    bus_addr <= config_reg_addr;
    bus_wdata <= config_reg_wdata;
    config_reg_rdata <= answer_merged;
  end

  // Each lane's copy loads only for that lane's own accesses, which also keeps synthesis
  // from merging the eight copies into one.
  always_ff @(posedge core_clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (bus_valid[lane]) begin
        reg_write[lane] <= bus_write;
        reg_addr[5*lane +: 5] <= bus_addr;
        reg_wdata[16*lane +: 16] <= bus_wdata;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int lane = 0; lane < 8; lane++)
      answer_data[16*lane +: 16] <= reg_rdata[16*lane +: 16] & {16{reg_rvalid[lane]}};
  end

  always_comb begin
    answer_merged = '0;
    for (int lane = 0; lane < 8; lane++)
      answer_merged = answer_merged | answer_data[16*lane +: 16];
  end

  // DFT
  logic [511:0] filter_data;
  logic         filter_valid;
  logic [511:0] dft_in_data;
  logic         dft_in_valid;
  logic         dft_valid;
  logic [511:0] dft_data;

  // The DFT sits at mid-height and the outer lanes four lane pitches away, so the filter
  // results are registered in front of it.
  always_ff @(posedge core_clock) begin
    if (!core_rst_n[9])
      dft_in_valid <= 1'b0;
    else
      dft_in_valid <= filter_valid;
  end

  always_ff @(posedge core_clock) begin
    dft_in_data <= filter_data;
  end

  // The lanes leave reset together and take the same pairs, so lane 0's valid stands for all
  // and the other lanes' br_out_valid stay open.
  pfb_dft u_dft (
    .clk       (core_clock),
    .rst_n     (core_rst_n[9]),
    .in_valid  (dft_in_valid),
    .in_data   (dft_in_data),
    .out_valid (dft_valid),
    .out_data  (dft_data)
  );

  // SKEW LINES
  logic [7:0]   skew_valid;
  logic [511:0] skew_data;

  pfb_skew_line u_skew0 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[0]),
    .delay       (skew_delay[8:0]),
    .delay_write (skew_delay_write[0]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[63:0]),
    .out_valid   (skew_valid[0]),
    .out_data    (skew_data[63:0])
  );

  pfb_skew_line u_skew1 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[1]),
    .delay       (skew_delay[17:9]),
    .delay_write (skew_delay_write[1]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[127:64]),
    .out_valid   (skew_valid[1]),
    .out_data    (skew_data[127:64])
  );

  pfb_skew_line u_skew2 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[2]),
    .delay       (skew_delay[26:18]),
    .delay_write (skew_delay_write[2]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[191:128]),
    .out_valid   (skew_valid[2]),
    .out_data    (skew_data[191:128])
  );

  pfb_skew_line u_skew3 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[3]),
    .delay       (skew_delay[35:27]),
    .delay_write (skew_delay_write[3]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[255:192]),
    .out_valid   (skew_valid[3]),
    .out_data    (skew_data[255:192])
  );

  pfb_skew_line u_skew4 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[4]),
    .delay       (skew_delay[44:36]),
    .delay_write (skew_delay_write[4]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[319:256]),
    .out_valid   (skew_valid[4]),
    .out_data    (skew_data[319:256])
  );

  pfb_skew_line u_skew5 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[5]),
    .delay       (skew_delay[53:45]),
    .delay_write (skew_delay_write[5]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[383:320]),
    .out_valid   (skew_valid[5]),
    .out_data    (skew_data[383:320])
  );

  pfb_skew_line u_skew6 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[6]),
    .delay       (skew_delay[62:54]),
    .delay_write (skew_delay_write[6]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[447:384]),
    .out_valid   (skew_valid[6]),
    .out_data    (skew_data[447:384])
  );

  pfb_skew_line u_skew7 (
    .clk         (core_clock),
    .rst_n       (core_rst_n[7]),
    .delay       (skew_delay[71:63]),
    .delay_write (skew_delay_write[7]),
    .in_valid    (dft_valid),
    .in_data     (dft_data[511:448]),
    .out_valid   (skew_valid[7]),
    .out_data    (skew_data[511:448])
  );

  // CORRECTIONS AND PORT GATES
  logic [127:0] lane_corr;
  logic [7:0]   lane_eq_valid;

  pfb_corr_regs u_corr_regs (
    .clk_half      (half_clock),
    .port_open     (port_open),
    .corr_in       ({eq7_corr, eq6_corr, eq5_corr, eq4_corr, eq3_corr, eq2_corr, eq1_corr, eq0_corr}),
    .corr_out      (lane_corr),
    .lane_eq_valid (lane_eq_valid),
    .eq_valid      ({eq7_valid, eq6_valid, eq5_valid, eq4_valid, eq3_valid, eq2_valid, eq1_valid, eq0_valid})
  );

  // LANES
  pfb_lane u_lane0 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[0]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .br_in_data   (branch_data[31:0]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[63:0]),
    .br_out_valid (filter_valid),
    .sk_data      (skew_data[63:0]),
    .sk_valid     (skew_valid[0]),
    .eq_data      (eq0_data),
    .eq_valid     (lane_eq_valid[0]),
    .eq_corr      (lane_corr[15:0]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[0]),
    .reg_write    (reg_write[0]),
    .reg_addr     (reg_addr[4:0]),
    .reg_wdata    (reg_wdata[15:0]),
    .reg_rdata    (reg_rdata[15:0]),
    .reg_rvalid   (reg_rvalid[0])
  );

  pfb_lane u_lane1 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[1]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .br_in_data   (branch_data[63:32]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[127:64]),
    .br_out_valid (),
    .sk_data      (skew_data[127:64]),
    .sk_valid     (skew_valid[1]),
    .eq_data      (eq1_data),
    .eq_valid     (lane_eq_valid[1]),
    .eq_corr      (lane_corr[31:16]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[1]),
    .reg_write    (reg_write[1]),
    .reg_addr     (reg_addr[9:5]),
    .reg_wdata    (reg_wdata[31:16]),
    .reg_rdata    (reg_rdata[31:16]),
    .reg_rvalid   (reg_rvalid[1])
  );

  pfb_lane u_lane2 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[2]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .br_in_data   (branch_data[95:64]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[191:128]),
    .br_out_valid (),
    .sk_data      (skew_data[191:128]),
    .sk_valid     (skew_valid[2]),
    .eq_data      (eq2_data),
    .eq_valid     (lane_eq_valid[2]),
    .eq_corr      (lane_corr[47:32]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[2]),
    .reg_write    (reg_write[2]),
    .reg_addr     (reg_addr[14:10]),
    .reg_wdata    (reg_wdata[47:32]),
    .reg_rdata    (reg_rdata[47:32]),
    .reg_rvalid   (reg_rvalid[2])
  );

  pfb_lane u_lane3 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[3]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .br_in_data   (branch_data[127:96]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[255:192]),
    .br_out_valid (),
    .sk_data      (skew_data[255:192]),
    .sk_valid     (skew_valid[3]),
    .eq_data      (eq3_data),
    .eq_valid     (lane_eq_valid[3]),
    .eq_corr      (lane_corr[63:48]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[3]),
    .reg_write    (reg_write[3]),
    .reg_addr     (reg_addr[19:15]),
    .reg_wdata    (reg_wdata[63:48]),
    .reg_rdata    (reg_rdata[63:48]),
    .reg_rvalid   (reg_rvalid[3])
  );

  pfb_lane u_lane4 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[4]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .br_in_data   (branch_data[159:128]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[319:256]),
    .br_out_valid (),
    .sk_data      (skew_data[319:256]),
    .sk_valid     (skew_valid[4]),
    .eq_data      (eq4_data),
    .eq_valid     (lane_eq_valid[4]),
    .eq_corr      (lane_corr[79:64]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[4]),
    .reg_write    (reg_write[4]),
    .reg_addr     (reg_addr[24:20]),
    .reg_wdata    (reg_wdata[79:64]),
    .reg_rdata    (reg_rdata[79:64]),
    .reg_rvalid   (reg_rvalid[4])
  );

  pfb_lane u_lane5 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[5]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .br_in_data   (branch_data[191:160]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[383:320]),
    .br_out_valid (),
    .sk_data      (skew_data[383:320]),
    .sk_valid     (skew_valid[5]),
    .eq_data      (eq5_data),
    .eq_valid     (lane_eq_valid[5]),
    .eq_corr      (lane_corr[95:80]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[5]),
    .reg_write    (reg_write[5]),
    .reg_addr     (reg_addr[29:25]),
    .reg_wdata    (reg_wdata[95:80]),
    .reg_rdata    (reg_rdata[95:80]),
    .reg_rvalid   (reg_rvalid[5])
  );

  pfb_lane u_lane6 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[6]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .br_in_data   (branch_data[223:192]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[447:384]),
    .br_out_valid (),
    .sk_data      (skew_data[447:384]),
    .sk_valid     (skew_valid[6]),
    .eq_data      (eq6_data),
    .eq_valid     (lane_eq_valid[6]),
    .eq_corr      (lane_corr[111:96]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[6]),
    .reg_write    (reg_write[6]),
    .reg_addr     (reg_addr[34:30]),
    .reg_wdata    (reg_wdata[111:96]),
    .reg_rdata    (reg_rdata[111:96]),
    .reg_rvalid   (reg_rvalid[6])
  );

  pfb_lane u_lane7 (
    .clk_core     (core_clock),
    .clk_half     (half_clock),
    .rst_n        (core_rst_n[7]),
    .rst_half_n   (half_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .br_in_data   (branch_data[255:224]),
    .br_in_valid  (branch_valid),
    .br_in_swap   (branch_swap),
    .br_out_data  (filter_data[511:448]),
    .br_out_valid (),
    .sk_data      (skew_data[511:448]),
    .sk_valid     (skew_valid[7]),
    .eq_data      (eq7_data),
    .eq_valid     (lane_eq_valid[7]),
    .eq_corr      (lane_corr[127:112]),
    .eq_phase     (eq_phase),
    .reg_valid    (reg_valid[7]),
    .reg_write    (reg_write[7]),
    .reg_addr     (reg_addr[39:35]),
    .reg_wdata    (reg_wdata[127:112]),
    .reg_rdata    (reg_rdata[127:112]),
    .reg_rvalid   (reg_rvalid[7])
  );

endmodule
