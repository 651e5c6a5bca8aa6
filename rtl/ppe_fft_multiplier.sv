// Signed multiplier on radix-4 Booth digits that stops at a registered
// carry-save pair. Each digit selects a row of 0, A or 2A, inverted for a
// negative digit. The sign extension of every row is replaced by its inverted
// sign bit and one constant, which shares the last row with the ones that
// complete the inversions. Rows are reduced three to two until two are left,
// modulo 2^P_WIDTH, so sum + carry is A x B in the low P_WIDTH bits.
module ppe_fft_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int DIGITS = 8,
  parameter int P_WIDTH = 47
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]         negative,
  input  logic [DIGITS-1:0]         single,
  input  logic [DIGITS-1:0]         double,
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

  // Booth rows
  logic [ROW_WIDTH-1:0] a_extended;
  logic [P_WIDTH-1:0]   booth_rows [ROWS];
  logic [P_WIDTH-1:0]   ones;

  assign a_extended = ROW_WIDTH'(a);

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;

    assign magnitude = ({ROW_WIDTH{single[k]}} & a_extended) | ({ROW_WIDTH{double[k]}} & (a_extended << 1));
    assign row = negative[k] ? ~magnitude : magnitude;
    assign booth_rows[k] = P_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * k);
    assign ones[2*k] = negative[k];
    assign ones[2*k+1] = 1'b0;
  end

  assign ones[P_WIDTH-1:2*DIGITS] = '0;
  assign booth_rows[DIGITS] = ones + EXTENSION;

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

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS-1].out_rows[0];
    carry <= g_level[LEVELS-1].out_rows[1];
  end

endmodule
