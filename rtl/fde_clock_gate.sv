// Integrated clock gate on the kit's latch cell
module fde_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(en),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule
