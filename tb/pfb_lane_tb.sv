// Self-checking testbench of the lane partition against the model's cases.
`timescale 1ns/1ps

module pfb_lane_tb;

  // SIZES AND REGISTER ADDRESSES

  localparam int PAIR_MAX = 2048;
  localparam int WORD_MAX = 4096;
  localparam int SAMPLE_MAX = 8192;
  localparam int EQ_MAX = 32768;
  localparam int SETTING_MAX = 16;
  localparam int QUEUE_SIZE = 128;
  localparam int ADDRESS_ACTIVE = 8;
  localparam int ADDRESS_FRAC = 16;
  localparam int ADDRESS_RATE = 17;
  localparam int RESET_CYCLES = 20;
  localparam int DRAIN_CYCLES = 64;
  localparam int SWAP_WRITE_GAP = 4;      // cycles between a shadow write and a swap pair
  localparam int SWAP_SETTLE = 8;         // cycles after a swap pair before bank traffic
  localparam int LANE_CORR_BUDGET = 16;   // 20 cycles less the two 2-cycle port hops
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ERROR_PRINT_LIMIT = 30;

  // DUT PORTS

  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic rst_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic [31:0] br_in_data = '0;
  logic br_in_valid = 1'b0;
  logic br_in_swap = 1'b0;
  logic [63:0] br_out_data;
  logic br_out_valid;
  logic [63:0] sk_data = '0;
  logic sk_valid = 1'b0;
  logic [127:0] eq_data;
  logic eq_valid;
  logic [15:0] eq_corr = '0;
  logic eq_phase = 1'b0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [4:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic reg_rvalid;

  pfb_lane dut (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(rst_n),
    .rst_half_n(rst_half_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .br_in_data(br_in_data),
    .br_in_valid(br_in_valid),
    .br_in_swap(br_in_swap),
    .br_out_data(br_out_data),
    .br_out_valid(br_out_valid),
    .sk_data(sk_data),
    .sk_valid(sk_valid),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .eq_corr(eq_corr),
    .eq_phase(eq_phase),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_rvalid(reg_rvalid)
  );

  // CASE MEMORIES

  logic [31:0] info_mem [0:15];
  logic [31:0] pair_mem [0:PAIR_MAX-1];
  logic [15:0] coef_mem [0:15];
  logic [63:0] br_out_mem [0:PAIR_MAX-1];
  logic [63:0] word_mem [0:WORD_MAX-1];
  logic [15:0] setting_mem [0:2*SETTING_MAX-1];
  logic [31:0] eq_mem [0:EQ_MAX-1];
  logic [15:0] step_mem [0:SAMPLE_MAX-1];

  string case_name = "";
  int pair_count = 0;
  int word_count = 0;
  int sample_count = 0;
  int setting_count = 0;
  int case_rate = 0;
  int swap_a = 0;
  int swap_b = 0;
  int window = 0;
  int change_count = 0;
  int change_period = 0;

  // RUN STATE

  string test_name = "";
  real period_ns = 1.0;
  int errors = 0;
  int cycle = 0;
  int taps = 8;
  bit taps_known = 1'b0;

  // Traffic shapes: 0 continuous, 1 ingest FIFO gaps, 2 random gaps.
  int pair_shape = 1;
  int word_shape = 1;
  int fifo_position = 0;
  int fifo_interval = 8;
  int fifo_gaps = 0;
  bit fifo_now = 1'b0;
  int pair_idle = 0;
  int word_idle = 0;

  // Segment progress
  int pairs_sent = 0;
  int words_sent = 0;
  int br_out_seen = 0;
  int samples_seen = 0;
  int available = 0;
  int traffic_start = -1;
  bit traffic_on = 1'b0;
  int word_limit = 0;
  int word_pause = 0;

  // Settings and corrections
  int setting_now = 0;
  int setting_next = 0;
  bit setting_pending = 1'b0;
  bit pending_by_corr = 1'b0;
  int pending_launch = 0;
  int changes_launched = 0;
  int latency_max = -1;
  int latency_min = 1000;
  int latency_measured = 0;
  int changes_total = 0;

  // Throughput
  int first_output_word = -1;
  int window_samples = 0;

  // Output holding
  logic [127:0] eq_previous = '0;
  bit eq_previous_known = 1'b0;

  // Register model
  logic [15:0] shadow_model [0:7];
  logic [15:0] active_model [0:7];
  logic [15:0] frac_model = '0;
  logic [15:0] rate_model = '0;
  logic [15:0] probe_value [0:7];
  int last_shadow_write = -1000;
  int last_swap = -1000;

  // Register bus queue. Kinds: 0 checks a read, 1 keeps a probe read, 2 launches a setting.
  bit queue_write [0:QUEUE_SIZE-1];
  logic [4:0] queue_addr [0:QUEUE_SIZE-1];
  logic [15:0] queue_data [0:QUEUE_SIZE-1];
  int queue_kind [0:QUEUE_SIZE-1];
  int queue_head = 0;
  int queue_tail = 0;

  // Reset requests from the test sequence to the driver
  bit reset_request = 1'b0;
  bit release_request = 1'b0;
  int release_delay = 0;
  int core_release_countdown = -1;

  // Read responses expected, by cycle modulo 4
  bit read_expected [0:3];
  logic [15:0] read_value [0:3];
  int read_kind [0:3];
  logic [4:0] read_addr [0:3];

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_half = ~clk_half;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog after %0d clk_core cycles in %s", WATCHDOG_CYCLES, test_name);
    $finish;
  end

  event cycle_end;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR cycle %0d case %s: %s", cycle, case_name, message);
    end
  endfunction

  // CASE LOADING

  // $readmemh only warns about a missing file, so each stream is opened first.
  function automatic string stream(string name, string part);
    string path;
    int handle;
    path = {"tests/cases/lane_", name, "_", part, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
    end else begin
      $fclose(handle);
    end
    return path;
  endfunction

  task automatic load_case(string name);
    case_name = name;
    for (int index = 0; index < 16; index++) begin
      info_mem[index] = '0;
    end
    $readmemh(stream(name, "info"), info_mem);
    pair_count = int'(info_mem[0]);
    word_count = int'(info_mem[1]);
    sample_count = int'(info_mem[2]);
    setting_count = int'(info_mem[3]);
    case_rate = int'(info_mem[4]);
    swap_a = int'(info_mem[5]);
    swap_b = int'(info_mem[6]);
    window = int'(info_mem[7]);
    change_count = int'(info_mem[8]);
    change_period = int'(info_mem[9]);
    if (word_count == 0 || setting_count == 0 || pair_count > PAIR_MAX || word_count > WORD_MAX
        || sample_count > SAMPLE_MAX || setting_count > SETTING_MAX
        || sample_count * setting_count > EQ_MAX) begin
      fail("case info is empty or exceeds the bench's memories");
    end
    $readmemh(stream(name, "br_in"), pair_mem);
    $readmemh(stream(name, "coef"), coef_mem);
    $readmemh(stream(name, "sk"), word_mem);
    $readmemh(stream(name, "setting"), setting_mem);
    $readmemh(stream(name, "eq"), eq_mem);
    $readmemh(stream(name, "word"), step_mem);
  endtask

  task automatic load_filter_expectation();
    if (taps < 3 || taps > 6) begin
      fail($sformatf("TAPS %0d is outside 3 to 6, no filter expectation", taps));
    end else begin
      $readmemh(stream(case_name, $sformatf("br_out_taps%0d", taps)), br_out_mem);
    end
  endtask

  // REGISTER MODEL

  function automatic logic [15:0] register_value(int address);
    if (address < ADDRESS_ACTIVE) begin
      return (address < taps) ? shadow_model[address] : 16'h0000;
    end
    if (address < ADDRESS_FRAC) begin
      return (address - ADDRESS_ACTIVE < taps) ? active_model[address - ADDRESS_ACTIVE] : 16'h0000;
    end
    if (address == ADDRESS_FRAC) begin
      return frac_model;
    end
    return rate_model;
  endfunction

  function automatic void clear_register_model();
    for (int index = 0; index < 8; index++) begin
      shadow_model[index] = '0;
      active_model[index] = '0;
    end
    frac_model = '0;
    rate_model = '0;
  endfunction

  function automatic void push(bit write, int address, logic [15:0] data, int kind);
    if (queue_tail - queue_head >= QUEUE_SIZE) begin
      fail("register queue overflow in the bench");
    end else begin
      queue_write[queue_tail % QUEUE_SIZE] = write;
      queue_addr[queue_tail % QUEUE_SIZE] = 5'(address);
      queue_data[queue_tail % QUEUE_SIZE] = data;
      queue_kind[queue_tail % QUEUE_SIZE] = kind;
      queue_tail++;
    end
  endfunction

  function automatic bit queue_has_shadow_write();
    for (int index = queue_head; index < queue_tail; index++) begin
      if (queue_write[index % QUEUE_SIZE] && int'(queue_addr[index % QUEUE_SIZE]) < ADDRESS_ACTIVE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void write_bank(int first);
    for (int tap = 0; tap < 8; tap++) begin
      push(1'b1, tap, coef_mem[first + tap], 0);
    end
  endfunction

  // OUTPUT CHECKS

  function automatic void check_sample(logic [31:0] value);
    int k;
    bit old_match;
    bit new_match;
    k = samples_seen;
    if (k >= sample_count) begin
      fail($sformatf("sample %0d is beyond the model's %0d samples", k, sample_count));
      samples_seen++;
      return;
    end
    if (int'(step_mem[k]) + 3 > words_sent) begin
      fail($sformatf("sample %0d of step %0d came out after only %0d words", k, step_mem[k], words_sent));
    end
    old_match = (value == eq_mem[setting_now * sample_count + k]);
    new_match = setting_pending && (value == eq_mem[setting_next * sample_count + k]);
    if (new_match && !old_match) begin
      setting_now = setting_next;
      setting_pending = 1'b0;
      if (pending_by_corr) begin
        latency_measured++;
        if (cycle - pending_launch > latency_max) begin
          latency_max = cycle - pending_launch;
        end
        if (cycle - pending_launch < latency_min) begin
          latency_min = cycle - pending_launch;
        end
        assert (cycle - pending_launch <= LANE_CORR_BUDGET)
        else fail($sformatf("correction launched at cycle %0d moved sample %0d first, in a word captured %0d cycles later, budget %0d",
                            pending_launch, k, cycle - pending_launch, LANE_CORR_BUDGET));
      end
    end else if (!old_match && !new_match) begin
      fail($sformatf("sample %0d is %08h, model %08h with setting %0d%s", k, value,
                     eq_mem[setting_now * sample_count + k], setting_now,
                     setting_pending ? $sformatf(" or %08h with setting %0d", eq_mem[setting_next * sample_count + k], setting_next) : ""));
    end
    if (window > 0 && first_output_word >= 0 && int'(step_mem[k]) >= first_output_word
        && int'(step_mem[k]) < first_output_word + window) begin
      window_samples++;
    end
    samples_seen++;
  endfunction

  task automatic observe_core();
    int slot;
    slot = cycle % 4;
    if (!rst_n) begin
      if (br_out_valid) begin
        fail("br_out_valid high while the lane is in reset");
      end
      if (reg_rvalid) begin
        fail("reg_rvalid high while the lane is in reset");
      end
      for (int index = 0; index < 4; index++) begin
        read_expected[index] = 1'b0;
      end
      return;
    end

    if (br_out_valid) begin
      if (br_out_seen + taps > pairs_sent) begin
        fail($sformatf("br_out pair %0d after only %0d input pairs", br_out_seen, pairs_sent));
      end else if (br_out_data !== br_out_mem[br_out_seen]) begin
        fail($sformatf("br_out pair %0d is %016h, model %016h", br_out_seen, br_out_data, br_out_mem[br_out_seen]));
      end
      br_out_seen++;
    end

    if (reg_rvalid !== read_expected[slot]) begin
      fail($sformatf("reg_rvalid is %b, expected %b two cycles after the read", reg_rvalid, read_expected[slot]));
    end else if (reg_rvalid) begin
      if (read_kind[slot] == 1) begin
        probe_value[read_addr[slot][2:0]] = reg_rdata;
      end else if (reg_rdata !== read_value[slot]) begin
        fail($sformatf("register %0d reads %04h, expected %04h", read_addr[slot], reg_rdata, read_value[slot]));
      end
    end
    read_expected[slot] = 1'b0;
  endtask

  task automatic observe_half();
    if (!rst_half_n) begin
      if (eq_valid) begin
        fail("eq_valid high while the lane's clk_half domain is in reset");
      end
      eq_previous_known = 1'b0;
      return;
    end
    if (eq_valid) begin
      if (first_output_word < 0) begin
        first_output_word = words_sent;
      end
      for (int index = 0; index < 4; index++) begin
        check_sample(eq_data[32*index +: 32]);
      end
    end else if (eq_previous_known && eq_data !== eq_previous) begin
      fail("eq_data changed while eq_valid is low");
    end
    eq_previous = eq_data;
    eq_previous_known = 1'b1;
  endtask

  // TRAFFIC SHAPES

  function automatic bit fifo_valid();
    bit valid;
    valid = (fifo_position != fifo_interval - 1);
    fifo_position++;
    if (fifo_position == fifo_interval) begin
      fifo_position = 0;
      fifo_gaps++;
      fifo_interval = (fifo_gaps % 5 == 4) ? 9 : 8;
    end
    return valid;
  endfunction

  function automatic bit random_valid(inout int idle);
    if (idle > 0) begin
      idle--;
      return 1'b0;
    end
    if ($urandom_range(99, 0) < 3) begin
      idle = $urandom_range(30, 4);
      return 1'b0;
    end
    return $urandom_range(99, 0) < 70;
  endfunction

  // INPUT DRIVING

  function automatic void drive_junk();
    br_in_valid = 1'b0;
    br_in_swap = 1'($urandom);
    br_in_data = $urandom;
    sk_valid = 1'b0;
    sk_data = {$urandom, $urandom};
    reg_valid = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 5'($urandom);
    reg_wdata = 16'($urandom);
  endfunction

  function automatic void drive_registers();
    int index;
    int slot;
    int address;
    if (queue_head == queue_tail) begin
      return;
    end
    index = queue_head % QUEUE_SIZE;
    address = int'(queue_addr[index]);
    // Neither a shadow write nor an ACTIVE_COEF read may meet the copy of a swap,
    // because the lane is free to order them.
    if (queue_write[index] && address < ADDRESS_ACTIVE && cycle < last_swap + SWAP_SETTLE) begin
      return;
    end
    if (!queue_write[index] && address >= ADDRESS_ACTIVE && address < ADDRESS_FRAC
        && (cycle < last_swap + SWAP_SETTLE || (traffic_on && swap_pair(pairs_sent)))) begin
      return;
    end
    queue_head++;
    reg_valid = 1'b1;
    reg_write = queue_write[index];
    reg_addr = queue_addr[index];
    reg_wdata = queue_data[index];
    if (queue_write[index]) begin
      if (address < ADDRESS_ACTIVE) begin
        last_shadow_write = cycle;
        if (address < taps) begin
          shadow_model[address] = queue_data[index];
        end
      end else if (address == ADDRESS_FRAC) begin
        frac_model = queue_data[index];
      end else if (address == ADDRESS_RATE) begin
        rate_model = queue_data[index];
      end
      if (queue_kind[index] == 2) begin
        setting_pending = 1'b1;
        pending_by_corr = 1'b0;
        pending_launch = cycle;
      end
    end else begin
      slot = (cycle + 2) % 4;
      read_expected[slot] = 1'b1;
      read_kind[slot] = queue_kind[index];
      read_addr[slot] = queue_addr[index];
      read_value[slot] = register_value(address);
    end
  endfunction

  function automatic bit swap_pair(int index);
    return index == swap_a || index == swap_b;
  endfunction

  function automatic void drive_pairs();
    bit valid;
    if (pairs_sent >= pair_count) begin
      return;
    end
    case (pair_shape)
      0: valid = 1'b1;
      1: valid = fifo_now;
      default: valid = random_valid(pair_idle);
    endcase
    if (!valid) begin
      return;
    end
    if (swap_pair(pairs_sent) && (queue_has_shadow_write() || cycle < last_shadow_write + SWAP_WRITE_GAP)) begin
      return;
    end
    br_in_valid = 1'b1;
    br_in_data = pair_mem[pairs_sent];
    br_in_swap = swap_pair(pairs_sent);
    if (br_in_swap) begin
      last_swap = cycle;
      for (int tap = 0; tap < 8; tap++) begin
        active_model[tap] = shadow_model[tap];
      end
    end
    pairs_sent++;
  endfunction

  function automatic void update_available();
    while (available < sample_count && int'(step_mem[available]) + 3 <= words_sent) begin
      available++;
    end
  endfunction

  function automatic void drive_words();
    bit valid;
    if (words_sent >= word_limit) begin
      return;
    end
    if (word_pause > 0) begin
      word_pause--;
      return;
    end
    case (word_shape)
      0: valid = 1'b1;
      1: valid = fifo_now;
      default: valid = random_valid(word_idle);
    endcase
    if (!valid) begin
      return;
    end
    sk_valid = 1'b1;
    sk_data = word_mem[words_sent];
    words_sent++;
    update_available();
  endfunction

  function automatic void drive_settings();
    int next;
    if (change_count == 0 || changes_launched >= change_count || !clk_half) begin
      return;
    end
    if (cycle < traffic_start + (changes_launched + 1) * change_period || words_sent > word_count - 40) begin
      return;
    end
    if (setting_pending) begin
      fail($sformatf("setting %0d was not seen at the output within %0d cycles", setting_next, change_period));
      setting_pending = 1'b0;
      setting_now = setting_next;
    end
    next = (changes_launched + 1) % setting_count;
    changes_launched++;
    setting_next = next;
    if (setting_mem[2*next] != setting_mem[2*setting_now]) begin
      push(1'b1, ADDRESS_FRAC, setting_mem[2*next], 2);
    end else begin
      eq_corr = setting_mem[2*next + 1];
      setting_pending = 1'b1;
      pending_by_corr = 1'b1;
      pending_launch = cycle;
    end
  endfunction

  // Resets are asserted together in a cycle that ends with a clk_half edge. On release
  // the clk_half domain goes first and the core domain release_delay cycles later,
  // because the top brings the lane's rst_n through a deeper pipeline.
  function automatic void drive_resets();
    if (reset_request && rst_n && !clk_half) begin
      rst_n = 1'b0;
      rst_half_n = 1'b0;
      reset_request = 1'b0;
      traffic_on = 1'b0;
      queue_head = queue_tail;
      clear_register_model();
    end
    if (release_request && !rst_half_n && !clk_half) begin
      rst_half_n = 1'b1;
      release_request = 1'b0;
      core_release_countdown = release_delay;
    end
    if (core_release_countdown == 0) begin
      rst_n = 1'b1;
    end
    if (core_release_countdown >= 0) begin
      core_release_countdown--;
    end
  endfunction

  // Inputs for the next clk_core edge. Inputs offered while the lane is in reset
  // must be ignored, so the bench offers junk transfers then.
  function automatic void drive_cycle();
    drive_junk();
    eq_phase = ~clk_half;
    drive_resets();
    if (!rst_n) begin
      br_in_valid = 1'b1;
      sk_valid = 1'b1;
      reg_valid = 1'b1;
      if (int'(reg_addr) >= ADDRESS_FRAC) begin
        reg_addr = 5'(ADDRESS_FRAC) + 5'(reg_addr[0]);
      end else if (int'(reg_addr) >= ADDRESS_ACTIVE) begin
        reg_addr = reg_addr - 5'(ADDRESS_ACTIVE);
      end
      return;
    end
    if (traffic_on) begin
      if (traffic_start < 0) begin
        traffic_start = cycle;
      end
      fifo_now = fifo_valid();
      drive_settings();
      drive_pairs();
      drive_words();
    end
    drive_registers();
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.25);
      cycle++;
      observe_core();
      if (clk_half) begin
        observe_half();
      end
      drive_cycle();
      -> cycle_end;
    end
  end

  // SEQUENCE TASKS

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_end);
  endtask

  task automatic wait_queue();
    int guard;
    guard = 0;
    while (queue_head != queue_tail && guard < 1000) begin
      @(cycle_end);
      guard++;
    end
    if (queue_head != queue_tail) begin
      fail("register requests still queued after 1000 cycles");
    end
    wait_cycles(3);
  endtask

  function automatic void reset_segment_state();
    pairs_sent = 0;
    words_sent = 0;
    br_out_seen = 0;
    samples_seen = 0;
    available = 0;
    setting_now = 0;
    setting_next = 0;
    setting_pending = 1'b0;
    changes_launched = 0;
    first_output_word = -1;
    window_samples = 0;
    word_limit = word_count;
    word_pause = 0;
    fifo_position = 0;
    fifo_interval = 8;
    fifo_gaps = 0;
    pair_idle = 0;
    word_idle = 0;
    last_swap = -1000;
    last_shadow_write = -1000;
  endfunction

  // Writes distinct values to every shadow tap and reads them back. Taps at or
  // above TAPS must read 0, which gives TAPS to the bench.
  task automatic probe_taps();
    int found;
    taps = 8;
    for (int tap = 0; tap < 8; tap++) begin
      push(1'b1, tap, 16'(16'h1111 * (tap + 1)), 0);
    end
    for (int tap = 0; tap < 8; tap++) begin
      push(1'b0, tap, 16'h0000, 1);
    end
    wait_queue();
    found = 0;
    while (found < 8 && probe_value[found] == 16'(16'h1111 * (found + 1))) begin
      found++;
    end
    for (int tap = found; tap < 8; tap++) begin
      if (probe_value[tap] != 16'h0000) begin
        fail($sformatf("shadow tap %0d reads %04h, expected 0 above TAPS %0d", tap, probe_value[tap], found));
      end
    end
    taps = found;
    taps_known = 1'b1;
    for (int tap = taps; tap < 8; tap++) begin
      shadow_model[tap] = '0;
    end
    $display("lane TAPS = %0d", taps);
  endtask

  task automatic configure_segment();
    push(1'b1, ADDRESS_RATE, 16'(case_rate), 0);
    push(1'b1, ADDRESS_FRAC, setting_mem[0], 0);
    write_bank(0);
    wait_queue();
  endtask

  function automatic void start_traffic();
    traffic_on = 1'b1;
    traffic_start = -1;
  endfunction

  function automatic void check_drained();
    if (samples_seen != available - available % 4) begin
      fail($sformatf("%0d samples out after %0d words, expected %0d (%0d available, residue %0d)",
                     samples_seen, words_sent, available - available % 4, available, available % 4));
    end
  endfunction

  // Waits for the outputs to drain, then checks that nothing was lost or added.
  task automatic finish_segment();
    int guard;
    guard = 0;
    while ((pairs_sent < pair_count || words_sent < word_limit || queue_head != queue_tail) && guard < 20000) begin
      @(cycle_end);
      guard++;
    end
    if (guard == 20000) begin
      fail("the case's traffic did not finish within 20000 cycles");
    end
    wait_cycles(DRAIN_CYCLES);
    check_drained();
    if (br_out_seen != ((pair_count >= taps) ? pair_count - taps + 1 : 0)) begin
      fail($sformatf("%0d br_out pairs for %0d input pairs, expected %0d", br_out_seen, pair_count, pair_count - taps + 1));
    end
    if (setting_pending) begin
      fail($sformatf("setting %0d was never seen at the output", setting_next));
    end
    if (changes_launched != change_count) begin
      fail($sformatf("only %0d of %0d setting changes were launched", changes_launched, change_count));
    end
    changes_total += changes_launched;
  endtask

  // Resets the lane, loads a case and configures it. With first_cycle_access the
  // first pair, the first word and a register write come in the first cycle out of reset.
  task automatic run_case(string name, int core_delay, bit first_cycle_access);
    if (rst_n || rst_half_n) begin
      reset_request = 1'b1;
      while (rst_n) begin
        @(cycle_end);
      end
    end
    wait_cycles(RESET_CYCLES);
    load_case(name);
    reset_segment_state();
    eq_corr = setting_mem[1];

    if (first_cycle_access) begin
      push(1'b1, ADDRESS_RATE, 16'(case_rate), 0);
      push(1'b0, ADDRESS_FRAC, 16'h0000, 0);
      push(1'b0, 0, 16'h0000, 0);
      push(1'b1, ADDRESS_FRAC, setting_mem[0], 0);
      write_bank(0);
      load_filter_expectation();
      start_traffic();
    end

    release_delay = core_delay;
    release_request = 1'b1;
    while (!rst_n) begin
      @(cycle_end);
    end
    if (first_cycle_access) begin
      return;
    end

    // Every register reads 0 after reset, whatever was written during it.
    for (int address = ADDRESS_RATE; address >= 0; address--) begin
      push(1'b0, address, 16'h0000, 0);
    end
    wait_queue();
    if (!taps_known) begin
      probe_taps();
    end
    load_filter_expectation();
    configure_segment();
    start_traffic();
  endtask

  // Goes on until a word count, then asks for a reset in mid-traffic with a gearbox
  // residue and a register read in flight. The read leaves in the cycle before the
  // driver asserts the reset.
  task automatic traffic_until_reset(int words);
    int guard;
    guard = 0;
    while (words_sent < words) begin
      @(cycle_end);
    end
    while (guard < 200 && !(available % 4 != 0 && !clk_half && queue_head == queue_tail)) begin
      @(cycle_end);
      guard++;
    end
    if (available % 4 == 0) begin
      fail("no gearbox residue at the reset");
    end
    push(1'b0, ADDRESS_RATE, 16'h0000, 0);
    word_pause = 1;
    reset_request = 1'b1;
  endtask

  // TESTS

  // Each run is a list of segments. A segment starts with a reset and a case, and
  // ends either drained and counted or with a reset in mid-traffic after stop words.
  string segment_case [0:3];
  int segment_delay [0:3];
  bit segment_first_access [0:3];
  int segment_stop [0:3];
  int segment_total = 0;

  function automatic void add_segment(string name, int core_delay, bit first_access, int stop);
    segment_case[segment_total] = name;
    segment_delay[segment_total] = core_delay;
    segment_first_access[segment_total] = first_access;
    segment_stop[segment_total] = stop;
    segment_total++;
  endfunction

  task automatic swap_body();
    while (pairs_sent < swap_a + 16) begin
      @(cycle_end);
    end
    write_bank(8);

    // Bank A goes back into the shadow bank but is never swapped in.
    while (pairs_sent < swap_b + 16) begin
      @(cycle_end);
    end
    write_bank(0);
    while (cycle < last_swap + SWAP_SETTLE || queue_head != queue_tail) begin
      @(cycle_end);
    end
    for (int address = 0; address < ADDRESS_FRAC; address++) begin
      push(1'b0, address, 16'h0000, 0);
    end
  endtask

  task automatic regs_body();
    logic [15:0] patterns [0:5];
    int address;
    patterns[0] = 16'h5555;
    patterns[1] = 16'hAAAA;
    patterns[2] = 16'hFFFF;
    patterns[3] = 16'h8000;
    patterns[4] = 16'h0001;
    patterns[5] = 16'h0000;
    traffic_on = 1'b0;

    // Every register with every pattern, each write read back at once
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 10; index++) begin
        address = (index < 8) ? index : ADDRESS_FRAC + index - 8;
        push(1'b1, address, patterns[round] ^ 16'(16'h0101 * index), 0);
        push(1'b0, address, 16'h0000, 0);
      end
      for (address = 0; address < 18; address++) begin
        push(1'b0, address, 16'h0000, 0);
      end
      wait_queue();
    end

    // Reads with idle cycles between them
    for (address = 17; address >= 0; address--) begin
      push(1'b0, address, 16'h0000, 0);
      wait_queue();
    end

    configure_segment();
    start_traffic();

    // Reads of every register during traffic, shadow writes without a swap
    while (pairs_sent < pair_count - 20) begin
      if (queue_head == queue_tail && $urandom_range(2, 0) == 0) begin
        push(1'b0, $urandom_range(17, 0), 16'h0000, 0);
      end
      if (pairs_sent == 100 && queue_head == queue_tail) begin
        for (int tap = 0; tap < 8; tap++) begin
          push(1'b1, tap, 16'($urandom), 0);
          push(1'b0, tap, 16'h0000, 0);
        end
      end
      @(cycle_end);
    end
  endtask

  // Pauses the skew-line words with each gearbox residue from 0 to 3 samples.
  task automatic gaps_body();
    int residues [0:6];
    int pause_index;
    residues[0] = 3;
    residues[1] = 1;
    residues[2] = 2;
    residues[3] = 0;
    residues[4] = 1;
    residues[5] = 3;
    residues[6] = 2;
    pause_index = 0;
    while (words_sent < word_count - 40 && pause_index < 7) begin
      if (words_sent > 20 && word_pause == 0 && available % 4 == residues[pause_index]) begin
        word_pause = 48;
        wait_cycles(46);
        check_drained();
        pause_index++;
      end
      @(cycle_end);
    end
    if (pause_index < 7) begin
      fail($sformatf("only %0d of 7 gearbox residue pauses were reached", pause_index));
    end
  endtask

  task automatic run_segments();
    for (int segment = 0; segment < segment_total; segment++) begin
      run_case(segment_case[segment], segment_delay[segment], segment_first_access[segment]);
      case (test_name)
        "swap": swap_body();
        "regs": regs_body();
        "gaps": gaps_body();
        default: ;
      endcase
      if (segment_stop[segment] > 0) begin
        traffic_until_reset(segment_stop[segment]);
      end else begin
        finish_segment();
      end
    end
  endtask

  function automatic void plan_run();
    case (test_name)
      "workload": add_segment("workload", 0, 1'b0, 0);
      "filter": begin
        pair_shape = 2;
        add_segment("filter", 0, 1'b0, 0);
      end
      "swap": add_segment("swap", 0, 1'b0, 0);
      "carry": begin
        add_segment("carry", 0, 1'b0, 0);
        add_segment("carry_half", 0, 1'b0, 0);
        add_segment("carry_max", 0, 1'b0, 0);
        add_segment("horner", 0, 1'b0, 0);
      end
      "small_rate": add_segment("small_rate", 0, 1'b0, 0);
      "corr": add_segment("corr", 0, 1'b0, 0);
      "latency": begin
        add_segment("latency", 0, 1'b0, 0);
        add_segment("latency_fast", 0, 1'b0, 0);
      end
      "regs": add_segment("regs", 0, 1'b0, 0);
      "reset": begin
        add_segment("reset", 0, 1'b0, 200);
        add_segment("restart", 0, 1'b1, 100);
        add_segment("restart", 3, 1'b1, 0);
      end
      "gaps": begin
        pair_shape = 2;
        word_shape = 2;
        add_segment("gaps", 0, 1'b0, 0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endfunction

  function automatic void report_figures();
    if (window > 0) begin
      if (first_output_word < 0 || first_output_word + window + 8 > word_count) begin
        fail($sformatf("throughput window of %0d words from word %0d does not fit in %0d words", window, first_output_word, word_count));
      end else begin
        $display("FIGURE samples_per_valid_cycle %0.4f", real'(window_samples) / real'(window));
      end
    end
    if (latency_measured > 0) begin
      $display("correction latency %0d to %0d clk_core cycles over %0d changes", latency_min, latency_max, latency_measured);
    end
    if (test_name == "latency") begin
      if (latency_measured != changes_total) begin
        fail($sformatf("latency measured on %0d of %0d corrections", latency_measured, changes_total));
      end
      $display("FIGURE lane_corr_latency_cycles %0d", latency_max);
    end
  endfunction

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int index = 0; index < 4; index++) begin
      read_expected[index] = 1'b0;
      read_value[index] = '0;
      read_kind[index] = 0;
      read_addr[index] = '0;
    end
    for (int index = 0; index < 8; index++) begin
      probe_value[index] = '0;
    end
    clear_register_model();

    plan_run();
    run_segments();
    report_figures();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
