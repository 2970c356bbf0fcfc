// ==========================================================================
// hau_filter.sv : 8-tap matched filter over one scale's window
// ==========================================================================

module hau_filter
  import hau_pkg::*;
#(
  parameter int SCALE = 0
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,

  input  logic                                window_valid,
  input  logic [1:0]                          window_index,
  input  logic                                window_number,
  input  logic [LANES-1:0][15:0]              window_sums,
  input  logic [1:0][23:0]                    coefficients,

  output logic                                filter_valid,
  output logic [1:0]                          filter_group,
  output logic [LANES:0][FILTER_WIDTH-1:0]    filter_outputs
);

  localparam int SUM_WIDTH  = window_width(SCALE);
  localparam int HALF_WIDTH = SUM_WIDTH + 5;
  localparam int OUT_WIDTH  = SUM_WIDTH + 6;
  localparam int OUTPUTS    = LANES + 1;

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic active;
  logic operand_valid;
  logic half_valid;
  logic held_clock;
  logic operand_clock;
  logic half_clock;
  logic sum_clock;

  hau_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  hau_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  hau_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (half_clock)
  );

  hau_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  // ------------------------------------------------------------------------
  // Group held for the next one
  // ------------------------------------------------------------------------

  // Outputs of group g need bins 8g to 8g+14, so group g is filtered when
  // group g+1 arrives, and group 3 in the cycle after the last beat.
  logic [LANES-1:0][SUM_WIDTH-1:0] held;
  logic                            flush;
  logic                            flush_number;

  always_ff @(posedge held_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] <= SUM_WIDTH'(window_sums[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= 1'b0;
    end else begin
      flush <= window_valid && (window_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    flush_number <= window_number;
  end

  // ------------------------------------------------------------------------
  // Stage 1: operands of the group
  // ------------------------------------------------------------------------

  // The taps and samples are selected a cycle ahead of the products, which
  // keeps the fanout of the control registers off the adder trees.
  logic [1:0]                      group;
  logic                            number;
  logic [1:0]                      operand_group;
  logic [15:0][SUM_WIDTH-1:0]      samples;
  logic [7:0][2:0]                 taps;

  assign active = (window_valid && window_index != 2'd0) || flush;
  assign group  = flush ? 2'd3 : window_index - 2'd1;
  assign number = flush ? flush_number : window_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge operand_clock) begin
    operand_group <= group;
    for (int lane = 0; lane < LANES; lane++) begin
      samples[lane]         <= held[lane];
      samples[LANES + lane] <= flush ? '0 : SUM_WIDTH'(window_sums[lane]);
    end
    for (int tap = 0; tap < 8; tap++) begin
      taps[tap] <= coefficients[number][3*tap +: 3];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: two half sums of four taps
  // ------------------------------------------------------------------------

  // The ninth output is the first bin of the next group, which the peak
  // search needs as the right neighbour of the group's last bin.
  logic [OUTPUTS-1:0][HALF_WIDTH-1:0] low_half;
  logic [OUTPUTS-1:0][HALF_WIDTH-1:0] high_half;
  logic [1:0]                       half_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= operand_valid;
    end
  end

  always_ff @(posedge half_clock) begin
    half_group <= operand_group;
    for (int output_bin = 0; output_bin < OUTPUTS; output_bin++) begin
      low_half[output_bin] <= HALF_WIDTH'(taps[0]) * HALF_WIDTH'(samples[output_bin + 0])
                            + HALF_WIDTH'(taps[1]) * HALF_WIDTH'(samples[output_bin + 1])
                            + HALF_WIDTH'(taps[2]) * HALF_WIDTH'(samples[output_bin + 2])
                            + HALF_WIDTH'(taps[3]) * HALF_WIDTH'(samples[output_bin + 3]);
      high_half[output_bin] <= HALF_WIDTH'(taps[4]) * HALF_WIDTH'(samples[output_bin + 4])
                             + HALF_WIDTH'(taps[5]) * HALF_WIDTH'(samples[output_bin + 5])
                             + HALF_WIDTH'(taps[6]) * HALF_WIDTH'(samples[output_bin + 6])
                             + HALF_WIDTH'(taps[7]) * HALF_WIDTH'(samples[output_bin + 7]);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: filter outputs
  // ------------------------------------------------------------------------

  logic [OUTPUTS-1:0][OUT_WIDTH-1:0] sum_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= half_valid;
    end
  end

  always_ff @(posedge sum_clock) begin
    filter_group <= half_group;
    for (int output_bin = 0; output_bin < OUTPUTS; output_bin++) begin
      sum_q[output_bin] <= OUT_WIDTH'(low_half[output_bin]) + OUT_WIDTH'(high_half[output_bin]);
    end
  end

  always_comb begin
    for (int output_bin = 0; output_bin < OUTPUTS; output_bin++) begin
      filter_outputs[output_bin] = FILTER_WIDTH'(sum_q[output_bin]);
    end
  end

endmodule
