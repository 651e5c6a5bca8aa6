// Signed 33-bit by unsigned 32-bit multiplier, eleven multiplier bits a cycle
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
  logic [32:0]        multiplier_q;
  logic signed [44:0] partial;
  logic [4:0]         phase;

  // One phase bit a cycle from start to done
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:0], start};
    end
  end

  assign done = phase[4];

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      multiplier_q <= {1'b0, multiplier};
    end else begin
      multiplier_q <= {multiplier_q[21:0], 11'd0};
    end
  end

  // Partial product of one 11-bit digit, most significant first
  always_ff @(posedge clk) begin
    partial <= multiplicand_q * $signed({1'b0, multiplier_q[32:22]});
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      product <= 66'(partial);
    end else if (phase[2] || phase[3]) begin
      product <= (product <<< 11) + 66'(partial);
    end
  end

endmodule
