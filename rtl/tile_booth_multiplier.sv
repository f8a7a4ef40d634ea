// Booth multiplier to carry-save form

module tile_booth_multiplier #(
  parameter int MULTIPLICAND_BITS = 20,
  parameter int MULTIPLIER_BITS = 16,
  parameter bit MULTIPLIER_SIGNED = 1'b0,
  parameter int PRODUCT_BITS = 44
) (
  input  logic signed [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic        [MULTIPLIER_BITS-1:0]   multiplier,
  output logic        [PRODUCT_BITS-1:0]      sum,
  output logic        [PRODUCT_BITS-1:0]      carry
);

  // An unsigned multiplier gets a zero sign bit, so its top digit is never negative
  localparam int EXTENDED_BITS = MULTIPLIER_SIGNED ? MULTIPLIER_BITS : MULTIPLIER_BITS + 1;
  localparam int DIGITS = (EXTENDED_BITS + 1) / 2;
  localparam int ROWS = MULTIPLIER_SIGNED ? DIGITS + 1 : DIGITS;

  logic [2*DIGITS:0]                 window;
  logic [PRODUCT_BITS-1:0]           single;
  logic [PRODUCT_BITS-1:0]           double;
  logic [DIGITS-1:0]                 negative;
  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;

  // Extend the multiplier and append the implicit zero below bit 0
  if (MULTIPLIER_SIGNED) begin : g_signed
    assign window = {{(2*DIGITS-MULTIPLIER_BITS){multiplier[MULTIPLIER_BITS-1]}}, multiplier, 1'b0};
  end else begin : g_unsigned
    assign window = {{(2*DIGITS-MULTIPLIER_BITS){1'b0}}, multiplier, 1'b0};
  end

  assign single = PRODUCT_BITS'(multiplicand);
  assign double = single << 1;

  // Select 0, 1 or 2 times the multiplicand for each radix-4 digit. A
  // negative row is inverted here, and its +1 is placed in the low bits of
  // the next row, which are zero.
  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0]              bits;
    logic                    one;
    logic                    two;
    logic [PRODUCT_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0] partial;

    assign bits = window[2*d +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    assign negative[d] = bits[2];
    assign magnitude = one ? single : (two ? double : '0);
    assign partial = (magnitude ^ {PRODUCT_BITS{negative[d]}}) << (2 * d);

    if (d == 0) begin : g_first
      assign rows[d] = partial;
    end else begin : g_next
      assign rows[d] = partial | (PRODUCT_BITS'(negative[d-1]) << (2 * d - 2));
    end
  end

  if (MULTIPLIER_SIGNED) begin : g_last_negative
    assign rows[DIGITS] = PRODUCT_BITS'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  tile_carry_save_tree #(
    .WIDTH (PRODUCT_BITS),
    .ROWS  (ROWS)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
