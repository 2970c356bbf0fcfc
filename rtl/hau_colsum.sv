// ==========================================================================
// hau_colsum.sv : column sums for every centre row a row completes
// ==========================================================================

module hau_colsum
  import hau_pkg::*;
#(
  parameter int WINDOW = 3,
  parameter int SCALES = (WINDOW + 1) / 2
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         test_enable,

  input  logic                                         table_valid,
  input  logic [6:0]                                   table_row,
  input  logic [5:0]                                   table_column,
  input  logic [1:0]                                   table_index,
  input  logic                                         table_number,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]            table_bins,
  input  logic [WINDOW:1][LANES-1:0][PREFIX_WIDTH-1:0] table_rows,

  output logic [SCALES-1:0]                            column_valid,
  output logic [SCALES-1:0][6:0]                       column_centre_row,
  output logic [5:0]                                   column_column,
  output logic [1:0]                                   column_index,
  output logic                                         column_number,
  output logic [SCALES-1:0][SCALES-1:0][LANES-1:0][15:0] column_sums
);

  // Sums that the gated registers take at the next edge, for the load rule
  logic [SCALES-1:0][SCALES-1:0][LANES-1:0][15:0] column_next_sums;

  // Path p closes centre row r-(S-1)+p. Path 0 serves every row that completes
  // a centre row, the others only the last row, where the window is clipped
  // below and its lowest row is row 127.
  logic [SCALES-1:0] column_next;

  always_comb begin
    for (int path = 0; path < SCALES; path++) begin
      if (path == 0) begin
        column_next[path] = table_valid && (table_row >= 7'(SCALES - 1));
      end else begin
        column_next[path] = table_valid && (table_row == 7'd127);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= column_next;
    end
  end

  always_ff @(posedge clk) begin
    column_column <= table_column;
    column_index  <= table_index;
    column_number <= table_number;
    for (int path = 0; path < SCALES; path++) begin
      column_centre_row[path] <= table_row - 7'(SCALES - 1) + 7'(path);
    end
  end

  // Sums P(bottom) - P(top), with P(r) = P(r-1) + h(r) folded into the add
  for (genvar path = 0; path < SCALES; path++) begin : g_path
    for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
      localparam int BOTTOM = (SCALES - 1 - path - scale) > 0 ? (SCALES - 1 - path - scale) : 0;
      localparam int TOP    = SCALES - path + scale;
      localparam int WIDTH  = colsum_width(scale);

      logic [LANES-1:0][WIDTH-1:0] sum;

      if (BOTTOM == 0) begin : g_newest
        always_comb begin
          for (int lane = 0; lane < LANES; lane++) begin
            sum[lane] = WIDTH'(table_rows[1][lane] + PREFIX_WIDTH'(table_bins[lane]) - table_rows[TOP][lane]);
          end
        end
      end else begin : g_stored
        always_comb begin
          for (int lane = 0; lane < LANES; lane++) begin
            sum[lane] = WIDTH'(table_rows[BOTTOM][lane] - table_rows[TOP][lane]);
          end
        end
      end

      logic [LANES-1:0][WIDTH-1:0] sum_q;
      logic                        sum_clock;

      // A path takes its sums only with its own column valid
      hau_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (column_next[path]),
        .test_enable (test_enable),
        .gated_clk   (sum_clock)
      );

      always_ff @(posedge sum_clock) begin
        sum_q <= sum;
      end

      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          column_sums[path][scale][lane]      = 16'(sum_q[lane]);
          column_next_sums[path][scale][lane] = 16'(sum[lane]);
        end
      end

      // A path's sums are loaded with every column it takes. The rule reads
      // them at module level, because Verilator 5.046 takes $past of a net
      // declared in a generate loop from the loop's first iteration.
      assert property (@(posedge clk) disable iff (!reset_n || test_enable)
                       !$past(test_enable) && column_valid[path]
                       |-> column_sums[path][scale] == $past(column_next_sums[path][scale]))
        else $error("hau_colsum: column sums of a valid column not loaded");
    end
  end

endmodule
