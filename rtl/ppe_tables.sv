// Window and twiddle SRAMs with their port arbitration. The datapath owns
// each port whenever it reads. The back end's twiddle reads come next, and a
// register port access takes the first cycle left over, so it never moves a
// datapath read. Read data is registered at each macro.
module ppe_tables (
  input  logic         clk,
  input  logic         rst,

  input  logic         window_read,
  input  logic [7:0]   window_address,
  output logic [127:0] window_word,

  input  logic         fft_twiddle_read,
  input  logic [7:0]   fft_twiddle_address,
  output logic [127:0] twiddle_word,

  input  logic         tw_req,
  input  logic [7:0]   tw_addr,

  input  logic         tbl_req,
  input  logic         tbl_twiddle,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_ack,
  output logic [127:0] tbl_rdata
);

  // Table access grant
  logic table_busy;
  logic window_grant;
  logic twiddle_grant;

  assign window_grant = tbl_req && !table_busy && !tbl_twiddle && !window_read;
  assign twiddle_grant = tbl_req && !table_busy && tbl_twiddle && !fft_twiddle_read && !tw_req;

  // The request stays high until it has seen the acknowledge, so a granted
  // access blocks the next grant until the request falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy <= 1'b0;
    end else if (window_grant || twiddle_grant) begin
      table_busy <= 1'b1;
    end else if (!tbl_req) begin
      table_busy <= 1'b0;
    end
  end

  // Window SRAM
  logic         window_ce;
  logic         window_we;
  logic [7:0]   window_pin_address;
  logic [127:0] window_rdata;

  assign window_ce = window_read || window_grant;
  assign window_we = window_grant && tbl_we;
  assign window_pin_address = window_read ? window_address : tbl_addr;

  ppe_sram_256x128 u_window (
    .clk   (clk),
    .ce    (window_ce),
    .we    (window_we),
    .addr  (window_pin_address),
    .wdata (tbl_wdata),
    .rdata (window_rdata)
  );

  // Twiddle SRAM
  logic         twiddle_ce;
  logic         twiddle_we;
  logic [7:0]   twiddle_pin_address;
  logic [127:0] twiddle_rdata;

  assign twiddle_ce = fft_twiddle_read || tw_req || twiddle_grant;
  assign twiddle_we = twiddle_grant && tbl_we;

  always_comb begin
    if (fft_twiddle_read) begin
      twiddle_pin_address = fft_twiddle_address;
    end else if (tw_req) begin
      twiddle_pin_address = tw_addr;
    end else begin
      twiddle_pin_address = tbl_addr;
    end
  end

  ppe_sram_256x128 u_twiddle (
    .clk   (clk),
    .ce    (twiddle_ce),
    .we    (twiddle_we),
    .addr  (twiddle_pin_address),
    .wdata (tbl_wdata),
    .rdata (twiddle_rdata)
  );

  // Read data registers
  logic         window_return;
  logic         window_table_return;
  logic         twiddle_return;
  logic         twiddle_table_return;
  logic         table_done;
  logic [127:0] window_table_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_return <= 1'b0;
      window_table_return <= 1'b0;
      twiddle_return <= 1'b0;
      twiddle_table_return <= 1'b0;
      table_done <= 1'b0;
    end else begin
      window_return <= window_read;
      window_table_return <= window_grant;
      twiddle_return <= twiddle_ce;
      twiddle_table_return <= twiddle_grant;
      table_done <= window_table_return || twiddle_table_return;
    end
  end

  always_ff @(posedge clk) begin
    if (window_return) begin
      window_word <= window_rdata;
    end
    if (window_table_return) begin
      window_table_word <= window_rdata;
    end
    if (twiddle_return) begin
      twiddle_word <= twiddle_rdata;
    end
  end

  assign tbl_ack = table_done;
  assign tbl_rdata = tbl_twiddle ? twiddle_word : window_table_word;

  // The back end never reads twiddles while the FFT does
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tw_req && fft_twiddle_read));
    end
  end

endmodule
