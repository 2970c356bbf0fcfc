// ==========================================================================
// hau_select.sv : scale decision, floor update and record word
// ==========================================================================

module hau_select
  import hau_pkg::*;
#(
  parameter int SCALES = 2
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,

  input  logic                                   stats_valid,
  input  logic [6:0]                             stats_row,
  input  logic [5:0]                             stats_column,
  input  logic                                   stats_number,
  input  logic [SCALES-1:0][15:0]                window_peak,
  input  logic [SCALES-1:0][15:0]                window_floor,
  input  logic [SCALES-1:0][15:0]                ring_peak,
  input  logic [SCALES-1:0][15:0]                ring_floor,

  input  logic [38:0]                            record_data,
  input  logic [1:0][SETTING_WORDS*16-1:0]       working_settings,
  input  logic [1:0]                             working_records_valid,

  output logic                                   decision_valid,
  output logic [1:0]                             decision_scale,
  output logic [6:0]                             decision_floor,
  output logic                                   decision_measured,
  output logic                                   decision_first,

  output logic                                   write_request,
  output logic [10:0]                            write_address,
  output logic [38:0]                            write_data
);

  localparam int TOP_SCALE = SCALES - 1;

  // Rows or columns of a clipped window side
  function automatic logic [3:0] span(input int centre, input int scale, input int last);
    int low;
    int high;
    low  = (centre - scale < 0) ? 0 : centre - scale;
    high = (centre + scale > last) ? last : centre + scale;
    return 4'(high - low + 1);
  endfunction

  // Floor code, a 3-bit exponent over a 4-bit mantissa
  function automatic logic [10:0] floor_value(input logic [6:0] code);
    logic [2:0] exponent;
    exponent = code[6:4];
    if (exponent == 3'd0) begin
      return 11'(code[3:0]);
    end
    return 11'({1'b1, code[3:0]}) << (exponent - 3'd1);
  endfunction

  // Largest code whose value does not exceed the count
  function automatic logic [6:0] floor_code(input logic [10:0] value);
    logic [6:0] code;
    code = {3'd0, value[3:0]};
    for (int exponent = 1; exponent < 8; exponent++) begin
      if (value[exponent + 3]) begin
        code = {3'(exponent), value[exponent - 1 +: 4]};
      end
    end
    return code;
  endfunction

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic c_valid;
  logic d_valid;
  logic compare_clock;
  logic step_clock;
  logic decision_clock;

  hau_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (stats_valid),
    .test_enable (test_enable),
    .gated_clk   (compare_clock)
  );

  hau_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  hau_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (test_enable),
    .gated_clk   (decision_clock)
  );

  // ------------------------------------------------------------------------
  // Stage C: record fields, carried floor and products
  // ------------------------------------------------------------------------

  logic [SETTING_WORDS*16-1:0] settings_c;
  logic [38:0]                 record_word;
  logic [38:0]                 record_source;
  logic [3:0][8:0]             record_fields;
  logic [1:0]                  slot;
  logic [6:0]                  record_floor;
  logic [1:0]                  record_scale;
  logic                        record_usable;
  logic [9:0]                  measured_floor;
  logic [10:0]                 carried_floor;
  logic [SCALES-1:0][5:0]      count;

  assign settings_c     = working_settings[stats_number];
  assign slot           = stats_column[1:0];
  assign record_source  = (slot == 2'd0) ? record_data : record_word;
  assign record_fields  = record_source[35:0];
  assign record_floor   = record_fields[slot][6:0];
  assign record_scale   = record_fields[slot][8:7];
  assign record_usable  = working_records_valid[stats_number] && (record_scale <= 2'(TOP_SCALE));
  assign measured_floor = 10'(window_floor[0]);
  assign carried_floor  = record_usable ? floor_value(record_floor) : 11'(measured_floor);

  always_comb begin
    for (int scale = 0; scale < SCALES; scale++) begin
      count[scale] = 6'(span(int'(stats_row), scale, 127)) * 6'(span(int'(stats_column), scale, 63));
    end
  end

  logic [6:0]                    c_row;
  logic [5:0]                    c_column;
  logic                          c_number;
  logic                          c_usable;
  logic [1:0]                    c_record_scale;
  logic [9:0]                    c_measured;
  logic [10:0]                   c_carried;
  logic [SCALES-1:0][15:0]       c_inner_peak;
  logic [SCALES-1:0][23:0]       c_ring_peak_n;
  logic [SCALES-1:0][23:0]       c_inner_peak_m;
  logic [SCALES-1:0][23:0]       c_ring_floor_n;
  logic [SCALES-1:0][23:0]       c_inner_floor_m;
  logic [SCALES-1:0][16:0]       c_floor_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= stats_valid;
    end
  end

  always_ff @(posedge compare_clock) begin
    c_row          <= stats_row;
    c_column       <= stats_column;
    c_number       <= stats_number;
    c_usable       <= record_usable;
    c_record_scale <= record_scale;
    c_measured     <= measured_floor;
    c_carried      <= carried_floor;
    for (int scale = 1; scale < SCALES; scale++) begin
      logic [5:0] inner_count;
      logic [5:0] ring_count;
      inner_count = count[scale-1];
      ring_count  = count[scale] - count[scale-1];
      c_inner_peak[scale]    <= window_peak[scale-1];
      c_ring_peak_n[scale]   <= 24'(ring_peak[scale]) * 24'(inner_count);
      c_inner_peak_m[scale]  <= 24'(window_peak[scale-1]) * 24'(ring_count);
      c_ring_floor_n[scale]  <= 24'(ring_floor[scale]) * 24'(inner_count);
      c_inner_floor_m[scale] <= 24'(window_floor[scale-1]) * 24'(ring_count);
      c_floor_n[scale]       <= 17'(carried_floor) * 17'(inner_count);
    end
  end

  // ------------------------------------------------------------------------
  // Stage D: growth conditions and new floor estimate
  // ------------------------------------------------------------------------

  logic [SETTING_WORDS*16-1:0] settings_d;
  logic [7:0]                  multiple;
  logic [7:0]                  ratio;
  logic [2:0]                  shift;
  logic signed [11:0]          floor_difference;
  logic signed [11:0]          floor_step;
  logic [SCALES-1:0]           grow;

  assign settings_d       = working_settings[c_number];
  assign multiple         = settings_d[16*1 +: 8];
  assign ratio            = settings_d[16*2 +: 8];
  assign shift            = settings_d[16*3 +: 3];
  assign floor_difference = $signed({2'b0, c_measured}) - $signed({1'b0, c_carried});
  assign floor_step       = floor_difference >>> shift;

  always_comb begin
    grow = '0;
    for (int scale = 1; scale < SCALES; scale++) begin
      logic peak_below;
      logic peaks_agree;
      logic floors_agree;
      peak_below   = (25'(c_inner_peak[scale]) << 2) < 25'(multiple) * 25'(c_floor_n[scale]);
      peaks_agree  = ((32'(c_ring_peak_n[scale]) << 4) <= 32'(ratio) * 32'(c_inner_peak_m[scale]))
                  && ((32'(c_inner_peak_m[scale]) << 4) <= 32'(ratio) * 32'(c_ring_peak_n[scale]));
      floors_agree = ((32'(c_ring_floor_n[scale]) << 4) <= 32'(ratio) * 32'(c_inner_floor_m[scale]))
                  && ((32'(c_inner_floor_m[scale]) << 4) <= 32'(ratio) * 32'(c_ring_floor_n[scale]));
      grow[scale]  = peak_below && peaks_agree && floors_agree;
    end
  end

  logic [6:0]              d_row;
  logic [5:0]              d_column;
  logic                    d_number;
  logic                    d_usable;
  logic [1:0]              d_record_scale;
  logic [10:0]             d_new_floor;
  logic [SCALES-1:0]       d_grow;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge step_clock) begin
    d_row          <= c_row;
    d_column       <= c_column;
    d_number       <= c_number;
    d_usable       <= c_usable;
    d_record_scale <= c_record_scale;
    d_new_floor    <= 11'($signed({1'b0, c_carried}) + floor_step);
    d_grow         <= grow;
  end

  // ------------------------------------------------------------------------
  // Stage E: decision with the left neighbour's scale
  // ------------------------------------------------------------------------

  logic [SETTING_WORDS*16-1:0] settings_e;
  logic [1:0]                  scale_max;
  logic [1:0]                  candidate;
  logic [2:0]                  limit;
  logic [1:0]                  chosen;
  logic [1:0]                  left_scale;
  logic [1:0]                  slot_e;
  logic [6:0]                  new_code;
  logic [38:0]                 word_next;

  assign settings_e = working_settings[d_number];
  assign scale_max  = settings_e[1:0];
  assign slot_e     = d_column[1:0];
  assign new_code   = floor_code(d_new_floor);

  always_comb begin
    candidate = '0;
    for (int scale = 1; scale < SCALES; scale++) begin
      if (d_grow[scale] && candidate == 2'(scale - 1)) begin
        candidate = 2'(scale);
      end
    end

    limit = (scale_max > 2'(TOP_SCALE)) ? 3'(TOP_SCALE) : 3'(scale_max);
    if (d_column != 6'd0 && 3'(left_scale) + 3'd1 < limit) begin
      limit = 3'(left_scale) + 3'd1;
    end
    if (d_usable && 3'(d_record_scale) + 3'd1 < limit) begin
      limit = 3'(d_record_scale) + 3'd1;
    end
    chosen = (3'(candidate) < limit) ? candidate : 2'(limit);

    word_next = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (slot_e == 2'(entry)) begin
        word_next[9*entry +: 9] = {chosen, new_code};
      end else if (slot_e == 2'd0) begin
        word_next[9*entry +: 9] = record_data[9*entry +: 9];
      end else begin
        word_next[9*entry +: 9] = record_word[9*entry +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      write_request  <= 1'b0;
    end else begin
      decision_valid <= d_valid;
      write_request  <= d_valid && (slot_e == 2'd3);
    end
  end

  always_ff @(posedge decision_clock) begin
    decision_scale    <= chosen;
    decision_floor    <= new_code;
    decision_measured <= !d_usable;
    decision_first    <= (d_row == 7'd0) && (d_column == 6'd0);
    left_scale        <= chosen;
    record_word       <= word_next;
    write_address     <= {d_row, d_column[5:2]};
    write_data        <= word_next;
  end

  // Each decision follows its left neighbour's by at least one slot
  logic [6:0] left_row;
  logic [5:0] left_column;

  always_ff @(posedge decision_clock) begin
    left_row    <= d_row;
    left_column <= d_column;
  end

  always_ff @(posedge clk) begin
    if (reset_n && !test_enable && d_valid && d_column != 6'd0) begin
      assert ($past(test_enable) || (left_row == d_row && left_column == d_column - 6'd1));
    end
  end

  // The decision is registered three cycles after its statistics close, so
  // it follows both them and the left neighbour's decision within four
  always_ff @(posedge clk) begin
    if (reset_n && !test_enable && d_valid) begin
      assert ($past(test_enable) || $past(test_enable, 2) || $past(stats_valid, 2));
    end
  end

  // Decisions at least four cycles apart
  assert property (@(posedge clk) disable iff (!reset_n || test_enable)
                   !$past(test_enable, 1) && !$past(test_enable, 2) && !$past(test_enable, 3) && d_valid
                   |-> !$past(d_valid, 1) && !$past(d_valid, 2) && !$past(d_valid, 3))
    else $error("hau_select: two decisions less than four cycles apart");

  // The next window reads the record word, so it changes only with a decision
  assert property (@(posedge clk) disable iff (!reset_n || test_enable)
                   !$past(test_enable) && !$past(d_valid) |-> record_word === $past(record_word))
    else $error("hau_select: record word changed without a decision");

endmodule
