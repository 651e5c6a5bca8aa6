  // Legal inputs (specification, Clocks, resets and modes, Resets): rst_n is low for at least 8 clk
  // cycles at a time. Every register left in the proof runs on clk (the apodizer's gated clock is a
  // clock enable here), so one proof step is one clk cycle and rst_n is its value at that cycle's rising
  // edge. The start of zeros is that of a reset already in progress, so rst_n may be high from the first
  // step. scan_en and every other input are free.
  logic [7:0] low_samples = 8'hFF;  // 1 where rst_n was low, in the 8 cycles before this one
  always @(posedge clk) begin
    low_samples <= {low_samples[6:0], !rst_n};
  end
  always @* begin
    if (rst_n && low_samples[0]) assume (&low_samples);
  end
