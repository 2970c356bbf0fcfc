// ==========================================================================
// hau_peak.sv : top-two search over the 32 filter outputs
// ==========================================================================

module hau_peak
  import hau_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic                                filter_valid,
  input  logic [1:0]                          filter_group,
  input  logic [LANES-1:0][FILTER_WIDTH-1:0]  filter_outputs,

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

  // Every bin of the lower list lies below every bin of the upper one, so a
  // tie goes to the lower list and the lower bin wins.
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
  // Stage A: pairs and quarters of the group
  // ------------------------------------------------------------------------

  candidate_t [LANES-1:0] candidates;
  ranking_t   [1:0]       quarter;
  logic                   quarter_valid;
  logic [1:0]             quarter_group;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidates[lane].value = filter_outputs[lane];
      candidates[lane].bin   = {filter_group, 3'(lane)};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      quarter_group <= filter_group;
      for (int half = 0; half < 2; half++) begin
        quarter[half] <= merge(pair(candidates[4*half+0], candidates[4*half+1]),
                               pair(candidates[4*half+2], candidates[4*half+3]));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage B: group ranking merged into the running one
  // ------------------------------------------------------------------------

  ranking_t group_ranking;
  ranking_t running;

  assign group_ranking = merge(quarter[0], quarter[1]);

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      if (quarter_group == 2'd0) begin
        running <= group_ranking;
      end else begin
        running <= merge(running, group_ranking);
      end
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

endmodule
