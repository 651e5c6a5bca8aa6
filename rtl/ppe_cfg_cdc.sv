// The crossing carries a local register access from cfg_clk to clk by a
// four-phase request and acknowledge, each through a synchronizer. The clk
// side captures the access fields once it sees the request, runs it in the
// register file, and raises the acknowledge with the read data already held.
// It drops the acknowledge once it sees the request low, and an access whose
// request fell before it finished is never acknowledged.
// A clk reset runs an access in flight again after release, unless the
// access is already acknowledged: that acknowledge is kept, and a write is
// applied again at every reset edge (access_replay), so that the write holds
// whenever the cfg_clk side sees the acknowledge.
// Each clk reset starts a new epoch. The epoch is a four-bit Gray count, so
// one bit changes at each step, and the cfg_clk side learns it through a
// synchronizer (epoch_cfg) and tags each access with the epoch it saw when
// it took the access (request_epoch), so the register file can tell an
// access requested before a reset from one requested after it. The count
// wraps after 16 resets; the register file clears staging parts well before
// an epoch can come round to theirs.
module ppe_cfg_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        request,
  input  logic        request_we,
  input  logic [27:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_epoch,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic [3:0]  epoch_cfg,

  output logic        access_valid,
  output logic        access_we,
  output logic [27:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_epoch,
  output logic        access_replay,
  output logic        access_requested,
  output logic [3:0]  epoch,
  output logic [3:0]  epoch_next,
  output logic        epoch_step,
  output logic        epoch_zero,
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

  ppe_sync #(.WIDTH(4)) u_epoch_sync (
    .clk (cfg_clk),
    .d   (epoch),
    .q   (epoch_cfg)
  );

  // Access capture
  logic busy;
  logic abandoned;
  logic start;

  assign start = request_sync && cfg_active && !busy && !clk_ack && !rst;

  // The access fields belong to the request held now once it has started;
  // until then they hold the one before.
  assign access_requested = request_sync;

  always_ff @(posedge clk) begin
    if (start) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      access_epoch <= request_epoch;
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

  // Accesses across a clk reset
  // An acknowledged write whose request is still held at the first reset
  // edge is applied again at each reset edge. It stays so after the request
  // falls, since the cfg_clk side has then seen the acknowledge, and ends
  // with the reset or with the cfg_clk domain's own reset.
  logic replay;
  logic replay_start;

  assign replay_start  = clk_ack && request_sync && cfg_active && access_we;
  assign access_replay = replay || replay_start;

  always_ff @(posedge clk) begin
    replay <= rst && cfg_active && (replay || replay_start);
  end

  // Epoch
  // It steps at the first edge of each clk reset, and is 0 while both
  // domains are in reset. The cfg_clk side's accesses are then held off, so
  // the jump to 0 settles in the synchronizer before any access takes it.
  logic rst_seen;
  logic [3:0] epoch_binary;

  assign epoch_step = rst && !rst_seen && cfg_active;
  assign epoch_zero = rst && !cfg_active;

  always_comb begin
    epoch_binary[3] = epoch[3];
    for (int i = 2; i >= 0; i--) begin
      epoch_binary[i] = epoch_binary[i + 1] ^ epoch[i];
    end
  end

  always_comb begin
    if (epoch_zero) begin
      epoch_next = 4'd0;
    end else if (epoch_step) begin
      epoch_next = (epoch_binary + 4'd1) ^ ((epoch_binary + 4'd1) >> 1);
    end else begin
      epoch_next = epoch;
    end
  end

  always_ff @(posedge clk) begin
    rst_seen <= rst;
    epoch    <= epoch_next;
  end

  // One bit of the synchronized epoch changes at a time.
  epoch_gray: assert property (@(posedge clk) !epoch_zero |=> $countones(epoch ^ $past(epoch)) <= 1);

  // Held read word
  response_held: assert property (@(posedge clk) clk_ack |=> $stable(response_data));

endmodule
