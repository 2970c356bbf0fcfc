// ==========================================================================
// fakeram7_2048x39.v : simulation model of the fakeram7_2048x39 macro
// ==========================================================================

// Writes replace the word, where the kit's own model ORs them into it. A read
// with the chip enable low returns unknown data.
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] memory [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
