// Scan shift through every chain of the stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int OBSERVED = 128;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + OBSERVED;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional inputs stay quiet, and the resets stay released, because shift mode ignores them.
  arosa_ppe dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (1'b1),
    .cfg_rst_n     (1'b1),
    .sb_in_valid   (1'b0),
    .sb_in_data    ('0),
    .sb_in_tag     ('0),
    .sb_in_ready   (),
    .sb_out_valid  (),
    .sb_out_data   (),
    .sb_out_tag    (),
    .sb_out_ready  (1'b0),
    .cfg_in_req    (1'b0),
    .cfg_in_we     (1'b0),
    .cfg_in_addr   ('0),
    .cfg_in_wdata  ('0),
    .cfg_in_ack    (),
    .cfg_in_rdata  (),
    .cfg_out_req   (),
    .cfg_out_we    (),
    .cfg_out_addr  (),
    .cfg_out_wdata (),
    .cfg_out_ack   (1'b0),
    .cfg_out_rdata ('0),
    .pk_valid      (),
    .pk_data       (),
    .pk_ready      (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks shift together at the shift period
  always #(PERIOD_NS / 2) begin
    clk = !clk;
    cfg_clk = !cfg_clk;
  end

  logic [SHIFTS-1:0] pattern [CHAINS];
  int errors = 0;
  int early = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // Shift
    // Bit t is driven while the clocks are low before rising edge t+1, so it reaches scan_out after
    // edge t+L. Every flop starts unknown, so scan_out must stay unknown until then, which pins
    // the length exactly.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        scan_in[chain] = pattern[chain][shift];
        if (shift < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (early < 16) begin
              $display("chain %0d: scan_out is %b after %0d shifts, before the chain length %0d",
                       chain, scan_out[chain], shift, CHAIN_LENGTH[chain]);
            end
            early++;
          end
        end else begin
          expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 16) begin
              $display("chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                       chain, shift - CHAIN_LENGTH[chain], scan_out[chain], shift, expected);
            end
            errors++;
          end
        end
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", SHIFTS - CHAIN_LENGTH[chain]);
    end
    if (errors != 0 || early != 0) begin
      $error("SCAN FAIL: %0d wrong bits, %0d known bits before the chain length", errors, early);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end
    $finish;
  end

endmodule
