// Radix-4 Booth digits of a signed value
module ppe_fft_booth #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] times_one,
  output logic [DIGITS-1:0] times_two
);

  logic signed [WIDTH:0]    shifted;
  logic signed [2*DIGITS:0] extended;

  assign shifted = {value, 1'b0};
  assign extended = (2*DIGITS+1)'(shifted);

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = extended[2*k +: 3];
    assign negative[k] = triplet[2];
    assign times_one[k] = triplet[1] ^ triplet[0];
    assign times_two[k] = (triplet == 3'b100) || (triplet == 3'b011);
  end

endmodule
