// Propagator tile

module prop_tile
  import prop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_pad,
  // Reserved bits and the fields of unbuilt mechanisms are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]  in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  out_valid,
  output logic                  out_sof,
  output logic                  out_pad,
  output logic [WORD_BITS-1:0]  out_data,
  input  logic                  cfg_in_valid,
  input  logic [7:0]            cfg_in_addr,
  input  logic [31:0]           cfg_in_data,
  output logic                  cfg_out_valid,
  output logic [7:0]            cfg_out_addr,
  output logic [31:0]           cfg_out_data,
  input  logic                  inj_valid,
  input  logic [ENTRY_BITS-1:0] inj_entry,
  output logic                  inj_ready,
  output logic                  inj_late,
  input  logic                  scan_en,
  // Scan is inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  localparam int STAGES = 14;
  localparam int MEMORY_BITS = FIELD_BITS * MECHANISMS;
  localparam int CELL_BITS = FIELD_BITS + MEMORY_BITS + V2_BITS + Q_BITS + 2;
  localparam int SIDE_BITS = FIELD_BITS + V2_BITS + Q_BITS + 2;

  // Cell word fields
  localparam int PRESSURE_LOW = 0;
  localparam int PREVIOUS_LOW = 20;
  localparam int MEMORY_LOW = 40;
  localparam int VELOCITY_LOW = 100;
  localparam int CLASS_LOW = 116;

  logic [STAGES:1] valid;
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;
  logic [8:0]      taken;
  logic            primed;

  logic signed [19:0]   pressure1;
  logic                 strip_start1;
  logic [CELL_BITS-1:0] cell1;
  logic [CELL_BITS-1:0] delayed_cell;
  logic signed [19:0]   centre2;
  logic signed [26:0]   stencil4;

  logic [FIELD_BITS-1:0]  delayed_previous;
  logic [MEMORY_BITS-1:0] delayed_memory;
  logic [V2_BITS-1:0]     delayed_velocity;
  logic [Q_BITS-1:0]      delayed_class;
  logic                   delayed_sof;
  logic                   delayed_pad;

  logic [SIDE_BITS-1:0]   side [3:13];
  logic signed [19:0]     centre [3:13];
  logic [V2_BITS-1:0]     velocity [3:13];
  logic [Q_BITS-1:0]      class_index [3:13];
  logic                   sof [3:13];
  logic                   pad [3:13];
  logic [FIELD_BITS-1:0]  previous [3:8];
  logic [MEMORY_BITS-1:0] memory [3:4];
  logic [MEMORY_BITS-1:0] new_memory [7:13];

  logic [8*MECHANISMS*32-1:0] class_table;
  logic signed [27:0]         combined8;
  logic signed [19:0]         pressure12;
  logic signed [19:0]         pressure13;

  // Valid bits, one per register stage
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid[1] <= in_valid;
      valid[2] <= valid[1];
      valid[3] <= valid[2] & primed;
      valid[STAGES:4] <= valid[STAGES-1:3];
    end
  end

  // Count the first 258 cells, whose results are not emitted
  assign primed = taken == 9'(ALIGN_CELLS);

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 9'd0;
    end else if (valid[2] && !primed) begin
      taken <= taken + 9'd1;
    end
  end

  // Gate each stage by the valid bit of the stage before
  assign stage_enable = {valid[STAGES-1:1], in_valid};

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_clock
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Input port register
  always_ff @(posedge stage_clk[1]) begin
    pressure1 <= $signed(in_data[PRESSURE_LOW +: FIELD_BITS]);
    strip_start1 <= in_sof;
    cell1 <= {in_pad, in_sof, in_data[CLASS_LOW +: Q_BITS], in_data[VELOCITY_LOW +: V2_BITS], in_data[MEMORY_LOW +: MEMORY_BITS], in_data[PREVIOUS_LOW +: FIELD_BITS]};
  end

  // Window and stencil
  tile_window u_window (
    .clk          (clk),
    .rst          (rst),
    .stage2_clk   (stage_clk[2]),
    .stage3_clk   (stage_clk[3]),
    .stage4_clk   (stage_clk[4]),
    .valid1       (valid[1]),
    .valid2       (valid[2]),
    .strip_start1 (strip_start1),
    .pressure1    (pressure1),
    .centre2      (centre2),
    .stencil4     (stencil4)
  );

  // Other fields through the center delay
  tile_center_delay #(
    .CELL_BITS (CELL_BITS),
    .MACROS    (MECHANISMS + 1)
  ) u_center_delay (
    .clk          (clk),
    .rst          (rst),
    .stage2_clk   (stage_clk[2]),
    .stage3_clk   (stage_clk[3]),
    .valid1       (valid[1]),
    .valid2       (valid[2]),
    .cell1        (cell1),
    .delayed_cell (delayed_cell)
  );

  assign {delayed_pad, delayed_sof, delayed_class, delayed_velocity, delayed_memory, delayed_previous} = delayed_cell;

  // Carry the cell fields alongside the arithmetic
  tile_stage_register #(
    .WIDTH (SIDE_BITS)
  ) u_side (
    .clk (stage_clk[3]),
    .d   ({delayed_pad, delayed_sof, delayed_class, delayed_velocity, centre2}),
    .q   (side[3])
  );

  tile_stage_register #(
    .WIDTH (FIELD_BITS)
  ) u_previous (
    .clk (stage_clk[3]),
    .d   (delayed_previous),
    .q   (previous[3])
  );

  tile_stage_register #(
    .WIDTH (MEMORY_BITS)
  ) u_memory (
    .clk (stage_clk[3]),
    .d   (delayed_memory),
    .q   (memory[3])
  );

  for (genvar s = 4; s <= 13; s++) begin : g_side
    tile_stage_register #(
      .WIDTH (SIDE_BITS)
    ) u_side (
      .clk (stage_clk[s]),
      .d   (side[s-1]),
      .q   (side[s])
    );
  end

  for (genvar s = 4; s <= 8; s++) begin : g_previous
    tile_stage_register #(
      .WIDTH (FIELD_BITS)
    ) u_previous (
      .clk (stage_clk[s]),
      .d   (previous[s-1]),
      .q   (previous[s])
    );
  end

  tile_stage_register #(
    .WIDTH (MEMORY_BITS)
  ) u_memory_next (
    .clk (stage_clk[4]),
    .d   (memory[3]),
    .q   (memory[4])
  );

  for (genvar s = 8; s <= 13; s++) begin : g_new_memory
    tile_stage_register #(
      .WIDTH (MEMORY_BITS)
    ) u_new_memory (
      .clk (stage_clk[s]),
      .d   (new_memory[s-1]),
      .q   (new_memory[s])
    );
  end

  for (genvar s = 3; s <= 13; s++) begin : g_side_fields
    assign {pad[s], sof[s], class_index[s], velocity[s], centre[s]} = side[s];
  end

  // Configuration chain and Q-class table
  tile_config_node #(
    .MECHANISMS (MECHANISMS)
  ) u_config (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (cfg_in_valid),
    .in_address  (cfg_in_addr),
    .in_data     (cfg_in_data),
    .out_valid   (cfg_out_valid),
    .out_address (cfg_out_addr),
    .out_data    (cfg_out_data),
    .class_table (class_table)
  );

  // Memory variables and pressure
  tile_memvar_update #(
    .MECHANISMS (MECHANISMS)
  ) u_memvar (
    .stage4_clk  (stage_clk[4]),
    .stage5_clk  (stage_clk[5]),
    .stage6_clk  (stage_clk[6]),
    .stage7_clk  (stage_clk[7]),
    .stage8_clk  (stage_clk[8]),
    .class_table (class_table),
    .class3      (class_index[3]),
    .stencil4    (stencil4),
    .memory4     (memory[4]),
    .memory7     (new_memory[7]),
    .combined8   (combined8)
  );

  tile_pressure_update u_pressure (
    .stage7_clk  (stage_clk[7]),
    .stage8_clk  (stage_clk[8]),
    .stage9_clk  (stage_clk[9]),
    .stage10_clk (stage_clk[10]),
    .stage11_clk (stage_clk[11]),
    .stage12_clk (stage_clk[12]),
    .velocity6   (velocity[6]),
    .combined8   (combined8),
    .centre8     (centre[8]),
    .previous8   (previous[8]),
    .pressure12  (pressure12)
  );

  // Injection
  tile_injection_match u_injection (
    .clk           (clk),
    .rst           (rst),
    .stage11_clk   (stage_clk[11]),
    .stage12_clk   (stage_clk[12]),
    .stage13_clk   (stage_clk[13]),
    .valid10       (valid[10]),
    .valid11       (valid[11]),
    .strip_start10 (sof[10]),
    .pad10         (pad[10]),
    .pressure12    (pressure12),
    .entry_valid   (inj_valid),
    .entry         (inj_entry),
    .pressure13    (pressure13),
    .entry_ready   (inj_ready),
    .entry_late    (inj_late)
  );

  // Output port register
  always_ff @(posedge stage_clk[STAGES]) begin
    out_data <= WORD_BITS'({class_index[13], velocity[13], (3 * FIELD_BITS)'(new_memory[13]), centre[13], pressure13});
  end

  // Hold the flags low between cells
  always_ff @(posedge clk) begin
    if (rst) begin
      out_sof <= 1'b0;
      out_pad <= 1'b0;
    end else begin
      out_sof <= valid[13] & sof[13];
      out_pad <= valid[13] & pad[13];
    end
  end

  assign out_valid = valid[STAGES];
  assign scan_out = 4'd0;

endmodule
