// Carry-save adder tree that reduces a set of rows to fewer rows with the same sum modulo 2^WIDTH.
module pfb_lane_csa_tree #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 16,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

  if (ROWS <= OUT_ROWS) begin : g_done

    for (genvar row = 0; row < OUT_ROWS; row++) begin : g_row
      if (row < ROWS) begin : g_pass
        assign rows_out[row] = rows_in[row];
      end else begin : g_zero
        assign rows_out[row] = '0;
      end
    end

  end else begin : g_level

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // FULL ADDER LEVEL
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign next_rows[2*group] = a ^ b ^ c;
      assign next_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 0; row < ROWS % 3; row++) begin : g_left
      assign next_rows[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end

    pfb_lane_csa_tree #(
      .ROWS     (NEXT_ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (OUT_ROWS)
    ) u_next (
      .rows_in  (next_rows),
      .rows_out (rows_out)
    );

  end

endmodule
