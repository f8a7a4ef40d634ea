// Pressure window and stencil

module tile_window (
  input  logic               clk,
  input  logic               rst,
  input  logic               stage2_clk,
  input  logic               stage3_clk,
  input  logic               stage4_clk,
  input  logic               valid1,
  input  logic               valid2,
  input  logic               strip_start1,
  input  logic signed [19:0] pressure1,
  output logic signed [19:0] centre2,
  output logic signed [26:0] stencil4
);

  // Mask bits, one per neighbour
  localparam int NORTH_NEAR = 0;
  localparam int NORTH_FAR = 1;
  localparam int SOUTH_NEAR = 2;
  localparam int SOUTH_FAR = 3;
  localparam int WEST_NEAR = 4;
  localparam int WEST_FAR = 5;
  localparam int EAST_NEAR = 6;
  localparam int EAST_FAR = 7;

  logic [6:0] row1;
  logic       first_column;
  logic [4:0] column_start;
  logic [4:0] column_start_next;
  logic       wrapped;
  logic [3:0] neighbour_start;
  logic [7:0] edge_mask1;

  logic               [6:0]  row2;
  logic               [7:0]  edge_mask2;
  logic signed        [19:0] pressure2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               [63:0] near_word;
  logic               [63:0] far_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               [63:0] near_write;
  logic               [63:0] far_write;

  logic signed [19:0] column_tap [1:4];
  logic signed [19:0] east_far_delay [1:2];
  logic signed [19:0] east_near_delay [1:2];
  logic signed [19:0] west_near_delay [1:2];
  logic signed [19:0] west_far_delay [1:2];

  logic signed [19:0] north_near;
  logic signed [19:0] north_far;
  logic signed [19:0] south_near;
  logic signed [19:0] south_far;
  logic signed [19:0] west_near;
  logic signed [19:0] west_far;
  logic signed [19:0] east_near;
  logic signed [19:0] east_far;

  logic signed [21:0] near_sum3;
  logic signed [21:0] far_sum3;
  logic signed [19:0] south_far3;
  logic signed [26:0] centre_term3;
  logic signed [26:0] near_term;

  // Track the strip start of the last five columns
  always_comb begin
    column_start_next = column_start;
    if (row1 == 7'd0) begin
      column_start_next = {column_start[3:0], strip_start1 | first_column};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row1 <= 7'd0;
      first_column <= 1'b1;
      column_start <= 5'd0;
    end else if (valid1) begin
      row1 <= row1 + 7'd1;
      first_column <= 1'b0;
      column_start <= column_start_next;
    end
  end

  // Mask the neighbours of the output cell. It lies 258 cells back, so its
  // row is two below row1 and its column two back, or three back while row1
  // is 0 or 1.
  assign wrapped = row1 < 7'd2;
  assign neighbour_start = wrapped ? column_start_next[4:1] : column_start_next[3:0];

  assign edge_mask1[NORTH_NEAR] = row1 == 7'd2;
  assign edge_mask1[NORTH_FAR] = (row1 == 7'd2) || (row1 == 7'd3);
  assign edge_mask1[SOUTH_NEAR] = row1 == 7'd1;
  assign edge_mask1[SOUTH_FAR] = wrapped;
  assign edge_mask1[WEST_NEAR] = neighbour_start[2];
  assign edge_mask1[WEST_FAR] = neighbour_start[2] | neighbour_start[3];
  assign edge_mask1[EAST_NEAR] = neighbour_start[1];
  assign edge_mask1[EAST_FAR] = neighbour_start[1] | neighbour_start[0];

  // Stage 2 beside the macro read. The write address is reset to keep the
  // macro pins known.
  always_ff @(posedge clk) begin
    if (rst) begin
      row2 <= 7'd0;
    end else if (valid1) begin
      row2 <= row1;
    end
  end

  always_ff @(posedge stage2_clk) begin
    edge_mask2 <= edge_mask1;
    pressure2 <= pressure1;
  end

  // Read the prior columns of the row, then write them back shifted by one.
  // The near word holds columns -1 and -2, the far word columns -3 and -4.
  assign near_write = {24'd0, near_word[19:0], pressure2};
  assign far_write = {24'd0, far_word[19:0], near_word[39:20]};

  sram_2p_128x64 u_near (
    .clk           (clk),
    .read_enable   (valid1),
    .read_address  (row1),
    .read_data     (near_word),
    .write_enable  (valid2),
    .write_address (row2),
    .write_data    (near_write),
    .write_mask    ({24'd0, {40{1'b1}}})
  );

  sram_2p_128x64 u_far (
    .clk           (clk),
    .read_enable   (valid1),
    .read_address  (row1),
    .read_data     (far_word),
    .write_enable  (valid2),
    .write_address (row2),
    .write_data    (far_write),
    .write_mask    ({24'd0, {40{1'b1}}})
  );

  // Shift the centre column and delay the row taps by two cells
  always_ff @(posedge stage3_clk) begin
    column_tap[1] <= $signed(near_word[39:20]);
    column_tap[2] <= column_tap[1];
    column_tap[3] <= column_tap[2];
    column_tap[4] <= column_tap[3];
    east_far_delay[1] <= pressure2;
    east_far_delay[2] <= east_far_delay[1];
    east_near_delay[1] <= $signed(near_word[19:0]);
    east_near_delay[2] <= east_near_delay[1];
    west_near_delay[1] <= $signed(far_word[19:0]);
    west_near_delay[2] <= west_near_delay[1];
    west_far_delay[1] <= $signed(far_word[39:20]);
    west_far_delay[2] <= west_far_delay[1];
  end

  assign centre2 = column_tap[2];

  // Zero the neighbours outside the strip
  assign south_far = edge_mask2[SOUTH_FAR] ? 20'sd0 : $signed(near_word[39:20]);
  assign south_near = edge_mask2[SOUTH_NEAR] ? 20'sd0 : column_tap[1];
  assign north_near = edge_mask2[NORTH_NEAR] ? 20'sd0 : column_tap[3];
  assign north_far = edge_mask2[NORTH_FAR] ? 20'sd0 : column_tap[4];
  assign east_far = edge_mask2[EAST_FAR] ? 20'sd0 : east_far_delay[2];
  assign east_near = edge_mask2[EAST_NEAR] ? 20'sd0 : east_near_delay[2];
  assign west_near = edge_mask2[WEST_NEAR] ? 20'sd0 : west_near_delay[2];
  assign west_far = edge_mask2[WEST_FAR] ? 20'sd0 : west_far_delay[2];

  // Sum the neighbours at each distance. The macro output arrives late, so
  // the south far tap is only registered here and added in the next stage.
  always_ff @(posedge stage3_clk) begin
    near_sum3 <= 22'(north_near) + 22'(south_near) + 22'(west_near) + 22'(east_near);
    far_sum3 <= 22'(north_far) + 22'(west_far) + 22'(east_far);
    south_far3 <= south_far;
    centre_term3 <= (27'(column_tap[2]) <<< 6) - (27'(column_tap[2]) <<< 2);
  end

  // Form 16*near - far - 60*centre
  assign near_term = 27'(near_sum3) <<< 4;

  always_ff @(posedge stage4_clk) begin
    stencil4 <= near_term - 27'(far_sum3) - 27'(south_far3) - centre_term3;
  end

endmodule
