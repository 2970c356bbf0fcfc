// ==========================================================================
// hau_peak.sv : two largest local maxima of the filter output
// ==========================================================================

module hau_peak
  import hau_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,

  input  logic                                filter_valid,
  input  logic [1:0]                          filter_group,
  input  logic [LANES:0][FILTER_WIDTH-1:0]    filter_outputs,

  output logic                                peak_valid,
  output logic [FILTER_WIDTH-1:0]             first_value,
  output logic [4:0]                          first_bin,
  output logic [FILTER_WIDTH-1:0]             second_value,
  output logic [4:0]                          second_bin
);

  typedef struct packed {
    logic [FILTER_WIDTH-1:0] value;
    logic [4:0]              bin;
  } candidate_t;

  typedef struct packed {
    candidate_t first;
    candidate_t second;
  } ranking_t;

  // Every peak of the lower list lies below every peak of the upper one, so
  // a tie goes to the lower list and the lower bin wins. Ties between
  // entries that are no peak all give value 0 in bin 0.
  function automatic ranking_t merge(input ranking_t lower, input ranking_t upper);
    ranking_t merged;
    if (lower.first.value >= upper.first.value) begin
      merged.first  = lower.first;
      merged.second = (lower.second.value >= upper.first.value) ? lower.second : upper.first;
    end else begin
      merged.first  = upper.first;
      merged.second = (lower.first.value >= upper.second.value) ? lower.first : upper.second;
    end
    return merged;
  endfunction

  function automatic ranking_t pair(input candidate_t lower, input candidate_t upper);
    ranking_t ranked;
    if (lower.value >= upper.value) begin
      ranked.first  = lower;
      ranked.second = upper;
    end else begin
      ranked.first  = upper;
      ranked.second = lower;
    end
    return ranked;
  endfunction

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic marked_valid;
  logic quarter_valid;
  logic marked_clock;
  logic quarter_clock;
  logic running_clock;

  hau_clock_gate u_marked_gate (
    .clk         (clk),
    .enable      (filter_valid),
    .test_enable (test_enable),
    .gated_clk   (marked_clock)
  );

  hau_clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (marked_valid),
    .test_enable (test_enable),
    .gated_clk   (quarter_clock)
  );

  hau_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (quarter_valid),
    .test_enable (test_enable),
    .gated_clk   (running_clock)
  );

  // ------------------------------------------------------------------------
  // Stage F: local maxima of the group
  // ------------------------------------------------------------------------

  // A bin is a peak when its output is above the bin before and not below
  // the bin after, with zero outside bins 0 to 31. Bins that are no peak
  // enter the search as value 0 in bin 0, which every real peak beats.
  logic [FILTER_WIDTH-1:0]             group_before;
  logic [LANES-1:0]                    is_peak;
  logic [1:0]                          marked_group;
  logic [LANES-1:0]                    marked_peak;
  logic [LANES-1:0][FILTER_WIDTH-1:0]  marked_value;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [FILTER_WIDTH-1:0] left_value;
      if (lane == 0) begin
        left_value = (filter_group == 2'd0) ? '0 : group_before;
      end else begin
        left_value = filter_outputs[lane-1];
      end
      is_peak[lane] = (filter_outputs[lane] > left_value) && (filter_outputs[lane] >= filter_outputs[lane+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marked_valid <= 1'b0;
    end else begin
      marked_valid <= filter_valid;
    end
  end

  always_ff @(posedge marked_clock) begin
    group_before <= filter_outputs[LANES-1];
    marked_group <= filter_group;
    marked_peak  <= is_peak;
    for (int lane = 0; lane < LANES; lane++) begin
      marked_value[lane] <= is_peak[lane] ? filter_outputs[lane] : '0;
    end
  end

  // ------------------------------------------------------------------------
  // Stage A: pairs and quarters of the group
  // ------------------------------------------------------------------------

  candidate_t [LANES-1:0] candidates;
  ranking_t   [1:0]       quarter;
  logic [1:0]             quarter_group;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidates[lane].value = marked_value[lane];
      candidates[lane].bin   = marked_peak[lane] ? {marked_group, 3'(lane)} : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= marked_valid;
    end
  end

  always_ff @(posedge quarter_clock) begin
    quarter_group <= marked_group;
    for (int half = 0; half < 2; half++) begin
      quarter[half] <= merge(pair(candidates[4*half+0], candidates[4*half+1]),
                             pair(candidates[4*half+2], candidates[4*half+3]));
    end
  end

  // ------------------------------------------------------------------------
  // Stage B: group ranking merged into the running one
  // ------------------------------------------------------------------------

  ranking_t group_ranking;
  ranking_t running;

  assign group_ranking = merge(quarter[0], quarter[1]);

  always_ff @(posedge running_clock) begin
    if (quarter_group == 2'd0) begin
      running <= group_ranking;
    end else begin
      running <= merge(running, group_ranking);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= quarter_valid && (quarter_group == 2'd3);
    end
  end

  assign first_value  = running.first.value;
  assign first_bin    = running.first.bin;
  assign second_value = running.second.value;
  assign second_bin   = running.second.bin;

  // The ranking restarts at group 0 and closes at group 3. A window cut
  // short by framing may lose its last groups, but every other group must
  // follow the one before it.
  assert property (@(posedge clk) disable iff (!reset_n || test_enable)
                   !$past(test_enable) && filter_valid && filter_group != 2'd0
                   |-> filter_group == marked_group + 2'd1)
    else $error("hau_peak: filter group out of order");

endmodule
