// Internal reset stages of one clock domain
module dms_reset (
  input      clk,
  input      rst_n,
  output reg rst
);

  reg rst_stage;

  always @(posedge clk) begin
    rst_stage <= ~rst_n;
    rst <= rst_stage;
  end

endmodule
