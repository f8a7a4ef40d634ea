// Propagator cluster top level

module prop_cluster
  import prop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,

  input  logic                 inj_valid,
  input  logic [63:0]          inj_data,
  output logic                 inj_ready,

  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,

  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]           scan_out
);

  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;

  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic        enable;
  logic        drain_arm;
  logic        drain_pending;
  logic        padding;
  logic [11:0] strip_columns;
  logic [15:0] shot_scale;
  logic        in_dropped_event;
  logic        out_cell_event;
  logic        out_strip_event;
  logic        inj_overflow_event;

  // Cell and configuration chains, entry s feeding tile s
  logic [4:0]                 chain_valid;
  logic [4:0]                 chain_sof;
  logic [4:0]                 chain_pad;
  logic [4:0][WORD_BITS-1:0]  chain_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]                 cfg_chain_valid;
  logic [4:0][7:0]            cfg_chain_addr;
  logic [4:0][31:0]           cfg_chain_data;
  logic [3:0][3:0]            tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  logic [3:0]                 entry_valid;
  logic [3:0][ENTRY_BITS-1:0] entry;
  logic [3:0]                 credit_return;
  logic [3:0]                 inj_late_event;
  logic [3:0]                 tile_rst;
  logic [3:0]                 tile_inj_valid;
  logic [3:0][ENTRY_BITS-1:0] tile_inj_entry;
  logic [3:0]                 tile_inj_ready;
  logic [3:0]                 tile_inj_late;

  // Reset synchronizers
  sync_2ff u_rst_sync (
    .clk    (clk),
    .bypass (test_mode),
    .d      (rst_n),
    .q      (rst_n_sync)
  );

  sync_2ff u_cfg_rst_sync (
    .clk    (cfg_clk),
    .bypass (test_mode),
    .d      (cfg_rst_n),
    .q      (cfg_rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // Register port and register file
  cluster_register_port u_register_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n_sync (cfg_rst_n_sync),
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  cluster_register_file u_register_file (
    .clk                (clk),
    .rst                (rst),
    .access             (access),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .enable             (enable),
    .drain_arm          (drain_arm),
    .strip_columns      (strip_columns),
    .shot_scale         (shot_scale),
    .drain_pending      (drain_pending),
    .padding            (padding),
    .in_dropped_event   (in_dropped_event),
    .out_cell_event     (out_cell_event),
    .out_strip_event    (out_strip_event),
    .inj_late_event     (inj_late_event),
    .inj_overflow_event (inj_overflow_event),
    .cfg_valid          (cfg_chain_valid[0]),
    .cfg_addr           (cfg_chain_addr[0]),
    .cfg_data           (cfg_chain_data[0])
  );

  // Input stage
  cluster_input_stage u_input_stage (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .enable        (enable),
    .drain_arm     (drain_arm),
    .strip_columns (strip_columns),
    .tile_valid    (chain_valid[0]),
    .tile_sof      (chain_sof[0]),
    .tile_pad      (chain_pad[0]),
    .tile_data     (chain_data[0]),
    .drop_event    (in_dropped_event),
    .drain_pending (drain_pending),
    .padding       (padding)
  );

  // Injection unit
  cluster_injection_unit u_injection_unit (
    .clk            (clk),
    .rst            (rst),
    .inj_valid      (inj_valid),
    .inj_data       (inj_data),
    .inj_ready      (inj_ready),
    .shot_scale     (shot_scale),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .credit_return  (credit_return),
    .overflow_event (inj_overflow_event)
  );

  // Tiles, each with its own reset and injection link
  for (genvar s = 0; s < 4; s++) begin : g_tile
    // One register stage per 150 um or so of the south channel: one for tiles 0 and 1,
    // two for tiles 2 and 3
    cluster_tile_link #(
      .DEPTH (1 + s / 2)
    ) u_link (
      .clk            (clk),
      .rst            (rst),
      .entry_valid    (entry_valid[s]),
      .entry          (entry[s]),
      .credit_return  (credit_return[s]),
      .late_event     (inj_late_event[s]),
      .tile_rst       (tile_rst[s]),
      .tile_inj_valid (tile_inj_valid[s]),
      .tile_inj_entry (tile_inj_entry[s]),
      .tile_inj_ready (tile_inj_ready[s]),
      .tile_inj_late  (tile_inj_late[s])
    );

    prop_tile u_tile (
      .clk           (clk),
      .rst           (tile_rst[s]),
      .in_valid      (chain_valid[s]),
      .in_sof        (chain_sof[s]),
      .in_pad        (chain_pad[s]),
      .in_data       (chain_data[s]),
      .out_valid     (chain_valid[s + 1]),
      .out_sof       (chain_sof[s + 1]),
      .out_pad       (chain_pad[s + 1]),
      .out_data      (chain_data[s + 1]),
      .cfg_in_valid  (cfg_chain_valid[s]),
      .cfg_in_addr   (cfg_chain_addr[s]),
      .cfg_in_data   (cfg_chain_data[s]),
      .cfg_out_valid (cfg_chain_valid[s + 1]),
      .cfg_out_addr  (cfg_chain_addr[s + 1]),
      .cfg_out_data  (cfg_chain_data[s + 1]),
      .inj_valid     (tile_inj_valid[s]),
      .inj_entry     (tile_inj_entry[s]),
      .inj_ready     (tile_inj_ready[s]),
      .inj_late      (tile_inj_late[s]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (4'd0),
      .scan_out      (tile_scan_out[s])
    );
  end

  // Output stage
  cluster_output_stage u_output_stage (
    .clk           (clk),
    .rst           (rst),
    .tile_valid    (chain_valid[4]),
    .tile_sof      (chain_sof[4]),
    .tile_pad      (chain_pad[4]),
    .tile_data     (chain_data[4]),
    .strip_columns (strip_columns),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .cell_event    (out_cell_event),
    .strip_event   (out_strip_event)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
