// ==========================================================================
// hau_result.sv : result order across paths and output register
// ==========================================================================

module hau_result
  import hau_pkg::*;
#(
  parameter int PATHS = 2
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_enable,

  input  logic [PATHS-1:0]                     result_valid,
  input  logic [PATHS-1:0]                     result_first,
  input  logic [PATHS-1:0][RESULT_WIDTH-1:0]   result_data,

  output logic                                 res_valid,
  output logic                                 res_sof,
  output logic [RESULT_WIDTH-1:0]              res_data
);

  // Staggered paths give at most one result in any cycle
  logic                    any_valid;
  logic                    first;
  logic [RESULT_WIDTH-1:0] data;

  assign any_valid = |result_valid;

  always_comb begin
    first = 1'b0;
    data  = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (result_valid[path]) begin
        first = result_first[path];
        data  = result_data[path];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_sof   <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= any_valid;
      res_sof   <= any_valid && first;
      if (any_valid) begin
        res_data <= data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && !test_enable) begin
      assert ($past(test_enable) || $onehot0(result_valid));
    end
  end

endmodule
