// One-lane build of the design under test, a second top beside giraffine_dms_tb
module giraffine_dms_one_lane;
  defparam giraffine_dms_tb.dut.LANES = 1;
endmodule
