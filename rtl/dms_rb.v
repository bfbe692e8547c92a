// Red and blue interpolation, one lane
//
// Each missing colour is the centre green plus a weighted mean of colour differences (x - g) taken in
// four directions, where a direction's weight is the reciprocal of one plus its green gradient. Both
// estimates at a green site use the same four axial gradients, so we compute one set of weights and one
// normalizing reciprocal and feed two accumulators: unit h takes the diagonal directions at a red or blue
// site and the horizontal ones at a green site, and unit v takes the vertical ones (idle at red and blue).
// Each weight is kept as an 11-bit base and a left shift, which keeps the eight weight products small.
module dms_rb (
  input          clk,
  input          rst,
  input          scan_en,
  input          in_valid,
  input  [4:0]   in_tag,
  input          in_col_odd,
  input  [599:0] in_win,
  output         out_valid,
  output [4:0]   out_tag,
  output [35:0]  out_pix
);

  localparam LATENCY = 12;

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

  // Window pixels by index (dr + 2) * 5 + (dc + 2)
  wire [11:0] win_x [0:24];
  wire [11:0] win_g [0:24];

  genvar pixel;
  generate
    for (pixel = 0; pixel < 25; pixel = pixel + 1) begin : g_pixel
      assign win_x[pixel] = in_win[pixel*24 +: 12];
      assign win_g[pixel] = in_win[pixel*24+12 +: 12];
    end
  endgenerate

  wire diagonal = ~(in_tag[2] ^ in_col_odd);

  // Direction slots: 0 west or north-west, 1 east or north-east, 2 north or south-west, 3 south or
  // south-east. Unit v uses the axial gradients in the same slots, with west and east as its pairs.
  localparam [19:0] AXIAL_NEAR    = {5'd17, 5'd7, 5'd13, 5'd11};
  localparam [19:0] AXIAL_FAR     = {5'd22, 5'd2, 5'd14, 5'd10};
  localparam [19:0] DIAGONAL_NEAR = {5'd18, 5'd16, 5'd8, 5'd6};
  localparam [19:0] DIAGONAL_FAR  = {5'd24, 5'd20, 5'd4, 5'd0};
  localparam [19:0] PAIR_FIRST    = {5'd21, 5'd1, 5'd9, 5'd5};
  localparam [19:0] PAIR_SECOND   = {5'd23, 5'd3, 5'd19, 5'd15};

  // Centre pixel and site
  reg         diagonal_s1;
  reg [285:0] centre_pipe;

  always @(posedge gclk) begin
    diagonal_s1 <= diagonal;
    centre_pipe <= {centre_pipe[259:0], in_tag[2], in_col_odd, win_x[12], win_g[12]};
  end

  // Per-slot results gathered for the sums
  wire [4*17-1:0] weight_bus;
  wire [4*32-1:0] term_h_bus;
  wire [4*32-1:0] term_v_bus;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      localparam NEAR_AXIAL = AXIAL_NEAR[slot*5 +: 5];
      localparam FAR_AXIAL = AXIAL_FAR[slot*5 +: 5];
      localparam NEAR_DIAGONAL = DIAGONAL_NEAR[slot*5 +: 5];
      localparam FAR_DIAGONAL = DIAGONAL_FAR[slot*5 +: 5];
      localparam FIRST = PAIR_FIRST[slot*5 +: 5];
      localparam SECOND = PAIR_SECOND[slot*5 +: 5];

      // Stage 1: green steps and colour differences
      wire [11:0] near_g = diagonal ? win_g[NEAR_DIAGONAL] : win_g[NEAR_AXIAL];
      wire [11:0] far_g = diagonal ? win_g[FAR_DIAGONAL] : win_g[FAR_AXIAL];

      reg [12:0] near_step_s1;
      reg [12:0] far_step_s1;
      reg [12:0] diff_h_s1;
      reg [12:0] diff_v_s1;

      always @(posedge gclk) begin
        near_step_s1 <= {1'b0, win_g[12]} - {1'b0, near_g};
        far_step_s1 <= {1'b0, near_g} - {1'b0, far_g};
      end

      reg [13:0] term_h_s2;
      reg [13:0] term_v_s2;

      if (slot < 2) begin : g_side
        // Unit h: twice the difference next to the centre. Unit v: the column pair beside it.
        wire [11:0] near_x = diagonal ? win_x[NEAR_DIAGONAL] : win_x[NEAR_AXIAL];
        reg  [12:0] pair_v_s1;

        always @(posedge gclk) begin
          diff_h_s1 <= {1'b0, near_x} - {1'b0, near_g};
          diff_v_s1 <= {1'b0, win_x[FIRST]} - {1'b0, win_g[FIRST]};
          pair_v_s1 <= {1'b0, win_x[SECOND]} - {1'b0, win_g[SECOND]};
        end

        always @(posedge gclk) begin
          term_h_s2 <= {diff_h_s1, 1'b0};
          term_v_s2 <= {diff_v_s1[12], diff_v_s1} + {pair_v_s1[12], pair_v_s1};
        end
      end else begin : g_end
        // Unit h: twice the diagonal difference, or the row pair two rows away. Unit v: twice the
        // difference next to the centre.
        wire [11:0] first_x = diagonal ? win_x[NEAR_DIAGONAL] : win_x[FIRST];
        wire [11:0] first_g = diagonal ? win_g[NEAR_DIAGONAL] : win_g[FIRST];
        reg  [12:0] pair_h_s1;

        always @(posedge gclk) begin
          diff_h_s1 <= {1'b0, first_x} - {1'b0, first_g};
          pair_h_s1 <= {1'b0, win_x[SECOND]} - {1'b0, win_g[SECOND]};
          diff_v_s1 <= {1'b0, win_x[NEAR_AXIAL]} - {1'b0, win_g[NEAR_AXIAL]};
        end

        always @(posedge gclk) begin
          if (diagonal_s1) begin
            term_h_s2 <= {diff_h_s1, 1'b0};
          end else begin
            term_h_s2 <= {diff_h_s1[12], diff_h_s1} + {pair_h_s1[12], pair_h_s1};
          end
          term_v_s2 <= {diff_v_s1, 1'b0};
        end
      end

      // Stage 2: one plus the gradient. Negative steps are only inverted here and the ones that complete
      // their negation go in with the constant, so a single adder gives |a| + |b| + 1.
      wire        near_negative = near_step_s1[12];
      wire        far_negative = far_step_s1[12];
      wire [11:0] near_magnitude = near_step_s1[11:0] ^ {12{near_negative}};
      wire [11:0] far_magnitude = far_step_s1[11:0] ^ {12{far_negative}};
      wire [1:0]  negate_ones = {near_negative | far_negative, ~(near_negative ^ far_negative)};

      reg [12:0] gamma_plus_s2;

      always @(posedge gclk) begin
        gamma_plus_s2 <= {1'b0, near_magnitude} + {1'b0, far_magnitude} + {11'd0, negate_ones};
      end

      // Stages 3 and 4: direction reciprocal
      wire [10:0] weight_recip;
      wire [4:0]  weight_shift;

      dms_recip #(
        .WIDTH (13)
      ) u_weight_recip (
        .clk   (gclk),
        .value (gamma_plus_s2),
        .recip (weight_recip),
        .shift (weight_shift)
      );

      reg [13:0] term_h_s3;
      reg [13:0] term_v_s3;
      reg [13:0] term_h_s4;
      reg [13:0] term_v_s4;

      always @(posedge gclk) begin
        term_h_s3 <= term_h_s2;
        term_v_s3 <= term_v_s2;
        term_h_s4 <= term_h_s3;
        term_v_s4 <= term_v_s3;
      end

      // Stage 5: weight T * 64 / 2^p as a base and a left shift
      wire [4:0] excess = weight_shift - 5'd6;

      reg [10:0] base_s5;
      reg [2:0]  left_s5;
      reg [13:0] term_h_s5;
      reg [13:0] term_v_s5;

      always @(posedge gclk) begin
        if (weight_shift > 5'd6) begin
          base_s5 <= weight_recip >> excess;
        end else begin
          base_s5 <= weight_recip;
        end
        if (weight_shift < 5'd6) begin
          left_s5 <= 3'd6 - weight_shift[2:0];
        end else begin
          left_s5 <= 3'd0;
        end
        term_h_s5 <= term_h_s4;
        term_v_s5 <= term_v_s4;
      end

      assign weight_bus[slot*17 +: 17] = {6'd0, base_s5} << left_s5;

      // Stage 6: base times difference in two halves
      wire signed [13:0] term_h = term_h_s5;
      wire signed [13:0] term_v = term_v_s5;
      wire signed [6:0]  base_low = {1'b0, base_s5[5:0]};
      wire signed [5:0]  base_high = {1'b0, base_s5[10:6]};

      reg signed [19:0] low_h_s6;
      reg signed [19:0] low_v_s6;
      reg signed [17:0] high_h_s6;
      reg signed [17:0] high_v_s6;
      reg        [2:0]  left_s6;

      always @(posedge gclk) begin
        low_h_s6 <= term_h * base_low;
        low_v_s6 <= term_v * base_low;
        high_h_s6 <= term_h * base_high;
        high_v_s6 <= term_v * base_high;
        left_s6 <= left_s5;
      end

      // Stage 7: whole products (|base * e| < 2^23), shifted to w * e
      wire [23:0] product_h = {high_h_s6, 6'd0} + {{4{low_h_s6[19]}}, low_h_s6};
      wire [23:0] product_v = {high_v_s6, 6'd0} + {{4{low_v_s6[19]}}, low_v_s6};

      reg [29:0] term_h_s7;
      reg [29:0] term_v_s7;

      always @(posedge gclk) begin
        term_h_s7 <= {{6{product_h[23]}}, product_h} << left_s6;
        term_v_s7 <= {{6{product_v[23]}}, product_v} << left_s6;
      end

      assign term_h_bus[slot*32 +: 32] = {{2{term_h_s7[29]}}, term_h_s7};
      assign term_v_bus[slot*32 +: 32] = {{2{term_v_s7[29]}}, term_v_s7};
    end
  endgenerate

  // Stage 6: weight sum
  reg [18:0] weight_sum_s6;

  always @(posedge gclk) begin
    weight_sum_s6 <= {2'd0, weight_bus[0 +: 17]} + {2'd0, weight_bus[17 +: 17]}
                   + {2'd0, weight_bus[34 +: 17]} + {2'd0, weight_bus[51 +: 17]};
  end

  // Stages 7 and 8: normalizing reciprocal
  wire [10:0] sum_recip;
  wire [4:0]  sum_shift;

  dms_recip #(
    .WIDTH (19)
  ) u_sum_recip (
    .clk   (gclk),
    .value (weight_sum_s6),
    .recip (sum_recip),
    .shift (sum_shift)
  );

  // Stage 8: weighted sums of differences
  reg signed [31:0] total_h_s8;
  reg signed [31:0] total_v_s8;

  always @(posedge gclk) begin
    total_h_s8 <= term_h_bus[0 +: 32] + term_h_bus[32 +: 32] + term_h_bus[64 +: 32] + term_h_bus[96 +: 32];
    total_v_s8 <= term_v_bus[0 +: 32] + term_v_bus[32 +: 32] + term_v_bus[64 +: 32] + term_v_bus[96 +: 32];
  end

  // Stage 9: sum times reciprocal in three slices. The weight sum is at least 32, so p >= 5 and the
  // shift by p + 10 always drops the low 15 bits; the rest, p - 5, is at most 13 and fits four bits.
  wire signed [4:0] recip_low = {1'b0, sum_recip[3:0]};
  wire signed [4:0] recip_mid = {1'b0, sum_recip[7:4]};
  wire signed [3:0] recip_top = {1'b0, sum_recip[10:8]};

  reg signed [35:0] low_h_s9;
  reg signed [35:0] low_v_s9;
  reg signed [35:0] mid_h_s9;
  reg signed [35:0] mid_v_s9;
  reg signed [34:0] top_h_s9;
  reg signed [34:0] top_v_s9;
  reg        [3:0]  shift_s9;

  always @(posedge gclk) begin
    low_h_s9 <= total_h_s8 * recip_low;
    low_v_s9 <= total_v_s8 * recip_low;
    mid_h_s9 <= total_h_s8 * recip_mid;
    mid_v_s9 <= total_v_s8 * recip_mid;
    top_h_s9 <= total_h_s8 * recip_top;
    top_v_s9 <= total_v_s8 * recip_top;
    shift_s9 <= sum_shift[3:0] - 4'd5;
  end

  // Stage 10: whole product above bit 15
  wire [42:0] scaled_h = {{7{low_h_s9[35]}}, low_h_s9} + {{3{mid_h_s9[35]}}, mid_h_s9, 4'd0} + {top_h_s9, 8'd0};
  wire [42:0] scaled_v = {{7{low_v_s9[35]}}, low_v_s9} + {{3{mid_v_s9[35]}}, mid_v_s9, 4'd0} + {top_v_s9, 8'd0};

  reg [27:0] upper_h_s10;
  reg [27:0] upper_v_s10;
  reg [3:0]  shift_s10;

  always @(posedge gclk) begin
    upper_h_s10 <= scaled_h[42:15];
    upper_v_s10 <= scaled_v[42:15];
    shift_s10 <= shift_s9;
  end

  // Stage 11: shifted down by p + 10
  wire signed [27:0] upper_h = upper_h_s10;
  wire signed [27:0] upper_v = upper_v_s10;
  wire signed [27:0] shifted_h = upper_h >>> shift_s10;
  wire signed [27:0] shifted_v = upper_v >>> shift_s10;

  reg [14:0] offset_h_s11;
  reg [14:0] offset_v_s11;

  always @(posedge gclk) begin
    offset_h_s11 <= shifted_h[14:0];
    offset_v_s11 <= shifted_v[14:0];
  end

  // Stage 12: round half up, add green, clamp and place. The offset keeps one bit below the
  // result, so rounding half up adds that bit.
  wire        row_odd = centre_pipe[285];
  wire        col_odd = centre_pipe[284];
  wire [11:0] centre_x = centre_pipe[283:272];
  wire [11:0] centre_g = centre_pipe[271:260];
  wire [14:0] rounded_h = {offset_h_s11[14], offset_h_s11[14:1]} + {3'd0, centre_g} + {14'd0, offset_h_s11[0]};
  wire [14:0] rounded_v = {offset_v_s11[14], offset_v_s11[14:1]} + {3'd0, centre_g} + {14'd0, offset_v_s11[0]};

  reg [11:0] estimate_h;
  reg [11:0] estimate_v;

  always @(*) begin
    if (rounded_h[14]) begin
      estimate_h = 12'd0;
    end else if (rounded_h[13:12] != 2'd0) begin
      estimate_h = 12'd4095;
    end else begin
      estimate_h = rounded_h[11:0];
    end
    if (rounded_v[14]) begin
      estimate_v = 12'd0;
    end else if (rounded_v[13:12] != 2'd0) begin
      estimate_v = 12'd4095;
    end else begin
      estimate_v = rounded_v[11:0];
    end
  end

  reg [11:0] red_s12;
  reg [11:0] green_s12;
  reg [11:0] blue_s12;

  always @(posedge gclk) begin
    case ({row_odd, col_odd})
      2'b00: begin
        red_s12 <= centre_x;
        blue_s12 <= estimate_h;
      end
      2'b01: begin
        red_s12 <= estimate_h;
        blue_s12 <= estimate_v;
      end
      2'b10: begin
        red_s12 <= estimate_v;
        blue_s12 <= estimate_h;
      end
      default: begin
        red_s12 <= estimate_h;
        blue_s12 <= centre_x;
      end
    endcase
    green_s12 <= centre_g;
  end

  assign out_pix = {red_s12, green_s12, blue_s12};

endmodule
