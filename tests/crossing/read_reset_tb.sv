// Register port accesses with an rst_n pulse, or two rst_n pulses in a row, in each clk cycle of the
// crossing (specification, Resets; design review DR-10)
// - Reads return the value from before or after the reset, and the read word never changes while
//   it is acknowledged.
// - Writes of registers and of staging parts whose cfg_in_ack rises after E3 of the last pulse hold
//   after release; a part 3 write requested before E3 stores the parts written before it. With
//   +define+READ_RESET_WHITE_BOX, the register must already hold the written value in every clk
//   cycle after cfg_in_ack rises.
// - Two pulses: the first pulse is swept through the access and the second follows it after a gap
//   of 1 to 48 clk cycles high; a part 3 write requested before the first E3 stores the parts
//   written before it, one requested after an E3 and its next rising cfg_clk edge finds them
//   cleared.
// - Pulse trains: a part 3 write requested before a train of 20 pulses stores its parts; parts
//   written before 1 to 48 pulses are cleared for a part 3 write requested after them, also when
//   the epoch count has come round.
// Plusargs: +sweeps=NAME (reads, writes, staging, part3, reads2, writes2, staging2, part3x2, train,
// wrap, one for the single-pulse four, two for the rest, or all; default all); +few_gaps: the part 3
// sweep with two pulses takes the gaps of the other sweeps with two pulses (1, 8, 32).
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
  localparam logic [31:0] REG_CTRL = 32'h001;
  localparam logic [31:0] REG_TAG_MASK = 32'h003;
  localparam logic [31:0] REG_PHASE_C1 = 32'h008;
  localparam logic [31:0] REG_CAL_SELECT = 32'h010;
  localparam int STAGING_WORD = 6;
  localparam int PART3_WORD = 10;
  localparam int TRAIN_PULSES = 20;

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
  real request_ns;
  real ack_seen_ns;
  // When cfg_in_ack last rose at the port: an access counts as acknowledged from then on.
  real ack_rise_ns = 0.0;

  always @(posedge cfg_in_ack) ack_rise_ns = $realtime / 1ns;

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
    request_ns = $realtime / 1ns;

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
    ack_seen_ns = ack_rise_ns;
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
  int request_delay = REQUEST_DELAY;
  // E3 of the first and of the last pulse: rst_n falls just after a falling clk edge, so E0 is the
  // next rising edge and E3 three periods later.
  real e3_ns;
  real e3_first_ns;
  // Pulses of each access and clk cycles high between them
  int pulses = 1;
  int pulse_gap = 0;
  real e3_list[$];

  task automatic access_through_reset(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                                      input int offset, output logic [31:0] data, output bit acknowledged);
    logic [31:0] value;
    bit done;
    real planned_ns;
    longint target;
    e3_ns = 1.0e30;
    e3_first_ns = 1.0e30;
    e3_list.delete();
    ack_seen_ns = 1.0e30;
    @(negedge cfg_clk);
    planned_ns = $realtime / 1ns + request_delay * cfg_ns;
    target = longint'($floor(planned_ns / clk_ns + 0.5)) + offset;
    fork
      begin
        repeat (request_delay - 1) @(negedge cfg_clk);
        transfer(write, address, wdata, value, done);
      end
      begin
        @(negedge clk);
        while (cycle < target) @(negedge clk);
        reset_cycle = cycle;
        for (int pulse = 0; pulse < pulses; pulse++) begin
          if (pulse > 0) repeat (pulse_gap) @(negedge clk);
          rst_n = 1'b0;
          e3_ns = $realtime / 1ns + clk_ns / 2.0 + 3.0 * clk_ns;
          if (pulse == 0) e3_first_ns = e3_ns;
          e3_list.push_back(e3_ns);
          repeat (RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    wait_clk_release();
    data = value;
    acknowledged = done;
    if (reset_cycle - request_cycle != offset) begin
      fail($sformatf("rst_n fell in cycle %0d of the access, meant for %0d", reset_cycle - request_cycle, offset));
    end
  endtask

  task automatic read_through_reset(input logic [31:0] address, input int offset, output logic [31:0] data,
                                    output bit acknowledged);
    access_through_reset(1'b0, address, 32'h0, offset, data, acknowledged);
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

  // Writes through a clk reset
  function automatic logic [31:0] field_mask(input logic [31:0] address);
    case (address)
      REG_CTRL:       return 32'h0000_0003;
      REG_TAG_MASK:   return 32'h0000_01FF;
      REG_CAL_SELECT: return 32'h0000_0001;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value_of(input logic [31:0] address);
    case (address)
      REG_CTRL:     return 32'h0000_0001;
      REG_TAG_MASK: return 32'h0000_0007;
      default:      return 32'h0;
    endcase
  endfunction

  // The register in the clk domain, for the white-box watch
  bit watch_on = 1'b0;
  logic [31:0] watch_address;
  logic [31:0] watch_value;
  int watch_errors = 0;

`ifdef READ_RESET_WHITE_BOX
  function automatic logic [31:0] register_now(input logic [31:0] address);
    case (address)
      REG_CTRL:       return {30'd0, dut.u_regfile.ctrl_mode, dut.u_regfile.filter_enable};
      REG_TAG_MASK:   return {23'd0, dut.u_regfile.tag_mask};
      REG_PHASE_C0:   return dut.u_regfile.phase_c0;
      REG_PHASE_C1:   return dut.u_regfile.phase_c1;
      REG_CAL_SELECT: return {31'd0, dut.u_regfile.cal_select};
      default:        return 'x;
    endcase
  endfunction

  // Once cfg_in_ack has risen after E3, every clk edge until the watch ends must find the written
  // value in place.
  always @(negedge clk) begin
    if (watch_on && ack_seen_ns < $realtime / 1ns && ack_seen_ns > e3_ns) begin
      if (register_now(watch_address) !== watch_value) begin
        watch_errors++;
        if (watch_errors <= 5) begin
          fail($sformatf("0x%08h holds 0x%08h in clk at %0.3f ns, after cfg_in_ack rose at %0.3f ns (E3 %0.3f ns), written 0x%08h",
                         watch_address, register_now(watch_address), $realtime / 1ns, ack_seen_ns, e3_ns, watch_value));
        end
      end
    end
  end
`endif

  int seen_after_e3 = 0;
  int seen_before_e3 = 0;

  task automatic sweep_register_write(input logic [31:0] address);
    logic [31:0] mask;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] unused;
    bit acknowledged;
    int span;
    int after_e3;
    int held;
    int undone;
    real seen_ns;

    mask = field_mask(address);
    written = next_pattern() & mask;
    write_register(address, written);
    expect_read(address, written, $sformatf("0x%08h before the write sweep", address));
    write_register(address, written);
    span = window_cycles();
    after_e3 = 0;
    held = 0;
    undone = 0;
    for (int offset = -MARGIN; offset <= span + MARGIN; offset++) begin
      do written = next_pattern() & mask; while (written == reset_value_of(address));
      watch_address = address;
      watch_value = written;
      watch_on = 1'b1;
      access_through_reset(1'b1, address, written, offset, unused, acknowledged);
      seen_ns = ack_seen_ns;
      repeat (4) @(negedge clk);
      watch_on = 1'b0;
      if (!acknowledged) begin
        fail($sformatf("0x%08h write offset %0d: not acknowledged", address, offset));
        continue;
      end
      transfer(1'b0, address, 32'h0, data, acknowledged);
      if (!acknowledged) begin
        fail($sformatf("0x%08h write offset %0d: read-back not acknowledged", address, offset));
      end else if (seen_ns > e3_ns) begin
        after_e3++;
        if (data === written) begin
          held++;
        end else begin
          fail($sformatf("0x%08h write offset %0d: reads 0x%08h, written 0x%08h, acknowledge rose %0.3f ns after E3",
                         address, offset, data, written, seen_ns - e3_ns));
        end
      end else if (data !== written) begin
        if (data !== reset_value_of(address)) begin
          fail($sformatf("0x%08h write offset %0d: reads 0x%08h, neither written 0x%08h nor the reset value",
                         address, offset, data, written));
        end
        undone++;
      end
    end
    seen_after_e3 += after_e3;
    seen_before_e3 += span + 2 * MARGIN + 1 - after_e3;
    $display("write 0x%08h%s: %0d offsets; acknowledge after E3 at %0d, of which %0d hold; before E3 at %0d, of which %0d undone",
             address, pulse_text(), span + 2 * MARGIN + 1, after_e3, held, span + 2 * MARGIN + 1 - after_e3, undone);
  endtask

  // Staging parts: the part written through the reset stands when the requester had not seen its
  // acknowledge at E3, and the other parts, written before the reset, are cleared. A part 3 write
  // requested after the reset shows them.
  task automatic sweep_staging_part(input int part);
    logic [31:0] base;
    logic [127:0] old_word;
    logic [31:0] written;
    logic [31:0] last;
    logic [31:0] data;
    logic [31:0] unused;
    bit acknowledged;
    bit after;
    int span;
    int stands;
    int after_count;
    real seen_ns;

    base = WINDOW_BASE + 4 * STAGING_WORD;
    write_table_word(WINDOW_BASE, STAGING_WORD, {next_pattern(), next_pattern(), next_pattern(), next_pattern()});
    write_register(base + part, next_pattern());
    span = window_cycles();
    stands = 0;
    after_count = 0;
    for (int offset = -MARGIN; offset <= span + MARGIN; offset++) begin
      old_word = {next_pattern(), next_pattern(), next_pattern(), next_pattern()};
      write_table_word(WINDOW_BASE, STAGING_WORD, old_word);
      do written = next_pattern(); while (written == 32'h0);
      access_through_reset(1'b1, base + part, written, offset, unused, acknowledged);
      seen_ns = ack_seen_ns;
      after = seen_ns > e3_ns;
      if (after) after_count++;
      if (!acknowledged) begin
        fail($sformatf("staging part %0d offset %0d: not acknowledged", part, offset));
        continue;
      end
      last = next_pattern();
      write_register(base + 3, last);
      for (int check = 0; check < 4; check++) begin
        transfer(1'b0, base + check, 32'h0, data, acknowledged);
        if (!acknowledged) begin
          fail($sformatf("staging part %0d offset %0d: read of part %0d not acknowledged", part, offset, check));
        end else if (check == 3) begin
          if (data !== last) fail($sformatf("staging part %0d offset %0d: part 3 reads 0x%08h, written 0x%08h", part, offset, data, last));
        end else if (check == part) begin
          if (data === written) begin
            if (after) stands++;
          end else if (after || data !== 32'h0) begin
            fail($sformatf("staging part %0d offset %0d: reads 0x%08h, written 0x%08h, acknowledge rose %0.3f ns after E3",
                           part, offset, data, written, seen_ns - e3_ns));
          end
        end else if (data !== 32'h0) begin
          fail($sformatf("staging part %0d offset %0d: part %0d, written before the reset, reads 0x%08h, not 0",
                         part, offset, check, data));
        end
      end
    end
    $display("staging part %0d%s: %0d offsets; acknowledge after E3 at %0d, of which the part stands at %0d", part,
             pulse_text(), span + 2 * MARGIN + 1, after_count, stands);
  endtask

  // Part 3 through a reset: requested before E3, it stores parts 0 to 2 as written before it; requested
  // after E3 and after the next rising cfg_clk edge, it finds them cleared.
  int part3_before = 0;
  int part3_after = 0;
  int part3_stored = 0;

  task automatic sweep_part3();
    logic [31:0] base;
    logic [127:0] word;
    logic [31:0] data;
    logic [31:0] unused;
    bit acknowledged;
    logic [127:0] expected;
    int span;
    string when;
    real request_ns_of_sweep;
    int first;
    int before_at_start = part3_before;
    int stored_at_start = part3_stored;
    int after_at_start = part3_after;

    base = TWIDDLE_BASE + 4 * PART3_WORD;
    write_table_word(TWIDDLE_BASE, PART3_WORD, {next_pattern(), next_pattern(), next_pattern(), next_pattern()});
    span = window_cycles();
    // The sweep starts two cfg_clk cycles and a margin before the request, so that some requests
    // come after E3 and its next rising cfg_clk edge; the request is planned far enough ahead.
    first = -int'($ceil(2.0 * cfg_ns / clk_ns)) - 2 * MARGIN;
    request_delay = int'($ceil((-first + 4) * clk_ns / cfg_ns)) + 2;
    for (int offset = first; offset <= span + MARGIN; offset++) begin
      word = {next_pattern(), next_pattern(), next_pattern(), next_pattern()};
      for (int part = 0; part < 3; part++) write_register(base + part, word[32 * part +: 32]);
      access_through_reset(1'b1, base + 3, word[127:96], offset, unused, acknowledged);
      request_ns_of_sweep = request_ns;
      if (!acknowledged) begin
        fail($sformatf("part 3 offset %0d: not acknowledged", offset));
        continue;
      end
      for (int part = 0; part < 4; part++) begin
        transfer(1'b0, base + part, 32'h0, data, acknowledged);
        expected[32 * part +: 32] = data;
      end
      if (request_ns_of_sweep < e3_first_ns) begin
        when = "before E3";
        part3_before++;
        if (expected === word) begin
          part3_stored++;
        end else begin
          fail($sformatf("part 3 offset %0d, requested %0.3f ns before E3%s: word reads 0x%032h, written 0x%032h",
                         offset, e3_first_ns - request_ns_of_sweep, pulse_text(), expected, word));
        end
      end else if (request_ns_of_sweep > e3_first_ns + cfg_ns) begin
        when = "after E3";
        part3_after++;
        if (expected !== {word[127:96], 96'd0}) begin
          fail($sformatf("part 3 offset %0d, requested %0.3f ns after E3%s: word reads 0x%032h, expected 0x%032h",
                         offset, request_ns_of_sweep - e3_first_ns, pulse_text(), expected, {word[127:96], 96'd0}));
        end
      end else begin
        when = "just after E3";
        if (expected !== word && expected !== {word[127:96], 96'd0}) begin
          fail($sformatf("part 3 offset %0d, requested just after E3: word reads 0x%032h, written 0x%032h",
                         offset, expected, word));
        end
      end
    end
    request_delay = REQUEST_DELAY;
    $display("part 3%s: %0d offsets; requested before E3 at %0d, of which the whole word is stored at %0d; after E3 at %0d",
             pulse_text(), span + MARGIN - first + 1, part3_before - before_at_start, part3_stored - stored_at_start,
             part3_after - after_at_start);
  endtask

  // Sweeps with several pulses: each gap in turn, one pulse again afterwards
  function automatic string pulse_text();
    if (pulses == 1) return "";
    return $sformatf(" (%0d pulses, %0d clk cycles apart)", pulses, pulse_gap);
  endfunction

  int gaps_two[] = '{1, 2, 3, 4, 6, 8, 12, 16, 20, 24, 28, 32, 40, 48};
  int gaps_few[] = '{1, 8, 32};

  // Parts written before a number of pulses with no access in flight, then a part 3 write, and
  // the same with a part 1 write after the pulses: the parts written before the pulses read 0.
  // The pulse counts take the four-bit epoch round (16 and 32).
  task automatic sweep_wrap();
    logic [31:0] base;
    logic [127:0] word;
    logic [127:0] expected;
    logic [127:0] stored;
    logic [31:0] data;
    logic [31:0] part1;
    bit acknowledged;
    int counts[] = '{1, 2, 3, 7, 8, 14, 15, 16, 17, 30, 31, 32, 33, 48};
    int words = 0;

    base = TWIDDLE_BASE + 4 * PART3_WORD;
    foreach (counts[i]) begin
      for (int with_part1 = 0; with_part1 < 2; with_part1++) begin
        word = {next_pattern(), next_pattern(), next_pattern(), next_pattern()};
        for (int part = 0; part < 3; part++) write_register(base + part, word[32 * part +: 32]);
        @(negedge clk);
        for (int pulse = 0; pulse < counts[i]; pulse++) begin
          rst_n = 1'b0;
          repeat (RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
          repeat (1 + (pulse % 9)) @(negedge clk);
        end
        wait_clk_release();
        repeat (4) @(negedge cfg_clk);
        expected = {word[127:96], 96'd0};
        if (with_part1) begin
          part1 = next_pattern();
          write_register(base + 1, part1);
          expected[63:32] = part1;
        end
        write_register(base + 3, word[127:96]);
        for (int part = 0; part < 4; part++) begin
          transfer(1'b0, base + part, 32'h0, data, acknowledged);
          stored[32 * part +: 32] = data;
        end
        words++;
        if (stored !== expected) begin
          fail($sformatf("wrap: parts written before %0d pulses%s: word reads 0x%032h, expected 0x%032h",
                         counts[i], with_part1 ? ", part 1 after them" : "", stored, expected));
        end
      end
    end
    $display("wrap: %0d words after 1 to 48 pulses, parts written before the pulses cleared", words);
  endtask

  // Main
  string sweeps;
  bit few_gaps;

  function automatic bit selected(input string name, input string group);
    return sweeps == "all" || sweeps == name || sweeps == group;
  endfunction

  task automatic set_pulses(input int count, input int gap);
    pulses = count;
    pulse_gap = gap;
  endtask

  task automatic check_crossed_writes();
    if (seen_after_e3 == 0 || seen_before_e3 == 0) begin
      fail($sformatf("the write sweeps did not cross E3 (acknowledge after E3 at %0d offsets, before at %0d)",
                     seen_after_e3, seen_before_e3));
    end
  endtask

  task automatic check_crossed_part3();
    if (part3_before == 0 || part3_after == 0) begin
      fail($sformatf("the part 3 sweep did not cross E3 (%0d requests before, %0d after)", part3_before, part3_after));
    end
  endtask

  initial begin : main
    logic [127:0] window_word;
    logic [127:0] twiddle_word;

    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("cfg_ns=%f", cfg_ns));
    if (!$value$plusargs("sweeps=%s", sweeps)) sweeps = "all";
    few_gaps = $test$plusargs("few_gaps");
    // The sweeps grow with the square of the cfg_clk period, since both the number of offsets and
    // the length of each access do.
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 400000.0 * cfg_ns * cfg_ns / clk_ns;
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

    if (selected("reads", "one")) begin
      sweep_register();
      sweep_table(twiddle_word);
    end
    if (selected("writes", "one")) begin
      sweep_register_write(REG_PHASE_C0);
      sweep_register_write(REG_TAG_MASK);
      sweep_register_write(REG_CTRL);
      sweep_register_write(REG_CAL_SELECT);
      sweep_register_write(REG_PHASE_C1);
      check_crossed_writes();
    end
    if (selected("staging", "one")) begin
      for (int part = 0; part < 3; part++) sweep_staging_part(part);
    end
    if (selected("part3", "one")) begin
      sweep_part3();
      check_crossed_part3();
    end

    // Two pulses in a row
    if (selected("reads2", "two")) begin
      foreach (gaps_few[i]) begin
        set_pulses(2, gaps_few[i]);
        sweep_register();
        sweep_table(twiddle_word);
      end
      set_pulses(1, 0);
    end
    if (selected("writes2", "two")) begin
      foreach (gaps_few[i]) begin
        set_pulses(2, gaps_few[i]);
        sweep_register_write(REG_PHASE_C0);
        sweep_register_write(REG_CTRL);
      end
      set_pulses(1, 0);
      check_crossed_writes();
    end
    if (selected("staging2", "two")) begin
      foreach (gaps_few[i]) begin
        set_pulses(2, gaps_few[i]);
        for (int part = 0; part < 3; part++) sweep_staging_part(part);
      end
      set_pulses(1, 0);
    end
    if (selected("part3x2", "two")) begin
      if (few_gaps) gaps_two = gaps_few;
      foreach (gaps_two[i]) begin
        set_pulses(2, gaps_two[i]);
        sweep_part3();
      end
      set_pulses(1, 0);
      check_crossed_part3();
    end
    if (selected("train", "two")) begin
      for (int gap = 1; gap <= 2; gap++) begin
        set_pulses(TRAIN_PULSES, gap);
        sweep_part3();
      end
      set_pulses(1, 0);
      check_crossed_part3();
    end
    if (selected("wrap", "two")) begin
      sweep_wrap();
    end
    $display("sweeps done at %0.1f ns", $realtime / 1ns);
    finish_run();
  end

endmodule
