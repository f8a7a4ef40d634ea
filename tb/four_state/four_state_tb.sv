// Four-state reset testbench

module four_state_tb;

  localparam int Cycles = 1200;
  localparam int ResetCfgCycles = 6;

  reg clk;
  reg cfg_clk;
  integer cycle;
  integer since_release;
  reg checking;
  reg released;
  integer unknown_controls;
  integer unknown_data;
  integer seed;

  // Report an unknown bit on a watched output
  task automatic report(input [8*16-1:0] name, input is_control);
    begin
      if (is_control) unknown_controls = unknown_controls + 1;
      else unknown_data = unknown_data + 1;
      if (unknown_controls + unknown_data <= 20) begin
        $display("cycle %0d: %0s is unknown%0s", cycle, name, is_control ? "" : " while valid");
      end
    end
  endtask

  // Run the clk domain at ten time units and cfg_clk at 85, so the two drift against each other
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #42 cfg_clk = 1'b1;
      #43 cfg_clk = 1'b0;
    end
  end

`ifdef CLUSTER
  reg          rst_n;
  reg          cfg_rst_n;
  reg          in_valid;
  reg  [127:0] in_data;
  reg          inj_valid;
  reg  [63:0]  inj_data;
  wire         inj_ready;
  wire         out_valid;
  wire [127:0] out_data;
  reg          reg_req;
  reg          reg_write;
  reg  [11:0]  reg_addr;
  reg  [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [4:0]   scan_out;
  reg          enabled;

  prop_cluster dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .inj_valid (inj_valid),
    .inj_data  (inj_data),
    .inj_ready (inj_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (5'd0),
    .scan_out  (scan_out)
  );

  // Watch the control outputs every cycle, and the data outputs while valid
  always @(negedge clk) begin
    if (checking) begin
      if ((^inj_ready) === 1'bx) report("inj_ready", 1);
      if ((^out_valid) === 1'bx) report("out_valid", 1);
      if ((^reg_ack) === 1'bx) report("reg_ack", 1);
      if (out_valid === 1'b1 && (^out_data) === 1'bx) report("out_data", 0);
      if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx) report("reg_rdata", 0);
    end
  end

  // Make one four-phase register access
  task automatic access(input write, input [11:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(negedge cfg_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 40) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("FAIL: no acknowledge for register 0x%03h after %0d cfg_clk cycles", address, wait_cycles);
        unknown_controls = unknown_controls + 1;
      end else begin
        $display("cycle %0d: %0s 0x%03h, read data %h", cycle, write ? "wrote" : "read", address, reg_rdata);
      end
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 40) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  // Injection words of segment 0: one entry for step 0, then the four end markers
  reg [63:0] words [5];
  integer word_index;
  reg offered;

  initial begin
    words[0] = {30'd0, 1'b0, 2'd0, 4'd1, 7'd3, 20'd1000};
    words[1] = {30'd0, 1'b1, 2'd0, 31'd0};
    words[2] = {30'd0, 1'b1, 2'd0, 31'd0};
    words[3] = {30'd0, 1'b1, 2'd0, 31'd0};
    words[4] = {30'd0, 1'b1, 2'd0, 31'd0};
  end

  // Drive the clk-domain inputs between edges, once the cluster is enabled
  integer cells_sent;
  always @(negedge clk) begin
    if (offered) word_index = word_index + 1;
    offered = enabled && word_index < 5 && cycle % 7 != 3 && inj_ready === 1'b1;
    inj_valid <= enabled && word_index < 5 && cycle % 7 != 3;
    inj_data <= word_index < 5 ? words[word_index] : 64'd0;
    if (enabled && cells_sent < 40 && $random(seed) % 2 == 0) begin
      in_valid <= 1'b1;
      in_data <= {9'd0, 3'($random(seed)), 16'($random(seed)), 20'd0, 20'($random(seed)), 20'($random(seed)),
                  20'($random(seed)), 20'($random(seed))};
      cells_sent = cells_sent + 1;
    end else begin
      in_valid <= 1'b0;
      in_data <= 128'd0;
    end
  end

  // Count the cycles in which each control output is high
  integer high_inj_ready;
  integer high_out_valid;
  integer high_reg_ack;
  initial begin
    high_inj_ready = 0;
    high_out_valid = 0;
    high_reg_ack = 0;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (inj_ready === 1'b1) high_inj_ready = high_inj_ready + 1;
      if (out_valid === 1'b1) high_out_valid = high_out_valid + 1;
      if (reg_ack === 1'b1) high_reg_ack = high_reg_ack + 1;
    end
  end

  task automatic report_activity;
    $display("cycles high: inj_ready %0d, out_valid %0d, reg_ack %0d", high_inj_ready, high_out_valid, high_reg_ack);
  endtask

  // Reset both domains, then configure and enable the cluster
  initial begin
    seed = 1;
    cycle = 0;
    since_release = 0;
    checking = 1'b0;
    released = 1'b0;
    enabled = 1'b0;
    unknown_controls = 0;
    unknown_data = 0;
    word_index = 0;
    offered = 1'b0;
    cells_sent = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 128'd0;
    inj_valid = 1'b0;
    inj_data = 64'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    repeat (4) @(negedge cfg_clk);
    checking <= 1'b1;
    $display("resets held for 4 cfg_clk cycles, checking from here");
    repeat (ResetCfgCycles - 4) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released <= 1'b1;
    $display("cycle %0d: resets released after %0d cfg_clk cycles", cycle, ResetCfgCycles);

    access(1'b0, 12'h000, 32'd0);
    access(1'b1, 12'h003, 32'd2);
    access(1'b1, 12'h100, 32'h0010_8000);
    access(1'b1, 12'h001, 32'd1);
    enabled = 1'b1;
    access(1'b0, 12'h002, 32'd0);
    access(1'b0, 12'h006, 32'd0);
  end
`else
  reg          rst;
  reg          in_valid;
  reg          in_sof;
  reg          in_pad;
  reg  [127:0] in_data;
  wire         out_valid;
  wire         out_sof;
  wire         out_pad;
  wire [127:0] out_data;
  reg          cfg_in_valid;
  reg  [7:0]   cfg_in_addr;
  reg  [31:0]  cfg_in_data;
  wire         cfg_out_valid;
  wire [7:0]   cfg_out_addr;
  wire [31:0]  cfg_out_data;
  reg          inj_valid;
  reg  [63:0]  inj_entry;
  wire         inj_ready;
  wire         inj_late;
  wire [3:0]   scan_out;

  prop_tile dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_pad        (in_pad),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_pad       (out_pad),
    .out_data      (out_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_addr  (cfg_out_addr),
    .cfg_out_data  (cfg_out_data),
    .inj_valid     (inj_valid),
    .inj_entry     (inj_entry),
    .inj_ready     (inj_ready),
    .inj_late      (inj_late),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Watch the control outputs every cycle, and the data outputs while valid
  always @(negedge clk) begin
    if (checking) begin
      if ((^out_valid) === 1'bx) report("out_valid", 1);
      if ((^out_sof) === 1'bx) report("out_sof", 1);
      if ((^out_pad) === 1'bx) report("out_pad", 1);
      if ((^cfg_out_valid) === 1'bx) report("cfg_out_valid", 1);
      if ((^inj_ready) === 1'bx) report("inj_ready", 1);
      if ((^inj_late) === 1'bx) report("inj_late", 1);
      if (out_valid === 1'b1 && (^out_data) === 1'bx) report("out_data", 0);
      if (cfg_out_valid === 1'b1 && (^{cfg_out_addr, cfg_out_data}) === 1'bx) report("cfg_out_data", 0);
    end
  end

  // Injection entries: a match at row 5, a late one at row 2 and an end marker
  reg [63:0] entries [3];
  integer entry_index;
  integer credits;
  integer cells_sent;

  initial begin
    entries[0] = {1'b0, 32'd0, 4'd0, 7'd5, 20'd1000};
    entries[1] = {1'b0, 32'd0, 4'd0, 7'd2, 20'd2000};
    entries[2] = {1'b1, 32'd0, 31'd0};
  end

  // Drive the inputs between edges
  // Send configuration writes first, then entries as credits allow, then 300 cells with gaps and
  // ten pads, enough for the tile to emit its first cells.
  always @(negedge clk) begin
    if (released) begin
      if (inj_ready === 1'b1) credits = credits + 1;
      cfg_in_valid <= since_release >= 5 && since_release < 9;
      cfg_in_addr <= 8'(since_release - 5);
      cfg_in_data <= $random(seed);
      if (since_release >= 12 && entry_index < 3 && credits > 0) begin
        inj_valid <= 1'b1;
        inj_entry <= entries[entry_index];
        entry_index = entry_index + 1;
        credits = credits - 1;
      end else begin
        inj_valid <= 1'b0;
        inj_entry <= 64'd0;
      end
      if (since_release >= 20 && cells_sent < 310 && $random(seed) % 8 != 0) begin
        in_valid <= 1'b1;
        in_sof <= cells_sent == 0;
        in_pad <= cells_sent >= 300;
        in_data <= cells_sent >= 300 ? 128'd0 :
                   {9'd0, 3'($random(seed)), 16'($random(seed)), 20'd0, 20'($random(seed)), 20'($random(seed)),
                    20'($random(seed)), 20'($random(seed))};
        cells_sent = cells_sent + 1;
      end else begin
        in_valid <= 1'b0;
        in_sof <= 1'b0;
        in_pad <= 1'b0;
        in_data <= 128'd0;
      end
    end
  end

  // Count the cycles in which each control output is high
  integer high [6];
  initial for (int index = 0; index < 6; index++) high[index] = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (out_valid === 1'b1) high[0] = high[0] + 1;
      if (out_sof === 1'b1) high[1] = high[1] + 1;
      if (out_pad === 1'b1) high[2] = high[2] + 1;
      if (cfg_out_valid === 1'b1) high[3] = high[3] + 1;
      if (inj_ready === 1'b1) high[4] = high[4] + 1;
      if (inj_late === 1'b1) high[5] = high[5] + 1;
    end
  end

  task automatic report_activity;
    $display("cycles high: out_valid %0d, out_sof %0d, out_pad %0d, cfg_out_valid %0d, inj_ready %0d, inj_late %0d",
             high[0], high[1], high[2], high[3], high[4], high[5]);
  endtask

  // Reset the tile
  initial begin
    seed = 1;
    cycle = 0;
    since_release = 0;
    checking = 1'b0;
    released = 1'b0;
    unknown_controls = 0;
    unknown_data = 0;
    entry_index = 0;
    credits = 2;
    cells_sent = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_pad = 1'b0;
    in_data = 128'd0;
    cfg_in_valid = 1'b0;
    cfg_in_addr = 8'd0;
    cfg_in_data = 32'd0;
    inj_valid = 1'b0;
    inj_entry = 64'd0;
    repeat (4) @(negedge clk);
    checking <= 1'b1;
    $display("reset held for 4 cycles, checking from here");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    released <= 1'b1;
    $display("cycle %0d: reset released after 8 cycles", cycle);
  end
`endif

  // Count cycles and finish
  always @(posedge clk) begin
    if (released) since_release <= since_release + 1;
    if (checking) begin
      cycle <= cycle + 1;
      if (cycle > 0 && cycle % 200 == 0) $display("cycle %0d of %0d", cycle, Cycles);
      if (cycle == Cycles) begin
        report_activity;
        $display("%0d cycles checked, %0d unknown control samples, %0d unknown data samples", Cycles, unknown_controls,
                 unknown_data);
        if (unknown_controls == 0 && unknown_data == 0) $display("FOUR STATE PASS");
        else $display("FOUR STATE FAIL");
        $finish;
      end
    end
  end

endmodule
