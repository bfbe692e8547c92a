// Lane outputs joined into a pair stream
module dms_lane_join #(
  parameter LANES = 2,
  parameter PB = 12
) (
  input                     clk,
  input                     rst,

  input      [LANES-1:0]    in_valid,
  input      [LANES*5-1:0]  in_tag,
  input      [LANES*PB-1:0] in_pix,

  output reg                out_valid,
  output reg [4:0]          out_tag,
  output reg [2*PB-1:0]     out_pair
);

  generate
    if (LANES == 2) begin : g_two
      // Both lanes arrive together, lane 0 carries the tag
      always @(posedge clk) begin
        if (rst) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_valid[0];
        end
      end

      always @(posedge clk) begin
        if (in_valid[0]) begin
          out_tag <= in_tag[4:0];
          out_pair <= in_pix;
        end
      end
    end else begin : g_one
      // Even pixel first, held until the odd one arrives
      reg          odd_next;
      reg [PB-1:0] even_pix;
      reg [4:0]    even_tag;

      always @(posedge clk) begin
        if (rst) begin
          odd_next <= 1'b0;
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_valid[0] & odd_next;
          if (in_valid[0]) begin
            odd_next <= ~odd_next;
          end
        end
      end

      always @(posedge clk) begin
        if (in_valid[0]) begin
          if (odd_next) begin
            out_tag <= even_tag;
            out_pair <= {in_pix, even_pix};
          end else begin
            even_tag <= in_tag;
            even_pix <= in_pix;
          end
        end
      end
    end
  endgenerate

endmodule
