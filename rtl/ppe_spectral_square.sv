// Square of a signed 32-bit component, two cycles
module ppe_spectral_square (
  input  logic               clk,
  input  logic signed [31:0] value,
  output logic [62:0]        square
);

  // value = high * 2^16 + low, with high signed and low unsigned; each of high^2, high*low and
  // low^2 is taken as two products by a byte of its second factor.
  logic signed [15:0] high;
  logic signed [16:0] low;
  logic signed [24:0] high_high [2];
  logic signed [25:0] high_low [2];
  logic signed [25:0] low_low [2];
  logic [63:0]        sum;

  assign high = value[31:16];
  assign low = $signed({1'b0, value[15:0]});

  always_ff @(posedge clk) begin
    high_high[1] <= high * $signed(value[31:24]);
    high_high[0] <= high * $signed({1'b0, value[23:16]});
    high_low[1] <= high * $signed({1'b0, value[15:8]});
    high_low[0] <= high * $signed({1'b0, value[7:0]});
    low_low[1] <= low * $signed({1'b0, value[15:8]});
    low_low[0] <= low * $signed({1'b0, value[7:0]});
  end

  // The sum is taken modulo 2^64; the square itself is below 2^63.
  assign sum = (64'(high_high[1]) << 40) + (64'(high_high[0]) << 32) + (64'(high_low[1]) << 25) + (64'(high_low[0]) << 17) + (64'(low_low[1]) << 8) + 64'(low_low[0]);

  always_ff @(posedge clk) begin
    square <= sum[62:0];
  end

endmodule
