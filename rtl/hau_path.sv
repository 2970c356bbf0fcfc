// ==========================================================================
// hau_path.sv : one closing path, window to result word
// ==========================================================================

module hau_path
  import hau_pkg::*;
#(
  parameter int SCALES = 2,
  parameter int DELAY  = 0
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,

  input  logic                                   column_valid,
  input  logic [6:0]                             column_centre_row,
  input  logic [5:0]                             column_column,
  input  logic [1:0]                             column_index,
  input  logic                                   column_number,
  input  logic [SCALES-1:0][LANES-1:0][15:0]     column_sums,

  input  logic [1:0][SETTING_WORDS*16-1:0]       working_settings,
  input  logic [1:0]                             working_records_valid,

  output logic                                   read_request,
  output logic [10:0]                            read_address,
  input  logic [38:0]                            record_data,
  output logic                                   write_request,
  output logic [10:0]                            write_address,
  output logic [38:0]                            write_data,

  output logic                                   result_valid,
  output logic                                   result_first,
  output logic [RESULT_WIDTH-1:0]                result_data
);

  // ------------------------------------------------------------------------
  // Stagger
  // ------------------------------------------------------------------------

  // Path p runs p cycles behind path 0. The S results of one last-row slot
  // then leave on successive cycles, and the paths' record reads never meet.
  logic                                stagger_valid;
  logic [6:0]                          stagger_row;
  logic [5:0]                          stagger_column;
  logic [1:0]                          stagger_index;
  logic                                stagger_number;
  logic [SCALES-1:0][LANES-1:0][15:0]  stagger_sums;

  if (DELAY == 0) begin : g_direct
    assign stagger_valid  = column_valid;
    assign stagger_row    = column_centre_row;
    assign stagger_column = column_column;
    assign stagger_index  = column_index;
    assign stagger_number = column_number;
    assign stagger_sums   = column_sums;
  end else begin : g_delayed
    logic [DELAY-1:0]                                valid_line;
    logic [DELAY-1:0][6:0]                           row_line;
    logic [DELAY-1:0][5:0]                           column_line;
    logic [DELAY-1:0][1:0]                           index_line;
    logic [DELAY-1:0]                                number_line;
    logic [DELAY-1:0][SCALES-1:0][LANES-1:0][15:0]   sums_line;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_line <= '0;
      end else begin
        for (int stage = 0; stage < DELAY; stage++) begin
          valid_line[stage] <= (stage == 0) ? column_valid : valid_line[stage-1];
        end
      end
    end

    // A stage loads only when the one before holds a column of this path,
    // since the window takes the staggered column only while it is valid
    logic [DELAY:0] line_valid;
    logic           line_enable;
    logic           line_clock;

    assign line_valid  = {valid_line, column_valid};
    assign line_enable = |line_valid[DELAY-1:0];

    hau_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (test_enable),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        if (stage == 0) begin
          row_line[stage]    <= column_centre_row;
          column_line[stage] <= column_column;
          index_line[stage]  <= column_index;
          number_line[stage] <= column_number;
        end else begin
          row_line[stage]    <= row_line[stage-1];
          column_line[stage] <= column_line[stage-1];
          index_line[stage]  <= index_line[stage-1];
          number_line[stage] <= number_line[stage-1];
        end
      end
    end

    for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
      localparam int WIDTH = colsum_width(scale);

      logic [DELAY-1:0][LANES-1:0][WIDTH-1:0] line;

      always_ff @(posedge line_clock) begin
        for (int stage = 0; stage < DELAY; stage++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (stage == 0) begin
              line[stage][lane] <= WIDTH'(column_sums[scale][lane]);
            end else begin
              line[stage][lane] <= line[stage-1][lane];
            end
          end
        end
      end

      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          stagger_sums[scale][lane] = 16'(line[DELAY-1][lane]);
        end
      end
    end

    assign stagger_valid  = valid_line[DELAY-1];
    assign stagger_row    = row_line[DELAY-1];
    assign stagger_column = column_line[DELAY-1];
    assign stagger_index  = index_line[DELAY-1];
    assign stagger_number = number_line[DELAY-1];

    // The gated lines hand on every valid column unchanged. The rule reaches
    // DELAY edges back, each of which must be functional; the terms cover a
    // DELAY of up to 4, and a path's DELAY is at most 2 at WINDOW = 5.
    assert property (@(posedge clk) disable iff (!reset_n || test_enable)
                     !$past(test_enable, 1) && (DELAY < 2 || !$past(test_enable, 2))
                     && (DELAY < 3 || !$past(test_enable, 3)) && (DELAY < 4 || !$past(test_enable, 4))
                     && stagger_valid
                     |-> stagger_sums == $past(column_sums, DELAY)
                                       && stagger_row == $past(column_centre_row, DELAY)
                                       && stagger_column == $past(column_column, DELAY)
                                       && stagger_index == $past(column_index, DELAY)
                                       && stagger_number == $past(column_number, DELAY))
      else $error("hau_path: staggered column differs from the column it delays");
  end

  // ------------------------------------------------------------------------
  // Window sums
  // ------------------------------------------------------------------------

  logic                                window_valid;
  logic [1:0]                          window_index;
  logic [6:0]                          window_row;
  logic [5:0]                          window_column;
  logic                                window_number;
  logic [SCALES-1:0][LANES-1:0][15:0]  window_sums;

  hau_window #(
    .SCALES (SCALES)
  ) u_window (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .column_valid      (stagger_valid),
    .column_centre_row (stagger_row),
    .column_column     (stagger_column),
    .column_index      (stagger_index),
    .column_number     (stagger_number),
    .column_sums       (stagger_sums),
    .window_valid      (window_valid),
    .window_index      (window_index),
    .window_row        (window_row),
    .window_column     (window_column),
    .window_number     (window_number),
    .window_sums       (window_sums)
  );

  // Record read with the last beat of the first window of each group of four
  assign read_request = window_valid && (window_index == 2'd3) && (window_column[1:0] == 2'd0);
  assign read_address = {window_row, window_column[5:2]};

  // ------------------------------------------------------------------------
  // Statistics and decision
  // ------------------------------------------------------------------------

  logic                      stats_valid;
  logic [6:0]                stats_row;
  logic [5:0]                stats_column;
  logic                      stats_number;
  logic [SCALES-1:0][15:0]   window_peak;
  logic [SCALES-1:0][15:0]   window_floor;
  logic [SCALES-1:0][15:0]   ring_peak;
  logic [SCALES-1:0][15:0]   ring_floor;

  hau_stats #(
    .SCALES (SCALES)
  ) u_stats (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable           (test_enable),
    .window_valid  (window_valid),
    .window_index  (window_index),
    .window_row    (window_row),
    .window_column (window_column),
    .window_number (window_number),
    .window_sums   (window_sums),
    .stats_valid   (stats_valid),
    .stats_row     (stats_row),
    .stats_column  (stats_column),
    .stats_number  (stats_number),
    .window_peak   (window_peak),
    .window_floor  (window_floor),
    .ring_peak     (ring_peak),
    .ring_floor    (ring_floor)
  );

  logic        decision_valid;
  logic [1:0]  decision_scale;
  logic [6:0]  decision_floor;
  logic        decision_measured;
  logic        decision_first;

  hau_select #(
    .SCALES (SCALES)
  ) u_select (
    .clk                   (clk),
    .reset_n               (reset_n),
    .test_enable           (test_enable),
    .stats_valid           (stats_valid),
    .stats_row             (stats_row),
    .stats_column          (stats_column),
    .stats_number          (stats_number),
    .window_peak           (window_peak),
    .window_floor          (window_floor),
    .ring_peak             (ring_peak),
    .ring_floor            (ring_floor),
    .record_data           (record_data),
    .working_settings      (working_settings),
    .working_records_valid (working_records_valid),
    .decision_valid        (decision_valid),
    .decision_scale        (decision_scale),
    .decision_floor        (decision_floor),
    .decision_measured     (decision_measured),
    .decision_first        (decision_first),
    .write_request         (write_request),
    .write_address         (write_address),
    .write_data            (write_data)
  );

  // ------------------------------------------------------------------------
  // Matched filter and peaks of every scale
  // ------------------------------------------------------------------------

  // Each scale is filtered while its window streams, so the result needs only
  // a select once the decision is made.
  logic [1:0][23:0]                  coefficients;
  logic [SCALES-1:0]                 peak_valid;
  logic [SCALES-1:0][FILTER_WIDTH-1:0] first_value;
  logic [SCALES-1:0][4:0]            first_bin;
  logic [SCALES-1:0][FILTER_WIDTH-1:0] second_value;
  logic [SCALES-1:0][4:0]            second_bin;

  for (genvar number = 0; number < 2; number++) begin : g_coefficients
    assign coefficients[number] = {working_settings[number][16*5 +: 8], working_settings[number][16*4 +: 16]};
  end

  for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
    logic                               filter_valid;
    logic [1:0]                         filter_group;
    logic [LANES:0][FILTER_WIDTH-1:0]   filter_outputs;

    hau_filter #(
      .SCALE (scale)
    ) u_filter (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_enable    (test_enable),
      .window_valid   (window_valid),
      .window_index   (window_index),
      .window_number  (window_number),
      .window_sums    (window_sums[scale]),
      .coefficients   (coefficients),
      .filter_valid   (filter_valid),
      .filter_group   (filter_group),
      .filter_outputs (filter_outputs)
    );

    hau_peak u_peak (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_enable    (test_enable),
      .filter_valid   (filter_valid),
      .filter_group   (filter_group),
      .filter_outputs (filter_outputs),
      .peak_valid     (peak_valid[scale]),
      .first_value    (first_value[scale]),
      .first_bin      (first_bin[scale]),
      .second_value   (second_value[scale]),
      .second_bin     (second_bin[scale])
    );
  end

  // ------------------------------------------------------------------------
  // Result word
  // ------------------------------------------------------------------------

  // The peaks close two cycles after the decision
  logic        waiting_clock;
  logic        late_clock;
  logic        result_clock;
  logic        waiting_valid;
  logic [1:0]  waiting_scale;
  logic [6:0]  waiting_floor;
  logic        waiting_measured;
  logic        waiting_first;
  logic        late_valid;
  logic [1:0]  late_scale;
  logic [6:0]  late_floor;
  logic        late_measured;
  logic        late_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_valid <= 1'b0;
      late_valid    <= 1'b0;
    end else begin
      waiting_valid <= decision_valid;
      late_valid    <= waiting_valid;
    end
  end

  hau_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .test_enable (test_enable),
    .gated_clk   (waiting_clock)
  );

  hau_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (waiting_valid),
    .test_enable (test_enable),
    .gated_clk   (late_clock)
  );

  hau_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (late_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_scale    <= decision_scale;
    waiting_floor    <= decision_floor;
    waiting_measured <= decision_measured;
    waiting_first    <= decision_first;
  end

  always_ff @(posedge late_clock) begin
    late_scale    <= waiting_scale;
    late_floor    <= waiting_floor;
    late_measured <= waiting_measured;
    late_first    <= waiting_first;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= late_valid;
    end
  end

  logic [FILTER_WIDTH-1:0] chosen_first_value;
  logic [4:0]              chosen_first_bin;
  logic [FILTER_WIDTH-1:0] chosen_second_value;
  logic [4:0]              chosen_second_bin;

  always_comb begin
    chosen_first_value  = first_value[0];
    chosen_first_bin    = first_bin[0];
    chosen_second_value = second_value[0];
    chosen_second_bin   = second_bin[0];
    for (int scale = 1; scale < SCALES; scale++) begin
      if (late_scale == 2'(scale)) begin
        chosen_first_value  = first_value[scale];
        chosen_first_bin    = first_bin[scale];
        chosen_second_value = second_value[scale];
        chosen_second_bin   = second_bin[scale];
      end
    end
  end

  always_ff @(posedge result_clock) begin
    result_first <= late_first;
    result_data  <= {late_measured,
                     late_floor,
                     late_scale,
                     chosen_second_bin,
                     chosen_second_value,
                     chosen_first_bin,
                     chosen_first_value};
  end

  // The peaks of the window close two cycles after its decision, and both
  // edges must be functional
  always_ff @(posedge clk) begin
    if (reset_n && !test_enable) begin
      assert ($past(test_enable) || $past(test_enable, 2) || peak_valid == {SCALES{late_valid}});
    end
  end

endmodule
