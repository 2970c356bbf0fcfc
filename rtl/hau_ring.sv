// ==========================================================================
// hau_ring.sv : register ring in the ring clock domain
// ==========================================================================

module hau_ring
  import hau_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        reset_n,
  input  logic [15:0]                 ring_in,
  output logic [15:0]                 ring_out,
  input  logic                        ring_shift,
  input  logic                        ring_update,
  input  logic                        busy,
  input  logic [15:0]                 status,
  output logic                        update_strobe,
  output logic [SETTING_WORDS*16-1:0] settings
);

  logic [RING_WORDS-1:0][15:0] words;

  // Update taken
  assign update_strobe = ring_update && !ring_shift && !busy;

  // Shift, then status capture
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      words[SETTING_WORDS-1:0] <= DEFAULT_SETTINGS;
      words[RING_WORDS-1]      <= '0;
    end else if (ring_shift) begin
      words <= {words[RING_WORDS-2:0], ring_in};
    end else if (update_strobe) begin
      words[RING_WORDS-1] <= status;
    end
  end

  assign ring_out = words[RING_WORDS-1];
  assign settings = words[SETTING_WORDS-1:0];

endmodule
