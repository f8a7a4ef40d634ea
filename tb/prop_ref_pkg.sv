// Propagator reference functions

package prop_ref_pkg;

  // Q-class table, entry 4*class + mechanism, [15:0] a, [31:16] b
  typedef logic [31:0][31:0] ref_qtable_t;

  // Limits of a 20-bit field
  localparam longint REF_MAX20 = 524287;
  localparam longint REF_MIN20 = -524288;

  // Clamp to 20 bits
  function automatic logic signed [19:0] ref_sat20(input longint value);
    if (value > REF_MAX20) return 20'sd524287;
    if (value < REF_MIN20) return -20'sd524288;
    return value[19:0];
  endfunction

  // Word field p
  function automatic logic signed [19:0] ref_word_p(input logic [127:0] word);
    return word[19:0];
  endfunction

  // Word field p_prev
  function automatic logic signed [19:0] ref_word_p_prev(input logic [127:0] word);
    return word[39:20];
  endfunction

  // Word field r of one mechanism
  function automatic logic signed [19:0] ref_word_r(input logic [127:0] word, input int mechanism);
    return word[40 + 20*mechanism +: 20];
  endfunction

  // Word field v2
  function automatic logic [15:0] ref_word_v2(input logic [127:0] word);
    return word[115:100];
  endfunction

  // Word field q
  function automatic logic [2:0] ref_word_q(input logic [127:0] word);
    return word[118:116];
  endfunction

  // Pack a cell word
  function automatic logic [127:0] ref_make_word(input logic signed [19:0] p, input logic signed [19:0] p_prev,
                                                 input logic signed [19:0] r0, input logic signed [19:0] r1,
                                                 input logic signed [19:0] r2, input logic [15:0] v2,
                                                 input logic [2:0] q);
    return {9'd0, q, v2, r2, r1, r0, p_prev, p};
  endfunction

  // Pack an injection word
  function automatic logic [63:0] ref_inj_word(input logic signed [19:0] amp, input int row, input int col,
                                               input int tag, input bit end_marker);
    logic [63:0] word;
    word = '0;
    word[19:0] = amp;
    word[26:20] = row[6:0];
    word[30:27] = col[3:0];
    word[32:31] = tag[1:0];
    word[33] = end_marker;
    return word;
  endfunction

  // Stencil S, 12 h^2 times the Laplacian
  function automatic longint ref_stencil(input logic signed [19:0] p0,
                                         input logic signed [19:0] north1, input logic signed [19:0] south1,
                                         input logic signed [19:0] east1, input logic signed [19:0] west1,
                                         input logic signed [19:0] north2, input logic signed [19:0] south2,
                                         input logic signed [19:0] east2, input logic signed [19:0] west2);
    longint near_sum;
    longint far_sum;
    near_sum = longint'(north1) + longint'(south1) + longint'(east1) + longint'(west1);
    far_sum = longint'(north2) + longint'(south2) + longint'(east2) + longint'(west2);
    return 16 * near_sum - far_sum - 60 * longint'(p0);
  endfunction

  // Memory variable update
  function automatic logic signed [19:0] ref_memvar(input logic signed [19:0] r, input logic [15:0] a,
                                                   input logic signed [15:0] b, input longint stencil);
    longint sum;
    sum = 16 * longint'({1'b0, a}) * longint'(r) + longint'(b) * stencil;
    return ref_sat20(sum >>> 20);
  endfunction

  // Velocity coefficient c, v2 / 12
  function automatic longint ref_coef(input logic [15:0] v2);
    return (longint'({1'b0, v2}) * 10923) >> 15;
  endfunction

  // Pressure update before injection
  function automatic logic signed [19:0] ref_pressure(input logic signed [19:0] p0, input logic signed [19:0] p_prev,
                                                     input longint stencil, input longint r_sum,
                                                     input logic [15:0] v2);
    longint update;
    update = 2 * longint'(p0) - longint'(p_prev) + ((ref_coef(v2) * (stencil + 12 * r_sum)) >>> 18);
    return ref_sat20(update);
  endfunction

  // Injection add
  function automatic logic signed [19:0] ref_inject(input logic signed [19:0] p, input logic signed [19:0] amp);
    return ref_sat20(longint'(p) + longint'(amp));
  endfunction

  // Shot scale of an amplitude
  function automatic logic signed [19:0] ref_shot_scale(input logic signed [19:0] amp, input logic [15:0] scale);
    return ref_sat20((longint'(amp) * longint'({1'b0, scale})) >>> 12);
  endfunction

  // Vector case file of this build, in its own folder for a build other than two mechanisms
  function automatic string ref_case_file(input string name);
    if (prop_pkg::MECHANISMS == 2) return {"tests/cases/", name};
    return $sformatf("tests/cases/m%0d/%s", prop_pkg::MECHANISMS, name);
  endfunction

  // Cell inside the strip
  function automatic bit ref_in_strip(input int col, input int row, input int columns);
    return col >= 0 && col < columns && row >= 0 && row < 128;
  endfunction

  // One step of one cell
  function automatic logic [127:0] ref_step_cell(input logic [127:0] word,
                                                 input logic signed [19:0] north1, input logic signed [19:0] south1,
                                                 input logic signed [19:0] east1, input logic signed [19:0] west1,
                                                 input logic signed [19:0] north2, input logic signed [19:0] south2,
                                                 input logic signed [19:0] east2, input logic signed [19:0] west2,
                                                 input ref_qtable_t qtable, input bit hit,
                                                 input logic signed [19:0] amp,
                                                 input int mechanisms = prop_pkg::MECHANISMS);
    logic signed [19:0] p0;
    logic signed [19:0] r_new [3];
    logic signed [19:0] p_new;
    logic [31:0] entry;
    longint stencil;
    longint r_sum;

    p0 = ref_word_p(word);
    stencil = ref_stencil(p0, north1, south1, east1, west1, north2, south2, east2, west2);

    // Update the built mechanisms
    r_sum = 0;
    for (int l = 0; l < 3; l++) begin
      r_new[l] = '0;
      if (l < mechanisms) begin
        entry = qtable[4 * ref_word_q(word) + l];
        r_new[l] = ref_memvar(ref_word_r(word, l), entry[15:0], entry[31:16], stencil);
        r_sum += longint'(r_new[l]);
      end
    end

    // Update pressure and add the entry
    p_new = ref_pressure(p0, ref_word_p_prev(word), stencil, r_sum, ref_word_v2(word));
    if (hit) p_new = ref_inject(p_new, amp);

    return ref_make_word(p_new, p0, r_new[0], r_new[1], r_new[2], ref_word_v2(word), ref_word_q(word));
  endfunction

endpackage
