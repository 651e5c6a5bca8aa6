// Peak interpolator: Gaussian offset, normalized reciprocal of the frequency and m/z calibration.
// The front fits each peak-list entry, shifts the frequency so that its leading one sits at bit 32
// and forms r = 2^64 / fn on the divider, then leaves the entry and its exponent in a handoff
// register. The back runs four products on an iterative multiplier and passes the sum, aligned by
// the exponent, to a record stage that rounds m/z and sends the record. The three parts overlap,
// so that an entry can be taken every 30 cycles.
module ppe_interpolator (
  input  logic        clk,
  // Ungated clock of the busy flags
  input  logic        control_clk,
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
    FRONT_NORMALIZE,
    FRONT_RECIPROCAL,
    FRONT_HANDOFF
  } front_state_t;

  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_SQUARE,
    BACK_LINEAR,
    BACK_FOURTH,
    BACK_CORRECTION,
    BACK_HANDOVER
  } back_state_t;

  front_state_t front_state;
  back_state_t  back_state;
  logic         back_done;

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
  logic [32:0]        frequency;
  logic [1:0]         exponent;
  logic [32:0]        normalized;
  logic               hand_load;

  // Divider
  logic        divider_start;
  logic [32:0] divider_remainder;
  logic [32:0] divider_divisor;
  logic [4:0]  divider_steps;
  logic        divider_done;
  logic [31:0] divider_quotient;

  // Handoff
  logic        hand_valid;
  logic        hand_closing;
  logic [8:0]  hand_tag;
  logic        hand_cal_set;
  logic [11:0] hand_index;
  logic [5:0]  hand_log_top;
  logic [1:0]  hand_exponent;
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
  logic signed [71:0] mass_sum;
  logic signed [44:0] mass_aligned;
  logic signed [45:0] mass_rounded;
  logic [35:0]        mass;

  // Record stage
  logic        round_valid;
  logic        record_ready;
  logic        record_closing_q;
  logic [8:0]  record_tag;
  logic [11:0] record_index;
  logic [5:0]  record_log_top;
  logic [23:0] record_counts;
  logic [31:0]        cal_a;
  logic [31:0]        cal_b;

  // Take an entry
  assign entry_take = front_state == FRONT_IDLE && entry_valid;
  assign front_advance = entry_take && entry_data[63];

  // Offset and frequency terms
  assign numerator_magnitude = numerator[16] ? 17'(-numerator) : 17'(numerator);
  assign frequency_offset = $signed({2'b00, entry_tag, entry_index, 12'd0}) + (offset_negative ? -35'(offset_magnitude) : 35'(offset_magnitude));

  // Exponent e - 29 of f, which lies in 2^29 .. 2^33 - 1
  always_comb begin
    if (frequency[32]) begin
      exponent = 2'd3;
      normalized = frequency;
    end else if (frequency[31]) begin
      exponent = 2'd2;
      normalized = {frequency[31:0], 1'b0};
    end else if (frequency[30]) begin
      exponent = 2'd1;
      normalized = {frequency[30:0], 2'b00};
    end else begin
      exponent = 2'd0;
      normalized = {frequency[29:0], 3'b000};
    end
  end

  // The offset divides |num| << 12 by den; quotients of 2048 and more are cut to 2048 before
  // the divider is started, so it needs only six steps.
  always_comb begin
    divider_start = 1'b0;
    divider_remainder = 33'(numerator_magnitude);
    divider_divisor = 33'(denominator);
    divider_steps = 5'd6;
    if (front_state == FRONT_SIGN) begin
      divider_start = denominator > 20'sd0 && {numerator_magnitude, 1'b0} < 18'(denominator);
    end
    // The dividend 2^64 starts as 2^32 with sixteen steps. That start equals the divisor when
    // fn = 2^32, and every digit then comes out as 3, which gives the clamp to 2^32 - 1.
    if (front_state == FRONT_NORMALIZE) begin
      divider_start = 1'b1;
      divider_remainder = 33'h1_0000_0000;
      divider_divisor = normalized;
      divider_steps = 5'd16;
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

  // The states and valid flags behind busy run on the free clock, because the unit's clock gate
  // takes its enable from busy. While the gate is closed they are idle with no entry waiting, and
  // idle is then also their next state.
  always_ff @(posedge control_clk) begin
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
          front_state <= FRONT_NORMALIZE;
        end
        FRONT_NORMALIZE: begin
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
      numerator <= 17'(entry_data[15:0]) - 17'(entry_data[47:32]);
      denominator <= 20'({entry_data[31:16], 2'b00}) - 20'({entry_data[47:32], 1'b0}) - 20'({entry_data[15:0], 1'b0});
    end
    if (front_state == FRONT_SIGN) begin
      offset_negative <= numerator[16];
      offset_magnitude <= denominator > 20'sd0 ? 12'd2048 : 12'd0;
    end
    if (front_state == FRONT_OFFSET && divider_done) begin
      offset_magnitude <= divider_quotient[11:0];
    end
    if (front_state == FRONT_FREQUENCY) begin
      frequency <= frequency_offset < 35'sd536870912 ? 33'd536870912 : frequency_offset[32:0];
    end
  end

  // Handoff register; the divider holds its quotient until the next start
  always_ff @(posedge control_clk) begin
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
      hand_exponent <= exponent;
      hand_reciprocal <= divider_quotient;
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
  always_ff @(posedge control_clk) begin
    if (rst) begin
      back_state <= BACK_IDLE;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          if (hand_valid) begin
            back_state <= hand_closing ? BACK_HANDOVER : BACK_SQUARE;
          end
        end
        BACK_SQUARE: begin
          if (multiplier_done) begin
            back_state <= BACK_LINEAR;
          end
        end
        BACK_LINEAR: begin
          if (multiplier_done) begin
            back_state <= BACK_FOURTH;
          end
        end
        BACK_FOURTH: begin
          if (multiplier_done) begin
            back_state <= BACK_CORRECTION;
          end
        end
        BACK_CORRECTION: begin
          if (multiplier_done) begin
            back_state <= BACK_HANDOVER;
          end
        end
        BACK_HANDOVER: begin
          if (back_done) begin
            back_state <= BACK_IDLE;
          end
        end
        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  // Multiplier start with each step
  always_ff @(posedge clk) begin
    if (rst) begin
      multiplier_start <= 1'b0;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          multiplier_start <= hand_valid && !hand_closing;
        end
        BACK_SQUARE, BACK_LINEAR, BACK_FOURTH: begin
          multiplier_start <= multiplier_done;
        end
        default: begin
          multiplier_start <= 1'b0;
        end
      endcase
    end
  end

  // Products, scaled by the exponent. A r2 goes up by 2e - 58 bits, and the sum is rounded at
  // bit 4e - 88 in two steps: a shift on handover that keeps one bit below it, then an add of one
  // in the record stage.
  assign mass_rounded = 46'(mass_aligned) + 46'sd1;

  always_ff @(posedge clk) begin
    if (multiplier_done) begin
      case (back_state)
        BACK_SQUARE: begin
          reciprocal_square <= multiplier_product[63:32];
        end
        BACK_LINEAR: begin
          mass_sum <= 72'(multiplier_product) <<< {hand_exponent, 1'b0};
        end
        BACK_FOURTH: begin
          reciprocal_fourth <= multiplier_product[63:32];
        end
        default: begin
          mass_sum <= mass_sum + 72'(multiplier_product);
        end
      endcase
    end
    if (back_done) begin
      case (hand_exponent)
        2'd0: begin
          mass_aligned <= 45'(mass_sum >>> 27);
        end
        2'd1: begin
          mass_aligned <= 45'(mass_sum >>> 31);
        end
        2'd2: begin
          mass_aligned <= 45'(mass_sum >>> 35);
        end
        default: begin
          mass_aligned <= 45'(mass_sum >>> 39);
        end
      endcase
    end
    if (round_valid) begin
      if (mass_rounded[45]) begin
        mass <= '0;
      end else if (mass_rounded[44:37] != 8'd0) begin
        mass <= '1;
      end else begin
        mass <= mass_rounded[36:1];
      end
    end
  end

  // Handover to the record stage, which rounds in its first cycle and then waits for room
  assign back_done = back_state == BACK_HANDOVER && !round_valid && (!record_ready || record_valid);
  assign hand_take = back_done;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      round_valid <= back_done;
      if (round_valid) begin
        record_ready <= 1'b1;
      end else if (record_valid) begin
        record_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_done) begin
      record_closing_q <= hand_closing;
      record_tag <= hand_tag;
      record_index <= hand_index;
      record_log_top <= hand_log_top;
      record_counts <= hand_counts;
    end
  end

  // Record
  assign record_valid = record_ready && record_room;
  assign record_closing = record_closing_q;
  assign record_dropped = record_counts[11:0];

  always_comb begin
    if (record_closing_q) begin
      record_data = {1'b1, record_tag, record_counts[23:12], record_counts[11:0], 30'd0};
    end else begin
      record_data = {1'b0, record_tag, record_index, record_log_top, mass};
    end
  end

  assign busy = entry_valid || front_state != FRONT_IDLE || hand_valid || back_state != BACK_IDLE || round_valid || record_ready;

endmodule
