// ----------------------------------------------------------------------
// cells.sv: clock-gate cell model for local bench builds
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
