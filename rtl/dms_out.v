// RGB output stream, columns 8 to 1015 of each valid row with frame and line markers
module dms_out (
  input             clk,
  input             rst,

  input             in_valid,
  input      [4:0]  in_tag,
  input      [71:0] in_pair,

  output reg        rgb_valid,
  output reg        rgb_sof,
  output reg        rgb_eol,
  output reg        rgb_eof,
  output reg [71:0] rgb_pix
);

  // Tag fields
  wire row_last = in_tag[4];
  wire row_first = in_tag[3];
  wire row_valid = in_tag[1];
  wire sol = in_tag[0];

  // Pair index in the row
  reg  [8:0] pair_count;
  wire [8:0] pair_index = sol ? 9'd0 : pair_count;

  always @(posedge clk) begin
    if (rst) begin
      pair_count <= 9'd0;
    end else if (in_valid) begin
      pair_count <= pair_index + 9'd1;
    end
  end

  // Pairs 4 to 507 hold columns 8 to 1015
  wire first_pair = (pair_index == 9'd4);
  wire last_pair = (pair_index == 9'd507);
  wire in_range = (pair_index >= 9'd4) & (pair_index <= 9'd507);
  wire emit = in_valid & row_valid & in_range;

  always @(posedge clk) begin
    if (rst) begin
      rgb_valid <= 1'b0;
      rgb_sof <= 1'b0;
      rgb_eol <= 1'b0;
      rgb_eof <= 1'b0;
    end else begin
      rgb_valid <= emit;
      rgb_sof <= emit & row_first & first_pair;
      rgb_eol <= emit & last_pair;
      rgb_eof <= emit & row_last & last_pair;
    end
  end

  always @(posedge clk) begin
    if (emit) begin
      rgb_pix <= in_pair;
    end
  end

endmodule
