// The register port chain runs on cfg_clk between the west and east pins.
// An access with a zero hop count goes to the local crossing, any other is
// passed east with the hop count decremented, and either answer returns west
// from registers. A request is raised on either side only once that side's
// previous acknowledge has fallen, and an access whose west request falls
// before it is answered (a reset further west) is finished without an
// acknowledge, so it can never answer the next request.
module ppe_cfg_chain (
  input  logic        cfg_clk,
  input  logic        rst,
  input  logic        port_rst,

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

  output logic        local_req,
  output logic        local_we,
  output logic [27:0] local_addr,
  output logic [31:0] local_wdata,
  output logic [3:0]  local_epoch,
  input  logic        local_ack,
  input  logic [31:0] local_rdata,
  input  logic [3:0]  clk_epoch
);

  // Pin registers
  logic        west_req;
  logic        west_we;
  logic [31:0] west_addr;
  logic [31:0] west_wdata;
  logic        east_ack;
  logic [31:0] east_rdata;

  always_ff @(posedge cfg_clk) begin
    west_we    <= cfg_in_we;
    west_addr  <= cfg_in_addr;
    west_wdata <= cfg_in_wdata;
    east_rdata <= cfg_out_rdata;
  end

  always_ff @(posedge cfg_clk) begin
    if (port_rst) begin
      west_req <= 1'b0;
      east_ack <= 1'b0;
    end else begin
      west_req <= cfg_in_req;
      east_ack <= cfg_out_ack;
    end
  end

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    LOCAL_ARM,
    LOCAL_WAIT,
    EAST_WAIT,
    DONE
  } chain_state_t;

  chain_state_t state;
  logic [3:0]   hop;
  logic         start_local;
  logic         start_east;
  logic         finish_local;
  logic         finish_east;
  logic         abandoned;
  logic         answer;

  assign hop          = west_addr[31:28];
  assign start_local  = (state == IDLE) && west_req && !port_rst && (hop == 4'd0) && !local_ack;
  assign start_east   = (state == IDLE) && west_req && !port_rst && (hop != 4'd0) && !east_ack;
  assign finish_local = (state == LOCAL_WAIT) && local_ack;
  assign finish_east  = (state == EAST_WAIT) && east_ack;
  assign answer       = (finish_local || finish_east) && west_req && !abandoned;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_local) begin
            state <= LOCAL_ARM;
          end else if (start_east) begin
            state <= EAST_WAIT;
          end
        end
        LOCAL_ARM: begin
          state <= LOCAL_WAIT;
        end
        LOCAL_WAIT: begin
          if (local_ack) begin
            state <= answer ? DONE : IDLE;
          end
        end
        EAST_WAIT: begin
          if (east_ack) begin
            state <= answer ? DONE : IDLE;
          end
        end
        DONE: begin
          if (!west_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (rst || (state == IDLE)) begin
      abandoned <= 1'b0;
    end else if (!west_req && (state != DONE)) begin
      abandoned <= 1'b1;
    end
  end

  // Local request
  // Address and data are loaded a cycle before the request rises, so they
  // are settled when the clk side samples them behind its synchronizer. The
  // access also takes the clk side's reset epoch as this side sees it.
  always_ff @(posedge cfg_clk) begin
    if (start_local) begin
      local_we    <= west_we;
      local_addr  <= west_addr[27:0];
      local_wdata <= west_wdata;
      local_epoch <= clk_epoch;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_rst) begin
      local_req <= 1'b0;
    end else if (state == LOCAL_ARM) begin
      local_req <= 1'b1;
    end else if (finish_local) begin
      local_req <= 1'b0;
    end
  end

  // East request
  always_ff @(posedge cfg_clk) begin
    if (start_east) begin
      cfg_out_we    <= west_we;
      cfg_out_addr  <= {hop - 4'd1, west_addr[27:0]};
      cfg_out_wdata <= west_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_rst) begin
      cfg_out_req <= 1'b0;
    end else if (start_east) begin
      cfg_out_req <= 1'b1;
    end else if (finish_east) begin
      cfg_out_req <= 1'b0;
    end
  end

  // West answer
  always_ff @(posedge cfg_clk) begin
    if (answer) begin
      cfg_in_rdata <= finish_local ? local_rdata : east_rdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_rst) begin
      cfg_in_ack <= 1'b0;
    end else if (answer) begin
      cfg_in_ack <= 1'b1;
    end else if ((state == DONE) && !west_req) begin
      cfg_in_ack <= 1'b0;
    end
  end

endmodule
