// Two-stage level synchronizer with synchronous reset
module dms_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam [WIDTH-1:0] RESET_BITS = RESET_VALUE[WIDTH-1:0];

  reg [WIDTH-1:0] capture;
  reg [WIDTH-1:0] stable;

  always @(posedge clk) begin
    if (rst) begin
      capture <= RESET_BITS;
      stable <= RESET_BITS;
    end else begin
      capture <= d;
      stable <= capture;
    end
  end

  assign q = stable;

endmodule
