// The stream port takes west beats into pin registers and a two-entry skid
// FIFO, and sends the oldest beat either to the FFT core (a matching beat) or
// to the east output slice. We grant sb_in_ready a cycle ahead from the beats
// already in flight, which keeps full rate without overflow, and we count
// accepted load beats to mark beat 0 of a start or restart (ld_first).
// A load beat that the core holds drops sb_in_ready. The one beat that the
// early ready may still bring in behind it goes east at once if it is not a
// load beat, so forwarded beats keep their order and their latency, and load
// beats keep theirs.
module ppe_stream_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        sb_in_valid,
  input  logic [63:0] sb_in_data,
  input  logic [8:0]  sb_in_tag,
  output logic        sb_in_ready,

  output logic        sb_out_valid,
  output logic [63:0] sb_out_data,
  output logic [8:0]  sb_out_tag,
  input  logic        sb_out_ready,

  input  logic        filter_enable,
  input  logic [8:0]  tag_match,
  input  logic [8:0]  tag_mask,

  output logic        ld_valid,
  output logic        ld_first,
  output logic [63:0] ld_data,
  input  logic        ld_ready,

  output logic        load_start,
  output logic        load_complete,
  output logic        loading,
  output logic [8:0]  load_tag
);

  // Pin registers
  logic        offer;
  logic [63:0] offer_data;
  logic [8:0]  offer_tag;
  logic        ready_delayed;

  always_ff @(posedge clk) begin
    offer      <= sb_in_valid;
    offer_data <= sb_in_data;
    offer_tag  <= sb_in_tag;
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= sb_in_ready;
    end
  end

  logic arrival;
  logic arrival_match;

  assign arrival       = offer && ready_delayed;
  assign arrival_match = filter_enable && ((offer_tag & tag_mask) == (tag_match & tag_mask));

  // Skid FIFO
  logic [63:0] fifo_data  [2];
  logic [8:0]  fifo_tag   [2];
  logic [1:0]  fifo_match;
  logic [1:0]  fifo_count;
  logic        write_pointer;
  logic        read_pointer;
  logic        fifo_empty;
  logic        fifo_write;
  logic        fifo_read;
  logic        pass_stored;

  // The control path selects the head with its own register, while the wide
  // data select is decoded from the count, to keep the load off the
  // critical path through ld_valid and ld_first.
  logic       fifo_occupied;
  logic       data_from_fifo;
  logic [1:0] fifo_count_next;

  assign fifo_empty      = !fifo_occupied;
  assign data_from_fifo  = (fifo_count != 2'd0);
  assign fifo_count_next = fifo_count + {1'b0, fifo_write} - {1'b0, fifo_read} - {1'b0, pass_stored};

  // Head of line, and the beat behind it
  logic        head_valid;
  logic        head_match;
  logic        head_first;
  logic [63:0] head_data;
  logic [8:0]  head_tag;
  logic        arrival_first;
  logic        stored_first;

  assign arrival_first = !loading || (offer_tag != load_tag);
  assign stored_first  = !loading || (fifo_tag[read_pointer] != load_tag);

  assign head_valid = !fifo_empty || arrival;
  assign head_match = fifo_empty ? arrival_match : fifo_match[read_pointer];
  assign head_first = fifo_empty ? arrival_first : stored_first;
  assign head_data  = data_from_fifo ? fifo_data[read_pointer] : offer_data;
  assign head_tag   = data_from_fifo ? fifo_tag[read_pointer] : offer_tag;

  // The second beat is the stored one behind the head, or the arriving beat
  // behind a stored head.
  logic        fifo_full;
  logic        second_valid;
  logic        second_match;

  assign fifo_full    = (fifo_count == 2'd2);
  assign second_valid = fifo_full || (!fifo_empty && arrival);
  assign second_match = fifo_full ? fifo_match[!read_pointer] : arrival_match;

  // Route
  // A held load beat (held) lets the beat behind it pass east (pass).
  logic        forward_valid;
  logic        east_room;
  logic        load_accept;
  logic        pop;
  logic        held;
  logic        pass;
  logic        forward_second;
  logic [63:0] forward_data;
  logic [8:0]  forward_tag;

  assign ld_valid      = head_valid && head_match;
  assign ld_data       = head_data;
  assign ld_first      = head_first;
  assign forward_valid = head_valid && !head_match;
  assign load_accept   = ld_valid && ld_ready;
  assign pop           = load_accept || (forward_valid && east_room);
  assign held          = ld_valid && !ld_ready;
  assign pass          = held && second_valid && !second_match && east_room;
  assign pass_stored   = pass && fifo_full;

  // The east slice takes the second beat whenever the head is a stored load
  // beat. This select comes from registers alone, and a forwarded head is
  // the head itself.
  assign forward_second = fifo_occupied && fifo_match[read_pointer];
  assign forward_data   = !forward_second ? head_data :
                          fifo_full ? fifo_data[!read_pointer] : offer_data;
  assign forward_tag    = !forward_second ? head_tag :
                          fifo_full ? fifo_tag[!read_pointer] : offer_tag;

  assign fifo_write = arrival && !(fifo_empty && pop) && !(pass && !fifo_full);
  assign fifo_read  = !fifo_empty && pop;

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer]  <= offer_data;
      fifo_tag[write_pointer]   <= offer_tag;
      fifo_match[write_pointer] <= arrival_match;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count    <= 2'd0;
      fifo_occupied <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      fifo_count    <= fifo_count_next;
      fifo_occupied <= (fifo_count_next != 2'd0);
      // A stored second beat that passes frees its slot, the next to write.
      if (fifo_write != pass_stored) begin
        write_pointer <= !write_pointer;
      end
      if (fifo_read) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Input ready
  // Ready is granted a cycle ahead, so it counts the stored beats, the beat
  // in the pin register and the beat that the current ready may still bring,
  // and credits only this cycle's pop. A held load beat drops it, so the
  // input takes at most one beat behind a held load beat.
  logic [2:0] committed;

  assign committed = {1'b0, fifo_count} + {2'b00, arrival} + {2'b00, sb_in_ready};

  always_ff @(posedge clk) begin
    if (port_rst) begin
      sb_in_ready <= 1'b0;
    end else begin
      sb_in_ready <= (committed <= {2'b00, pop} + 3'd1) && !held;
    end
  end

  // Load tracking
  logic [10:0] beat_count;

  assign load_start    = load_accept && ld_first;
  assign load_complete = load_accept && !ld_first && (beat_count == 11'd2047);

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      beat_count <= 11'd0;
    end else if (load_accept) begin
      if (ld_first) begin
        loading    <= 1'b1;
        beat_count <= 11'd1;
      end else begin
        beat_count <= beat_count + 11'd1;
        if (beat_count == 11'd2047) begin
          loading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_tag <= head_tag;
    end
  end

  // East output slice
  // sb_out_ready only steers the load enables and valid muxes below. The
  // logic behind the slice sees east_room, a registered flag.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [8:0]  skid_tag;
  logic        push;
  logic        out_load;

  assign east_room = !skid_valid;
  assign push      = (forward_valid && east_room) || pass;
  assign out_load  = !sb_out_valid || sb_out_ready;

  always_ff @(posedge clk) begin
    if (out_load) begin
      sb_out_data <= skid_valid ? skid_data : forward_data;
      sb_out_tag  <= skid_valid ? skid_tag : forward_tag;
    end
    if (!skid_valid) begin
      skid_data <= forward_data;
      skid_tag  <= forward_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      sb_out_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      sb_out_valid <= out_load ? (skid_valid || push) : 1'b1;
      skid_valid   <= sb_out_ready ? 1'b0 : (skid_valid || (push && sb_out_valid));
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fifo_write && fifo_count == 2'd2 && !fifo_read));
      assert (!(skid_valid && !sb_out_valid));
      assert (fifo_occupied == (fifo_count != 2'd0));
      assert (!(pass_stored && arrival));
      assert (!(pass && !forward_second));
    end
  end

endmodule
