// Scan shift cell models

// Clock gate
// Yosys reads no model from the kit's integrated clock gate, so the latch
// is written here. It opens while the clock is low.
module scan_shift_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
