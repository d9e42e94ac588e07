// Subcarrier delay line of 0 to 256 samples around one two-port SRAM.
module pfb_skew_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  delay,
  input  logic        delay_write,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data
);

  // INPUT STAGE
  // The DFT at mid-height feeds eight lines spread over the whole column, so each line
  // registers its input beside itself. The delay setting takes the same stage, so a write
  // still meets the word that it met at the ports.
  logic        word_valid;
  logic [63:0] word_data;
  logic [8:0]  setting;
  logic        setting_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      setting_write <= 1'b0;
    end
    else begin
      word_valid    <= in_valid;
      setting_write <= delay_write;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
    setting   <= delay;
  end

  // DELAY DECODE
  // The word delay is floor(d/2). Word delays 1 to 127 read the SRAM that many
  // words behind the write. Word delay 128 reads 127 words behind, one valid word
  // early, and passes the word through the held register, so that the SRAM never
  // reads the address it writes. Word delay 0 takes the input word into the same register.
  logic       full_delay;
  logic [6:0] read_distance;
  logic [7:0] output_start;
  logic       hold_input;
  logic       use_held;
  logic       realign;

  assign full_delay    = setting[8];
  assign read_distance = full_delay ? 7'd127 : setting[7:1];
  assign output_start  = full_delay ? 8'd128 : {1'b0, setting[7:1]} + {7'd0, setting[0]};
  assign hold_input    = !full_delay && setting[7:1] == 7'd0;
  assign use_held      = full_delay || setting[7:1] == 7'd0;
  assign realign       = !full_delay && setting[0];

  // SETTING REGISTERS
  // A reset gives the setting of delay 0, the reset value of the delay register.
  logic [6:0] read_start_q;     // valid words before the first SRAM read
  logic [7:0] output_start_q;   // valid words before the first output word
  logic       hold_input_q;
  logic       use_held_q;
  logic       realign_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start_q   <= 7'd0;
      output_start_q <= 8'd0;
      hold_input_q   <= 1'b1;
      use_held_q     <= 1'b1;
      realign_q      <= 1'b0;
    end
    else if (setting_write) begin
      read_start_q   <= read_distance;
      output_start_q <= output_start;
      hold_input_q   <= hold_input;
      use_held_q     <= use_held;
      realign_q      <= realign;
    end
  end

  // POINTERS AND FILL
  // A write of the delay restarts the line. A word offered in the same cycle is word 0 of the
  // new line, so it is written where the pointers stand and counted with the new setting.
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [7:0] fill_count;
  logic [7:0] fill_next;
  logic       read_on;
  logic       output_on;

  assign fill_next = fill_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 7'd0;
      read_address  <= 7'd0;
      fill_count    <= 8'd0;
      read_on       <= 1'b0;
      output_on     <= 1'b1;
      out_valid     <= 1'b0;
    end
    else if (setting_write) begin
      write_address <= write_address + {6'd0, word_valid};
      read_address  <= write_address - read_distance + {6'd0, word_valid};
      fill_count    <= {7'd0, word_valid && output_start != 8'd0};
      read_on       <= word_valid && read_distance == 7'd1;
      output_on     <= output_start == 8'd0 || (word_valid && output_start == 8'd1);
      out_valid     <= word_valid && output_start == 8'd0;
    end
    else begin
      out_valid <= word_valid && output_on;
      if (word_valid) begin
        write_address <= write_address + 7'd1;
        read_address  <= read_address + 7'd1;
        if (!output_on) begin
          fill_count <= fill_next;
          if (fill_next == {1'b0, read_start_q}) begin
            read_on <= 1'b1;
          end
          if (fill_next == output_start_q) begin
            output_on <= 1'b1;
          end
        end
      end
    end
  end

  // SRAM
  // Both ports act only on a valid word, so the macro's clock runs only in those cycles, and
  // in reset, where its model sees the idle edge that starts its collision check.
  logic        read_enable;
  logic [63:0] read_data;
  logic        ram_clock_enable;

  assign read_enable      = word_valid && read_on;
  assign ram_clock_enable = word_valid || !rst_n;

  pfb_skew_ram u_skew_ram (
    .clk           (clk),
    .clock_enable  (ram_clock_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (word_valid),
    .write_address (write_address),
    .write_data    (word_data)
  );

  // HELD WORD AND REALIGNMENT
  // In the cycle of a write the held word takes the new setting, for word 0 of the new line.
  // The realignment register needs no such path, as the first output word of an odd delay
  // reads it from word 1 on.
  logic [63:0] held_word;
  logic [63:0] source_word;
  logic [31:0] align_sample;
  logic        hold_input_now;
  logic        use_held_now;

  assign hold_input_now = setting_write ? hold_input : hold_input_q;
  assign use_held_now   = setting_write ? use_held   : use_held_q;
  assign source_word    = use_held_q ? held_word : read_data;

  always_ff @(posedge clk) begin
    if (word_valid && use_held_now) begin
      held_word <= hold_input_now ? word_data : read_data;
    end
    if (word_valid && realign_q) begin
      align_sample <= source_word[63:32];
    end
  end

  // OUTPUT
  // Two mux levels after the SRAM, both selected by setting registers, because
  // the lane registers this word straight after the top-to-lane wire.
  assign out_data[31:0]  = realign_q ? align_sample : source_word[31:0];
  assign out_data[63:32] = realign_q ? source_word[31:0] : source_word[63:32];

endmodule
