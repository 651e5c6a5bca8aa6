// Step rotation for odd bins: four interleaved chains s(m+4) = round24(s(m) * Q).
// The ring is four registers long, so the complex multiply of each chain has four cycles and a
// new s(m) appears at every advance. The first four values come from the seed queue.
module ppe_spectral_step (
  input  logic        clk,
  input  logic        rst,
  input  logic        seed_valid,
  input  logic [47:0] seed,
  input  logic        start,
  input  logic        advance,
  input  logic [23:0] factor_re,
  input  logic [23:0] factor_im,
  output logic [23:0] step_re,
  output logic [23:0] step_im
);

  logic [47:0]        seeds [4];
  logic [1:0]         seeds_left;
  logic signed [47:0] product_rr;
  logic signed [47:0] product_ii;
  logic signed [47:0] product_ri;
  logic signed [47:0] product_ir;
  logic signed [48:0] sum_re;
  logic signed [48:0] sum_im;
  logic [47:0]        rounded;

  // Seed queue, s(0) first
  always_ff @(posedge clk) begin
    if (seed_valid || start || (advance && seeds_left != 2'd0)) begin
      seeds[0] <= seeds[1];
      seeds[1] <= seeds[2];
      seeds[2] <= seeds[3];
      seeds[3] <= seed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seeds_left <= '0;
    end else if (start) begin
      seeds_left <= 2'd3;
    end else if (advance && seeds_left != 2'd0) begin
      seeds_left <= seeds_left - 2'd1;
    end
  end

  // Ring: current value, partial products, products, rounded value
  always_ff @(posedge clk) begin
    if (start || (advance && seeds_left != 2'd0)) begin
      step_re <= seeds[0][23:0];
      step_im <= seeds[0][47:24];
    end else if (advance) begin
      step_re <= rounded[23:0];
      step_im <= rounded[47:24];
    end
  end

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_product_rr (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_re)),
    .b       ($signed(factor_re)),
    .product (product_rr)
  );

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_product_ii (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_im)),
    .b       ($signed(factor_im)),
    .product (product_ii)
  );

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_product_ri (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_re)),
    .b       ($signed(factor_im)),
    .product (product_ri)
  );

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_product_ir (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_im)),
    .b       ($signed(factor_re)),
    .product (product_ir)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      rounded <= {sum_im[46:23], sum_re[46:23]};
    end
  end

  assign sum_re = 49'(product_rr) - 49'(product_ii) + 49'sd4194304;
  assign sum_im = 49'(product_ri) + 49'(product_ir) + 49'sd4194304;

endmodule
