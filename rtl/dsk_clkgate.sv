// -----------------------------------------------------------------------------
// dsk_clkgate.sv
// Integrated clock gate with scan enable
// -----------------------------------------------------------------------------

module dsk_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
