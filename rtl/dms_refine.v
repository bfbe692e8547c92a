// Refinement, one lane
//
// Red and blue take the high band of green: each becomes its own 3x3 binomial low-pass plus green less
// the low-pass of green, (L_C - L_G) / 16 + G, rounded and clamped. Green passes unchanged. At a sampled
// site we zero the high band and put the sampled value in place of green, so the site keeps its value.
module dms_refine (
  input          clk,
  input          rst,
  input          scan_en,
  input          in_valid,
  input  [4:0]   in_tag,
  input          in_col_odd,
  input  [323:0] in_win,
  output         out_valid,
  output [4:0]   out_tag,
  output [35:0]  out_pix
);

  localparam LATENCY = 5;

  // Valid, tag and the datapath clock
  wire gclk;

  dms_lane_pipe #(.LATENCY(LATENCY)) u_pipe (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .gclk      (gclk)
  );

  // Window taps, row-major
  wire [11:0] red   [0:8];
  wire [11:0] green [0:8];
  wire [11:0] blue  [0:8];

  genvar tap;
  generate
    for (tap = 0; tap < 9; tap = tap + 1) begin : g_tap
      assign red[tap] = in_win[tap*36+24 +: 12];
      assign green[tap] = in_win[tap*36+12 +: 12];
      assign blue[tap] = in_win[tap*36 +: 12];
    end
  endgenerate

  wire red_site  = ~in_tag[2] & ~in_col_odd;
  wire blue_site = in_tag[2] & in_col_odd;

  // Stage 1: weighted row sums
  wire [13:0] top_red      = {2'b00, red[0]} + {2'b00, red[2]} + {1'b0, red[1], 1'b0};
  wire [13:0] top_green    = {2'b00, green[0]} + {2'b00, green[2]} + {1'b0, green[1], 1'b0};
  wire [13:0] top_blue     = {2'b00, blue[0]} + {2'b00, blue[2]} + {1'b0, blue[1], 1'b0};
  wire [14:0] middle_red   = {2'b00, red[3], 1'b0} + {2'b00, red[5], 1'b0} + {1'b0, red[4], 2'b00};
  wire [14:0] middle_green = {2'b00, green[3], 1'b0} + {2'b00, green[5], 1'b0} + {1'b0, green[4], 2'b00};
  wire [14:0] middle_blue  = {2'b00, blue[3], 1'b0} + {2'b00, blue[5], 1'b0} + {1'b0, blue[4], 2'b00};
  wire [13:0] bottom_red   = {2'b00, red[6]} + {2'b00, red[8]} + {1'b0, red[7], 1'b0};
  wire [13:0] bottom_green = {2'b00, green[6]} + {2'b00, green[8]} + {1'b0, green[7], 1'b0};
  wire [13:0] bottom_blue  = {2'b00, blue[6]} + {2'b00, blue[8]} + {1'b0, blue[7], 1'b0};

  reg [13:0] top_red_s1;
  reg [13:0] top_green_s1;
  reg [13:0] top_blue_s1;
  reg [14:0] middle_red_s1;
  reg [14:0] middle_green_s1;
  reg [14:0] middle_blue_s1;
  reg [13:0] bottom_red_s1;
  reg [13:0] bottom_green_s1;
  reg [13:0] bottom_blue_s1;
  reg [11:0] centre_red_s1;
  reg [11:0] centre_blue_s1;
  reg [11:0] green_s1;
  reg        red_site_s1;
  reg        blue_site_s1;

  always @(posedge gclk) begin
    top_red_s1 <= top_red;
    top_green_s1 <= top_green;
    top_blue_s1 <= top_blue;
    middle_red_s1 <= middle_red;
    middle_green_s1 <= middle_green;
    middle_blue_s1 <= middle_blue;
    bottom_red_s1 <= bottom_red;
    bottom_green_s1 <= bottom_green;
    bottom_blue_s1 <= bottom_blue;
    centre_red_s1 <= red_site ? red[4] : green[4];
    centre_blue_s1 <= blue_site ? blue[4] : green[4];
    green_s1 <= green[4];
    red_site_s1 <= red_site;
    blue_site_s1 <= blue_site;
  end

  // Stage 2: low-pass of each channel
  wire [15:0] lowpass_red   = {2'b00, top_red_s1} + {1'b0, middle_red_s1} + {2'b00, bottom_red_s1};
  wire [15:0] lowpass_green = {2'b00, top_green_s1} + {1'b0, middle_green_s1} + {2'b00, bottom_green_s1};
  wire [15:0] lowpass_blue  = {2'b00, top_blue_s1} + {1'b0, middle_blue_s1} + {2'b00, bottom_blue_s1};

  reg [15:0] lowpass_red_s2;
  reg [15:0] lowpass_green_s2;
  reg [15:0] lowpass_blue_s2;
  reg [11:0] centre_red_s2;
  reg [11:0] centre_blue_s2;
  reg [11:0] green_s2;
  reg        red_site_s2;
  reg        blue_site_s2;

  always @(posedge gclk) begin
    lowpass_red_s2 <= lowpass_red;
    lowpass_green_s2 <= lowpass_green;
    lowpass_blue_s2 <= lowpass_blue;
    centre_red_s2 <= centre_red_s1;
    centre_blue_s2 <= centre_blue_s1;
    green_s2 <= green_s1;
    red_site_s2 <= red_site_s1;
    blue_site_s2 <= blue_site_s1;
  end

  // Stage 3: high band of green
  // A sampled site gets zero here, which leaves its own value as the result.
  wire [16:0] detail_red  = {1'b0, lowpass_red_s2} - {1'b0, lowpass_green_s2};
  wire [16:0] detail_blue = {1'b0, lowpass_blue_s2} - {1'b0, lowpass_green_s2};

  reg [16:0] detail_red_s3;
  reg [16:0] detail_blue_s3;
  reg [11:0] centre_red_s3;
  reg [11:0] centre_blue_s3;
  reg [11:0] green_s3;

  always @(posedge gclk) begin
    detail_red_s3 <= detail_red & {17{~red_site_s2}};
    detail_blue_s3 <= detail_blue & {17{~blue_site_s2}};
    centre_red_s3 <= centre_red_s2;
    centre_blue_s3 <= centre_blue_s2;
    green_s3 <= green_s2;
  end

  // Stage 4: centre plus the rounding half
  wire [18:0] sum_red  = {{2{detail_red_s3[16]}}, detail_red_s3} + {3'b000, centre_red_s3, 4'h8};
  wire [18:0] sum_blue = {{2{detail_blue_s3[16]}}, detail_blue_s3} + {3'b000, centre_blue_s3, 4'h8};

  reg [14:0] level_red_s4;
  reg [14:0] level_blue_s4;
  reg [11:0] green_s4;

  always @(posedge gclk) begin
    level_red_s4 <= sum_red[18:4];
    level_blue_s4 <= sum_blue[18:4];
    green_s4 <= green_s3;
  end

  // Stage 5: clamp
  wire [11:0] red_out  = level_red_s4[14] ? 12'd0 : ((|level_red_s4[13:12]) ? 12'd4095 : level_red_s4[11:0]);
  wire [11:0] blue_out = level_blue_s4[14] ? 12'd0 : ((|level_blue_s4[13:12]) ? 12'd4095 : level_blue_s4[11:0]);

  reg [35:0] pix_s5;

  always @(posedge gclk) begin
    pix_s5 <= {red_out, green_s4, blue_out};
  end

  assign out_pix = pix_s5;

endmodule
