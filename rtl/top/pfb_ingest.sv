// ADC word capture and the asynchronous eight-entry FIFO into the clk_core domain.
module pfb_ingest (
  input  logic         clk_adc,
  input  logic         clk_core,
  input  logic         adc_rst_n,        // ADC internal reset
  input  logic         core_rst_n,       // core internal reset
  input  logic [127:0] adc_data,
  input  logic         adc_valid,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         overflow          // one-cycle pulse on clk_core
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 129;       // valid and data

  // FALLING-EDGE CAPTURE
  logic [127:0] capture_data;
  logic         capture_valid;

  always_ff @(negedge clk_adc) begin
    capture_data  <= adc_data;
    capture_valid <= adc_valid;
  end

  logic [127:0] word_data;
  logic         word_valid;

  always_ff @(posedge clk_adc) begin
    word_data  <= capture_data;
    word_valid <= capture_valid;
  end

  // CROSSINGS INTO CLK_ADC
  logic       core_reset_adc;
  logic       read_idle_adc;
  logic [3:0] read_gray_adc;
  logic       core_rst_n_adc;
  logic       read_idle;
  logic [3:0] read_gray;

  pfb_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_sync (
    .clk (clk_adc),
    .d   (core_rst_n),
    .q   (core_rst_n_adc)
  );

  assign core_reset_adc = ~core_rst_n_adc;

  pfb_sync #(.WIDTH(1), .STAGES(2)) u_read_idle_sync (
    .clk (clk_adc),
    .d   (read_idle),
    .q   (read_idle_adc)
  );

  pfb_sync #(.WIDTH(4), .STAGES(2)) u_read_gray_sync (
    .clk (clk_adc),
    .d   (read_gray),
    .q   (read_gray_adc)
  );

  // WRITE SIDE HOLD
  logic       write_hold;
  logic [3:0] hold_age;                  // hold_age[i]: hold has lasted i + 1 cycles
  logic [1:0] cleared_age;               // write pointer cleared 1 and 2 cycles ago
  logic       clear_write;

  assign clear_write = write_hold & hold_age[3] & read_idle_adc;

  always_ff @(posedge clk_adc) begin
    hold_age <= {hold_age[2:0], 1'b1} & {4{write_hold}};
  end

  always_ff @(posedge clk_adc) begin
    cleared_age <= {cleared_age[0], cleared_age[0] | clear_write} & {2{write_hold}};
  end

  // The hold is released two cycles after the pointer cleared, so that the read side sees the
  // new write pointer settled before it leaves its own hold.
  always_ff @(posedge clk_adc) begin
    if (~adc_rst_n || core_reset_adc)
      write_hold <= 1'b1;
    else if (read_idle_adc && cleared_age[1])
      write_hold <= 1'b0;
  end

  // WRITE POINTER AND STORE
  logic [3:0]            write_bin;
  logic [3:0]            write_gray;
  logic [3:0]            write_bin_next;
  logic                  full;
  logic                  write_enable;
  logic                  overflow_toggle;
  logic [ENTRY_BITS-1:0] store [DEPTH];

  assign full           = write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]};
  assign write_enable   = ~write_hold & ~full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge clk_adc) begin
    if (clear_write) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_adc) begin
    if (write_enable)
      store[write_bin[2:0]] <= {word_valid, word_data};
  end

  // A full FIFO drops the word, and only a dropped valid word counts as an overflow.
  always_ff @(posedge clk_adc) begin
    if (clear_write)
      overflow_toggle <= 1'b0;
    else if (~write_hold && full && word_valid)
      overflow_toggle <= ~overflow_toggle;
  end

  // CROSSINGS INTO CLK_CORE
  logic [3:0] write_gray_core;
  logic       write_hold_core;
  logic       overflow_toggle_core;

  pfb_sync #(.WIDTH(4), .STAGES(2)) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  pfb_sync #(.WIDTH(1), .STAGES(2)) u_write_hold_sync (
    .clk (clk_core),
    .d   (write_hold),
    .q   (write_hold_core)
  );

  pfb_sync #(.WIDTH(1), .STAGES(2)) u_overflow_sync (
    .clk (clk_core),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  // READ SIDE HOLD
  logic [3:0] seen_age;                  // seen_age[i]: write hold seen for i + 1 cycles
  logic       read_hold;

  always_ff @(posedge clk_core) begin
    seen_age <= {seen_age[2:0], 1'b1} & {4{write_hold_core}};
  end

  assign read_hold = ~core_rst_n | seen_age[3];

  // READ POINTER
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic       empty;
  logic       read_enable;

  assign empty         = read_gray == write_gray_core;
  assign read_enable   = ~read_idle & ~empty & core_rst_n;
  assign read_bin_next = read_bin + 4'd1;

  // Under a core reset the pointer clears at once. Under an ADC hold alone the words already
  // written drain first.
  always_ff @(posedge clk_core) begin
    if (~core_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      read_idle <= 1'b1;
    end else if (read_idle) begin
      if (~read_hold)
        read_idle <= 1'b0;
    end else if (~empty) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end else if (read_hold) begin
      read_bin  <= '0;
      read_gray <= '0;
      read_idle <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_entry = store[read_bin[2:0]];

  always_ff @(posedge clk_core) begin
    if (~core_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= read_enable & read_entry[128];
  end

  always_ff @(posedge clk_core) begin
    if (read_enable)
      out_data <= read_entry[127:0];
  end

  // OVERFLOW EVENT
  // The toggle returns to 0 when the write pointer clears, which happens only while the read
  // side is idle, so that edge is masked.
  logic overflow_toggle_seen;

  always_ff @(posedge clk_core) begin
    overflow_toggle_seen <= overflow_toggle_core;
  end

  always_ff @(posedge clk_core) begin
    if (~core_rst_n)
      overflow <= 1'b0;
    else
      overflow <= (overflow_toggle_core ^ overflow_toggle_seen) & ~read_idle;
  end

endmodule
