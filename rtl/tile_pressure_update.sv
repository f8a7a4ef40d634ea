// Pressure update

module tile_pressure_update (
  input  logic               stage7_clk,
  input  logic               stage8_clk,
  input  logic               stage9_clk,
  input  logic               stage10_clk,
  input  logic               stage11_clk,
  input  logic               stage12_clk,
  input  logic        [15:0] velocity6,
  input  logic signed [27:0] combined8,
  input  logic signed [19:0] centre8,
  input  logic signed [19:0] previous8,
  output logic signed [19:0] pressure12
);

  logic        [29:0] factor_sum;
  logic        [29:0] factor_carry;
  logic        [29:0] factor_sum7;
  logic        [29:0] factor_carry7;
  logic        [14:0] factor8;
  logic        [43:0] product_sum;
  logic        [43:0] product_carry;
  logic        [43:0] product_sum9;
  logic        [43:0] product_carry9;
  logic signed [21:0] base9;
  logic signed [43:0] product10;
  logic signed [21:0] base10;
  logic signed [25:0] update11;
  logic signed [19:0] saturated;

  // Divide v2 by 12 with a constant multiply over two stages
  tile_booth_multiplier #(
    .MULTIPLICAND_BITS (17),
    .MULTIPLIER_BITS   (14),
    .MULTIPLIER_SIGNED (1'b0),
    .PRODUCT_BITS      (30)
  ) u_factor (
    .multiplicand ({1'b0, velocity6}),
    .multiplier   (14'd10923),
    .sum          (factor_sum),
    .carry        (factor_carry)
  );

  always_ff @(posedge stage7_clk) begin
    factor_sum7 <= factor_sum;
    factor_carry7 <= factor_carry;
  end

  always_ff @(posedge stage8_clk) begin
    factor8 <= 15'((factor_sum7 + factor_carry7) >> 15);
  end

  // Reduce c*(S + 12R) to carry-save form
  tile_booth_multiplier #(
    .MULTIPLICAND_BITS (28),
    .MULTIPLIER_BITS   (15),
    .MULTIPLIER_SIGNED (1'b0),
    .PRODUCT_BITS      (44)
  ) u_product (
    .multiplicand (combined8),
    .multiplier   (factor8),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // Register the rows beside 2*p0 - p_prev
  always_ff @(posedge stage9_clk) begin
    product_sum9 <= product_sum;
    product_carry9 <= product_carry;
    base9 <= (22'(centre8) <<< 1) - 22'(previous8);
  end

  // Add the two rows modulo 2**44, where the product always fits
  always_ff @(posedge stage10_clk) begin
    product10 <= $signed(product_sum9 + product_carry9);
    base10 <= base9;
  end

  // Add the scaled product to 2*p0 - p_prev
  always_ff @(posedge stage11_clk) begin
    update11 <= 26'(base10) + 26'(product10 >>> 18);
  end

  // Saturate p(n+1)
  tile_saturate #(
    .INPUT_BITS (26)
  ) u_saturate (
    .value  (update11),
    .result (saturated)
  );

  always_ff @(posedge stage12_clk) begin
    pressure12 <= saturated;
  end

endmodule
