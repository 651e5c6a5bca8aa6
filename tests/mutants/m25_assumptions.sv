  // cfg_rst_n low for at least 4 cfg_clk cycles (Arosa-PPE specification, Resets)
  // Registers start at zero, which is a reset already in progress, so cfg_rst_n may rise at the first
  // step. One proof step is one cfg_clk cycle, because every register left in the proof runs on cfg_clk.
  logic [2:0] low_cycles = 3'd4;
  always @(posedge cfg_clk) begin
    low_cycles <= cfg_rst_n ? 3'd0 : (low_cycles == 3'd4 ? 3'd4 : low_cycles + 3'd1);
  end
  always @* begin
    if (cfg_rst_n && low_cycles != 3'd0) assume (low_cycles == 3'd4);
  end
