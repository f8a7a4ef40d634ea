// Cluster testbench

`timescale 1ns / 1ps

module prop_cluster_tb;

  import prop_pkg::*;
  import prop_ref_pkg::*;
  import prop_cluster_tb_model::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_STRIP_COLUMNS = 12'h003;
  localparam logic [11:0] REG_SHOT_SCALE = 12'h004;
  localparam logic [11:0] REG_IN_DROPPED = 12'h005;
  localparam logic [11:0] REG_OUT_CELLS = 12'h006;
  localparam logic [11:0] REG_OUT_STRIPS = 12'h007;
  localparam logic [11:0] REG_INJ_LATE = 12'h008;
  localparam logic [11:0] REG_INJ_OVERFLOW = 12'h00C;
  localparam logic [11:0] REG_QTABLE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5052_0001 + 32'(256 * MECHANISMS);

  // Chain timing
  localparam int CHAIN_ALIGN = 4 * ALIGN_CELLS;
  localparam int TILE_LATENCY = ALIGN_CELLS + 14;
  localparam int PORT_LATENCY = 1094;
  localparam int LATENCY_TARGET = 1106;
  localparam int PAD_CELLS = PAD_COLUMNS * STRIP_ROWS;
  localparam int SEGMENT_CELLS = SEGMENT_COLUMNS * STRIP_ROWS;
  localparam int LIST_ENTRIES = 63;
  localparam int REGION_MARGIN = 64;

  // Stimulus choices
  localparam int PROFILE_MIXED = 0;
  localparam int PROFILE_SMALL = 1;
  localparam int PROFILE_EXTREME = 2;
  localparam int PROFILE_ZERO = 3;
  localparam int DENSITY_NONE = 0;
  localparam int DENSITY_SPARSE = 1;
  localparam int DENSITY_FULL = 2;
  localparam int GATE_ADVANCE = 0;
  localparam int GATE_SEGMENT = 1;

  // Host limits
  localparam int ACK_TIMEOUT = 400;
  localparam int GROUP_SLACK = 400;
  localparam int MAX_REPORTS = 40;
  localparam realtime CFG_WAKE_NS = 96.0;

  // Design ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [127:0] in_data;
  logic inj_valid;
  logic [63:0] inj_data;
  wire inj_ready;
  wire out_valid;
  wire [127:0] out_data;
  logic cfg_clk;
  logic cfg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
  wire [4:0] scan_out;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run control
  bit clocks_ready;
  string test_name;
  int seed;
  int errors;
  bit bench_live;
  int max_cycles;
  int max_reports;
  int unsigned rng_state;
  int unsigned noise_state;

  // Clocks
  real period_ns;
  realtime clk_high;
  realtime clk_low;
  realtime cfg_shift;
  int reset_cycles;
  int now;

  // clk reset driven at the falling edge
  int rst_request;
  int rst_hold;
  bit rst_n_state;
  int rst_assert_cycle;
  int rst_release_cycle;
  int out_grace_until;
  realtime rst_skew;
  int release_columns;
  int clk_resets;
  int cfg_resets;
  realtime clk_reset_since;

  // Cell stream
  typedef struct packed {
    logic valid;
    logic [127:0] data;
  } stream_entry_t;
  stream_entry_t stream_q[$];
  int filler_left;
  int filler_profile;
  int cells_presented;
  int cells_queued;

  // Input stage as the bench expects it
  int enable_mode;
  bit drain_armed;
  int pad_start;
  int pad_end;
  int fuzzy_pad_until;
  int in_dropped_model;
  int drop_uncertain;
  int pending_time[$];
  logic [127:0] pending_word[$];
  int resolve_request;
  bit resolve_pads;
  int resolve_target;
  int resolve_req_cycle;
  int resolve_ack_cycle;
  int pass_taken;

  // Cell sequence at the input of tile 0, pads included
  int seq_time[$];
  bit seq_pad[$];
  int seq_index[$];
  int seq_group[$];
  int out_next;
  int group_delta[int];
  int group_count;
  int group_slack;
  int drain_offsets[$];
  bit track_drops;
  int dropped_at[int];

  // Output side
  int out_cells_model;
  int out_strips_model;
  bit outputs_undefined;
  int quiet_from;
  bit measure;
  int measure_cells;
  int measure_first;
  int measure_last;
  int measure_latency;
  int last_latency;
  int memory_active [3];
  int vector_index;
  bit vector_active;
  logic [127:0] vector_out [8192];
  logic [31:0] vector_params [16];
  logic [127:0] vector_in [8192];
  logic [63:0] vector_inj [1024];
  logic [31:0] vector_qtable [32];

  // Injection host
  logic [63:0] inj_q[$];
  int inj_gate[$];
  int inj_segment[$];
  int inj_step[$];
  bit inj_hold_reported;
  int inj_hold_start;
  int segment_seq[int];
  int inj_idle_percent;
  bit inj_ready_seen;
  int inj_words_taken;
  int inj_stall_cycles;
  int host_segment;
  int host_cells;
  int last_entry [4];
  int inj_late_model [4];
  int inj_overflow_model;
  int staged_step[$];
  int staged_offset[$];
  logic signed [19:0] staged_amp[$];

  // Register expectations
  bit exp_enable;
  int exp_strip_columns;
  logic [15:0] exp_shot_scale;
  logic [31:0] exp_qtable [32];
  bit exp_refused;
  int req_cycle;
  int ack_cycle;
  int ack_serial;
  realtime ack_time;
  realtime req_start_time;
  bit ack_prev;
  bit req_prev;
  int cfg_low_samples;
  int cfg_release_cycle;

  // Port values that the class computes for the module processes to drive
  logic next_in_valid;
  logic [127:0] next_in_data;
  logic next_inj_valid;
  logic [63:0] next_inj_data;
  bit rst_pin_pending;
  logic rst_pin_value;
  realtime rst_pin_skew;
  bit cfg_pulse_request;
  realtime cfg_pulse_length;

  // Keep helpers and tests in a class, because Verilator inlines module tasks and functions at every call
  class bench;

    // Random numbers
    static function int unsigned random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    // Values for fields that the DUT must ignore, from their own state so the stimulus stays the same
    static function logic [44:0] random_noise();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return {noise_state[12:0], noise_state ^ 32'h5A5A_3C3C};
    endfunction

    static function int random_range(input int low, input int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function logic signed [19:0] random_field(input int profile);
      int pick;
      pick = random_range(0, 99);
      if (profile == PROFILE_SMALL) return 20'(random_range(-3000, 3000));
      if (profile == PROFILE_EXTREME) begin
        if (pick < 40) return pick[0] ? 20'sd524287 : -20'sd524288;
        if (pick < 70) return 20'(random32());
        return 20'(random_range(-4096, 4095));
      end
      if (pick < 5) return pick[0] ? 20'sd524287 : -20'sd524288;
      if (pick < 50) return 20'(random_range(-4096, 4095));
      return 20'(random32());
    endfunction

    static function logic [127:0] random_cell(input int profile);
      logic [127:0] word;
      if (profile == PROFILE_ZERO) return '0;
      word = {random32(), random32(), random32(), random32()};
      word[19:0] = random_field(profile);
      word[39:20] = random_field(profile);
      word[59:40] = random_field(profile);
      word[79:60] = random_field(profile);
      if (MECHANISMS > 2) word[99:80] = random_field(profile);
      if (profile == PROFILE_EXTREME && random_range(0, 1) == 1) word[115:100] = 16'hFFFF;
      return word;
    endfunction

    static function logic signed [19:0] random_amp(input int profile);
      if (profile == PROFILE_EXTREME) return random_field(PROFILE_EXTREME);
      return 20'(random_range(-200000, 200000));
    endfunction

    // Error report
    static function void fail(input string message);
      errors++;
      if (errors <= max_reports) $display("BENCH FAIL cycle %0d: %s", now, message);
      if (errors == max_reports) $display("further failures are counted only");
    endfunction

    static function void note(input string message);
      $display("[%0d] %s", now, message);
    endfunction

    // Request an rst_n edge after a small skew
    static function void drive_rst_pin(input logic value, input realtime skew);
      rst_pin_value = value;
      rst_pin_skew = skew;
      rst_pin_pending = 1'b1;
    endfunction

    // Reset the bench's own view of the clk domain
    static function void clear_clk_model();
      seq_time.delete();
      seq_pad.delete();
      seq_index.delete();
      seq_group.delete();
      out_next = 0;
      model_clear();
      enable_mode = 0;
      drain_armed = 1'b0;
      pad_start = -1;
      pad_end = -1;
      fuzzy_pad_until = -1;
      in_dropped_model = 0;
      drop_uncertain = 0;
      pending_time.delete();
      pending_word.delete();
      resolve_request = -1;
      pass_taken = 0;
      out_cells_model = 0;
      out_strips_model = 0;
      outputs_undefined = 1'b0;
      inj_q.delete();
      inj_gate.delete();
      inj_segment.delete();
      inj_step.delete();
      inj_hold_reported = 1'b0;
      inj_hold_start = -1;
      segment_seq.delete();
      host_segment = 0;
      host_cells = 0;
      for (int s = 0; s < 4; s++) begin
        last_entry[s] = -1000;
        inj_late_model[s] = 0;
      end
      inj_overflow_model = 0;
      exp_enable = 1'b0;
      exp_strip_columns = 16;
      exp_shot_scale = 16'h1000;
      exp_refused = 1'b0;
      for (int i = 0; i < 32; i++) exp_qtable[i] = '0;
      columns_setting = 16;
      qtable_setting = '0;
    endfunction

    // Append to the tile 0 sequence
    static function void push_sequence(input int time_stamp, input bit pad, input int index, input int group);
      seq_time.push_back(time_stamp);
      seq_pad.push_back(pad);
      seq_index.push_back(index);
      seq_group.push_back(group);
    endfunction

    static function void schedule_pads(input int start, input int group);
      for (int i = 0; i < PAD_CELLS; i++) push_sequence(start + i, 1'b1, -1, group);
      if (group == 0) begin
        pad_start = start;
        pad_end = start + PAD_CELLS - 1;
      end else begin
        fuzzy_pad_until = start + PAD_CELLS + group_slack;
      end
      drain_armed = 1'b0;
    endfunction

    // Take a real cell into the model
    static function void take_cell(input int time_stamp, input logic [127:0] word);
      int index;
      bit strip_end;
      strip_end = model_take(word, index);
      push_sequence(time_stamp, 1'b0, index, 0);
      if (model_segment_start(index) >= 0) segment_seq[model_segment_start(index)] = seq_time.size() - 1;
      pass_taken++;
      if (strip_end && drain_armed) schedule_pads(time_stamp + 1, 0);
    endfunction

    // Decide what happens to a cell at the port
    static function void record_cell(input logic [127:0] word);
      if (!rst_n_state) return;
      if (now <= rst_release_cycle + 3) begin
        drop_uncertain++;
        return;
      end
      if (pad_start >= 0 && now >= pad_start && now <= pad_end) begin
        in_dropped_model++;
        return;
      end
      if (fuzzy_pad_until >= 0 && now <= fuzzy_pad_until) begin
        fail("bench sent a cell while a drain of unknown start ran");
        return;
      end
      case (enable_mode)
        0: in_dropped_model++;
        1: take_cell(now, word);
        default: begin
          pending_time.push_back(now);
          pending_word.push_back(word);
        end
      endcase
    endfunction

    // Split the cells sent during an enable write, which may also start a pad strip
    static function void resolve_enable(input int dropped);
      int low;
      int high;
      int earlier;
      low = 0;
      high = 0;
      foreach (pending_time[i]) begin
        if (pending_time[i] < resolve_req_cycle + 2) low++;
        if (pending_time[i] <= resolve_ack_cycle) high++;
      end
      earlier = resolve_pads ? dropped - PAD_CELLS : dropped;
      if (earlier < low || earlier > high)
        fail($sformatf("IN_DROPPED %0d after the enable, expected %0d to %0d", dropped, low + dropped - earlier,
                       high + dropped - earlier));

      // Start the pads with the cell of the write cycle
      if (resolve_pads && earlier >= 0 && earlier < pending_time.size()) schedule_pads(pending_time[earlier], 0);
      resolve_pads = 1'b0;
      foreach (pending_time[i]) begin
        if (i < dropped) in_dropped_model++;
        else take_cell(pending_time[i], pending_word[i]);
      end
      pending_time.delete();
      pending_word.delete();
      enable_mode = 1;
      filler_left = resolve_target - pass_taken;
      if (filler_left < 0) fail("enable resolved too late for the planned strips");
    endfunction

    // Check the east port
    static function void check_outputs();
      int j;
      int probe;
      int due;
      int group;
      logic [127:0] expected;
      bit known;
      if (now <= out_grace_until) return;

      // Output cells stay undefined after an abandoned strip, but nothing may leave once the cells in flight are out
      if (outputs_undefined) begin
        if (enable_mode == 0 && now > quiet_from && out_valid !== 1'b0) fail("out_valid after an abandoned strip with no cell taken");
        return;
      end

      j = out_next;
      while (j < seq_pad.size() && seq_pad[j]) j++;
      out_next = j;
      probe = j + CHAIN_ALIGN;
      if (probe >= seq_time.size()) begin
        if (out_valid !== 1'b0) fail("out_valid with no cell due");
        return;
      end
      due = seq_time[probe] + PORT_LATENCY - CHAIN_ALIGN;
      group = seq_group[probe];
      if (group != 0) begin
        if (!group_delta.exists(group)) begin
          if (out_valid === 1'b1 && now >= due && now <= due + group_slack) begin
            group_delta[group] = now - due;
            fuzzy_pad_until = fuzzy_pad_until - group_slack + group_delta[group] + 8;
            note($sformatf("drain started %0d cycles after the request was raised", now - due + 2));
          end else begin
            if (out_valid !== 1'b0) fail("out_valid before the drain could have started");
            if (now > due + group_slack) begin
              fail("no output after a drain of unknown start");
              group_delta[group] = 0;
            end
            return;
          end
        end
        due += group_delta[group];
      end
      if (now < due) begin
        if (out_valid !== 1'b0) fail($sformatf("out_valid %0d cycles early", due - now));
        return;
      end
      if (now > due) fail($sformatf("missed output of cell %0d due at %0d", seq_index[j], due));
      known = model_output(seq_index[j], expected);
      if (!known) fail("model lacks the input of a due cell");
      if (out_valid !== 1'b1) begin
        fail($sformatf("no output for cell %0d of its strip", model_position(seq_index[j])));
      end else begin
        if (out_data !== expected)
          fail($sformatf("cell %0d of strip %0d: out_data %h, expected %h", model_position(seq_index[j]),
                         model_strip(seq_index[j]), out_data, expected));
        for (int l = 0; l < 3; l++) if (expected[40 + 20 * l +: 20] != '0) memory_active[l]++;
        if (vector_active) begin
          if (out_data !== vector_out[vector_index])
            fail($sformatf("vector output %0d: out_data %h, file %h", vector_index, out_data,
                           vector_out[vector_index]));
          if (expected !== vector_out[vector_index])
            fail($sformatf("vector output %0d: bench model %h, file %h", vector_index, expected,
                           vector_out[vector_index]));
          vector_index++;
        end
        last_latency = now - seq_time[j];
        if (measure) begin
          if (measure_cells == 0) begin
            measure_first = now;
            measure_latency = last_latency;
          end
          measure_last = now;
          measure_cells++;
        end
      end
      out_cells_model++;
      if (model_last_of_strip(seq_index[j])) out_strips_model++;
      out_next = j + 1;
    endfunction

    // Fail a word held back long after tile s has passed the start of segment n - 1, because the region
    // of segment n - 2 is released before that tile can retire its end marker. Holds of a few cycles
    // for other reasons are let through.
    static function void check_region_free();
      int segment;
      int step;
      int position;
      int free_cycle;
      if (inj_hold_start < 0) inj_hold_start = now;
      if (inj_hold_reported || inj_q.size() == 0 || !rst_n_state) return;
      segment = inj_segment[0];
      step = inj_step[0];
      free_cycle = rst_release_cycle;
      if (segment >= 2) begin
        if (!segment_seq.exists(segment - 1)) return;
        position = segment_seq[segment - 1] + (step + 1) * ALIGN_CELLS;
        if (position >= seq_time.size()) return;
        free_cycle = seq_time[position] + 3 + 14 * step;
      end
      if (free_cycle < inj_hold_start) free_cycle = inj_hold_start;
      if (now > free_cycle + REGION_MARGIN) begin
        fail($sformatf("inj_ready held a word of segment %0d step %0d for %0d cycles after its region was free",
                       segment, step, now - free_cycle));
        inj_hold_reported = 1'b1;
      end
    endfunction

    // inj_ready must stay low while the clk domain is in reset
    static function void check_inj_ready();
      if (!rst_n_state && now >= rst_assert_cycle + 4 && inj_ready !== 1'b0) fail("inj_ready high during reset");
      if (rst_n_state && now <= rst_release_cycle + 2 && inj_ready !== 1'b0)
        fail("inj_ready high in the cycle after reset");
    endfunction

    // Assert or release rst_n
    static task drive_reset();
      if (rst_request > 0) begin
        rst_hold = rst_request;
        rst_request = 0;
      end
      if (rst_hold > 0) begin
        if (rst_n_state) begin
          rst_n_state = 1'b0;
          rst_assert_cycle = now;
          out_grace_until = now + 8;
          clk_resets++;
          clear_clk_model();
          rst_skew = clk_low * realtime'(random_range(0, 80)) / 100.0;
          drive_rst_pin(1'b0, rst_skew);
        end
        rst_hold--;
      end else if (!rst_n_state) begin
        rst_n_state = 1'b1;
        rst_release_cycle = now;
        drive_rst_pin(1'b1, clk_low * 0.9);

        // Offer a cell and the next pass's lists in the first cycle after the reset
        if (release_columns > 0) begin
          plan_strip(release_columns, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED);
          stream_q.push_front({1'b1, random_cell(PROFILE_MIXED)});
          release_columns = 0;
        end
      end
    endtask

    // Present the next injection word
    static function void drive_injection();
      if (inj_valid === 1'b1 && inj_ready_seen) begin
        if (inj_q.size() > 0) begin
          void'(inj_q.pop_front());
          void'(inj_gate.pop_front());
          void'(inj_segment.pop_front());
          void'(inj_step.pop_front());
        end
        inj_hold_reported = 1'b0;
        inj_hold_start = -1;
        inj_words_taken++;
      end
      if (inj_valid === 1'b1 && !inj_ready_seen) begin
        inj_stall_cycles++;
        check_region_free();
      end
      inj_ready_seen = (inj_ready === 1'b1);
      if (inj_ready_seen) inj_hold_start = -1;
      if (inj_q.size() > 0 && inj_gate[0] < cells_presented && random_range(0, 99) >= inj_idle_percent) begin
        next_inj_valid = 1'b1;
        next_inj_data = inj_q[0];
      end else begin
        next_inj_valid = 1'b0;
        next_inj_data = {random32(), random32()};
      end
    endfunction

    // Present the next cell
    static function void drive_cells();
      stream_entry_t entry;
      entry = '0;
      if (stream_q.size() > 0) begin
        entry = stream_q.pop_front();
      end else if (filler_left > 0) begin
        entry.valid = 1'b1;
        entry.data = random_cell(filler_profile);
        filler_left--;
        cells_queued++;
      end
      next_in_valid = entry.valid;
      next_in_data = entry.valid ? entry.data : {random32(), random32(), random32(), random32()};
      if (entry.valid) begin
        cells_presented++;
        record_cell(entry.data);
      end
    endfunction

    // Host side of the register port
    static task reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input int hold = 0);
      host_write = write;
      host_addr = addr;
      host_wdata = wdata;
      host_hold = hold;
      host_done = 1'b0;
      host_go = 1'b1;
      wait (host_done);
      rdata = host_rdata;
    endtask

    static task reg_write32(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      reg_access(1'b1, addr, data, unused);
    endtask

    static task reg_read32(input logic [11:0] addr, output logic [31:0] data);
      reg_access(1'b0, addr, '0, data);
    endtask

    static task reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
      logic [31:0] value;
      reg_read32(addr, value);
      if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
    endtask

    // Register writes with their expected effect
    static task write_control(input bit enable, input bit drain);
      reg_write32(REG_CONTROL, {30'h0, drain, enable});
      @(posedge clk);
      exp_enable = enable;
    endtask

    static task write_strip_columns(input logic [31:0] value);
      reg_write32(REG_STRIP_COLUMNS, value);
      if (exp_enable || value[11:0] == 0) begin
        exp_refused = 1'b1;
      end else begin
        exp_strip_columns = int'(value[11:0]);
        columns_setting = exp_strip_columns;
      end
    endtask

    static task write_qtable(input int index, input logic [31:0] value);
      reg_write32(REG_QTABLE + 12'(index), value);
      if (exp_enable) begin
        exp_refused = 1'b1;
      end else if (index % 4 < MECHANISMS) begin
        exp_qtable[index] = value;
        qtable_setting[index] = value;
      end
    endtask

    static task write_shot_scale(input logic [31:0] value);
      reg_write32(REG_SHOT_SCALE, value);
      exp_shot_scale = value[15:0];
    endtask

    static task check_registers(input string stage, input bit full_table);
      dump_stage = stage;
      dump_full = full_table;
      dump_done = 1'b0;
      dump_go = 1'b1;
      wait (dump_done);
    endtask

    // Clear every counter while nothing moves
    static task clear_counters();
      for (int address = 5; address <= 12; address++) reg_write32(12'(address), 32'hFFFF_FFFF);
      @(posedge clk);
      in_dropped_model = 0;
      drop_uncertain = 0;
      out_cells_model = 0;
      out_strips_model = 0;
      for (int s = 0; s < 4; s++) inj_late_model[s] = 0;
      inj_overflow_model = 0;
    endtask

    // Write a table and a scale
    static task configure(input int profile, input int columns);
      logic [31:0] value;
      for (int i = 0; i < 32; i++) begin
        value = random32();
        if (profile == PROFILE_EXTREME) begin
          case (random_range(0, 3))
            0: value = 32'h7FFF_FFFF;
            1: value = 32'h8000_FFFF;
            2: value = 32'h8000_0000;
            default: value = random32();
          endcase
        end
        write_qtable(i, value);
      end
      write_shot_scale(profile == PROFILE_EXTREME ? 32'hFFFF : 32'(random_range(32'h0800, 32'h2000)));
      write_strip_columns(columns);
    endtask

    static task enable_cluster();
      write_control(1'b1, 1'b0);
      @(posedge clk);
      enable_mode = 1;
      pass_taken = 0;
    endtask

    static task disable_cluster();
      write_control(1'b0, 1'b0);
      @(posedge clk);
      enable_mode = 0;
    endtask

    // Injection lists
    static function void stage_entry(input int step, input int offset, input logic signed [19:0] amp);
      staged_step.push_back(step);
      staged_offset.push_back(offset);
      staged_amp.push_back(amp);
    endfunction

    static function void queue_word(input logic [63:0] word, input int gate, input int segment, input int step);
      inj_q.push_back(word);
      inj_gate.push_back(gate);
      inj_segment.push_back(segment);
      inj_step.push_back(step);
    endfunction

    // Send the staged list of one step, the entries must land unless late
    static function void send_list(input int segment, input int step, input int gate, input bit late);
      int kept;
      int col;
      int row;
      kept = 0;
      foreach (staged_step[i]) begin
        if (staged_step[i] != step) continue;
        col = staged_offset[i] / STRIP_ROWS;
        row = staged_offset[i] % STRIP_ROWS;
        queue_word(ref_inj_word(staged_amp[i], row, col, segment, 1'b0), gate, segment, step);
        if (kept >= LIST_ENTRIES) inj_overflow_model++;
        else if (late) inj_late_model[step]++;
        else inj_plan[plan_key(segment, step, col, row)] = ref_shot_scale(staged_amp[i], exp_shot_scale);
        kept++;
      end
      queue_word(ref_inj_word('0, 0, 0, segment, 1'b1), gate, segment, step);

      // Drop the sent entries from the stage
      for (int i = staged_step.size() - 1; i >= 0; i--) begin
        if (staged_step[i] != step) continue;
        staged_step.delete(i);
        staged_offset.delete(i);
        staged_amp.delete(i);
      end
    endfunction

    static function void send_segment(input int segment, input int gate, input bit late);
      for (int step = 0; step < 4; step++) send_list(segment, step, gate, late);
    endfunction

    // Entries of one step in one segment, at least 16 cells apart across segments
    static function void stage_spaced(input int step, input int segment_base, input int segment_cells,
                                         input int count, input bit packed_list, input int profile);
      int position;
      int offset;
      position = last_entry[step] + 16;
      if (position < segment_base) position = segment_base;
      for (int i = 0; i < count; i++) begin
        if (!packed_list) position += random_range(0, 2 * segment_cells / (count + 1));
        offset = position - segment_base;
        if (offset >= segment_cells) break;
        stage_entry(step, offset, random_amp(profile));
        last_entry[step] = position;
        position += 16;
      end
    endfunction

    // Plan the lists of one strip and count its segments
    static task plan_strip(input int columns, input int density, input int gate_mode, input int profile);
      int segments;
      int first_col;
      int cells;
      int base;
      int count;
      int gate;
      segments = (columns + SEGMENT_COLUMNS - 1) / SEGMENT_COLUMNS;
      for (int n = 0; n < segments; n++) begin
        first_col = n * SEGMENT_COLUMNS;
        cells = (columns - first_col < SEGMENT_COLUMNS ? columns - first_col : SEGMENT_COLUMNS) * STRIP_ROWS;
        base = host_cells + first_col * STRIP_ROWS;
        for (int step = 0; step < 4; step++) begin
          count = 0;
          if (density == DENSITY_FULL) count = cells / 16 < LIST_ENTRIES ? cells / 16 : LIST_ENTRIES;
          if (density == DENSITY_SPARSE) count = random_range(0, cells >= 256 ? 8 : 2);
          stage_spaced(step, base, cells, count, density == DENSITY_FULL, profile);
        end
        gate = gate_mode == GATE_SEGMENT ? cells_queued + first_col * STRIP_ROWS : -1;
        send_segment(host_segment + n, gate, 1'b0);
      end
      host_segment += segments;
      host_cells += columns * STRIP_ROWS;
    endtask

    static task queue_cells(input int count, input int profile, input int gap_percent = 0);
      stream_entry_t entry;
      for (int i = 0; i < count; i++) begin
        if (i > 0 && random_range(0, 99) < gap_percent) queue_idle(random_range(1, 6));
        entry.valid = 1'b1;
        entry.data = random_cell(profile);
        stream_q.push_back(entry);
        cells_queued++;
      end
    endtask

    // Drop what the stream still holds
    static function void flush_stream();
      foreach (stream_q[i]) if (stream_q[i].valid) cells_queued--;
      stream_q.delete();
    endfunction

    static task queue_idle(input int count);
      stream_entry_t entry;
      entry = '0;
      for (int i = 0; i < count; i++) stream_q.push_back(entry);
    endtask

    // Arm the drain while the last strip enters
    static task arm_drain_in_strip(input int last_strip_serial, input int end_serial);
      while (!(cells_presented > last_strip_serial)) @(posedge clk);
      write_control(1'b1, 1'b1);
      @(posedge clk);
      if (cells_presented >= end_serial) fail("bench armed the drain after the last cell");
      drain_armed = 1'b1;
    endtask

    // Send a pass of strips and drain it
    static task run_pass(input int strips, input int columns, input int density, input int gate_mode,
                            input int profile, input bit drain, input int gap_percent = 0);
      int first_serial;
      int strip_cells;
      strip_cells = columns * STRIP_ROWS;
      first_serial = cells_queued;
      for (int n = 0; n < strips; n++) begin
        plan_strip(columns, density, gate_mode, profile);
        queue_cells(strip_cells, profile, gap_percent);
      end
      note($sformatf("pass of %0d strips of %0d columns queued", strips, columns));
      if (drain) arm_drain_in_strip(first_serial + (strips - 1) * strip_cells, first_serial + strips * strip_cells);
    endtask

    // Wait until every taken cell has left and the pads are in
    static task wait_drained(input int limit);
      int start;
      while (stream_q.size() > 0 || filler_left > 0) @(posedge clk);
      start = now;
      while (1) begin
        @(posedge clk);
        if (stream_q.size() == 0 && filler_left == 0 && !outputs_pending() && now > pad_end + 4 &&
            now > fuzzy_pad_until)
          break;
        if (now - start > limit) begin
          fail("cells still inside the cluster after the drain");
          break;
        end
      end
    endtask

    static function bit outputs_pending();
      for (int j = out_next; j < seq_pad.size(); j++) if (!seq_pad[j]) return 1'b1;
      return 1'b0;
    endfunction

    static task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // Assert rst_n for a number of clk cycles and wait for its release
    static task pulse_rst(input int cycles);
      @(posedge clk);
      rst_request = cycles;
      while (!(!rst_n_state)) @(posedge clk);
      while (!(rst_n_state)) @(posedge clk);
    endtask

    static task pulse_cfg_rst(input realtime length);
      cfg_pulse_length = length;
      cfg_resets++;
      cfg_pulse_request = 1'b1;
      wait (!cfg_pulse_request);
    endtask

    // Start of every run: both resets at their minimum length
    static task start_up();
      rst_n_state = 1'b0;
      rst_hold = reset_cycles;
      clear_clk_model();
      cfg_pulse_length = 32.0;
      cfg_pulse_request = 1'b1;
      wait (!cfg_pulse_request);
      while (!(rst_n_state)) @(posedge clk);
      bench_live = 1'b1;
      note("resets released");

      // Read ID in the first cfg_clk cycle after the reset
      reg_expect(REG_ID, ID_VALUE, "ID after reset");
    endtask

    // Fail a test in which a built mechanism's memory variable stayed zero, which would hide its errors
    static function void check_memory_active();
      for (int l = 0; l < MECHANISMS; l++)
        if (memory_active[l] == 0) fail($sformatf("r%0d was zero in every output cell", l));
    endfunction

    // Finish with the verdict as the last line
    static task finish_run();
      wait_cycles(20);
      note($sformatf("injection words taken %0d, cycles held by inj_ready %0d", inj_words_taken, inj_stall_cycles));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // Sustained gap-free passes with the figures
    static task test_workload();
      int throughput;
      configure(PROFILE_MIXED, 16);
      enable_cluster();
      measure = 1'b1;
      run_pass(6, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b1);
      wait_drained(6000);
      measure = 1'b0;
      throughput = measure_cells * 1000 / (measure_last - measure_first + 1);
      $display("FIGURE latency_cycles %0d", measure_latency);
      $display("FIGURE cells_per_kcycle %0d", throughput);
      if (measure_cells != 6 * 2048) fail($sformatf("workload counted %0d output cells", measure_cells));
      if (measure_latency > LATENCY_TARGET) fail("latency above 1,106 cycles");
      if (measure_latency != PORT_LATENCY) fail($sformatf("latency %0d cycles, expected %0d", measure_latency, PORT_LATENCY));
      if (throughput != 1000) fail($sformatf("%0d cells per 1,000 cycles from a gap-free stream", throughput));
      check_memory_active();
      disable_cluster();
      check_registers("after the workload", 1'b0);
    endtask

    // Vector case from the reference model

    static task test_vectors();
      int columns;
      int cell_count;
      int word_count;
      int out_count;
      int segment;
      int step;
      int entries [4];
      int first_serial;
      int strip_cells;
      stream_entry_t entry;
      logic [63:0] word;

      // Read the case
      for (int i = 0; i < 16; i++) vector_params[i] = '0;
      $readmemh(ref_case_file("cluster_params.hex"), vector_params);
      $readmemh(ref_case_file("cluster_in.hex"), vector_in);
      $readmemh(ref_case_file("cluster_inj.hex"), vector_inj);
      $readmemh(ref_case_file("cluster_qtable.hex"), vector_qtable);
      $readmemh(ref_case_file("cluster_out.hex"), vector_out);
      columns = int'(vector_params[1]);
      cell_count = int'(vector_params[3]);
      word_count = int'(vector_params[4]);
      out_count = int'(vector_params[5]);
      if (vector_params[0] != MECHANISMS || columns == 0 || cell_count > 8192 || word_count > 1024 ||
          cell_count % (columns * STRIP_ROWS) != 0) begin
        fail("vector case missing or not for this build");
        return;
      end
      note($sformatf("vector case: %0d cells in strips of %0d columns, %0d injection words", cell_count, columns,
                     word_count));

      // Configure as the case says
      for (int i = 0; i < 32; i++) write_qtable(i, vector_qtable[i]);
      write_shot_scale(vector_params[2]);
      write_strip_columns(columns);
      enable_cluster();

      // Queue the lists and note which entries must land
      segment = host_segment;
      step = 0;
      for (int s = 0; s < 4; s++) entries[s] = 0;
      for (int i = 0; i < word_count; i++) begin
        word = vector_inj[i];
        if (int'(word[32:31]) != segment % 4) fail($sformatf("vector injection word %0d has tag %0d", i, word[32:31]));
        queue_word(word, -1, segment, step);
        if (word[33]) begin
          step++;
          if (step == 4) begin
            step = 0;
            segment++;
          end
        end else begin
          inj_plan[plan_key(segment, step, int'(word[30:27]), int'(word[26:20]))] =
              ref_shot_scale(word[19:0], exp_shot_scale);
          entries[step]++;
        end
      end
      host_segment = segment;
      for (int s = 0; s < 4; s++)
        if (entries[s] != int'(vector_params[6 + s])) fail($sformatf("vector case step %0d lists %0d entries", s, entries[s]));

      // Send the cells and drain in the last strip
      strip_cells = columns * STRIP_ROWS;
      first_serial = cells_queued;
      for (int i = 0; i < cell_count; i++) begin
        entry.valid = 1'b1;
        entry.data = vector_in[i];
        stream_q.push_back(entry);
        cells_queued++;
      end
      host_cells += cell_count;
      vector_index = 0;
      vector_active = 1'b1;
      arm_drain_in_strip(first_serial + cell_count - strip_cells, first_serial + cell_count);
      wait_drained(8000);
      vector_active = 1'b0;
      if (vector_index != out_count) fail($sformatf("%0d of %0d vector outputs seen", vector_index, out_count));
      note($sformatf("vector case: %0d outputs compared", vector_index));
      check_memory_active();
      disable_cluster();
      check_registers("after the vector case", 1'b1);
    endtask

    // Send one strip of four columns with every class in it, and drain it
    static task table_strip(input string what);
      enable_cluster();
      run_pass(1, 4, DENSITY_NONE, GATE_ADVANCE, PROFILE_MIXED, 1'b1);
      wait_drained(4000);
      disable_cluster();
      note($sformatf("strip drained with the %s", what));
    endtask

    // The other tests load the table from entry 0 up, which hides a write that also lands on another mechanism
    // of its class whenever that mechanism is written last. Load it from entry 31 down, then rewrite one
    // mechanism of every class at a time, with a strip after each.
    static task test_qtable();
      write_strip_columns(4);
      for (int i = 31; i >= 0; i--) write_qtable(i, random32());
      table_strip("table loaded from entry 31 down");
      for (int m = 0; m < 4; m++) begin
        for (int c = 0; c < 8; c++) write_qtable(4 * c + m, random32());
        table_strip($sformatf("mechanism %0d rewritten in every class", m));
      end
      check_memory_active();
      check_registers("after the table loads", 1'b1);
    endtask

    // Lists of a pass that tile 3 receives four segments after their own, each under the tag of the
    // segment it is in. Those of segments 0 to 3 must be dropped as late, and those of segments 4 and
    // 5 must still add at their own cells.
    static task test_late_lists();
      int first_serial;
      int gate;
      int words_before;
      words_before = inj_words_taken;
      write_strip_columns(1);
      write_shot_scale(32'h1000);
      enable_cluster();

      // Hold every list until tile 3 takes the cell that completes row 32 of segment 4
      first_serial = cells_queued;
      gate = first_serial + 3 + 3 * TILE_LATENCY + 4 * STRIP_ROWS + 32 + ALIGN_CELLS;
      for (int segment = 0; segment < 16; segment++) begin
        for (int step = 0; step < 3; step++) send_list(segment, step, gate, 1'b0);
        if (segment < 6) stage_entry(3, 100 + segment, 20'(1000 + segment));
        send_list(segment, 3, gate, segment < 4);
      end
      host_segment = 16;
      host_cells = 16 * STRIP_ROWS;
      queue_cells(16 * STRIP_ROWS, PROFILE_ZERO);
      note($sformatf("16 strips of one column queued, lists held until cycle %0d of them", gate - first_serial));

      // Drain in the last strip
      arm_drain_in_strip(first_serial + 15 * STRIP_ROWS, first_serial + 16 * STRIP_ROWS);
      wait_drained(4000);
      note($sformatf("late lists drained, %0d injection words taken", inj_words_taken - words_before));
      reg_expect(REG_INJ_LATE + 12'd3, 32'd4, "INJ_LATE3 after lists four segments late");
      disable_cluster();
      check_registers("after the late lists", 1'b0);
    endtask

    // Drain armed with the enable while no strip is in progress, with a cell in every cycle. The pads
    // start in the cycle of the write, so that no strip starts ahead of them.
    static task test_drain_arm();
      int stream_start;
      int dropped;
      logic [31:0] value;
      write_strip_columns(2);
      wait_cycles(20);

      // Stream cells from before the write until two strips have been taken after the pads
      @(posedge clk);
      stream_start = cells_presented;
      enable_mode = 2;
      resolve_pads = 1'b1;
      pass_taken = 0;
      resolve_target = 2 * 2 * STRIP_ROWS;
      filler_profile = PROFILE_MIXED;
      filler_left = 100000;
      wait_cycles(random_range(0, 30));
      write_control(1'b1, 1'b1);
      resolve_req_cycle = req_cycle;
      resolve_ack_cycle = ack_cycle;
      reg_read32(REG_STATUS, value);
      if (value !== 32'h7)
        fail($sformatf("STATUS reads %h right after ENABLE and DRAIN were written, expected 00000007", value));

      // Count the drops once the pads are over, then take the cells that follow them
      while (!(now > resolve_ack_cycle + PAD_CELLS + 8)) @(posedge clk);
      reg_read32(REG_IN_DROPPED, value);
      dropped = int'(value);
      @(posedge clk);
      resolve_request = dropped;
      @(posedge clk);
      note($sformatf("drain armed with the enable: %0d cells dropped, %0d of them at the pads", dropped, PAD_CELLS));

      // Drain again in the second strip
      arm_drain_in_strip(stream_start + dropped + 2 * STRIP_ROWS, stream_start + dropped + 4 * STRIP_ROWS);
      wait_drained(6000);
      disable_cluster();
      check_registers("after the drain armed at a strip boundary", 1'b0);
    endtask

    // Register map, write rules and a saturating pass
    static task test_registers();
      logic [11:0] unmapped [$];
      logic [31:0] value;
      logic [31:0] pattern;
      int first_serial;
      int count_at_request;
      int count_at_ack;

      check_registers("after reset", 1'b1);

      // Read unmapped addresses
      unmapped = '{12'h00D, 12'h00E, 12'h00F, 12'h010, 12'h0FF, 12'h120, 12'h13F, 12'h1FF, 12'h200, 12'h201,
                   12'h203, 12'h801, 12'hFFF};
      foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %h", unmapped[i]));

      // Write unmapped and read-only addresses
      reg_write32(12'h801, 32'h1);
      reg_write32(12'h803, 32'h5);
      reg_write32(12'h201, 32'h3);
      reg_write32(12'h00D, 32'hFFFF_FFFF);
      reg_write32(12'h120, 32'hFFFF_FFFF);
      reg_write32(12'h904, 32'h7);
      reg_write32(REG_ID, 32'h0);
      reg_write32(REG_STATUS, 32'hFFFF_FFF7);
      check_registers("after writes to unmapped addresses", 1'b0);
      reg_expect(REG_QTABLE, 32'h0, "QTABLE 0 after a write to 0x120");

      // Write the read-write fields
      write_strip_columns(32'hFFFF_FFFF);
      reg_expect(REG_STRIP_COLUMNS, 32'd4095, "STRIP_COLUMNS");
      write_strip_columns(32'h0000_0A5A);
      reg_expect(REG_STRIP_COLUMNS, 32'h0000_0A5A, "STRIP_COLUMNS");
      write_strip_columns(32'h0000_05A5);
      reg_expect(REG_STRIP_COLUMNS, 32'h0000_05A5, "STRIP_COLUMNS");
      write_strip_columns(32'h1);
      reg_expect(REG_STRIP_COLUMNS, 32'h1, "STRIP_COLUMNS");
      write_shot_scale(32'hFFFF_FFFF);
      reg_expect(REG_SHOT_SCALE, 32'h0000_FFFF, "SHOT_SCALE");
      write_shot_scale(32'h0000_A5A5);
      reg_expect(REG_SHOT_SCALE, 32'h0000_A5A5, "SHOT_SCALE");
      write_shot_scale(32'h0000_5A5A);
      reg_expect(REG_SHOT_SCALE, 32'h0000_5A5A, "SHOT_SCALE");
      write_shot_scale(32'h0);
      reg_expect(REG_SHOT_SCALE, 32'h0, "SHOT_SCALE");
      reg_write32(REG_CONTROL, 32'hFFFF_FFFC);
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after writing reserved bits");

      // Write every table entry with a pattern and its inverse
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 32; i++) begin
          pattern = 32'hA5C3_0F96 ^ (32'(i) * 32'h0104_1041);
          write_qtable(i, round == 0 ? pattern : ~pattern);
        end
        for (int i = 0; i < 32; i++) reg_expect(REG_QTABLE + 12'(i), exp_qtable[i], $sformatf("QTABLE %0d", i));
      end

      // Send cells while disabled, then clear the count
      queue_cells(37, PROFILE_MIXED);
      wait_cycles(60);
      reg_expect(REG_IN_DROPPED, 32'd37, "IN_DROPPED after 37 cells while disabled");
      reg_write32(REG_IN_DROPPED, 32'h0);
      @(posedge clk);
      in_dropped_model = 0;
      reg_expect(REG_IN_DROPPED, 32'h0, "IN_DROPPED after clearing");

      // Write a strip length of zero, then clear REFUSED
      write_strip_columns(32'h0);
      reg_expect(REG_STRIP_COLUMNS, 32'h1, "STRIP_COLUMNS after writing zero");
      reg_expect(REG_STATUS, 32'h8, "STATUS after a refused write");
      reg_write32(REG_STATUS, 32'h7);
      reg_expect(REG_STATUS, 32'h8, "STATUS after writing 0x7");
      reg_write32(REG_STATUS, 32'h8);
      exp_refused = 1'b0;
      reg_expect(REG_STATUS, 32'h0, "STATUS after writing 0x8");

      // Run a saturating pass with refused writes
      configure(PROFILE_EXTREME, 6);
      clear_counters();
      enable_cluster();
      reg_expect(REG_STATUS, 32'h1, "STATUS when enabled");
      first_serial = cells_queued;
      for (int n = 0; n < 3; n++) begin
        plan_strip(6, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_EXTREME);
        queue_cells(6 * STRIP_ROWS, PROFILE_EXTREME);
      end
      while (!(cells_presented > first_serial + 10)) @(posedge clk);
      write_qtable(5, ~exp_qtable[5]);
      write_qtable(9, 32'h0);
      write_strip_columns(3);
      reg_expect(REG_STATUS, 32'h9, "STATUS after refused writes while enabled");
      reg_expect(REG_QTABLE + 12'd5, exp_qtable[5], "QTABLE 5 after a refused write");
      reg_expect(REG_STRIP_COLUMNS, 32'd6, "STRIP_COLUMNS after a refused write");
      reg_write32(REG_STATUS, 32'hFFFF_FFFF);
      exp_refused = 1'b0;
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing REFUSED while enabled");

      // Clear OUT_CELLS while cells leave
      while (!(out_cells_model > 40)) @(posedge clk);
      count_at_request = out_cells_model;
      reg_write32(REG_OUT_CELLS, 32'h0);
      count_at_ack = out_cells_model;
      arm_drain_in_strip(first_serial + 2 * 6 * STRIP_ROWS, first_serial + 3 * 6 * STRIP_ROWS);
      wait_drained(6000);
      reg_read32(REG_OUT_CELLS, value);
      if (int'(value) < out_cells_model - count_at_ack || int'(value) > out_cells_model - count_at_request)
        fail($sformatf("OUT_CELLS %0d after a clear in traffic, expected %0d to %0d", value,
                       out_cells_model - count_at_ack, out_cells_model - count_at_request));
      out_cells_model = int'(value);
      disable_cluster();
      check_registers("after the saturating pass", 1'b0);
    endtask

    // Drain at the end of a pass, passes in a row, drain with no strip in progress
    static task test_drain();
      int first_serial;
      logic [31:0] value;

      configure(PROFILE_MIXED, 16);
      clear_counters();
      enable_cluster();

      // Send one strip, then cells that meet the pads
      first_serial = cells_queued;
      plan_strip(16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED);
      queue_cells(2048, PROFILE_MIXED);
      queue_cells(200, PROFILE_MIXED);
      while (!(cells_presented > first_serial + 100)) @(posedge clk);
      write_control(1'b1, 1'b1);
      @(posedge clk);
      drain_armed = 1'b1;
      reg_read32(REG_CONTROL, value);
      if (ack_serial < first_serial + 2040 && value !== 32'h3) fail($sformatf("CONTROL reads %h with a drain armed", value));
      reg_read32(REG_STATUS, value);
      if (ack_serial < first_serial + 2040 && value !== 32'h3) fail($sformatf("STATUS reads %h with a drain armed", value));

      // Arm again while the drain is pending
      write_control(1'b1, 1'b1);

      // Read the status while the pads go in
      while (!(pad_start > 0 && now > pad_start + 300)) @(posedge clk);
      reg_read32(REG_STATUS, value);
      if (ack_cycle < pad_end - 8 && value !== 32'h7) fail($sformatf("STATUS reads %h during the pads", value));
      reg_read32(REG_CONTROL, value);
      if (ack_cycle < pad_end - 8 && value !== 32'h3) fail($sformatf("CONTROL reads %h during the pads", value));
      wait_drained(4000);
      note($sformatf("last cell of the strip left %0d cycles after it entered", last_latency));
      if (last_latency > LATENCY_TARGET) fail("last cell of the strip late");
      reg_expect(REG_STATUS, 32'h1, "STATUS after the drain");
      reg_expect(REG_CONTROL, 32'h1, "CONTROL after the drain");
      if (in_dropped_model != 200) fail($sformatf("bench expects %0d cells dropped at the pads", in_dropped_model));
      check_registers("after the first drain", 1'b0);

      // Send a second pass at once, with idle cycles between cells and between injection words
      inj_idle_percent = 30;
      run_pass(2, 16, DENSITY_SPARSE, GATE_SEGMENT, PROFILE_MIXED, 1'b1, 10);
      wait_drained(4000);
      inj_idle_percent = 0;
      note($sformatf("second pass drained, last cell latency %0d", last_latency));
      check_registers("after the second pass", 1'b0);

      // Leave a strip inside, then drain with ENABLE written 0
      plan_strip(16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED);
      queue_cells(2048, PROFILE_MIXED);
      while (!(stream_q.size() == 0)) @(posedge clk);
      wait_cycles(40);
      @(posedge clk);
      group_count++;
      schedule_pads(now + 2, group_count);
      enable_mode = 0;
      write_control(1'b0, 1'b1);
      wait_drained(6000);
      reg_expect(REG_STATUS, 32'h0, "STATUS after a drain with no strip in progress");
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after a drain with no strip in progress");

      // Run a pass that continues the segment numbers
      enable_cluster();
      run_pass(1, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b1);
      wait_drained(4000);
      disable_cluster();
      check_registers("after the last pass", 1'b0);

      // Abandon a strip at the end of its twelfth column, then run a pass of the same length after rst_n
      abandon_strip(16, 12 * STRIP_ROWS);
      reset_after_abandon(150);
      configure(PROFILE_MIXED, 16);
      enable_cluster();
      run_pass(2, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b1);
      watch_out_strips();
      disable_cluster();
      check_registers("after the pass that followed the abandoned strip", 1'b0);

      // Change the strip length between passes
      write_strip_columns(5);
      enable_cluster();
      run_pass(3, 5, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b1);
      watch_out_strips();
      disable_cluster();
      write_strip_columns(16);
      check_registers("after a pass of five columns", 1'b0);
    endtask

    // Abandon strips in mid-column and at a column boundary, each cleared by rst_n before a pass of another length
    static task test_abandon();
      int first_serial;
      configure(PROFILE_MIXED, 16);
      clear_counters();

      // Abandon a strip in the middle of its thirteenth column
      abandon_strip(16, 12 * STRIP_ROWS + 50);
      reset_after_abandon(300);

      // Run two strips of 24 columns, with lists loaded before the first cell
      configure(PROFILE_MIXED, 24);
      enable_cluster();
      load_held_lists();
      first_serial = cells_queued;
      queue_cells(2 * 24 * STRIP_ROWS, PROFILE_MIXED);
      note("two strips of 24 columns queued");
      arm_drain_in_strip(first_serial + 24 * STRIP_ROWS, first_serial + 2 * 24 * STRIP_ROWS);
      watch_out_strips();
      disable_cluster();
      check_registers("after strips of 24 columns", 1'b1);

      // Abandon a strip of 24 columns at the end of its twelfth column
      abandon_strip(24, 12 * STRIP_ROWS);
      reset_after_abandon(200);

      // Run three strips of five columns
      configure(PROFILE_MIXED, 5);
      enable_cluster();
      load_colliding_lists(5 * STRIP_ROWS);
      first_serial = cells_queued;
      queue_cells(3 * 5 * STRIP_ROWS, PROFILE_MIXED);
      note("three strips of five columns queued");
      arm_drain_in_strip(first_serial + 2 * 5 * STRIP_ROWS, first_serial + 3 * 5 * STRIP_ROWS);
      watch_out_strips();
      disable_cluster();
      check_registers("after strips of five columns", 1'b0);
    endtask

    // Send part of a strip and clear ENABLE, which leaves the outputs undefined until rst_n
    static task abandon_strip(input int columns, input int cells);
      enable_cluster();
      plan_strip(columns, DENSITY_NONE, GATE_ADVANCE, PROFILE_MIXED);
      queue_cells(cells, PROFILE_MIXED);
      while (!(stream_q.size() == 0)) @(posedge clk);
      wait_cycles(10);
      disable_cluster();
      outputs_undefined = 1'b1;
      quiet_from = now + 100;
      note($sformatf("strip of %0d columns abandoned after %0d cells", columns, cells));
    endtask

    // Check what stays defined after an abandoned strip, then apply rst_n at its minimum length
    static task reset_after_abandon(input int dropped_cells);
      queue_cells(dropped_cells, PROFILE_MIXED);
      while (!(stream_q.size() == 0 && now > quiet_from + 20)) @(posedge clk);
      check_registers("after the abandoned strip", 1'b0);
      pulse_rst(reset_cycles);
      note("rst_n applied after the abandoned strip");
      check_registers("after rst_n", 1'b1);
    endtask

    // Load the lists of four segments after rst_n with no cell moving, so that no tile reads while segment 2
    // goes in. Its first word goes to a free region of buffer 0 while the same region of buffer 1 is busy.
    static task load_held_lists();
      int stalls;
      int held;
      int offset;

      // Fill the prefetch queues of tiles 0 to 2 with the end marker of segment 0 and an entry of segment 1
      send_segment(0, -1, 1'b0);
      for (int step = 0; step < 3; step++) begin
        offset = random_range(1, 7) * STRIP_ROWS + random_range(0, STRIP_ROWS - 1);
        stage_entry(step, offset, random_amp(PROFILE_MIXED));
        last_entry[step] = SEGMENT_CELLS + offset;
        send_list(1, step, -1, 1'b0);
      end
      while (!(inj_q.size() == 0)) @(posedge clk);
      wait_cycles(60);

      // Send the step 3 list of segment 1 and all of segment 2, whose regions are free
      stalls = inj_stall_cycles;
      send_list(1, 3, -1, 1'b0);
      for (int step = 0; step < 4; step++) stage_spaced(step, 24 * STRIP_ROWS, SEGMENT_CELLS, 4, 1'b0, PROFILE_MIXED);
      send_segment(2, -1, 1'b0);
      while (!(inj_q.size() == 0)) @(posedge clk);
      wait_cycles(4);
      if (inj_stall_cycles != stalls)
        fail($sformatf("inj_ready held words for %0d cycles while their regions were free", inj_stall_cycles - stalls));

      // Send segment 3, whose step 0 region still holds the list of segment 1
      for (int step = 0; step < 4; step++)
        stage_spaced(step, 24 * STRIP_ROWS + SEGMENT_CELLS, 8 * STRIP_ROWS, 2, 1'b0, PROFILE_MIXED);
      send_segment(3, -1, 1'b0);
      held = inj_q.size();
      wait_cycles(100);
      if (inj_q.size() != held) fail("a word of segment 3 was taken while segment 1 held its region");
      note($sformatf("lists of segments 0 to 3 loaded, %0d words held back until the cells start", inj_q.size()));
      host_segment = 4;
      host_cells = 2 * 24 * STRIP_ROWS;
    endtask

    // Load the lists of three one-segment strips after rst_n, with no cell moving. Tile 0 keeps the step 0
    // region of buffer 0 busy, and tiles 1 and 2 wait in buffer 1 for lists that are written back to back.
    static task load_colliding_lists(input int cells);
      int stalls;

      // Fill the prefetch queue of tile 0 with two entries of segment 0, and give tiles 1 and 2 their end markers
      stage_spaced(0, 0, cells, 2, 1'b1, PROFILE_MIXED);
      for (int step = 0; step < 3; step++) send_list(0, step, -1, 1'b0);
      while (!(inj_q.size() == 0)) @(posedge clk);
      wait_cycles(30);

      // Send the step 3 end marker of segment 0, which sends the next word to the free step 0 region of buffer 1
      stalls = inj_stall_cycles;
      send_list(0, 3, -1, 1'b0);
      send_list(1, 0, -1, 1'b0);
      while (!(inj_q.size() == 0)) @(posedge clk);
      wait_cycles(4);
      if (inj_stall_cycles != stalls)
        fail($sformatf("inj_ready held the first word of segment 1 for %0d cycles while its region was free",
                       inj_stall_cycles - stalls));

      // Send empty lists for tiles 1 and 2 with the step 3 words right behind, so that writes meet blocked reads
      stage_spaced(3, cells, cells, 4, 1'b1, PROFILE_MIXED);
      for (int step = 1; step < 4; step++) send_list(1, step, -1, 1'b0);
      for (int step = 0; step < 4; step++) stage_spaced(step, 2 * cells, cells, 2, 1'b0, PROFILE_MIXED);
      send_segment(2, -1, 1'b0);
      host_segment = 3;
      host_cells = 3 * cells;
    endtask

    // Read OUT_CELLS and OUT_STRIPS back to back until the pass has drained
    static task watch_out_strips();
      logic [31:0] value;
      int low;
      int reads;
      reads = 0;
      while (stream_q.size() > 0 || outputs_pending()) begin
        low = out_strips_model;
        reg_read32(REG_OUT_STRIPS, value);
        if (int'(value) < low || int'(value) > out_strips_model)
          fail($sformatf("OUT_STRIPS reads %0d in traffic, expected %0d to %0d", value, low, out_strips_model));
        low = out_cells_model;
        reg_read32(REG_OUT_CELLS, value);
        if (int'(value) < low || int'(value) > out_cells_model)
          fail($sformatf("OUT_CELLS reads %0d in traffic, expected %0d to %0d", value, low, out_cells_model));
        reads++;
      end
      wait_drained(4000);
      note($sformatf("OUT_STRIPS and OUT_CELLS read %0d times while the pass left", reads));
    endtask

    // Tags, empty segments, overflow and late entries
    static task test_inject();
      int first_serial;
      int gate;
      configure(PROFILE_SMALL, 416);
      clear_counters();
      enable_cluster();

      // Place step 0 entries at equal positions in segments of one buffer, step 1 entries after empty segments
      first_serial = cells_queued;
      for (int segment = 0; segment < 26; segment++) begin
        if (segment == 3 || segment == 7) stage_entry(0, 2 * STRIP_ROWS + 64, random_amp(PROFILE_SMALL));
        if (segment == 5 || segment == 25) stage_entry(0, 30, random_amp(PROFILE_SMALL));
        if (segment == 4 || segment == 12) stage_entry(1, 2 * STRIP_ROWS + 10, random_amp(PROFILE_SMALL));
        if (segment == 2) for (int i = 0; i < 3; i++) stage_entry(2, 500 + 200 * i, random_amp(PROFILE_SMALL));
        if (segment == 10) for (int i = 0; i < 64; i++) stage_entry(2, 16 * i, random_amp(PROFILE_SMALL));
        if (segment == 11) for (int i = 0; i < 64; i++) stage_entry(3, 5 + 16 * i, random_amp(PROFILE_SMALL));
        if (segment == 20) for (int i = 0; i < 5; i++) stage_entry(3, 77 + 300 * i, random_amp(PROFILE_SMALL));
        send_segment(host_segment + segment, -1, 1'b0);
      end
      host_segment += 26;
      host_cells += 416 * STRIP_ROWS;
      queue_cells(416 * STRIP_ROWS, PROFILE_SMALL);
      note("strip of 416 columns queued");
      arm_drain_in_strip(first_serial + 50000, first_serial + 416 * STRIP_ROWS);
      wait_drained(4000);
      disable_cluster();
      if (inj_overflow_model != 2) fail("bench planned the wrong overflow count");

      // Place entries at column 66, row 10 of two strips of 128 columns
      write_strip_columns(128);
      enable_cluster();
      first_serial = cells_queued;
      for (int segment = 0; segment < 16; segment++) begin
        if (segment % 8 == 4) begin
          stage_entry(0, 2 * STRIP_ROWS + 10, random_amp(PROFILE_SMALL));
          stage_entry(3, 2 * STRIP_ROWS + 10, random_amp(PROFILE_SMALL));
        end
        send_segment(host_segment + segment, -1, 1'b0);
      end
      host_segment += 16;
      host_cells += 2 * 128 * STRIP_ROWS;
      queue_cells(2 * 128 * STRIP_ROWS, PROFILE_SMALL);
      note("two strips of 128 columns queued");
      arm_drain_in_strip(first_serial + 128 * STRIP_ROWS, first_serial + 2 * 128 * STRIP_ROWS);
      wait_drained(4000);
      disable_cluster();

      // Send lists after every tile has left their segment, one more late entry at each step
      write_strip_columns(48);
      enable_cluster();
      first_serial = cells_queued;
      gate = first_serial + 3600;
      for (int step = 0; step < 4; step++)
        for (int i = 0; i <= step; i++) stage_entry(step, 300 + 40 * i, random_amp(PROFILE_SMALL));
      send_segment(host_segment, gate, 1'b1);
      send_segment(host_segment + 1, gate, 1'b0);
      for (int step = 0; step < 4; step++) stage_entry(step, 700 + 16 * step, random_amp(PROFILE_SMALL));
      send_segment(host_segment + 2, gate, 1'b0);
      host_segment += 3;
      host_cells += 48 * STRIP_ROWS;
      queue_cells(48 * STRIP_ROWS, PROFILE_SMALL);
      note("strip with late lists queued");
      arm_drain_in_strip(first_serial + 5000, first_serial + 48 * STRIP_ROWS);
      wait_drained(4000);
      disable_cluster();
      write_strip_columns(0);
      check_registers("after the injection passes", 1'b0);

      // Check that rst_n clears the counters the passes raised
      pulse_rst(reset_cycles);
      check_registers("after rst_n", 1'b1);
    endtask

    // Send full lists of steps 1 to 3 while tile 0 takes entries from the same buffer, so that every read it
    // needs meets a write. Two segments cover both buffers.
    static task pass_shared_buffer();
      int first_serial;
      int base;
      write_strip_columns(32);
      enable_cluster();
      first_serial = cells_queued;
      for (int n = 0; n < 2; n++) begin
        base = host_cells + n * SEGMENT_CELLS;
        stage_spaced(0, base, SEGMENT_CELLS, LIST_ENTRIES, 1'b1, PROFILE_SMALL);
        send_list(host_segment + n, 0, n == 0 ? -1 : first_serial + 300, 1'b0);
        for (int step = 1; step < 4; step++) begin
          stage_spaced(step, base, SEGMENT_CELLS, LIST_ENTRIES, 1'b1, PROFILE_SMALL);
          send_list(host_segment + n, step, first_serial + n * SEGMENT_CELLS + 300, 1'b0);
        end
      end
      host_segment += 2;
      host_cells += 32 * STRIP_ROWS;
      queue_cells(32 * STRIP_ROWS, PROFILE_SMALL);
      note("strip of 32 columns queued, lists of steps 1 to 3 held until tile 0 is in each segment");
      arm_drain_in_strip(first_serial, first_serial + 32 * STRIP_ROWS);
      wait_drained(6000);
      disable_cluster();
    endtask

    // One pass of strips with full lists
    static task pass_full(input int columns, input int strips, input int gate_mode, input int gap);
      int first_serial;
      int strip_cells;
      strip_cells = columns * STRIP_ROWS;
      write_strip_columns(columns);
      enable_cluster();
      first_serial = cells_queued;
      for (int n = 0; n < strips; n++) begin
        if (n > 0 && gap > 0) queue_idle(gap);
        plan_strip(columns, DENSITY_FULL, gate_mode, PROFILE_SMALL);
        queue_cells(strip_cells, PROFILE_SMALL);
      end
      note($sformatf("%0d strips of %0d columns with full lists queued", strips, columns));
      arm_drain_in_strip(first_serial + (strips - 1) * strip_cells, first_serial + strips * strip_cells);
      wait_drained(6000);
      disable_cluster();
    endtask

    // Injection capacity
    static task test_capacity();
      int first_serial;
      int position;
      configure(PROFILE_SMALL, 64);
      clear_counters();
      enable_cluster();

      // Inject a line of 200 receivers at every step, with idle cycles between words
      inj_idle_percent = 20;
      first_serial = cells_queued;
      for (int segment = 0; segment < 4; segment++) begin
        for (int i = 0; i < 200; i++) begin
          position = 40 * i + 3;
          if (position / SEGMENT_CELLS != segment) continue;
          for (int step = 0; step < 4; step++) stage_entry(step, position % SEGMENT_CELLS, random_amp(PROFILE_SMALL));
        end
        send_segment(host_segment + segment, first_serial + segment * SEGMENT_CELLS, 1'b0);
      end
      for (int step = 0; step < 4; step++) last_entry[step] = 40 * 199 + 3;
      host_segment += 4;
      host_cells += 64 * STRIP_ROWS;
      queue_cells(64 * STRIP_ROWS, PROFILE_SMALL);
      note("line of 200 receivers queued");
      arm_drain_in_strip(first_serial, first_serial + 64 * STRIP_ROWS);
      wait_drained(6000);
      disable_cluster();
      inj_idle_percent = 0;

      // Run short strips with full lists
      pass_full(1, 3, GATE_ADVANCE, 0);
      pass_full(2, 3, GATE_ADVANCE, 0);
      pass_full(8, 3, GATE_SEGMENT, 0);
      pass_full(9, 2, GATE_SEGMENT, 500);
      pass_shared_buffer();
      note($sformatf("injection words held back by inj_ready in %0d cycles", inj_stall_cycles));
      if (inj_stall_cycles == 0) fail("inj_ready never held a word back");
      check_registers("after the capacity passes", 1'b0);
    endtask

    // Cells while the enable crosses at several cfg_clk phases
    static task test_enable();
      int stream_start;
      int dropped;
      logic [31:0] value;
      configure(PROFILE_MIXED, 4);
      for (int phase = 0; phase < 4; phase++) begin
        reg_write32(REG_IN_DROPPED, 32'h0);
        @(posedge clk);
        in_dropped_model = 0;
        cfg_shift = 2.0 * phase + realtime'(random_range(0, 1500)) / 1000.0;
        plan_strip(4, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED);
        plan_strip(4, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED);
        wait_cycles(20);

        // Stream cells from before the write until the strips are full
        @(posedge clk);
        stream_start = cells_presented;
        enable_mode = 2;
        pass_taken = 0;
        resolve_target = 2 * 4 * STRIP_ROWS;
        filler_profile = PROFILE_MIXED;
        filler_left = 100000;
        wait_cycles(random_range(0, 30));
        write_control(1'b1, 1'b0);
        resolve_req_cycle = req_cycle;
        resolve_ack_cycle = ack_cycle;
        reg_read32(REG_IN_DROPPED, value);
        dropped = int'(value);
        @(posedge clk);
        resolve_request = dropped;
        @(posedge clk);
        note($sformatf("enable at phase %0d: %0d cells dropped before it", phase, dropped));
        arm_drain_in_strip(stream_start + dropped + 4 * STRIP_ROWS, stream_start + dropped + 8 * STRIP_ROWS);
        wait_drained(6000);
        disable_cluster();
        reg_expect(REG_IN_DROPPED, 32'(dropped), "IN_DROPPED after the pass");
      end
      check_registers("after the enable passes", 1'b0);
    endtask

    // rst_n in each clk cycle of a register write and of a read
    static task test_rst_sweep();
      logic [31:0] value;
      logic [31:0] written;
      int first_serial;
      for (int offset = 1; offset <= 90; offset++) begin
        write_strip_columns(7);
        if (offset % 5 == 0) begin
          write_strip_columns(0);
          write_qtable(offset % 32, random32());
        end
        written = 32'h2000 + 32'(offset);
        fork
          reg_access(1'b1, REG_SHOT_SCALE, written, value);
          begin
            while (!(reg_req === 1'b1)) @(posedge clk);
            repeat (offset) @(posedge clk);
            rst_request = reset_cycles;
          end
        join
        while (!(rst_request == 0 && rst_hold == 0 && rst_n_state)) @(posedge clk);
        reg_expect(REG_SHOT_SCALE, 32'h1000, $sformatf("SHOT_SCALE after rst_n at write cycle %0d", offset));
        reg_expect(REG_STRIP_COLUMNS, 32'd16, "STRIP_COLUMNS after rst_n");
        if (offset % 5 == 0) begin
          reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n");
          reg_expect(REG_QTABLE + 12'(offset % 32), 32'h0, "QTABLE after rst_n");
        end
        if (offset % 30 == 0) check_registers("after rst_n during a write", offset == 90);
      end
      note("rst_n sweep over a write done");
      for (int offset = 1; offset <= 90; offset++) begin
        write_shot_scale(32'h3000 + 32'(offset));
        written = 32'h3000 + 32'(offset);
        fork
          reg_access(1'b0, REG_SHOT_SCALE, 32'h0, value);
          begin
            while (!(reg_req === 1'b1)) @(posedge clk);
            repeat (offset) @(posedge clk);
            rst_request = reset_cycles;
          end
        join
        if (value !== written && value !== 32'h0)
          fail($sformatf("read across rst_n at cycle %0d returned %h", offset, value));
        while (!(rst_request == 0 && rst_hold == 0 && rst_n_state)) @(posedge clk);
        reg_expect(REG_SHOT_SCALE, 32'h1000, "SHOT_SCALE after rst_n during a read");
      end
      note("rst_n sweep over a read done");

      // Assert rst_n in traffic, then offer a cell, an injection word and a request in the first cycle after
      configure(PROFILE_MIXED, 16);
      enable_cluster();
      run_pass(2, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b0);
      first_serial = cells_queued - 2 * 2048;
      while (!(cells_presented > first_serial + 2500)) @(posedge clk);
      release_columns = 16;
      rst_request = reset_cycles;
      while (!(!rst_n_state)) @(posedge clk);
      flush_stream();
      while (!(rst_n_state)) @(posedge clk);
      write_strip_columns(16);
      check_registers("after rst_n in traffic", 1'b1);
      for (int i = 0; i < 32; i++) write_qtable(i, random32());
      enable_cluster();
      first_serial = cells_queued;
      queue_cells(2048, PROFILE_MIXED);
      arm_drain_in_strip(first_serial, first_serial + 2048);
      wait_drained(4000);
      disable_cluster();
      check_registers("after the pass that followed rst_n", 1'b0);
    endtask

    // cfg_rst_n in each clk cycle of a register write and of a read
    static task test_cfg_rst_sweep();
      logic [31:0] value;
      logic [31:0] written;
      int first_serial;
      int drain_start;
      int guess;
      realtime release_time;

      // Write across cfg_rst_n at each offset
      for (int offset = 1; offset <= 90; offset++) begin
        written = 32'h4000 + 32'(offset);
        fork
          reg_access(1'b1, REG_SHOT_SCALE, written, value, offset % 3 == 0 ? 3 : 0);
          begin
            while (!(reg_req === 1'b1)) @(posedge clk);
            repeat (offset) @(posedge clk);
            pulse_cfg_rst(32.0);
          end
        join
        exp_shot_scale = written[15:0];
        reg_expect(REG_SHOT_SCALE, written, $sformatf("SHOT_SCALE after cfg_rst_n at write cycle %0d", offset));
      end
      note("cfg_rst_n sweep over a write done");

      // Read a moving counter across cfg_rst_n at each offset
      track_drops = 1'b1;
      filler_profile = PROFILE_MIXED;
      filler_left = 1000000;
      wait_cycles(10);
      for (int offset = 1; offset <= 90; offset++) begin
        fork
          reg_access(1'b0, REG_IN_DROPPED, 32'h0, value, offset % 2 == 0 ? 4 : 0);
          begin
            while (!(reg_req === 1'b1)) @(posedge clk);
            repeat (offset) @(posedge clk);
            pulse_cfg_rst(32.0);
          end
        join
        if (int'(value) < dropped_at[req_cycle - 4] || int'(value) > dropped_at[ack_cycle])
          fail($sformatf("IN_DROPPED read across cfg_rst_n at cycle %0d returned %0d, expected %0d to %0d", offset,
                         value, dropped_at[req_cycle - 4], dropped_at[ack_cycle]));
      end
      @(posedge clk);
      filler_left = 0;
      track_drops = 1'b0;
      wait_cycles(10);
      note("cfg_rst_n sweep over a read done");
      check_registers("after the cfg_rst_n sweeps", 1'b0);

      // Arm a drain across a cfg reset longer than the pads
      write_strip_columns(1);
      group_slack = 3000;
      foreach (drain_offsets[k]) begin
        enable_cluster();
        plan_strip(1, DENSITY_NONE, GATE_ADVANCE, PROFILE_MIXED);
        queue_cells(STRIP_ROWS, PROFILE_MIXED);
        while (!(stream_q.size() == 0)) @(posedge clk);
        wait_cycles(20);
        @(posedge clk);
        group_count++;
        guess = now + 2;
        schedule_pads(guess, group_count);
        fork
          reg_access(1'b1, REG_CONTROL, 32'h3, value);
          begin
            while (!(reg_req === 1'b1)) @(posedge clk);
            repeat (drain_offsets[k]) @(posedge clk);
            pulse_cfg_rst(1400.0);
          end
        join
        while (!(group_delta.exists(group_count))) @(posedge clk);
        drain_start = guess + group_delta[group_count];
        reg_read32(REG_CONTROL, value);
        if (req_cycle > drain_start + PAD_CELLS + 8 && value !== 32'h1)
          fail($sformatf("CONTROL reads %h after a drain write across cfg_rst_n at cycle %0d", value, drain_offsets[k]));
        if (ack_cycle < drain_start + PAD_CELLS - 8 && value !== 32'h3)
          fail($sformatf("CONTROL reads %h while the pads run", value));
        note($sformatf("drain write with cfg_rst_n at cycle %0d: pads from %0d, CONTROL %h at %0d", drain_offsets[k],
                       drain_start, value, req_cycle));
        wait_drained(6000);
        disable_cluster();
      end
      group_slack = GROUP_SLACK;

      // Assert cfg_rst_n in traffic, then arm the drain in the first cycle after
      write_strip_columns(16);
      clear_counters();
      enable_cluster();
      run_pass(2, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b0);
      first_serial = cells_queued - 2 * 2048;
      while (!(cells_presented > first_serial + 2048 + 300)) @(posedge clk);
      pulse_cfg_rst(32.0 + realtime'(random_range(0, 8000)) / 1000.0);
      arm_drain_after_cfg_reset(first_serial + 2 * 2048);
      wait_drained(4000);
      check_registers("after cfg_rst_n in traffic", 1'b0);

      // Raise a request during cfg reset
      disable_cluster();
      fork
        pulse_cfg_rst(200.0);
        begin
          #(50.0);
          release_time = $realtime + 150.0;
          reg_access(1'b1, REG_SHOT_SCALE, 32'h1234, value);
          if (ack_time < release_time) fail("request acknowledged during cfg reset");
          if (ack_time > release_time + CFG_WAKE_NS)
            fail($sformatf("request raised during cfg reset acknowledged %0.1f ns after the release",
                           ack_time - release_time));
        end
      join
      exp_shot_scale = 16'h1234;
      reg_expect(REG_SHOT_SCALE, 32'h1234, "SHOT_SCALE written during cfg reset");

      // Hold an acknowledged read and then a write across a long cfg_rst_n
      hold_across_cfg_reset(1'b0, 32'h0);
      if (host_rdata !== 32'h1234) fail($sformatf("SHOT_SCALE read across cfg_rst_n returned %h", host_rdata));
      hold_across_cfg_reset(1'b1, 32'h2468);
      exp_shot_scale = 16'h2468;
      reg_expect(REG_SHOT_SCALE, 32'h2468, "SHOT_SCALE written across cfg_rst_n");

      // Clear a moving counter by a request raised during cfg reset
      track_drops = 1'b1;
      filler_left = 1000000;
      wait_cycles(10);
      fork
        pulse_cfg_rst(200.0);
        begin
          #(50.0);
          reg_access(1'b1, REG_IN_DROPPED, 32'h0, value);
        end
      join
      reg_read32(REG_IN_DROPPED, value);
      if (int'(value) > dropped_at[ack_cycle] - dropped_at[cfg_release_cycle] + 4)
        fail($sformatf("IN_DROPPED %0d: the clear was performed before cfg_rst_n ended", value));

      // Raise the clear just after cfg_rst_n falls, so that both are sampled by the same cfg_clk edge
      @(posedge cfg_clk);
      fork
        begin
          @(negedge cfg_clk);
          pulse_cfg_rst(200.0);
        end
        reg_access(1'b1, REG_IN_DROPPED, 32'h0, value);
      join
      reg_read32(REG_IN_DROPPED, value);
      if (int'(value) > dropped_at[ack_cycle] - dropped_at[cfg_release_cycle] + 4)
        fail($sformatf("IN_DROPPED %0d: a clear raised with cfg_rst_n was performed before the reset ended", value));
      note($sformatf("clear raised with cfg_rst_n: %0d cells counted after it", value));
      @(posedge clk);
      filler_left = 0;
      track_drops = 1'b0;
      wait_cycles(10);
      reg_write32(REG_IN_DROPPED, 32'h0);
      @(posedge clk);
      in_dropped_model = 0;
      drop_uncertain = 0;
    endtask

    // Assert cfg_rst_n while reg_ack is up, the port must drop reg_ack and raise it again after the release
    static task hold_across_cfg_reset(input bit write, input logic [31:0] data);
      logic [31:0] value;
      realtime release_time;
      fork
        reg_access(write, REG_SHOT_SCALE, data, value, 40);
        begin
          while (!(reg_ack === 1'b1)) @(posedge clk);
          wait_cycles(20);
          pulse_cfg_rst(120.0);
          release_time = $realtime;
          while (!(reg_ack === 1'b1 || host_done)) @(posedge clk);
          if (reg_ack !== 1'b1) fail("no reg_ack after cfg_rst_n ended with reg_req high");
          else if (ack_time > release_time + CFG_WAKE_NS)
            fail($sformatf("reg_ack rose %0.1f ns after cfg_rst_n ended", ack_time - release_time));
        end
      join
    endtask

    static task arm_drain_after_cfg_reset(input int end_serial);
      write_control(1'b1, 1'b1);
      @(posedge clk);
      if (cells_presented >= end_serial) fail("bench armed the drain after the last cell");
      drain_armed = 1'b1;
    endtask

    // Resets in traffic, alone and together
    static task test_resets();
      int first_serial;
      int threshold;
      logic [31:0] value;
      realtime skew;

      // Apply both resets at their minimum length in traffic
      configure(PROFILE_MIXED, 16);
      enable_cluster();
      run_pass(2, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b0);
      first_serial = cells_queued - 2 * 2048;
      threshold = first_serial + 1500 + random_range(0, 500);
      while (!(cells_presented > threshold)) @(posedge clk);
      skew = realtime'(random_range(0, 16000)) / 1000.0;
      fork
        begin
          #(skew);
          pulse_cfg_rst(32.0);
        end
        begin
          @(posedge clk);
          rst_request = reset_cycles;
          while (!(!rst_n_state)) @(posedge clk);
          flush_stream();
          while (!(rst_n_state)) @(posedge clk);
        end
      join
      note("both resets applied in traffic");
      check_registers("after both resets", 1'b1);

      // Assert rst_n alone, then offer a cell, an injection word and a request in the first cycle after
      configure(PROFILE_MIXED, 16);
      enable_cluster();
      run_pass(2, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b0);
      first_serial = cells_queued - 2 * 2048;
      threshold = first_serial + 2048 + random_range(0, 1500);
      while (!(cells_presented > threshold)) @(posedge clk);
      release_columns = 16;
      rst_request = reset_cycles;
      while (!(!rst_n_state)) @(posedge clk);
      flush_stream();
      while (!(rst_n_state)) @(posedge clk);
      write_strip_columns(16);
      check_registers("after rst_n alone", 1'b0);
      for (int i = 0; i < 32; i++) write_qtable(i, random32());
      enable_cluster();
      first_serial = cells_queued;
      queue_cells(2048, PROFILE_MIXED);
      arm_drain_in_strip(first_serial, first_serial + 2048);

      // End a drain by rst_n while the pads run
      while (!(pad_start > 0 && now > pad_start + 200)) @(posedge clk);
      pulse_rst(reset_cycles);
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after rst_n during the pads");
      reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n during the pads");

      // Raise a request inside a long rst_n
      disable_cluster();
      fork
        pulse_rst(300);
        begin
          wait_cycles(100);
          reg_access(1'b1, REG_SHOT_SCALE, 32'h0ABC, value);
          if (ack_cycle < rst_release_cycle) fail("request acknowledged while rst_n was low");
        end
      join
      exp_shot_scale = 16'h0ABC;
      reg_expect(REG_SHOT_SCALE, 32'h0ABC, "SHOT_SCALE written during rst_n");

      // Assert cfg_rst_n alone in traffic with idle cycles between cells
      configure(PROFILE_MIXED, 16);
      clear_counters();
      enable_cluster();
      run_pass(2, 16, DENSITY_SPARSE, GATE_ADVANCE, PROFILE_MIXED, 1'b0, 5);
      first_serial = cells_queued - 2 * 2048;
      threshold = first_serial + 2048 + random_range(100, 800);
      while (!(cells_presented > threshold)) @(posedge clk);
      pulse_cfg_rst(32.0 + realtime'(random_range(0, 4000)) / 1000.0);
      arm_drain_after_cfg_reset(first_serial + 2 * 2048);
      wait_drained(4000);
      disable_cluster();
      check_registers("after cfg_rst_n alone", 1'b0);
    endtask

  endclass

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_ready);
    #(realtime'(bench::random_range(0, 900)) / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    wait (clocks_ready);
    #(realtime'(bench::random_range(0, 7900)) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #4.0;
      cfg_clk = 1'b0;
      #4.0;
      if (cfg_shift != 0.0) begin
        #(cfg_shift);
        cfg_shift = 0.0;
      end
    end
  end

  always @(negedge clk) begin
    now = now + 1;
    if (now > max_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles", now);
      $finish;
    end
    if (bench_live) begin
      bench::check_outputs();
      bench::check_inj_ready();
    end
    if (resolve_request >= 0) begin
      bench::resolve_enable(resolve_request);
      resolve_request = -1;
    end
    bench::drive_reset();
    bench::drive_cells();
    bench::drive_injection();
    if (track_drops) dropped_at[now] = in_dropped_model;

    // Drive the ports here and not in the class, because Verilator does not rerun the logic behind an
    // input port on a write made inside a class method
    in_valid = next_in_valid;
    in_data = next_in_data;
    inj_valid = next_inj_valid;
    inj_data = next_inj_data;
    if (rst_pin_pending) begin
      rst_pin_pending = 1'b0;
      fork
        begin
          #(rst_pin_skew);
          rst_n = rst_pin_value;
          clk_reset_since = rst_pin_value ? -1.0 : $realtime;
        end
      join_none
    end
  end

  // Pulse cfg_rst_n on request
  initial begin : cfg_reset_pulse
    forever begin
      wait (cfg_pulse_request);
      cfg_rst_n = 1'b0;
      #(cfg_pulse_length);
      cfg_rst_n = 1'b1;
      cfg_release_cycle = now;
      cfg_pulse_request = 1'b0;
    end
  end

  // inj_ready comes from a register, so it holds while inj_valid changes
  always @(negedge clk) begin
    logic ready_at_edge;
    ready_at_edge = inj_ready;
    #0.1;
    if (bench_live && inj_ready !== ready_at_edge) bench::fail("inj_ready changed with inj_valid");
  end

  // Register port monitor, sampled after the host has driven
  always @(negedge cfg_clk) begin
    #0.002;
    if (bench_live) begin
      if (reg_ack === 1'b1 && !ack_prev && !req_prev) bench::fail("reg_ack rose with no request");
      if (cfg_rst_n === 1'b0) cfg_low_samples++;
      else cfg_low_samples = 0;
      if (cfg_low_samples >= 5 && reg_ack !== 1'b0) bench::fail("reg_ack high during cfg reset");
      if (reg_ack === 1'b1 && !ack_prev && rst_n === 1'b0 && clk_reset_since >= 0.0 &&
          $realtime - clk_reset_since > 48.0 && req_start_time > clk_reset_since + 24.0)
        bench::fail("request acknowledged while the clk domain is in reset");
    end
    ack_prev = (reg_ack === 1'b1);
    req_prev = (reg_req === 1'b1);
  end

  // Run the register host as one process for the same reason, so that each access costs one small call
  bit host_go;
  bit host_done;
  bit host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  int host_hold;

  initial begin : register_host
    int waited;
    int cfg_base;
    int clk_base;
    int held;
    bit acked;
    bit have_first;
    logic [31:0] first;
    host_go = 1'b0;
    host_done = 1'b0;
    forever begin
      wait (host_go);
      host_go = 1'b0;

      // Raise the request
      @(negedge cfg_clk);
      #0.001;
      reg_write = host_write;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
      reg_req = 1'b1;
      req_cycle = now;
      req_start_time = $realtime;
      cfg_base = cfg_resets;
      clk_base = clk_resets;
      acked = 1'b0;
      have_first = 1'b0;
      held = 0;
      waited = 0;
      first = '0;

      // Wait for the acknowledge and hold if asked
      forever begin
        @(negedge cfg_clk);
        #0.001;
        waited++;
        if (waited > ACK_TIMEOUT) begin
          bench::fail($sformatf("no reg_ack for address %h", host_addr));
          break;
        end
        if (reg_ack === 1'b1) begin
          if (!acked) begin
            acked = 1'b1;
            ack_cycle = now;
            ack_serial = cells_presented;
            ack_time = $realtime;
            if (!have_first) begin
              first = reg_rdata;
              have_first = 1'b1;
            end else if (reg_rdata !== first && clk_resets == clk_base) begin
              bench::fail($sformatf("address %h acknowledged again with %h after %h", host_addr, reg_rdata, first));
            end
          end else if (reg_rdata !== first && clk_resets == clk_base) begin
            bench::fail($sformatf("reg_rdata of address %h changed while reg_ack was high", host_addr));
          end
          if (host_write && reg_rdata !== 32'h0) bench::fail($sformatf("reg_rdata %h after a write", reg_rdata));
          if (held >= host_hold) break;
          held++;

          // Change the fields once reg_ack is up, which the handshake allows
          {reg_write, reg_addr, reg_wdata} = bench::random_noise();
        end else if (acked) begin
          if (cfg_resets == cfg_base) bench::fail($sformatf("reg_ack of address %h fell while reg_req was high", host_addr));
          acked = 1'b0;
          held = 0;
        end
      end
      host_rdata = first;

      // Lower the request and wait for the acknowledge to fall
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge cfg_clk);
        #0.001;
        waited++;
        if (waited > ACK_TIMEOUT) begin
          bench::fail("reg_ack stuck high");
          break;
        end
      end
      host_done = 1'b1;
    end
  end

  // Scramble the request fields while reg_req is low
  always @(negedge cfg_clk) begin
    if (reg_req === 1'b0 && bench_live) {reg_write, reg_addr, reg_wdata} = bench::random_noise();
  end

  // Run the register dump as one process too
  bit dump_go;
  bit dump_done;
  bit dump_full;
  string dump_stage;

  initial begin : register_dump
    logic [31:0] value;
    dump_go = 1'b0;
    dump_done = 1'b0;
    forever begin
      wait (dump_go);
      dump_go = 1'b0;
      bench::note($sformatf("checking registers %s", dump_stage));
      bench::reg_expect(REG_ID, ID_VALUE, "ID");
      bench::reg_expect(REG_CONTROL, {31'h0, exp_enable}, "CONTROL");
      bench::reg_expect(REG_STATUS, {28'h0, exp_refused, 2'b00, exp_enable}, "STATUS");
      bench::reg_expect(REG_STRIP_COLUMNS, 32'(exp_strip_columns), "STRIP_COLUMNS");
      bench::reg_expect(REG_SHOT_SCALE, {16'h0, exp_shot_scale}, "SHOT_SCALE");
      bench::reg_read32(REG_IN_DROPPED, value);
      if (int'(value) < in_dropped_model || int'(value) > in_dropped_model + drop_uncertain) begin
        bench::fail($sformatf("IN_DROPPED reads %0d, expected %0d to %0d", value, in_dropped_model,
                       in_dropped_model + drop_uncertain));
      end else begin
        in_dropped_model = int'(value);
        drop_uncertain = 0;
      end
      if (!outputs_undefined) begin
        bench::reg_expect(REG_OUT_CELLS, 32'(out_cells_model), "OUT_CELLS");
        bench::reg_expect(REG_OUT_STRIPS, 32'(out_strips_model), "OUT_STRIPS");
      end
      for (int s = 0; s < 4; s++)
        bench::reg_expect(REG_INJ_LATE + 12'(s), 32'(inj_late_model[s]), $sformatf("INJ_LATE%0d", s));
      bench::reg_expect(REG_INJ_OVERFLOW, 32'(inj_overflow_model), "INJ_OVERFLOW");
      for (int i = 0; i < 32; i++) begin
        if (dump_full || i % 9 == 1)
          bench::reg_expect(REG_QTABLE + 12'(i), exp_qtable[i], $sformatf("QTABLE %0d", i));
      end
      dump_done = 1'b1;
    end
  end

  initial begin
    string test_list[$];
    int start;
    errors = 0;
    now = 0;
    bench_live = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    noise_state = 32'h2545_F491 ^ (seed * 32'h0001_0003);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    reset_cycles = int'($ceil(32.0 / period_ns));
    max_cycles = 400000;
    max_reports = MAX_REPORTS;
    void'($value$plusargs("max_reports=%d", max_reports));
    cfg_shift = 0.0;
    group_slack = GROUP_SLACK;
    drain_offsets = '{3, 6, 10, 14, 18, 24, 32, 48};
    track_drops = 1'b0;
    release_columns = 0;
    rst_skew = 0.0;
    ack_serial = 0;
    ack_time = 0.0;
    clocks_ready = 1'b1;

    // Quiet inputs, both resets low
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    inj_valid = 1'b0;
    inj_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_request = 0;
    rst_pin_pending = 1'b0;
    cfg_pulse_request = 1'b0;
    next_in_valid = 1'b0;
    next_in_data = '0;
    next_inj_valid = 1'b0;
    next_inj_data = '0;
    rst_assert_cycle = 0;
    rst_release_cycle = 0;
    out_grace_until = 0;
    clk_resets = 0;
    cfg_resets = 0;
    clk_reset_since = 0.0;
    filler_left = 0;
    filler_profile = PROFILE_MIXED;
    cells_presented = 0;
    cells_queued = 0;
    group_count = 0;
    measure = 1'b0;
    measure_cells = 0;
    memory_active = '{0, 0, 0};
    vector_active = 1'b0;
    vector_index = 0;
    inj_idle_percent = 0;
    inj_ready_seen = 1'b0;
    inj_hold_start = -1;
    inj_words_taken = 0;
    inj_stall_cycles = 0;
    ack_prev = 1'b0;
    req_prev = 1'b0;
    cfg_low_samples = 0;
    req_start_time = 0.0;
    strip_count = 0;
    resolve_target = 0;
    resolve_pads = 1'b0;

    bench::note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    bench::start_up();

    // Split a list such as drain,drain_arm
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    max_cycles = 0;
    foreach (test_list[i]) begin
      case (test_list[i])
        "workload", "vectors", "enable", "late_lists", "drain_arm": max_cycles += 40000;
        "registers", "drain", "capacity", "resets", "abandon", "qtable": max_cycles += 70000;
        "cfg_rst_sweep": max_cycles += 120000;
        "rst_sweep": max_cycles += 160000;
        default: max_cycles += 200000;
      endcase
    end

    // Run the tests in order, each after rst_n
    foreach (test_list[i]) begin
      if (i > 0) begin
        bench::pulse_rst(reset_cycles);
        bench::note($sformatf("rst_n applied, test %s", test_list[i]));
      end
      case (test_list[i])
        "workload": bench::test_workload();
        "vectors": bench::test_vectors();
        "registers": bench::test_registers();
        "drain": bench::test_drain();
        "drain_arm": bench::test_drain_arm();
        "inject": bench::test_inject();
        "late_lists": bench::test_late_lists();
        "capacity": bench::test_capacity();
        "rst_sweep": bench::test_rst_sweep();
        "cfg_rst_sweep": bench::test_cfg_rst_sweep();
        "resets": bench::test_resets();
        "enable": bench::test_enable();
        "abandon": bench::test_abandon();
        "qtable": bench::test_qtable();
        default: bench::fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    bench::finish_run();
  end

endmodule
