// Valid and tag pipeline of a lane datapath, and the clock gate of its data registers
module dms_lane_pipe #(
  parameter LATENCY = 2
) (
  input        clk,
  input        rst,
  input        scan_en,
  input        in_valid,
  input  [4:0] in_tag,
  output       out_valid,
  output [4:0] out_tag,
  output       gclk
);

  // Valid and tag
  reg [LATENCY-1:0]   valid_pipe;
  reg [5*LATENCY-1:0] tag_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= {LATENCY{1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always @(posedge clk) begin
    tag_pipe <= {tag_pipe[5*(LATENCY-1)-1:0], in_tag};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[5*LATENCY-1 -: 5];

  // Data clock gate, open while anything is in flight and during reset
  wire gate_enable = in_valid | (|valid_pipe[LATENCY-2:0]) | rst;

  dms_icg u_icg (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

endmodule
