// Tile testbench

module prop_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import prop_ref_pkg::*;

  localparam int MECHANISMS = prop_pkg::MECHANISMS;
  localparam int ROWS = 128;
  localparam int ALIGN = 258;
  localparam int LATENCY = 14;
  localparam int RING = 1024;
  // The top holds rst_n for at least 32 ns, which leaves the tile 33 cycles of rst
  localparam int RESET_CYCLES = 33;
  localparam int PULSE_WINDOW = 24;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_CYCLES = 40000;

  // Field patterns
  localparam int MODE_SMALL = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_EXTREME = 2;
  localparam int MODE_CLASSES = 3;
  localparam int MODE_TINY = 4;

  // Design ports
  logic clk = 1'b0;
  logic rst;
  logic in_valid;
  logic in_sof;
  logic in_pad;
  logic [127:0] in_data;
  logic out_valid;
  logic out_sof;
  logic out_pad;
  logic [127:0] out_data;
  logic cfg_in_valid;
  logic [7:0] cfg_in_addr;
  logic [31:0] cfg_in_data;
  logic cfg_out_valid;
  logic [7:0] cfg_out_addr;
  logic [31:0] cfg_out_data;
  logic inj_valid;
  logic [63:0] inj_entry;
  logic inj_ready;
  logic inj_late;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  prop_tile dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_pad(in_pad),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_pad(out_pad),
    .out_data(out_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_addr(cfg_in_addr),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_addr(cfg_out_addr),
    .cfg_out_data(cfg_out_data),
    .inj_valid(inj_valid),
    .inj_entry(inj_entry),
    .inj_ready(inj_ready),
    .inj_late(inj_late),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  int seed;
  int period_ps;

  // Clock
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = real'(MAX_CYCLES + 2000) * real'(period_ps) / 1000.0;
    #(limit_ns);
    $display("watchdog expired after %0d cycles", MAX_CYCLES + 2000);
    $display("BENCH FAIL");
    $finish;
  end

  // Reference state
  typedef struct {
    logic [63:0] entry;
    bit held;
    int hold_taken;
  } entry_t;

  typedef struct {
    longint due;
    int index;
    bit sof;
    bit pad;
    logic [127:0] data;
  } expect_t;

  typedef struct {
    logic [7:0] addr;
    logic [31:0] data;
  } write_t;

  longint cycle;
  int errors;
  bit checking;

  // Stimulus state
  bit request_pending;
  bit request_valid;
  bit request_sof;
  bit request_pad;
  logic [127:0] request_data;
  entry_t send_list[$];
  write_t write_list[$];
  int spent;
  bit sent_held;
  bit drive_rst;
  int plan_segment;
  int plan_cells;
  int plan_last;

  ref_qtable_t qtable;
  bit [31:0] qtable_unknown;

  logic [127:0] ring_word [RING];
  bit ring_sof [RING];
  bit ring_pad [RING];
  int ring_strip [RING];
  int ring_column [RING];
  int ring_row [RING];
  int ring_segment [RING];
  longint ring_cycle [RING];

  int taken;
  int strips;
  int segments;
  expect_t expected[$];
  entry_t queued[$];

  int ready_events;
  int late_events;
  int match_events;
  int held_pending;
  int ready_seen;
  int late_seen;
  int ready_due;
  int late_due;
  longint ready_event_cycle[$];
  longint late_event_cycle[$];

  // Workload figures
  int outputs_seen;
  int max_latency;
  longint first_output_cycle;
  longint last_output_cycle;

  // Real output cells with a nonzero memory variable, by mechanism
  int memory_active [3];

  // Vector case
  bit vector_check;
  int vector_index;
  logic [129:0] vector_in [2048];
  logic [129:0] vector_out [2048];
  logic [63:0] vector_inj [64];
  logic [31:0] vector_qtable [32];
  logic [31:0] vector_params [8];

  // Report a mismatch and stop after a few
  task automatic mismatch(string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("mismatch at cycle %0d: %s", cycle, text);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Stop on a bench inconsistency
  task automatic bench_error(string text);
    $display("bench error at cycle %0d: %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Clear the reference as rst does
  task automatic reset_reference();
    qtable = '0;
    qtable_unknown = '0;
    taken = 0;
    strips = 0;
    segments = 0;
    expected.delete();
    queued.delete();
    ready_events = 0;
    late_events = 0;
    match_events = 0;
    held_pending = 0;
    ready_seen = 0;
    late_seen = 0;
    ready_due = 0;
    late_due = 0;
    ready_event_cycle.delete();
    late_event_cycle.delete();
    vector_index = 0;
  endtask

  // Pressure of a neighbour, zero outside the strip
  function automatic logic signed [19:0] neighbour(int index, int offset);
    int other;
    other = index + offset;
    if (other < 0 || other >= taken) return '0;
    if (ring_strip[other % RING] != ring_strip[index % RING]) return '0;
    return ref_word_p(ring_word[other % RING]);
  endfunction

  // Record a freed slot
  task automatic free_slot(bit late, bit held);
    ready_events++;
    ready_event_cycle.push_back(cycle);
    if (late) begin
      late_events++;
      late_event_cycle.push_back(cycle);
    end
    if (held) held_pending--;
  endtask

  // Handle the head of the prefetch queue for one updated cell
  task automatic match_entry(int segment, int position, output bit hit, output logic signed [19:0] amp);
    entry_t head;
    int head_position;
    hit = 1'b0;
    amp = '0;

    // Retired end markers let the entry behind them be handled at once
    for (int pass = 0; pass < 2; pass++) begin
      if (queued.size() == 0) return;
      head = queued[0];
      if (head.entry[63]) begin
        if (head.entry[62:31] == 32'(segment)) return;
        void'(queued.pop_front());
        free_slot(1'b0, head.held);
        continue;
      end
      head_position = int'(head.entry[30:27]) * ROWS + int'(head.entry[26:20]);
      if (head.entry[62:31] != 32'(segment) || head_position < position) begin
        void'(queued.pop_front());
        free_slot(1'b1, head.held);
        return;
      end
      if (head_position == position) begin
        void'(queued.pop_front());
        free_slot(1'b0, head.held);
        match_events++;
        hit = 1'b1;
        amp = head.entry[19:0];
      end
      return;
    end
  endtask

  // Take one input cell and schedule the cell it releases
  task automatic take_cell(logic [127:0] word, bit sof, bit pad);
    int slot;
    int prev;
    int index;
    int row;
    int column;
    bit hit;
    logic signed [19:0] amp;
    expect_t item;

    // Place the cell in its strip and segment
    slot = taken % RING;
    prev = (taken + RING - 1) % RING;
    if (taken > 0) begin
      ring_strip[slot] = ring_strip[prev];
      ring_column[slot] = ring_column[prev];
      ring_row[slot] = ring_row[prev] + 1;
      if (ring_row[slot] == ROWS) begin
        ring_column[slot]++;
        ring_row[slot] = 0;
      end
      if (sof && ring_row[slot] != 0) bench_error("sof on a cell that the tile counts as a later row");
    end
    if (taken == 0 || sof) begin
      ring_strip[slot] = strips;
      ring_column[slot] = 0;
      ring_row[slot] = 0;
      strips++;
    end
    ring_segment[slot] = -1;
    if (!pad) begin
      if (ring_row[slot] == 0 && ring_column[slot] % 16 == 0) segments++;
      ring_segment[slot] = segments - 1;
    end
    ring_word[slot] = pad ? '0 : word;
    ring_sof[slot] = sof;
    ring_pad[slot] = pad;
    ring_cycle[slot] = cycle - 1;
    taken++;
    if (taken <= ALIGN) return;

    // Update the cell that this one completes
    index = taken - 1 - ALIGN;
    slot = index % RING;
    row = ring_row[slot];
    column = ring_column[slot];
    hit = 1'b0;
    amp = '0;
    if (!ring_pad[slot]) begin
      match_entry(ring_segment[slot], (column % 16) * ROWS + row, hit, amp);
      if (qtable_unknown[4 * ref_word_q(ring_word[slot]) +: 4] != 4'd0)
        bench_error("a cell uses a table entry of unknown value");
    end
    item.due = cycle - 1 + LATENCY;
    item.index = index;
    item.sof = ring_sof[slot];
    item.pad = ring_pad[slot];
    item.data = ref_step_cell(ring_word[slot],
                              row >= 1 ? neighbour(index, -1) : 20'sd0,
                              row <= ROWS - 2 ? neighbour(index, 1) : 20'sd0,
                              neighbour(index, ROWS), neighbour(index, -ROWS),
                              row >= 2 ? neighbour(index, -2) : 20'sd0,
                              row <= ROWS - 3 ? neighbour(index, 2) : 20'sd0,
                              neighbour(index, 2 * ROWS), neighbour(index, -2 * ROWS),
                              qtable, hit, amp, MECHANISMS);
    expected.push_back(item);
  endtask

  // Describe a wrong output word by field
  function automatic string field_report(logic [127:0] got, logic [127:0] want);
    string text;
    text = "";
    if (got[19:0] !== want[19:0]) text = {text, $sformatf(" p %0d/%0d", $signed(got[19:0]), $signed(want[19:0]))};
    if (got[39:20] !== want[39:20])
      text = {text, $sformatf(" p_prev %0d/%0d", $signed(got[39:20]), $signed(want[39:20]))};
    for (int l = 0; l < 3; l++)
      if (got[40 + 20 * l +: 20] !== want[40 + 20 * l +: 20])
        text = {text, $sformatf(" r%0d %0d/%0d", l, $signed(got[40 + 20 * l +: 20]), $signed(want[40 + 20 * l +: 20]))};
    if (got[115:100] !== want[115:100]) text = {text, $sformatf(" v2 %0d/%0d", got[115:100], want[115:100])};
    if (got[118:116] !== want[118:116]) text = {text, $sformatf(" q %0d/%0d", got[118:116], want[118:116])};
    if (got[127:119] !== want[127:119]) text = {text, $sformatf(" reserved %h/%h", got[127:119], want[127:119])};
    return {text, " (got/expected)"};
  endfunction

  // Check the cell stream output of this cycle
  task automatic check_output();
    expect_t item;
    int slot;
    string where;
    logic [129:0] vector;

    if (expected.size() > 0 && expected[0].due < cycle) bench_error("an expected output was skipped");
    if (expected.size() == 0 || expected[0].due != cycle) begin
      if (out_valid !== 1'b0) mismatch($sformatf("out_valid is %b with no cell due", out_valid));
      else if (out_sof !== 1'b0 || out_pad !== 1'b0)
        mismatch($sformatf("out_sof %b and out_pad %b with no cell due", out_sof, out_pad));
      return;
    end

    item = expected.pop_front();
    slot = item.index % RING;
    where = $sformatf("cell %0d (strip %0d, column %0d, row %0d)", item.index, ring_strip[slot],
                      ring_column[slot], ring_row[slot]);
    if (item.pad) where = {where, ", a pad"};
    if (out_valid !== 1'b1) begin
      mismatch({"out_valid low where ", where, " is due"});
      return;
    end
    if (out_sof !== item.sof) mismatch($sformatf("out_sof %b for %s", out_sof, where));
    if (out_pad !== item.pad) mismatch($sformatf("out_pad %b for %s", out_pad, where));
    if (out_data !== item.data) mismatch({"out_data of ", where, field_report(out_data, item.data)});
    for (int l = 0; l < 3; l++) if (!item.pad && item.data[40 + 20 * l +: 20] != '0) memory_active[l]++;

    // Compare with the generated case as well
    if (vector_check) begin
      vector = vector_out[vector_index];
      if ({out_pad, out_sof, out_data} !== vector)
        mismatch($sformatf("output %0d differs from tile_out.hex:%s", vector_index,
                           field_report(out_data, vector[127:0])));
      vector_index++;
    end

    // Track the figures
    outputs_seen++;
    if (outputs_seen == 1) first_output_cycle = cycle;
    last_output_cycle = cycle;
    if (int'(cycle - ring_cycle[slot]) > max_latency) max_latency = int'(cycle - ring_cycle[slot]);
  endtask

  // Check the credit and late pulses against their windows
  task automatic check_pulses();
    if (inj_ready === 1'b1) ready_seen++;
    if (inj_late === 1'b1) late_seen++;
    if (inj_ready !== 1'b0 && inj_ready !== 1'b1) mismatch("inj_ready is unknown");
    if (inj_late !== 1'b0 && inj_late !== 1'b1) mismatch("inj_late is unknown");

    while (ready_event_cycle.size() > 0 && ready_event_cycle[0] + PULSE_WINDOW < cycle) begin
      void'(ready_event_cycle.pop_front());
      ready_due++;
    end
    while (late_event_cycle.size() > 0 && late_event_cycle[0] + PULSE_WINDOW < cycle) begin
      void'(late_event_cycle.pop_front());
      late_due++;
    end

    if (ready_seen > ready_events + held_pending)
      mismatch($sformatf("inj_ready pulse %0d with %0d slots freed", ready_seen, ready_events));
    if (ready_seen < ready_due)
      mismatch($sformatf("inj_ready pulse %0d missing %0d cycles after its slot was freed", ready_due, PULSE_WINDOW));
    if (late_seen > late_events + held_pending)
      mismatch($sformatf("inj_late pulse %0d with %0d late entries", late_seen, late_events));
    if (late_seen < late_due)
      mismatch($sformatf("inj_late pulse %0d missing %0d cycles after the drop", late_due, PULSE_WINDOW));
  endtask

  // Check the forwarded configuration write
  task automatic check_config();
    if (cfg_out_valid !== cfg_in_valid) mismatch($sformatf("cfg_out_valid %b, expected %b", cfg_out_valid, cfg_in_valid));
    if (cfg_in_valid && (cfg_out_addr !== cfg_in_addr || cfg_out_data !== cfg_in_data))
      mismatch($sformatf("cfg_out write %h:%h, expected %h:%h", cfg_out_addr, cfg_out_data, cfg_in_addr, cfg_in_data));
  endtask

  // Observe one cycle at the falling edge, after the inputs taken at the rising edge
  task automatic observe();
    cycle++;
    if (cycle > MAX_CYCLES) bench_error("the test ran past its cycle limit");

    // Apply the inputs that the tile has just taken
    if (rst === 1'b1) begin
      reset_reference();
      checking = 1'b1;
    end else if (checking) begin
      if (cfg_in_valid && int'(cfg_in_addr[1:0]) < MECHANISMS) begin
        if (cfg_in_addr[7:5] != 3'd0) qtable_unknown[cfg_in_addr[4:0]] = 1'b1;
        else begin
          qtable[cfg_in_addr[4:0]] = cfg_in_data;
          qtable_unknown[cfg_in_addr[4:0]] = 1'b0;
        end
      end
      if (inj_valid) begin
        entry_t item;
        item.entry = inj_entry;
        item.held = sent_held;
        item.hold_taken = 0;
        if (sent_held) held_pending++;
        queued.push_back(item);
      end
      if (in_valid) take_cell(in_data, in_sof, in_pad);
    end

    // Check what the tile presents in this cycle
    if (checking) begin
      check_output();
      check_pulses();
      check_config();
    end
  endtask

  // Draw a number in a closed range
  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Draw a 20-bit field value
  function automatic logic [19:0] random_field(int mode);
    int roll;
    roll = pick(0, 99);
    if (mode == MODE_EXTREME) begin
      if (roll < 30) return 20'h7FFFF;
      if (roll < 60) return 20'h80000;
      if (roll < 70) return 20'h00000;
      if (roll < 80) return 20'hFFFFF;
      return 20'($urandom);
    end
    if (mode == MODE_TINY) return 20'(pick(-3, 3));
    if (roll < 4) return roll < 2 ? 20'h7FFFF : 20'h80000;
    if (mode == MODE_SMALL || roll < 50) return 20'(pick(-4096, 4095));
    return 20'($urandom);
  endfunction

  // Draw a cell word
  function automatic logic [127:0] make_word(int mode, int column, int row);
    logic [127:0] word;
    logic [15:0] v2;
    logic [2:0] q;
    word = {$urandom, $urandom, $urandom, $urandom};
    v2 = 16'($urandom);
    q = 3'($urandom);
    if (mode == MODE_EXTREME) v2 = pick(0, 2) == 0 ? 16'hFFFF : (pick(0, 1) == 0 ? 16'h0000 : v2);
    if (mode == MODE_CLASSES) begin
      v2 = 16'(row * 509 + 1234 + column % 4);
      q = 3'(row % 8);
    end
    word[19:0] = random_field(mode);
    word[39:20] = random_field(mode);
    word[59:40] = random_field(mode);
    word[79:60] = random_field(mode);
    word[99:80] = random_field(mode);
    word[115:100] = v2;
    word[118:116] = q;
    return word;
  endfunction

  // Drive every input for the next cycle
  task automatic drive();
    bit valid;
    valid = request_pending && request_valid;
    request_pending = 1'b0;
    rst = drive_rst;
    in_valid = valid;
    in_sof = valid ? request_sof : 1'($urandom);
    in_pad = valid ? request_pad : 1'($urandom);
    in_data = valid ? request_data : {$urandom, $urandom, $urandom, $urandom};

    // Send the next entry while a credit is held
    if (drive_rst) spent = 0;
    if (!drive_rst && send_list.size() > 0 && 2 - spent + ready_seen > 0
        && (!send_list[0].held || taken >= send_list[0].hold_taken)) begin
      entry_t item;
      item = send_list.pop_front();
      inj_valid = 1'b1;
      inj_entry = item.entry;
      sent_held = item.held;
      spent++;
    end else begin
      inj_valid = 1'b0;
      inj_entry = {$urandom, $urandom};
      sent_held = 1'b0;
    end

    // Issue the next configuration write
    if (!drive_rst && write_list.size() > 0) begin
      write_t item;
      item = write_list.pop_front();
      cfg_in_valid = 1'b1;
      cfg_in_addr = item.addr;
      cfg_in_data = item.data;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_addr = 8'($urandom);
      cfg_in_data = $urandom;
    end
  endtask

  // Observe, then drive, at every falling edge. Inputs change away from the rising
  // edge because the gated stage clocks rise a delta after clk and would take them.
  event observed;

  always @(negedge clk) begin
    observe();
    drive();
    -> observed;
  end

  // Request one cycle of the cell stream
  task automatic tick(bit valid, bit sof = 1'b0, bit pad = 1'b0, logic [127:0] data = '0);
    request_valid = valid;
    request_sof = sof;
    request_pad = pad;
    request_data = data;
    request_pending = 1'b1;
    @(observed);
  endtask

  // Idle for a number of cycles
  task automatic idle(int count);
    repeat (count) tick(1'b0);
  endtask

  // Hold rst and restart the stream plan
  task automatic reset_tile(int count);
    send_list.delete();
    write_list.delete();
    drive_rst = 1'b1;
    repeat (count) tick(1'b0);
    drive_rst = 1'b0;
    plan_segment = 0;
    plan_cells = 0;
    plan_last = -100;
  endtask

  // Queue a table write
  task automatic write_entry(int index, logic [31:0] data, logic [2:0] upper = 3'd0);
    write_t item;
    item.addr = {upper, 5'(index)};
    item.data = data;
    write_list.push_back(item);
  endtask

  // Load a whole table with no cell in flight
  task automatic load_table(int mode);
    logic [15:0] a;
    logic [15:0] b;
    idle(LATENCY + 6);
    for (int index = 0; index < 32; index++) begin
      a = 16'($urandom);
      b = 16'($urandom);
      if (mode == MODE_EXTREME) begin
        a = pick(0, 2) == 0 ? 16'hFFFF : a;
        b = pick(0, 1) == 0 ? 16'h7FFF : 16'h8000;
      end
      if (mode == MODE_SMALL) b = 16'(pick(-2048, 2047));
      if (mode == MODE_TINY) begin
        a = 16'(pick(0, 3));
        b = 16'(pick(-3, 3));
      end
      write_entry(index, {b, a});
    end
    while (write_list.size() > 0) tick(1'b0);
    idle(LATENCY + 6);
  endtask

  // Queue an injection entry
  task automatic queue_entry(int segment, int position, logic [19:0] amp, bit held = 1'b0, int hold_taken = 0);
    entry_t item;
    item.entry = '0;
    item.entry[19:0] = amp;
    item.entry[26:20] = 7'(position % ROWS);
    item.entry[30:27] = 4'(position / ROWS);
    item.entry[62:31] = 32'(segment);
    item.held = held;
    item.hold_taken = hold_taken;
    send_list.push_back(item);
  endtask

  // Queue an end marker
  task automatic queue_end(int segment, bit held = 1'b0, int hold_taken = 0);
    entry_t item;
    item.entry = '0;
    item.entry[30:0] = 31'($urandom);
    item.entry[62:31] = 32'(segment);
    item.entry[63] = 1'b1;
    item.held = held;
    item.hold_taken = hold_taken;
    send_list.push_back(item);
  endtask

  // Plan random lists for the segments of one strip
  task automatic plan_lists(int columns, int most, int mode);
    int size;
    int position;
    int count;
    for (int first = 0; first < columns; first += 16) begin
      size = (columns - first < 16 ? columns - first : 16) * ROWS;
      count = pick(0, most);
      position = plan_last + 16 - plan_cells;
      if (position < 0) position = 0;
      if (pick(0, 3) != 0) position += pick(0, 60);
      for (int entry = 0; entry < count && position < size; entry++) begin
        queue_entry(plan_segment, position, random_field(mode));
        plan_last = plan_cells + position;
        position += 16 + pick(0, 2) * pick(0, size / 4);
      end
      queue_end(plan_segment);
      plan_segment++;
      plan_cells += size;
    end
  endtask

  // Drive one strip
  task automatic send_strip(int columns, int mode, int gap_percent, bit pad = 1'b0, bit sof = 1'b1);
    for (int column = 0; column < columns; column++)
      for (int row = 0; row < ROWS; row++) begin
        while (pick(0, 99) < gap_percent) tick(1'b0);
        tick(1'b1, sof && column == 0 && row == 0, pad, pad ? 128'd0 : make_word(mode, column, row));
      end
  endtask

  // Plan and drive one strip of real cells
  task automatic real_strip(int columns, int mode, int gap_percent, int most = 3);
    plan_lists(columns, most, mode);
    send_strip(columns, mode, gap_percent);
  endtask

  // Push every real cell out and settle
  task automatic flush();
    send_strip(3, MODE_SMALL, 0, 1'b1);
    idle(LATENCY + PULSE_WINDOW + 10);
  endtask

  // Check the counts that close a test
  task automatic final_checks();
    if (expected.size() != 0) mismatch($sformatf("%0d cells never left the tile", expected.size()));
    if (send_list.size() != 0) mismatch($sformatf("%0d entries were never sent for lack of credit", send_list.size()));
    if (ready_seen != ready_events)
      mismatch($sformatf("%0d inj_ready pulses for %0d freed slots", ready_seen, ready_events));
    if (late_seen != late_events) mismatch($sformatf("%0d inj_late pulses for %0d late entries", late_seen, late_events));
    if (spent - ready_seen != queued.size())
      mismatch($sformatf("%0d credits out with %0d entries held in the queue", spent - ready_seen, queued.size()));

    // A built mechanism whose memory variable stayed zero was not tested
    for (int l = 0; l < MECHANISMS; l++)
      if (memory_active[l] == 0) mismatch($sformatf("r%0d was zero in every real output cell", l));
    $display("cells %0d, outputs %0d, matches %0d, late %0d, credit pulses %0d", taken, outputs_seen,
             match_events, late_events, ready_seen);
  endtask

  // Sustained gap-free stream with the figures
  task automatic test_workload();
    int throughput;
    load_table(MODE_SMALL);
    for (int strip = 0; strip < 3; strip++) begin
      $display("workload: strip %0d of 3", strip + 1);
      real_strip(16, MODE_SMALL, 0, 8);
    end
    flush();
    $display("FIGURE latency_cycles %0d", max_latency);
    throughput = outputs_seen * 1000 / int'(last_output_cycle - first_output_cycle + 1);
    $display("FIGURE cells_per_kcycle %0d", throughput);
    if (max_latency != ALIGN + LATENCY) mismatch($sformatf("latency %0d cycles, expected %0d", max_latency, ALIGN + LATENCY));
    if (throughput != 1000) mismatch($sformatf("%0d cells per 1,000 cycles from a gap-free stream", throughput));
  endtask

  // Random strips with random gaps
  task automatic test_gappy();
    int columns;
    load_table(MODE_RANDOM);
    for (int strip = 0; strip < 12; strip++) begin
      columns = pick(0, 3) == 0 ? pick(17, 20) : pick(1, 5);
      $display("gappy: strip %0d, %0d columns", strip + 1, columns);

      // Rewrite table entries with their own values, and unbuilt ones freely
      for (int count = 0; count < 4; count++) begin
        int index;
        index = pick(0, 31);
        if (index % 4 < MECHANISMS) write_entry(index, qtable[index]);
        else write_entry(index, $urandom);
      end
      if (pick(0, 4) == 0) idle(pick(100, 500));
      real_strip(columns, pick(0, 1) == 0 ? MODE_RANDOM : MODE_CLASSES, pick(5, 60), 5);
      if (pick(0, 5) == 0) send_strip(pick(1, 3), MODE_SMALL, pick(0, 30), 1'b1);
    end
    flush();
  endtask

  // Strips of one, two and more columns, with a pad strip between
  task automatic test_strips();
    int widths[] = '{1, 2, 1, 3, 17, 2, 5, 16, 1};
    load_table(MODE_RANDOM);
    foreach (widths[strip]) begin
      $display("strips: strip of %0d columns", widths[strip]);
      real_strip(widths[strip], MODE_RANDOM, strip % 3 == 2 ? 20 : 0, 4);
      if (strip == 4) send_strip(2, MODE_SMALL, 0, 1'b1);
    end

    // Continue the last strip with no sof, which makes it three columns wide
    $display("strips: two columns with no sof");
    send_strip(2, MODE_RANDOM, 0, 1'b0, 1'b0);
    flush();
  endtask

  // Fields and entries at their limits
  task automatic test_saturate();
    load_table(MODE_EXTREME);
    for (int strip = 0; strip < 4; strip++) begin
      $display("saturate: strip %0d of 4", strip + 1);
      real_strip(strip + 1, MODE_EXTREME, strip == 2 ? 25 : 0, 6);
    end

    // Sums a few units either side of zero, where the shifts round
    $display("saturate: values near zero");
    load_table(MODE_TINY);
    real_strip(4, MODE_TINY, 0, 4);
    flush();
  endtask

  // Class and v2 tied to the row
  task automatic test_classes();
    load_table(MODE_RANDOM);
    for (int strip = 0; strip < 4; strip++) begin
      $display("classes: strip %0d of 4", strip + 1);
      real_strip(3, MODE_CLASSES, strip == 3 ? 40 : 0, 3);
    end
    flush();
  endtask

  // Directed injection cases
  task automatic test_inject();
    int base;
    load_table(MODE_SMALL);

    // Segments 0 to 3 empty, one entry in segment 4
    $display("inject: empty lists before the only entry");
    for (int segment = 0; segment < 4; segment++) queue_end(segment);
    queue_entry(4, 10, 20'sd30000);
    queue_end(4);
    for (int segment = 0; segment < 5; segment++) begin
      send_strip(1, MODE_SMALL, 0);
      if (segment == 2) idle(500);
    end

    // Entries 16 cells apart, then row 0 behind a retired end marker
    $display("inject: tight spacing and an entry at the first cell");
    queue_entry(5, 0, 20'h7FFFF);
    queue_entry(5, 16, 20'h80000);
    queue_entry(5, 111, 20'($urandom));
    queue_end(5);
    queue_entry(6, 0, 20'sd12345);
    queue_end(6);
    send_strip(1, MODE_EXTREME, 0);
    send_strip(1, MODE_SMALL, 0);

    // An entry sent after its cell was updated
    $display("inject: late entry by position");
    base = 7 * ROWS;
    queue_entry(7, 20, 20'sd777, 1'b1, base + 20 + ALIGN + 40);
    queue_entry(7, 100, -20'sd4321);
    queue_end(7);
    send_strip(1, MODE_SMALL, 0);

    // Entries of segment 8 held until the tile updates segment 9
    $display("inject: late entry by segment");
    base = 9 * ROWS;
    queue_entry(8, 30, 20'sd1111);
    queue_entry(8, 120, 20'sd2222, 1'b1, base + ALIGN + 30);
    queue_end(8, 1'b1, base + ALIGN + 30);
    queue_entry(9, 90, 20'sd3333);
    queue_end(9);
    send_strip(1, MODE_SMALL, 0);
    send_strip(1, MODE_SMALL, 0);

    // Pads between strips neither match nor retire
    $display("inject: pad strip before segment 10");
    queue_entry(10, 5, 20'sd4444);
    queue_entry(10, 60, 20'sd5555);
    queue_end(10);
    send_strip(2, MODE_SMALL, 0, 1'b1);
    send_strip(1, MODE_SMALL, 0);

    // Same position in segments two and four apart
    $display("inject: same position in segments two and four apart");
    queue_entry(11, 64, 20'sd6666);
    queue_end(11);
    queue_end(12);
    queue_entry(13, 64, 20'sd7777);
    queue_end(13);
    queue_end(14);
    queue_entry(15, 64, -20'sd8888);
    queue_end(15);
    for (int segment = 11; segment < 16; segment++) send_strip(1, MODE_SMALL, segment == 12 ? 30 : 0);

    // Two segments in one strip, lists of both
    $display("inject: segments of a 20-column strip");
    queue_entry(16, 15 * ROWS + 127, 20'sd999);
    queue_end(16);
    queue_entry(17, 15, 20'sd888);
    queue_end(17);
    send_strip(20, MODE_SMALL, 0);

    // Lists of segments 18 and 19 arrive while the tile waits at cell 40 of segment 20
    $display("inject: stale entry behind a retired end marker");
    send_strip(1, MODE_SMALL, 0);
    send_strip(1, MODE_SMALL, 0);
    for (int index = 0; index < 3 * ROWS; index++) begin
      if (index == 40 + ALIGN) begin
        idle(LATENCY + 10);
        queue_end(18);
        queue_entry(19, 40, 20'sd2468);
        queue_end(19);
        queue_entry(20, 100, 20'sd1357);
        queue_end(20);
        idle(10);
      end
      tick(1'b1, index == 0, 1'b0, make_word(MODE_SMALL, index / ROWS, index % ROWS));
    end
    flush();

    if (late_events != 3 || match_events != 16)
      mismatch($sformatf("directed case gave %0d late entries and %0d matches, expected 3 and 16", late_events, match_events));
  endtask

  // Drive a three-column strip that waits before it updates one cell, and send two entries
  // during the wait, so that both queue slots are full when that cell is handled
  task automatic paired_strip(int segment, int position, int first_segment, int first_position, int after = -1);
    for (int index = 0; index < 3 * ROWS; index++) begin
      if (index == position + ALIGN) begin
        idle(LATENCY + 10);
        queue_entry(first_segment, first_position, random_field(MODE_SMALL));
        queue_entry(segment, position, random_field(MODE_SMALL));
        if (after >= 0) queue_entry(segment, after, random_field(MODE_SMALL));
        queue_end(segment);
        idle(10);
      end
      tick(1'b1, index == 0, 1'b0, make_word(MODE_RANDOM, index / ROWS, index % ROWS));
    end
  endtask

  // Only a retired end marker lets the entry behind it be handled in the same cycle. Behind a
  // late entry it waits for the next cell, so an entry for the cell at hand is late as well.
  task automatic test_late_pair();
    load_table(MODE_RANDOM);
    queue_end(0);
    send_strip(1, MODE_RANDOM, 0);

    $display("late_pair: an entry of another segment ahead of one for the same cell");
    paired_strip(1, 70, 0, 5);

    $display("late_pair: an entry behind the cell ahead of one for the same cell");
    paired_strip(2, 90, 2, 20, 200);
    flush();

    if (late_events != 4 || match_events != 1)
      mismatch($sformatf("directed case gave %0d late entries and %0d matches, expected 4 and 1", late_events, match_events));
  endtask

  // Lists that reach the tile whole segments late, with the same two bits of the segment number
  // as the current one. Each must be dropped as late and never taken for the current segment's.
  task automatic test_late_segments();
    load_table(MODE_RANDOM);
    for (int index = 0; index < 16 * ROWS; index++) begin
      if (index == 4 * ROWS + 20 + ALIGN) begin
        $display("late_segments: the list of segment 0 in segment 4");
        idle(LATENCY + 10);
        queue_entry(0, 100, 20'sd150000);
        queue_end(0);
        queue_entry(4, 110, -20'sd4321);
        queue_end(4);
        idle(10);
      end
      if (index == 13 * ROWS + 20 + ALIGN) begin
        $display("late_segments: the list of segment 5 and an end marker of segment 9 in segment 13");
        idle(LATENCY + 10);
        queue_entry(5, 60, -20'sd200000);
        queue_end(5);
        queue_end(9);
        queue_entry(13, 90, 20'sd2468);
        queue_end(13);
        idle(10);
      end
      tick(1'b1, index % ROWS == 0, 1'b0, make_word(MODE_RANDOM, 0, index % ROWS));
    end
    flush();

    if (late_events != 2 || match_events != 2)
      mismatch($sformatf("directed case gave %0d late entries and %0d matches, expected 2 and 2", late_events, match_events));
  endtask

  // Configuration writes and their forwarding
  task automatic test_config();
    $display("config: forwarding of random writes");
    idle(5);
    for (int count = 0; count < 40; count++) begin
      write_entry(pick(0, 31), $urandom, 3'($urandom));
      if (pick(0, 2) == 0) idle(pick(1, 3));
      else tick(1'b0);
    end
    while (write_list.size() > 0) tick(1'b0);

    $display("config: table load and traffic");
    load_table(MODE_RANDOM);
    real_strip(3, MODE_RANDOM, 10, 2);

    // Unbuilt mechanisms and same-value rewrites while cells flow
    for (int index = 0; index < 32; index++) begin
      if (index % 4 < MECHANISMS) write_entry(index, qtable[index]);
      else write_entry(index, $urandom);
    end
    real_strip(4, MODE_RANDOM, 10, 2);

    $display("config: second table");
    load_table(MODE_RANDOM);
    real_strip(3, MODE_CLASSES, 0, 2);
    flush();
  endtask

  // Reset in mid-traffic, then a cell in the first cycle after it
  task automatic test_reset();
    load_table(MODE_RANDOM);
    $display("reset: traffic before the reset");
    real_strip(2, MODE_RANDOM, 10, 4);
    plan_lists(3, 4, MODE_RANDOM);
    send_strip(1, MODE_RANDOM, 0);

    $display("reset: rst in mid-strip for %0d cycles", RESET_CYCLES);
    reset_tile(RESET_CYCLES);

    // The first cell and entry come in the first cycle after rst, the cell without sof
    queue_entry(0, 3, 20'sd5000);
    queue_end(0);
    plan_segment = 1;
    plan_cells = 2 * ROWS;
    plan_last = 3;
    send_strip(2, MODE_RANDOM, 0, 1'b0, 1'b0);
    real_strip(2, MODE_RANDOM, 0, 3);
    $display("reset: results with the table at zero");
    real_strip(3, MODE_RANDOM, 20, 3);

    $display("reset: rst during a pad strip");
    for (int index = 0; index < 60; index++) tick(1'b1, index == 0, 1'b1);
    reset_tile(RESET_CYCLES);
    load_table(MODE_RANDOM);
    real_strip(3, MODE_CLASSES, 0, 3);
    real_strip(1, MODE_RANDOM, 30, 3);

    // Stop a strip in its second column, then start narrow strips with sof
    $display("reset: rst in mid-strip, then strips of one column with sof");
    plan_lists(2, 3, MODE_RANDOM);
    for (int index = 0; index < ROWS + 70; index++)
      tick(1'b1, index == 0, 1'b0, make_word(MODE_RANDOM, index / ROWS, index % ROWS));
    reset_tile(RESET_CYCLES);
    load_table(MODE_RANDOM);
    real_strip(1, MODE_RANDOM, 0, 3);
    real_strip(1, MODE_CLASSES, 0, 3);
    real_strip(3, MODE_RANDOM, 0, 3);
    flush();
  endtask

  // Generated case from the Python model
  task automatic test_vectors();
    int cells;
    int entries;
    int outputs;
    $readmemh(ref_case_file("tile_params.hex"), vector_params);
    $readmemh(ref_case_file("tile_in.hex"), vector_in);
    $readmemh(ref_case_file("tile_out.hex"), vector_out);
    $readmemh(ref_case_file("tile_inj.hex"), vector_inj);
    $readmemh(ref_case_file("tile_qtable.hex"), vector_qtable);
    if (int'(vector_params[0]) != MECHANISMS) bench_error("the case was generated for another MECHANISMS");
    cells = int'(vector_params[1]);
    entries = int'(vector_params[2]);
    outputs = int'(vector_params[3]);
    $display("vectors: %0d cells, %0d entries, %0d outputs", cells, entries, outputs);

    idle(5);
    for (int index = 0; index < 32; index++) write_entry(index, vector_qtable[index]);
    while (write_list.size() > 0) tick(1'b0);
    idle(LATENCY + 6);

    for (int index = 0; index < entries; index++) begin
      entry_t item;
      item.entry = vector_inj[index];
      item.held = 1'b0;
      item.hold_taken = 0;
      send_list.push_back(item);
    end
    vector_check = 1'b1;
    for (int index = 0; index < cells; index++) begin
      while (pick(0, 99) < 30) tick(1'b0);
      tick(1'b1, vector_in[index][128], vector_in[index][129], vector_in[index][127:0]);
    end
    idle(LATENCY + PULSE_WINDOW + 10);
    if (vector_index != outputs) mismatch($sformatf("%0d outputs, the case has %0d", vector_index, outputs));
    if (late_events != int'(vector_params[4]) || match_events != int'(vector_params[5]))
      mismatch($sformatf("%0d late and %0d matches, the case has %0d and %0d", late_events, match_events,
                         vector_params[4], vector_params[5]));
  endtask

  // Main sequence
  initial begin
    rst = 1'b1;
    drive_rst = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_pad = 1'b0;
    in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_addr = '0;
    cfg_in_data = '0;
    inj_valid = 1'b0;
    inj_entry = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sent_held = 1'b0;
    request_pending = 1'b0;
    checking = 1'b0;
    vector_check = 1'b0;
    cycle = 0;
    errors = 0;
    spent = 0;
    outputs_seen = 0;
    max_latency = 0;
    memory_active = '{0, 0, 0};

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, MECHANISMS %0d", test_name, seed, MECHANISMS);

    reset_tile(RESET_CYCLES);
    case (test_name)
      "workload": test_workload();
      "gappy": test_gappy();
      "strips": test_strips();
      "saturate": test_saturate();
      "classes": test_classes();
      "inject": test_inject();
      "late_pair": test_late_pair();
      "late_segments": test_late_segments();
      "config": test_config();
      "reset": test_reset();
      "vectors": test_vectors();
      default: bench_error({"unknown test ", test_name});
    endcase
    final_checks();

    $display("%0d cycles, %0d mismatches", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
