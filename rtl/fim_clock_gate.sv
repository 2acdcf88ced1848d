// ==========================================================================
// fim_clock_gate.sv  Wrapper of the kit integrated clock gate
// ==========================================================================
module fim_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // A synchronous reset needs clock edges, so the gate opens in reset.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
