// Register port and clock crossing

module cluster_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,
  input  logic        clk,
  input  logic        rst_n_sync,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // cfg_clk side
  logic        port_req;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        cfg_rst;
  logic        clk_in_reset;
  logic        clk_in_reset_n;
  logic        ack_seen;
  logic        take_request;
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  // clk side
  logic        rst;
  logic        cfg_in_reset;
  logic        cfg_in_reset_n;
  logic        request_seen;
  logic        request_low_seen;
  logic        capture;
  logic        pending;
  logic        perform;
  logic        ack;
  logic [31:0] held_rdata;

  assign cfg_rst = !cfg_rst_n_sync;
  assign rst = !rst_n_sync;

  // Synchronizers
  sync_2ff u_clk_reset_sync (
    .clk    (cfg_clk),
    .bypass (1'b0),
    .d      (rst_n_sync),
    .q      (clk_in_reset_n)
  );

  sync_2ff u_ack_sync (
    .clk    (cfg_clk),
    .bypass (1'b0),
    .d      (ack),
    .q      (ack_seen)
  );

  sync_2ff u_cfg_reset_sync (
    .clk    (clk),
    .bypass (1'b0),
    .d      (cfg_rst_n_sync),
    .q      (cfg_in_reset_n)
  );

  sync_2ff u_request_sync (
    .clk    (clk),
    .bypass (1'b0),
    .d      (request),
    .q      (request_seen)
  );

  assign clk_in_reset = !clk_in_reset_n;
  assign cfg_in_reset = !cfg_in_reset_n;

  // Register the port with no logic in front of the flops. Such logic goes stale in
  // a Verilator run when the testbench drives the port after waiting in a class method,
  // and Yosys and synthesis split it out of the flops. This costs one cfg_clk cycle each way.
  always_ff @(posedge cfg_clk) begin
    port_req <= reg_req;
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // The cfg_clk side steps through four states, given by (request, reg_ack): idle (0, 0),
  // waiting for the clk side (1, 0), acknowledged (1, 1) and releasing (0, 1).
  // The request flop and the held word are not cleared by cfg_rst_n. A request that the clk
  // side has performed therefore stays raised through the reset and is acknowledged again
  // from the held result, never performed twice. The request falls during the reset only if
  // the host lowers reg_req.
  assign take_request = !request && !reg_ack && port_req && !ack_seen && !clk_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= request && port_req;
    end else if (request) begin
      if (!port_req) begin
        request <= 1'b0;
      end
    end else if (take_request) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request && !reg_ack && port_req && ack_seen) begin
      reg_ack <= 1'b1;
      reg_rdata <= held_rdata;
    end else if (!request && reg_ack && !ack_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the request word for the clk side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst && take_request) begin
      held_write <= port_write;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  // The clk side performs a request only if it has seen the request low since its own reset.
  // A request that is already high when the reset ends was in flight across the reset, so it
  // is acknowledged with zero data and not performed.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  // Capture the held word, then perform or refuse it in the next cycle
  assign capture = !pending && !ack && request_seen && !cfg_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      perform <= 1'b0;
      ack <= 1'b0;
    end else if (pending) begin
      pending <= 1'b0;
      ack <= !cfg_in_reset;
    end else if (capture) begin
      pending <= 1'b1;
      perform <= request_low_seen;
    end else if (ack && !request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && capture) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  assign access = pending && perform && !cfg_in_reset;

  // Keep the read result until the next request, so that it is stable whenever ack is seen
  always_ff @(posedge clk) begin
    if (pending && !cfg_in_reset) begin
      held_rdata <= (perform && !access_write) ? access_rdata : 32'd0;
    end
  end

endmodule
