// Simulation model of the ASAP7 clock gate cell used by dmap_clock_gate.
// The enable is taken on the falling edge, which equals the cell's latch for
// enables that change only after a rising edge.
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(negedge CLK)
    enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
