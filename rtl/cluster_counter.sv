// Saturating event counter

module cluster_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic at_maximum;

  assign at_maximum = &value;

  // Let a clear win over an event in the same cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      value <= '0;
    end else if (count && !at_maximum) begin
      value <= value + 32'd1;
    end
  end

endmodule
