// Forwarded beats behind a held own beat (specification, Input beats)
//
// Each case loads one own sub-band (2,048 beats of tag 0), so that the banks are busy, and then
// offers the first beat of the next own sub-band (tag 8) with other beats around it. At the ports
// the bench checks that
// - every forwarded beat leaves on sb_out unchanged and in order, at most 3 clk edges after the
//   edge that accepted it, counted from the later of that edge and the last edge at which
//   sb_out_ready was low;
// - no own beat leaves on sb_out;
// - while the banks are busy with a complete sub-band, the input takes at most one beat after the
//   first own beat (sb_in_ready low after that); the bench counts the banks busy for BUSY_EDGES
//   edges after the last beat of the sub-band, well inside the shortest pass at either lane count;
// - the held own beat is taken once the banks are free: its sub-band completes and sends its
//   closing record.
// Case period offers own sub-bands back to back with pk_ready high, so that each first beat is a
// held own beat with an own beat behind it, and prints the sub-band period (FIGURE period_cycles):
// from the edge that accepts one sub-band's first beat to the edge that accepts the next one's.
// Plusargs: +case=NAME (issue, own_behind, east_stall, stream, period, all).
module held_beat_tb;

  localparam int SUBBAND_BEATS = 2048;
  localparam int LATENCY_LIMIT = 3;
  localparam longint BUSY_EDGES = 4000;
  localparam logic [8:0] OWN_TAG = 9'h000;
  localparam logic [8:0] NEXT_OWN_TAG = 9'h008;
  localparam logic [8:0] OTHER_TAG = 9'h0F5;
  localparam logic [63:0] OTHER_DATA = 64'h0123_4567_89AB_CDEF;

  real clk_ns = 0.78125;
  real cfg_ns = 10.0;
  bit options_ready = 1'b0;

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
    if (error_count <= 20) begin
      $display("error at %0.3f ns: %s", $realtime / 1ns, message);
    end
  endfunction

  // Clocks
  longint edge_count = 0;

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
    next_edge = 0.137 + cfg_ns / 2.0;
    forever begin
      #((next_edge - $realtime / 1ns) * 1ns);
      cfg_clk = ~cfg_clk;
      next_edge += cfg_ns / 2.0;
    end
  end

  // Port monitor
  // Accepted beats and forwarded beats are logged at each clk edge, from the values that the edge
  // samples (taken just before it).
  typedef struct {
    logic [63:0] data;
    logic [8:0]  tag;
    longint      accepted;
  } beat_t;

  beat_t forwarded_expected[$];
  longint last_stall_edge = -1;
  longint accepted_count = 0;
  longint forwarded_count = 0;
  longint closing_records = 0;
  longint busy_until = -1;
  int     taken_while_busy = 0;
  bit     own_seen_while_busy = 1'b0;
  int     max_latency = 0;

  logic [8:0] tag_mask = 9'h007;
  logic [8:0] tag_match = 9'h000;

  function automatic bit is_own(logic [8:0] tag);
    return (tag & tag_mask) == (tag_match & tag_mask);
  endfunction

  always @(posedge clk) begin
    bit in_fire;
    bit out_fire;
    bit out_ready;
    logic [63:0] in_data;
    logic [8:0] in_tag;
    logic [63:0] out_data;
    logic [8:0] out_tag;
    in_fire = sb_in_valid && sb_in_ready && rst_n;
    in_data = sb_in_data;
    in_tag = sb_in_tag;
    out_fire = sb_out_valid && sb_out_ready && rst_n;
    out_ready = sb_out_ready;
    out_data = sb_out_data;
    out_tag = sb_out_tag;
    edge_count++;
    if (!out_ready) last_stall_edge = edge_count;

    if (out_fire) begin
      beat_t expected;
      int latency;
      if (forwarded_expected.size() == 0) begin
        fail($sformatf("sb_out sends tag 0x%03h data 0x%016h, but no forwarded beat is pending", out_tag, out_data));
      end else begin
        expected = forwarded_expected.pop_front();
        if (out_tag !== expected.tag || out_data !== expected.data) begin
          fail($sformatf("sb_out sends tag 0x%03h data 0x%016h, expected tag 0x%03h data 0x%016h", out_tag, out_data,
                         expected.tag, expected.data));
        end
        forwarded_count++;
      end
    end

    // Latency of the oldest forwarded beat still pending after this edge
    if (forwarded_expected.size() != 0) begin
      longint from;
      from = forwarded_expected[0].accepted > last_stall_edge ? forwarded_expected[0].accepted : last_stall_edge;
      if (edge_count - from > LATENCY_LIMIT) begin
        fail($sformatf("forwarded beat tag 0x%03h data 0x%016h accepted at edge %0d still waits at edge %0d (sb_out_ready last low at edge %0d)",
                       forwarded_expected[0].tag, forwarded_expected[0].data, forwarded_expected[0].accepted,
                       edge_count, last_stall_edge));
        // Report the wait once, then take the beat out of the latency count.
        forwarded_expected[0].accepted = longint'(1) << 60;
      end
    end

    if (in_fire) begin
      accepted_count++;
      if (edge_count < busy_until) begin
        if (own_seen_while_busy) begin
          taken_while_busy++;
          if (taken_while_busy > 1) begin
            fail($sformatf("the input takes beat %0d (tag 0x%03h) after the held own beat while the banks are busy",
                           taken_while_busy, in_tag));
          end
        end
        if (is_own(in_tag)) own_seen_while_busy = 1'b1;
      end
      if (!is_own(in_tag)) begin
        beat_t beat;
        beat.data = in_data;
        beat.tag = in_tag;
        beat.accepted = edge_count;
        forwarded_expected.push_back(beat);
      end
    end
  end

  // Closing records: bit 63 marks a closing entry (specification, Peak list)
  always @(posedge clk) begin
    if (pk_valid && pk_ready && rst_n && pk_data[63]) closing_records++;
  end

  // Drivers
  task automatic offer(input logic [8:0] tag, input logic [63:0] data);
    sb_in_valid <= 1'b1;
    sb_in_tag <= tag;
    sb_in_data <= data;
    @(posedge clk);
    while (!sb_in_ready) @(posedge clk);
    sb_in_valid <= 1'b0;
    sb_in_tag <= 'x;
    sb_in_data <= 'x;
  endtask

  // Offers a beat and returns at once if it is not accepted within `cycles` edges, leaving it
  // offered.
  task automatic offer_no_wait(input logic [8:0] tag, input logic [63:0] data, input int cycles, output bit taken);
    sb_in_valid <= 1'b1;
    sb_in_tag <= tag;
    sb_in_data <= data;
    taken = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (sb_in_ready) begin
        taken = 1'b1;
        break;
      end
    end
    if (taken) begin
      sb_in_valid <= 1'b0;
      sb_in_tag <= 'x;
      sb_in_data <= 'x;
    end
  endtask

  logic [31:0] sample_state = 32'h2545_F491;

  function automatic logic [63:0] sample_beat();
    logic [63:0] beat;
    for (int i = 0; i < 2; i++) begin
      sample_state ^= sample_state << 13;
      sample_state ^= sample_state >> 17;
      sample_state ^= sample_state << 5;
      beat[32 * i +: 32] = {4'(sample_state[31:28]), 12'(sample_state[27:16]), 4'(sample_state[15:12]), 12'(sample_state[11:0])};
    end
    return beat;
  endfunction

  // Loads one complete own sub-band back to back, after which the banks are busy.
  task automatic load_subband(input logic [8:0] tag);
    for (int beat = 0; beat < SUBBAND_BEATS; beat++) begin
      offer(tag, sample_beat());
    end
    @(negedge clk);
    busy_until = edge_count + BUSY_EDGES;
    own_seen_while_busy = 1'b0;
    taken_while_busy = 0;
  endtask

  // The banks are free once the held own beat's load goes on: waits for the closing record of the
  // busy sub-band, and then for the input to take beats again.
  task automatic wait_banks_free(input longint closing_before);
    longint start;
    start = edge_count;
    while (closing_records == closing_before) begin
      @(posedge clk);
      if (edge_count - start > 60000) begin
        fail("no closing record within 60000 cycles of the complete sub-band");
        return;
      end
    end
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk);
    if (forwarded_expected.size() != 0) begin
      fail($sformatf("%0d forwarded beats never left on sb_out", forwarded_expected.size()));
      forwarded_expected.delete();
    end
  endtask

  task automatic reset_block();
    sb_in_valid <= 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    busy_until = -1;
    forwarded_expected.delete();
  endtask

  // Case issue: own sub-band, then an own first beat, then one forwarded beat, then nothing.
  task automatic case_issue();
    longint closing_before;
    $display("case issue: %0d own beats, one beat of tag 0x%03h, one of tag 0x%03h", SUBBAND_BEATS, NEXT_OWN_TAG,
             OTHER_TAG);
    load_subband(OWN_TAG);
    closing_before = closing_records;
    offer(NEXT_OWN_TAG, sample_beat());
    offer(OTHER_TAG, OTHER_DATA);
    drain(2 * LATENCY_LIMIT);
    wait_banks_free(closing_before);
    drain(10);
  endtask

  // Case own_behind: two own beats of the next sub-band, then a forwarded beat, which waits at the
  // input until the banks are free; own beats keep their order.
  task automatic case_own_behind();
    longint closing_before;
    bit taken;
    $display("case own_behind: own first beat, own second beat, then a forwarded beat");
    load_subband(OWN_TAG);
    closing_before = closing_records;
    offer(NEXT_OWN_TAG, sample_beat());
    offer(NEXT_OWN_TAG, sample_beat());
    offer_no_wait(OTHER_TAG, OTHER_DATA, 200, taken);
    if (taken) fail("a third beat is taken behind the held own beat while the banks are busy");
    while (!(sb_in_ready && sb_in_valid)) @(posedge clk);
    sb_in_valid <= 1'b0;
    drain(2 * LATENCY_LIMIT);
    wait_banks_free(closing_before);
    // Finish the second sub-band so that the next case starts with free banks
    for (int beat = 2; beat < SUBBAND_BEATS; beat++) offer(NEXT_OWN_TAG, sample_beat());
    closing_before = closing_records;
    wait_banks_free(closing_before);
    drain(10);
  endtask

  // Case east_stall: sb_out_ready is low when the forwarded beat comes in behind the held own
  // beat, and rises later.
  task automatic case_east_stall();
    longint closing_before;
    $display("case east_stall: forwarded beat behind a held own beat while sb_out_ready is low");
    load_subband(OWN_TAG);
    closing_before = closing_records;
    // Two forwarded beats fill the output slice while sb_out_ready is low, then the own beat and one
    // more forwarded beat.
    sb_out_ready <= 1'b0;
    offer(OTHER_TAG, sample_beat());
    offer(OTHER_TAG + 9'h008, sample_beat());
    offer(NEXT_OWN_TAG, sample_beat());
    offer(OTHER_TAG + 9'h010, OTHER_DATA);
    repeat (20) @(posedge clk);
    sb_out_ready <= 1'b1;
    drain(4 * LATENCY_LIMIT);
    wait_banks_free(closing_before);
    drain(10);
  endtask

  // Case stream: after the held own beat, forwarded beats are offered back to back for the whole
  // pass; the one taken behind the held beat leaves, the rest wait at the input, and all leave in
  // order once the banks are free.
  task automatic case_stream();
    longint closing_before;
    int sent;
    $display("case stream: forwarded beats back to back behind a held own beat");
    load_subband(OWN_TAG);
    closing_before = closing_records;
    offer(NEXT_OWN_TAG, sample_beat());
    sent = 0;
    while (closing_records == closing_before) begin
      offer(OTHER_TAG, sample_beat());
      sent++;
    end
    for (int i = 0; i < 64; i++) offer(OTHER_TAG, sample_beat());
    drain(10);
    $display("case stream: %0d forwarded beats offered during the pass", sent);
  endtask

  // Case period: four own sub-bands back to back; the period is taken between the second, third
  // and fourth first beats, once the pipeline is full.
  longint first_beat_edges[$];

  task automatic case_period();
    longint period;
    $display("case period: four own sub-bands back to back");
    for (int subband = 0; subband < 4; subband++) begin
      logic [8:0] tag;
      tag = 9'(8 * subband);
      for (int beat = 0; beat < SUBBAND_BEATS; beat++) begin
        offer(tag, sample_beat());
        if (beat == 0) first_beat_edges.push_back(edge_count);
      end
    end
    for (int i = 2; i < 4; i++) begin
      period = first_beat_edges[i] - first_beat_edges[i - 1];
      $display("case period: sub-band %0d to %0d: %0d cycles", i - 1, i, period);
    end
    if (first_beat_edges[3] - first_beat_edges[2] != first_beat_edges[2] - first_beat_edges[1]) begin
      fail("the sub-band period is not steady");
    end
    $display("FIGURE period_cycles %0d", first_beat_edges[3] - first_beat_edges[2]);
    drain(10);
  endtask

  initial begin : main
    string case_name;
    void'($value$plusargs("period_ns=%f", clk_ns));
    if (!$value$plusargs("case=%s", case_name)) case_name = "all";
    options_ready = 1'b1;
    $display("held_beat: case %s", case_name);
    reset_block();
    if (case_name == "issue" || case_name == "all") begin
      case_issue();
      reset_block();
    end
    if (case_name == "own_behind" || case_name == "all") begin
      case_own_behind();
      reset_block();
    end
    if (case_name == "east_stall" || case_name == "all") begin
      case_east_stall();
      reset_block();
    end
    if (case_name == "stream" || case_name == "all") begin
      case_stream();
      reset_block();
    end
    if (case_name == "period" || case_name == "all") begin
      case_period();
    end
    $display("held_beat: %0d beats accepted, %0d forwarded, %0d closing records", accepted_count, forwarded_count,
             closing_records);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  initial begin : watchdog
    wait (options_ready);
    #(400000.0 * clk_ns * 1ns);
    fail("watchdog");
    $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
