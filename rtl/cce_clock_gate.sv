module cce_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The synchronized reset opens the gate without waiting for an edge, because
  // an enable flop that powers up low would hold back the first edge of reset.
  // rst_n is asserted asynchronously and released on an edge.
  logic latch_enable;

  assign latch_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (latch_enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
