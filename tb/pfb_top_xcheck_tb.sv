`timescale 1ns/1ps

module pfb_top_xcheck_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real ADC_PERIOD_NS = 1.1428;
  localparam real ADC_FIRST_RISE_NS = 0.37;
  localparam real ADC_DRIVE_NS = 0.2;

  // Edges C1, C2, ... count from the pin change, as in the reset tables of the specification.
  // The eq gates and the clk_half domain only see their reset on the divider's run inside the
  // hold after the power-up release, so those outputs are checked from the end of that hold.
  localparam int POWER_UP_CYCLES = 40;
  localparam int CFG_CLOSED_EDGE = 6;        // cfg ports low by C5 after the pin falls
  localparam int DIVIDER_STOPPED_EDGE = 17;  // divider stopped by C16
  localparam int HOLD_OVER_EDGE = 21;        // internal reset over by C20 after the release
  localparam int CORE_RESET_CYCLES = 30;
  localparam int ADC_RESET_CYCLES = 30;
  localparam int TRAFFIC_CYCLES = 150;
  localparam int READY_LIMIT = 100;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int REPORT_LIMIT = 20;

  // PACKETS
  localparam logic [31:0] READ_STATUS = 32'h2001_0102;
  localparam logic [31:0] READ_LANE5_RATE = 32'h2001_10B1;
  localparam logic [31:0] WRITE_LANE2_RATE = 32'h1001_1051;
  localparam logic [31:0] RATE_VALUE = 32'h0000_4000;
  localparam logic [31:0] READ_PROFILE0 = 32'h2001_0000;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         clk_adc = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic         half_sync = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_sop = 1'b0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_sop;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic [127:0] eq_data [8];
  logic [7:0]   eq_valid;
  logic [15:0]  eq_corr [8];

  initial begin
    for (int lane = 0; lane < 8; lane++)
      eq_corr[lane] = '0;
  end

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

  // CLOCKS
  // scan_clk stays low, since scan_mode is 0 throughout.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(ADC_FIRST_RISE_NS);
    forever begin
      clk_adc = 1'b1;
      #(ADC_PERIOD_NS / 2.0);
      clk_adc = 1'b0;
      #(ADC_PERIOD_NS / 2.0);
    end
  end

  // Inputs change a quarter period after the clk_core edge and outputs are read a quarter
  // period before the next one.
  int unsigned core_edge = 0;
  event drive_point;
  event sample_point;

  initial begin
    forever begin
      @(posedge clk_core);
      core_edge++;
      #(CORE_PERIOD_NS * 0.25);
      -> drive_point;
      #(CORE_PERIOD_NS * 0.5);
      -> sample_point;
    end
  end

  // EQUALIZER SIDE
  // half_sync announces a clk_half rise on every other edge, during the resets too.
  initial begin
    forever begin
      @(drive_point);
      half_sync = (core_edge % 2) == 1;
    end
  end

  // ADC SIDE
  bit          adc_enable = 1'b0;
  int unsigned adc_count = 0;

  initial begin
    forever begin
      @(posedge clk_adc);
      #(ADC_DRIVE_NS);
      adc_valid = adc_enable;
      if (adc_enable) begin
        adc_data = {4{adc_count}};
        adc_count++;
      end
    end
  end

  // X CHECKS
  int unsigned cfg_check_edge = CFG_CLOSED_EDGE;
  int unsigned half_check_edge = DIVIDER_STOPPED_EDGE;
  int unsigned port_check_edge = '1;
  int unsigned checked_cycles = 0;
  int unsigned unknown_count = 0;
  int unsigned cfg_out_words = 0;
  int unsigned eq_valid_cycles = 0;
  int unsigned clk_half_rises = 0;
  string       checked_names [12];
  int unsigned unknown_by_signal [12];

  initial begin
    checked_names[0] = "cfg_in_ready";
    checked_names[1] = "cfg_out_valid";
    for (int lane = 0; lane < 8; lane++)
      checked_names[2 + lane] = $sformatf("eq%0d_valid", lane);
    checked_names[10] = "scan_out";
    checked_names[11] = "clk_half";
    for (int signal = 0; signal < 12; signal++)
      unknown_by_signal[signal] = 0;
  end

  function automatic void expect_known(input int signal, input bit unknown);
    if (unknown) begin
      unknown_count++;
      unknown_by_signal[signal]++;
      if (unknown_count <= REPORT_LIMIT)
        $display("XCHECK unknown %s at %0t, edge C%0d", checked_names[signal], $realtime, core_edge);
    end
  endfunction

  always @(sample_point) begin
    if (core_edge >= cfg_check_edge) begin
      expect_known(0, $isunknown(cfg_in_ready));
      expect_known(1, $isunknown(cfg_out_valid));
      if (cfg_out_valid === 1'b1 && cfg_out_ready)
        cfg_out_words++;
    end
    if (core_edge >= port_check_edge) begin
      for (int lane = 0; lane < 8; lane++)
        expect_known(2 + lane, $isunknown(eq_valid[lane]));
      expect_known(10, $isunknown(scan_out));
      if (eq_valid !== '0)
        eq_valid_cycles++;
      checked_cycles++;
    end
    if (core_edge >= half_check_edge)
      expect_known(11, $isunknown(dut.u_clock_unit.clk_half));
  end

  always @(drive_point) begin
    if (core_edge >= half_check_edge) begin
      expect_known(11, $isunknown(dut.u_clock_unit.clk_half));
      if (dut.u_clock_unit.clk_half === 1'b1)
        clk_half_rises++;
    end
  end

  task automatic finish_check(input string abort_reason);
    $display("XCHECK checked %0d cycles after the power-up hold, %0d unknown values", checked_cycles, unknown_count);
    for (int signal = 0; signal < 12; signal++)
      if (unknown_by_signal[signal] != 0)
        $display("XCHECK unknown %s in %0d samples", checked_names[signal], unknown_by_signal[signal]);
    $display("XCHECK activity: %0d cfg_out words, %0d cycles with an eq valid, %0d clk_half rises", cfg_out_words, eq_valid_cycles, clk_half_rises);
    if (abort_reason != "")
      $display("XCHECK FAIL %s", abort_reason);
    else if (unknown_count != 0)
      $display("XCHECK FAIL %0d unknown control values", unknown_count);
    else if (cfg_out_words == 0 || eq_valid_cycles == 0 || clk_half_rises == 0)
      $display("XCHECK FAIL no traffic reached the checked outputs");
    else
      $display("XCHECK PASS");
    $finish;
  endtask

  // CONFIGURATION STREAM
  // The response side is held back one cycle in four.
  initial begin
    forever begin
      @(drive_point);
      cfg_out_ready = (core_edge % 4) != 3;
    end
  end

  task automatic send_word(input logic [31:0] data, input bit sop);
    int unsigned waited = 0;
    @(drive_point);
    cfg_in_data = data;
    cfg_in_sop = sop;
    cfg_in_valid = 1'b1;
    forever begin
      @(sample_point);
      if (cfg_in_ready === 1'b1)
        break;
      waited++;
      if (waited == READY_LIMIT)
        finish_check($sformatf("cfg_in_ready stayed low for %0d cycles with a word offered", READY_LIMIT));
    end
    @(drive_point);
    cfg_in_valid = 1'b0;
    cfg_in_sop = 1'b0;
    cfg_in_data = '0;
  endtask

  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(drive_point);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up, both pins low from time 0
    wait_cycles(POWER_UP_CYCLES);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    port_check_edge = core_edge + HOLD_OVER_EDGE;
    adc_enable = 1'b1;

    wait_cycles(HOLD_OVER_EDGE + 20);
    send_word(READ_STATUS, 1'b1);
    send_word(WRITE_LANE2_RATE, 1'b1);
    send_word(RATE_VALUE, 1'b0);
    send_word(READ_LANE5_RATE, 1'b1);
    send_word(READ_PROFILE0, 1'b1);
    wait_cycles(TRAFFIC_CYCLES);

    // core reset alone in traffic
    rst_core_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    wait_cycles(HOLD_OVER_EDGE + 20);
    send_word(READ_STATUS, 1'b1);
    wait_cycles(TRAFFIC_CYCLES);

    // ADC reset alone in traffic
    @(posedge clk_adc);
    #(ADC_DRIVE_NS);
    rst_adc_n = 1'b0;
    repeat (ADC_RESET_CYCLES) @(posedge clk_adc);
    #(ADC_DRIVE_NS);
    rst_adc_n = 1'b1;
    wait_cycles(TRAFFIC_CYCLES);
    finish_check("");
  end

  initial begin
    #(CORE_PERIOD_NS * WATCHDOG_CYCLES);
    finish_check($sformatf("watchdog expired at edge C%0d", core_edge));
  end

endmodule
