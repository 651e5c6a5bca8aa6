// Step rotation for odd bins: four interleaved chains s(m+4) = round24(s(m) * Q), saturated.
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
  logic signed [25:0] rounded_re;
  logic signed [25:0] rounded_im;
  logic [23:0]        factor_rr;
  logic [23:0]        factor_ii;
  logic [23:0]        factor_ri;
  logic [23:0]        factor_ir;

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

  // Factor copies, one for each product. Q is latched before the seeds are read, long before the
  // first advance.
  always_ff @(posedge clk) begin
    factor_rr <= factor_re;
    factor_ii <= factor_im;
    factor_ri <= factor_im;
    factor_ir <= factor_re;
  end

  // Ring: current value, partial products, products, rounded value. The rounded value is kept
  // two bits wide and saturated on its way back into the ring.
  always_ff @(posedge clk) begin
    if (start || (advance && seeds_left != 2'd0)) begin
      step_re <= seeds[0][23:0];
      step_im <= seeds[0][47:24];
    end else if (advance) begin
      if (rounded_re > 26'sd8388607) begin
        step_re <= 24'h7F_FFFF;
      end else if (rounded_re < -26'sd8388608) begin
        step_re <= 24'h80_0000;
      end else begin
        step_re <= rounded_re[23:0];
      end
      if (rounded_im > 26'sd8388607) begin
        step_im <= 24'h7F_FFFF;
      end else if (rounded_im < -26'sd8388608) begin
        step_im <= 24'h80_0000;
      end else begin
        step_im <= rounded_im[23:0];
      end
    end
  end

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(4)) u_product_rr (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_re)),
    .b       ($signed(factor_rr)),
    .product (product_rr)
  );

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(4)) u_product_ii (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_im)),
    .b       ($signed(factor_ii)),
    .product (product_ii)
  );

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(4)) u_product_ri (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_re)),
    .b       ($signed(factor_ri)),
    .product (product_ri)
  );

  ppe_spectral_product #(.A_WIDTH(24), .B_WIDTH(24), .DIGIT_WIDTH(4)) u_product_ir (
    .clk     (clk),
    .enable  (advance),
    .a       ($signed(step_im)),
    .b       ($signed(factor_ir)),
    .product (product_ir)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      rounded_re <= sum_re[48:23];
      rounded_im <= sum_im[48:23];
    end
  end

  assign sum_re = 49'(product_rr) - 49'(product_ii) + 49'sd4194304;
  assign sum_im = 49'(product_ri) + 49'(product_ir) + 49'sd4194304;

endmodule
