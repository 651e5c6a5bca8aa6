// Piecewise-linear base-2 logarithm of a 40-bit spectral value, two cycles
module ppe_log2 (
  input  logic        clk,
  input  logic [39:0] value,
  output logic [15:0] log_value
);

  logic [5:0]  exponent;
  logic [5:0]  exponent_q;
  logic [39:0] value_q;
  logic [39:0] normalized;

  // Leading one
  always_comb begin
    exponent = '0;
    for (int b = 1; b < 40; b++) begin
      if (value[b]) begin
        exponent = 6'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    value_q <= value;
  end

  // Ten bits after the leading one
  assign normalized = value_q << (6'd39 - exponent_q);

  always_ff @(posedge clk) begin
    log_value <= {exponent_q, normalized[38:29]};
  end

endmodule
