// Register port reads with an rst_n pulse in each clk cycle of the crossing (design review DR-10)
module read_reset_tb;

  localparam logic [31:0] REG_PHASE_C0 = 32'h007;
  localparam logic [31:0] PHASE_C0_RESET = 32'h0;
  localparam logic [31:0] WINDOW_BASE = 32'h1000;
  localparam logic [31:0] TWIDDLE_BASE = 32'h2000;
  localparam int WINDOW_WORD = 5;
  localparam int TWIDDLE_WORD = 9;
  localparam int TWIDDLE_PART = 2;
  localparam int RESET_CYCLES = 8;
  localparam int REQUEST_DELAY = 5;
  localparam int MARGIN = 3;
  localparam int ACK_TIMEOUT = 200;

  // Run options
  real clk_ns = 0.78125;
  real cfg_ns = 1.1;
  real watchdog_ns = 0.0;
  bit options_ready = 1'b0;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        sb_in_valid = 1'b0;
  logic [63:0] sb_in_data = '0;
  logic [8:0]  sb_in_tag = '0;
  logic        sb_in_ready;
  logic        sb_out_valid;
  logic [63:0] sb_out_data;
  logic [8:0]  sb_out_tag;
  logic        sb_out_ready = 1'b1;
  logic        cfg_in_req = 1'b0;
  logic        cfg_in_we = 1'b0;
  logic [31:0] cfg_in_addr = '0;
  logic [31:0] cfg_in_wdata = '0;
  logic        cfg_in_ack;
  logic [31:0] cfg_in_rdata;
  logic        cfg_out_req;
  logic        cfg_out_we;
  logic [31:0] cfg_out_addr;
  logic [31:0] cfg_out_wdata;
  logic        cfg_out_ack = 1'b0;
  logic [31:0] cfg_out_rdata = '0;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic        pk_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  arosa_ppe dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .sb_in_valid  (sb_in_valid),
    .sb_in_data   (sb_in_data),
    .sb_in_tag    (sb_in_tag),
    .sb_in_ready  (sb_in_ready),
    .sb_out_valid (sb_out_valid),
    .sb_out_data  (sb_out_data),
    .sb_out_tag   (sb_out_tag),
    .sb_out_ready (sb_out_ready),
    .cfg_in_req   (cfg_in_req),
    .cfg_in_we    (cfg_in_we),
    .cfg_in_addr  (cfg_in_addr),
    .cfg_in_wdata (cfg_in_wdata),
    .cfg_in_ack   (cfg_in_ack),
    .cfg_in_rdata (cfg_in_rdata),
    .cfg_out_req  (cfg_out_req),
    .cfg_out_we   (cfg_out_we),
    .cfg_out_addr (cfg_out_addr),
    .cfg_out_wdata(cfg_out_wdata),
    .cfg_out_ack  (cfg_out_ack),
    .cfg_out_rdata(cfg_out_rdata),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_ready     (pk_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Failures
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("error at %0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // Clocks
  longint cycle = 0;

  // Edges are placed at absolute times, so the periods do not drift by the rounding of each delay.
  // The phase offset keeps cfg_clk edges off clk edges.
  localparam real CFG_PHASE_NS = 0.137;

  initial begin : clk_source
    real next_edge;
    wait (options_ready);
    next_edge = clk_ns / 2.0;
    forever begin
      #((next_edge - $realtime / 1ns) * 1ns);
      clk = ~clk;
      next_edge += clk_ns / 2.0;
    end
  end

  initial begin : cfg_clk_source
    real next_edge;
    wait (options_ready);
    next_edge = CFG_PHASE_NS + cfg_ns / 2.0;
    forever begin
      #((next_edge - $realtime / 1ns) * 1ns);
      cfg_clk = ~cfg_clk;
      next_edge += cfg_ns / 2.0;
    end
  end

  always @(posedge clk) cycle++;

  initial begin : watchdog
    wait (options_ready);
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Register port transfer
  longint request_cycle;
  longint ack_cycle;
  longint release_cycle;

  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit acknowledged);
    int waited;
    acknowledged = 1'b0;
    rdata = 'x;
    @(negedge cfg_clk);
    cfg_in_req = 1'b1;
    cfg_in_we = write;
    cfg_in_addr = address;
    cfg_in_wdata = wdata;
    request_cycle = cycle;

    waited = 0;
    while (cfg_in_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_in_ack !== 1'b1) begin
      cfg_in_req = 1'b0;
      return;
    end
    ack_cycle = cycle;
    rdata = cfg_in_rdata;
    cfg_in_req = 1'b0;
    cfg_in_we = 1'b0;
    cfg_in_addr = 32'hFFFF_FFFF;
    cfg_in_wdata = 32'hFFFF_FFFF;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_in_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (cfg_in_ack !== 1'b0) begin
      fail($sformatf("cfg_in_ack still high %0d cfg_clk cycles after the request fell (address 0x%08h)",
                     waited, address));
      return;
    end
    release_cycle = cycle;
    acknowledged = 1'b1;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    transfer(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of 0x%08h to 0x%08h not acknowledged", data, address));
    end
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] data;
    bit acknowledged;
    transfer(1'b0, address, 32'h0, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("%s: read of 0x%08h not acknowledged", context_text, address));
    end else if (data !== expected) begin
      fail($sformatf("%s: 0x%08h reads 0x%08h, expected 0x%08h", context_text, address, data, expected));
    end
  endtask

  task automatic write_table_word(input logic [31:0] base, input int word, input logic [127:0] value);
    for (int part = 0; part < 4; part++) begin
      write_register(base + 4 * word + part, value[32 * part +: 32]);
    end
  endtask

  // Resets
  task automatic wait_clk_release();
    while (rst_n !== 1'b1) @(negedge clk);
    repeat (RESET_CYCLES) @(negedge clk);
  endtask

  // One read with rst_n falling in clk cycle `offset` of the read, counted from the cycle in which
  // the request rises. The request waits REQUEST_DELAY cfg_clk cycles, and the cycle it will rise
  // in is worked out from its time, so a negative offset puts the pulse before the request.
  longint reset_cycle;

  task automatic read_through_reset(input logic [31:0] address, input int offset, output logic [31:0] data,
                                    output bit acknowledged);
    logic [31:0] value;
    bit done;
    real request_ns;
    longint target;
    @(negedge cfg_clk);
    request_ns = $realtime / 1ns + REQUEST_DELAY * cfg_ns;
    target = longint'($floor(request_ns / clk_ns + 0.5)) + offset;
    fork
      begin
        repeat (REQUEST_DELAY - 1) @(negedge cfg_clk);
        transfer(1'b0, address, 32'h0, value, done);
      end
      begin
        @(negedge clk);
        while (cycle < target) @(negedge clk);
        reset_cycle = cycle;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_clk_release();
    data = value;
    acknowledged = done;
    if (reset_cycle - request_cycle != offset) begin
      fail($sformatf("rst_n fell in cycle %0d of the read, meant for %0d", reset_cycle - request_cycle, offset));
    end
  endtask

  // Sweeps
  logic [31:0] pattern_state = 32'h1E69_A5C3;

  function automatic logic [31:0] next_pattern();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    return pattern_state;
  endfunction

  // Reference read without a reset, from the request to the acknowledge's fall
  function automatic int window_cycles();
    return int'(release_cycle - request_cycle);
  endfunction

  // PHASE_C0 is cleared by rst_n, so a read whose clk side runs after release returns the reset
  // value. A reset that falls after the word was taken must leave it, so once the written value
  // has come back no later offset may return the reset value.
  task automatic sweep_register();
    logic [31:0] written;
    logic [31:0] data;
    bit acknowledged;
    bit seen_written;
    bit seen_reset;
    int span;

    written = next_pattern();
    write_register(REG_PHASE_C0, written);
    expect_read(REG_PHASE_C0, written, "PHASE_C0 before the sweep");
    span = window_cycles();
    $display("PHASE_C0 read takes %0d clk cycles from request to acknowledge, %0d to its fall",
             int'(ack_cycle - request_cycle), span);

    seen_written = 1'b0;
    seen_reset = 1'b0;
    for (int offset = -MARGIN; offset <= span + MARGIN; offset++) begin
      read_through_reset(REG_PHASE_C0, offset, data, acknowledged);
      if (!acknowledged) begin
        fail($sformatf("PHASE_C0 offset %0d: read not acknowledged", offset));
      end else if (data === written) begin
        $display("PHASE_C0 offset %3d: 0x%08h, written value", offset, data);
        seen_written = 1'b1;
      end else if (data === PHASE_C0_RESET && !seen_written) begin
        $display("PHASE_C0 offset %3d: 0x%08h, reset value (read ran after release)", offset, data);
        seen_reset = 1'b1;
      end else begin
        $display("PHASE_C0 offset %3d: 0x%08h, wrong", offset, data);
        fail($sformatf("PHASE_C0 offset %0d: read 0x%08h, written 0x%08h, reset value 0x%08h%s", offset, data,
                       written, PHASE_C0_RESET, seen_written ? " after an earlier offset returned the written value" : ""));
      end

      written = next_pattern();
      write_register(REG_PHASE_C0, written);
      expect_read(REG_PHASE_C0, written, $sformatf("PHASE_C0 re-read after offset %0d", offset));
    end

    if (!seen_written || !seen_reset) begin
      fail($sformatf("PHASE_C0 sweep did not cross the clk side's read (written value seen %0d, reset value seen %0d)",
                     seen_written, seen_reset));
    end
  endtask

  // Table words survive rst_n, so every read must return the word as written.
  task automatic sweep_table(input logic [127:0] word);
    logic [31:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    bit acknowledged;
    int span;

    address = TWIDDLE_BASE + 4 * TWIDDLE_WORD + TWIDDLE_PART;
    expected = word[32 * TWIDDLE_PART +: 32];
    expect_read(address, expected, "twiddle word before the sweep");
    span = window_cycles();
    $display("twiddle read takes %0d clk cycles from request to acknowledge, %0d to its fall",
             int'(ack_cycle - request_cycle), span);

    for (int offset = -MARGIN; offset <= span + MARGIN; offset++) begin
      read_through_reset(address, offset, data, acknowledged);
      if (!acknowledged) begin
        fail($sformatf("twiddle offset %0d: read not acknowledged", offset));
      end else if (data === expected) begin
        $display("twiddle  offset %3d: 0x%08h, written value", offset, data);
      end else begin
        $display("twiddle  offset %3d: 0x%08h, wrong", offset, data);
        fail($sformatf("twiddle offset %0d: read 0x%08h, written 0x%08h", offset, data, expected));
      end
      expect_read(address, expected, $sformatf("twiddle re-read after offset %0d", offset));
    end
  endtask

  // Main
  initial begin : main
    logic [127:0] window_word;
    logic [127:0] twiddle_word;

    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("cfg_ns=%f", cfg_ns));
    // The sweep grows with the square of the cfg_clk period, since both the number of offsets and
    // the length of each read do.
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 4000.0 * cfg_ns * cfg_ns / clk_ns;
    end
    $display("clk %0.5f ns, cfg_clk %0.3f ns, rst_n pulses of %0d clk cycles", clk_ns, cfg_ns, RESET_CYCLES);
    options_ready = 1'b1;

    repeat (16) @(negedge clk);
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk_release();
    repeat (4) @(negedge cfg_clk);

    // Known table words
    // The window word is read once so that the table read register holds a value unlike any
    // register's, which is what a reset-opened read word would pick up.
    window_word = {32'h3333_0C03, 32'h2222_0C02, 32'h1111_0C01, 32'h0000_0C00};
    twiddle_word = {32'h7777_0D03, 32'h6666_0D02, 32'h5555_0D01, 32'h4444_0D00};
    write_table_word(WINDOW_BASE, WINDOW_WORD, window_word);
    write_table_word(TWIDDLE_BASE, TWIDDLE_WORD, twiddle_word);
    expect_read(WINDOW_BASE + 4 * WINDOW_WORD + 3, window_word[127:96], "window word");

    sweep_register();
    sweep_table(twiddle_word);
    $display("sweeps done at %0.1f ns", $realtime / 1ns);
    finish_run();
  end

endmodule
