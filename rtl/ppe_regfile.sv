// The register file holds the configuration registers, the live set and the
// table staging register in the clk domain, and runs one access at a time
// from the crossing. Register accesses finish in one cycle, and table reads
// and part 3 table writes wait for the FFT core's table port. Writes to a
// calibration set in use are dropped and flagged in STATUS.cal_drop.
// In reset, the write that the crossing replays (access_replay) is applied
// over the reset values, to a register or a staging part.
module ppe_regfile #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         access_valid,
  input  logic         access_we,
  input  logic [27:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  input  logic [3:0]   access_epoch,
  input  logic         access_replay,
  input  logic         access_requested,
  input  logic [3:0]   epoch_next,
  input  logic         epoch_step,
  input  logic         epoch_zero,

  output logic         filter_enable,
  output logic [8:0]   tag_match,
  output logic [8:0]   tag_mask,
  input  logic         load_start,
  input  logic         load_complete,
  input  logic         loading,
  input  logic [8:0]   load_tag,

  input  logic [1:0]   phase,
  input  logic         bin_valid,
  input  logic [11:0]  bin_index,
  output logic         tbl_req,
  output logic         tbl_twiddle,
  output logic         tbl_we,
  output logic [7:0]   tbl_addr,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_ack,
  input  logic [127:0] tbl_rdata,

  output logic [8:0]   live_tag,
  output logic         live_mode,
  output logic [3:0]   live_k,
  output logic [31:0]  live_noise_init,
  output logic [31:0]  live_noise_min,
  output logic [31:0]  live_c0,
  output logic [31:0]  live_c1,
  output logic [31:0]  live_c2,
  output logic [23:0]  live_q_re,
  output logic [23:0]  live_q_im,
  output logic         live_cal_set,
  output logic [31:0]  cal_a0,
  output logic [31:0]  cal_b0,
  output logic [31:0]  cal_a1,
  output logic [31:0]  cal_b1,
  input  logic [1:0]   cal_in_use,
  input  logic         closed,
  input  logic [11:0]  dropped
);

  // Register addresses
  localparam logic [4:0] ADDR_CAP        = 5'h00;
  localparam logic [4:0] ADDR_CTRL       = 5'h01;
  localparam logic [4:0] ADDR_TAG_MATCH  = 5'h02;
  localparam logic [4:0] ADDR_TAG_MASK   = 5'h03;
  localparam logic [4:0] ADDR_THRESH     = 5'h04;
  localparam logic [4:0] ADDR_NOISE_INIT = 5'h05;
  localparam logic [4:0] ADDR_NOISE_MIN  = 5'h06;
  localparam logic [4:0] ADDR_PHASE_C0   = 5'h07;
  localparam logic [4:0] ADDR_PHASE_C1   = 5'h08;
  localparam logic [4:0] ADDR_PHASE_C2   = 5'h09;
  localparam logic [4:0] ADDR_ROT_Q_RE   = 5'h0A;
  localparam logic [4:0] ADDR_ROT_Q_IM   = 5'h0B;
  localparam logic [4:0] ADDR_CAL_A0     = 5'h0C;
  localparam logic [4:0] ADDR_CAL_B0     = 5'h0D;
  localparam logic [4:0] ADDR_CAL_A1     = 5'h0E;
  localparam logic [4:0] ADDR_CAL_B1     = 5'h0F;
  localparam logic [4:0] ADDR_CAL_SELECT = 5'h10;
  localparam logic [4:0] ADDR_STATUS     = 5'h11;
  localparam logic [4:0] ADDR_SUBBANDS   = 5'h12;
  localparam logic [4:0] ADDR_DROPPED    = 5'h13;

  localparam logic [31:0] CAP_VALUE = {16'h50E5, 8'h00, 8'(LANES)};

  // Decode
  logic       register_space;
  logic       table_space;
  logic [4:0] index;
  logic [1:0] part;
  logic       table_access;
  logic       register_write;

  assign register_space = (access_addr[27:5] == 23'd0);
  assign table_space    = (access_addr[27:10] == 18'h4) || (access_addr[27:10] == 18'h8);
  assign index          = access_addr[4:0];
  assign part           = access_addr[1:0];
  assign table_access   = access_valid && table_space && (!access_we || (part == 2'd3));
  assign register_write = access_valid && access_we && register_space;

  // Writes replayed in reset
  logic replay_register;
  logic replay_part;
  logic apply_write;

  assign replay_register = rst && access_replay && register_space;
  assign replay_part     = rst && access_replay && table_space && (part != 2'd3);
  assign apply_write     = (register_write && !rst) || replay_register;

  // Sub-band state
  logic processing;
  logic busy;
  logic set0_in_use;
  logic set1_in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      processing <= 1'b0;
    end else if (load_complete) begin
      processing <= 1'b1;
    end else if (bin_valid && (bin_index == 12'd4094)) begin
      processing <= 1'b0;
    end
  end

  assign busy        = loading || processing;
  assign set0_in_use = cal_in_use[0] || (busy && !live_cal_set);
  assign set1_in_use = cal_in_use[1] || (busy && live_cal_set);

  // Configuration registers
  logic        ctrl_mode;
  logic [3:0]  thresh_k;
  logic [31:0] noise_init;
  logic [31:0] noise_min;
  logic [31:0] phase_c0;
  logic [31:0] phase_c1;
  logic [31:0] phase_c2;
  logic [23:0] rot_q_re;
  logic [23:0] rot_q_im;
  logic        cal_select;
  logic        cal_drop;
  logic        cal_write_set0;
  logic        cal_write_set1;

  assign cal_write_set0 = register_write && ((index == ADDR_CAL_A0) || (index == ADDR_CAL_B0));
  assign cal_write_set1 = register_write && ((index == ADDR_CAL_A1) || (index == ADDR_CAL_B1));

  // In reset no set is in use, so a replayed calibration write lands.
  logic cal_open0;
  logic cal_open1;

  assign cal_open0 = rst || !set0_in_use;
  assign cal_open1 = rst || !set1_in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_enable <= 1'b1;
      ctrl_mode     <= 1'b0;
      tag_match     <= 9'h000;
      tag_mask      <= 9'h007;
      thresh_k      <= 4'h3;
      noise_init    <= 32'h100;
      noise_min     <= 32'h1;
      phase_c0      <= 32'h0;
      phase_c1      <= 32'h0;
      phase_c2      <= 32'h0;
      rot_q_re      <= 24'h7FFFFF;
      rot_q_im      <= 24'h0;
      cal_a0        <= 32'h0;
      cal_b0        <= 32'h0;
      cal_a1        <= 32'h0;
      cal_b1        <= 32'h0;
      cal_select    <= 1'b0;
      cal_drop      <= 1'b0;
    end
    if (apply_write) begin
      case (index)
        ADDR_CTRL: begin
          filter_enable <= access_wdata[0];
          ctrl_mode     <= access_wdata[1];
        end
        ADDR_TAG_MATCH:  tag_match  <= access_wdata[8:0];
        ADDR_TAG_MASK:   tag_mask   <= access_wdata[8:0];
        ADDR_THRESH:     thresh_k   <= access_wdata[3:0];
        ADDR_NOISE_INIT: noise_init <= access_wdata;
        ADDR_NOISE_MIN:  noise_min  <= access_wdata;
        ADDR_PHASE_C0:   phase_c0   <= access_wdata;
        ADDR_PHASE_C1:   phase_c1   <= access_wdata;
        ADDR_PHASE_C2:   phase_c2   <= access_wdata;
        ADDR_ROT_Q_RE:   rot_q_re   <= access_wdata[23:0];
        ADDR_ROT_Q_IM:   rot_q_im   <= access_wdata[23:0];
        ADDR_CAL_A0:     if (cal_open0) cal_a0 <= access_wdata;
        ADDR_CAL_B0:     if (cal_open0) cal_b0 <= access_wdata;
        ADDR_CAL_A1:     if (cal_open1) cal_a1 <= access_wdata;
        ADDR_CAL_B1:     if (cal_open1) cal_b1 <= access_wdata;
        ADDR_CAL_SELECT: cal_select <= access_wdata[0];
        ADDR_STATUS:     if (access_wdata[5]) cal_drop <= 1'b0;
        default: begin
        end
      endcase
      if (!rst && ((cal_write_set0 && set0_in_use) || (cal_write_set1 && set1_in_use))) begin
        cal_drop <= 1'b1;
      end
    end
  end

  logic tag_capture;

  // Live set
  // The stream port registers the new tag on the first beat's edge, so the tag is taken one
  // cycle after the rest of the live set.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_capture <= 1'b0;
    end else begin
      tag_capture <= load_start;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_capture) begin
      live_tag <= load_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      live_mode       <= ctrl_mode;
      live_k          <= thresh_k;
      live_noise_init <= noise_init;
      live_noise_min  <= noise_min;
      live_c0         <= phase_c0;
      live_c1         <= phase_c1;
      live_c2         <= phase_c2;
      live_q_re       <= rot_q_re;
      live_q_im       <= rot_q_im;
      live_cal_set    <= cal_select;
    end
  end

  // Counters
  logic [31:0] subbands;
  logic [31:0] dropped_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      subbands      <= 32'd0;
      dropped_total <= 32'd0;
    end else if (closed) begin
      subbands      <= subbands + 32'd1;
      dropped_total <= dropped_total + {20'd0, dropped};
    end
  end

  // Table staging. Each part writes a fixed slice, because a part-select at a
  // variable base turns into a negative-base part-select in the netlist that
  // Yosys writes, and Verilator reads that select as if its base were zero.
  // rst_n clears the staging register for accesses requested after it, but a
  // part 3 write requested before it still takes the parts as they stood,
  // however many resets come before it runs. So the register keeps its parts
  // through clk resets and notes the epoch they belong to (staging_epoch) and
  // how many resets have passed since (staging_age, up to STAGING_STALE_AGE).
  // A part 3 write of another epoch clears them when it starts, a cycle
  // before the table port can take its word, so the word comes straight from
  // the registers. A part written after a reset, or replayed in reset, clears
  // the other parts.
  // Parts that have seen STAGING_STALE_AGE resets are cleared, so that the
  // four-bit epoch never comes round to theirs, unless the access requested
  // now has started with their epoch. A part 3 write of their epoch has seen
  // at most six resets when it first starts: its epoch is the one that the
  // cfg_clk side saw two cfg_clk cycles before it took the request, it
  // reaches the clk side within about one more cfg_clk cycle and three clk
  // cycles, starts as soon as the clk side is out of reset, and rst_n pulses
  // are at least nine clk cycles apart.
  localparam logic [3:0] STAGING_STALE_AGE = 4'd15;

  logic [95:0] staging;
  logic [3:0]  staging_epoch;
  logic [3:0]  staging_age;
  logic        staging_write;
  logic        staging_foreign;
  logic        staging_stale;
  logic        staging_current;
  logic [95:0] staging_base;
  logic [95:0] staging_part;

  assign staging_write   = access_valid && !rst && access_we && table_space && (part != 2'd3);
  assign staging_foreign = access_valid && !rst && access_we && table_space && (part == 2'd3) &&
                           (access_epoch != staging_epoch);
  assign staging_stale   = (staging_age == STAGING_STALE_AGE) &&
                           !(access_requested && (access_epoch == staging_epoch));
  assign staging_current = (staging_age == 4'd0) && !rst;
  assign staging_base    = staging_current ? staging : 96'd0;

  always_comb begin
    case (part)
      2'd0:    staging_part = {staging_base[95:32], access_wdata};
      2'd1:    staging_part = {staging_base[95:64], access_wdata, staging_base[31:0]};
      default: staging_part = {access_wdata, staging_base[63:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (epoch_zero) begin
      staging       <= 96'd0;
      staging_epoch <= 4'd0;
      staging_age   <= 4'd0;
    end else if (replay_part || staging_write) begin
      staging       <= staging_part;
      staging_epoch <= epoch_next;
      staging_age   <= 4'd0;
    end else if (staging_foreign || staging_stale) begin
      staging       <= 96'd0;
      staging_epoch <= epoch_next;
      staging_age   <= 4'd0;
    end else if (epoch_step && (staging_age != STAGING_STALE_AGE)) begin
      staging_age   <= staging_age + 4'd1;
    end
  end

  // The table port reads its word, address and data straight from the
  // access registers, which hold still until the access is done.
  assign tbl_twiddle = access_addr[13];
  assign tbl_we      = access_we;
  assign tbl_addr    = access_addr[9:2];
  assign tbl_wdata   = {access_wdata, staging};

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
    end else if (table_access) begin
      tbl_req <= 1'b1;
    end else if (tbl_ack) begin
      tbl_req <= 1'b0;
    end
  end

  // Read data
  logic [31:0] register_value;

  always_comb begin
    case (index)
      ADDR_CAP:        register_value = CAP_VALUE;
      ADDR_CTRL:       register_value = {30'd0, ctrl_mode, filter_enable};
      ADDR_TAG_MATCH:  register_value = {23'd0, tag_match};
      ADDR_TAG_MASK:   register_value = {23'd0, tag_mask};
      ADDR_THRESH:     register_value = {28'd0, thresh_k};
      ADDR_NOISE_INIT: register_value = noise_init;
      ADDR_NOISE_MIN:  register_value = noise_min;
      ADDR_PHASE_C0:   register_value = phase_c0;
      ADDR_PHASE_C1:   register_value = phase_c1;
      ADDR_PHASE_C2:   register_value = phase_c2;
      ADDR_ROT_Q_RE:   register_value = {8'd0, rot_q_re};
      ADDR_ROT_Q_IM:   register_value = {8'd0, rot_q_im};
      ADDR_CAL_A0:     register_value = cal_a0;
      ADDR_CAL_B0:     register_value = cal_b0;
      ADDR_CAL_A1:     register_value = cal_a1;
      ADDR_CAL_B1:     register_value = cal_b1;
      ADDR_CAL_SELECT: register_value = {31'd0, cal_select};
      ADDR_STATUS:     register_value = {26'd0, cal_drop, set1_in_use, set0_in_use, phase, busy};
      ADDR_SUBBANDS:   register_value = subbands;
      ADDR_DROPPED:    register_value = dropped_total;
      default:         register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid && !table_access) begin
      access_rdata <= register_space ? register_value : 32'd0;
    end else if (tbl_req && tbl_ack) begin
      access_rdata <= tbl_rdata[32*part +: 32];
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !table_access) || (tbl_req && tbl_ack);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(access_valid && tbl_req));
      assert (!(tbl_ack && !tbl_req));
    end
  end

endmodule
