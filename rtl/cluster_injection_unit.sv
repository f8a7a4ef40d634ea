// Cluster injection unit

module cluster_injection_unit
  import prop_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        inj_valid,
  // Reserved bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 inj_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        inj_ready,

  input  logic [15:0]                 shot_scale,

  output logic [3:0]                  entry_valid,
  output logic [3:0][ENTRY_BITS-1:0]  entry,
  input  logic [3:0]                  credit_return,

  output logic                        overflow_event
);

  localparam int END_BIT = INJ_END_BIT;
  localparam logic [5:0] LAST_INDEX = 6'd63;

  // Port register and the word it took in the previous cycle
  logic                  port_valid;
  logic                  port_ready;
  logic [INJ_WORD_BITS-1:0] port_word;
  logic [ENTRY_BITS-1:0] port_entry;
  logic                  took;
  logic                  took_end;

  // Write side as it stood before that word
  logic                  prior_list_buffer;
  logic [1:0]            prior_list_step;
  logic [5:0]            prior_list_index;
  logic                  prior_list_open;
  logic [SEGMENT_BITS-1:0] prior_list_segment;
  logic                  word_waiting;
  logic [ENTRY_BITS-1:0] prior_word;
  logic [2:0]            prior_word_region;
  logic [5:0]            prior_word_index;
  logic                  ready_if_idle;
  logic                  ready_if_word;
  logic                  ready_if_end;

  // Write side
  logic                  list_buffer;
  logic [1:0]            list_step;
  logic [5:0]            list_index;
  logic                  list_open;
  logic [SEGMENT_BITS-1:0] list_segment;

  logic                  word_valid;
  logic                  write_go;
  logic [ENTRY_BITS-1:0] word;
  logic [2:0]            word_region;
  logic [5:0]            word_index;
  logic                  word_end;
  logic [1:0]            write_here;

  logic                  fill_open;
  logic [2:0]            fill_region;
  logic [6:0]            fill_count;

  // Region flags, indexed by buffer * 4 + step
  logic [7:0]      busy;
  logic [7:0]      busy_next;
  logic [7:0]      done;
  logic [7:0][5:0] end_index;
  logic [7:0]      region_set;
  logic [7:0]      region_release;

  // Read side, one per tile
  logic [3:0]      read_buffer;
  logic [3:0][5:0] read_index;
  logic [3:0][1:0] credits;
  logic [3:0][2:0] read_region;
  logic [3:0]      readable;
  logic [3:0]      wants;
  logic [3:0]      reads_end;
  logic [3:0]      fetch;

  // Buffer ports
  logic [1:0][3:0]            request;
  logic [1:0][1:0]            last_served;
  logic [1:0]                 grant_valid;
  logic [1:0][1:0]            grant_index;
  logic [1:0]                 read_waiting;
  logic [1:0]                 read_blocked;
  logic [1:0]                 read_turn;
  logic [1:0]                 chip_enable;
  logic [1:0][7:0]            address;
  logic [1:0][63:0]           read_data;
  logic [1:0]                 scaled_valid;
  logic [1:0][1:0]            scaled_tile;
  logic [1:0]                 scaled_end;
  logic [1:0][ENTRY_BITS-1:0] scaled_entry;

  // Decide whether the port is held in the next cycle. It is held while the next word's
  // region still holds the list of two segments ago, and while the write stage waits for a
  // read. Each case is registered, and inj_ready only selects among them with the word that
  // the port took in the previous cycle.
  logic       next_buffer;
  logic [1:0] next_step;
  logic       stay_ready;
  logic       take_ready;
  logic       take_end_ready;

  assign next_step = list_step + 2'd1;
  assign next_buffer = (list_step == 2'd3) ? !list_buffer : list_buffer;
  assign stay_ready = (list_open || !busy_next[{list_buffer, list_step}])
                   && !(word_valid && !write_go && read_blocked[word_region[2]]);
  assign take_ready = !read_blocked[list_buffer];
  assign take_end_ready = !busy_next[{next_buffer, next_step}] && !read_blocked[list_buffer];

  // Register the port with no logic in front of the flops, and apply each word in the
  // cycle after it arrives. Such logic goes stale in Verilator when the testbench drives
  // the port from a class method, and Yosys and synthesis split it out of the flops.
  always_ff @(posedge clk) begin
    port_valid <= inj_valid;
    port_word <= inj_data[INJ_WORD_BITS-1:0];
  end

  assign took = port_valid && port_ready;
  assign took_end = took && port_word[END_BIT];

  // Number each list with its segment, counted in step-3 end markers since reset. The number
  // takes the place of the host's tag in the buffer, so that a tile can tell a late list from
  // the current segment's however late it comes.
  assign port_entry = {port_word[END_BIT], prior_list_segment, port_word[ENTRY_SEGMENT_LOW-1:0]};

  assign inj_ready = took ? (port_word[END_BIT] ? ready_if_end : ready_if_word) : ready_if_idle;

  // Place each accepted word in its list, dropping a 64th word that is not an end marker
  always_comb begin
    list_buffer = prior_list_buffer;
    list_step = prior_list_step;
    list_index = prior_list_index;
    list_open = prior_list_open;
    list_segment = prior_list_segment;
    if (took_end) begin
      list_step = prior_list_step + 2'd1;
      if (prior_list_step == 2'd3) begin
        list_buffer = !prior_list_buffer;
        list_segment = prior_list_segment + 1'b1;
      end
      list_index = '0;
      list_open = 1'b0;
    end else if (took && (prior_list_index != LAST_INDEX)) begin
      list_index = prior_list_index + 6'd1;
      list_open = 1'b1;
    end
  end

  assign word_valid = took_end || (took && (prior_list_index != LAST_INDEX)) || word_waiting;
  assign overflow_event = took && !port_word[END_BIT] && (prior_list_index == LAST_INDEX);
  assign word = took ? port_entry : prior_word;
  assign word_region = took ? {prior_list_buffer, prior_list_step} : prior_word_region;
  assign word_index = took ? prior_list_index : prior_word_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
      prior_list_buffer <= 1'b0;
      prior_list_step <= '0;
      prior_list_index <= '0;
      prior_list_open <= 1'b0;
      prior_list_segment <= '0;
      word_waiting <= 1'b0;
      ready_if_idle <= 1'b0;
      ready_if_word <= 1'b0;
      ready_if_end <= 1'b0;
    end else begin
      port_ready <= inj_ready;
      prior_list_buffer <= list_buffer;
      prior_list_step <= list_step;
      prior_list_index <= list_index;
      prior_list_open <= list_open;
      prior_list_segment <= list_segment;
      word_waiting <= word_valid && !write_go;
      ready_if_idle <= stay_ready;
      ready_if_word <= take_ready;
      ready_if_end <= take_end_ready;
    end
  end

  always_ff @(posedge clk) begin
    prior_word <= word;
    prior_word_region <= word_region;
    prior_word_index <= word_index;
  end

  // The write stage holds its word for a cycle when a read that it blocked takes the port
  assign write_go = word_valid && !read_turn[word_region[2]];

  // Write the word, then let the reader see it from the next cycle on
  assign word_end = word[ENTRY_END_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open <= 1'b0;
    end else if (write_go) begin
      fill_open <= !word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      fill_region <= word_region;
      fill_count <= 7'(word_index) + 7'd1;
    end
  end

  // Region flags
  always_comb begin
    region_set = '0;
    region_release = '0;
    if (write_go) begin
      region_set[word_region] = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      if (scaled_valid[b] && scaled_end[b]) begin
        region_release[{b[0], scaled_tile[b]}] = 1'b1;
      end
    end
  end

  assign busy_next = (busy | region_set) & ~region_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (write_go && word_end && (word_region == 3'(k))) begin
          done[k] <= 1'b1;
        end else if (fetch[k % 4] && reads_end[k % 4] && (read_buffer[k % 4] == 1'(k / 4))) begin
          done[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && word_end) begin
      end_index[word_region] <= word_index;
    end
  end

  // Read requests, one per tile
  for (genvar s = 0; s < 4; s++) begin : g_reader
    assign read_region[s] = {read_buffer[s], 2'(s)};
    assign readable[s] = done[read_region[s]]
                       || (fill_open && (fill_region == read_region[s]) && (fill_count > 7'(read_index[s])));
    assign wants[s] = readable[s] && ((credits[s] != 2'd0) || credit_return[s]);
    assign reads_end[s] = done[read_region[s]] && (read_index[s] == end_index[read_region[s]]);
    assign fetch[s] = (grant_valid[0] && (grant_index[0] == 2'(s)))
                   || (grant_valid[1] && (grant_index[1] == 2'(s)));

    // Move to the other buffer after the end marker
    always_ff @(posedge clk) begin
      if (rst) begin
        read_buffer[s] <= 1'b0;
        read_index[s] <= '0;
      end else if (fetch[s]) begin
        if (reads_end[s]) begin
          read_buffer[s] <= !read_buffer[s];
          read_index[s] <= '0;
        end else begin
          read_index[s] <= read_index[s] + 6'd1;
        end
      end
    end

    // Start with the two slots of the tile's prefetch queue
    always_ff @(posedge clk) begin
      if (rst) begin
        credits[s] <= 2'd2;
      end else begin
        credits[s] <= credits[s] - 2'(fetch[s]) + 2'(credit_return[s]);
      end
    end
  end

  // Buffer ports. A write goes first, and a read that it blocks goes in the next cycle.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write_here[b] = write_go && (word_region[2] == 1'(b));

    for (genvar s = 0; s < 4; s++) begin : g_request
      assign request[b][s] = wants[s] && (read_buffer[s] == 1'(b)) && !write_here[b];
    end

    always_comb begin
      read_waiting[b] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (wants[s] && (read_buffer[s] == 1'(b))) begin
          read_waiting[b] = 1'b1;
        end
      end
    end

    assign read_blocked[b] = write_here[b] && read_waiting[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_turn[b] <= 1'b0;
      end else begin
        read_turn[b] <= read_blocked[b];
      end
    end

    cluster_round_robin u_arbiter (
      .request     (request[b]),
      .last        (last_served[b]),
      .grant_valid (grant_valid[b]),
      .grant_index (grant_index[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        last_served[b] <= 2'd3;
      end else if (grant_valid[b]) begin
        last_served[b] <= grant_index[b];
      end
    end

    assign chip_enable[b] = write_here[b] || grant_valid[b];
    assign address[b] = write_here[b] ? {word_region[1:0], word_index} : {grant_index[b], read_index[grant_index[b]]};

    sram_1p_256x64 u_buffer (
      .clk          (clk),
      .chip_enable  (chip_enable[b]),
      .write_enable (write_here[b]),
      .address      (address[b]),
      .write_data   (64'(word)),
      .read_data    (read_data[b])
    );

    cluster_injection_scale u_scale (
      .clk         (clk),
      .rst         (rst),
      .fetch_valid (grant_valid[b]),
      .fetch_tile  (grant_index[b]),
      .fetch_end   (reads_end[grant_index[b]]),
      .read_word   (read_data[b][ENTRY_BITS-1:0]),
      .shot_scale  (shot_scale),
      .entry_valid (scaled_valid[b]),
      .entry_tile  (scaled_tile[b]),
      .entry_end   (scaled_end[b]),
      .entry       (scaled_entry[b])
    );
  end

  // Hand each scaled entry to its tile. A tile reads one buffer at a time, so the two
  // buffers never deliver to the same tile in one cycle.
  for (genvar s = 0; s < 4; s++) begin : g_entry
    assign entry_valid[s] = (scaled_valid[0] && (scaled_tile[0] == 2'(s)))
                         || (scaled_valid[1] && (scaled_tile[1] == 2'(s)));
    assign entry[s] = (scaled_valid[0] && (scaled_tile[0] == 2'(s))) ? scaled_entry[0] : scaled_entry[1];
  end

endmodule
