`timescale 1ns/1ps

module pfb_top_xcheck_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real ADC_PERIOD_NS = 1.1428;
  localparam real ADC_FIRST_RISE_NS = 0.37;
  localparam real ADC_DRIVE_NS = 0.2;

  // Edges C1, C2, ... count from the pin change, as in the reset tables of the specification.
  // The divider starts in an unknown phase at power-up, so clk_half is checked from its restart
  // in the hold after the release. The eq gates take their reset on its edges while the pin is
  // held, known or not.
  localparam int POWER_UP_CYCLES = 40;
  localparam int CFG_CLOSED_EDGE = 6;        // cfg ports low by C5 after the pin falls
  localparam int EQ_CLOSED_EDGE = 10;        // eq gates closed by C9 after the pin falls
  localparam int HALF_KNOWN_EDGE = 8;        // divider restarted by C7 after the release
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
  `include "pfb_top_dut.svh"

  initial begin
    for (int lane = 0; lane < 8; lane++)
      eq_corr[lane] = '0;
  end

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
  int unsigned half_check_edge = '1;
  int unsigned eq_check_edge = EQ_CLOSED_EDGE;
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
    if (core_edge >= eq_check_edge)
      for (int lane = 0; lane < 8; lane++)
        expect_known(2 + lane, $isunknown(eq_valid[lane]));
    if (core_edge >= port_check_edge) begin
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
    half_check_edge = core_edge + HALF_KNOWN_EDGE;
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
