// Unit clock gate
module ppe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // The domain reset opens the gate, so a gated unit still sees its synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
