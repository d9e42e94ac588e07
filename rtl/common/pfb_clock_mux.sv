// Static clock select built from kit cells so that constraints can name its output pin.
module pfb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select is static in each mode, so the AO22 needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
