// Peak interpolator: Gaussian offset, reciprocal of the frequency and m/z calibration.
// The front fits each peak-list entry and forms r = 2^52 / f on the divider, then leaves the
// entry in a handoff register. The back runs four products on an iterative multiplier, rounds
// m/z and sends the record. The two halves overlap, so with pk_ready high an entry is taken
// every 31 cycles.
module ppe_interpolator (
  input  logic        clk,
  input  logic        rst,
  input  logic        entry_valid,
  input  logic [63:0] entry_data,
  output logic        entry_take,
  input  logic [8:0]  front_tag,
  input  logic        front_cal_set,
  output logic        front_advance,
  input  logic [31:0] cal_a0,
  input  logic [31:0] cal_b0,
  input  logic [31:0] cal_a1,
  input  logic [31:0] cal_b1,
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_room,
  output logic        record_closing,
  output logic [11:0] record_dropped,
  output logic        busy
);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_SIGN,
    FRONT_OFFSET,
    FRONT_FREQUENCY,
    FRONT_RECIPROCAL,
    FRONT_HANDOFF
  } front_state_t;

  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_SQUARE,
    BACK_LINEAR,
    BACK_FOURTH,
    BACK_CORRECTION,
    BACK_ROUND,
    BACK_RECORD
  } back_state_t;

  front_state_t front_state;
  back_state_t  back_state;

  // Front
  logic               entry_closing;
  logic [8:0]         entry_tag;
  logic               entry_cal_set;
  logic [11:0]        entry_index;
  logic [5:0]         entry_log_top;
  logic [23:0]        entry_counts;
  logic signed [16:0] numerator;
  logic signed [19:0] denominator;
  logic [16:0]        numerator_magnitude;
  logic               offset_negative;
  logic [11:0]        offset_magnitude;
  logic signed [34:0] frequency_offset;
  logic [33:0]        frequency;
  logic [31:0]        reciprocal;
  logic               hand_load;

  // Divider
  logic        divider_start;
  logic [35:0] divider_remainder;
  logic [33:0] divider_divisor;
  logic [4:0]  divider_steps;
  logic        divider_done;
  logic [33:0] divider_quotient;

  // Handoff
  logic        hand_valid;
  logic        hand_closing;
  logic [8:0]  hand_tag;
  logic        hand_cal_set;
  logic [11:0] hand_index;
  logic [5:0]  hand_log_top;
  logic [31:0] hand_reciprocal;
  logic [23:0] hand_counts;
  logic        hand_take;

  // Back
  logic               multiplier_start;
  logic signed [32:0] multiplier_multiplicand;
  logic [31:0]        multiplier_multiplier;
  logic               multiplier_done;
  logic signed [65:0] multiplier_product;
  logic [31:0]        reciprocal_square;
  logic [31:0]        reciprocal_fourth;
  logic signed [65:0] mass_sum;
  logic signed [65:0] mass_rounded;
  logic [35:0]        mass;
  logic [31:0]        cal_a;
  logic [31:0]        cal_b;

  // Take an entry
  assign entry_take = front_state == FRONT_IDLE && entry_valid;
  assign front_advance = entry_take && entry_data[63];

  // Offset and frequency terms
  assign numerator_magnitude = numerator[16] ? 17'(-numerator) : 17'(numerator);
  assign frequency_offset = $signed({2'b00, entry_tag, entry_index, 12'd0}) + (offset_negative ? -35'(offset_magnitude) : 35'(offset_magnitude));
  assign frequency = frequency_offset < 35'sd1048576 ? 34'd1048576 : frequency_offset[33:0];
  assign reciprocal = divider_quotient[33:32] != 2'b00 ? 32'hFFFF_FFFF : divider_quotient[31:0];

  // The offset divides |num| << 12 by den; quotients of 2048 and more are cut to 2048 before
  // the divider is started, so it needs only six steps.
  always_comb begin
    divider_start = 1'b0;
    divider_remainder = 36'(numerator_magnitude);
    divider_divisor = 34'(denominator);
    divider_steps = 5'd6;
    if (front_state == FRONT_SIGN) begin
      divider_start = denominator > 20'sd0 && {numerator_magnitude, 1'b0} < 18'(denominator);
    end
    if (front_state == FRONT_FREQUENCY) begin
      divider_start = 1'b1;
      divider_remainder = 36'd262144;
      divider_divisor = frequency;
      divider_steps = 5'd17;
    end
  end

  ppe_divider u_divider (
    .clk             (clk),
    .rst             (rst),
    .start           (divider_start),
    .remainder_start (divider_remainder),
    .divisor         (divider_divisor),
    .steps           (divider_steps),
    .done            (divider_done),
    .quotient        (divider_quotient)
  );

  // Front sequence
  assign hand_load = (front_state == FRONT_RECIPROCAL && divider_done || front_state == FRONT_HANDOFF) && (!hand_valid || hand_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (entry_valid) begin
            front_state <= entry_data[63] ? FRONT_HANDOFF : FRONT_SIGN;
          end
        end
        FRONT_SIGN: begin
          front_state <= divider_start ? FRONT_OFFSET : FRONT_FREQUENCY;
        end
        FRONT_OFFSET: begin
          if (divider_done) begin
            front_state <= FRONT_FREQUENCY;
          end
        end
        FRONT_FREQUENCY: begin
          front_state <= FRONT_RECIPROCAL;
        end
        FRONT_RECIPROCAL: begin
          if (divider_done) begin
            front_state <= hand_load ? FRONT_IDLE : FRONT_HANDOFF;
          end
        end
        FRONT_HANDOFF: begin
          if (hand_load) begin
            front_state <= FRONT_IDLE;
          end
        end
        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      entry_closing <= entry_data[63];
      entry_index <= entry_data[59:48];
      entry_log_top <= entry_data[31:26];
      entry_counts <= entry_data[23:0];
      entry_tag <= front_tag;
      entry_cal_set <= front_cal_set;
      numerator <= 17'(entry_data[47:32]) - 17'(entry_data[15:0]);
      denominator <= 20'({entry_data[31:16], 2'b00}) - 20'({entry_data[47:32], 1'b0}) - 20'({entry_data[15:0], 1'b0});
    end
    if (front_state == FRONT_SIGN) begin
      offset_negative <= numerator[16];
      offset_magnitude <= denominator > 20'sd0 ? 12'd2048 : 12'd0;
    end
    if (front_state == FRONT_OFFSET && divider_done) begin
      offset_magnitude <= divider_quotient[11:0];
    end
  end

  // Handoff register; the divider holds its quotient until the next start
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_valid <= 1'b0;
    end else if (hand_load) begin
      hand_valid <= 1'b1;
    end else if (hand_take) begin
      hand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_load) begin
      hand_closing <= entry_closing;
      hand_tag <= entry_tag;
      hand_cal_set <= entry_cal_set;
      hand_index <= entry_index;
      hand_log_top <= entry_log_top;
      hand_reciprocal <= reciprocal;
      hand_counts <= entry_counts;
    end
  end

  // Back operands
  assign cal_a = hand_cal_set ? cal_a1 : cal_a0;
  assign cal_b = hand_cal_set ? cal_b1 : cal_b0;

  always_comb begin
    case (back_state)
      BACK_LINEAR: begin
        multiplier_multiplicand = $signed({1'b0, cal_a});
        multiplier_multiplier = reciprocal_square;
      end
      BACK_FOURTH: begin
        multiplier_multiplicand = $signed({1'b0, reciprocal_square});
        multiplier_multiplier = reciprocal_square;
      end
      BACK_CORRECTION: begin
        multiplier_multiplicand = $signed({cal_b[31], cal_b});
        multiplier_multiplier = reciprocal_fourth;
      end
      default: begin
        multiplier_multiplicand = $signed({1'b0, hand_reciprocal});
        multiplier_multiplier = hand_reciprocal;
      end
    endcase
  end

  ppe_interp_multiplier u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .start        (multiplier_start),
    .multiplicand (multiplier_multiplicand),
    .multiplier   (multiplier_multiplier),
    .done         (multiplier_done),
    .product      (multiplier_product)
  );

  // Back sequence: r*r, A*r2, r2*r2, B*r4
  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= BACK_IDLE;
      multiplier_start <= 1'b0;
    end else begin
      multiplier_start <= 1'b0;
      case (back_state)
        BACK_IDLE: begin
          if (hand_valid) begin
            back_state <= hand_closing ? BACK_RECORD : BACK_SQUARE;
            multiplier_start <= !hand_closing;
          end
        end
        BACK_SQUARE: begin
          if (multiplier_done) begin
            back_state <= BACK_LINEAR;
            multiplier_start <= 1'b1;
          end
        end
        BACK_LINEAR: begin
          if (multiplier_done) begin
            back_state <= BACK_FOURTH;
            multiplier_start <= 1'b1;
          end
        end
        BACK_FOURTH: begin
          if (multiplier_done) begin
            back_state <= BACK_CORRECTION;
            multiplier_start <= 1'b1;
          end
        end
        BACK_CORRECTION: begin
          if (multiplier_done) begin
            back_state <= BACK_ROUND;
          end
        end
        BACK_ROUND: begin
          back_state <= BACK_RECORD;
        end
        BACK_RECORD: begin
          if (record_room) begin
            back_state <= BACK_IDLE;
          end
        end
        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  // Products and rounding
  assign mass_rounded = (mass_sum + 66'sd134217728) >>> 28;

  always_ff @(posedge clk) begin
    if (multiplier_done) begin
      case (back_state)
        BACK_SQUARE: begin
          reciprocal_square <= multiplier_product[63:32];
        end
        BACK_LINEAR: begin
          mass_sum <= multiplier_product;
        end
        BACK_FOURTH: begin
          reciprocal_fourth <= multiplier_product[63:32];
        end
        default: begin
          mass_sum <= mass_sum + multiplier_product;
        end
      endcase
    end
    if (back_state == BACK_ROUND) begin
      if (mass_rounded < 66'sd0) begin
        mass <= '0;
      end else if (mass_rounded > 66'sd68719476735) begin
        mass <= '1;
      end else begin
        mass <= mass_rounded[35:0];
      end
    end
  end

  // Record
  assign record_valid = back_state == BACK_RECORD && record_room;
  assign hand_take = record_valid;
  assign record_closing = hand_closing;
  assign record_dropped = hand_counts[11:0];

  always_comb begin
    if (hand_closing) begin
      record_data = {1'b1, hand_tag, hand_counts[23:12], hand_counts[11:0], 30'd0};
    end else begin
      record_data = {1'b0, hand_tag, hand_index, hand_log_top, mass};
    end
  end

  assign busy = entry_valid || front_state != FRONT_IDLE || hand_valid || back_state != BACK_IDLE;

endmodule
