// One radix-2 butterfly lane. The lane picks A and B from its near and far
// read buses and its twiddle entry from the shared word, multiplies B by W in
// two stages (carry-save products, then their sums) and forms A + P and A - P
// in a third. Only the low 32 bits of P reach the wrapped results, so the
// products are kept to 47 bits.
module ppe_butterfly (
  input  logic         clk,
  input  logic [63:0]  near_a,
  input  logic [63:0]  near_b,
  input  logic [63:0]  far_data,
  input  logic         a_from_far,
  input  logic         b_from_far,
  input  logic [127:0] twiddle_word,
  input  logic [1:0]   twiddle_entry,
  input  logic         twiddle_quadrant,
  output logic [63:0]  out_a,
  output logic [63:0]  out_b,
  output logic [63:0]  out_far
);

  // Operands and twiddle digits. W is negated by flipping the signs of its
  // Booth digits, which also covers a cosine or sine of -32768.
  logic [31:0] entry;
  logic [7:0]  cosine_negative;
  logic [7:0]  cosine_times_one;
  logic [7:0]  cosine_times_two;
  logic [7:0]  sine_negative;
  logic [7:0]  sine_times_one;
  logic [7:0]  sine_times_two;
  logic [63:0] a_in;
  logic [63:0] b_in;
  logic [7:0]  w_re_negative;
  logic [7:0]  w_re_times_one;
  logic [7:0]  w_re_times_two;
  logic [7:0]  w_im_negative;
  logic [7:0]  w_im_times_one;
  logic [7:0]  w_im_times_two;
  logic        far_is_a_in;

  assign entry = twiddle_word[32*twiddle_entry +: 32];

  ppe_fft_booth #(
    .WIDTH (16)
  ) u_cosine_digits (
    .value     (entry[15:0]),
    .negative  (cosine_negative),
    .times_one (cosine_times_one),
    .times_two (cosine_times_two)
  );

  ppe_fft_booth #(
    .WIDTH (16)
  ) u_sine_digits (
    .value     (entry[31:16]),
    .negative  (sine_negative),
    .times_one (sine_times_one),
    .times_two (sine_times_two)
  );

  always_ff @(posedge clk) begin
    a_in <= a_from_far ? far_data : near_a;
    b_in <= b_from_far ? far_data : near_b;
    if (twiddle_quadrant) begin
      w_re_negative <= ~sine_negative;
      w_re_times_one <= sine_times_one;
      w_re_times_two <= sine_times_two;
      w_im_negative <= ~cosine_negative;
      w_im_times_one <= cosine_times_one;
      w_im_times_two <= cosine_times_two;
    end else begin
      w_re_negative <= cosine_negative;
      w_re_times_one <= cosine_times_one;
      w_re_times_two <= cosine_times_two;
      w_im_negative <= ~sine_negative;
      w_im_times_one <= sine_times_one;
      w_im_times_two <= sine_times_two;
    end
    far_is_a_in <= a_from_far;
  end

  // Products in carry-save form
  logic [46:0] re_w_re_sum;
  logic [46:0] re_w_re_carry;
  logic [46:0] im_w_im_sum;
  logic [46:0] im_w_im_carry;
  logic [46:0] re_w_im_sum;
  logic [46:0] re_w_im_carry;
  logic [46:0] im_w_re_sum;
  logic [46:0] im_w_re_carry;
  logic [63:0] a_product;
  logic        far_is_a_product;

  ppe_fft_multiplier u_re_w_re (
    .clk       (clk),
    .a         (b_in[31:0]),
    .negative  (w_re_negative),
    .times_one (w_re_times_one),
    .times_two (w_re_times_two),
    .sum       (re_w_re_sum),
    .carry     (re_w_re_carry)
  );

  ppe_fft_multiplier u_im_w_im (
    .clk       (clk),
    .a         (b_in[63:32]),
    .negative  (w_im_negative),
    .times_one (w_im_times_one),
    .times_two (w_im_times_two),
    .sum       (im_w_im_sum),
    .carry     (im_w_im_carry)
  );

  ppe_fft_multiplier u_re_w_im (
    .clk       (clk),
    .a         (b_in[31:0]),
    .negative  (w_im_negative),
    .times_one (w_im_times_one),
    .times_two (w_im_times_two),
    .sum       (re_w_im_sum),
    .carry     (re_w_im_carry)
  );

  ppe_fft_multiplier u_im_w_re (
    .clk       (clk),
    .a         (b_in[63:32]),
    .negative  (w_re_negative),
    .times_one (w_re_times_one),
    .times_two (w_re_times_two),
    .sum       (im_w_re_sum),
    .carry     (im_w_re_carry)
  );

  always_ff @(posedge clk) begin
    a_product <= a_in;
    far_is_a_product <= far_is_a_in;
  end

  // Product sums, rounded to nearest with ties up. The subtracted pair is
  // inverted, and its two missing ones join the rounding constant.
  logic [46:0] sum_re;
  logic [46:0] sum_im;
  logic [31:0] p_re;
  logic [31:0] p_im;
  logic [63:0] a_sum;
  logic        far_is_a_sum;

  assign sum_re = re_w_re_sum + re_w_re_carry + ~im_w_im_sum + ~im_w_im_carry + 47'd16386;
  assign sum_im = re_w_im_sum + re_w_im_carry + im_w_re_sum + im_w_re_carry + 47'd16384;

  always_ff @(posedge clk) begin
    p_re <= sum_re[46:15];
    p_im <= sum_im[46:15];
    a_sum <= a_product;
    far_is_a_sum <= far_is_a_product;
  end

  // A + P and A - P
  logic far_is_a_out;

  always_ff @(posedge clk) begin
    out_a <= {a_sum[63:32] + p_im, a_sum[31:0] + p_re};
    out_b <= {a_sum[63:32] - p_im, a_sum[31:0] - p_re};
    far_is_a_out <= far_is_a_sum;
  end

  assign out_far = far_is_a_out ? out_a : out_b;

endmodule
