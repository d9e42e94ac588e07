// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The macro does not define a read of the word being written. Both ports share
  // one clock in this design, so the collision is checked on the read clock and
  // the read data are made unknown.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // COLLISION CHECK
  // Enables are random until the design's reset has acted, so the check starts on the
  // first edge with both ports idle, which every reset gives. A Verilator build without
  // --assert skips it, and the unknown read data above still show a collision there.
  logic checking = 1'b0;

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      checking <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (checking && ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
      else $error("fakeregfile_128x64: read and write of address %0d at one edge", raddr_in);
    end
  end

endmodule
