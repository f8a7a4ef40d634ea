// Memory-variable update

module tile_memvar_update #(
  parameter int MECHANISMS = 2
) (
  input  logic                        stage4_clk,
  input  logic                        stage5_clk,
  input  logic                        stage6_clk,
  input  logic                        stage7_clk,
  input  logic                        stage8_clk,
  input  logic [8*MECHANISMS*32-1:0]  class_table,
  input  logic [2:0]                  class3,
  input  logic signed [26:0]          stencil4,
  input  logic [MECHANISMS-1:0][19:0] memory4,
  output logic [MECHANISMS-1:0][19:0] memory7,
  output logic signed [27:0]          combined8
);

  logic        [15:0] decay4 [MECHANISMS];
  logic        [15:0] gain4 [MECHANISMS];
  logic        [43:0] decay_sum [MECHANISMS];
  logic        [43:0] decay_carry [MECHANISMS];
  logic        [43:0] gain_sum [MECHANISMS];
  logic        [43:0] gain_carry [MECHANISMS];
  logic        [43:0] decay_sum5 [MECHANISMS];
  logic        [43:0] decay_carry5 [MECHANISMS];
  logic        [43:0] gain_sum5 [MECHANISMS];
  logic        [43:0] gain_carry5 [MECHANISMS];
  logic signed [43:0] total6 [MECHANISMS];
  logic signed [19:0] saturated [MECHANISMS];
  logic signed [21:0] partial_sum [MECHANISMS];
  logic signed [21:0] memory_sum7;
  logic signed [26:0] stencil5;
  logic signed [26:0] stencil6;
  logic signed [26:0] stencil7;

  // Look up the decay a and gain b of the cell's class
  always_ff @(posedge stage4_clk) begin
    for (int m = 0; m < MECHANISMS; m++) begin
      decay4[m] <= class_table[(class3 * MECHANISMS + m) * 32 +: 16];
      gain4[m] <= class_table[(class3 * MECHANISMS + m) * 32 + 16 +: 16];
    end
  end

  // Reduce 16*a*r and b*S to carry-save form
  for (genvar m = 0; m < MECHANISMS; m++) begin : g_product
    tile_booth_multiplier #(
      .MULTIPLICAND_BITS (24),
      .MULTIPLIER_BITS   (16),
      .MULTIPLIER_SIGNED (1'b0),
      .PRODUCT_BITS      (44)
    ) u_decay (
      .multiplicand ({$signed(memory4[m]), 4'd0}),
      .multiplier   (decay4[m]),
      .sum          (decay_sum[m]),
      .carry        (decay_carry[m])
    );

    tile_booth_multiplier #(
      .MULTIPLICAND_BITS (27),
      .MULTIPLIER_BITS   (16),
      .MULTIPLIER_SIGNED (1'b1),
      .PRODUCT_BITS      (44)
    ) u_gain (
      .multiplicand (stencil4),
      .multiplier   (gain4[m]),
      .sum          (gain_sum[m]),
      .carry        (gain_carry[m])
    );
  end

  // Register both pairs of rows
  always_ff @(posedge stage5_clk) begin
    for (int m = 0; m < MECHANISMS; m++) begin
      decay_sum5[m] <= decay_sum[m];
      decay_carry5[m] <= decay_carry[m];
      gain_sum5[m] <= gain_sum[m];
      gain_carry5[m] <= gain_carry[m];
    end
    stencil5 <= stencil4;
  end

  // Add the four rows modulo 2**44, where T always fits
  always_ff @(posedge stage6_clk) begin
    for (int m = 0; m < MECHANISMS; m++) begin
      total6[m] <= decay_sum5[m] + decay_carry5[m] + gain_sum5[m] + gain_carry5[m];
    end
    stencil6 <= stencil5;
  end

  // Shift, saturate and sum the new memory variables
  for (genvar m = 0; m < MECHANISMS; m++) begin : g_saturate
    tile_saturate #(
      .INPUT_BITS (24)
    ) u_saturate (
      .value  (total6[m][43:20]),
      .result (saturated[m])
    );
  end

  always_comb begin
    partial_sum[0] = 22'(saturated[0]);
    for (int m = 1; m < MECHANISMS; m++) begin
      partial_sum[m] = partial_sum[m-1] + 22'(saturated[m]);
    end
  end

  always_ff @(posedge stage7_clk) begin
    for (int m = 0; m < MECHANISMS; m++) begin
      memory7[m] <= saturated[m];
    end
    memory_sum7 <= partial_sum[MECHANISMS-1];
    stencil7 <= stencil6;
  end

  // Form S + 12*R for the pressure update
  always_ff @(posedge stage8_clk) begin
    combined8 <= 28'(stencil7) + (28'(memory_sum7) <<< 3) + (28'(memory_sum7) <<< 2);
  end

endmodule
