// Injection match and add

module tile_injection_match
  import prop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stage11_clk,
  input  logic                  stage12_clk,
  input  logic                  stage13_clk,
  input  logic                  valid10,
  input  logic                  valid11,
  input  logic                  strip_start10,
  input  logic                  pad10,
  input  logic signed [19:0]    pressure12,
  input  logic                  entry_valid,
  input  logic [ENTRY_BITS-1:0] entry,
  output logic signed [19:0]    pressure13,
  output logic                  entry_ready,
  output logic                  entry_late
);

  // Entry fields
  localparam int AMP_LOW = 0;
  localparam int ROW_LOW = 20;
  localparam int COLUMN_LOW = 27;
  localparam int SEGMENT_LOW = ENTRY_SEGMENT_LOW;
  localparam int END_BIT = ENTRY_END_BIT;

  logic [6:0] next_row;
  logic [3:0] segment_column;
  logic [SEGMENT_BITS-1:0] segment_number;
  logic       segment_open;
  logic       new_column;
  logic       new_segment;
  logic [3:0] cell_column;
  logic [SEGMENT_BITS-1:0] cell_segment;

  logic [6:0] row11;
  logic [3:0] column11;
  logic [SEGMENT_BITS-1:0] segment11;
  logic       real11;

  logic [ENTRY_BITS-1:0] slot [2];
  logic [1:0]            slot_valid;
  logic [1:0]            segment_equal;
  logic [1:0]            position_equal;
  logic [1:0]            position_before;
  logic [1:0]            retire;
  logic [1:0]            match;
  logic [1:0]            late;
  logic [1:0]            freed;
  logic [1:0]            kept;
  logic [1:0]            load;
  logic                  advance;
  logic                  evaluate;
  logic [1:0]            credits;
  logic [2:0]            credits_due;

  logic               hit12;
  logic signed [19:0] amplitude12;
  logic signed [19:0] injected;

  // Follow the position of the cell entering stage 11. Pads leave the
  // segment count alone because the host numbers segments of real cells.
  assign new_column = !pad10 && (next_row == 7'd0);
  assign new_segment = segment_open && (strip_start10 || (segment_column == 4'(SEGMENT_COLUMNS - 1)));

  always_comb begin
    cell_column = segment_column;
    cell_segment = segment_number;
    if (new_column && new_segment) begin
      cell_column = 4'd0;
      cell_segment = segment_number + 1'b1;
    end else if (new_column && segment_open) begin
      cell_column = segment_column + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_row <= 7'd0;
      segment_column <= 4'd0;
      segment_number <= '0;
      segment_open <= 1'b0;
    end else if (valid10) begin
      next_row <= next_row + 7'd1;
      segment_column <= cell_column;
      segment_number <= cell_segment;
      segment_open <= segment_open | new_column;
    end
  end

  always_ff @(posedge stage11_clk) begin
    row11 <= next_row;
    column11 <= cell_column;
    segment11 <= cell_segment;
    real11 <= !pad10;
  end

  // Compare both queue entries with the cell
  // The whole segment number is compared, so that a list that reaches the tile any number of
  // segments late is dropped as late and never taken for the current segment's.
  for (genvar s = 0; s < 2; s++) begin : g_compare
    assign segment_equal[s] = slot[s][SEGMENT_LOW +: SEGMENT_BITS] == segment11;
    assign position_equal[s] = {slot[s][COLUMN_LOW +: 4], slot[s][ROW_LOW +: 7]} == {column11, row11};
    assign position_before[s] = {slot[s][COLUMN_LOW +: 4], slot[s][ROW_LOW +: 7]} < {column11, row11};
  end

  // Handle the head, and the second entry once an end marker retires
  assign evaluate = valid11 && real11;

  assign retire[0] = evaluate && slot_valid[0] && slot[0][END_BIT] && !segment_equal[0];
  assign match[0] = evaluate && slot_valid[0] && !slot[0][END_BIT] && segment_equal[0] && position_equal[0];
  assign late[0] = evaluate && slot_valid[0] && !slot[0][END_BIT] && (!segment_equal[0] || position_before[0]);

  assign retire[1] = retire[0] && slot_valid[1] && slot[1][END_BIT] && !segment_equal[1];
  assign match[1] = retire[0] && slot_valid[1] && !slot[1][END_BIT] && segment_equal[1] && position_equal[1];
  assign late[1] = retire[0] && slot_valid[1] && !slot[1][END_BIT] && (!segment_equal[1] || position_before[1]);

  assign freed = retire | match | late;

  // Drop the freed entries and append the arriving one
  always_comb begin
    kept = slot_valid;
    if (freed[1]) begin
      kept = 2'b00;
    end else if (freed[0]) begin
      kept = {1'b0, slot_valid[1]};
    end
  end

  assign advance = freed[0] && !freed[1] && slot_valid[1];
  assign load[0] = entry_valid && !kept[0];
  assign load[1] = entry_valid && kept[0] && !kept[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= kept | load;
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      slot[0] <= entry;
    end else if (advance) begin
      slot[0] <= slot[1];
    end
    if (load[1]) begin
      slot[1] <= entry;
    end
  end

  // Return one credit a cycle for each freed slot
  assign credits_due = 3'(credits) + 3'(freed[0]) + 3'(freed[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'd0;
      entry_ready <= 1'b0;
      entry_late <= 1'b0;
    end else begin
      credits <= 2'(credits_due - 3'(credits_due != 3'd0));
      entry_ready <= credits_due != 3'd0;
      entry_late <= |late;
    end
  end

  // Add the matched amplitude two stages later, with saturation
  always_ff @(posedge stage12_clk) begin
    hit12 <= |match;
    amplitude12 <= match[0] ? $signed(slot[0][AMP_LOW +: 20]) : $signed(slot[1][AMP_LOW +: 20]);
  end

  tile_saturate #(
    .INPUT_BITS (21)
  ) u_saturate (
    .value  (21'(pressure12) + 21'(amplitude12)),
    .result (injected)
  );

  always_ff @(posedge stage13_clk) begin
    pressure13 <= hit12 ? injected : pressure12;
  end

endmodule
