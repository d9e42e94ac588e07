// Wrapper of the skew-line register file macro on one clock, behind a clock gate.
module pfb_skew_ram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // CLOCK GATE
  // The macro's view books its internal power on every edge of its two clock pins, read or
  // not, so the gate passes only the edges that clock_enable marks. It must be high in every
  // cycle in which either port is enabled. The macro is not in a scan chain, so the test
  // enable stays low.
  logic ram_clk;

  pfb_macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (ram_clk),
    .wclk      (ram_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
