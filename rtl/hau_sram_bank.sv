// ==========================================================================
// hau_sram_bank.sv : single-port table bank, 256 x 128
// ==========================================================================

module hau_sram_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable | write_enable)
  );

  // One port, one access per cycle. Compared with === so that enables still
  // unknown before the first reset edge do not fire it. The enables come from
  // registers that the edge before loaded, which must be functional.
  assert property (@(posedge clk) disable iff (test_enable)
                   !$past(test_enable) |-> !(read_enable === 1'b1 && write_enable === 1'b1))
    else $error("hau_sram_bank: read and write in one cycle");

endmodule
