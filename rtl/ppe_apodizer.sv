// The apodizer windows the two samples of each beat and hands them to the
// banks at their bit-reversed addresses. The first beat of every group of four
// reads the window word that serves the group and its mirror, and the beats
// wait three cycles for it in a delay line. Each 16 x 16 product is taken as
// two 16 x 8 products and summed with the rounding constant in the next stage.
module ppe_apodizer (
  input  logic             clk,
  input  logic             rst,

  input  logic             beat_valid,
  input  logic [10:0]      beat_index,
  input  logic [63:0]      beat_data,

  output logic             window_read,
  output logic [7:0]       window_address,
  input  logic [127:0]     window_word,

  output logic [1:0][63:0] point,
  output logic             write_valid,
  output logic             write_last,
  output logic [11:0]      write_base,
  output logic             busy
);

  function automatic logic [11:0] bitrev12(input logic [11:0] value);
    logic [11:0] reversed;
    for (int x = 0; x < 12; x++) begin
      reversed[x] = value[11-x];
    end
    return reversed;
  endfunction

  // Beat delay line
  logic [3:1]  valid;
  logic [10:0] index [1:3];
  logic [63:0] data [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], beat_valid};
    end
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

  // Coefficient select and partial products
  logic [2:0]         even_part;
  logic [15:0]        even_coefficient;
  logic [15:0]        odd_coefficient;
  logic signed [8:0]  even_high;
  logic signed [8:0]  even_low;
  logic signed [8:0]  odd_high;
  logic signed [8:0]  odd_low;
  logic signed [15:0] sample [4];
  logic signed [24:0] product_high [4];
  logic signed [24:0] product_low [4];
  logic               product_valid;
  logic [10:0]        product_index;

  assign even_part = index[3][10] ? {~index[3][1:0], 1'b1} : {index[3][1:0], 1'b0};
  assign even_coefficient = window_word[16*even_part +: 16];
  assign odd_coefficient = window_word[16*{even_part[2:1], ~even_part[0]} +: 16];

  assign even_high = {1'b0, even_coefficient[15:8]};
  assign even_low = {1'b0, even_coefficient[7:0]};
  assign odd_high = {1'b0, odd_coefficient[15:8]};
  assign odd_low = {1'b0, odd_coefficient[7:0]};

  assign sample[0] = data[3][15:0];
  assign sample[1] = data[3][31:16];
  assign sample[2] = data[3][47:32];
  assign sample[3] = data[3][63:48];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      product_high[c] <= sample[c] * even_high;
      product_low[c] <= sample[c] * even_low;
      product_high[c+2] <= sample[c+2] * odd_high;
      product_low[c+2] <= sample[c+2] * odd_low;
    end
    product_index <= index[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid[3];
    end
  end

  // Sum and round to 18 bits, sorted by bank half
  logic [32:0] windowed [4];
  logic [31:0] component [4];
  logic        even_half;
  logic        point_valid;
  logic        point_last;
  logic [11:0] point_base;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      windowed[c] = {{8{product_high[c][24]}}, product_high[c]} << 8;
      windowed[c] = windowed[c] + {{8{product_low[c][24]}}, product_low[c]} + 33'd8192;
      component[c] = {{14{windowed[c][31]}}, windowed[c][31:14]};
    end
  end

  // Bank bit 3 of the even sample is b[7] ^ b[3]; the odd sample sits in the other half
  assign even_half = product_index[7] ^ product_index[3];

  always_ff @(posedge clk) begin
    point[even_half] <= {component[1], component[0]};
    point[!even_half] <= {component[3], component[2]};
    point_base <= bitrev12({product_index, 1'b0});
    point_last <= product_index == 11'd2047;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      point_valid <= product_valid;
      write_valid <= point_valid;
    end
    write_base <= point_base;
    write_last <= point_valid && point_last;
  end

  assign busy = |valid || product_valid || point_valid || write_valid;

endmodule
