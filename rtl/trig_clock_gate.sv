// Latch-based clock gate, test enable on scan_en. The gate is held open in
// reset so that every register behind it sees clock edges while rst_n is low
// and clears even when the reset level was present from power-up.
module trig_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
