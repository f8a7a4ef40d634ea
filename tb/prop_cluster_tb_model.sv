// Cluster pass model

package prop_cluster_tb_model;

  import prop_pkg::*;
  import prop_ref_pkg::*;

  localparam int MODEL_CELLS = 1 << 17;
  localparam int MODEL_MASK = MODEL_CELLS - 1;
  localparam int MAX_STRIPS = 4096;

  // Cell words by stage, 0 is the input and 4 the cluster output
  logic [127:0] stage_word [5][MODEL_CELLS];
  int cell_strip [MODEL_CELLS];

  // Strips in arrival order
  int strip_base [MAX_STRIPS];
  int strip_columns [MAX_STRIPS];
  int strip_length [MAX_STRIPS];
  int strip_first_segment [MAX_STRIPS];
  int strip_done [MAX_STRIPS][5];
  ref_qtable_t strip_qtable [MAX_STRIPS];
  int strip_count;
  int strip_reset_count;
  int strip_fill;
  int current_strip;

  // Settings that the next strip takes
  int columns_setting;
  ref_qtable_t qtable_setting;

  // Cells taken and segments started since the last clk reset
  int taken_count;
  int segment_count;

  // Injection entries that must land, scaled amplitude by segment, step and position
  logic signed [19:0] inj_plan [longint];

  function automatic longint plan_key(input int segment, input int step, input int col, input int row);
    return (longint'(segment) << 13) | (longint'(step) << 11) | (longint'(col) << 7) | longint'(row);
  endfunction

  // Clear after a clk reset
  function automatic void model_clear();
    strip_fill = 0;
    strip_reset_count = strip_count;
    taken_count = 0;
    segment_count = 0;
    inj_plan.delete();
  endfunction

  // Take one real cell, return 1 when it ends its strip
  function automatic bit model_take(input logic [127:0] word, output int index);
    int sid;
    if (strip_fill == 0) begin
      sid = strip_count % MAX_STRIPS;
      strip_count++;
      current_strip = sid;
      strip_base[sid] = taken_count;
      strip_columns[sid] = columns_setting;
      strip_length[sid] = columns_setting * STRIP_ROWS;
      strip_first_segment[sid] = segment_count;
      strip_qtable[sid] = qtable_setting;
      for (int s = 0; s < 5; s++) strip_done[sid][s] = 0;
      segment_count += (columns_setting + SEGMENT_COLUMNS - 1) / SEGMENT_COLUMNS;
    end
    sid = current_strip;
    index = taken_count;
    stage_word[0][index & MODEL_MASK] = word;
    cell_strip[index & MODEL_MASK] = sid;
    taken_count++;
    strip_fill++;
    strip_done[sid][0] = strip_fill;
    if (strip_fill == strip_columns[sid] * STRIP_ROWS) begin
      strip_fill = 0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Segment that a taken cell starts, or -1
  function automatic int model_segment_start(input int index);
    int sid;
    int position;
    sid = cell_strip[index & MODEL_MASK];
    position = index - strip_base[sid];
    if (position % (SEGMENT_COLUMNS * STRIP_ROWS) != 0) return -1;
    return strip_first_segment[sid] + position / (SEGMENT_COLUMNS * STRIP_ROWS);
  endfunction

  // Pressure of a stage word, zero outside the strip
  function automatic logic signed [19:0] neighbour(input int sid, input int stage, input int col, input int row);
    int index;
    if (!ref_in_strip(col, row, strip_columns[sid])) return '0;
    if (col * STRIP_ROWS + row >= strip_length[sid]) return '0;
    index = strip_base[sid] + col * STRIP_ROWS + row;
    return ref_word_p(stage_word[stage][index & MODEL_MASK]);
  endfunction

  // Compute one cell of one step
  function automatic void compute_cell(input int sid, input int stage, input int position);
    int index;
    int col;
    int row;
    int segment;
    longint key;
    bit hit;
    logic signed [19:0] amp;
    col = position / STRIP_ROWS;
    row = position % STRIP_ROWS;
    index = strip_base[sid] + position;
    segment = strip_first_segment[sid] + col / SEGMENT_COLUMNS;
    key = plan_key(segment, stage - 1, col % SEGMENT_COLUMNS, row);
    hit = inj_plan.exists(key);
    amp = hit ? inj_plan[key] : '0;
    stage_word[stage][index & MODEL_MASK] = ref_step_cell(
        stage_word[stage - 1][index & MODEL_MASK],
        neighbour(sid, stage - 1, col, row - 1), neighbour(sid, stage - 1, col, row + 1),
        neighbour(sid, stage - 1, col + 1, row), neighbour(sid, stage - 1, col - 1, row),
        neighbour(sid, stage - 1, col, row - 2), neighbour(sid, stage - 1, col, row + 2),
        neighbour(sid, stage - 1, col + 2, row), neighbour(sid, stage - 1, col - 2, row),
        strip_qtable[sid], hit, amp);
  endfunction

  // Fill the stages up to a cell, return 0 when input is missing
  function automatic bit ensure_stage(input int sid, input int stage, input int position);
    int target [5];
    int last;
    last = strip_length[sid] - 1;
    target[stage] = position;
    for (int s = stage; s > 0; s--) begin
      target[s - 1] = target[s] + ALIGN_CELLS;
      if (target[s - 1] > last) target[s - 1] = last;
    end
    if (strip_done[sid][0] <= target[0]) return 1'b0;
    for (int s = 1; s <= stage; s++) begin
      while (strip_done[sid][s] <= target[s]) begin
        compute_cell(sid, s, strip_done[sid][s]);
        strip_done[sid][s]++;
      end
    end
    return 1'b1;
  endfunction

  // Expected output word of a taken cell
  function automatic bit model_output(input int index, output logic [127:0] word);
    int sid;
    sid = cell_strip[index & MODEL_MASK];
    word = '0;
    if (!ensure_stage(sid, 4, index - strip_base[sid])) return 1'b0;
    word = stage_word[4][index & MODEL_MASK];
    return 1'b1;
  endfunction

  // Position of a taken cell within its strip
  function automatic int model_position(input int index);
    return index - strip_base[cell_strip[index & MODEL_MASK]];
  endfunction

  // Strip of a taken cell, counted since the last clk reset
  function automatic int model_strip(input int index);
    return (cell_strip[index & MODEL_MASK] - strip_reset_count % MAX_STRIPS + MAX_STRIPS) % MAX_STRIPS;
  endfunction

  function automatic bit model_last_of_strip(input int index);
    int sid;
    sid = cell_strip[index & MODEL_MASK];
    return index - strip_base[sid] == strip_columns[sid] * STRIP_ROWS - 1;
  endfunction

endpackage
