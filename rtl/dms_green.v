// Green interpolation, one lane
//
// At a red or blue site green is estimated along the row and along the column, each as the mean of the
// two green neighbours corrected by the curvature of the centre colour. We blend the two with
// alpha = (gV + 1) / (gH + gV + 2), taken through the reciprocal table, so the direction with the
// smaller gradient weighs more. At a green site both corrections are zeroed and the same datapath
// returns the raw value.
module dms_green (
  input          clk,
  input          rst,
  input          scan_en,
  input          in_valid,
  input  [4:0]   in_tag,
  input          in_col_odd,
  input  [299:0] in_win,
  output         out_valid,
  output [4:0]   out_tag,
  output [23:0]  out_pix
);

  localparam LATENCY = 11;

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

  // Centre row and column of the window
  wire [11:0] centre     = in_win[(2*5+2)*12 +: 12];
  wire [11:0] west_far   = in_win[(2*5+0)*12 +: 12];
  wire [11:0] west_near  = in_win[(2*5+1)*12 +: 12];
  wire [11:0] east_near  = in_win[(2*5+3)*12 +: 12];
  wire [11:0] east_far   = in_win[(2*5+4)*12 +: 12];
  wire [11:0] north_far  = in_win[(0*5+2)*12 +: 12];
  wire [11:0] north_near = in_win[(1*5+2)*12 +: 12];
  wire [11:0] south_near = in_win[(3*5+2)*12 +: 12];
  wire [11:0] south_far  = in_win[(4*5+2)*12 +: 12];

  wire green_site = in_tag[2] ^ in_col_odd;

  // Stage 1: steps, pairs and curvatures
  wire [12:0] step_h  = {1'b0, west_near} - {1'b0, east_near};
  wire [12:0] step_v  = {1'b0, north_near} - {1'b0, south_near};
  wire [12:0] pair_h  = west_near + east_near;
  wire [12:0] pair_v  = north_near + south_near;
  wire [13:0] curve_h = {1'b0, centre, 1'b0} - {2'b00, west_far} - {2'b00, east_far};
  wire [13:0] curve_v = {1'b0, centre, 1'b0} - {2'b00, north_far} - {2'b00, south_far};

  reg [12:0] step_h_s1;
  reg [12:0] step_v_s1;
  reg [12:0] pair_h_s1;
  reg [12:0] pair_v_s1;
  reg [13:0] curve_h_s1;
  reg [13:0] curve_v_s1;
  reg [11:0] centre_s1;
  reg        green_s1;

  always @(posedge gclk) begin
    step_h_s1 <= step_h;
    step_v_s1 <= step_v;
    pair_h_s1 <= pair_h;
    pair_v_s1 <= pair_v;
    curve_h_s1 <= curve_h;
    curve_v_s1 <= curve_v;
    centre_s1 <= centre;
    green_s1 <= green_site;
  end

  // Stage 2: gradients and colour differences
  // Each absolute value is taken as the ones' complement plus the sign bit, and both sign bits join
  // the gradient sum as carries, so no separate negation sits in front of the adder.
  wire [11:0] step_h_ones  = step_h_s1[11:0] ^ {12{step_h_s1[12]}};
  wire [11:0] step_v_ones  = step_v_s1[11:0] ^ {12{step_v_s1[12]}};
  wire [12:0] curve_h_ones = curve_h_s1[12:0] ^ {13{curve_h_s1[13]}};
  wire [12:0] curve_v_ones = curve_v_s1[12:0] ^ {13{curve_v_s1[13]}};

  wire [13:0] gradient_h = {2'b00, step_h_ones} + {1'b0, curve_h_ones} + step_h_s1[12] + curve_h_s1[13];
  wire [13:0] gradient_v = {2'b00, step_v_ones} + {1'b0, curve_v_ones} + step_v_s1[12] + curve_v_s1[13];

  wire [15:0] delta_h = {2'b00, pair_h_s1, 1'b0} + {{2{curve_h_s1[13]}}, curve_h_s1} - {2'b00, centre_s1, 2'b00};
  wire [15:0] delta_v = {2'b00, pair_v_s1, 1'b0} + {{2{curve_v_s1[13]}}, curve_v_s1} - {2'b00, centre_s1, 2'b00};

  reg [13:0] gradient_h_s2;
  reg [13:0] gradient_v_s2;
  reg [15:0] delta_h_s2;
  reg [15:0] delta_v_s2;
  reg [11:0] centre_s2;
  reg        green_s2;

  always @(posedge gclk) begin
    gradient_h_s2 <= gradient_h;
    gradient_v_s2 <= gradient_v;
    delta_h_s2 <= delta_h;
    delta_v_s2 <= delta_v;
    centre_s2 <= centre_s1;
    green_s2 <= green_s1;
  end

  // Stage 3: gradient sum, weight and difference of the estimates
  // Green sites get zero for both differences, which makes the final sum return the centre.
  wire [14:0] gradient_sum = gradient_h_s2 + gradient_v_s2 + 15'd2;
  wire [13:0] weight_h     = gradient_v_s2 + 14'd1;
  wire [16:0] delta_diff   = {delta_h_s2[15], delta_h_s2} - {delta_v_s2[15], delta_v_s2};

  reg [14:0] gradient_sum_s3;
  reg [13:0] weight_h_s3;
  reg [16:0] delta_diff_s3;
  reg [15:0] delta_v_s3;
  reg [11:0] centre_s3;

  always @(posedge gclk) begin
    gradient_sum_s3 <= gradient_sum;
    weight_h_s3 <= weight_h;
    delta_diff_s3 <= delta_diff & {17{~green_s2}};
    delta_v_s3 <= delta_v_s2 & {16{~green_s2}};
    centre_s3 <= centre_s2;
  end

  // Stages 4 and 5: reciprocal of the gradient sum
  wire [10:0] recip_value;
  wire [4:0]  recip_shift;

  dms_recip #(
    .WIDTH (15)
  ) u_recip (
    .clk   (gclk),
    .value (gradient_sum_s3),
    .recip (recip_value),
    .shift (recip_shift)
  );

  reg [13:0] weight_h_s4;
  reg [16:0] delta_diff_s4;
  reg [15:0] delta_v_s4;
  reg [11:0] centre_s4;
  reg [13:0] weight_h_s5;
  reg [16:0] delta_diff_s5;
  reg [15:0] delta_v_s5;
  reg [11:0] centre_s5;

  always @(posedge gclk) begin
    weight_h_s4 <= weight_h_s3;
    delta_diff_s4 <= delta_diff_s3;
    delta_v_s4 <= delta_v_s3;
    centre_s4 <= centre_s3;
    weight_h_s5 <= weight_h_s4;
    delta_diff_s5 <= delta_diff_s4;
    delta_v_s5 <= delta_v_s4;
    centre_s5 <= centre_s4;
  end

  // Stage 6: weight times reciprocal, in three partial products
  // The half of the final shift (2^(p-1)) rides in the low partial product. The table never gives
  // more than 1024, so the high product fits 16 bits.
  wire [13:0] rounding_half   = 14'd1 << (recip_shift[3:0] - 4'd1);
  wire [17:0] weighted_low    = weight_h_s5 * recip_value[3:0] + {4'd0, rounding_half};
  wire [17:0] weighted_middle = weight_h_s5 * recip_value[7:4];
  wire [15:0] weighted_high   = weight_h_s5 * recip_value[10:8];

  reg [17:0] weighted_low_s6;
  reg [17:0] weighted_middle_s6;
  reg [15:0] weighted_high_s6;
  reg [3:0]  shift_s6;
  reg [16:0] delta_diff_s6;
  reg [15:0] delta_v_s6;
  reg [11:0] centre_s6;

  always @(posedge gclk) begin
    weighted_low_s6 <= weighted_low;
    weighted_middle_s6 <= weighted_middle;
    weighted_high_s6 <= weighted_high;
    shift_s6 <= recip_shift[3:0];
    delta_diff_s6 <= delta_diff_s5;
    delta_v_s6 <= delta_v_s5;
    centre_s6 <= centre_s5;
  end

  // Stage 7: rounded product
  wire [23:0] rounded = {6'd0, weighted_low_s6} + {2'd0, weighted_middle_s6, 4'd0} + {weighted_high_s6, 8'd0};

  reg [23:0] rounded_s7;
  reg [3:0]  shift_s7;
  reg [16:0] delta_diff_s7;
  reg [15:0] delta_v_s7;
  reg [11:0] centre_s7;

  always @(posedge gclk) begin
    rounded_s7 <= rounded;
    shift_s7 <= shift_s6;
    delta_diff_s7 <= delta_diff_s6;
    delta_v_s7 <= delta_v_s6;
    centre_s7 <= centre_s6;
  end

  // Stage 8: alpha
  // The weight never exceeds the gradient sum, so the shifted value stays at or below 1040 and its
  // low eleven bits are enough for the limit at 1024.
  wire [23:0] scaled_full = rounded_s7 >> shift_s7;
  wire [10:0] scaled      = scaled_full[10:0];
  wire        over_unity  = scaled[10] & (|scaled[9:0]);
  wire [10:0] alpha       = over_unity ? 11'd1024 : scaled;

  reg [10:0] alpha_s8;
  reg [16:0] delta_diff_s8;
  reg [15:0] delta_v_s8;
  reg [11:0] centre_s8;

  always @(posedge gclk) begin
    alpha_s8 <= alpha;
    delta_diff_s8 <= delta_diff_s7;
    delta_v_s8 <= delta_v_s7;
    centre_s8 <= centre_s7;
  end

  // Stage 9: partial products of alpha and the difference, and the base term
  // The base holds the centre at 2^12 with the rounding half, so that the final shift returns the
  // centre plus the correction in one step. The total is exact modulo 2^26 and the result fits, so
  // the high product keeps only the 18 bits that survive its shift by eight.
  wire signed [16:0] delta_diff_signed = delta_diff_s8;
  wire signed [4:0]  alpha_low         = {1'b0, alpha_s8[3:0]};
  wire signed [4:0]  alpha_mid         = {1'b0, alpha_s8[7:4]};
  wire signed [3:0]  alpha_high        = {1'b0, alpha_s8[10:8]};
  wire signed [20:0] product_low       = alpha_low * delta_diff_signed;
  wire signed [20:0] product_mid       = alpha_mid * delta_diff_signed;
  wire signed [17:0] product_high      = alpha_high * delta_diff_signed;
  wire [25:0]        base              = {2'b00, centre_s8, 12'h800} + {delta_v_s8, 10'd0};

  reg [20:0] product_low_s9;
  reg [20:0] product_mid_s9;
  reg [17:0] product_high_s9;
  reg [25:0] base_s9;
  reg [11:0] centre_s9;

  always @(posedge gclk) begin
    product_low_s9 <= product_low;
    product_mid_s9 <= product_mid;
    product_high_s9 <= product_high;
    base_s9 <= base;
    centre_s9 <= centre_s8;
  end

  // Stage 10: two partial sums
  wire [25:0] upper = base_s9 + {product_high_s9, 8'd0};
  wire [25:0] lower = {{5{product_low_s9[20]}}, product_low_s9} + {product_mid_s9[20], product_mid_s9, 4'd0};

  reg [25:0] upper_s10;
  reg [25:0] lower_s10;
  reg [11:0] centre_s10;

  always @(posedge gclk) begin
    upper_s10 <= upper;
    lower_s10 <= lower;
    centre_s10 <= centre_s9;
  end

  // Stage 11: total and clamp
  wire [25:0] total       = upper_s10 + lower_s10;
  wire [13:0] level       = total[25:12];
  wire [11:0] green_value = level[13] ? 12'd0 : (level[12] ? 12'd4095 : level[11:0]);

  reg [23:0] pix_s11;

  always @(posedge gclk) begin
    pix_s11 <= {green_value, centre_s10};
  end

  assign out_pix = pix_s11;

endmodule
