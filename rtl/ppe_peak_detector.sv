// Peak detector: running noise threshold, peak rule and peak-list entries.
// An input stage registers the two bins with their half sum and slope flags. The next cycle
// compares the bins with T = (N << K) >> 8 and picks the mean of those below, and the cycle
// after moves N a sixteenth of the way to that mean and decides the peaks, which need one bin
// of look-ahead. Peaks get three log2 values and are stored while the list has two free entries;
// the closing entry carries the stored and dropped counts.
module ppe_peak_detector (
  input  logic        clk,
  // Ungated clock of the busy flag
  input  logic        control_clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  shift,
  input  logic [31:0] noise_init,
  input  logic [31:0] noise_min,
  input  logic        bin_valid,
  input  logic [39:0] value_even,
  input  logic        clamped_even,
  input  logic [39:0] value_odd,
  input  logic        clamped_odd,
  input  logic        peak_room,
  output logic        push,
  output logic [63:0] push_data,
  output logic        busy
);

  // Input stage
  logic        input_valid;
  logic [10:0] input_pair;
  logic        input_first;
  logic [39:0] input_even;
  logic [39:0] input_odd;
  logic [39:0] input_compare_even;
  logic [39:0] input_compare_odd;
  logic        input_clamped_even;
  logic        input_clamped_odd;
  logic [39:0] input_half_sum;
  logic signed [40:0] input_even_over_floor;
  logic signed [40:0] input_odd_over_floor;
  logic        input_rise_even;
  logic        input_rise_odd;
  logic [40:0] pair_sum;
  logic [35:0] floor_scaled;
  logic signed [40:0] half_over_floor;

  // Compare stage
  logic [47:0] noise;
  logic [63:0] threshold_wide;
  logic [55:0] threshold;
  logic        below_even;
  logic        below_odd;

  logic        compare_valid;
  logic [10:0] compare_pair;
  logic        compare_first;
  logic [39:0] compare_even;
  logic [39:0] compare_odd;
  logic [39:0] mean;
  logic signed [40:0] mean_over_floor;
  logic        any_below;
  logic        above_even;
  logic        above_odd;
  logic        rise_even;
  logic        rise_odd;
  logic [10:0] pair_count;

  // Decision stage
  logic [39:0] previous_even;
  logic [39:0] previous_odd;
  logic        previous_above_odd;
  logic        previous_rise_odd;
  logic        peak_even;
  logic        peak_odd;
  logic [53:0] blend;
  logic [54:0] blend_over_floor;
  logic        closing_due;
  logic [39:0] triple [3];

  // Log stages
  logic        log_valid [2];
  logic        log_closing [2];
  logic [11:0] log_index [2];
  logic [15:0] log_values [3];

  logic        active;
  logic [11:0] stored;
  logic [11:0] dropped;

  // Input stage. The values are kept twice, so that the threshold compares and the mean
  // select each have their own copy, and two of the candidates for the floor test of N are
  // formed here.
  assign pair_sum = 41'(value_even) + 41'(value_odd);
  assign floor_scaled = {noise_min, 4'd0};


  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      compare_valid <= 1'b0;
      pair_count <= '0;
    end else begin
      input_valid <= bin_valid;
      compare_valid <= input_valid;
      if (start) begin
        pair_count <= '0;
      end else if (bin_valid) begin
        pair_count <= pair_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      input_pair <= pair_count;
      input_first <= pair_count == 11'd0;
      input_even <= value_even;
      input_odd <= value_odd;
      input_compare_even <= value_even;
      input_compare_odd <= value_odd;
      input_clamped_even <= clamped_even;
      input_clamped_odd <= clamped_odd;
      input_half_sum <= pair_sum[40:1];
      input_even_over_floor <= $signed({1'b0, value_even}) - $signed(41'(floor_scaled));
      input_odd_over_floor <= $signed({1'b0, value_odd}) - $signed(41'(floor_scaled));
      input_rise_even <= value_even > input_odd;
      input_rise_odd <= value_odd > value_even;
    end
  end

  // Threshold and mean. The half sum less the floor is formed here from its register, while the
  // threshold compare decides which candidate is taken.
  assign half_over_floor = $signed({1'b0, input_half_sum}) - $signed(41'(floor_scaled));
  assign threshold_wide = {16'd0, noise} << shift;
  assign threshold = threshold_wide[63:8];
  assign below_even = !input_clamped_even && 56'(input_compare_even) < threshold;
  assign below_odd = !input_clamped_odd && 56'(input_compare_odd) < threshold;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      compare_pair <= input_pair;
      compare_first <= input_first;
      compare_even <= input_even;
      compare_odd <= input_odd;
      any_below <= below_even || below_odd;
      above_even <= 56'(input_compare_even) > threshold;
      above_odd <= 56'(input_compare_odd) > threshold;
      rise_even <= input_rise_even;
      rise_odd <= input_rise_odd;
      if (below_even && below_odd) begin
        mean <= input_half_sum;
        mean_over_floor <= half_over_floor;
      end else if (below_even) begin
        mean <= input_even;
        mean_over_floor <= input_even_over_floor;
      end else begin
        mean <= input_odd;
        mean_over_floor <= input_odd_over_floor;
      end
    end
  end

  // Noise level: N + ((M << 8) - N) >>> 4 is written as (15 N + (M << 8)) >> 4. The floor test
  // 15 N + (M << 8) < NOISE_MIN << 12 takes M - 16 NOISE_MIN from the compare stage, so that
  // both sums have three terms.
  assign blend = ({6'd0, noise} << 4) - {6'd0, noise} + {6'd0, mean, 8'd0};
  assign blend_over_floor = ({7'd0, noise} << 4) - {7'd0, noise} + 55'($signed({mean_over_floor, 8'd0}));

  always_ff @(posedge clk) begin
    if (start) begin
      noise <= {8'd0, noise_init, 8'd0};
    end else if (compare_valid && any_below) begin
      noise <= blend_over_floor[54] ? {8'd0, noise_min, 8'd0} : blend[51:4];
    end
  end

  // Peak rule at indices 2c and 2c-1 of pair c. The first pair is flagged a stage ahead,
  // because the peak select drives the log2 inputs and has no time for an 11-bit compare.
  assign peak_even = compare_valid && !compare_first && above_even && rise_even && !rise_odd;
  assign peak_odd = compare_valid && !compare_first && previous_above_odd && previous_rise_odd && !rise_even;

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      previous_even <= compare_even;
      previous_odd <= compare_odd;
      previous_above_odd <= above_odd;
      previous_rise_odd <= rise_odd;
    end
  end

  always_comb begin
    if (peak_odd) begin
      triple[0] = previous_even;
      triple[1] = previous_odd;
      triple[2] = compare_even;
    end else begin
      triple[0] = previous_odd;
      triple[1] = compare_even;
      triple[2] = compare_odd;
    end
  end

  // Logarithms
  for (genvar n = 0; n < 3; n++) begin : gen_log
    ppe_log2 u_log2 (
      .clk       (clk),
      .value     (triple[n]),
      .log_value (log_values[n])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closing_due <= 1'b0;
      log_valid[0] <= 1'b0;
      log_valid[1] <= 1'b0;
    end else begin
      closing_due <= compare_valid && compare_pair == 11'd2047;
      log_valid[0] <= peak_even || peak_odd || closing_due;
      log_valid[1] <= log_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    log_closing[0] <= closing_due;
    log_index[0] <= {compare_pair, 1'b0} - 12'(peak_odd);
    log_closing[1] <= log_closing[0];
    log_index[1] <= log_index[0];
  end

  // Store or drop
  assign push = log_valid[1] && (log_closing[1] || peak_room);

  always_comb begin
    if (log_closing[1]) begin
      push_data = {1'b1, 39'd0, stored, dropped};
    end else begin
      push_data = {4'b0000, log_index[1], log_values[0], log_values[1], log_values[2]};
    end
  end

  // The active flag runs on the free clock, because the spectral clock gate takes its enable from
  // busy. While the gate is closed the flag is clear and start is low, so it stays clear.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (log_valid[1] && log_closing[1]) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      dropped <= '0;
    end else if (start) begin
      stored <= '0;
      dropped <= '0;
    end else if (log_valid[1] && !log_closing[1]) begin
      if (push) begin
        stored <= stored + 12'd1;
      end else if (dropped != 12'hFFF) begin
        dropped <= dropped + 12'd1;
      end
    end
  end

  assign busy = active;

  // Protocol rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      bins_back_to_back: assert (!(compare_valid && compare_pair != 11'd2047 && !input_valid));
      one_peak_a_cycle: assert (!(peak_even && peak_odd));
    end
  end

endmodule
