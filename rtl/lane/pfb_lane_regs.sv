// Lane registers on the reg_* bus, with read data two cycles after the request.
module pfb_lane_regs #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [4:0]            request_address,
  input  logic [15:0]           request_data,
  input  logic [TAPS-1:0][15:0] shadow_bank,
  input  logic [TAPS-1:0][15:0] active_bank,
  output logic                  shadow_write,
  output logic [2:0]            shadow_index,
  output logic [15:0]           shadow_data,
  output logic [15:0]           frac_delay,
  output logic [15:0]           rate,
  output logic [16:0]           rate_plus_frac,
  output logic [15:0]           read_data,
  output logic                  read_valid
);

  // ADDRESS MAP
  localparam logic [4:0] SHADOW_BASE = 5'd0;
  localparam logic [4:0] ACTIVE_BASE = 5'd8;
  localparam logic [4:0] FRAC_DELAY  = 5'd16;
  localparam logic [4:0] RATE        = 5'd17;

  logic writing;
  logic reading;

  assign writing = request_valid && request_write;
  assign reading = request_valid && !request_write;

  // WRITES
  // The shadow bank lives in the filter and ignores taps at or above TAPS.
  assign shadow_write = writing && request_address[4:3] == SHADOW_BASE[4:3];
  assign shadow_index = request_address[2:0];
  assign shadow_data = request_data;

  // The rate accumulator adds rate and frac_delay as one operand, so their sum
  // is kept as a third register written together with either of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frac_delay <= '0;
      rate <= '0;
      rate_plus_frac <= '0;
    end else if (writing && request_address == FRAC_DELAY) begin
      frac_delay <= request_data;
      rate_plus_frac <= {1'b0, rate} + {1'b0, request_data};
    end else if (writing && request_address == RATE) begin
      rate <= request_data;
      rate_plus_frac <= {1'b0, request_data} + {1'b0, frac_delay};
    end
  end

  // READS
  logic [15:0] selected;

  always_comb begin
    selected = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (request_address == SHADOW_BASE + 5'(tap))
        selected = shadow_bank[tap];
      if (request_address == ACTIVE_BASE + 5'(tap))
        selected = active_bank[tap];
    end
    if (request_address == FRAC_DELAY)
      selected = frac_delay;
    if (request_address == RATE)
      selected = rate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= reading;
  end

  always_ff @(posedge clk) begin
    if (reading)
      read_data <= selected;
  end

endmodule
