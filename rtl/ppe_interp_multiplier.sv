// Signed 33-bit by unsigned 32-bit multiplier, one multiplier byte a cycle
module ppe_interp_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [32:0] multiplicand,
  input  logic [31:0]        multiplier,
  output logic               done,
  output logic signed [65:0] product
);

  logic signed [32:0] multiplicand_q;
  logic [31:0]        multiplier_q;
  logic signed [37:0] partial_high;
  logic signed [37:0] partial_low;
  logic signed [41:0] accumulator;
  logic [23:0]        low_bits;
  logic [5:0]         phase;

  // One phase bit a cycle from start to done
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[4:0], start};
    end
  end

  assign done = phase[5];

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      multiplier_q <= multiplier;
    end else begin
      multiplier_q <= {8'd0, multiplier_q[31:8]};
    end
  end

  // Partial products of one byte, least significant first, kept as two nibbles
  always_ff @(posedge clk) begin
    partial_high <= multiplicand_q * $signed({1'b0, multiplier_q[7:4]});
    partial_low <= multiplicand_q * $signed({1'b0, multiplier_q[3:0]});
  end

  // Accumulate; the eight bits that drop out of each sum are final
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      accumulator <= (42'(partial_high) <<< 4) + 42'(partial_low);
    end else if (phase[2] || phase[3] || phase[4]) begin
      accumulator <= (accumulator >>> 8) + (42'(partial_high) <<< 4) + 42'(partial_low);
      low_bits <= {accumulator[7:0], low_bits[23:8]};
    end
  end

  assign product = 66'({accumulator, low_bits});

endmodule
