// Peak list: circular queue of 256 entries in one 256x64 SRAM
module ppe_peak_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        peak_room,
  output logic        start_room,
  output logic        entry_valid,
  output logic [63:0] entry_data,
  input  logic        entry_take
);

  logic [8:0]  count;
  logic [8:0]  unread;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read;
  logic        read_pending;
  logic        read_returning;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // Writes win the port; a read waits for a cycle without a push.
  assign read = !push && unread != 9'd0 && !read_pending && !read_returning && (!entry_valid || entry_take);

  // SRAM inputs from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= push || read;
      ram_write <= push;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= push ? write_pointer : read_pointer;
    if (push) begin
      ram_write_data <= push_data;
    end
  end

  ppe_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data),
    .rdata (ram_read_data)
  );

  // An entry is freed when the interpolator takes it, not when it is read.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      unread <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_returning <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      count <= count + 9'(push) - 9'(entry_take);
      unread <= unread + 9'(push) - 9'(read);
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      read_pending <= read;
      read_returning <= read_pending;
      if (read_returning) begin
        entry_valid <= 1'b1;
      end else if (entry_take) begin
        entry_valid <= 1'b0;
      end
    end
  end

  // Read data registered beside the macro
  always_ff @(posedge clk) begin
    if (read_returning) begin
      entry_data <= ram_read_data;
    end
  end

  assign peak_room = count <= 9'd254;
  assign start_room = count <= 9'd255;

  // Protocol rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(push && count == 9'd256));
      no_early_take: assert (!(entry_take && !entry_valid));
    end
  end

endmodule
