// Port dump of the block over a window of the locked bench's workload
// A second top beside the locked bench. From +dump_from_ns on it dumps the signals of the block's
// top scope (its ports among them) as VCD into +dump_file; synthesis reads the ports' activity from
// it to choose clock gates. The bench itself is run unchanged.
module port_dump;
  string file;
  real from_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "port_dump: no +dump_file");
    end
    if (!$value$plusargs("dump_from_ns=%f", from_ns)) begin
      $fatal(1, "port_dump: no +dump_from_ns");
    end
    #(from_ns * 1ns);
    $dumpfile(file);
    $dumpvars(1, arosa_ppe_tb.dut);
    $display("port_dump: dumping from %0.1f ns", $realtime);
  end
endmodule
