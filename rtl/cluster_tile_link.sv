// Pipelined reset and injection link to one tile

module cluster_tile_link
  import prop_pkg::*;
#(
  parameter int DEPTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  entry_valid,
  input  logic [ENTRY_BITS-1:0] entry,
  output logic                  credit_return,
  output logic                  late_event,

  output logic                  tile_rst,
  output logic                  tile_inj_valid,
  output logic [ENTRY_BITS-1:0] tile_inj_entry,
  input  logic                  tile_inj_ready,
  input  logic                  tile_inj_late
);

  logic [DEPTH-1:0]                 reset_stage;
  logic [DEPTH-1:0]                 valid_stage;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_stage;
  logic [DEPTH-1:0]                 ready_stage;
  logic [DEPTH-1:0]                 late_stage;

  // Reset and entries, in step so that no entry reaches a tile that is still in reset
  always_ff @(posedge clk) begin
    reset_stage[0] <= rst;
    for (int k = 1; k < DEPTH; k++) begin
      reset_stage[k] <= reset_stage[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage[0] <= entry_valid;
      for (int k = 1; k < DEPTH; k++) begin
        valid_stage[k] <= valid_stage[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entry_stage[0] <= entry;
    end
    for (int k = 1; k < DEPTH; k++) begin
      if (valid_stage[k - 1]) begin
        entry_stage[k] <= entry_stage[k - 1];
      end
    end
  end

  assign tile_rst = reset_stage[DEPTH - 1];
  assign tile_inj_valid = valid_stage[DEPTH - 1];
  assign tile_inj_entry = entry_stage[DEPTH - 1];

  // Credit and late pulses back from the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_stage <= '0;
      late_stage <= '0;
    end else begin
      ready_stage[0] <= tile_inj_ready;
      late_stage[0] <= tile_inj_late;
      for (int k = 1; k < DEPTH; k++) begin
        ready_stage[k] <= ready_stage[k - 1];
        late_stage[k] <= late_stage[k - 1];
      end
    end
  end

  assign credit_return = ready_stage[DEPTH - 1];
  assign late_event = late_stage[DEPTH - 1];

endmodule
