// Radix-4 restoring divider, two quotient bits a cycle
module ppe_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [32:0] remainder_start,
  input  logic [32:0] divisor,
  input  logic [4:0]  steps,
  output logic        done,
  output logic [31:0] quotient
);

  logic [32:0] divisor_q;
  logic [34:0] divisor_triple;
  logic [32:0] remainder;
  logic [4:0]  steps_left;
  logic        preparing;
  logic        running;
  logic [35:0] shifted;
  logic [35:0] less_one;
  logic [35:0] less_two;
  logic [35:0] less_three;

  // Trial subtractions of one, two and three divisors
  assign shifted = {1'b0, remainder, 2'b00};
  assign less_one = shifted - 36'(divisor_q);
  assign less_two = shifted - {2'b00, divisor_q, 1'b0};
  assign less_three = shifted - 36'(divisor_triple);

  always_ff @(posedge clk) begin
    if (rst) begin
      preparing <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        preparing <= 1'b1;
      end else if (preparing) begin
        preparing <= 1'b0;
        running <= 1'b1;
      end else if (running && steps_left == 5'd1) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The remainder stays below the divisor, or equal to it when the reciprocal is clamped, so
  // 33 bits hold it.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= remainder_start;
      steps_left <= steps;
      quotient <= '0;
    end else if (preparing) begin
      divisor_triple <= 35'(divisor_q) + {1'b0, divisor_q, 1'b0};
    end else if (running) begin
      steps_left <= steps_left - 5'd1;
      if (!less_three[35]) begin
        remainder <= less_three[32:0];
        quotient <= {quotient[29:0], 2'd3};
      end else if (!less_two[35]) begin
        remainder <= less_two[32:0];
        quotient <= {quotient[29:0], 2'd2};
      end else if (!less_one[35]) begin
        remainder <= less_one[32:0];
        quotient <= {quotient[29:0], 2'd1};
      end else begin
        remainder <= shifted[32:0];
        quotient <= {quotient[29:0], 2'd0};
      end
    end
  end

endmodule
