  // rst_n low for at least 8 clk cycles (Arosa-PPE specification, Resets)
  // Registers start at zero, which is a reset already in progress, so rst_n may rise at the first step.
  // One proof step is one clk cycle, because the apodizer's clock gate is a clock enable here. scan_en
  // and every other input are free.
  logic [7:0] low_samples = 8'hFF;  // rst_n low, last 8 cycles
  always @(posedge clk) begin
    low_samples <= {low_samples[6:0], !rst_n};
  end
  always @* begin
    if (rst_n && low_samples[0]) assume (&low_samples);
  end
