// Integrated clock gate for a macro's clock pins, built from the kit's strongest latch-based
// ICG cell: a skew-line SRAM's two clock pins load it with 50 fF, beyond the smallest cell's
// 46 fF, which gave a 709 ps edge and 335 ps of delay at SS.
module pfb_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
