// Configuration packet engine with the register file, the profile store and the lane register bus.
module pfb_config #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,

  // CONFIGURATION STREAM
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_sop,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_sop,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // STATUS EVENTS AND SWAP
  input  logic         half_phase_error,
  input  logic         fifo_overflow,
  output logic         swap_request,
  input  logic         swap_sent,

  // SKEW LINES
  output logic [71:0]  skew_delay,       // line k at [9k+8:9k]
  output logic [7:0]   skew_delay_write,

  // LANE REGISTER BUS
  output logic [7:0]   reg_valid,
  output logic         reg_write,
  output logic [4:0]   reg_addr,
  output logic [15:0]  reg_wdata,
  input  logic [15:0]  reg_rdata,        // from the addressed lane only
  input  logic         reg_rvalid
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE  = 4'd1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_BUSY        = 4'd3;
  localparam logic [3:0] STATUS_TRUNCATED   = 4'd4;
  localparam logic [3:0] STATUS_BAD_COUNT   = 4'd5;

  localparam logic [15:0] ADDR_PROFILE_LOAD  = 16'h0100;
  localparam logic [15:0] ADDR_SWAP          = 16'h0101;
  localparam logic [15:0] ADDR_STATUS        = 16'h0102;
  localparam logic [15:0] ADDR_DISCARD_COUNT = 16'h0103;
  localparam logic [15:0] ADDR_TAPS          = 16'h0104;

  // Shadow writes reach the lane within this many cycles of their bus cycle, two of them
  // in the bus stages on the spine.
  localparam int SWAP_DRAIN_CYCLES = 6;
  // The marked pair passes every lane's filter input within this many cycles of leaving.
  localparam int SWAP_PASS_CYCLES  = 8;

  // Address classes. A packet is refused unless its whole range lies in one class.
  localparam logic [3:0] CLASS_NONE    = 4'd0;
  localparam logic [3:0] CLASS_GLOBAL  = 4'd1;  // 0x0000 to 0x0104
  localparam logic [3:0] CLASS_SKEW    = 4'd2;  // 0x0110 to 0x0117
  localparam logic [3:0] CLASS_LANE    = 4'd8;  // 0x1000 + 0x20 l + a, a <= 17, l in bits [2:0]

  function automatic logic [3:0] address_class (input logic [16:0] address);
    if (address <= 17'h00104)
      return CLASS_GLOBAL;
    else if (address >= 17'h00110 && address <= 17'h00117)
      return CLASS_SKEW;
    else if (address[16:8] == 9'h010 && address[4:0] <= 5'd17)
      return CLASS_LANE | {1'b0, address[7:5]};
    else
      return CLASS_NONE;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    DECODE_RANGE,
    DECODE_CLASS,
    DECODE_STATUS,
    WRITE_DATA,
    LOAD,
    RESPOND,
    READ_ISSUE,
    READ_WAIT,
    READ_SEND
  } state_t;

  state_t state;
  state_t state_next;

  // INPUT BUFFER
  // The port feeds flip-flops only: two entries behind a registered ready, so that the
  // packet engine's acceptance logic stays out of the paths that the 550 ps input budget
  // leaves. The engine takes words from the buffer as it took them from the port.
  logic        ready_q;
  logic        engine_ready;
  logic        accept;
  logic [32:0] buffer_entry [2];
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_ready_q;
  logic        port_accept;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_sop;

  assign cfg_in_ready      = buffer_ready_q & port_open;
  assign port_accept       = cfg_in_valid & cfg_in_ready;
  assign head_valid        = buffer_count != 2'd0;
  assign head_data         = buffer_entry[0][31:0];
  assign head_sop          = buffer_entry[0][32];
  assign buffer_count_next = buffer_count + 2'(port_accept) - 2'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count   <= 2'd0;
      buffer_ready_q <= 1'b0;
    end else begin
      buffer_count   <= buffer_count_next;
      buffer_ready_q <= buffer_count_next != 2'd2;
    end
  end

  // A push into a full buffer cannot happen, because ready falls as the second entry fills.
  always_ff @(posedge clk) begin
    if (port_accept && (buffer_count == 2'd0 || (buffer_count == 2'd1 && accept)))
      buffer_entry[0] <= {cfg_in_sop, cfg_in_data};
    else if (accept && buffer_count == 2'd2)
      buffer_entry[0] <= buffer_entry[1];
    if (port_accept && buffer_count == 2'd1 && !accept)
      buffer_entry[1] <= {cfg_in_sop, cfg_in_data};
  end

  // INPUT WORD
  logic [31:0] in_word;
  logic        in_sop;
  logic        in_pending;
  logic [15:0] in_address;

  assign engine_ready = ready_q & port_open;
  assign accept       = head_valid & engine_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_word <= head_data;
      in_sop  <= head_sop;
    end
  end

  // PACKET REGISTERS
  logic [3:0]  header_opcode;
  logic [7:0]  header_count;
  logic [7:0]  header_last;                // count - 1, the offset of the last word
  logic [15:0] header_address;
  logic [3:0]  status;
  logic        header_waiting;             // a sop that cut a packet short waits in in_word
  logic [15:0] word_address;
  logic [7:0]  remaining;
  logic        next_is_last;
  logic        next_is_load;
  logic [16:0] range_end;
  logic [3:0]  start_class;
  logic [3:0]  end_class;
  logic        status_ok;

  assign status_ok = status == STATUS_OK;

  logic        shadow_in_range;
  logic [3:0]  status_next;
  logic [31:0] profile_read_data;

  // LOAD SEQUENCE
  logic [1:0]  load_profile;
  logic [2:0]  load_lane;
  logic [2:0]  load_tap;
  logic        load_issuing;
  logic        load_data_valid;
  logic [2:0]  load_data_lane;
  logic [2:0]  load_data_tap;
  logic        load_done;

  assign load_done = ~load_issuing & ~load_data_valid;

  // REGISTERS
  logic [8:0]  skew_delay_q [8];
  logic        half_error_flag;
  logic        overflow_flag;
  logic [15:0] discard_count;
  logic        swap_pending;

  // OUTPUT WORD
  logic [31:0] out_data_q;
  logic        out_sop_q;
  logic        out_valid_q;
  logic        out_taken;

  assign cfg_out_data  = out_data_q;
  assign cfg_out_sop   = out_sop_q;
  assign cfg_out_valid = out_valid_q & port_open;
  assign out_taken     = cfg_out_valid & cfg_out_ready;

  // DATA WORD TARGETS
  logic       data_write;
  logic [4:0] lane_register;
  logic       lane_register_writable;

  assign data_write             = state == WRITE_DATA && in_pending && !in_sop;
  assign lane_register          = in_address[4:0];
  assign lane_register_writable = lane_register <= 5'd7 || lane_register == 5'd16 || lane_register == 5'd17;

  // READ SOURCES
  logic [3:0]  read_class;
  logic [2:0]  read_lane;
  logic [31:0] read_value;
  logic        read_ready;

  assign read_class = address_class({1'b0, word_address});
  assign read_lane  = word_address[7:5];

  always_comb begin
    read_value = '0;
    read_ready = 1'b1;
    if (read_class[3]) begin
      read_value = {16'd0, reg_rdata};
      read_ready = reg_rvalid;
    end else if (read_class == CLASS_SKEW) begin
      read_value = {23'd0, skew_delay_q[word_address[2:0]]};
    end else if (word_address[8] == 1'b0) begin
      read_value = profile_read_data;
    end else begin
      case (word_address)
        ADDR_STATUS:        read_value = {29'd0, overflow_flag, half_error_flag, swap_pending};
        ADDR_DISCARD_COUNT: read_value = {16'd0, discard_count};
        ADDR_TAPS:          read_value = 32'(TAPS);
        default:            read_value = '0;
      endcase
    end
  end

  // ENGINE
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (in_pending && in_sop)
          state_next = DECODE_RANGE;
      DECODE_RANGE:
        state_next = DECODE_CLASS;
      DECODE_CLASS:
        state_next = DECODE_STATUS;
      DECODE_STATUS:
        if (header_opcode == OP_WRITE && status_next == STATUS_OK)
          state_next = WRITE_DATA;
        else
          state_next = RESPOND;
      WRITE_DATA:
        if (in_pending) begin
          if (in_sop)
            state_next = RESPOND;
          else if (in_address == ADDR_PROFILE_LOAD)
            state_next = LOAD;
          else if (remaining == 8'd0)
            state_next = RESPOND;
        end
      LOAD:
        if (load_done) begin
          if (remaining == 8'd0)
            state_next = RESPOND;
          else
            state_next = WRITE_DATA;
        end
      RESPOND:
        if (out_taken) begin
          if (header_opcode == OP_READ && status_ok)
            state_next = READ_ISSUE;
          else if (header_waiting)
            state_next = DECODE_RANGE;
          else
            state_next = IDLE;
        end
      READ_ISSUE:
        state_next = READ_WAIT;
      READ_WAIT:
        if (read_ready)
          state_next = READ_SEND;
      READ_SEND:
        if (out_taken) begin
          if (remaining == 8'd1)
            state_next = IDLE;
          else
            state_next = READ_ISSUE;
        end
      default:
        state_next = IDLE;
    endcase
  end

  // A word that ends the engine's ability to take the next one drops ready at once, because the
  // registered ready would otherwise admit one more word.
  logic busy_word;

  assign busy_word = head_sop | (state == WRITE_DATA && (next_is_last || next_is_load));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      ready_q    <= 1'b0;
      in_pending <= 1'b0;
    end else begin
      state      <= state_next;
      ready_q    <= (state_next == IDLE || state_next == WRITE_DATA) && !(accept && busy_word);
      in_pending <= accept;
    end
  end

  // HEADER AND RANGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_opcode   <= '0;
      header_count    <= '0;
      header_last     <= '0;
      header_address  <= '0;
      header_waiting  <= 1'b0;
      status          <= STATUS_OK;
      range_end       <= '0;
      start_class     <= CLASS_NONE;
      end_class       <= CLASS_NONE;
      shadow_in_range <= 1'b0;
    end else begin
      if ((state == IDLE && in_pending && in_sop) || (state == RESPOND && out_taken && header_waiting)) begin
        header_opcode   <= in_word[31:28];
        header_count    <= in_word[23:16];
        header_last     <= in_word[23:16] - 8'd1;
        header_address  <= in_word[15:0];
        header_waiting  <= 1'b0;
      end else if (state == WRITE_DATA && in_pending && in_sop) begin
        header_waiting  <= 1'b1;
      end

      if (state == DECODE_RANGE) begin
        range_end   <= {1'b0, header_address} + {9'd0, header_last};
        start_class <= address_class({1'b0, header_address});
      end

      // A write is refused while a swap is pending if its range holds a shadow coefficient,
      // PROFILE_LOAD or SWAP.
      if (state == DECODE_CLASS) begin
        end_class <= address_class(range_end);
        if (start_class[3])
          shadow_in_range <= header_address[4:0] <= 5'd7;
        else if (start_class == CLASS_GLOBAL)
          shadow_in_range <= header_address <= ADDR_SWAP && range_end >= {1'b0, ADDR_PROFILE_LOAD};
        else
          shadow_in_range <= 1'b0;
      end

      status <= status_next;
    end
  end

  // Checks in order: opcode, count, range, swap pending. A refused packet is answered at once,
  // and its data words are then discarded as words without a header.
  always_comb begin
    status_next = status;
    if (state == DECODE_STATUS) begin
      if (header_opcode != OP_WRITE && header_opcode != OP_READ)
        status_next = STATUS_BAD_OPCODE;
      else if (header_count == 8'd0)
        status_next = STATUS_BAD_COUNT;
      else if (start_class == CLASS_NONE || end_class != start_class)
        status_next = STATUS_BAD_ADDRESS;
      else if (header_opcode == OP_WRITE && swap_pending && shadow_in_range)
        status_next = STATUS_BUSY;
      else
        status_next = STATUS_OK;
    end else if (state == WRITE_DATA && in_pending && in_sop) begin
      status_next = STATUS_TRUNCATED;
    end
  end

  // WORD COUNTERS
  // Write words are counted as they are accepted and carry their address into in_address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_address <= '0;
      remaining    <= '0;
      next_is_last <= 1'b0;
      next_is_load <= 1'b0;
      in_address   <= '0;
    end else if (state == DECODE_STATUS) begin
      word_address <= header_address;
      remaining    <= header_count;
      next_is_last <= header_count == 8'd1;
      next_is_load <= header_address == ADDR_PROFILE_LOAD;
    end else if (state == WRITE_DATA && accept && !head_sop) begin
      in_address   <= word_address;
      word_address <= word_address + 16'd1;
      remaining    <= remaining - 8'd1;
      next_is_last <= remaining == 8'd2;
      next_is_load <= word_address == ADDR_PROFILE_LOAD - 16'd1;
    end else if (state == READ_SEND && out_taken) begin
      word_address <= word_address + 16'd1;
      remaining    <= remaining - 8'd1;
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_sop_q   <= 1'b0;
      out_data_q  <= '0;
    end else if (state != RESPOND && state_next == RESPOND) begin
      out_valid_q <= 1'b1;
      out_sop_q   <= 1'b1;
      out_data_q  <= {header_opcode, status_next, header_count, header_address};
    end else if (state == READ_WAIT && read_ready) begin
      out_valid_q <= 1'b1;
      out_sop_q   <= 1'b0;
      out_data_q  <= read_value;
    end else if (out_taken) begin
      out_valid_q <= 1'b0;
    end
  end

  // PROFILE STORE
  logic        profile_enable;
  logic        profile_write;
  logic [7:0]  profile_address;

  always_comb begin
    profile_enable  = 1'b0;
    profile_write   = 1'b0;
    profile_address = word_address[7:0];
    if (data_write && in_address[15:8] == 8'h00) begin
      profile_enable  = 1'b1;
      profile_write   = 1'b1;
      profile_address = in_address[7:0];
    end else if (state == LOAD && load_issuing) begin
      profile_enable  = 1'b1;
      profile_address = {load_profile, load_lane, load_tap};
    end else if (state == READ_ISSUE && read_class == CLASS_GLOBAL && word_address[8] == 1'b0) begin
      profile_enable  = 1'b1;
    end
  end

  pfb_profile_ram u_profile_ram (
    .clk     (clk),
    .ce_in   (profile_enable),
    .we_in   (profile_write),
    .addr_in (profile_address),
    .wd_in   (in_word),
    .rd_out  (profile_read_data)
  );

  // PROFILE LOAD
  // One profile word is read per cycle and written to its lane's shadow bank on the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_profile    <= '0;
      load_lane       <= '0;
      load_tap        <= '0;
      load_issuing    <= 1'b0;
      load_data_valid <= 1'b0;
      load_data_lane  <= '0;
      load_data_tap   <= '0;
    end else begin
      if (data_write && in_address == ADDR_PROFILE_LOAD) begin
        load_profile <= in_word[1:0];
        load_lane    <= '0;
        load_tap     <= '0;
        load_issuing <= 1'b1;
      end else if (state == LOAD && load_issuing) begin
        if (load_tap == 3'(TAPS - 1)) begin
          load_tap <= '0;
          load_lane <= load_lane + 3'd1;
          if (load_lane == 3'd7)
            load_issuing <= 1'b0;
        end else begin
          load_tap <= load_tap + 3'd1;
        end
      end
      load_data_valid <= state == LOAD && load_issuing;
      load_data_lane  <= load_lane;
      load_data_tap   <= load_tap;
    end
  end

  // LANE REGISTER BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= '0;
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_valid <= '0;
      if (load_data_valid) begin
        reg_valid[load_data_lane] <= 1'b1;
        reg_write <= 1'b1;
        reg_addr  <= {2'd0, load_data_tap};
        reg_wdata <= profile_read_data[15:0];
      end else if (data_write && in_address[15:12] == 4'h1 && lane_register_writable) begin
        reg_valid[in_address[7:5]] <= 1'b1;
        reg_write <= 1'b1;
        reg_addr  <= lane_register;
        reg_wdata <= in_word[15:0];
      end else if (state == READ_ISSUE && read_class[3]) begin
        reg_valid[read_lane] <= 1'b1;
        reg_write <= 1'b0;
        reg_addr  <= word_address[4:0];
      end
    end
  end

  // SKEW DELAYS
  // A write above 256 stores 256, and every write restarts the line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++)
        skew_delay_q[k] <= '0;
      skew_delay_write <= '0;
    end else begin
      skew_delay_write <= '0;
      if (data_write && in_address[15:3] == 13'h0022) begin
        skew_delay_q[in_address[2:0]]     <= in_word > 32'd256 ? 9'd256 : in_word[8:0];
        skew_delay_write[in_address[2:0]] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      skew_delay[9*k +: 9] = skew_delay_q[k];
  end

  // STATUS AND DISCARD COUNT
  // A sticky bit that is set in the cycle of its clear stays set.
  logic clear_half_error;
  logic clear_overflow;

  assign clear_half_error = data_write && in_address == ADDR_STATUS && in_word[1];
  assign clear_overflow   = data_write && in_address == ADDR_STATUS && in_word[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_error_flag <= 1'b0;
      overflow_flag   <= 1'b0;
      discard_count   <= '0;
    end else begin
      half_error_flag <= (half_error_flag & ~clear_half_error) | half_phase_error;
      overflow_flag   <= (overflow_flag & ~clear_overflow) | fifo_overflow;
      if (state == IDLE && in_pending && !in_sop && discard_count != 16'hFFFF)
        discard_count <= discard_count + 16'd1;
    end
  end

  // SWAP SEQUENCE
  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_DRAIN,
    SWAP_MARK,
    SWAP_PASS
  } swap_state_t;

  swap_state_t swap_state;
  logic [3:0]  swap_timer;

  assign swap_pending = swap_state != SWAP_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_state   <= SWAP_IDLE;
      swap_timer   <= '0;
      swap_request <= 1'b0;
    end else begin
      swap_request <= 1'b0;
      case (swap_state)
        SWAP_IDLE:
          if (data_write && in_address == ADDR_SWAP) begin
            swap_state <= SWAP_DRAIN;
            swap_timer <= 4'(SWAP_DRAIN_CYCLES - 1);
          end
        SWAP_DRAIN:
          if (swap_timer == 4'd0) begin
            swap_state   <= SWAP_MARK;
            swap_request <= 1'b1;
          end else begin
            swap_timer <= swap_timer - 4'd1;
          end
        SWAP_MARK:
          if (swap_sent) begin
            swap_state <= SWAP_PASS;
            swap_timer <= 4'(SWAP_PASS_CYCLES - 1);
          end
        SWAP_PASS:
          if (swap_timer == 4'd0)
            swap_state <= SWAP_IDLE;
          else
            swap_timer <= swap_timer - 4'd1;
        default:
          swap_state <= SWAP_IDLE;
      endcase
    end
  end

endmodule
