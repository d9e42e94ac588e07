// Wrapper of the 256 x 32 profile SRAM.
module pfb_profile_ram (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
