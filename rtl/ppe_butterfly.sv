// One radix-2 butterfly lane. The lane picks A and B from its near and far
// read buses and its twiddle entry from the shared word, multiplies B by W in
// two stages and forms A + P and A - P in a third. B is split into a signed
// high half and an unsigned low half, so each product is 16 x 17 bits. Only
// the low 32 bits of P reach the wrapped results, so the sums are 47 bits wide.
module ppe_butterfly (
  input  logic         clk,
  input  logic [63:0]  near_a,
  input  logic [63:0]  near_b,
  input  logic [63:0]  far,
  input  logic         a_from_far,
  input  logic         b_from_far,
  input  logic [127:0] twiddle_word,
  input  logic [1:0]   twiddle_entry,
  input  logic         twiddle_quadrant,
  output logic [63:0]  out_a,
  output logic [63:0]  out_b,
  output logic [63:0]  out_far
);

  // Operands and twiddle
  logic [31:0]        entry;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;
  logic [63:0]        a_in;
  logic [63:0]        b_in;
  logic signed [16:0] w_re;
  logic signed [16:0] w_im;
  logic               far_is_a_in;

  assign entry = twiddle_word[32*twiddle_entry +: 32];
  assign cosine = {entry[15], entry[15:0]};
  assign sine = {entry[31], entry[31:16]};

  always_ff @(posedge clk) begin
    a_in <= a_from_far ? far : near_a;
    b_in <= b_from_far ? far : near_b;
    w_re <= twiddle_quadrant ? -sine : cosine;
    w_im <= twiddle_quadrant ? -cosine : -sine;
    far_is_a_in <= a_from_far;
  end

  // Partial products
  logic signed [15:0] b_re_high;
  logic signed [15:0] b_im_high;
  logic signed [16:0] b_re_low;
  logic signed [16:0] b_im_low;
  logic signed [32:0] re_high_w_re;
  logic signed [32:0] im_high_w_im;
  logic signed [32:0] re_high_w_im;
  logic signed [32:0] im_high_w_re;
  logic signed [33:0] re_low_w_re;
  logic signed [33:0] im_low_w_im;
  logic signed [33:0] re_low_w_im;
  logic signed [33:0] im_low_w_re;
  logic [63:0]        a_product;
  logic               far_is_a_product;

  assign b_re_high = b_in[31:16];
  assign b_im_high = b_in[63:48];
  assign b_re_low = {1'b0, b_in[15:0]};
  assign b_im_low = {1'b0, b_in[47:32]};

  always_ff @(posedge clk) begin
    re_high_w_re <= b_re_high * w_re;
    im_high_w_im <= b_im_high * w_im;
    re_high_w_im <= b_re_high * w_im;
    im_high_w_re <= b_im_high * w_re;
    re_low_w_re <= b_re_low * w_re;
    im_low_w_im <= b_im_low * w_im;
    re_low_w_im <= b_re_low * w_im;
    im_low_w_re <= b_im_low * w_re;
    a_product <= a_in;
    far_is_a_product <= far_is_a_in;
  end

  // Product sums, rounded to nearest with ties up
  logic [46:0] sum_re;
  logic [46:0] sum_im;
  logic [31:0] p_re;
  logic [31:0] p_im;
  logic [63:0] a_sum;
  logic        far_is_a_sum;

  assign sum_re = {re_high_w_re[30:0], 16'd0}
                - {im_high_w_im[30:0], 16'd0}
                + {{13{re_low_w_re[33]}}, re_low_w_re}
                - {{13{im_low_w_im[33]}}, im_low_w_im}
                + 47'd16384;
  assign sum_im = {re_high_w_im[30:0], 16'd0}
                + {im_high_w_re[30:0], 16'd0}
                + {{13{re_low_w_im[33]}}, re_low_w_im}
                + {{13{im_low_w_re[33]}}, im_low_w_re}
                + 47'd16384;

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
