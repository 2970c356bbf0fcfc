// ==========================================================================
// hau_window.sv : delay lines, row-end drain and window sums
// ==========================================================================

module hau_window
  import hau_pkg::*;
#(
  parameter int SCALES = 2
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    test_enable,

  input  logic                                    column_valid,
  input  logic [6:0]                              column_centre_row,
  input  logic [5:0]                              column_column,
  input  logic [1:0]                              column_index,
  input  logic                                    column_number,
  input  logic [SCALES-1:0][LANES-1:0][15:0]      column_sums,

  output logic                                    window_valid,
  output logic [1:0]                              window_index,
  output logic [6:0]                              window_row,
  output logic [5:0]                              window_column,
  output logic                                    window_number,
  output logic [SCALES-1:0][LANES-1:0][15:0]      window_sums
);

  localparam int DRAIN_BEATS = 4 * (SCALES - 1);
  localparam int COUNT_WIDTH_DRAIN = $clog2(DRAIN_BEATS + 1);

  // ------------------------------------------------------------------------
  // Drain sequencer
  // ------------------------------------------------------------------------

  // Column 63 completes the windows of columns 64-S to 63. The first is closed
  // with the beat itself, the others replay the drain copy in S-1 slots of four
  // beats while the next row already shifts into the delay lines.
  logic                          row_end_beat;
  logic                          drain_active;
  logic [COUNT_WIDTH_DRAIN-1:0]  drain_count;
  logic [6:0]                    drain_row;
  logic                          drain_number;

  assign row_end_beat = column_valid && (column_column == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      drain_count  <= '0;
    end else if (row_end_beat && column_index == 2'd3) begin
      drain_active <= 1'b1;
      drain_count  <= '0;
    end else if (drain_active) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == COUNT_WIDTH_DRAIN'(DRAIN_BEATS - 1)) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_end_beat && column_index == 2'd3) begin
      drain_row    <= column_centre_row;
      drain_number <= column_number;
    end
  end

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic line_clock;
  logic drain_clock;
  logic sum_clock;
  logic normal_live;

  hau_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (test_enable),
    .gated_clk   (line_clock)
  );

  hau_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (row_end_beat || drain_active),
    .test_enable (test_enable),
    .gated_clk   (drain_clock)
  );

  hau_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (normal_live || drain_active),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  // ------------------------------------------------------------------------
  // Delay lines, drain copies and window sums per scale
  // ------------------------------------------------------------------------

  logic [1:0]                           drain_index;
  logic [5:0]                           drain_column;

  assign normal_live  = column_valid && (column_column >= 6'(SCALES - 1));
  assign drain_index  = drain_count[1:0];
  assign drain_column = 6'(64 - SCALES + 1) + 6'(drain_count >> 2);

  for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
    localparam int WIDTH       = colsum_width(scale);
    localparam int SUM_WIDTH   = window_width(scale);
    localparam int REACH       = SCALES - 1 + scale;
    localparam int LENGTH      = 4 * REACH;
    localparam int DRAIN_DEPTH = SCALES - 1 + scale;

    // Beat-delayed column sums; tap d is the same bin group d columns back
    logic [LENGTH-1:0][LANES-1:0][WIDTH-1:0] line;
    logic [REACH:0][LANES-1:0][WIDTH-1:0]    tap;

    always_ff @(posedge line_clock) begin
      line[0] <= tap[0];
      for (int entry = 1; entry < LENGTH; entry++) begin
        line[entry] <= line[entry-1];
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        tap[0][lane] = WIDTH'(column_sums[scale][lane]);
      end
      for (int delay = 1; delay <= REACH; delay++) begin
        tap[delay] = line[4*delay-1];
      end
    end

    // Normal window: columns cc-s to cc+s with cc = column-(S-1)
    logic [LANES-1:0][SUM_WIDTH-1:0] normal_sum;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        normal_sum[lane] = '0;
        for (int delay = SCALES - 1 - scale; delay <= REACH; delay++) begin
          if (column_column >= 6'(delay)) begin
            normal_sum[lane] = normal_sum[lane] + SUM_WIDTH'(tap[delay][lane]);
          end
        end
      end
    end

    // Drain copy: four bin groups, rotated once per drain beat
    logic [3:0][DRAIN_DEPTH-1:0][LANES-1:0][WIDTH-1:0] copy;

    always_ff @(posedge drain_clock) begin
      if (drain_active) begin
        copy[0] <= copy[3];
      end else begin
        copy[0] <= tap[DRAIN_DEPTH-1:0];
      end
      for (int entry = 1; entry < 4; entry++) begin
        copy[entry] <= copy[entry-1];
      end
    end

    // Drain window of slot d: columns 64-S+d-s to min(64-S+d+s, 63)
    logic [LANES-1:0][SUM_WIDTH-1:0] drain_sum;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        drain_sum[lane] = '0;
        for (int delay = 0; delay < DRAIN_DEPTH; delay++) begin
          if (delay >= SCALES - 2 - scale - (int'(drain_count) >> 2)
              && delay <= SCALES - 2 + scale - (int'(drain_count) >> 2)) begin
            drain_sum[lane] = drain_sum[lane] + SUM_WIDTH'(copy[3][delay][lane]);
          end
        end
      end
    end

    // Window sum register
    logic [LANES-1:0][SUM_WIDTH-1:0] sum_q;

    always_ff @(posedge sum_clock) begin
      if (drain_active) begin
        sum_q <= drain_sum;
      end else begin
        sum_q <= normal_sum;
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        window_sums[scale][lane] = 16'(sum_q[lane]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Window position register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= normal_live || drain_active;
    end
  end

  always_ff @(posedge sum_clock) begin
    if (drain_active) begin
      window_index  <= drain_index;
      window_row    <= drain_row;
      window_column <= drain_column;
      window_number <= drain_number;
    end else begin
      window_index  <= column_index;
      window_row    <= column_centre_row;
      window_column <= column_column - 6'(SCALES - 1);
      window_number <= column_number;
    end
  end

  // The next row's first live beat comes after the drain ends
  always_ff @(posedge clk) begin
    if (reset_n && !test_enable) begin
      assert ($past(test_enable) || !(normal_live && drain_active));
    end
  end

endmodule
