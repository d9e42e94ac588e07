`timescale 1ns/1ps

module pfb_top_tb;

  // PARAMETERS
  localparam int LANES = 8;
  localparam int ADC_DEPTH = 4096;
  localparam int EQ_DEPTH = 40960;
  localparam int CFG_DEPTH = 256;
  localparam int INFO_DEPTH = 32;
  localparam logic [31:0] INFO_MAGIC = 32'h50FB0001;
  localparam real ADC_PERIOD_NS = 1.1428;
  localparam real ADC_FIRST_RISE_NS = 0.3711;
  localparam real SCAN_PERIOD_NS = 10.0;
  // Reset sequences in clk_core edges after the pin changes: the cfg ports
  // close by C5, the eq gates by C7, and the ports open at C23 to C32, so the
  // first transfer falls on C24 to C33.
  localparam int CFG_CLOSE_CYCLES = 6;
  localparam int EQ_CLOSE_CYCLES = 8;
  localparam int RESET_EXIT_CYCLES = 24;
  localparam int RESET_OPEN_CYCLES = 33;
  localparam int LATENCY_LIMIT = 20;
  localparam int WAIT_LIMIT = 4000;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int CFG_RESET_WORDS = 40;
  localparam int SCAN_WORDS = 64;
  localparam int SCAN_CYCLES = 160;
  localparam int REWRITE_DEPTH = 64;
  // A SKEW_DELAY write reaches its line after every ADC word offered this many
  // cycles before it, and before any word offered after it.
  localparam int SETTLE_CYCLES = 100;
  localparam int SEARCH_BEHIND = 64;
  localparam int SEARCH_AHEAD = 512;
  // At power-up both pins are low from time 0, which counts as the fall, and
  // every eqK_valid must be low from C9 on.
  localparam int POWER_UP_CYCLES = 300;
  localparam int POWER_UP_CLOSED_EDGE = 9;
  localparam int HALF_SYNC_LEAD = 20;
  localparam int RELEASE_GAP = 5;

  // REGISTER MAP
  localparam logic [15:0] ADDR_PROFILE_LOAD = 16'h0100;
  localparam logic [15:0] ADDR_SWAP = 16'h0101;
  localparam logic [15:0] ADDR_STATUS = 16'h0102;
  localparam logic [15:0] ADDR_DISCARD_COUNT = 16'h0103;
  localparam logic [15:0] ADDR_TAPS = 16'h0104;
  localparam logic [15:0] ADDR_SKEW_DELAY = 16'h0110;
  localparam int LANE_SHADOW = 0;
  localparam int LANE_ACTIVE = 8;
  localparam int LANE_FRAC_DELAY = 16;
  localparam int LANE_RATE = 17;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_BUSY = 4'd3;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd4;
  localparam logic [3:0] STATUS_BAD_COUNT = 4'd5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD_LOW = 2;

  // DUT PORTS
  `include "pfb_top_dut.svh"

  // CASE DATA
  string       test_name;
  logic [31:0] info_mem [INFO_DEPTH];
  logic [31:0] cfg_mem [CFG_DEPTH];
  logic [131:0] adc_mem_first [ADC_DEPTH];
  logic [131:0] adc_mem_second [ADC_DEPTH];
  logic [131:0] adc_mem_third [ADC_DEPTH];
  logic [63:0] rewrite_mem [REWRITE_DEPTH];
  int          rewrite_count = 0;
  logic [31:0] eq_mem_first [EQ_DEPTH];
  logic [31:0] eq_mem_second [EQ_DEPTH];
  logic [31:0] word_index_mem [EQ_DEPTH];
  int          adc_count [3];
  int          eq_count [2][LANES];
  int          eq_offset [2][LANES];
  int          taps_expected;

  // BENCH STATE
  real         period_ns = 1.0;
  int unsigned core_edge = 0;
  event        drive_point;
  event        sample_point;
  int          error_count = 0;
  int          error_prints = 30;
  bit          trace = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  bit          eq_parity = 1'b0;
  bit          scan_traffic = 1'b0;
  bit          half_sync_enable = 1'b1;
  bit          half_sync_withheld = 1'b0;

  int          ready_mode = READY_ALWAYS;
  logic [32:0] rx_queue [$];
  bit          rx_previous_stall = 1'b0;
  logic [32:0] rx_previous_word = '0;
  logic [31:0] write_buffer [256];
  logic [31:0] read_buffer [256];

  bit          core_window = 1'b1;
  bit          core_released = 1'b0;
  int unsigned core_fall_edge = 0;
  int unsigned core_release_edge = 0;
  bit          eq_window_armed = 1'b0;
  bit          eq_gate_known = 1'b0;
  int unsigned eq_gate_edge = 0;

  bit          eq_hold_check = 1'b0;
  bit          eq_data_known [LANES];
  logic [127:0] eq_last [LANES];
  int          eq_segment = 0;
  int          eq_pointer [LANES];
  int          eq_words [LANES];
  logic [15:0] eq_corr_next [LANES];

  bit          latency_mode = 1'b0;
  int          latency_stream [LANES];
  bit          latency_pending [LANES];
  int unsigned latency_launch_edge = 0;
  int          latency_worst = 0;
  int          latency_seen = 0;
  int          latency_slot_seen [4];

  typedef struct packed {
    int delay;
    int low;                 // first word that can meet the write
    int high;                // first word offered after it
    int number;
  } junction_t;

  bit          line_mode = 1'b0;
  int          line_delay [LANES];
  int          line_position [LANES];   // stream index of the lane's next sample
  int          line_total [LANES];
  junction_t   line_pending [LANES][$];
  int          line_words_before = 0;    // ADC words offered before the segment
  int          junctions_placed = 0;
  int          junctions_in_flight = 0;

  bit          power_up_check = 1'b0;
  int          power_up_high [LANES];

  bit          adc_running = 1'b0;
  int          adc_loose_words = 0;
  bit          core_clock_stopped = 1'b0;
  int          adc_segment = 0;
  int          adc_index = 0;
  int          adc_reset_fall_entry = -1;
  int          adc_reset_rise_entry = -1;
  int          core_reset_entry = -1;
  bit          core_reset_entry_seen = 1'b0;
  int          adc_words_offered = 0;
  int          offered_history [128];
  int          packet_words_taken = 0;
  bit          packet_reset_done = 1'b0;
  string       cfg_context = "";

  // REPORTING
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_prints)
      $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, core_edge, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
      $error("pfb_top_tb %s failed", test_name);
    end
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCKS
  // clk_core stops low while core_clock_stopped is set and resumes on the half-period grid.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !core_clock_stopped)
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

  // scan_clk runs at its own rate and reaches nothing while scan_mode is low
  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Inputs change a quarter period after the edge and outputs are read a
  // quarter period before the next one, so no process races the DUT's own
  // derived clocks.
  initial begin
    forever begin
      @(posedge clk_core);
      core_edge++;
      #(period_ns * 0.25);
      -> drive_point;
      #(period_ns * 0.5);
      -> sample_point;
    end
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    abort("watchdog expired");
  end

  function automatic bit is_eq_edge(input int unsigned edge_index);
    return (edge_index % 2) == 32'(eq_parity);
  endfunction

  // EQUALIZER SIDE DRIVERS
  // half_sync sampled at edge t announces a clk_half rise at edge t+1.
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      eq_corr[lane] = '0;
      eq_corr_next[lane] = '0;
    end
    forever begin
      @(drive_point);
      half_sync = half_sync_enable && is_eq_edge(core_edge + 2);
      if (is_eq_edge(core_edge)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (eq_corr[lane] != eq_corr_next[lane]) begin
            eq_corr[lane] = eq_corr_next[lane];
            if (latency_mode) begin
              if (latency_pending[lane])
                fail($sformatf("lane %0d: the correction launched at edge %0d never reached the output", lane, latency_launch_edge));
              latency_pending[lane] = 1'b1;
              latency_launch_edge = core_edge;
            end
          end
        end
      end
      case (ready_mode)
        READY_ALWAYS: cfg_out_ready = 1'b1;
        READY_RANDOM: cfg_out_ready = next_random() % 3 != 0;
        default: cfg_out_ready = 1'b0;
      endcase
    end
  end

  // ADC DRIVER
  // Data change 40 ps after the rise, pass through a wrong value and settle
  // by 400 ps, so only the falling-edge capture sees the word.
  initial begin
    logic [131:0] entry;
    real          settle;
    forever begin
      @(posedge clk_adc);
      entry = {4'b0, next_random(), next_random(), next_random(), next_random()};
      entry[128] = 1'b0;
      if (adc_running && adc_index < adc_count[adc_segment]) begin
        entry = adc_entry(adc_segment, adc_index);
        if (entry[128])
          adc_words_offered++;
        if (adc_segment == 0 && adc_index == adc_reset_fall_entry)
          fork
            #(ADC_PERIOD_NS * 0.25) rst_adc_n = 1'b0;
          join_none
        if (adc_segment == 0 && adc_index == adc_reset_rise_entry)
          fork
            #(ADC_PERIOD_NS * 0.25) rst_adc_n = 1'b1;
          join_none
        if (adc_segment == 0 && adc_index == core_reset_entry)
          core_reset_entry_seen = 1'b1;
        adc_index++;
      end
      else if (adc_loose_words > 0) begin
        entry[128] = 1'b1;
        adc_loose_words--;
      end
      if (!scan_traffic) begin
        settle = 0.001 * (next_random() % 360);
        #0.040;
        adc_valid = next_random() % 2 == 0;
        adc_data = ~entry[127:0];
        #(settle);
        adc_valid = entry[128];
        adc_data = entry[127:0];
      end
    end
  end

  function automatic logic [131:0] adc_entry(input int segment, input int index);
    case (segment)
      0: return adc_mem_first[index];
      1: return adc_mem_second[index];
      default: return adc_mem_third[index];
    endcase
  endfunction

  task automatic adc_start(input int segment);
    adc_segment = segment;
    adc_index = 0;
    adc_running = 1'b1;
  endtask

  task automatic adc_wait_done();
    int cycles = 0;
    while (adc_index < adc_count[adc_segment]) begin
      @(drive_point);
      cycles++;
      if (cycles > 2 * ADC_DEPTH)
        abort("ADC playback did not finish");
    end
    adc_running = 1'b0;
  endtask

  task automatic adc_play(input int segment);
    adc_start(segment);
    adc_wait_done();
  endtask

  // PORT MONITORS
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      eq_data_known[lane] = 1'b0;
      eq_last[lane] = '0;
      eq_pointer[lane] = 0;
      eq_words[lane] = 0;
      latency_stream[lane] = 0;
      latency_pending[lane] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++)
      latency_slot_seen[slot] = 0;
    for (int index = 0; index < 128; index++)
      offered_history[index] = 0;
    forever begin
      @(sample_point);
      offered_history[(core_edge + 1) % 128] = adc_words_offered;
      monitor_reset_window(core_edge + 1);
      monitor_cfg_out();
      if (power_up_check)
        monitor_power_up(core_edge + 1);
      if (is_eq_edge(core_edge + 1))
        monitor_eq(core_edge + 1);
    end
  end

  // The edge is the next rising edge of clk_core, at which the sampled
  // values take effect.
  function automatic void monitor_reset_window(input int unsigned edge_index);
    if (!core_window)
      return;
    if (edge_index >= core_fall_edge + CFG_CLOSE_CYCLES) begin
      if (cfg_out_valid)
        fail("cfg_out_valid is high while the configuration unit is in reset");
      if (cfg_in_ready) begin
        if (!core_released || edge_index < core_release_edge + RESET_EXIT_CYCLES)
          fail($sformatf("cfg_in_ready is high %0d edges after the reset release, before the logic can be out of reset", edge_index - core_release_edge));
        else if (half_sync_withheld)
          fail("cfg_in_ready is high although half_sync has not started the divider");
        core_window = 1'b0;
      end
    end
  endfunction

  // A response held by cfg_out_ready shows the edge at which the core reset
  // closes the ports. The eqK_valid gates close at the next clk_half edge.
  function automatic void monitor_cfg_out();
    bit exempt = core_window || !rst_core_n;
    if (rx_previous_stall && core_window && !core_released && !cfg_out_valid && !eq_gate_known) begin
      eq_gate_edge = is_eq_edge(core_edge + 1) ? core_edge + 1 : core_edge + 2;
      eq_gate_known = 1'b1;
    end
    if (rx_previous_stall && !exempt) begin
      if (!cfg_out_valid)
        fail("cfg_out_valid fell without a transfer");
      else if ({cfg_out_sop, cfg_out_data} != rx_previous_word)
        fail("cfg_out_data or cfg_out_sop changed while cfg_out_ready was low");
    end
    if (cfg_out_valid && cfg_out_ready && !exempt)
      rx_queue.push_back({cfg_out_sop, cfg_out_data});
    rx_previous_stall = cfg_out_valid && !cfg_out_ready;
    rx_previous_word = {cfg_out_sop, cfg_out_data};
  endfunction

  // Every core edge is checked, so the equalizers' clk_half may have either phase.
  function automatic void monitor_power_up(input int unsigned edge_index);
    if (edge_index < POWER_UP_CLOSED_EDGE || !core_window)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (eq_valid[lane] && power_up_high[lane] == 0)
        fail($sformatf("eq%0d_valid is high at C%0d after power-up, with rst_core_n low from time 0%s", lane, edge_index,
                       core_released ? $sformatf(" to C%0d", core_release_edge) : ""));
      if (eq_valid[lane])
        power_up_high[lane]++;
    end
  endfunction

  function automatic void monitor_eq(input int unsigned edge_index);
    bit closed = core_window && eq_window_armed
                 && (edge_index >= core_fall_edge + EQ_CLOSE_CYCLES || (eq_gate_known && edge_index >= eq_gate_edge + 2));
    for (int lane = 0; lane < LANES; lane++) begin
      if (closed && eq_valid[lane])
        fail($sformatf("eq%0d_valid is high after the core reset closed its port gate", lane));
      if (eq_hold_check && !core_window && eq_data_known[lane] && !eq_valid[lane] && eq_data[lane] != eq_last[lane])
        fail($sformatf("eq%0d_data changed while eq%0d_valid was low", lane, lane));
      if (half_sync_withheld && core_released && edge_index >= core_release_edge + RESET_EXIT_CYCLES
          && eq_data[lane] != eq_last[lane])
        fail($sformatf("eq%0d_data changed before half_sync started clk_half", lane));
      if (eq_valid[lane] && !closed && eq_window_armed)
        check_word(lane, eq_data[lane], edge_index);
      eq_last[lane] = eq_data[lane];
      eq_data_known[lane] = eq_hold_check && !core_window;
    end
  endfunction

  function automatic logic [31:0] expected_sample(input int stream, input int lane, input int index);
    if (stream == 0)
      return eq_mem_first[eq_offset[0][lane] + index];
    return eq_mem_second[eq_offset[1][lane] + index];
  endfunction

  function automatic string show_sample(input logic [31:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[15:0]), $signed(sample[31:16]));
  endfunction

  function automatic int expected_total(input int lane);
    if (line_mode)
      return line_total[lane];
    if (latency_mode)
      return eq_count[0][lane];
    return eq_count[eq_segment][lane];
  endfunction

  function automatic void check_word(input int lane, input logic [127:0] data, input int unsigned edge_index);
    int limit = expected_total(lane);
    eq_words[lane]++;
    for (int slot = 0; slot < 4; slot++) begin
      int          index = eq_pointer[lane];
      logic [31:0] sample = data[32*slot +: 32];
      logic [31:0] expected;
      if (index >= limit) begin
        fail($sformatf("lane %0d: word at edge %0d carries sample %0d, the model has %0d", lane, edge_index, index, limit));
        return;
      end
      if (line_mode) begin
        check_line_sample(lane, index, sample, edge_index);
      end
      else if (latency_mode) begin
        check_latency_sample(lane, index, sample, edge_index, slot);
      end
      else begin
        expected = expected_sample(eq_segment, lane, index);
        if (sample != expected)
          fail($sformatf("lane %0d sample %0d (word %0d slot %0d, edge %0d): got %s, model %s",
                         lane, index, eq_words[lane] - 1, slot, edge_index, show_sample(sample), show_sample(expected)));
      end
      eq_pointer[lane]++;
    end
  endfunction

  // Every sample equals the model with the old or the new correction and
  // switches once. The first sample with the new value closes the latency.
  function automatic void check_latency_sample(input int lane, input int index, input logic [31:0] sample,
                                               input int unsigned edge_index, input int slot);
    logic [31:0] old_value = expected_sample(latency_stream[lane], lane, index);
    logic [31:0] new_value = expected_sample(1 - latency_stream[lane], lane, index);
    int          latency;
    if (sample == old_value)
      return;
    if (sample != new_value) begin
      fail($sformatf("lane %0d sample %0d (edge %0d): got %s, model %s or %s with the next correction",
                     lane, index, edge_index, show_sample(sample), show_sample(old_value), show_sample(new_value)));
      return;
    end
    if (!latency_pending[lane]) begin
      fail($sformatf("lane %0d sample %0d (edge %0d) moved with no correction launched", lane, index, edge_index));
      return;
    end
    latency = edge_index - latency_launch_edge;
    if (trace)
      $display("latency lane %0d launch C%0d capture C%0d sample %0d slot %0d: %0d cycles",
               lane, latency_launch_edge, edge_index, index, slot, latency);
    latency_pending[lane] = 1'b0;
    latency_stream[lane] = 1 - latency_stream[lane];
    latency_seen++;
    latency_slot_seen[slot]++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("lane %0d: correction launched at edge %0d first moved sample %0d captured at edge %0d, %0d cycles",
                     lane, latency_launch_edge, index, edge_index, latency));
  endfunction

  // SKEW LINE REWRITES
  // In the rewrite segment each output sample is one sample of its subcarrier's
  // stream, as the lane's line delivers it. A write of SKEW_DELAY_k shows as a
  // junction: the old line's words end with word J - 1 and the new line's
  // start, so the stream skips the old delay's samples and, for an odd new
  // delay, sample 0 of the new line. J must be a word that can meet the write.
  function automatic bit line_match(input int lane, input int position, input logic [31:0] sample);
    return position >= 0 && position < eq_count[1][lane] && sample == expected_sample(1, lane, position);
  endfunction

  function automatic int line_fill(input int delay);
    return (delay + 1) / 2;
  endfunction

  function automatic void place_junction(input int lane, input int word);
    junction_t next = line_pending[lane].pop_front();
    junctions_placed++;
    if (word < next.high)
      junctions_in_flight++;
    if (trace)
      $display("line %0d write %0d, delay %0d over %0d: junction at word %0d, words %0d to %0d possible",
               lane, next.number, next.delay, line_delay[lane], word, next.low, next.high);
    line_delay[lane] = next.delay;
  endfunction

  function automatic void check_line_sample(input int lane, input int index, input logic [31:0] sample,
                                            input int unsigned edge_index);
    int        position = line_position[lane];
    int        found = -1;
    int        skip = 0;
    int        word = 0;
    bit        pending = line_pending[lane].size() != 0;
    junction_t next;
    string     expected;
    string     got;

    // junction at this sample
    if (pending) begin
      next = line_pending[lane][0];
      skip = line_delay[lane] + next.delay % 2;
      word = (position + line_delay[lane]) / 2;
      if ((position + line_delay[lane]) % 2 == 0 && word >= next.low && word <= next.high && skip != 0
          && line_match(lane, position + skip, sample)) begin
        place_junction(lane, word);
        line_position[lane] = position + skip + 1;
        return;
      end
      if ((position + line_delay[lane] + 1) / 2 > next.high) begin
        if (skip != 0)
          fail($sformatf("lane %0d sample %0d (edge %0d): line %0d still gives its old delay %0d after word %0d, the last that can meet the write of %0d",
                         lane, index, edge_index, lane, line_delay[lane], next.high, next.delay));
        void'(line_pending[lane].pop_front());
        line_delay[lane] = next.delay;
        pending = 1'b0;
      end
    end

    // old line goes on
    if (line_match(lane, position, sample)) begin
      line_position[lane] = position + 1;
      return;
    end

    for (int candidate = position > SEARCH_BEHIND ? position - SEARCH_BEHIND : 0;
         candidate < position + SEARCH_AHEAD && found < 0; candidate++)
      if (line_match(lane, candidate, sample))
        found = candidate;
    got = found >= 0 ? $sformatf("S[%0d]", found) : show_sample(sample);
    expected = $sformatf("S[%0d]", position);
    if (pending && skip != 0 && (position + line_delay[lane]) % 2 == 0)
      expected = {expected, $sformatf(", or S[%0d] for a junction at word %0d", position + skip, word)};
    if (pending)
      expected = {expected, $sformatf(" (SKEW_DELAY_%0d = %0d written over %0d, junction at word %0d to %0d)",
                                      lane, next.delay, line_delay[lane], next.low, next.high)};
    fail($sformatf("lane %0d sample %0d (edge %0d): got %s of subcarrier %0d's stream, expected %s",
                   lane, index, edge_index, got, lane, expected));
    line_position[lane] = found >= 0 ? found + 1 : position + 1;
    if (pending && found > position) begin
      void'(line_pending[lane].pop_front());
      line_delay[lane] = next.delay;
    end
  endfunction

  // CONFIGURATION PORT
  task automatic cfg_send(input logic sop, input logic [31:0] data, input int limit = WAIT_LIMIT);
    int  cycles = 0;
    bit  taken = 1'b0;
    cfg_in_valid = 1'b1;
    cfg_in_sop = sop;
    cfg_in_data = data;
    while (!taken) begin
      @(sample_point);
      taken = cfg_in_ready;
      @(drive_point);
      cycles++;
      if (!taken && cycles > limit)
        abort($sformatf("cfg_in_ready stayed low for %0d cycles", limit));
    end
    cfg_in_valid = 1'b0;
    cfg_in_sop = 1'b0;
    cfg_in_data = next_random();
  endtask

  task automatic cfg_receive(output logic sop, output logic [31:0] data);
    int cycles = 0;
    while (rx_queue.size() == 0) begin
      @(drive_point);
      cycles++;
      if (cycles > WAIT_LIMIT)
        abort({"no response word arrived on the configuration output for ", cfg_context});
    end
    {sop, data} = rx_queue.pop_front();
  endtask

  task automatic cfg_response(input logic [3:0] opcode, input logic [3:0] status, input int count,
                              input logic [15:0] address, input int data_words);
    logic        sop;
    logic [31:0] word;
    logic [31:0] expected = {opcode, status, count[7:0], address};
    cfg_context = $sformatf("opcode %0d address %h count %0d", opcode, address, count);
    cfg_receive(sop, word);
    if (!sop || word != expected)
      fail($sformatf("response header %h (sop %0d), expected %h (opcode %0d status %0d count %0d address %h)",
                     word, sop, expected, opcode, status, count, address));
    for (int index = 0; index < data_words; index++) begin
      cfg_receive(sop, word);
      if (sop)
        fail($sformatf("response data word %0d of address %h carries sop", index, address));
      read_buffer[index] = word;
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input int count, input logic [15:0] address);
    return {opcode, 4'd0, count[7:0], address};
  endfunction

  task automatic cfg_write(input logic [15:0] address, input int count, input logic [3:0] status = STATUS_OK);
    cfg_send(1'b1, header(OPCODE_WRITE, count, address));
    for (int index = 0; index < count; index++)
      cfg_send(1'b0, write_buffer[index]);
    cfg_response(OPCODE_WRITE, status, count, address, 0);
  endtask

  task automatic cfg_write_one(input logic [15:0] address, input logic [31:0] value,
                               input logic [3:0] status = STATUS_OK);
    write_buffer[0] = value;
    cfg_write(address, 1, status);
  endtask

  task automatic cfg_read(input logic [15:0] address, input int count, input logic [3:0] status = STATUS_OK);
    cfg_send(1'b1, header(OPCODE_READ, count, address));
    cfg_response(OPCODE_READ, status, count, address, status == STATUS_OK ? count : 0);
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    cfg_read(address, 1);
    if (read_buffer[0] != expected)
      fail($sformatf("%s (address %h) reads %h, expected %h", name, address, read_buffer[0], expected));
  endtask

  function automatic logic [15:0] lane_address(input int lane, input int register);
    return 16'h1000 + 16'(32 * lane + register);
  endfunction

  // RESETS
  // The first access after a reset is a READ of TAPS offered before the
  // port can open, so it is taken in the first cycle that the port allows.
  task automatic first_access(input int limit);
    bit timed = !half_sync_withheld && half_sync_enable;
    cfg_send(1'b1, header(OPCODE_READ, 1, ADDR_TAPS), limit);
    if (timed && core_edge > core_release_edge + RESET_OPEN_CYCLES)
      fail($sformatf("the first access after the reset was taken at C%0d, later than C%0d",
                     core_edge - core_release_edge, RESET_OPEN_CYCLES));
    cfg_response(OPCODE_READ, STATUS_OK, 1, ADDR_TAPS, 1);
    if (read_buffer[0] != taps_expected)
      fail($sformatf("TAPS reads %0d, the cases assume %0d", read_buffer[0], taps_expected));
  endtask

  task automatic core_reset_assert();
    #(period_ns * 0.37);
    rst_core_n = 1'b0;
    core_fall_edge = core_edge;
    core_window = 1'b1;
    core_released = 1'b0;
    eq_gate_known = 1'b0;
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.41);
    rx_queue.delete();
    rst_core_n = 1'b1;
    core_release_edge = core_edge;
    core_released = 1'b1;
  endtask

  task automatic bring_up(input int withhold_cycles);
    ready_mode = READY_ALWAYS;
    half_sync_enable = withhold_cycles == 0;
    half_sync_withheld = withhold_cycles != 0;
    repeat (24) @(drive_point);
    #(period_ns * 0.13);
    rst_adc_n = 1'b1;
    core_reset_release();
    @(drive_point);
    if (withhold_cycles != 0)
      fork
        begin
          repeat (withhold_cycles) @(drive_point);
          half_sync_withheld = 1'b0;
          half_sync_enable = 1'b1;
        end
      join_none
    first_access(withhold_cycles + WAIT_LIMIT);
    eq_window_armed = 1'b1;
    eq_hold_check = 1'b1;
    // The FIFO write side leaves its hold through two synchronizers.
    repeat (40) @(drive_point);
  endtask

  // CONFIGURATION SEQUENCES
  function automatic logic [15:0] coef(input int set, input int lane, input int tap);
    return cfg_mem[64 * set + 8 * lane + tap][15:0];
  endfunction

  task automatic load_coefs_by_lane(input int set, input logic [3:0] status = STATUS_OK);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 8; tap++)
        write_buffer[tap] = {16'h0, coef(set, lane, tap)};
      cfg_write(lane_address(lane, LANE_SHADOW), 8, status);
    end
  endtask

  task automatic load_coefs_by_profile(input int set, input int profile);
    for (int lane = 0; lane < LANES; lane++)
      for (int tap = 0; tap < 8; tap++)
        write_buffer[8 * lane + tap] = (next_random() & 32'hFFFF_0000) | {16'h0, coef(set, lane, tap)};
    cfg_write(16'(64 * profile), 64);
    cfg_write_one(ADDR_PROFILE_LOAD, profile);
  endtask

  task automatic check_bank(input int set, input int register, input string name);
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, register), 8);
      for (int tap = 0; tap < 8; tap++) begin
        logic [31:0] expected = tap < taps_expected ? {16'h0, coef(set, lane, tap)} : 32'h0;
        if (read_buffer[tap] != expected)
          fail($sformatf("lane %0d %s tap %0d reads %h, expected %h", lane, name, tap, read_buffer[tap], expected));
      end
    end
  endtask

  task automatic write_skew(input int first_line);
    for (int lane = 0; lane < LANES; lane++)
      write_buffer[lane] = cfg_mem[first_line + lane];
    cfg_write(ADDR_SKEW_DELAY, LANES);
    cfg_read(ADDR_SKEW_DELAY, LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] expected = cfg_mem[first_line + lane] > 256 ? 32'd256 : cfg_mem[first_line + lane];
      if (read_buffer[lane] != expected)
        fail($sformatf("SKEW_DELAY_%0d reads %0d after writing %0d", lane, read_buffer[lane], cfg_mem[first_line + lane]));
    end
  endtask

  task automatic write_rates(input int frac_line = 136, input int rate_line = 144);
    for (int lane = 0; lane < LANES; lane++) begin
      write_buffer[0] = cfg_mem[frac_line + lane];
      write_buffer[1] = cfg_mem[rate_line + lane];
      cfg_write(lane_address(lane, LANE_FRAC_DELAY), 2);
    end
  endtask

  // Sets the data path of the case, from the first settings or, with set 1, from
  // coefficient set B and the second settings. The swap stays pending until the
  // first pair, so the loaded set is active from the first output.
  task automatic configure(input int by_profile, input int profile, input int set = 0);
    write_skew(set == 0 ? 128 : 168);
    if (set == 0)
      write_rates();
    else
      write_rates(176, 184);
    if (by_profile != 0)
      load_coefs_by_profile(set, profile);
    else
      load_coefs_by_lane(set);
    check_bank(set, LANE_SHADOW, "SHADOW_COEF");
    cfg_write_one(ADDR_SWAP, 1);
    cfg_expect(ADDR_STATUS, 32'h1, "STATUS with the swap pending");
    for (int lane = 0; lane < LANES; lane++)
      eq_corr_next[lane] = cfg_mem[(set == 0 ? 152 : 192) + lane][15:0];
    repeat (8) @(drive_point);
  endtask

  task automatic wait_outputs(input string what);
    int cycles = 0;
    bit done = 1'b0;
    while (!done) begin
      @(drive_point);
      cycles++;
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (eq_pointer[lane] < (expected_total(lane) / 4) * 4)
          done = 1'b0;
      if (!done && cycles > WAIT_LIMIT) begin
        for (int lane = 0; lane < LANES; lane++)
          if (eq_pointer[lane] < (expected_total(lane) / 4) * 4)
            fail($sformatf("%s: lane %0d delivered %0d samples, the model %0d", what, lane, eq_pointer[lane],
                           (expected_total(lane) / 4) * 4));
        return;
      end
    end
    // residue stays behind: no further word may appear
    repeat (64) @(drive_point);
  endtask

  function automatic int valid_entries(input int segment);
    int           count = 0;
    logic [131:0] entry;
    for (int index = 0; index < adc_count[segment]; index++) begin
      entry = adc_entry(segment, index);
      if (entry[128])
        count++;
    end
    return count;
  endfunction

  // CASE LOADING
  task automatic load_case();
    string prefix = {"tests/cases/top_", test_name, "_"};
    int    offset;
    for (int index = 0; index < INFO_DEPTH; index++)
      info_mem[index] = '0;
    $readmemh({prefix, "info.hex"}, info_mem);
    if (info_mem[0] != INFO_MAGIC)
      abort({"cannot read ", prefix, "info.hex"});
    adc_count[0] = info_mem[1];
    adc_count[1] = info_mem[2];
    taps_expected = info_mem[24];
    if (adc_count[0] > ADC_DEPTH || adc_count[1] > ADC_DEPTH)
      abort("ADC stream longer than the bench memory");
    $readmemh({prefix, "cfg.hex"}, cfg_mem);
    if (adc_count[0] > 0)
      $readmemh({prefix, "adc.hex"}, adc_mem_first, 0, adc_count[0] - 1);
    if (adc_count[1] > 0)
      $readmemh({prefix, "adc2.hex"}, adc_mem_second, 0, adc_count[1] - 1);
    for (int stream = 0; stream < 2; stream++) begin
      offset = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        eq_count[stream][lane] = info_mem[8 + 8 * stream + lane];
        eq_offset[stream][lane] = offset;
        offset += eq_count[stream][lane];
      end
      if (offset > EQ_DEPTH)
        abort("expected samples exceed the bench memory");
      if (offset > 0 && stream == 0)
        $readmemh({prefix, "eq.hex"}, eq_mem_first, 0, offset - 1);
      if (offset > 0 && stream == 1)
        $readmemh({prefix, "eq2.hex"}, eq_mem_second, 0, offset - 1);
      if (offset > 0 && stream == 0 && test_name == "workload")
        $readmemh({prefix, "index.hex"}, word_index_mem, 0, offset - 1);
    end
    adc_count[2] = 0;
    if (test_name == "skew") begin
      adc_count[2] = info_mem[3];
      rewrite_count = info_mem[4];
      if (adc_count[2] > ADC_DEPTH || rewrite_count > REWRITE_DEPTH)
        abort("rewrite segment longer than the bench memory");
      $readmemh({prefix, "adc3.hex"}, adc_mem_third, 0, adc_count[2] - 1);
      $readmemh({prefix, "rewrites.hex"}, rewrite_mem, 0, rewrite_count - 1);
    end
  endtask

  // RUNS
  task automatic run_workload();
    int   first_word;
    int   last_word;
    int   counted;
    real  figure;
    real  lowest = 1.0e9;
    bring_up(0);
    ready_mode = READY_RANDOM;
    configure(1, 0);
    adc_play(0);
    wait_outputs("workload");
    last_word = valid_entries(0) - 2;
    for (int lane = 0; lane < LANES; lane++) begin
      first_word = word_index_mem[eq_offset[0][lane]];
      counted = 0;
      for (int index = 0; index < eq_pointer[lane]; index++)
        if (word_index_mem[eq_offset[0][lane] + index] >= first_word && word_index_mem[eq_offset[0][lane] + index] <= last_word)
          counted++;
      figure = real'(counted) / real'(last_word - first_word + 1);
      if (figure < lowest)
        lowest = figure;
    end
    $display("FIGURE samples_per_valid_cycle %0.4f", lowest);
  endtask

  task automatic run_skew();
    bring_up(0);
    configure(1, 1);
    adc_play(0);
    repeat (100) @(drive_point);
    write_skew(168);
    adc_play(1);
    wait_outputs("skew");
    run_skew_rewrites();
  endtask

  // A core reset starts the rewrite segment, so that the valid words and the
  // subcarrier streams count from 0 again, with FRAC_DELAY, RATE and every
  // correction at 0.
  task automatic run_skew_rewrites();
    restart_segment(eq_segment);
    write_skew(200);
    start_line_tracking();
    adc_start(2);
    for (int rewrite = 0; rewrite < rewrite_count; rewrite++)
      send_rewrite(rewrite);
    adc_wait_done();
    wait_outputs("skew rewrites");

    // a junction of 0 over 0 does not show
    for (int lane = 0; lane < LANES; lane++)
      while (line_pending[lane].size() != 0) begin
        junction_t next = line_pending[lane].pop_front();
        if (line_delay[lane] + next.delay % 2 != 0)
          fail($sformatf("line %0d: no junction for write %0d, delay %0d over %0d", lane, next.number, next.delay, line_delay[lane]));
        line_delay[lane] = next.delay;
      end
    cfg_read(ADDR_SKEW_DELAY, LANES);
    for (int lane = 0; lane < LANES; lane++)
      if (read_buffer[lane] != line_delay[lane])
        fail($sformatf("SKEW_DELAY_%0d reads %0d after the rewrites, the last write was %0d", lane, read_buffer[lane], line_delay[lane]));
    $display("skew rewrites: %0d writes, %0d junctions placed, %0d on a word offered before the write, %0d on the next",
             rewrite_count, junctions_placed, junctions_in_flight, junctions_placed - junctions_in_flight);
  endtask

  // Each lane delivers two samples for every word of its stream after each
  // line's fill, less the six that its last words hold back.
  task automatic start_line_tracking();
    int fills [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      line_delay[lane] = cfg_mem[200 + lane] > 256 ? 256 : cfg_mem[200 + lane];
      line_position[lane] = 2 * line_fill(line_delay[lane]) - line_delay[lane] + 2;
      line_pending[lane].delete();
      fills[lane] = line_fill(line_delay[lane]);
    end
    for (int rewrite = 0; rewrite < rewrite_count; rewrite++)
      fills[rewrite_mem[rewrite][15:12]] += line_fill(rewrite_mem[rewrite][8:0] > 256 ? 256 : int'(rewrite_mem[rewrite][8:0]));
    for (int lane = 0; lane < LANES; lane++)
      line_total[lane] = 2 * (valid_entries(2) - taps_expected - fills[lane]) - 6;
    line_words_before = adc_words_offered;
    line_mode = 1'b1;
  endtask

  // Stream word of the ADC word that follows the given count of words offered
  function automatic int line_word(input int offered);
    return (offered > line_words_before ? offered - line_words_before : 0) - taps_expected;
  endfunction

  // The header goes ahead, so that the data word, which is the write, is taken
  // the given number of cycles after the ADC entry.
  task automatic send_rewrite(input int rewrite);
    int          entry = int'(rewrite_mem[rewrite][63:32]);
    int          wait_cycles = int'(rewrite_mem[rewrite][31:16]);
    int          line = int'(rewrite_mem[rewrite][15:12]);
    logic [31:0] value = {23'd0, rewrite_mem[rewrite][8:0]};
    logic [15:0] address = ADDR_SKEW_DELAY + 16'(line);
    junction_t   junction;
    while (adc_index < entry)
      @(drive_point);
    cfg_send(1'b1, header(OPCODE_WRITE, 1, address));
    while (adc_index <= entry)
      @(drive_point);
    repeat (wait_cycles) @(drive_point);
    cfg_send(1'b0, value);
    junction.delay = value > 256 ? 256 : int'(value);
    junction.high = line_word(offered_history[core_edge % 128]);
    junction.low = line_word(offered_history[(core_edge - SETTLE_CYCLES) % 128]);
    junction.number = rewrite;
    line_pending[line].push_back(junction);
    cfg_response(OPCODE_WRITE, STATUS_OK, 1, address, 0);
  endtask

  // A core reset between two segments, after which the bench takes the given
  // segment's expected samples and the second settings.
  task automatic restart_segment(input int segment);
    core_reset_assert();
    repeat (30) @(drive_point);
    eq_segment = segment;
    for (int lane = 0; lane < LANES; lane++)
      eq_pointer[lane] = 0;
    core_reset_release();
    @(drive_point);
    first_access(WAIT_LIMIT);
    repeat (40) @(drive_point);
    configure(0, 0, 1);
  endtask

  task automatic run_carry();
    bring_up(0);
    ready_mode = READY_RANDOM;
    configure(0, 0);
    adc_play(0);
    wait_outputs("carry");
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, LANE_FRAC_DELAY), 2);
      if (read_buffer[0] != cfg_mem[136 + lane] || read_buffer[1] != cfg_mem[144 + lane])
        fail($sformatf("lane %0d FRAC_DELAY and RATE read %h %h after traffic", lane, read_buffer[0], read_buffer[1]));
    end

    // Second segment after a core reset, with every Horner step of the even
    // lanes on the edge of its truncation
    restart_segment(1);
    adc_play(1);
    wait_outputs("carry boundary windows");
  endtask

  task automatic run_swap();
    bring_up(0);
    configure(0, 0);

    // a swap requested with no ADC words stays pending and refuses bank writes
    write_buffer[0] = 32'h0000_5A5A;
    cfg_write(lane_address(2, LANE_SHADOW), 1, STATUS_BUSY);
    cfg_write_one(ADDR_PROFILE_LOAD, 0, STATUS_BUSY);
    cfg_write_one(ADDR_SWAP, 1, STATUS_BUSY);
    write_buffer[0] = cfg_mem[136 + 2];
    write_buffer[1] = cfg_mem[144 + 2];
    cfg_write(lane_address(2, LANE_FRAC_DELAY), 2);
    cfg_write_one(16'h00FF, 32'hC0DE_0001);
    cfg_expect(16'h00FF, 32'hC0DE_0001, "PROFILE[255] written while the swap is pending");
    check_bank(0, LANE_SHADOW, "SHADOW_COEF while the swap is pending");
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, LANE_ACTIVE), 8);
      for (int tap = 0; tap < 8; tap++)
        if (read_buffer[tap] != 0)
          fail($sformatf("lane %0d ACTIVE_COEF tap %0d is %h before the swap", lane, tap, read_buffer[tap]));
    end
    cfg_expect(ADDR_STATUS, 32'h1, "STATUS while the swap waits for ADC words");
    cfg_expect(ADDR_DISCARD_COUNT, 32'd3, "DISCARD_COUNT after three refused WRITEs");

    // first segment, then a swap with the ADC paused
    adc_play(0);
    repeat (100) @(drive_point);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the first swap");
    check_bank(0, LANE_ACTIVE, "ACTIVE_COEF after the first swap");
    load_coefs_by_lane(1);
    check_bank(1, LANE_SHADOW, "SHADOW_COEF of set B");
    cfg_write_one(ADDR_SWAP, 32'hFFFF_FFFF);
    cfg_expect(ADDR_STATUS, 32'h1, "STATUS with the second swap pending");
    load_coefs_by_lane(0, STATUS_BUSY);
    check_bank(1, LANE_SHADOW, "SHADOW_COEF after refused writes");
    cfg_expect(ADDR_DISCARD_COUNT, 32'd67, "DISCARD_COUNT after the refused bank writes");
    adc_play(1);
    wait_outputs("swap");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the second swap");
    check_bank(1, LANE_ACTIVE, "ACTIVE_COEF after the second swap");
  endtask

  task automatic run_reset_core();
    bring_up(0);
    configure(1, 2);

    // a response is held back by cfg_out_ready when the reset arrives
    core_reset_entry = info_mem[3];
    adc_start(0);
    while (!core_reset_entry_seen)
      @(drive_point);
    ready_mode = READY_HELD_LOW;
    cfg_send(1'b1, header(OPCODE_READ, 1, ADDR_STATUS));
    for (int cycle = 0; cycle < 16 && !cfg_out_valid; cycle++)
      @(drive_point);
    if (!cfg_out_valid)
      fail("no response is waiting on the configuration output before the reset");
    core_reset_assert();
    for (int lane = 0; lane < LANES; lane++)
      if (eq_pointer[lane] < 4)
        fail($sformatf("lane %0d delivered no word before the core reset", lane));
    @(drive_point);
    adc_wait_done();
    repeat (20) @(drive_point);
    ready_mode = READY_RANDOM;
    repeat (30) @(drive_point);
    eq_segment = 1;
    for (int lane = 0; lane < LANES; lane++)
      eq_pointer[lane] = 0;
    core_reset_release();
    @(drive_point);
    first_access(WAIT_LIMIT);

    // every register is back at zero, the profile SRAM keeps its words
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    cfg_expect(ADDR_DISCARD_COUNT, 32'h0, "DISCARD_COUNT after the core reset");
    cfg_read(ADDR_SKEW_DELAY, LANES);
    for (int lane = 0; lane < LANES; lane++)
      if (read_buffer[lane] != 0)
        fail($sformatf("SKEW_DELAY_%0d reads %0d after the core reset", lane, read_buffer[lane]));
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, 0), 18);
      for (int register = 0; register < 18; register++)
        if (read_buffer[register] != 0)
          fail($sformatf("lane %0d register %0d reads %h after the core reset", lane, register, read_buffer[register]));
    end
    repeat (40) @(drive_point);
    write_skew(128);
    write_rates();
    cfg_write_one(ADDR_PROFILE_LOAD, 2);
    check_bank(0, LANE_SHADOW, "SHADOW_COEF loaded from the kept profile");
    cfg_write_one(ADDR_SWAP, 1);
    adc_play(1);
    wait_outputs("reset_core second segment");
  endtask

  task automatic run_reset_adc();
    bring_up(0);
    ready_mode = READY_RANDOM;
    configure(0, 0);
    adc_reset_fall_entry = info_mem[3];
    adc_reset_rise_entry = info_mem[4];
    adc_start(0);
    while (rst_adc_n)
      @(drive_point);
    // the core side and its registers go on while the ADC side is in reset
    cfg_read(lane_address(5, LANE_FRAC_DELAY), 2);
    if (read_buffer[0] != cfg_mem[136 + 5] || read_buffer[1] != cfg_mem[144 + 5])
      fail("lane 5 FRAC_DELAY and RATE changed under the ADC reset");
    adc_wait_done();
    wait_outputs("reset_adc");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the ADC reset");
    overflow_fifo();
  endtask

  // clk_core stops, so the FIFO fills with the invalid words that clk_adc still writes, and one
  // valid word then meets it full. Only one is offered because the overflow crosses as a toggle,
  // and two drops would cancel before the stopped side samples it.
  task automatic overflow_fifo();
    @(drive_point);
    core_clock_stopped = 1'b1;
    repeat (16) @(posedge clk_adc);
    adc_loose_words = 1;
    repeat (8) @(posedge clk_adc);
    if (adc_loose_words != 0)
      fail("the ADC driver did not offer the word for the full FIFO");
    core_clock_stopped = 1'b0;
    repeat (40) @(drive_point);
    cfg_expect(ADDR_STATUS, 32'h4, "STATUS after a valid word met a full FIFO");
    cfg_write_one(ADDR_STATUS, 32'h4);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing FIFO_OVERFLOW");
  endtask

  task automatic run_config();
    logic [31:0] profile [256];
    logic [31:0] value;
    bring_up(0);
    ready_mode = READY_RANDOM;

    // reset values
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS");
    cfg_expect(ADDR_DISCARD_COUNT, 32'h0, "DISCARD_COUNT");
    cfg_expect(ADDR_TAPS, taps_expected, "TAPS");
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, 0), 18);
      for (int register = 0; register < 18; register++)
        if (read_buffer[register] != 0)
          fail($sformatf("lane %0d register %0d reads %h after reset", lane, register, read_buffer[register]));
    end

    // words without sop while the engine waits for a header
    for (int index = 0; index < 3; index++)
      cfg_send(1'b0, next_random() & 32'h0FFF_FFFF);
    cfg_expect(ADDR_DISCARD_COUNT, 32'd3, "DISCARD_COUNT after three loose words");

    // profile SRAM, every word
    for (int index = 0; index < 256; index++) begin
      profile[index] = next_random();
      write_buffer[index % 255] = profile[index];
      if (index == 254)
        cfg_write(16'h0000, 255);
    end
    write_buffer[0] = profile[255];
    cfg_write(16'h00FF, 1);
    for (int half = 0; half < 2; half++) begin
      cfg_read(16'(128 * half), 128);
      for (int index = 0; index < 128; index++)
        if (read_buffer[index] != profile[128 * half + index])
          fail($sformatf("PROFILE[%0d] reads %h, written %h", 128 * half + index, read_buffer[index], profile[128 * half + index]));
    end

    // top registers
    write_skew(128);
    write_skew(168);

    // lane registers, unused upper bits written as ones
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 8; tap++)
        write_buffer[tap] = {16'hFFFF, coef(0, lane, tap)};
      cfg_write(lane_address(lane, LANE_SHADOW), 8);
      write_buffer[0] = {16'hA5A5, cfg_mem[136 + lane][15:0]};
      write_buffer[1] = {16'h5A5A, cfg_mem[144 + lane][15:0]};
      cfg_write(lane_address(lane, LANE_FRAC_DELAY), 2);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, 0), 18);
      for (int register = 0; register < 18; register++) begin
        logic [31:0] expected = 32'h0;
        if (register < taps_expected)
          expected = {16'h0, coef(0, lane, register)};
        else if (register == LANE_FRAC_DELAY)
          expected = {16'h0, cfg_mem[136 + lane][15:0]};
        else if (register == LANE_RATE)
          expected = {16'h0, cfg_mem[144 + lane][15:0]};
        if (read_buffer[register] != expected)
          fail($sformatf("lane %0d register %0d reads %h, expected %h", lane, register, read_buffer[register], expected));
      end
    end

    // profile load into every shadow bank
    cfg_write_one(ADDR_PROFILE_LOAD, 3);
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, LANE_SHADOW), 8);
      for (int tap = 0; tap < 8; tap++) begin
        logic [31:0] expected = tap < taps_expected ? {16'h0, profile[192 + 8 * lane + tap][15:0]} : 32'h0;
        if (read_buffer[tap] != expected)
          fail($sformatf("lane %0d SHADOW_COEF tap %0d reads %h after PROFILE_LOAD 3, expected %h", lane, tap, read_buffer[tap], expected));
      end
    end

    // bad opcodes
    for (int opcode = 0; opcode < 16; opcode += 3) begin
      if (opcode == int'(OPCODE_WRITE) || opcode == int'(OPCODE_READ))
        continue;
      cfg_send(1'b1, header(4'(opcode), 1, ADDR_STATUS));
      cfg_response(4'(opcode), STATUS_BAD_OPCODE, 1, ADDR_STATUS, 0);
    end

    // bad addresses, nothing of the packet written
    cfg_read(16'h0105, 1, STATUS_BAD_ADDRESS);
    cfg_read(16'h010F, 1, STATUS_BAD_ADDRESS);
    cfg_read(16'h0118, 1, STATUS_BAD_ADDRESS);
    cfg_read(ADDR_TAPS, 2, STATUS_BAD_ADDRESS);
    cfg_read(lane_address(3, 18), 1, STATUS_BAD_ADDRESS);
    cfg_read(lane_address(7, 31), 1, STATUS_BAD_ADDRESS);
    cfg_read(16'h1100, 1, STATUS_BAD_ADDRESS);
    cfg_read(16'h2000, 1, STATUS_BAD_ADDRESS);
    cfg_read(16'hFFFF, 1, STATUS_BAD_ADDRESS);
    write_buffer[0] = 32'd17;
    write_buffer[1] = 32'd18;
    write_buffer[2] = 32'd19;
    cfg_write(ADDR_SKEW_DELAY + 16'd6, 3, STATUS_BAD_ADDRESS);
    write_buffer[0] = 32'h0000_7777;
    write_buffer[1] = 32'h0000_8888;
    cfg_write(lane_address(4, LANE_RATE), 2, STATUS_BAD_ADDRESS);
    cfg_write(16'h1100, 1, STATUS_BAD_ADDRESS);
    cfg_read(ADDR_SKEW_DELAY + 16'd6, 2);
    for (int index = 0; index < 2; index++) begin
      value = cfg_mem[168 + 6 + index] > 256 ? 32'd256 : cfg_mem[168 + 6 + index];
      if (read_buffer[index] != value)
        fail($sformatf("SKEW_DELAY_%0d reads %0d after a refused packet, expected %0d", 6 + index, read_buffer[index], value));
    end
    cfg_expect(lane_address(4, LANE_RATE), {16'h0, cfg_mem[144 + 4][15:0]}, "lane 4 RATE after a refused packet");

    // count zero
    cfg_send(1'b1, header(OPCODE_WRITE, 0, ADDR_SKEW_DELAY));
    cfg_response(OPCODE_WRITE, STATUS_BAD_COUNT, 0, ADDR_SKEW_DELAY, 0);
    cfg_send(1'b1, header(OPCODE_READ, 0, ADDR_STATUS));
    cfg_response(OPCODE_READ, STATUS_BAD_COUNT, 0, ADDR_STATUS, 0);

    // a sop inside a packet ends it; words already written stay written
    cfg_send(1'b1, header(OPCODE_WRITE, 4, ADDR_SKEW_DELAY));
    cfg_send(1'b0, 32'd11);
    cfg_send(1'b0, 32'd12);
    cfg_send(1'b1, header(OPCODE_READ, 4, ADDR_SKEW_DELAY));
    cfg_response(OPCODE_WRITE, STATUS_TRUNCATED, 4, ADDR_SKEW_DELAY, 0);
    cfg_response(OPCODE_READ, STATUS_OK, 4, ADDR_SKEW_DELAY, 4);
    for (int index = 0; index < 4; index++) begin
      value = index == 0 ? 32'd11 : index == 1 ? 32'd12 : (cfg_mem[168 + index] > 256 ? 32'd256 : cfg_mem[168 + index]);
      if (read_buffer[index] != value)
        fail($sformatf("SKEW_DELAY_%0d reads %0d after a truncated packet, expected %0d", index, read_buffer[index], value));
    end

    // write-only registers read 0, writes of read-only registers are ignored
    cfg_expect(ADDR_PROFILE_LOAD, 32'h0, "PROFILE_LOAD");
    cfg_expect(ADDR_SWAP, 32'h0, "SWAP");
    cfg_write_one(ADDR_TAPS, 32'h0000_0007);
    cfg_write_one(ADDR_DISCARD_COUNT, 32'h0000_0000);
    cfg_write_one(ADDR_STATUS, 32'hFFFF_FFFF);
    write_buffer[0] = 32'h0000_1234;
    write_buffer[1] = 32'h0000_4321;
    cfg_write(lane_address(6, LANE_ACTIVE), 2);
    cfg_read(lane_address(6, LANE_ACTIVE), 2);
    if (read_buffer[0] != 0 || read_buffer[1] != 0)
      fail("a write of ACTIVE_COEF of lane 6 changed it");
    cfg_expect(ADDR_TAPS, taps_expected, "TAPS after a write");

    // header bits 27:24 are ignored
    cfg_send(1'b1, {OPCODE_READ, 4'hF, 8'd1, ADDR_TAPS});
    cfg_response(OPCODE_READ, STATUS_OK, 1, ADDR_TAPS, 1);
    if (read_buffer[0] != taps_expected)
      fail("TAPS read with header bits 27:24 set is wrong");

    // the data words of the three refused WRITEs were discarded
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
    cfg_expect(ADDR_DISCARD_COUNT, 32'd9, "DISCARD_COUNT at the end");

    // one packet loads profile 2 and requests the swap
    write_buffer[0] = 32'd2;
    write_buffer[1] = 32'd1;
    cfg_write(ADDR_PROFILE_LOAD, 2);
    cfg_expect(ADDR_STATUS, 32'h1, "STATUS after a load and swap packet");
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(lane_address(lane, LANE_SHADOW), 8);
      for (int tap = 0; tap < 8; tap++) begin
        logic [31:0] expected = tap < taps_expected ? {16'h0, profile[128 + 8 * lane + tap][15:0]} : 32'h0;
        if (read_buffer[tap] != expected)
          fail($sformatf("lane %0d SHADOW_COEF tap %0d reads %h after PROFILE_LOAD 2, expected %h", lane, tap, read_buffer[tap], expected));
      end
    end
  endtask

  // The packet is long enough that the reset closes the port inside it.
  task automatic run_cfg_reset();
    logic [31:0] old_words [CFG_RESET_WORDS];
    logic [31:0] new_words [CFG_RESET_WORDS];
    int first_discarded = CFG_RESET_WORDS;
    bring_up(0);
    ready_mode = READY_RANDOM;
    for (int index = 0; index < CFG_RESET_WORDS; index++) begin
      old_words[index] = next_random();
      new_words[index] = next_random();
      write_buffer[index] = old_words[index];
    end
    cfg_write(16'h0040, CFG_RESET_WORDS);
    fork
      begin
        while (packet_words_taken < 10)
          @(drive_point);
        core_reset_assert();
        repeat (60) @(drive_point);
        core_reset_release();
        packet_reset_done = 1'b1;
      end
    join_none
    cfg_send(1'b1, header(OPCODE_WRITE, CFG_RESET_WORDS, 16'h0040));
    for (int index = 0; index < CFG_RESET_WORDS; index++) begin
      cfg_send(1'b0, new_words[index], 2 * WAIT_LIMIT);
      if (packet_reset_done && first_discarded == CFG_RESET_WORDS)
        first_discarded = index;
      packet_words_taken++;
    end
    if (first_discarded == CFG_RESET_WORDS)
      abort("the whole packet went in before the core reset");
    while (!packet_reset_done)
      @(drive_point);
    cfg_expect(ADDR_DISCARD_COUNT, 32'(CFG_RESET_WORDS - first_discarded), "DISCARD_COUNT after the rest of the packet");
    cfg_read(16'h0040, CFG_RESET_WORDS);
    for (int index = first_discarded; index < CFG_RESET_WORDS; index++)
      if (read_buffer[index] != old_words[index])
        fail($sformatf("PROFILE[%0d] reads %h, a word discarded after the reset was written", 64 + index, read_buffer[index]));
    cfg_read(ADDR_SKEW_DELAY, LANES);
    for (int lane = 0; lane < LANES; lane++)
      if (read_buffer[lane] != 0)
        fail($sformatf("SKEW_DELAY_%0d reads %0d after the reset", lane, read_buffer[lane]));
    write_skew(128);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after the reset");
  endtask

  task automatic run_half_sync();
    bring_up(200);

    // a core reset with the equalizers' half_sync stopped keeps every port shut
    core_reset_assert();
    repeat (12) @(drive_point);
    half_sync_enable = 1'b0;
    repeat (20) @(drive_point);
    core_reset_release();
    half_sync_withheld = 1'b1;
    fork
      begin
        repeat (300) @(drive_point);
        half_sync_withheld = 1'b0;
        half_sync_enable = 1'b1;
      end
    join_none
    @(drive_point);
    first_access(300 + WAIT_LIMIT);
    repeat (40) @(drive_point);

    // Traffic with the equalizers' phase moved one cycle earlier (an edge one
    // cycle after the last) and back one cycle later (three cycles after).
    configure(0, 0);
    adc_start(0);
    while (adc_index < info_mem[3])
      @(drive_point);
    while (!is_eq_edge(core_edge))
      @(drive_point);
    eq_parity = ~eq_parity;
    repeat (30) @(drive_point);
    cfg_expect(ADDR_STATUS, 32'h2, "STATUS with half_sync out of phase");
    while (adc_index < info_mem[4])
      @(drive_point);
    while (!is_eq_edge(core_edge))
      @(drive_point);
    @(drive_point);
    eq_parity = ~eq_parity;
    repeat (10) @(drive_point);
    cfg_write_one(ADDR_STATUS, 32'h2);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing HALF_PHASE_ERROR");
    adc_wait_done();
    wait_outputs("half_sync");
    check_scan_clock_roots();
  endtask

  // In scan mode scan_clk drives every clock tree, and the running clk_core and
  // clk_adc must reach no flip-flop. ADC words offered once per scan_clk cycle
  // must reach every lane's output, and the FIFO, written and read on one clock,
  // must not overflow. scan_en stays low, so the flip-flops capture as in operation.
  task automatic check_scan_clock_roots();
    int words_seen [LANES];
    cfg_write_one(ADDR_STATUS, 32'h6);
    eq_window_armed = 1'b0;
    eq_hold_check = 1'b0;
    scan_traffic = 1'b1;
    adc_valid = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      words_seen[lane] = 0;
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS * 0.1);
      adc_valid = cycle < SCAN_WORDS;
      adc_data = {next_random(), next_random(), next_random(), next_random()};
      #(SCAN_PERIOD_NS * 0.7);
      for (int lane = 0; lane < LANES; lane++)
        if (eq_valid[lane])
          words_seen[lane]++;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (words_seen[lane] == 0)
        fail($sformatf("eq%0d_valid never rose in scan mode after %0d ADC words on scan_clk", lane, SCAN_WORDS));
    adc_valid = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_traffic = 1'b0;
    repeat (40) @(drive_point);
    cfg_read(ADDR_STATUS, 1);
    if (read_buffer[0][2])
      fail("FIFO_OVERFLOW is set after scan mode, so clk_adc reached the ingest");
  endtask

  // Both pins are low from time 0 while the clocks run, then released in
  // either order once half_sync pulses. With +half_sync=low the equalizers
  // start half_sync only shortly before the release.
  task automatic run_power_up();
    bit half_sync_low = $test$plusargs("half_sync=low");
    for (int lane = 0; lane < LANES; lane++)
      power_up_high[lane] = 0;
    half_sync_enable = !half_sync_low;
    power_up_check = 1'b1;
    repeat (POWER_UP_CYCLES - HALF_SYNC_LEAD) @(drive_point);
    half_sync_enable = 1'b1;
    repeat (HALF_SYNC_LEAD) @(drive_point);
    if (half_sync_low) begin
      core_reset_release();
      repeat (RELEASE_GAP) @(drive_point);
      #(period_ns * 0.13);
      rst_adc_n = 1'b1;
    end
    else begin
      #(period_ns * 0.13);
      rst_adc_n = 1'b1;
      repeat (RELEASE_GAP) @(drive_point);
      core_reset_release();
    end
    @(drive_point);
    first_access(WAIT_LIMIT);
    power_up_check = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (power_up_high[lane] != 0)
        fail($sformatf("eq%0d_valid was high on %0d core edges from C%0d until the ports opened", lane, power_up_high[lane],
                       POWER_UP_CLOSED_EDGE));

    eq_window_armed = 1'b1;
    eq_hold_check = 1'b1;
    repeat (40) @(drive_point);
    configure(0, 0);
    adc_play(0);
    wait_outputs("power_up");
  endtask

  task automatic run_latency();
    int launches = info_mem[4];
    int spacing = info_mem[5];
    int edges;
    bring_up(0);
    configure(0, 0);
    latency_mode = 1'b1;
    adc_start(0);
    edges = info_mem[3];
    for (int launch = 0; launch < launches; launch++) begin
      // The launch moves against the output words and the ADC gaps from one
      // correction to the next, so the moved sample takes every position.
      repeat (2 * edges) @(drive_point);
      for (int lane = 0; lane < LANES; lane++)
        eq_corr_next[lane] = cfg_mem[(launch % 2 == 0 ? 160 : 152) + lane][15:0];
      edges = spacing + (launch % 5);
    end
    adc_wait_done();
    wait_outputs("latency");
    for (int lane = 0; lane < LANES; lane++)
      if (latency_pending[lane])
        fail($sformatf("lane %0d: the last correction never reached the output", lane));
    if (latency_seen != launches * LANES)
      fail($sformatf("%0d corrections reached the outputs, %0d launched", latency_seen, launches * LANES));
    $display("latency: first moved sample at word slot 0/1/2/3: %0d/%0d/%0d/%0d",
             latency_slot_seen[0], latency_slot_seen[1], latency_slot_seen[2], latency_slot_seen[3]);
    // Slot 0 is the worst case, a moved sample that opens a word. The odd
    // slots come from the lanes whose carries shift the sample pairs.
    for (int slot = 0; slot < 4; slot++)
      if (latency_slot_seen[slot] == 0)
        fail($sformatf("no correction moved a sample in word slot %0d first", slot));
    $display("FIGURE corr_latency_cycles %0d", latency_worst);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("errors=%d", error_prints))
      error_prints = 30;
    trace = $test$plusargs("trace");
    load_case();
    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "carry": run_carry();
      "swap": run_swap();
      "reset_core": run_reset_core();
      "reset_adc": run_reset_adc();
      "config": run_config();
      "cfg_reset": run_cfg_reset();
      "half_sync": run_half_sync();
      "power_up": run_power_up();
      "latency": run_latency();
      default: abort({"unknown test ", test_name});
    endcase
    repeat (8) @(drive_point);
    finish_run();
  end

endmodule
