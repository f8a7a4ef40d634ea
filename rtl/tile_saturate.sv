// Saturation to 20 bits

module tile_saturate #(
  parameter int INPUT_BITS = 24
) (
  input  logic signed [INPUT_BITS-1:0] value,
  output logic signed [19:0]           result
);

  logic sign;
  logic [INPUT_BITS-21:0] upper;

  assign sign = value[INPUT_BITS-1];
  assign upper = value[INPUT_BITS-2:19];

  always_comb begin
    if (!sign && (|upper)) begin
      result = 20'sh7FFFF;
    end else if (sign && !(&upper)) begin
      result = 20'sh80000;
    end else begin
      result = value[19:0];
    end
  end

endmodule
