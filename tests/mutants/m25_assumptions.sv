  // Legal inputs (specification, Clocks, resets and modes, Resets): cfg_rst_n is low for at least
  // 4 cfg_clk cycles at a time. Every register left in the proof runs on cfg_clk, so one proof step is
  // one cfg_clk cycle and cfg_rst_n is its value at that cycle's rising edge. The start of zeros is that
  // of a reset already in progress, so cfg_rst_n may be high from the first step.
  logic [2:0] low_cycles = 3'd4;
  always @(posedge cfg_clk) begin
    low_cycles <= cfg_rst_n ? 3'd0 : (low_cycles == 3'd4 ? 3'd4 : low_cycles + 3'd1);
  end
  always @* begin
    if (cfg_rst_n && low_cycles != 3'd0) assume (low_cycles == 3'd4);
  end
