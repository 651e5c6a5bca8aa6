// Square of a signed 32-bit component, two cycles
module ppe_spectral_square (
  input  logic               clk,
  input  logic signed [31:0] value,
  output logic [62:0]        square
);

  // value = high * 2^16 + low, with high signed and low unsigned
  logic signed [15:0] high;
  logic [15:0]        low;
  logic signed [31:0] high_square;
  logic signed [32:0] cross_product;
  logic [31:0]        low_square;
  logic [63:0]        sum;

  assign high = value[31:16];
  assign low = value[15:0];

  always_ff @(posedge clk) begin
    high_square <= high * high;
    cross_product <= high * $signed({1'b0, low});
    low_square <= low * low;
  end

  // The sum is taken modulo 2^64; the square itself is below 2^63.
  assign sum = {high_square, 32'd0} + {{14{cross_product[32]}}, cross_product, 17'd0} + {32'd0, low_square};

  always_ff @(posedge clk) begin
    square <= sum[62:0];
  end

endmodule
