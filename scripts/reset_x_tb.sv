// ==========================================================================
// reset_x_tb.sv : four-state start, one reset alone, known controls
// ==========================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam int  HELD        = 8;
  localparam int  WATCHED     = 200;

  logic        clk         = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        ring_rst_n  = 1'b1;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_sof;
  logic [15:0] ring_out;
  logic [16:0] scan_out;

  string domain;
  string netlist;
  bit    unknown_start;
  int    unknown_outputs;
  int    unknown_registers;
  int    cycles;

  // ==========================================================================
  // Block
  // ==========================================================================

  // Every input but the reset under test is held at its idle level
  hau dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hist_bins   (80'd0),
    .hist_valid  (1'b0),
    .hist_sof    (1'b0),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (16'd0),
    .ring_out    (ring_out),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Generated from the netlist: checks of the valid registers of the core
  `include "valid_registers.svh"

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic core_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    unknown_start = $isunknown(res_valid);
    $display("core: %0d of %0d valid registers unknown before the reset", unknown_valid_registers(-1), VALID_REGISTERS);
    rst_n = 1'b0;
    repeat (HELD) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The domain leaves reset on the second edge, where the watch starts
    repeat (2) @(posedge clk);
    for (cycles = 0; cycles < WATCHED; cycles++) begin
      @(negedge clk);
      if ($isunknown({res_valid, res_sof, res_data})) begin
        unknown_outputs++;
        if (unknown_outputs <= 3) begin
          $display("core: res_valid %b res_sof %b res_data %h unknown %0d cycles after reset",
                   res_valid, res_sof, res_data, cycles);
        end
      end
      unknown_registers += unknown_valid_registers(cycles);
    end
  endtask

  // ==========================================================================
  // Ring reset alone
  // ==========================================================================

  task automatic ring_reset();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    unknown_start = $isunknown(ring_out);
    ring_rst_n = 1'b0;
    repeat (HELD) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (2) @(posedge ring_clk);
    for (cycles = 0; cycles < WATCHED; cycles++) begin
      @(negedge ring_clk);
      if ($isunknown(ring_out)) begin
        unknown_outputs++;
        if (unknown_outputs <= 3) begin
          $display("ring: ring_out %h unknown %0d cycles after reset", ring_out, cycles);
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    unknown_outputs   = 0;
    unknown_registers = 0;
    if (!$value$plusargs("reset=%s", domain)) begin
      domain = "";
    end
    if (!$value$plusargs("netlist=%s", netlist)) begin
      netlist = "the netlist";
    end
    case (domain)
      "core": core_reset();
      "ring": ring_reset();
      default: begin
        $display("FAIL reset: no +reset=core or +reset=ring");
        $finish;
      end
    endcase

    // A start that is already known would make the run prove nothing
    if (!unknown_start) begin
      $display("FAIL reset %s of %s: the watched values were known before the reset", domain, netlist);
    end else if (unknown_outputs != 0 || unknown_registers != 0) begin
      $display("FAIL reset %s of %s: %0d cycles with unknown outputs, %0d unknown register values", domain,
               netlist, unknown_outputs, unknown_registers);
    end else if (domain == "core") begin
      $display("PASS reset core of %s: res_valid, res_sof, res_data and %0d valid registers known for %0d cycles",
               netlist, VALID_REGISTERS, WATCHED);
    end else begin
      $display("PASS reset ring of %s: ring_out known for %0d cycles", netlist, WATCHED);
    end
    $finish;
  end

endmodule
