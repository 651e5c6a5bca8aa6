// Spectral stage: magnitude or absorption value of two bins a cycle.
// After fft_done it forms p0 and p1 from the tag, reads the four step seeds from the twiddle
// table and waits for room before pulsing spec_go. In absorption mode the even bin is rotated by
// R(ne) from one twiddle word a cycle, with phi stepped by exact second differences, and the odd
// bin by R(ne) times the step rotation; bins wait in a delay line until the rotation is looked up.
// Both modes use the same bin multipliers, since a sub-band has one mode.
module ppe_spectral (
  input  logic         clk,
  // Ungated clock of the state
  input  logic         control_clk,
  input  logic         rst,
  input  logic         fft_done,
  input  logic         room,
  output logic         spec_go,
  output logic         start,
  output logic         active,
  input  logic [8:0]   live_tag,
  input  logic         live_mode,
  input  logic [3:0]   live_k,
  input  logic [31:0]  live_noise_init,
  input  logic [31:0]  live_noise_min,
  input  logic [31:0]  live_c0,
  input  logic [31:0]  live_c1,
  input  logic [31:0]  live_c2,
  input  logic [23:0]  live_q_re,
  input  logic [23:0]  live_q_im,
  output logic [3:0]   shift,
  output logic [31:0]  noise_init,
  output logic [31:0]  noise_min,
  input  logic         bin_valid,
  input  logic [11:0]  bin_index,
  input  logic [63:0]  bin_even,
  input  logic [63:0]  bin_odd,
  output logic         tw_req,
  output logic [7:0]   tw_addr,
  input  logic [127:0] tw_data,
  output logic         out_valid,
  output logic [39:0]  out_value_even,
  output logic         out_clamped_even,
  output logic [39:0]  out_value_odd,
  output logic         out_clamped_odd
);

  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_PRODUCT,
    SETUP_POLYNOMIAL,
    SETUP_SEED_BASE,
    SETUP_SEEDS,
    SETUP_WAIT,
    SETUP_READY,
    SPECTRAL_RUN,
    SPECTRAL_DRAIN
  } state_t;

  state_t state;

  // Live set
  logic        mode;
  logic [8:0]  tag_bits;
  logic [7:0]  tag_square_bits;
  logic [31:0] c0;
  logic [31:0] c1;
  logic [31:0] c2;
  logic [23:0] q_re;
  logic [23:0] q_im;

  // Setup products
  logic [3:0]  counter;
  logic [19:0] c1_shifted;
  logic [18:0] c2_shifted;
  logic [7:0]  c2_low_shifted;
  logic [19:0] c1_tag;
  logic [18:0] c2_tag;
  logic [7:0]  c2_tag_square;
  logic [31:0] p0;
  logic [31:0] p1;

  // Phase
  logic [31:0] seed_phase;
  logic [31:0] phase;
  logic [31:0] phase_step;
  logic [31:0] phase_advanced;
  logic [31:0] phase_step_advanced;
  logic [10:0] pair_count;
  logic [2:0]  seeds_captured;

  // Lookup pipeline
  logic        lookup_request;
  logic        lookup_seed;
  logic [11:0] lookup_index;
  logic [3:0]  lookup_select [3];
  logic        lookup_is_seed [5];
  logic        lookup_valid [5];
  logic [31:0] entry;
  logic [1:0]  quadrant;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [16:0] rotation_value_re;
  logic signed [16:0] rotation_value_im;
  logic signed [16:0] rotation_negated_im;
  logic signed [16:0] rotation_re [2];
  logic signed [16:0] rotation_im [2];
  logic signed [16:0] even_factor_re [2];
  logic signed [16:0] even_factor_im [2];

  // Bin pipeline
  logic [14:0]        valid;
  logic [63:0]        even_delay [5];
  logic [63:0]        odd_delay [9];
  logic [23:0]        step_re;
  logic [23:0]        step_im;
  logic signed [33:0] even_re_low;
  logic signed [32:0] even_re_high;
  logic signed [32:0] even_re_cross;
  logic signed [33:0] even_im_low;
  logic signed [32:0] even_im_high;
  logic signed [32:0] even_im_cross;
  logic signed [35:0] even_low;
  logic signed [34:0] even_high;
  logic signed [34:0] even_cross;
  logic signed [53:0] even_partial;
  logic signed [34:0] even_high_delay;
  logic signed [65:0] even_power;
  logic signed [40:0] odd_rr;
  logic signed [40:0] odd_ii;
  logic signed [40:0] odd_ri;
  logic signed [40:0] odd_ir;
  logic signed [41:0] odd_sum_re;
  logic signed [41:0] odd_sum_im;
  logic signed [18:0] odd_scaled_re;
  logic signed [18:0] odd_scaled_im;
  logic signed [15:0] odd_clamped_re;
  logic signed [16:0] odd_negated_im;
  logic signed [16:0] odd_factor_re [2];
  logic signed [16:0] odd_factor_im [2];
  logic signed [33:0] odd_re_low;
  logic signed [32:0] odd_re_high;
  logic signed [32:0] odd_re_cross;
  logic signed [33:0] odd_im_low;
  logic signed [32:0] odd_im_high;
  logic signed [32:0] odd_im_cross;
  logic signed [35:0] odd_low;
  logic signed [34:0] odd_high;
  logic signed [34:0] odd_cross;
  logic signed [53:0] odd_partial;
  logic signed [34:0] odd_high_delay;
  logic signed [65:0] odd_power;
  logic [39:0]        even_result [4];
  logic               even_clamped [4];
  logic               bin_index_matches;

  // Setup sequence. The state runs on the free clock, because the unit's clock gate takes its
  // enable from active. While the gate is closed the state is idle with fft_done low, so it stays
  // idle.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= SETUP_IDLE;
    end else begin
      case (state)
        SETUP_IDLE: begin
          if (fft_done) begin
            state <= SETUP_PRODUCT;
          end
        end
        SETUP_PRODUCT: begin
          if (counter == 4'd8) begin
            state <= SETUP_POLYNOMIAL;
          end
        end
        SETUP_POLYNOMIAL: begin
          state <= SETUP_SEED_BASE;
        end
        SETUP_SEED_BASE: begin
          state <= SETUP_SEEDS;
        end
        SETUP_SEEDS: begin
          if (counter == 4'd3) begin
            state <= SETUP_WAIT;
          end
        end
        SETUP_WAIT: begin
          if (seeds_captured == 3'd4) begin
            state <= SETUP_READY;
          end
        end
        SETUP_READY: begin
          if (room) begin
            state <= SPECTRAL_RUN;
          end
        end
        SPECTRAL_RUN: begin
          if (bin_valid && pair_count == 11'd2047) begin
            state <= SPECTRAL_DRAIN;
          end
        end
        SPECTRAL_DRAIN: begin
          if (valid == '0) begin
            state <= SETUP_IDLE;
          end
        end
        default: begin
          state <= SETUP_IDLE;
        end
      endcase
    end
  end

  assign active = state != SETUP_IDLE;

  // The spec_go pin gets a register of its own, apart from the start pulse that loads the
  // detector, so that its path to the core stays short.
  always_ff @(posedge clk) begin
    if (rst) begin
      spec_go <= 1'b0;
      start <= 1'b0;
    end else begin
      spec_go <= state == SETUP_READY && room;
      start <= state == SETUP_READY && room;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SETUP_PRODUCT && state != SETUP_SEEDS) begin
      counter <= '0;
    end else begin
      counter <= counter + 4'd1;
    end
  end

  // Latch the live set
  always_ff @(posedge clk) begin
    if (state == SETUP_IDLE) begin
      mode <= live_mode;
      shift <= live_k;
      noise_init <= live_noise_init;
      noise_min <= live_noise_min;
      c0 <= live_c0;
      c1 <= live_c1;
      c2 <= live_c2;
      q_re <= live_q_re;
      q_im <= live_q_im;
      tag_bits <= live_tag;
      tag_square_bits <= live_tag[7:0] * live_tag[7:0];
      c1_shifted <= live_c1[19:0];
      c2_shifted <= live_c2[18:0];
      c2_low_shifted <= live_c2[7:0];
      c1_tag <= '0;
      c2_tag <= '0;
      c2_tag_square <= '0;
    end else if (state == SETUP_PRODUCT) begin
      tag_bits <= tag_bits >> 1;
      tag_square_bits <= tag_square_bits >> 1;
      c1_shifted <= c1_shifted << 1;
      c2_shifted <= c2_shifted << 1;
      c2_low_shifted <= c2_low_shifted << 1;
      if (tag_bits[0]) begin
        c1_tag <= c1_tag + c1_shifted;
        c2_tag <= c2_tag + c2_shifted;
      end
      if (tag_square_bits[0]) begin
        c2_tag_square <= c2_tag_square + c2_low_shifted;
      end
    end
  end

  // p0 = c0 + (c1 << 12) t + (c2 << 24) t^2, p1 = c1 + (c2 << 13) t, modulo 2^32
  always_ff @(posedge clk) begin
    if (state == SETUP_POLYNOMIAL) begin
      p0 <= c0 + {c1_tag, 12'd0} + {c2_tag_square, 24'd0};
      p1 <= c1 + {c2_tag, 13'd0};
    end
  end

  // The phase registers hold phi + 2^19, so ne is their top twelve bits. Seeds step sigma by
  // 4 p2 from p1 + p2; even bins step phi by 2 p1 + 4 p2 + 8 p2 c.
  always_ff @(posedge clk) begin
    if (state == SETUP_SEED_BASE) begin
      seed_phase <= p1 + c2 + 32'h0008_0000;
    end else if (state == SETUP_SEEDS) begin
      seed_phase <= seed_phase + (c2 << 2);
    end
  end

  // The bin phase has its own adders, so that bin_valid, which comes from the far side of the
  // core, only enables the registers.
  assign phase_advanced = phase + phase_step;
  assign phase_step_advanced = phase_step + (c2 << 3);

  always_ff @(posedge clk) begin
    if (state == SETUP_WAIT) begin
      phase <= p0 + 32'h0008_0000;
      phase_step <= (p1 << 1) + (c2 << 2);
    end else if (state == SPECTRAL_RUN && bin_valid) begin
      phase <= phase_advanced;
      phase_step <= phase_step_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair_count <= '0;
    end else if (bin_valid) begin
      pair_count <= pair_count + 11'd1;
    end
  end

  // Twiddle lookup: request, wait, word, entry, rotation
  assign lookup_seed = state == SETUP_SEEDS;
  assign lookup_request = lookup_seed || (state == SPECTRAL_RUN && bin_valid && mode);
  assign lookup_index = lookup_seed ? seed_phase[31:20] : phase[31:20];

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_req <= 1'b0;
      for (int s = 0; s < 5; s++) begin
        lookup_valid[s] <= 1'b0;
      end
    end else begin
      tw_req <= lookup_request;
      lookup_valid[0] <= lookup_request;
      for (int s = 1; s < 5; s++) begin
        lookup_valid[s] <= lookup_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tw_addr <= lookup_index[7:0];
    lookup_select[0] <= lookup_index[11:8];
    lookup_select[1] <= lookup_select[0];
    lookup_select[2] <= lookup_select[1];
    lookup_is_seed[0] <= lookup_seed;
    for (int s = 1; s < 5; s++) begin
      lookup_is_seed[s] <= lookup_is_seed[s - 1];
    end
    entry <= tw_data[32 * lookup_select[2][1:0] +: 32];
    quadrant <= lookup_select[2][3:2];
  end

  assign cosine = entry[15:0];
  assign sine = entry[31:16];

  always_comb begin
    case (quadrant)
      2'd0: begin
        rotation_value_re = 17'(cosine);
        rotation_value_im = -17'(sine);
        rotation_negated_im = 17'(sine);
      end
      2'd1: begin
        rotation_value_re = -17'(sine);
        rotation_value_im = -17'(cosine);
        rotation_negated_im = 17'(cosine);
      end
      2'd2: begin
        rotation_value_re = -17'(cosine);
        rotation_value_im = 17'(sine);
        rotation_negated_im = -17'(sine);
      end
      default: begin
        rotation_value_re = 17'(sine);
        rotation_value_im = 17'(cosine);
        rotation_negated_im = -17'(cosine);
      end
    endcase
  end

  // Two copies of the rotation feed the odd rotation's rr and ii products and its ri and ir
  // products, and the first also the seeds. One register drove about a hundred digit gates and
  // missed the clock.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      rotation_re[n] <= rotation_value_re;
      rotation_im[n] <= rotation_value_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seeds_captured <= '0;
    end else if (state == SETUP_IDLE) begin
      seeds_captured <= '0;
    end else if (lookup_valid[4] && lookup_is_seed[4]) begin
      seeds_captured <= seeds_captured + 3'd1;
    end
  end

  // Step rotation
  ppe_spectral_step u_step (
    .clk        (clk),
    .rst        (rst),
    .seed_valid (lookup_valid[4] && lookup_is_seed[4]),
    .seed       ({rotation_im[0][15:0], 8'd0, rotation_re[0][15:0], 8'd0}),
    .start      (start),
    .advance    (valid[4]),
    .factor_re  (q_re),
    .factor_im  (q_im),
    .step_re    (step_re),
    .step_im    (step_im)
  );

  // Bin pipeline. Stage 1 takes the bins, stage 5 meets the rotation and stage 15 is the output.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:0], state == SPECTRAL_RUN && bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    even_delay[0] <= bin_even;
    odd_delay[0] <= bin_odd;
    for (int s = 1; s < 5; s++) begin
      even_delay[s] <= even_delay[s - 1];
    end
    for (int s = 1; s < 9; s++) begin
      odd_delay[s] <= odd_delay[s - 1];
    end
  end

  // Each component of a bin is split into an unsigned low half L and a signed high half H, and
  // three products are formed: a factor times L, a factor times H, and H times L. In absorption
  // mode the factors are the rotation, negated for the imaginary part so that the real and the
  // imaginary products always add, and the cross product is not used. In magnitude mode the
  // factors are L and H, which gives the square as H^2 2^32 + 2 H L 2^16 + L^2. A factor bit
  // drives seventeen digit gates, and the partial products carry over 23 bits.

  // Even factors, loaded beside the fifth bin register
  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (mode) begin
        even_factor_re[n] <= rotation_value_re;
        even_factor_im[n] <= rotation_negated_im;
      end else if (n == 0) begin
        even_factor_re[n] <= $signed({1'b0, even_delay[3][15:0]});
        even_factor_im[n] <= $signed({1'b0, even_delay[3][47:32]});
      end else begin
        even_factor_re[n] <= 17'($signed(even_delay[3][31:16]));
        even_factor_im[n] <= 17'($signed(even_delay[3][63:48]));
      end
    end
  end

  // Even bin products in stages 6 and 7
  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_even_re_low (
    .clk     (clk),
    .enable  (1'b1),
    .a       (even_factor_re[0]),
    .b       ($signed({1'b0, even_delay[4][15:0]})),
    .product (even_re_low)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(16), .DIGIT_WIDTH(6)) u_even_re_high (
    .clk     (clk),
    .enable  (1'b1),
    .a       (even_factor_re[1]),
    .b       ($signed(even_delay[4][31:16])),
    .product (even_re_high)
  );

  ppe_spectral_product #(.A_WIDTH(16), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_even_re_cross (
    .clk     (clk),
    .enable  (!mode),
    .a       ($signed(even_delay[4][31:16])),
    .b       ($signed({1'b0, even_delay[4][15:0]})),
    .product (even_re_cross)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_even_im_low (
    .clk     (clk),
    .enable  (1'b1),
    .a       (even_factor_im[0]),
    .b       ($signed({1'b0, even_delay[4][47:32]})),
    .product (even_im_low)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(16), .DIGIT_WIDTH(6)) u_even_im_high (
    .clk     (clk),
    .enable  (1'b1),
    .a       (even_factor_im[1]),
    .b       ($signed(even_delay[4][63:48])),
    .product (even_im_high)
  );

  ppe_spectral_product #(.A_WIDTH(16), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_even_im_cross (
    .clk     (clk),
    .enable  (!mode),
    .a       ($signed(even_delay[4][63:48])),
    .b       ($signed({1'b0, even_delay[4][47:32]})),
    .product (even_im_cross)
  );

  // Even half sums in stage 8. Stage 9 adds the high half (absorption) or the cross product
  // (magnitude) to the low half, and stage 10 adds H^2 in magnitude mode.
  always_ff @(posedge clk) begin
    even_low <= 36'(even_re_low) + 36'(even_im_low) + (mode ? 36'sd16384 : 36'sd0);
    even_high <= 35'(even_re_high) + 35'(even_im_high);
    even_cross <= 35'(even_re_cross) + 35'(even_im_cross);
  end

  always_ff @(posedge clk) begin
    even_partial <= 54'(even_low) + (mode ? 54'(even_high) <<< 16 : 54'(even_cross) <<< 17);
    even_high_delay <= even_high;
    even_power <= (mode ? 66'sd0 : 66'(even_high_delay) <<< 32) + 66'(even_partial);
  end

  // Odd rotation: clamp16(round(R(ne) s(m))), products in stages 6 and 7, sums in stage 8 and
  // clamp in stage 9
  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_odd_rr (
    .clk     (clk),
    .enable  (1'b1),
    .a       (rotation_re[0]),
    .b       ($signed(step_re)),
    .product (odd_rr)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_odd_ii (
    .clk     (clk),
    .enable  (1'b1),
    .a       (rotation_im[0]),
    .b       ($signed(step_im)),
    .product (odd_ii)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_odd_ri (
    .clk     (clk),
    .enable  (1'b1),
    .a       (rotation_re[1]),
    .b       ($signed(step_im)),
    .product (odd_ri)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(24), .DIGIT_WIDTH(6)) u_odd_ir (
    .clk     (clk),
    .enable  (1'b1),
    .a       (rotation_im[1]),
    .b       ($signed(step_re)),
    .product (odd_ir)
  );

  assign odd_sum_re = 42'(odd_rr) - 42'(odd_ii) + 42'sd4194304;
  assign odd_sum_im = 42'(odd_ri) + 42'(odd_ir) + 42'sd4194304;

  always_ff @(posedge clk) begin
    odd_scaled_re <= odd_sum_re[41:23];
    odd_scaled_im <= odd_sum_im[41:23];
  end

  // The imaginary part is clamped and negated in one step
  always_comb begin
    if (odd_scaled_re > 19'sd32767) begin
      odd_clamped_re = 16'sd32767;
    end else if (odd_scaled_re < -19'sd32768) begin
      odd_clamped_re = -16'sd32768;
    end else begin
      odd_clamped_re = odd_scaled_re[15:0];
    end
    if (odd_scaled_im > 19'sd32767) begin
      odd_negated_im = -17'sd32767;
    end else if (odd_scaled_im < -19'sd32768) begin
      odd_negated_im = 17'sd32768;
    end else begin
      odd_negated_im = 17'(-odd_scaled_im);
    end
  end

  // Odd factors, loaded beside the ninth bin register
  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (mode) begin
        odd_factor_re[n] <= 17'(odd_clamped_re);
        odd_factor_im[n] <= odd_negated_im;
      end else if (n == 0) begin
        odd_factor_re[n] <= $signed({1'b0, odd_delay[7][15:0]});
        odd_factor_im[n] <= $signed({1'b0, odd_delay[7][47:32]});
      end else begin
        odd_factor_re[n] <= 17'($signed(odd_delay[7][31:16]));
        odd_factor_im[n] <= 17'($signed(odd_delay[7][63:48]));
      end
    end
  end

  // Odd bin products in stages 10 and 11
  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_odd_re_low (
    .clk     (clk),
    .enable  (1'b1),
    .a       (odd_factor_re[0]),
    .b       ($signed({1'b0, odd_delay[8][15:0]})),
    .product (odd_re_low)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(16), .DIGIT_WIDTH(6)) u_odd_re_high (
    .clk     (clk),
    .enable  (1'b1),
    .a       (odd_factor_re[1]),
    .b       ($signed(odd_delay[8][31:16])),
    .product (odd_re_high)
  );

  ppe_spectral_product #(.A_WIDTH(16), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_odd_re_cross (
    .clk     (clk),
    .enable  (!mode),
    .a       ($signed(odd_delay[8][31:16])),
    .b       ($signed({1'b0, odd_delay[8][15:0]})),
    .product (odd_re_cross)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_odd_im_low (
    .clk     (clk),
    .enable  (1'b1),
    .a       (odd_factor_im[0]),
    .b       ($signed({1'b0, odd_delay[8][47:32]})),
    .product (odd_im_low)
  );

  ppe_spectral_product #(.A_WIDTH(17), .B_WIDTH(16), .DIGIT_WIDTH(6)) u_odd_im_high (
    .clk     (clk),
    .enable  (1'b1),
    .a       (odd_factor_im[1]),
    .b       ($signed(odd_delay[8][63:48])),
    .product (odd_im_high)
  );

  ppe_spectral_product #(.A_WIDTH(16), .B_WIDTH(17), .DIGIT_WIDTH(6)) u_odd_im_cross (
    .clk     (clk),
    .enable  (!mode),
    .a       ($signed(odd_delay[8][63:48])),
    .b       ($signed({1'b0, odd_delay[8][47:32]})),
    .product (odd_im_cross)
  );

  // Odd half sums in stage 12, partial sum in stage 13 and power in stage 14
  always_ff @(posedge clk) begin
    odd_low <= 36'(odd_re_low) + 36'(odd_im_low) + (mode ? 36'sd16384 : 36'sd0);
    odd_high <= 35'(odd_re_high) + 35'(odd_im_high);
    odd_cross <= 35'(odd_re_cross) + 35'(odd_im_cross);
  end

  always_ff @(posedge clk) begin
    odd_partial <= 54'(odd_low) + (mode ? 54'(odd_high) <<< 16 : 54'(odd_cross) <<< 17);
    odd_high_delay <= odd_high;
    odd_power <= (mode ? 66'sd0 : 66'(odd_high_delay) <<< 32) + 66'(odd_partial);
  end

  // Spectral values. In absorption mode the power register holds the rounding sum, whose bits
  // from 15 up are u. An absorption value is below 2^33, so only the magnitude can saturate.
  always_ff @(posedge clk) begin
    if (mode) begin
      even_result[0] <= even_power[65] ? 40'd0 : 40'(even_power[48:15]);
      even_clamped[0] <= even_power[65];
    end else begin
      even_result[0] <= even_power[65:62] != 4'd0 ? 40'hFF_FFFF_FFFF : even_power[61:22];
      even_clamped[0] <= 1'b0;
    end
    for (int s = 1; s < 4; s++) begin
      even_result[s] <= even_result[s - 1];
      even_clamped[s] <= even_clamped[s - 1];
    end
    out_value_even <= even_result[3];
    out_clamped_even <= even_clamped[3];
    if (mode) begin
      out_value_odd <= odd_power[65] ? 40'd0 : 40'(odd_power[48:15]);
      out_clamped_odd <= odd_power[65];
    end else begin
      out_value_odd <= odd_power[65:62] != 4'd0 ? 40'hFF_FFFF_FFFF : odd_power[61:22];
      out_clamped_odd <= 1'b0;
    end
  end

  assign out_valid = valid[14];

  assign bin_index_matches = bin_index == {pair_count, 1'b0};

  // Protocol rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      bins_in_order: assert (!(state == SPECTRAL_RUN && bin_valid) || bin_index_matches);
      bins_only_when_running: assert (!(bin_valid && state != SPECTRAL_RUN));
    end
  end

endmodule
