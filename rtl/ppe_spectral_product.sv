// Signed product over two cycles: partial products by digits of a, then their sum
module ppe_spectral_product #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 17,
  parameter int DIGIT_WIDTH = 8
) (
  input  logic                                clk,
  input  logic                                enable,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int DIGITS = (A_WIDTH + DIGIT_WIDTH - 1) / DIGIT_WIDTH;
  localparam int TOP_WIDTH = A_WIDTH - DIGIT_WIDTH * (DIGITS - 1);

  logic signed [B_WIDTH+DIGIT_WIDTH:0] partial [DIGITS];
  logic signed [A_WIDTH+B_WIDTH-1:0] sum;

  // The top digit is signed, the others unsigned
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int d = 0; d < DIGITS - 1; d++) begin
        partial[d] <= $signed({1'b0, a[DIGIT_WIDTH * d +: DIGIT_WIDTH]}) * b;
      end
      partial[DIGITS - 1] <= $signed(a[A_WIDTH-1 -: TOP_WIDTH]) * b;
    end
  end

  always_comb begin
    sum = '0;
    for (int d = 0; d < DIGITS; d++) begin
      sum = sum + ((A_WIDTH + B_WIDTH)'(partial[d]) <<< (DIGIT_WIDTH * d));
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      product <= sum;
    end
  end

endmodule
