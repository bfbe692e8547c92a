// Holding-register checks of the two crossings, bound into the RTL's dms_cfg_cdc
module dms_cfg_cdc_hold_check (
  input         clk_cfg,
  input         clk_pix,
  input         c_req,
  input [13:0]  c_hold,
  input         s_req,
  input [143:0] s_hold
);

  // An edge reads the values that the edge before it left
  bit           c_started = 1'b0;
  logic         c_req_before;
  logic [13:0]  c_hold_before;
  bit           s_started = 1'b0;
  logic         s_req_before;
  logic [143:0] s_hold_before;

  // Each holding register may load only on the edge that raises its request, so it never changes
  // while the other side may be copying it
  always @(posedge clk_cfg) begin : check_c_hold
    if (c_started && c_hold !== c_hold_before && !(c_req_before === 1'b0 && c_req === 1'b1)) begin
      giraffine_dms_tb.report_error($sformatf("u_cfg_cdc.c_hold changed from %h to %h on a clk_cfg edge where c_req went from %b to %b, not on the edge that raises it",
                                              c_hold_before, c_hold, c_req_before, c_req));
    end
    c_started = 1'b1;
    c_req_before = c_req;
    c_hold_before = c_hold;
  end

  always @(posedge clk_pix) begin : check_s_hold
    if (s_started && s_hold !== s_hold_before && !(s_req_before === 1'b0 && s_req === 1'b1)) begin
      giraffine_dms_tb.report_error($sformatf("u_cfg_cdc.s_hold changed on a clk_pix edge where s_req went from %b to %b, not on the edge that raises it",
                                              s_req_before, s_req));
    end
    s_started = 1'b1;
    s_req_before = s_req;
    s_hold_before = s_hold;
  end

endmodule

// The sign-off bench may not reach inside the design, and its gate-level and mutant runs simulate
// flat netlists without dms_cfg_cdc. This file is therefore read only by the project's own runs of
// the bench on the RTL.
bind dms_cfg_cdc dms_cfg_cdc_hold_check u_hold_check (
  .clk_cfg (clk_cfg),
  .clk_pix (clk_pix),
  .c_req   (c_req),
  .c_hold  (c_hold),
  .s_req   (s_req),
  .s_hold  (s_hold)
);
