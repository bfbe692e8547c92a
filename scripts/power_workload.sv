// The bench under a top of its own that dumps every net of the design under test to +power_vcd
module power_workload;

  giraffine_dms_tb bench ();

  string dump;

  initial begin
    if (!$value$plusargs("power_vcd=%s", dump)) begin
      $fatal(1, "no +power_vcd file for the dump");
    end
    $dumpfile(dump);
    $dumpvars(1, bench.dut);
  end

endmodule
