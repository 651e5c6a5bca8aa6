// Output ports known after both resets, from an unknown start
`timescale 1ns/1ps

module x_check_tb;

  // Minimum reset lengths and clock periods of the specification
  localparam int RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam real CLK_NS = 0.78125;
  localparam real CFG_NS = 10.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Every handshake request and valid is held low, and every data input is left unknown, so
  // any output that depends on data without a qualifier shows up as X.
  logic        sb_in_valid = 1'b0;
  logic [63:0] sb_in_data = 'x;
  logic [8:0]  sb_in_tag = 'x;
  logic        sb_out_ready = 1'b1;
  logic        cfg_in_req = 1'b0;
  logic        cfg_in_we = 1'bx;
  logic [31:0] cfg_in_addr = 'x;
  logic [31:0] cfg_in_wdata = 'x;
  logic        cfg_out_ack = 1'b0;
  logic [31:0] cfg_out_rdata = 'x;
  logic        pk_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 'x;

  logic        sb_in_ready;
  logic        sb_out_valid;
  logic [63:0] sb_out_data;
  logic [8:0]  sb_out_tag;
  logic        cfg_in_ack;
  logic [31:0] cfg_in_rdata;
  logic        cfg_out_req;
  logic        cfg_out_we;
  logic [31:0] cfg_out_addr;
  logic [31:0] cfg_out_wdata;
  logic        pk_valid;
  logic [63:0] pk_data;
  logic [15:0] scan_out;

  arosa_ppe dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .sb_in_valid   (sb_in_valid),
    .sb_in_data    (sb_in_data),
    .sb_in_tag     (sb_in_tag),
    .sb_in_ready   (sb_in_ready),
    .sb_out_valid  (sb_out_valid),
    .sb_out_data   (sb_out_data),
    .sb_out_tag    (sb_out_tag),
    .sb_out_ready  (sb_out_ready),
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
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_ready      (pk_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2) clk = !clk;
  always #(CFG_NS / 2) cfg_clk = !cfg_clk;

  int errors = 0;

  task automatic report(string name, string value, string when);
    if (errors < 40) begin
      $display("%t: %s is %s %s", $realtime, name, value, when);
    end
    errors++;
  endtask

  // Handshake outputs and scan_out must be known in every cycle. A payload port must be known
  // while its handshake offers it, because datapath registers have no reset and may hold X
  // while their port is idle.
  int idle_unknown [string];
  int offered_beats = 0;
  int offered_requests = 0;
  int offered_answers = 0;

  task automatic check_clk_outputs();
    if ($isunknown(sb_in_ready)) report("sb_in_ready", $sformatf("%b", sb_in_ready), "after rst_n");
    if ($isunknown(sb_out_valid)) report("sb_out_valid", $sformatf("%b", sb_out_valid), "after rst_n");
    if ($isunknown(pk_valid)) report("pk_valid", $sformatf("%b", pk_valid), "after rst_n");
    if (sb_out_valid === 1'b1) begin
      offered_beats++;
      if ($isunknown({sb_out_data, sb_out_tag})) begin
        report("sb_out_data, sb_out_tag", $sformatf("%h %h", sb_out_data, sb_out_tag), "with sb_out_valid");
      end
    end
    if (pk_valid === 1'b1 && $isunknown(pk_data)) begin
      report("pk_data", $sformatf("%h", pk_data), "with pk_valid");
    end
  endtask

  task automatic check_cfg_outputs();
    if ($isunknown(cfg_in_ack)) report("cfg_in_ack", $sformatf("%b", cfg_in_ack), "after cfg_rst_n");
    if ($isunknown(cfg_out_req)) report("cfg_out_req", $sformatf("%b", cfg_out_req), "after cfg_rst_n");
    if (cfg_in_ack === 1'b1) begin
      offered_answers++;
      if ($isunknown(cfg_in_rdata)) begin
        report("cfg_in_rdata", $sformatf("%h", cfg_in_rdata), "with cfg_in_ack");
      end
    end
    if (cfg_out_req === 1'b1) begin
      offered_requests++;
      if ($isunknown({cfg_out_we, cfg_out_addr, cfg_out_wdata})) begin
        report("cfg_out_we, cfg_out_addr, cfg_out_wdata",
               $sformatf("%b %h %h", cfg_out_we, cfg_out_addr, cfg_out_wdata), "with cfg_out_req");
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      check_clk_outputs();
    end
    if (cfg_rst_n) begin
      check_cfg_outputs();
    end
    if ($isunknown(scan_out)) begin
      report("scan_out", $sformatf("%b", scan_out), "");
    end
    if (rst_n && cfg_rst_n) begin
      if ($isunknown(sb_out_data)) idle_unknown["sb_out_data"]++;
      if ($isunknown(sb_out_tag)) idle_unknown["sb_out_tag"]++;
      if ($isunknown(pk_data)) idle_unknown["pk_data"]++;
      if ($isunknown(cfg_in_rdata)) idle_unknown["cfg_in_rdata"]++;
      if ($isunknown(cfg_out_we)) idle_unknown["cfg_out_we"]++;
      if ($isunknown(cfg_out_addr)) idle_unknown["cfg_out_addr"]++;
      if ($isunknown(cfg_out_wdata)) idle_unknown["cfg_out_wdata"]++;
    end
  end

  // Traffic
  // One forwarded beat and two register accesses, one passed east and one local, so that every
  // payload port but pk_data is seen under its handshake.
  task automatic forward_beat();
    @(negedge clk);
    sb_in_valid = 1'b1;
    sb_in_tag = 9'h001;
    sb_in_data = 64'h0123_4567_89ab_cdef;
    do @(posedge clk); while (!sb_in_ready);
    @(negedge clk);
    sb_in_valid = 1'b0;
    sb_in_tag = 'x;
    sb_in_data = 'x;
    repeat (8) @(posedge clk);
  endtask

  task automatic register_access(logic [31:0] address, logic write);
    @(negedge cfg_clk);
    cfg_in_req = 1'b1;
    cfg_in_we = write;
    cfg_in_addr = address;
    cfg_in_wdata = 32'h0000_0003;
    fork
      begin
        wait (cfg_out_req === 1'b1);
        @(negedge cfg_clk);
        cfg_out_ack = 1'b1;
        cfg_out_rdata = 32'h5a5a_0001;
        wait (cfg_out_req === 1'b0);
        @(negedge cfg_clk);
        cfg_out_ack = 1'b0;
        cfg_out_rdata = 'x;
      end
      join_none
    wait (cfg_in_ack === 1'b1);
    @(negedge cfg_clk);
    cfg_in_req = 1'b0;
    cfg_in_we = 1'bx;
    cfg_in_addr = 'x;
    cfg_in_wdata = 'x;
    wait (cfg_in_ack === 1'b0);
    disable fork;
    cfg_out_ack = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from time zero for their minimum lengths, released while the clocks are low
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    $display("%t: both resets released", $realtime);

    repeat (CHECK_CYCLES) @(posedge clk);
    forward_beat();
    $display("%t: beat forwarded", $realtime);
    register_access(32'h1000_0004, 1'b1);
    $display("%t: write passed east", $realtime);
    register_access(32'h0000_0000, 1'b0);
    $display("%t: local read", $realtime);
    repeat (CHECK_CYCLES) @(posedge clk);

    foreach (idle_unknown[name]) begin
      $display("%s unknown while idle in %0d clk cycles", name, idle_unknown[name]);
    end
    $display("offered under a handshake: %0d beat cycles, %0d request cycles, %0d answer cycles",
             offered_beats, offered_requests, offered_answers);
    if (offered_beats == 0 || offered_requests == 0 || offered_answers == 0) begin
      $error("X CHECK FAIL: a payload port was never offered, so its check did not run");
    end
    if (errors != 0) begin
      $error("X CHECK FAIL: %0d unknown or early output values", errors);
    end else begin
      $display("X CHECK PASS: handshake outputs known after each reset, payloads known under their handshakes");
    end
    $finish;
  end

  initial begin
    #(20us);
    $error("X CHECK FAIL: watchdog at %t", $realtime);
    $finish;
  end

  // In reset
  // Each domain's handshake outputs must be 0 (and known) from the third edge of its reset on.
  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    while (!rst_n) begin
      if ($isunknown(sb_in_ready) || sb_in_ready) report("sb_in_ready", $sformatf("%b", sb_in_ready), "in rst_n");
      if ($isunknown(sb_out_valid) || sb_out_valid) report("sb_out_valid", $sformatf("%b", sb_out_valid), "in rst_n");
      if ($isunknown(pk_valid) || pk_valid) report("pk_valid", $sformatf("%b", pk_valid), "in rst_n");
      @(negedge clk);
    end
  end

  initial begin
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    while (!cfg_rst_n) begin
      if ($isunknown(cfg_in_ack) || cfg_in_ack) report("cfg_in_ack", $sformatf("%b", cfg_in_ack), "in cfg_rst_n");
      if ($isunknown(cfg_out_req) || cfg_out_req) report("cfg_out_req", $sformatf("%b", cfg_out_req), "in cfg_rst_n");
      @(negedge cfg_clk);
    end
  end

endmodule
