// The sequencer walks the twelve FFT stages and then the spectral read, one
// group of 2 x LANES points per cycle, sent to the crossbar as a base address
// and a mask of the address bits that vary inside the group. The group
// counter is spread over the free address bits of the stage so that bank bit
// r follows its lowest bit, and the writes of a group, LATENCY (odd) cycles
// after its reads, land in the other eight banks. Each command leaves from a
// tap of one delay line, aligned to the pipeline stage that uses it.
module ppe_fft_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  spec_go,

  output logic                  fft_running,
  output logic                  fft_done,
  output logic [1:0]            phase,
  output logic                  spectral_done,

  output logic                  read_valid,
  output logic [11:0]           read_base,
  output logic [11:0]           read_mask,
  output logic [LANES-1:0][3:0] read_bank_a,
  output logic [LANES-1:0][3:0] read_bank_b,

  output logic                  write_valid,
  output logic [11:0]           write_base,
  output logic [11:0]           write_mask,
  output logic [LANES-1:0][3:0] write_bank_a,
  output logic [LANES-1:0][3:0] write_bank_b,

  output logic                  twiddle_read,
  output logic [7:0]            twiddle_address,
  output logic [LANES-1:0][1:0] twiddle_entry,
  output logic [LANES-1:0]      twiddle_quadrant,

  output logic                  bin_half,
  output logic                  bin_valid,
  output logic [11:0]           bin_index
);

  localparam int GROUPS = 2048 / LANES;

  // Bank read to bank write of a group: the SRAM read, the bank data, mux and
  // lane input registers, products, sums, A + P, the write data register and
  // the bank input register. It must stay odd and match those pipelines.
  localparam int LATENCY = 9;

  // Stage table (p, q, r), stage s in bits [4s+3:4s], padded to 16 stages
  localparam logic [63:0] P_TABLE = {16'd0, 4'd8, 4'd7, 4'd11, 4'd11, 4'd8, 4'd7, 4'd7, 4'd7, 4'd4, 4'd3, 4'd3, 4'd3};
  localparam logic [63:0] Q_TABLE = {16'd0, 4'd9, 4'd8, 4'd10, 4'd9, 4'd9, 4'd8, 4'd6, 4'd5, 4'd5, 4'd4, 4'd2, 4'd1};
  localparam logic [63:0] R_TABLE = {16'd0, 4'd2, 4'd1, 4'd0, 4'd2, 4'd2, 4'd1, 4'd0, 4'd2, 4'd2, 4'd1, 4'd0, 4'd2};

  function automatic logic [3:0] bank_of(input logic [11:0] address);
    return address[3:0] ^ address[7:4] ^ address[11:8];
  endfunction

  // Group counter bit feeding each address bit of each stage. Bit r gets
  // code 14 (parity fix-up), the butterfly and lane bits code 15 (zero).
  function automatic logic [575:0] group_source_table();
    logic [575:0] table_bits;
    int p;
    int q;
    int r;
    int next;
    table_bits = '0;
    for (int s = 0; s < 12; s++) begin
      p = int'(P_TABLE[4*s +: 4]);
      q = int'(Q_TABLE[4*s +: 4]);
      r = int'(R_TABLE[4*s +: 4]);
      next = 1;
      for (int x = 0; x < 12; x++) begin
        if (x == s || x == p || (LANES == 4 && x == q)) begin
          table_bits[(12*s + x)*4 +: 4] = 4'd15;
        end else if (x == r) begin
          table_bits[(12*s + x)*4 +: 4] = 4'd14;
        end else begin
          table_bits[(12*s + x)*4 +: 4] = 4'(next);
          next = next + 1;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [575:0] GROUP_SOURCE = group_source_table();

  // Stage decode
  function automatic logic [11:0] one_hot(input logic [3:0] bit_index);
    return 12'd1 << bit_index;
  endfunction

  function automatic logic [11:0] stage_mask(input logic [3:0] stage, input logic spectral);
    logic [11:0] mask;
    mask = one_hot(stage) | one_hot(P_TABLE[4*stage +: 4]);
    if (LANES == 4) begin
      mask = mask | one_hot(Q_TABLE[4*stage +: 4]);
    end
    return spectral ? 12'h001 : mask;
  endfunction

  // A point of lane `lane`. In stages that stay in one half the p bit picks
  // the half, so it is flipped by the half of the base address.
  function automatic logic [11:0] lane_address(input int lane, input logic [11:0] base,
                                               input logic [3:0] stage, input logic spectral);
    logic own_half;
    logic [3:0] base_bank;
    logic p_value;
    logic q_value;
    logic [11:0] address;
    own_half = (stage[1:0] != 2'd3);
    base_bank = bank_of(base);
    if (LANES == 4) begin
      p_value = lane[1] ^ (own_half & base_bank[3]);
      q_value = lane[0];
    end else begin
      p_value = lane[0] ^ (own_half & base_bank[3]);
      q_value = 1'b0;
    end
    address = base;
    if (p_value) begin
      address = address | one_hot(P_TABLE[4*stage +: 4]);
    end
    if (q_value) begin
      address = address | one_hot(Q_TABLE[4*stage +: 4]);
    end
    return spectral ? base : address;
  endfunction

  function automatic logic [11:0] partner_address(input logic [11:0] address,
                                                  input logic [3:0] stage, input logic spectral);
    return address | (spectral ? 12'h001 : one_hot(stage));
  endfunction

  function automatic logic [11:0] twiddle_index(input logic [11:0] address, input logic [3:0] stage);
    logic [22:0] shifted;
    shifted = {address & (one_hot(stage) - 12'd1), 11'd0} >> stage;
    return shifted[11:0];
  endfunction

  // Counters
  logic        fft_run;
  logic        draining;
  logic [3:0]  stage;
  logic [10:0] group;
  logic [3:0]  drain_count;
  logic        spectral_run;
  logic        spectral_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_run <= 1'b0;
      draining <= 1'b0;
      stage <= '0;
      group <= '0;
      drain_count <= '0;
      fft_done <= 1'b0;
      spectral_run <= 1'b0;
    end else if (start) begin
      fft_run <= 1'b1;
      draining <= 1'b0;
      stage <= '0;
      group <= '0;
    end else if (fft_run && !draining) begin
      if (group == 11'(GROUPS - 1)) begin
        draining <= 1'b1;
        drain_count <= 4'(LATENCY - 1);
        group <= '0;
      end else begin
        group <= group + 11'd1;
      end
    end else if (fft_run) begin
      if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end else if (stage == 4'd11) begin
        draining <= 1'b0;
        fft_run <= 1'b0;
        fft_done <= 1'b1;
      end else begin
        draining <= 1'b0;
        stage <= stage + 4'd1;
      end
    end else if (spec_go && fft_done) begin
      fft_done <= 1'b0;
      spectral_run <= 1'b1;
      group <= '0;
    end else if (spectral_run) begin
      group <= group + 11'd1;
      if (group == 11'd2047) begin
        spectral_run <= 1'b0;
      end
    end
  end

  // Group base address
  logic [11:0] stage_base [12];
  logic [11:0] fft_base;
  logic [11:0] issue_base;
  logic        issue_fft;
  logic        issue_spectral;

  for (genvar s = 0; s < 12; s++) begin : g_stage
    localparam int R = int'(R_TABLE[4*s +: 4]);
    for (genvar x = 0; x < 12; x++) begin : g_bit
      localparam logic [3:0] SOURCE = GROUP_SOURCE[(12*s + x)*4 +: 4];
      if (SOURCE == 4'd15) begin : g_zero
        assign stage_base[s][x] = 1'b0;
      end else if (SOURCE == 4'd14) begin : g_parity
        assign stage_base[s][x] = group[0] ^ stage_base[s][R+4] ^ stage_base[s][R+8];
      end else begin : g_group
        assign stage_base[s][x] = group[SOURCE];
      end
    end
  end

  always_comb begin
    fft_base = '0;
    for (int s = 0; s < 12; s++) begin
      if (stage == 4'(s)) begin
        fft_base = fft_base | stage_base[s];
      end
    end
  end

  assign issue_fft = fft_run && !draining;
  assign issue_spectral = spectral_run;
  assign issue_base = issue_spectral ? {~group[10], group[9:0], 1'b0} : fft_base;

  // Delay line, tap k is seen k cycles after the counters
  logic [LATENCY:1] tap_fft;
  logic [4:1]       tap_spectral;
  logic [3:0]       tap_stage [1:LATENCY];
  logic [11:0]      tap_base [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_fft <= '0;
      tap_spectral <= '0;
    end else begin
      tap_fft <= {tap_fft[LATENCY-1:1], issue_fft};
      tap_spectral <= {tap_spectral[3:1], issue_spectral};
    end
  end

  always_ff @(posedge clk) begin
    tap_stage[1] <= stage;
    tap_base[1] <= issue_base;
    for (int k = 2; k <= LATENCY; k++) begin
      tap_stage[k] <= tap_stage[k-1];
      tap_base[k] <= tap_base[k-1];
    end
  end

  // Read command, one cycle before the bank access
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_fft || issue_spectral;
    end
    read_mask <= stage_mask(stage, issue_spectral);
  end

  assign read_base = tap_base[1];

  // Twiddle word, read one cycle after the banks
  logic [11:0] group_twiddle;

  assign group_twiddle = twiddle_index(tap_base[2], tap_stage[2]);

  always_ff @(posedge clk) begin
    twiddle_address <= group_twiddle[7:0];
  end

  assign twiddle_read = tap_fft[3];

  // Read mux selects
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_bank_a[lane] <= bank_of(lane_address(lane, tap_base[3], tap_stage[3], tap_spectral[3]));
      read_bank_b[lane] <= bank_of(partner_address(lane_address(lane, tap_base[3], tap_stage[3], tap_spectral[3]),
                                                   tap_stage[3], tap_spectral[3]));
    end
  end

  // Twiddle entry and quadrant of each lane, bin half
  logic [11:0] lane_twiddle [LANES];
  logic [11:0] base_twiddle;
  logic [3:0]  bin_bank;

  assign base_twiddle = twiddle_index(tap_base[4], tap_stage[4]);
  assign bin_bank = bank_of(tap_base[4]);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_twiddle[lane] = twiddle_index(lane_address(lane, tap_base[4], tap_stage[4], 1'b0), tap_stage[4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      twiddle_entry[lane] <= lane_twiddle[lane][9:8];
      twiddle_quadrant[lane] <= lane_twiddle[lane][10];
    end
    bin_half <= bin_bank[3];
  end

  // Bins
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      spectral_done <= 1'b0;
    end else begin
      bin_valid <= tap_spectral[4];
      spectral_done <= tap_spectral[4] && tap_base[4] == 12'h7FE;
    end
    bin_index <= tap_base[4] ^ 12'h800;
  end

  // Write command, LATENCY cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= tap_fft[LATENCY];
    end
    write_base <= tap_base[LATENCY];
    write_mask <= stage_mask(tap_stage[LATENCY], 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_bank_a[lane] <= bank_of(lane_address(lane, tap_base[LATENCY], tap_stage[LATENCY], 1'b0));
      write_bank_b[lane] <= bank_of(partner_address(lane_address(lane, tap_base[LATENCY], tap_stage[LATENCY], 1'b0),
                                                    tap_stage[LATENCY], 1'b0));
    end
  end

  // Phase
  always_ff @(posedge clk) begin
    if (rst) begin
      spectral_busy <= 1'b0;
    end else if (spec_go && fft_done) begin
      spectral_busy <= 1'b1;
    end else if (spectral_done) begin
      spectral_busy <= 1'b0;
    end
  end

  assign fft_running = fft_run;
  assign phase = {fft_done | spectral_busy, fft_run};

  // Bank and twiddle checks
  function automatic logic banks_distinct(input logic [LANES-1:0][3:0] bank_a,
                                          input logic [LANES-1:0][3:0] bank_b);
    logic [15:0] seen;
    logic        distinct;
    seen = '0;
    distinct = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      distinct = distinct & !seen[bank_a[lane]];
      seen[bank_a[lane]] = 1'b1;
      distinct = distinct & !seen[bank_b[lane]];
      seen[bank_b[lane]] = 1'b1;
    end
    return distinct;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst && tap_fft[4]) begin
      assert (banks_distinct(read_bank_a, read_bank_b));
    end
    if (!rst && write_valid) begin
      assert (banks_distinct(write_bank_a, write_bank_b));
    end
    if (!rst && tap_fft[4]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (lane_twiddle[lane][7:0] == base_twiddle[7:0]);
      end
    end
  end

endmodule
