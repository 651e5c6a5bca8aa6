// The FFT core holds one sub-band in sixteen banks and takes it through three
// phases: load (the apodizer writes two windowed points per beat), FFT (twelve
// stages of LANES butterflies per cycle behind the two crossbar halves) and
// spectral read (two bins per cycle for the back end). Lane l sits in bank
// half l / (LANES / 2). The lanes and the apodizer run on gated clocks, the
// banks, crossbar, sequencer and tables on the free clock.
module ppe_fft_core #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic [63:0]  ld_data,
  output logic         ld_ready,

  output logic         fft_done,
  input  logic         spec_go,
  output logic         bin_valid,
  output logic [11:0]  bin_index,
  output logic [63:0]  bin_even,
  output logic [63:0]  bin_odd,
  output logic [1:0]   phase,

  input  logic         tw_req,
  input  logic [7:0]   tw_addr,
  output logic [127:0] tw_data,

  input  logic         tbl_req,
  input  logic         tbl_twiddle,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_ack,
  output logic [127:0] tbl_rdata
);

  localparam int HALF_LANES = LANES / 2;

  // Load control
  logic        beat_accept;
  logic [10:0] beat_count;
  logic [10:0] beat_index;
  logic        loaded;
  logic        spectral_done;

  assign beat_accept = ld_valid && ld_ready;
  assign beat_index = ld_first ? 11'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      loaded <= 1'b0;
      ld_ready <= 1'b0;
    end else begin
      if (beat_accept) begin
        beat_count <= beat_index + 11'd1;
      end
      if (beat_accept && beat_index == 11'd2047) begin
        loaded <= 1'b1;
        ld_ready <= 1'b0;
      end else if (spectral_done) begin
        loaded <= 1'b0;
        ld_ready <= 1'b1;
      end else begin
        ld_ready <= !loaded;
      end
    end
  end

  // Clock gates
  logic apodizer_clk;
  logic lane_clk;
  logic apodizer_busy;
  logic fft_running;

  ppe_clock_gate u_apodizer_gate (
    .clk     (clk),
    .enable  (beat_accept || apodizer_busy),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (apodizer_clk)
  );

  ppe_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (fft_running),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // Apodizer
  logic             window_read;
  logic [7:0]       window_address;
  logic [127:0]     window_word;
  logic [1:0][35:0] apodizer_point;
  logic             apodizer_write;
  logic             apodizer_last;
  logic [11:0]      apodizer_base;

  ppe_apodizer u_apodizer (
    .clk            (apodizer_clk),
    .control_clk    (clk),
    .rst            (rst),
    .beat_valid     (beat_accept),
    .beat_index     (beat_index),
    .beat_data      (ld_data),
    .window_read    (window_read),
    .window_address (window_address),
    .window_word    (window_word),
    .point          (apodizer_point),
    .write_valid    (apodizer_write),
    .write_last     (apodizer_last),
    .write_base     (apodizer_base),
    .busy           (apodizer_busy)
  );

  // Sequencer
  logic                  read_valid;
  logic [11:0]           read_base;
  logic [11:0]           read_mask;
  logic [LANES-1:0][3:0] read_bank_a;
  logic [LANES-1:0][3:0] read_bank_b;
  logic                  fft_write;
  logic [11:0]           fft_write_base;
  logic [11:0]           fft_write_mask;
  logic [LANES-1:0][3:0] write_bank_a;
  logic [LANES-1:0][3:0] write_bank_b;
  logic                  fft_twiddle_read;
  logic [7:0]            fft_twiddle_address;
  logic [LANES-1:0][1:0] twiddle_entry;
  logic [LANES-1:0]      twiddle_quadrant;
  logic                  bin_half;
  logic                  next_bin_valid;
  logic [11:0]           next_bin_index;

  ppe_fft_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .start            (apodizer_last),
    .spec_go          (spec_go),
    .fft_running      (fft_running),
    .fft_done         (fft_done),
    .phase            (phase),
    .spectral_done    (spectral_done),
    .read_valid       (read_valid),
    .read_base        (read_base),
    .read_mask        (read_mask),
    .read_bank_a      (read_bank_a),
    .read_bank_b      (read_bank_b),
    .write_valid      (fft_write),
    .write_base       (fft_write_base),
    .write_mask       (fft_write_mask),
    .write_bank_a     (write_bank_a),
    .write_bank_b     (write_bank_b),
    .twiddle_read     (fft_twiddle_read),
    .twiddle_address  (fft_twiddle_address),
    .twiddle_entry    (twiddle_entry),
    .twiddle_quadrant (twiddle_quadrant),
    .bin_half         (bin_half),
    .bin_valid        (next_bin_valid),
    .bin_index        (next_bin_index)
  );

  // Write command, apodizer or FFT
  logic        write_valid;
  logic [11:0] write_base;
  logic [11:0] write_mask;

  assign write_valid = apodizer_write || fft_write;
  assign write_base = apodizer_write ? apodizer_base : fft_write_base;
  assign write_mask = apodizer_write ? 12'h800 : fft_write_mask;

  // Tables
  logic [127:0] twiddle_word;

  ppe_tables u_tables (
    .clk                 (clk),
    .rst                 (rst),
    .window_read         (window_read),
    .window_address      (window_address),
    .window_word         (window_word),
    .fft_twiddle_read    (fft_twiddle_read),
    .fft_twiddle_address (fft_twiddle_address),
    .twiddle_word        (twiddle_word),
    .tw_req              (tw_req),
    .tw_addr             (tw_addr),
    .tbl_req             (tbl_req),
    .tbl_twiddle         (tbl_twiddle),
    .tbl_we              (tbl_we),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata)
  );

  assign tw_data = twiddle_word;

  // Crossbar halves and banks
  logic [1:0][HALF_LANES-1:0][63:0] near_a;
  logic [1:0][HALF_LANES-1:0][63:0] near_b;
  logic [1:0][HALF_LANES-1:0]       a_from_far;
  logic [1:0][HALF_LANES-1:0]       b_from_far;
  logic [1:0][HALF_LANES-1:0][63:0] far_read;
  logic [1:0][HALF_LANES-1:0][63:0] lane_out_a;
  logic [1:0][HALF_LANES-1:0][63:0] lane_out_b;
  logic [1:0][HALF_LANES-1:0][63:0] lane_out_far;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0]       bank_ce;
    logic [7:0]       bank_we;
    logic [7:0][7:0]  bank_address;
    logic [7:0][63:0] bank_wdata;
    logic [7:0][63:0] bank_rdata;

    ppe_crossbar #(
      .LANES (LANES),
      .HALF  (h)
    ) u_crossbar (
      .clk            (clk),
      .rst            (rst),
      .read_valid     (read_valid),
      .read_base      (read_base),
      .read_mask      (read_mask),
      .read_bank_a    (read_bank_a),
      .read_bank_b    (read_bank_b),
      .write_valid    (write_valid),
      .write_apodizer (apodizer_write),
      .write_base     (write_base),
      .write_mask     (write_mask),
      .write_bank_a   (write_bank_a),
      .write_bank_b   (write_bank_b),
      .apodizer_point (apodizer_point[h]),
      .lane_out_a     (lane_out_a[h]),
      .lane_out_b     (lane_out_b[h]),
      .far_out        (lane_out_far[1-h]),
      .bank_ce        (bank_ce),
      .bank_we        (bank_we),
      .bank_address   (bank_address),
      .bank_wdata     (bank_wdata),
      .bank_rdata     (bank_rdata),
      .near_a         (near_a[h]),
      .near_b         (near_b[h]),
      .a_from_far     (a_from_far[h]),
      .b_from_far     (b_from_far[h]),
      .far_read       (far_read[h])
    );

    for (genvar j = 0; j < 8; j++) begin : g_bank
      ppe_sram_256x64 u_bank (
        .clk   (clk),
        .ce    (bank_ce[j]),
        .we    (bank_we[j]),
        .addr  (bank_address[j]),
        .wdata (bank_wdata[j]),
        .rdata (bank_rdata[j])
      );
    end

    // Butterfly lanes beside this half
    for (genvar m = 0; m < HALF_LANES; m++) begin : g_lane
      ppe_butterfly u_lane (
        .clk              (lane_clk),
        .near_a           (near_a[h][m]),
        .near_b           (near_b[h][m]),
        .far_data         (far_read[1-h][m]),
        .a_from_far       (a_from_far[h][m]),
        .b_from_far       (b_from_far[h][m]),
        .twiddle_word     (twiddle_word),
        .twiddle_entry    (twiddle_entry[h*HALF_LANES+m]),
        .twiddle_quadrant (twiddle_quadrant[h*HALF_LANES+m]),
        .out_a            (lane_out_a[h][m]),
        .out_b            (lane_out_b[h][m]),
        .out_far          (lane_out_far[h][m])
      );
    end
  end

  // Bins, registered at the top of the channels
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= next_bin_valid;
    end
    if (next_bin_valid) begin
      bin_index <= next_bin_index;
      bin_even <= near_a[bin_half][0];
      bin_odd <= near_b[bin_half][0];
    end
  end

endmodule
