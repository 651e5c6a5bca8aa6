// Back end: spectral stage, peak detector, peak list, tag queue, interpolator and peak port
module ppe_back_end (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         fft_done,
  output logic         spec_go,
  input  logic         bin_valid,
  input  logic [11:0]  bin_index,
  input  logic [63:0]  bin_even,
  input  logic [63:0]  bin_odd,
  output logic         tw_req,
  output logic [7:0]   tw_addr,
  input  logic [127:0] tw_data,
  input  logic [8:0]   live_tag,
  input  logic         live_mode,
  input  logic [3:0]   live_k,
  input  logic [31:0]  live_noise_init,
  input  logic [31:0]  live_noise_min,
  input  logic [31:0]  live_c0,
  input  logic [31:0]  live_c1,
  input  logic [31:0]  live_c2,
  input  logic [23:0]  live_q_re,
  input  logic [23:0]  live_q_im,
  input  logic         live_cal_set,
  input  logic [31:0]  cal_a0,
  input  logic [31:0]  cal_b0,
  input  logic [31:0]  cal_a1,
  input  logic [31:0]  cal_b1,
  output logic [1:0]   cal_in_use,
  output logic         closed,
  output logic [11:0]  dropped,
  output logic         pk_valid,
  output logic [63:0]  pk_data,
  input  logic         pk_ready
);

  logic        spectral_clk;
  logic        interpolator_clk;
  logic        spectral_active;
  logic        detector_busy;
  logic        interpolator_busy;
  logic        start_room;
  logic        peak_room;
  logic        tag_room;
  logic [3:0]  shift;
  logic [31:0] noise_init;
  logic [31:0] noise_min;
  logic        value_valid;
  logic [39:0] value_even;
  logic        clamped_even;
  logic [39:0] value_odd;
  logic        clamped_odd;
  logic        push;
  logic [63:0] push_data;
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_take;
  logic [8:0]  front_tag;
  logic        front_cal_set;
  logic        front_advance;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_room;
  logic        record_closing;
  logic [11:0] record_dropped;
  logic        tag_pop;
  logic        spectral_room;
  logic        start;

  // Clock gates
  ppe_clock_gate u_spectral_gate (
    .clk     (clk),
    .enable  (fft_done || spectral_active || detector_busy),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (spectral_clk)
  );

  ppe_clock_gate u_interpolator_gate (
    .clk     (clk),
    .enable  (interpolator_busy),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (interpolator_clk)
  );

  // A spectral phase needs one free list entry, tag queue room and the last closing entry stored
  assign spectral_room = start_room && tag_room && !detector_busy;

  ppe_spectral u_spectral (
    .clk              (spectral_clk),
    .control_clk      (clk),
    .rst              (rst),
    .fft_done         (fft_done),
    .room             (spectral_room),
    .spec_go          (spec_go),
    .start            (start),
    .active           (spectral_active),
    .live_tag         (live_tag),
    .live_mode        (live_mode),
    .live_k           (live_k),
    .live_noise_init  (live_noise_init),
    .live_noise_min   (live_noise_min),
    .live_c0          (live_c0),
    .live_c1          (live_c1),
    .live_c2          (live_c2),
    .live_q_re        (live_q_re),
    .live_q_im        (live_q_im),
    .shift            (shift),
    .noise_init       (noise_init),
    .noise_min        (noise_min),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_even         (bin_even),
    .bin_odd          (bin_odd),
    .tw_req           (tw_req),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .out_valid        (value_valid),
    .out_value_even   (value_even),
    .out_clamped_even (clamped_even),
    .out_value_odd    (value_odd),
    .out_clamped_odd  (clamped_odd)
  );

  ppe_peak_detector u_detector (
    .clk          (spectral_clk),
    .control_clk  (clk),
    .rst          (rst),
    .start        (start),
    .shift        (shift),
    .noise_init   (noise_init),
    .noise_min    (noise_min),
    .bin_valid    (value_valid),
    .value_even   (value_even),
    .clamped_even (clamped_even),
    .value_odd    (value_odd),
    .clamped_odd  (clamped_odd),
    .peak_room    (peak_room),
    .push         (push),
    .push_data    (push_data),
    .busy         (detector_busy)
  );

  ppe_peak_list u_peak_list (
    .clk         (clk),
    .rst         (rst),
    .push        (push),
    .push_data   (push_data),
    .peak_room   (peak_room),
    .start_room  (start_room),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_take  (entry_take)
  );

  ppe_tag_queue u_tag_queue (
    .clk           (clk),
    .rst           (rst),
    .push          (start),
    .push_tag      (live_tag),
    .push_cal_set  (live_cal_set),
    .front_advance (front_advance),
    .front_tag     (front_tag),
    .front_cal_set (front_cal_set),
    .pop           (tag_pop),
    .room          (tag_room),
    .cal_in_use    (cal_in_use)
  );

  ppe_interpolator u_interpolator (
    .clk            (interpolator_clk),
    .control_clk    (clk),
    .rst            (rst),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_take     (entry_take),
    .front_tag      (front_tag),
    .front_cal_set  (front_cal_set),
    .front_advance  (front_advance),
    .cal_a0         (cal_a0),
    .cal_b0         (cal_b0),
    .cal_a1         (cal_a1),
    .cal_b1         (cal_b1),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_room    (record_room),
    .record_closing (record_closing),
    .record_dropped (record_dropped),
    .busy           (interpolator_busy)
  );

  assign tag_pop = record_valid && record_closing;

  ppe_peak_port u_peak_port (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_room  (record_room),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_ready     (pk_ready)
  );

  // Closing pulse for the sub-band and drop counters
  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
    end else begin
      closed <= tag_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      dropped <= record_dropped;
    end
  end

endmodule
