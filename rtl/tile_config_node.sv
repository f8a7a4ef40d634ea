// Configuration node and Q-class table

module tile_config_node #(
  parameter int MECHANISMS = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic [7:0]                 in_address,
  input  logic [31:0]                in_data,
  output logic                       out_valid,
  output logic [7:0]                 out_address,
  output logic [31:0]                out_data,
  output logic [8*MECHANISMS*32-1:0] class_table
);

  logic [2:0] write_class;
  logic [1:0] write_mechanism;
  logic       table_write;

  // Register the chain
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_address <= in_address;
    out_data <= in_data;
  end

  // Decode table writes from the registered bus. Addresses from 32 up are
  // forwarded but not decoded, and unbuilt mechanisms are ignored.
  assign write_class = out_address[4:2];
  assign write_mechanism = out_address[1:0];
  assign table_write = out_valid && (out_address[7:5] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      class_table <= '0;
    end else if (table_write) begin
      for (int c = 0; c < 8; c++) begin
        for (int m = 0; m < MECHANISMS; m++) begin
          if (write_class == 3'(c) && write_mechanism == 2'(m)) begin
            class_table[(c * MECHANISMS + m) * 32 +: 32] <= out_data;
          end
        end
      end
    end
  end

endmodule
