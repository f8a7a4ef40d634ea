// Carry-save adder tree

module tile_carry_save_tree #(
  parameter int WIDTH = 44,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Compress each group of three rows into two
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign next_rows[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    tile_carry_save_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT_ROWS)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
