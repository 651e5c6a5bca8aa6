// Arosa-PPE top level
module arosa_ppe #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        sb_in_valid,
  input  logic [63:0] sb_in_data,
  input  logic [8:0]  sb_in_tag,
  output logic        sb_in_ready,

  output logic        sb_out_valid,
  output logic [63:0] sb_out_data,
  output logic [8:0]  sb_out_tag,
  input  logic        sb_out_ready,

  input  logic        cfg_in_req,
  input  logic        cfg_in_we,
  input  logic [31:0] cfg_in_addr,
  input  logic [31:0] cfg_in_wdata,
  output logic        cfg_in_ack,
  output logic [31:0] cfg_in_rdata,

  output logic        cfg_out_req,
  output logic        cfg_out_we,
  output logic [31:0] cfg_out_addr,
  output logic [31:0] cfg_out_wdata,
  input  logic        cfg_out_ack,
  input  logic [31:0] cfg_out_rdata,

  output logic        pk_valid,
  output logic [63:0] pk_data,
  input  logic        pk_ready,

  input  logic        scan_en,
  // Scan chains are stitched after synthesis, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // Resets
  logic port_rst;
  logic rst;
  logic cfg_port_rst;
  logic cfg_rst;

  ppe_reset_sync u_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .port_rst (port_rst),
    .rst      (rst)
  );

  ppe_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .reset_n  (cfg_rst_n),
    .port_rst (cfg_port_rst),
    .rst      (cfg_rst)
  );

  // Stream port
  logic        filter_enable;
  logic [8:0]  tag_match;
  logic [8:0]  tag_mask;
  logic        ld_valid;
  logic        ld_first;
  logic [63:0] ld_data;
  logic        ld_ready;
  logic        load_start;
  logic        load_complete;
  logic        loading;
  logic [8:0]  load_tag;

  ppe_stream_port u_stream_port (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .sb_in_valid   (sb_in_valid),
    .sb_in_data    (sb_in_data),
    .sb_in_tag     (sb_in_tag),
    .sb_in_ready   (sb_in_ready),
    .sb_out_valid  (sb_out_valid),
    .sb_out_data   (sb_out_data),
    .sb_out_tag    (sb_out_tag),
    .sb_out_ready  (sb_out_ready),
    .filter_enable (filter_enable),
    .tag_match     (tag_match),
    .tag_mask      (tag_mask),
    .ld_valid      (ld_valid),
    .ld_first      (ld_first),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready),
    .load_start    (load_start),
    .load_complete (load_complete),
    .loading       (loading),
    .load_tag      (load_tag)
  );

  // Register port
  logic        local_req;
  logic        local_we;
  logic [27:0] local_addr;
  logic [31:0] local_wdata;
  logic [3:0]  local_epoch;
  logic [3:0]  epoch_cfg;
  logic        local_ack;
  logic [31:0] local_rdata;

  ppe_cfg_chain u_cfg_chain (
    .cfg_clk       (cfg_clk),
    .rst           (cfg_rst),
    .port_rst      (cfg_port_rst),
    .cfg_in_req    (cfg_in_req),
    .cfg_in_we     (cfg_in_we),
    .cfg_in_addr   (cfg_in_addr),
    .cfg_in_wdata  (cfg_in_wdata),
    .cfg_in_ack    (cfg_in_ack),
    .cfg_in_rdata  (cfg_in_rdata),
    .cfg_out_req   (cfg_out_req),
    .cfg_out_we    (cfg_out_we),
    .cfg_out_addr  (cfg_out_addr),
    .cfg_out_wdata (cfg_out_wdata),
    .cfg_out_ack   (cfg_out_ack),
    .cfg_out_rdata (cfg_out_rdata),
    .local_req     (local_req),
    .local_we      (local_we),
    .local_addr    (local_addr),
    .local_wdata   (local_wdata),
    .local_epoch   (local_epoch),
    .local_ack     (local_ack),
    .local_rdata   (local_rdata),
    .clk_epoch     (epoch_cfg)
  );

  logic        access_valid;
  logic        access_we;
  logic [27:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [3:0]  access_epoch;
  logic        access_replay;
  logic        access_requested;
  logic [3:0]  epoch;
  logic [3:0]  epoch_next;
  logic        epoch_step;
  logic        epoch_zero;
  logic [31:0] access_rdata;

  ppe_cfg_cdc u_cfg_cdc (
    .clk           (clk),
    .rst           (rst),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .request       (local_req),
    .request_we    (local_we),
    .request_addr  (local_addr),
    .request_wdata (local_wdata),
    .request_epoch (local_epoch),
    .acknowledge   (local_ack),
    .response_data (local_rdata),
    .epoch_cfg     (epoch_cfg),
    .access_valid  (access_valid),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_epoch  (access_epoch),
    .access_replay (access_replay),
    .access_requested (access_requested),
    .epoch         (epoch),
    .epoch_next    (epoch_next),
    .epoch_step    (epoch_step),
    .epoch_zero    (epoch_zero),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  // Register file
  logic         fft_done;
  logic         spec_go;
  logic         bin_valid;
  logic [11:0]  bin_index;
  logic [63:0]  bin_even;
  logic [63:0]  bin_odd;
  logic [1:0]   phase;
  logic         tw_req;
  logic [7:0]   tw_addr;
  logic [127:0] tw_data;
  logic         tbl_req;
  logic         tbl_twiddle;
  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [127:0] tbl_wdata;
  logic         tbl_ack;
  logic [127:0] tbl_rdata;

  logic [8:0]   live_tag;
  logic         live_mode;
  logic [3:0]   live_k;
  logic [31:0]  live_noise_init;
  logic [31:0]  live_noise_min;
  logic [31:0]  live_c0;
  logic [31:0]  live_c1;
  logic [31:0]  live_c2;
  logic [23:0]  live_q_re;
  logic [23:0]  live_q_im;
  logic         live_cal_set;
  logic [31:0]  cal_a0;
  logic [31:0]  cal_b0;
  logic [31:0]  cal_a1;
  logic [31:0]  cal_b1;
  logic [1:0]   cal_in_use;
  logic         closed;
  logic [11:0]  dropped;

  ppe_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk             (clk),
    .rst             (rst),
    .access_valid    (access_valid),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_epoch    (access_epoch),
    .access_replay   (access_replay),
    .access_requested (access_requested),
    .epoch_next      (epoch_next),
    .epoch_step      (epoch_step),
    .epoch_zero      (epoch_zero),
    .filter_enable   (filter_enable),
    .tag_match       (tag_match),
    .tag_mask        (tag_mask),
    .load_start      (load_start),
    .load_complete   (load_complete),
    .loading         (loading),
    .load_tag        (load_tag),
    .phase           (phase),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .tbl_req         (tbl_req),
    .tbl_twiddle     (tbl_twiddle),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .live_tag        (live_tag),
    .live_mode       (live_mode),
    .live_k          (live_k),
    .live_noise_init (live_noise_init),
    .live_noise_min  (live_noise_min),
    .live_c0         (live_c0),
    .live_c1         (live_c1),
    .live_c2         (live_c2),
    .live_q_re       (live_q_re),
    .live_q_im       (live_q_im),
    .live_cal_set    (live_cal_set),
    .cal_a0          (cal_a0),
    .cal_b0          (cal_b0),
    .cal_a1          (cal_a1),
    .cal_b1          (cal_b1),
    .cal_in_use      (cal_in_use),
    .closed          (closed),
    .dropped         (dropped)
  );

  // FFT core
  ppe_fft_core #(
    .LANES (LANES)
  ) u_fft_core (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_first    (ld_first),
    .ld_data     (ld_data),
    .ld_ready    (ld_ready),
    .fft_done    (fft_done),
    .spec_go     (spec_go),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_even    (bin_even),
    .bin_odd     (bin_odd),
    .phase       (phase),
    .tw_req      (tw_req),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .tbl_req     (tbl_req),
    .tbl_twiddle (tbl_twiddle),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

  // Back end
  ppe_back_end u_back_end (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .scan_en         (scan_en),
    .fft_done        (fft_done),
    .spec_go         (spec_go),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_even        (bin_even),
    .bin_odd         (bin_odd),
    .tw_req          (tw_req),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .live_tag        (live_tag),
    .live_mode       (live_mode),
    .live_k          (live_k),
    .live_noise_init (live_noise_init),
    .live_noise_min  (live_noise_min),
    .live_c0         (live_c0),
    .live_c1         (live_c1),
    .live_c2         (live_c2),
    .live_q_re       (live_q_re),
    .live_q_im       (live_q_im),
    .live_cal_set    (live_cal_set),
    .cal_a0          (cal_a0),
    .cal_b0          (cal_b0),
    .cal_a1          (cal_a1),
    .cal_b1          (cal_b1),
    .cal_in_use      (cal_in_use),
    .closed          (closed),
    .dropped         (dropped),
    .pk_valid        (pk_valid),
    .pk_data         (pk_data),
    .pk_ready        (pk_ready)
  );

endmodule
