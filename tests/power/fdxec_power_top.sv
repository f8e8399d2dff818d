// -----------------------------------------------------------------------------
// fdxec_power_top.sv
// Workload bench with an activity dump for power
// -----------------------------------------------------------------------------

module fdxec_power_top;

  timeunit 1ns;
  timeprecision 1ps;

  fdxec_tb bench ();

  // The bench writes no files, so the dump of the design is made here, over
  // the span given by +dump_from_ns and +dump_to_ns. Only the nets of the
  // netlist's own level are dumped, which holds every net of a flat netlist
  // and leaves out the inside of the cell models.
  initial begin
    real   from_ns;
    real   to_ns;
    string file;
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER FAIL give +dump_file, +dump_from_ns and +dump_to_ns after it");
      $error("no dump span");
      $finish;
    end
    else begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      $display("POWER dump of bench.dut from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("POWER dump ends at %0.3f ns", $realtime);
    end
  end

endmodule
