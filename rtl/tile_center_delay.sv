// Center delay of 258 cells

module tile_center_delay #(
  parameter int CELL_BITS = 81,
  parameter int MACROS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stage2_clk,
  input  logic                 stage3_clk,
  input  logic                 valid1,
  input  logic                 valid2,
  input  logic [CELL_BITS-1:0] cell1,
  output logic [CELL_BITS-1:0] delayed_cell
);

  localparam int WORD_BITS = 64 * MACROS;
  localparam int PAIR_BITS = 2 * CELL_BITS;

  logic [7:0]           read_count;
  logic [7:0]           count2;
  logic [CELL_BITS-1:0] cell2;
  logic [CELL_BITS-1:0] pair_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] write_mask;
  logic                 write_enable;
  logic [CELL_BITS-1:0] read_cell;
  logic [CELL_BITS-1:0] first_stage;

  // Count cells to address the pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 8'd0;
      count2 <= 8'd0;
    end else if (valid1) begin
      read_count <= read_count + 8'd1;
      count2 <= read_count;
    end
  end

  always_ff @(posedge stage2_clk) begin
    cell2 <= cell1;
  end

  // Hold the even cell until its pair is complete
  always_ff @(posedge stage3_clk) begin
    if (!count2[0]) begin
      pair_low <= cell2;
    end
  end

  // Write the pair one cycle after its last read, so the read address is
  // always one word ahead and no word is read and written in one cycle.
  assign write_enable = valid2 & count2[0];
  assign write_word = WORD_BITS'({cell2, pair_low});
  assign write_mask = WORD_BITS'({PAIR_BITS{1'b1}});

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (valid1),
      .read_address  (read_count[7:1]),
      .read_data     (read_word[64*macro +: 64]),
      .write_enable  (write_enable),
      .write_address (count2[7:1]),
      .write_data    (write_word[64*macro +: 64]),
      .write_mask    (write_mask[64*macro +: 64])
    );
  end

  // Pick the cell 256 back and delay it by two more cells
  assign read_cell = count2[0] ? read_word[CELL_BITS +: CELL_BITS] : read_word[0 +: CELL_BITS];

  always_ff @(posedge stage3_clk) begin
    first_stage <= read_cell;
    delayed_cell <= first_stage;
  end

endmodule
