// Peak record port: two-entry output slice at the north pins
module ppe_peak_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_room,
  output logic        pk_valid,
  output logic [63:0] pk_data,
  input  logic        pk_ready
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        output_load;

  // pk_ready only enables the pin registers and the spare flag. The mux select behind
  // it comes from spare_valid, so the pin path stays one level deep.
  assign output_load = pk_ready || !pk_valid;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      pk_valid <= 1'b0;
    end else if (output_load) begin
      pk_valid <= spare_valid || record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      pk_data <= spare_valid ? spare_data : record_data;
    end
  end

  // Spare entry
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= pk_valid && !pk_ready && (spare_valid || record_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= record_data;
    end
  end

  assign record_room = !spare_valid;

  // Protocol rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_push_when_full: assert (!(record_valid && spare_valid));
    end
  end

endmodule
