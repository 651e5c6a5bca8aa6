// The crossing carries a local register access from cfg_clk to clk by a
// four-phase request and acknowledge, each through a synchronizer. The clk
// side captures the access fields once it sees the request, runs it in the
// register file, and raises the acknowledge with the read data already held.
// It drops the acknowledge once it sees the request low, and an access whose
// request fell before it finished is never acknowledged.
module ppe_cfg_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        request,
  input  logic        request_we,
  input  logic [27:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,

  output logic        access_valid,
  output logic        access_we,
  output logic [27:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Synchronizers
  logic request_sync;
  logic cfg_active;
  logic clk_ack;

  ppe_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // New accesses wait while the cfg_clk domain is in reset, because its
  // request register is not yet known to be clear.
  ppe_sync #(.WIDTH(1)) u_cfg_active_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (cfg_active)
  );

  ppe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (clk_ack),
    .q   (acknowledge)
  );

  // Access capture
  logic busy;
  logic abandoned;
  logic start;

  assign start = request_sync && cfg_active && !busy && !clk_ack;

  always_ff @(posedge clk) begin
    if (start) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
    if (access_done) begin
      response_data <= access_rdata;
    end
  end

  // Handshake
  // A clk reset keeps an acknowledge that is still requested, so the read
  // data that the cfg_clk side may already be taking does not change.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      busy         <= 1'b0;
      abandoned    <= 1'b0;
      clk_ack      <= clk_ack && request_sync && cfg_active;
    end else begin
      access_valid <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !request_sync) begin
        abandoned <= 1'b1;
      end

      if (access_done && request_sync && !abandoned) begin
        clk_ack <= 1'b1;
      end else if (!request_sync) begin
        clk_ack <= 1'b0;
      end
    end
  end

  // Held read word
  response_held: assert property (@(posedge clk) clk_ack |=> $stable(response_data));

endmodule
