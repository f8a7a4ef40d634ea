// Cluster output stage

module cluster_output_stage
  import prop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 tile_valid,
  input  logic                 tile_sof,
  input  logic                 tile_pad,
  input  logic [WORD_BITS-1:0] tile_data,

  input  logic [11:0]          strip_columns,

  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,

  output logic                 cell_event,
  output logic                 strip_event
);

  logic                 stage1_valid;
  logic                 stage1_sof;
  logic                 stage1_pad;
  logic [WORD_BITS-1:0] stage1_data;
  logic                 stage1_real;

  logic                 stage2_valid;
  logic [WORD_BITS-1:0] stage2_data;

  logic [11:0] last_strip_column;
  logic [6:0]  row;
  logic [11:0] column;
  logic [6:0]  cell_row;
  logic [11:0] cell_column;
  logic        strip_done;
  logic        strip_pending;
  logic        strip_marker;

  // Stage 1: register beside tile 3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_sof <= 1'b0;
      stage1_pad <= 1'b0;
    end else begin
      stage1_valid <= tile_valid;
      stage1_sof <= tile_sof;
      stage1_pad <= tile_pad;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      stage1_data <= tile_data;
    end
  end

  // Drop pads
  assign stage1_real = stage1_valid && !stage1_pad;

  // Stage 2: real cells only
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_real;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_real) begin
      stage2_data <= stage1_data;
    end
  end

  // Keep a local copy of the strip length, which changes only while the cluster is disabled
  always_ff @(posedge clk) begin
    last_strip_column <= strip_columns - 12'd1;
  end

  // Track the strip position, restarting it on every first cell
  assign cell_row = stage1_sof ? 7'd0 : row;
  assign cell_column = stage1_sof ? 12'd0 : column;
  assign strip_done = (cell_row == 7'(STRIP_ROWS - 1)) && (cell_column == last_strip_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      column <= '0;
    end else if (stage1_real) begin
      if (cell_row == 7'(STRIP_ROWS - 1)) begin
        row <= '0;
        column <= strip_done ? 12'd0 : cell_column + 12'd1;
      end else begin
        row <= cell_row + 7'd1;
        column <= cell_column;
      end
    end
  end

  // Events for the counters
  // Take the cell event from the east port register, not from stage 1. An event register equal
  // to stage 2 was merged with it by synthesis, and the counters in the west region then pulled
  // the port's source register away from the east edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      strip_pending <= 1'b0;
      cell_event <= 1'b0;
      strip_event <= 1'b0;
    end else begin
      strip_pending <= stage1_real && strip_done;
      cell_event <= out_valid;
      strip_event <= strip_marker;
    end
  end

  // Stage 3: east port register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      strip_marker <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
      strip_marker <= strip_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      out_data <= stage2_data;
    end
  end

endmodule
