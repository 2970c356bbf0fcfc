// ==========================================================================
// hau_sram_record.sv : single-port record memory, 2048 x 39
// ==========================================================================

module hau_sram_record (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_macro (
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
    else $error("hau_sram_record: read and write in one cycle");

endmodule
