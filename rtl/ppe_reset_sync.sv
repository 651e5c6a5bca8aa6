// Reset synchronizer with an early port reset
module ppe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_rst,
  output logic rst
);

  logic synced_n;
  logic delayed_n;

  ppe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // The handshake registers see reset one edge before the rest of the
  // domain, and both leave it on the same edge.
  assign port_rst = !synced_n;
  assign rst      = !synced_n && !delayed_n;

endmodule
