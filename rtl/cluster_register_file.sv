// Cluster register file

module cluster_register_file
  import prop_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic        enable,
  output logic        drain_arm,
  output logic [11:0] strip_columns,
  output logic [15:0] shot_scale,
  input  logic        drain_pending,
  input  logic        padding,

  input  logic        in_dropped_event,
  input  logic        out_cell_event,
  input  logic        out_strip_event,
  input  logic [3:0]  inj_late_event,
  input  logic        inj_overflow_event,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_STRIP_COLUMNS = 12'h003;
  localparam logic [11:0] ADDR_SHOT_SCALE = 12'h004;
  localparam logic [11:0] ADDR_FIRST_COUNTER = 12'h005;
  localparam logic [11:0] ADDR_LAST_COUNTER = 12'h00C;
  localparam logic [6:0]  QTABLE_PAGE = 7'h08;
  localparam int          COUNTERS = 8;
  localparam logic [31:0] ID_VALUE = 32'h5052_0000 + 32'(256 * MECHANISMS + 1);

  logic        write;
  logic        qtable_hit;
  logic [2:0]  qtable_class;
  logic [1:0]  qtable_mechanism;
  logic        qtable_built;
  logic        counter_hit;
  logic [2:0]  counter_select;
  logic        refused;
  logic        refuse;
  logic        qtable_accept;

  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][31:0] counter_value;

  logic [7:0][MECHANISMS-1:0][31:0] qtable;
  logic [31:0]                      qtable_view [32];

  // Decode
  assign write = access && access_write;
  assign qtable_hit = access_addr[11:5] == QTABLE_PAGE;
  assign qtable_class = access_addr[4:2];
  assign qtable_mechanism = access_addr[1:0];
  assign qtable_built = 32'(qtable_mechanism) < MECHANISMS;
  assign counter_hit = (access_addr >= ADDR_FIRST_COUNTER) && (access_addr <= ADDR_LAST_COUNTER);
  assign counter_select = 3'(access_addr - ADDR_FIRST_COUNTER);

  // Refuse table and strip writes while the cluster runs, and a strip length of zero
  assign refuse = write && ((qtable_hit && enable)
                         || ((access_addr == ADDR_STRIP_COLUMNS) && (enable || (access_wdata[11:0] == 12'd0))));
  assign qtable_accept = write && qtable_hit && !enable && qtable_built;

  // Control and configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      drain_arm <= 1'b0;
      strip_columns <= 12'd16;
      shot_scale <= 16'h1000;
    end else begin
      drain_arm <= write && (access_addr == ADDR_CONTROL) && access_wdata[1];
      if (write && (access_addr == ADDR_CONTROL)) begin
        enable <= access_wdata[0];
      end
      if (write && (access_addr == ADDR_STRIP_COLUMNS) && !refuse) begin
        strip_columns <= access_wdata[11:0];
      end
      if (write && (access_addr == ADDR_SHOT_SCALE)) begin
        shot_scale <= access_wdata[15:0];
      end
    end
  end

  // Sticky refusal, write 1 to clear
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (write && (access_addr == ADDR_STATUS) && access_wdata[3]) begin
      refused <= 1'b0;
    end
  end

  // Q-class table shadow
  for (genvar c = 0; c < 8; c++) begin : g_class
    for (genvar m = 0; m < MECHANISMS; m++) begin : g_mechanism
      always_ff @(posedge clk) begin
        if (rst) begin
          qtable[c][m] <= '0;
        end else if (qtable_accept && (qtable_class == 3'(c)) && (qtable_mechanism == 2'(m))) begin
          qtable[c][m] <= access_wdata;
        end
      end

      assign qtable_view[4 * c + m] = qtable[c][m];
    end

    // Read mechanisms that are not built as zero
    for (genvar m = MECHANISMS; m < 4; m++) begin : g_unbuilt
      assign qtable_view[4 * c + m] = '0;
    end
  end

  // Send every accepted table write once down the configuration chain
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= qtable_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (qtable_accept) begin
      cfg_addr <= {3'b000, access_addr[4:0]};
      cfg_data <= access_wdata;
    end
  end

  // Register the events, which come from all over the block
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_event <= '0;
    end else begin
      counter_event <= {inj_overflow_event, inj_late_event, out_strip_event, out_cell_event, in_dropped_event};
    end
  end

  // Counters, cleared by a write of any value
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign counter_clear[k] = write && counter_hit && (counter_select == 3'(k));

    cluster_counter u_counter (
      .clk   (clk),
      .rst   (rst),
      .clear (counter_clear[k]),
      .count (counter_event[k]),
      .value (counter_value[k])
    );
  end

  // Read
  always_comb begin
    access_rdata = '0;
    if (qtable_hit) begin
      access_rdata = qtable_view[access_addr[4:0]];
    end else if (counter_hit) begin
      access_rdata = counter_value[counter_select];
    end else begin
      case (access_addr)
        ADDR_ID: access_rdata = ID_VALUE;
        ADDR_CONTROL: access_rdata = {30'd0, drain_pending, enable};
        ADDR_STATUS: access_rdata = {28'd0, refused, padding, drain_pending, enable};
        ADDR_STRIP_COLUMNS: access_rdata = {20'd0, strip_columns};
        ADDR_SHOT_SCALE: access_rdata = {16'd0, shot_scale};
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
