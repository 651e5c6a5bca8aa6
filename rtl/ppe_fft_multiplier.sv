// Signed multiplier on radix-4 Booth digits that stops at a registered
// carry-save pair. Each digit selects a row of 0, A or 2A, inverted for a
// negative digit, and the sign extension of every row is replaced by its
// inverted sign bit and one constant that shares the last row with the ones
// completing the inversions. Rows are reduced three to two, modulo
// 2^P_WIDTH, until sum + carry is A x B in the low P_WIDTH bits.
module ppe_fft_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int DIGITS = 8,
  parameter int P_WIDTH = 47
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]         negative,
  input  logic [DIGITS-1:0]         times_one,
  input  logic [DIGITS-1:0]         times_two,
  output logic [P_WIDTH-1:0]        sum,
  output logic [P_WIDTH-1:0]        carry
);

  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int l = 0; l < 16; l++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  // Sign-extension constant, minus the sum of 2^(ROW_WIDTH-1+2k)
  function automatic logic [P_WIDTH-1:0] extension_constant();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (ROW_WIDTH - 1 + 2 * k < P_WIDTH) begin
        total = total - (P_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [P_WIDTH-1:0] EXTENSION = extension_constant();

  // Which bits of the final pair can change, and the value of the others.
  // Constant bits are wired, not registered.
  function automatic logic [4*P_WIDTH-1:0] final_shape();
    logic [P_WIDTH-1:0] variable [ROWS];
    logic [P_WIDTH-1:0] value [ROWS];
    logic [P_WIDTH-1:0] next_variable [ROWS];
    logic [P_WIDTH-1:0] next_value [ROWS];
    logic [P_WIDTH-1:0] ones_x;
    logic [P_WIDTH-1:0] ones_y;
    logic [P_WIDTH-1:0] ones_z;
    logic [P_WIDTH-1:0] zeros_x;
    logic [P_WIDTH-1:0] zeros_y;
    logic [P_WIDTH-1:0] zeros_z;
    logic [P_WIDTH-1:0] two_ones;
    logic [P_WIDTH-1:0] two_zeros;
    int count;
    int groups;
    for (int k = 0; k < ROWS; k++) begin
      variable[k] = '0;
      value[k] = '0;
    end
    ones_x = '0;
    for (int k = 0; k < DIGITS; k++) begin
      variable[k] = P_WIDTH'({ROW_WIDTH{1'b1}}) << (2 * k);
      ones_x = ones_x | (P_WIDTH'(1) << (2 * k));
    end
    variable[DIGITS] = ones_x;
    value[DIGITS] = EXTENSION;
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        ones_x = ~variable[3*g] & value[3*g];
        ones_y = ~variable[3*g+1] & value[3*g+1];
        ones_z = ~variable[3*g+2] & value[3*g+2];
        zeros_x = ~variable[3*g] & ~value[3*g];
        zeros_y = ~variable[3*g+1] & ~value[3*g+1];
        zeros_z = ~variable[3*g+2] & ~value[3*g+2];
        two_ones = (ones_x & ones_y) | (ones_x & ones_z) | (ones_y & ones_z);
        two_zeros = (zeros_x & zeros_y) | (zeros_x & zeros_z) | (zeros_y & zeros_z);
        next_variable[2*g] = variable[3*g] | variable[3*g+1] | variable[3*g+2];
        next_value[2*g] = ~next_variable[2*g] & (value[3*g] ^ value[3*g+1] ^ value[3*g+2]);
        next_variable[2*g+1] = ~(two_ones | two_zeros) << 1;
        next_value[2*g+1] = two_ones << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_variable[2*groups + r - 3*groups] = variable[r];
        next_value[2*groups + r - 3*groups] = value[r];
      end
      count = 2 * groups + count % 3;
      for (int r = 0; r < count; r++) begin
        variable[r] = next_variable[r];
        value[r] = next_value[r];
      end
    end
    return {value[1], variable[1], value[0], variable[0]};
  endfunction

  localparam logic [4*P_WIDTH-1:0] SHAPE = final_shape();
  localparam logic [P_WIDTH-1:0] SUM_VARIABLE = SHAPE[0 +: P_WIDTH];
  localparam logic [P_WIDTH-1:0] SUM_VALUE = SHAPE[P_WIDTH +: P_WIDTH];
  localparam logic [P_WIDTH-1:0] CARRY_VARIABLE = SHAPE[2*P_WIDTH +: P_WIDTH];
  localparam logic [P_WIDTH-1:0] CARRY_VALUE = SHAPE[3*P_WIDTH +: P_WIDTH];

  // Booth rows
  logic [ROW_WIDTH-1:0] a_extended;
  logic [P_WIDTH-1:0]   booth_rows [ROWS];
  logic [P_WIDTH-1:0]   ones;

  assign a_extended = ROW_WIDTH'(a);

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;

    assign magnitude = ({ROW_WIDTH{times_one[k]}} & a_extended) | ({ROW_WIDTH{times_two[k]}} & (a_extended << 1));
    assign row = negative[k] ? ~magnitude : magnitude;
    assign booth_rows[k] = P_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * k);
    assign ones[2*k] = negative[k];
    assign ones[2*k+1] = 1'b0;
  end

  assign ones[P_WIDTH-1:2*DIGITS] = '0;
  assign booth_rows[DIGITS] = ones | EXTENSION;

  // Carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    logic [P_WIDTH-1:0] in_rows [COUNT];
    logic [P_WIDTH-1:0] out_rows [2*GROUPS + COUNT % 3];

    for (genvar r = 0; r < COUNT; r++) begin : g_input
      if (level == 0) begin : g_booth
        assign in_rows[r] = booth_rows[r];
      end else begin : g_previous
        assign in_rows[r] = g_level[level-1].out_rows[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [P_WIDTH-1:0] x;
      logic [P_WIDTH-1:0] y;
      logic [P_WIDTH-1:0] z;

      assign x = in_rows[3*g];
      assign y = in_rows[3*g+1];
      assign z = in_rows[3*g+2];
      assign out_rows[2*g] = x ^ y ^ z;
      assign out_rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign out_rows[2*GROUPS + r - 3*GROUPS] = in_rows[r];
    end
  end

  // Output pair
  logic [P_WIDTH-1:0] final_sum;
  logic [P_WIDTH-1:0] final_carry;

  assign final_sum = g_level[LEVELS-1].out_rows[0];
  assign final_carry = g_level[LEVELS-1].out_rows[1];

  for (genvar i = 0; i < P_WIDTH; i++) begin : g_out
    if (SUM_VARIABLE[i]) begin : g_sum_register
      logic sum_bit;

      always_ff @(posedge clk) begin
        sum_bit <= final_sum[i];
      end

      assign sum[i] = sum_bit;
    end else begin : g_sum_constant
      assign sum[i] = SUM_VALUE[i];
    end

    if (CARRY_VARIABLE[i]) begin : g_carry_register
      logic carry_bit;

      always_ff @(posedge clk) begin
        carry_bit <= final_carry[i];
      end

      assign carry[i] = carry_bit;
    end else begin : g_carry_constant
      assign carry[i] = CARRY_VALUE[i];
    end
  end

endmodule
