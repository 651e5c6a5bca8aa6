// The apodizer windows the two samples of each beat and hands them to the
// banks at their bit-reversed addresses. The first beat of every group of four
// reads the window word that serves the group and its mirror, and the beats
// wait three cycles for it in a delay line. The samples are recoded into
// Booth digits as the coefficients are selected, and the products leave their
// multipliers in carry-save form to be summed with the rounding constant.
module ppe_apodizer (
  input  logic             clk,
  // Ungated clock of the busy flags
  input  logic             control_clk,
  input  logic             rst,

  input  logic             beat_valid,
  input  logic [10:0]      beat_index,
  input  logic [63:0]      beat_data,

  output logic             window_read,
  output logic [7:0]       window_address,
  input  logic [127:0]     window_word,

  output logic [1:0][35:0] point,
  output logic             write_valid,
  output logic             write_last,
  output logic [11:0]      write_base,
  output logic             busy
);

  function automatic logic [10:0] bitrev11(input logic [10:0] value);
    logic [10:0] reversed;
    for (int x = 0; x < 11; x++) begin
      reversed[x] = value[10-x];
    end
    return reversed;
  endfunction

  // Beat delay line
  logic [3:1]  valid;
  logic [10:0] index [1:3];
  logic [63:0] data [1:3];

  // The valid bits run on the free clock, because the unit's clock gate takes its enable from
  // busy. While the gate is closed they are all clear and load the clear bit before them.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    index[1] <= beat_index;
    data[1] <= beat_data;
    index[2] <= index[1];
    data[2] <= data[1];
    index[3] <= index[2];
    data[3] <= data[2];
  end

  // Window word of the group, mirrored above beat 1023
  assign window_read = valid[1] && index[1][1:0] == 2'd0;
  assign window_address = index[1][10] ? ~index[1][9:2] : index[1][9:2];

  // Coefficient select
  logic [2:0]  even_part;
  logic [15:0] even_coefficient;
  logic [15:0] odd_coefficient;
  logic [15:0] coefficient [2];
  logic [7:0]  sample_negative [4];
  logic [7:0]  sample_times_one [4];
  logic [7:0]  sample_times_two [4];
  logic [7:0]  select_negative [4];
  logic [7:0]  select_times_one [4];
  logic [7:0]  select_times_two [4];
  logic [10:0] select_index;
  logic        select_valid;

  assign even_part = index[3][10] ? {~index[3][1:0], 1'b1} : {index[3][1:0], 1'b0};
  assign even_coefficient = window_word[16*even_part +: 16];
  assign odd_coefficient = window_word[16*{even_part[2:1], ~even_part[0]} +: 16];

  for (genvar c = 0; c < 4; c++) begin : g_sample
    ppe_fft_booth #(
      .WIDTH (16)
    ) u_digits (
      .value     (data[3][16*c +: 16]),
      .negative  (sample_negative[c]),
      .times_one (sample_times_one[c]),
      .times_two (sample_times_two[c])
    );
  end

  always_ff @(posedge clk) begin
    coefficient[0] <= even_coefficient;
    coefficient[1] <= odd_coefficient;
    select_negative <= sample_negative;
    select_times_one <= sample_times_one;
    select_times_two <= sample_times_two;
    select_index <= index[3];
  end

  // Products in carry-save form
  logic [31:0] product_sum [4];
  logic [31:0] product_carry [4];
  logic [10:0] product_index;
  logic        product_valid;

  for (genvar c = 0; c < 4; c++) begin : g_product
    ppe_fft_multiplier #(
      .A_WIDTH (17),
      .DIGITS  (8),
      .P_WIDTH (32)
    ) u_multiplier (
      .clk       (clk),
      .a         ({1'b0, coefficient[c/2]}),
      .negative  (select_negative[c]),
      .times_one (select_times_one[c]),
      .times_two (select_times_two[c]),
      .sum       (product_sum[c]),
      .carry     (product_carry[c])
    );
  end

  always_ff @(posedge clk) begin
    product_index <= select_index;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      select_valid <= valid[3];
      product_valid <= select_valid;
    end
  end

  // Round to 18 bits, sorted by bank half
  logic [31:0] windowed [4];
  logic [17:0] component [4];
  logic        even_half;
  logic        point_valid;
  logic        point_last;
  logic [10:0] point_base;
  logic [10:0] write_address;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      windowed[c] = product_sum[c] + product_carry[c] + 32'd8192;
      component[c] = windowed[c][31:14];
    end
  end

  // Bank bit 3 of the even sample is b[7] ^ b[3], and the odd sample lies in the other half
  assign even_half = product_index[7] ^ product_index[3];

  always_ff @(posedge clk) begin
    point[even_half] <= {component[1], component[0]};
    point[!even_half] <= {component[3], component[2]};
    point_base <= bitrev11(product_index);
    point_last <= product_index == 11'd2047;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      point_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      point_valid <= product_valid;
      write_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= point_base;
    write_last <= point_valid && point_last;
  end

  // The even sample of a beat has address bit 11 clear
  assign write_base = {1'b0, write_address};

  assign busy = |valid || select_valid || product_valid || point_valid || write_valid;

endmodule
