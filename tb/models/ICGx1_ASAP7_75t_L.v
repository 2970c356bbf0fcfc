// ==========================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the kit's clock gate
// ==========================================================================

// The enable is caught by a latch that is open while the clock is low, so a
// change of enable during the high phase never cuts a pulse.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
