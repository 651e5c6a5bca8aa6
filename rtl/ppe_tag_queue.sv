// Four-entry queue of sub-band tags and calibration sets
module ppe_tag_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [8:0] push_tag,
  input  logic       push_cal_set,
  input  logic       front_advance,
  output logic [8:0] front_tag,
  output logic       front_cal_set,
  input  logic       pop,
  output logic       room,
  output logic [1:0] cal_in_use
);

  logic [8:0] tags [4];
  logic [3:0] cal_sets;
  logic [3:0] occupied;
  logic [1:0] write_pointer;
  logic [1:0] front_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      tags[write_pointer] <= push_tag;
      cal_sets[write_pointer] <= push_cal_set;
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      front_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      occupied <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (front_advance) begin
        front_pointer <= front_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      for (int e = 0; e < 4; e++) begin
        if (push && write_pointer == 2'(e)) begin
          occupied[e] <= 1'b1;
        end else if (pop && read_pointer == 2'(e)) begin
          occupied[e] <= 1'b0;
        end
      end
    end
  end

  assign room = count < 3'd4;
  assign front_tag = tags[front_pointer];
  assign front_cal_set = cal_sets[front_pointer];

  // Sets named by a queued sub-band
  always_comb begin
    cal_in_use = '0;
    for (int e = 0; e < 4; e++) begin
      if (occupied[e]) begin
        cal_in_use[cal_sets[e]] = 1'b1;
      end
    end
  end

  // Protocol rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(push && count == 3'd4));
      no_underflow: assert (!(pop && count == 3'd0));
    end
  end

endmodule
