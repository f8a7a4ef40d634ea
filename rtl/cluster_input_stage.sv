// Cluster input stage

module cluster_input_stage
  import prop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,

  input  logic                 enable,
  input  logic                 drain_arm,
  input  logic [11:0]          strip_columns,

  output logic                 tile_valid,
  output logic                 tile_sof,
  output logic                 tile_pad,
  output logic [WORD_BITS-1:0] tile_data,

  output logic                 drop_event,
  output logic                 drain_pending,
  output logic                 padding
);

  logic                 port_valid;
  logic [WORD_BITS-1:0] port_data;
  logic                 port_in_reset;
  logic                 port_enable;
  logic                 port_drain_arm;
  logic [11:0]          last_strip_column;

  logic [6:0]  row;
  logic [11:0] column;
  logic        drain_armed;
  logic        at_boundary;
  logic        pad_start;
  logic        insert_pad;
  logic        take;
  logic        advance;
  logic        last_row;
  logic        last_column;

  logic                 stage2_valid;
  logic                 stage2_sof;
  logic                 stage2_pad;
  logic [WORD_BITS-1:0] stage2_data;

  // Stage 1: west port register
  // Load the port every cycle with no reset, enable or other logic in front of the flops.
  // Such logic goes stale in Verilator when the testbench drives the port from a class
  // method, and Yosys and synthesis split it out of the flops. port_in_reset stands in for
  // the reset of port_valid.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
  end

  // Delay the controls by one cycle so that each decision uses the state of the cycle in
  // which the cell arrived at the port. A write performed in cycle W then applies to cells
  // from cycle W + 1 on, and the cell of cycle W is dropped.
  always_ff @(posedge clk) begin
    port_in_reset <= rst;
    last_strip_column <= strip_columns - 12'd1;
    if (rst) begin
      port_enable <= 1'b0;
      port_drain_arm <= 1'b0;
    end else begin
      port_enable <= enable;
      port_drain_arm <= drain_arm;
    end
  end

  // Strip position and pad insertion
  assign at_boundary = (row == 7'd0) && (column == 12'd0) && !padding;
  // An arm that reaches the stage at a strip boundary starts the pads at once, so that a cell
  // arriving in the same cycle is dropped rather than starting a strip.
  assign pad_start = (drain_armed || port_drain_arm) && at_boundary;
  assign insert_pad = padding || pad_start;
  assign take = port_valid && port_enable && !port_in_reset && !insert_pad;
  assign advance = take || insert_pad;
  assign last_row = row == 7'(STRIP_ROWS - 1);
  assign last_column = insert_pad ? (column == 12'(PAD_COLUMNS - 1)) : (column == last_strip_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      column <= '0;
    end else if (advance) begin
      if (last_row) begin
        row <= '0;
        column <= last_column ? 12'd0 : column + 12'd1;
      end else begin
        row <= row + 7'd1;
      end
    end else if (!port_enable && !padding) begin
      // Give up a strip left unfinished by a disable, so that the next cell starts a strip
      row <= '0;
      column <= '0;
    end
  end

  // Drain state
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_armed <= 1'b0;
      padding <= 1'b0;
    end else begin
      if (pad_start) begin
        drain_armed <= 1'b0;
      end else if (port_drain_arm && !padding) begin
        drain_armed <= 1'b1;
      end
      if (pad_start) begin
        padding <= 1'b1;
      end else if (padding && last_row && last_column) begin
        padding <= 1'b0;
      end
    end
  end

  assign drain_pending = drain_armed || padding;

  // Count every cell that arrived outside reset and was not taken
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= port_valid && !port_in_reset && !take;
    end
  end

  // Stage 2: cells and pads
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_sof <= 1'b0;
      stage2_pad <= 1'b0;
    end else begin
      stage2_valid <= advance;
      stage2_sof <= advance && (row == 7'd0) && (column == 12'd0);
      stage2_pad <= insert_pad;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_data <= insert_pad ? '0 : port_data;
    end
  end

  // Stage 3: register beside tile 0
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
      tile_sof <= 1'b0;
      tile_pad <= 1'b0;
    end else begin
      tile_valid <= stage2_valid;
      tile_sof <= stage2_sof;
      tile_pad <= stage2_pad;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      tile_data <= stage2_data;
    end
  end

endmodule
