// Scan shift flush testbench

module scan_flush_tb;

  localparam int Chains = `CHAINS;
  localparam int Checked = 512;

  reg clk;
  reg reset;
  reg [Chains-1:0] scan_in;
  wire [Chains-1:0] scan_out;

  integer length [Chains];
  integer polarity [Chains];
  integer compared [Chains];
  integer mismatches [Chains];
  integer unknown [Chains];
  reg [31:0] table_words [2*Chains];

  // Hold every functional input at 0 and the resets at one level
  // Shift must not depend on reset, so the flush runs with it asserted unless +reset_released is given.
`ifdef CLUSTER
  prop_cluster dut (
    .clk       (clk),
    .rst_n     (!reset),
    .in_valid  (1'b0),
    .in_data   (128'd0),
    .inj_valid (1'b0),
    .inj_data  (64'd0),
    .inj_ready (),
    .out_valid (),
    .out_data  (),
    .cfg_clk   (clk),
    .cfg_rst_n (!reset),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  prop_tile dut (
    .clk           (clk),
    .rst           (reset),
    .in_valid      (1'b0),
    .in_sof        (1'b0),
    .in_pad        (1'b0),
    .in_data       (128'd0),
    .out_valid     (),
    .out_sof       (),
    .out_pad       (),
    .out_data      (),
    .cfg_in_valid  (1'b0),
    .cfg_in_addr   (8'd0),
    .cfg_in_data   (32'd0),
    .cfg_out_valid (),
    .cfg_out_addr  (),
    .cfg_out_data  (),
    .inj_valid     (1'b0),
    .inj_entry     (64'd0),
    .inj_ready     (),
    .inj_late      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Pattern bit of a chain at a stream position
  // The first 64 bits walk a one through 8-bit frames and the next 64 a zero, each chain starting
  // at its own offset, and the rest are hashed from chain and position, so chains never carry the
  // same stream and a stream shifted by any number of bits does not match.
  function automatic reg pattern(input integer chain, input integer position);
    reg [31:0] hash;
    begin
      if (position < 64) begin
        pattern = (position % 8) == ((position / 8 + chain) % 8);
      end else if (position < 128) begin
        pattern = (position % 8) != ((position / 8 + chain) % 8);
      end else begin
        hash = chain * 32'h0001_0000 + position;
        hash = (hash ^ (hash >> 16)) * 32'h45d9_f3b;
        hash = (hash ^ (hash >> 16)) * 32'h45d9_f3b;
        hash = hash ^ (hash >> 16);
        pattern = hash[7];
      end
    end
  endfunction

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer failed;
  reg expected;
  reg [8*512-1:0] chain_file;

  initial begin
    // Read the chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL: no +chains= table given");
      $finish;
    end
    $readmemh(chain_file, table_words);
    reset = !$test$plusargs("reset_released");
    longest = 0;
    for (chain = 0; chain < Chains; chain = chain + 1) begin
      length[chain] = table_words[2*chain];
      polarity[chain] = table_words[2*chain+1];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      if (length[chain] === 32'bx || polarity[chain] === 32'bx) begin
        $display("FAIL: the chain table has no entry for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + Checked;
    $display("shifting %0d cycles through %0d chains, the longest %0d flops, reset %0s", cycles, Chains, longest,
             reset ? "asserted" : "released");

    // Start with the clock high so that every latch sees the first falling edge
    clk = 1'b1;
    scan_in = '0;
    #5 clk = 1'b0;

    // Shift one bit per cycle and compare what leaves each chain
    // A bit driven in cycle n is taken by the first flop at the next rising edge, and the last
    // flop's bit shows through the lockup latch while the clock is low, so scan_out in cycle n
    // carries the bit driven in cycle n - length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < Chains; chain = chain + 1) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #4;
      for (chain = 0; chain < Chains; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ polarity[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (unknown[chain] <= 3) $display("chain %0d: bit %0d leaves as %b", chain, cycle - length[chain], scan_out[chain]);
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: bit %0d leaves as %b, expected %b", chain, cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      if ((cycle + 1) % 500 == 0) $display("cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < Chains; chain = chain + 1) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] >= Checked) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
                 compared[chain], mismatches[chain], unknown[chain]);
      end
    end
    if (failed == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, Chains);
    $finish;
  end

endmodule
