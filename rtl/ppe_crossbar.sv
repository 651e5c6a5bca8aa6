// One half of the bank crossbar: eight banks (bank bit 3 = HALF), the read
// muxes of the lanes beside it and the far muxes of the other half's lanes.
// Every bank works out from the broadcast read and write commands whether it
// holds a point of the group and at which word, then takes its write data by
// comparing its own index with the bank of each lane point. Read data is
// registered at the macros, after the muxes and again in the lane, and write
// data once here, so a far point has a full cycle to cross the middle.
module ppe_crossbar #(
  parameter int LANES = 4,
  parameter int HALF = 0
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       read_valid,
  input  logic [11:0]                read_base,
  input  logic [11:0]                read_mask,
  input  logic [LANES-1:0][3:0]      read_bank_a,
  input  logic [LANES-1:0][3:0]      read_bank_b,

  input  logic                       write_valid,
  input  logic                       write_apodizer,
  input  logic [11:0]                write_base,
  input  logic [11:0]                write_mask,
  input  logic [LANES-1:0][3:0]      write_bank_a,
  input  logic [LANES-1:0][3:0]      write_bank_b,

  input  logic [35:0]                apodizer_point,
  input  logic [LANES/2-1:0][63:0]   lane_out_a,
  input  logic [LANES/2-1:0][63:0]   lane_out_b,
  input  logic [LANES/2-1:0][63:0]   far_out,

  output logic [7:0]                 bank_ce,
  output logic [7:0]                 bank_we,
  output logic [7:0][7:0]            bank_address,
  output logic [7:0][63:0]           bank_wdata,
  input  logic [7:0][63:0]           bank_rdata,

  output logic [LANES/2-1:0][63:0]   near_a,
  output logic [LANES/2-1:0][63:0]   near_b,
  output logic [LANES/2-1:0]         a_from_far,
  output logic [LANES/2-1:0]         b_from_far,
  output logic [LANES/2-1:0][63:0]   far_read
);

  localparam int HALF_LANES = LANES / 2;
  localparam int OWN = HALF * HALF_LANES;
  localparam int OTHER = (1 - HALF) * HALF_LANES;

  function automatic logic [3:0] bank_of(input logic [11:0] address);
    return address[3:0] ^ address[7:4] ^ address[11:8];
  endfunction

  function automatic logic [3:0] residues(input logic [11:0] mask);
    return mask[3:0] | mask[7:4] | mask[11:8];
  endfunction

  // Bank decode
  logic [3:0] read_bank;
  logic [3:0] write_bank;
  logic [3:0] read_residues;
  logic [3:0] write_residues;
  logic [7:0] read_hit;
  logic [7:0] write_hit;
  logic [7:0] read_word [8];
  logic [7:0] write_word [8];

  assign read_bank = bank_of(read_base);
  assign write_bank = bank_of(write_base);
  assign read_residues = residues(read_mask);
  assign write_residues = residues(write_mask);

  for (genvar j = 0; j < 8; j++) begin : g_decode
    localparam logic [3:0] BANK = 4'(8 * HALF + j);
    logic [3:0] read_offset;
    logic [3:0] write_offset;

    assign read_offset = read_bank ^ BANK;
    assign write_offset = write_bank ^ BANK;
    assign read_hit[j] = read_valid && (read_offset & ~read_residues) == 4'd0;
    assign write_hit[j] = write_valid && (write_offset & ~write_residues) == 4'd0;
    assign read_word[j] = read_base[11:4] | (read_mask[11:4] & {read_offset, read_offset});
    assign write_word[j] = write_base[11:4] | (write_mask[11:4] & {write_offset, write_offset});
  end

  // Write data registers
  logic [HALF_LANES-1:0][63:0] own_a_data;
  logic [HALF_LANES-1:0][63:0] own_b_data;
  logic [HALF_LANES-1:0][63:0] far_data;
  logic [35:0]                 apodizer_data;
  logic [63:0]                 apodizer_extended;

  always_ff @(posedge clk) begin
    own_a_data <= lane_out_a;
    own_b_data <= lane_out_b;
    far_data <= far_out;
    apodizer_data <= apodizer_point;
  end

  assign apodizer_extended = {{14{apodizer_data[35]}}, apodizer_data[35:18], {14{apodizer_data[17]}}, apodizer_data[17:0]};

  // Write data select
  logic [63:0] write_data [8];

  for (genvar j = 0; j < 8; j++) begin : g_write
    localparam logic [3:0] BANK = 4'(8 * HALF + j);
    logic [HALF_LANES-1:0] hit_a;
    logic [HALF_LANES-1:0] hit_b;
    logic [HALF_LANES-1:0] hit_far;
    logic [3*HALF_LANES-1:0] hits;

    always_comb begin
      for (int m = 0; m < HALF_LANES; m++) begin
        hit_a[m] = !write_apodizer && write_bank_a[OWN+m] == BANK;
        hit_b[m] = !write_apodizer && write_bank_b[OWN+m] == BANK;
        hit_far[m] = !write_apodizer && (write_bank_a[OTHER+m] == BANK || write_bank_b[OTHER+m] == BANK);
      end
    end

    always_comb begin
      write_data[j] = {64{write_apodizer}} & apodizer_extended;
      for (int m = 0; m < HALF_LANES; m++) begin
        write_data[j] = write_data[j] | ({64{hit_a[m]}} & own_a_data[m]);
        write_data[j] = write_data[j] | ({64{hit_b[m]}} & own_b_data[m]);
        write_data[j] = write_data[j] | ({64{hit_far[m]}} & far_data[m]);
      end
    end

    // A written bank must get exactly one lane point
    assign hits = {hit_a, hit_b, hit_far};

    always_ff @(posedge clk) begin
      if (!rst && write_hit[j] && !write_apodizer) begin
        assert (hits != '0 && (hits & (hits - 1'b1)) == '0);
      end
    end
  end

  // Bank input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_hit | write_hit;
      bank_we <= write_hit;
    end
    for (int j = 0; j < 8; j++) begin
      if (read_hit[j] || write_hit[j]) begin
        bank_address[j] <= write_hit[j] ? write_word[j] : read_word[j];
      end
      if (write_hit[j]) begin
        bank_wdata[j] <= write_data[j];
      end
    end
  end

  // A bank is read or written in one cycle, never both
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((read_hit & write_hit) == 8'd0);
    end
  end

  // Read data registers at the macros
  // A bank's read data arrives in the cycle after its read, and its register loads only then.
  logic [7:0]  read_pending;
  logic [63:0] read_data [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_ce & ~bank_we;
    end
    for (int j = 0; j < 8; j++) begin
      if (read_pending[j]) begin
        read_data[j] <= bank_rdata[j];
      end
    end
  end

  // Near muxes for this half's lanes, far muxes for the other half's
  always_ff @(posedge clk) begin
    for (int m = 0; m < HALF_LANES; m++) begin
      near_a[m] <= read_data[read_bank_a[OWN+m][2:0]];
      near_b[m] <= read_data[read_bank_b[OWN+m][2:0]];
      a_from_far[m] <= read_bank_a[OWN+m][3] != 1'(HALF);
      b_from_far[m] <= read_bank_b[OWN+m][3] != 1'(HALF);
      if (read_bank_a[OTHER+m][3] == 1'(HALF)) begin
        far_read[m] <= read_data[read_bank_a[OTHER+m][2:0]];
      end else begin
        far_read[m] <= read_data[read_bank_b[OTHER+m][2:0]];
      end
    end
  end

endmodule
