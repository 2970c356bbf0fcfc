// ==========================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 17;
  localparam int RING_CHAIN = 16;
  localparam int PATTERN    = 512;

  // Both clocks shift at 100 MHz. The ring clock is offset so that the two
  // domains never share an edge.
  localparam real PERIOD      = 10.0;
  localparam real RING_OFFSET = 3.0;

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        scan_en    = 1'b1;
  logic [16:0] scan_in    = '0;
  logic [16:0] scan_out;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_sof;
  logic [15:0] ring_out;

  int length    [CHAINS];
  int sent      [CHAINS];
  int checked   [CHAINS];
  int errors    [CHAINS];
  int inverted  [CHAINS];
  bit history   [CHAINS][$];
  bit [31:0] state [CHAINS];

  // ==========================================================================
  // Block
  // ==========================================================================

  hau dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .hist_bins   (80'd0),
    .hist_valid  (1'b0),
    .hist_sof    (1'b0),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (16'd0),
    .ring_out    (ring_out),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Pattern source
  // ==========================================================================

  function automatic bit next_bit(int chain);
    bit [31:0] x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // ==========================================================================
  // One chain
  // ==========================================================================

  // A new bit goes in at each falling edge and scan_out is read after the
  // next rising edge. From the length-th edge on, scan_out must give back
  // the bit sent length edges earlier, all true or all inverted, since the
  // polarity of a chain follows from its flops and inverters.
  task automatic shift_chain(int chain);
    int  total;
    bit  value;
    bit  expected;
    total = length[chain] - 1 + PATTERN;
    for (int shift = 0; shift < total; shift++) begin
      if (chain == RING_CHAIN) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      value = next_bit(chain);
      scan_in[chain] = value;
      history[chain].push_back(value);
      sent[chain]++;
      if (chain == RING_CHAIN) begin
        @(posedge ring_clk);
      end else begin
        @(posedge clk);
      end
      #(PERIOD / 4);
      if (shift < length[chain] - 1) begin
        continue;
      end
      expected = history[chain].pop_front();
      if ($isunknown(scan_out[chain])) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("chain %0d: scan_out unknown at shift %0d", chain, shift);
        end
        continue;
      end
      if (checked[chain] == 0) begin
        inverted[chain] = (scan_out[chain] != expected);
      end
      if ((scan_out[chain] ^ inverted[chain]) != expected) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("chain %0d: bit %0d differs at shift %0d", chain, checked[chain], shift);
        end
      end
      checked[chain]++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int failed;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      state[chain] = 32'h9e37_79b9 ^ (chain + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %4d bits checked  %s  %0d errors", chain, length[chain],
               checked[chain], inverted[chain] ? "inverted" : "true    ", errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
