// Gate-level runs: the SRAM models' clock check must see scan_en low at every clk_pix edge
module dms_sram_clock_check_armed (
  input clk_pix,
  input scan_en
);

  // The models' package variable starts unknown in four states, and their check compares it with
  // === 1'b0. Left unknown it would never fire, so an edge that finds it unlike the port fails the run.
  int  edges = 0;
  bit  reported = 1'b0;

  always @(posedge clk_pix) begin
    edges++;
    if (!reported && (scan_en !== 1'b0 || dms_sram_clock_check::scan_en !== 1'b0)) begin
      $error("SRAM clock check not armed at clk_pix edge %0d: scan_en %b, the models read %b",
             edges, scan_en, dms_sram_clock_check::scan_en);
      reported = 1'b1;
    end
  end

  final begin
    if (!reported && edges > 0) begin
      $display("SRAM CLOCK CHECK ARMED at all %0d clk_pix edges", edges);
    end
  end

endmodule

bind giraffine_dms_tb dms_sram_clock_check_armed u_sram_clock_check_armed (
  .clk_pix (clk_pix),
  .scan_en (scan_en)
);
