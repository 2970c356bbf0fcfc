// ==========================================================================
// hau_stats.sv : peak and floor of windows and added rings
// ==========================================================================

module hau_stats
  import hau_pkg::*;
#(
  parameter int SCALES = 2
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,

  input  logic                                window_valid,
  input  logic [1:0]                          window_index,
  input  logic [6:0]                          window_row,
  input  logic [5:0]                          window_column,
  input  logic                                window_number,
  input  logic [SCALES-1:0][LANES-1:0][15:0]  window_sums,

  output logic                                stats_valid,
  output logic [6:0]                          stats_row,
  output logic [5:0]                          stats_column,
  output logic                                stats_number,
  output logic [SCALES-1:0][15:0]             window_peak,
  output logic [SCALES-1:0][15:0]             window_floor,
  output logic [SCALES-1:0][15:0]             ring_peak,
  output logic [SCALES-1:0][15:0]             ring_floor
);

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic stage_valid;
  logic group_clock;
  logic merge_clock;

  hau_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_enable),
    .gated_clk   (group_clock)
  );

  hau_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (merge_clock)
  );

  // ------------------------------------------------------------------------
  // Stage A: ring sums and the first two compare levels
  // ------------------------------------------------------------------------

  logic [1:0]  stage_index;
  logic [6:0]  stage_row;
  logic [5:0]  stage_column;
  logic        stage_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= window_valid;
    end
  end

  always_ff @(posedge group_clock) begin
    stage_index  <= window_index;
    stage_row    <= window_row;
    stage_column <= window_column;
    stage_number <= window_number;
  end

  // Closing stage
  logic closing;

  assign closing = stage_valid && (stage_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stats_valid <= 1'b0;
    end else begin
      stats_valid <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      stats_row    <= stage_row;
      stats_column <= stage_column;
      stats_number <= stage_number;
    end
  end

  for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
    localparam int SUM_WIDTH  = window_width(scale);
    localparam int RING_WIDTH = (scale == 0) ? 1 : ring_width(scale);

    // Window peak and floor
    logic [1:0][SUM_WIDTH-1:0] sum_high;
    logic [1:0][SUM_WIDTH-1:0] sum_low;

    always_ff @(posedge group_clock) begin
      for (int half = 0; half < 2; half++) begin
        logic [SUM_WIDTH-1:0] high_a;
        logic [SUM_WIDTH-1:0] high_b;
        logic [SUM_WIDTH-1:0] low_a;
        logic [SUM_WIDTH-1:0] low_b;
        logic [SUM_WIDTH-1:0] v0;
        logic [SUM_WIDTH-1:0] v1;
        logic [SUM_WIDTH-1:0] v2;
        logic [SUM_WIDTH-1:0] v3;

        v0 = SUM_WIDTH'(window_sums[scale][4*half+0]);
        v1 = SUM_WIDTH'(window_sums[scale][4*half+1]);
        v2 = SUM_WIDTH'(window_sums[scale][4*half+2]);
        v3 = SUM_WIDTH'(window_sums[scale][4*half+3]);
        high_a = (v0 > v1) ? v0 : v1;
        high_b = (v2 > v3) ? v2 : v3;
        low_a  = (v0 < v1) ? v0 : v1;
        low_b  = (v2 < v3) ? v2 : v3;
        sum_high[half] <= (high_a > high_b) ? high_a : high_b;
        sum_low[half]  <= (low_a < low_b) ? low_a : low_b;
      end
    end

    // Stage B: last level and the running merge over the four groups
    logic [SUM_WIDTH-1:0] group_high;
    logic [SUM_WIDTH-1:0] group_low;
    logic [SUM_WIDTH-1:0] peak_q;
    logic [SUM_WIDTH-1:0] floor_q;

    assign group_high = (sum_high[0] > sum_high[1]) ? sum_high[0] : sum_high[1];
    assign group_low  = (sum_low[0] < sum_low[1]) ? sum_low[0] : sum_low[1];

    always_ff @(posedge merge_clock) begin
      if (stage_index == 2'd0) begin
        peak_q  <= group_high;
        floor_q <= group_low;
      end else begin
        peak_q  <= (group_high > peak_q) ? group_high : peak_q;
        floor_q <= (group_low < floor_q) ? group_low : floor_q;
      end
    end

    assign window_peak[scale]  = 16'(peak_q);
    assign window_floor[scale] = 16'(floor_q);

    // Ring added at this scale
    if (scale == 0) begin : g_no_ring
      assign ring_peak[scale]  = '0;
      assign ring_floor[scale] = '0;
    end else begin : g_ring
      logic [LANES-1:0][RING_WIDTH-1:0] ring;
      logic [1:0][RING_WIDTH-1:0]       ring_high;
      logic [1:0][RING_WIDTH-1:0]       ring_low;

      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          ring[lane] = RING_WIDTH'(window_sums[scale][lane] - window_sums[scale-1][lane]);
        end
      end

      always_ff @(posedge group_clock) begin
        for (int half = 0; half < 2; half++) begin
          logic [RING_WIDTH-1:0] high_a;
          logic [RING_WIDTH-1:0] high_b;
          logic [RING_WIDTH-1:0] low_a;
          logic [RING_WIDTH-1:0] low_b;

          high_a = (ring[4*half+0] > ring[4*half+1]) ? ring[4*half+0] : ring[4*half+1];
          high_b = (ring[4*half+2] > ring[4*half+3]) ? ring[4*half+2] : ring[4*half+3];
          low_a  = (ring[4*half+0] < ring[4*half+1]) ? ring[4*half+0] : ring[4*half+1];
          low_b  = (ring[4*half+2] < ring[4*half+3]) ? ring[4*half+2] : ring[4*half+3];
          ring_high[half] <= (high_a > high_b) ? high_a : high_b;
          ring_low[half]  <= (low_a < low_b) ? low_a : low_b;
        end
      end

      logic [RING_WIDTH-1:0] group_ring_high;
      logic [RING_WIDTH-1:0] group_ring_low;
      logic [RING_WIDTH-1:0] ring_peak_q;
      logic [RING_WIDTH-1:0] ring_floor_q;

      assign group_ring_high = (ring_high[0] > ring_high[1]) ? ring_high[0] : ring_high[1];
      assign group_ring_low  = (ring_low[0] < ring_low[1]) ? ring_low[0] : ring_low[1];

      always_ff @(posedge merge_clock) begin
        if (stage_index == 2'd0) begin
          ring_peak_q  <= group_ring_high;
          ring_floor_q <= group_ring_low;
        end else begin
          ring_peak_q  <= (group_ring_high > ring_peak_q) ? group_ring_high : ring_peak_q;
          ring_floor_q <= (group_ring_low < ring_floor_q) ? group_ring_low : ring_floor_q;
        end
      end

      assign ring_peak[scale]  = 16'(ring_peak_q);
      assign ring_floor[scale] = 16'(ring_floor_q);
    end
  end

  // The groups of a window may come with gaps between them, and each merges
  // into the running values, so these hold in every cycle without a group.
  // The rule judges the edge before, which must be functional.
  assert property (@(posedge clk) disable iff (!reset_n || test_enable)
                   !$past(test_enable) && !$past(stage_valid)
                   |-> window_peak === $past(window_peak) && window_floor === $past(window_floor)
                       && ring_peak === $past(ring_peak) && ring_floor === $past(ring_floor))
    else $error("hau_stats: running peak or floor changed without a group");

endmodule
