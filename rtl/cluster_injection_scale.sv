// Injection amplitude scale

module cluster_injection_scale
  import prop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  fetch_valid,
  input  logic [1:0]            fetch_tile,
  input  logic                  fetch_end,
  input  logic [ENTRY_BITS-1:0] read_word,
  input  logic [15:0]           shot_scale,

  output logic                  entry_valid,
  output logic [1:0]            entry_tile,
  output logic                  entry_end,
  output logic [ENTRY_BITS-1:0] entry
);

  localparam int AMP_MAX = (1 << (FIELD_BITS - 1)) - 1;
  localparam int AMP_MIN = -(1 << (FIELD_BITS - 1));

  logic       read_valid;
  logic [1:0] read_tile;
  logic       read_end;

  logic                  word_valid;
  logic [1:0]            word_tile;
  logic                  word_end;
  logic [ENTRY_BITS-1:0] word;

  logic [15:0]                    scale;
  logic signed [FIELD_BITS-1:0]   amplitude;
  logic                           product_valid;
  logic [1:0]                     product_tile;
  logic                           product_end;
  logic [3:0][24:0]               partial;
  logic [ENTRY_BITS-1:FIELD_BITS] product_fields;

  logic                           sum_valid;
  logic [1:0]                     sum_tile;
  logic                           sum_end;
  logic [1:0][29:0]               pair_sum;
  logic [ENTRY_BITS-1:FIELD_BITS] sum_fields;

  logic signed [36:0]           product;
  logic signed [24:0]           shifted;
  logic signed [FIELD_BITS-1:0] saturated;

  // Read stage: the macro returns the word one cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_tile <= fetch_tile;
      read_end <= fetch_end;
    end
  end

  // Word stage: register the macro output before any arithmetic
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      word_tile <= read_tile;
      word_end <= read_end;
      word <= read_word;
    end
  end

  // Keep a local copy of the scale beside the multiplier to take the fanout off the path
  always_ff @(posedge clk) begin
    scale <= shot_scale;
  end

  // Multiply stage: four 20x4 partial products
  assign amplitude = word[FIELD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      product_tile <= word_tile;
      product_end <= word_end;
      product_fields <= word[ENTRY_BITS-1:FIELD_BITS];
      for (int k = 0; k < 4; k++) begin
        partial[k] <= 25'(amplitude * $signed({1'b0, scale[4 * k +: 4]}));
      end
    end
  end

  // Sum stage: add the partial products in pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_tile <= product_tile;
      sum_end <= product_end;
      sum_fields <= product_fields;
      for (int k = 0; k < 2; k++) begin
        pair_sum[k] <= 30'($signed(partial[2 * k])) + (30'($signed(partial[2 * k + 1])) <<< 4);
      end
    end
  end

  // Saturate stage: final sum, floor shift by 12 and clamp to 20 bits
  assign product = 37'($signed(pair_sum[0])) + (37'($signed(pair_sum[1])) <<< 8);
  assign shifted = 25'(product >>> 12);

  always_comb begin
    if (shifted > 25'(AMP_MAX)) begin
      saturated = FIELD_BITS'(AMP_MAX);
    end else if (shifted < 25'(AMP_MIN)) begin
      saturated = FIELD_BITS'(AMP_MIN);
    end else begin
      saturated = shifted[FIELD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      entry_tile <= sum_tile;
      entry_end <= sum_end;
      entry <= {sum_fields, saturated};
    end
  end

endmodule
