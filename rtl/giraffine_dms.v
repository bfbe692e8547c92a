// Giraffine-DMS Bayer demosaicing macro, top level
module giraffine_dms #(
  parameter LANES = 2,
  parameter SCAN_CHAINS = 16
) (
  input                    clk_pix,
  input                    rst_pix_n,
  input                    clk_cfg,
  input                    rst_cfg_n,

  input  [3:0]             sbi_valid,
  input  [3:0]             sbi_sof,
  input  [3:0]             sbi_eol,
  input  [95:0]            sbi_pix,

  output [3:0]             sbo_valid,
  output [3:0]             sbo_sof,
  output [3:0]             sbo_eol,
  output [95:0]            sbo_pix,

  output                   rgb_valid,
  output                   rgb_sof,
  output                   rgb_eol,
  output                   rgb_eof,
  output [71:0]            rgb_pix,

  input                    cfg_req,
  input                    cfg_write,
  input  [7:0]             cfg_addr,
  input  [31:0]            cfg_wdata,
  output                   cfg_ack,
  output [31:0]            cfg_rdata,

  input                    scan_en,
  input  [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // Resets
  wire rst_pix;
  wire rst_cfg;

  dms_reset u_rst_pix (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .rst   (rst_pix)
  );

  dms_reset u_rst_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  // Stripe bus
  wire        lane0_valid;
  wire        lane0_sof;
  wire        lane0_eol;
  wire [23:0] lane0_pair;

  dms_stripe_port u_stripe (
    .clk        (clk_pix),
    .rst        (rst_pix),
    .sbi_valid  (sbi_valid),
    .sbi_sof    (sbi_sof),
    .sbi_eol    (sbi_eol),
    .sbi_pix    (sbi_pix),
    .sbo_valid  (sbo_valid),
    .sbo_sof    (sbo_sof),
    .sbo_eol    (sbo_eol),
    .sbo_pix    (sbo_pix),
    .lane0_valid(lane0_valid),
    .lane0_sof  (lane0_sof),
    .lane0_eol  (lane0_eol),
    .lane0_pair (lane0_pair)
  );

  // Configuration and status
  wire [13:0]  committed_height;
  wire [13:0]  pending_height;
  wire [143:0] status_pix;
  wire [143:0] status_copy;

  dms_cfg_regs u_cfg_regs (
    .clk              (clk_cfg),
    .rst              (rst_cfg),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .committed_height (committed_height),
    .status_copy      (status_copy)
  );

  dms_cfg_cdc u_cfg_cdc (
    .clk_cfg          (clk_cfg),
    .rst_cfg          (rst_cfg),
    .clk_pix          (clk_pix),
    .rst_pix          (rst_pix),
    .committed_height (committed_height),
    .pending_height   (pending_height),
    .status_pix       (status_pix),
    .status_copy      (status_copy)
  );

  // Frame control
  wire        raw_valid;
  wire        raw_sol;
  wire [23:0] raw_pair;
  wire [14:0] s1_sel;
  wire [3:0]  s1_flags;
  wire [14:0] s2_sel;
  wire [3:0]  s2_flags;
  wire [8:0]  s3_sel;
  wire [3:0]  s3_flags;

  dms_frame_ctrl #(.LANES(LANES)) u_frame (
    .clk            (clk_pix),
    .rst            (rst_pix),
    .in_valid       (lane0_valid),
    .in_sof         (lane0_sof),
    .in_eol         (lane0_eol),
    .in_pair        (lane0_pair),
    .pending_height (pending_height),
    .out_valid      (raw_valid),
    .out_sol        (raw_sol),
    .out_pair       (raw_pair),
    .s1_sel         (s1_sel),
    .s1_flags       (s1_flags),
    .s2_sel         (s2_sel),
    .s2_flags       (s2_flags),
    .s3_sel         (s3_sel),
    .s3_flags       (s3_flags),
    .status         (status_pix)
  );

  // Stage 1: raw rows and green
  wire         raw_col_valid;
  wire         raw_col_sol;
  wire [119:0] raw_col;

  dms_linebuf #(.DEPTH(4), .PB(12), .MACRO_BITS(64), .MACROS(1)) u_raw_buf (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .scan_en   (scan_en),
    .in_valid  (raw_valid),
    .in_sol    (raw_sol),
    .in_pair   (raw_pair),
    .out_valid (raw_col_valid),
    .out_sol   (raw_col_sol),
    .out_col   (raw_col)
  );

  wire [LANES-1:0]        s1_win_valid;
  wire [LANES*5-1:0]      s1_win_tag;
  wire [LANES-1:0]        s1_win_col_odd;
  wire [LANES*25*12-1:0]  s1_win;

  dms_window #(.ROWS(5), .PB(12), .LANES(LANES)) u_s1_window (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .scan_en     (scan_en),
    .ctl_sel     (s1_sel),
    .ctl_flags   (s1_flags),
    .in_valid    (raw_col_valid),
    .in_sol      (raw_col_sol),
    .in_col      (raw_col),
    .out_valid   (s1_win_valid),
    .out_tag     (s1_win_tag),
    .out_col_odd (s1_win_col_odd),
    .out_win     (s1_win)
  );

  wire [LANES-1:0]    s1_valid;
  wire [LANES*5-1:0]  s1_tag;
  wire [LANES*24-1:0] s1_pix;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_green
      dms_green u_green (
        .clk        (clk_pix),
        .rst        (rst_pix),
        .scan_en    (scan_en),
        .in_valid   (s1_win_valid[lane]),
        .in_tag     (s1_win_tag[lane*5 +: 5]),
        .in_col_odd (s1_win_col_odd[lane]),
        .in_win     (s1_win[lane*300 +: 300]),
        .out_valid  (s1_valid[lane]),
        .out_tag    (s1_tag[lane*5 +: 5]),
        .out_pix    (s1_pix[lane*24 +: 24])
      );
    end
  endgenerate

  wire        green_valid;
  wire [4:0]  green_tag;
  wire [47:0] green_pair;

  dms_lane_join #(.LANES(LANES), .PB(24)) u_s1_join (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .in_valid  (s1_valid),
    .in_tag    (s1_tag),
    .in_pix    (s1_pix),
    .out_valid (green_valid),
    .out_tag   (green_tag),
    .out_pair  (green_pair)
  );

  // Stage 2: green-with-raw rows, red and blue
  wire         green_col_valid;
  wire         green_col_sol;
  wire [239:0] green_col;

  dms_linebuf #(.DEPTH(4), .PB(24), .MACRO_BITS(128), .MACROS(1)) u_green_buf (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .scan_en   (scan_en),
    .in_valid  (green_valid),
    .in_sol    (green_tag[0]),
    .in_pair   (green_pair),
    .out_valid (green_col_valid),
    .out_sol   (green_col_sol),
    .out_col   (green_col)
  );

  wire [LANES-1:0]        s2_win_valid;
  wire [LANES*5-1:0]      s2_win_tag;
  wire [LANES-1:0]        s2_win_col_odd;
  wire [LANES*25*24-1:0]  s2_win;

  dms_window #(.ROWS(5), .PB(24), .LANES(LANES)) u_s2_window (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .scan_en     (scan_en),
    .ctl_sel     (s2_sel),
    .ctl_flags   (s2_flags),
    .in_valid    (green_col_valid),
    .in_sol      (green_col_sol),
    .in_col      (green_col),
    .out_valid   (s2_win_valid),
    .out_tag     (s2_win_tag),
    .out_col_odd (s2_win_col_odd),
    .out_win     (s2_win)
  );

  wire [LANES-1:0]    s2_valid;
  wire [LANES*5-1:0]  s2_tag;
  wire [LANES*36-1:0] s2_pix;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_rb
      dms_rb u_rb (
        .clk        (clk_pix),
        .rst        (rst_pix),
        .scan_en    (scan_en),
        .in_valid   (s2_win_valid[lane]),
        .in_tag     (s2_win_tag[lane*5 +: 5]),
        .in_col_odd (s2_win_col_odd[lane]),
        .in_win     (s2_win[lane*600 +: 600]),
        .out_valid  (s2_valid[lane]),
        .out_tag    (s2_tag[lane*5 +: 5]),
        .out_pix    (s2_pix[lane*36 +: 36])
      );
    end
  endgenerate

  wire        rgb_stream_valid;
  wire [4:0]  rgb_stream_tag;
  wire [71:0] rgb_stream_pair;

  dms_lane_join #(.LANES(LANES), .PB(36)) u_s2_join (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .in_valid  (s2_valid),
    .in_tag    (s2_tag),
    .in_pix    (s2_pix),
    .out_valid (rgb_stream_valid),
    .out_tag   (rgb_stream_tag),
    .out_pair  (rgb_stream_pair)
  );

  // Stage 3: RGB rows and refinement
  wire         rgb_col_valid;
  wire         rgb_col_sol;
  wire [215:0] rgb_col;

  dms_linebuf #(.DEPTH(2), .PB(36), .MACRO_BITS(64), .MACROS(3)) u_rgb_buf (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .scan_en   (scan_en),
    .in_valid  (rgb_stream_valid),
    .in_sol    (rgb_stream_tag[0]),
    .in_pair   (rgb_stream_pair),
    .out_valid (rgb_col_valid),
    .out_sol   (rgb_col_sol),
    .out_col   (rgb_col)
  );

  wire [LANES-1:0]       s3_win_valid;
  wire [LANES*5-1:0]     s3_win_tag;
  wire [LANES-1:0]       s3_win_col_odd;
  wire [LANES*9*36-1:0]  s3_win;

  dms_window #(.ROWS(3), .PB(36), .LANES(LANES)) u_s3_window (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .scan_en     (scan_en),
    .ctl_sel     (s3_sel),
    .ctl_flags   (s3_flags),
    .in_valid    (rgb_col_valid),
    .in_sol      (rgb_col_sol),
    .in_col      (rgb_col),
    .out_valid   (s3_win_valid),
    .out_tag     (s3_win_tag),
    .out_col_odd (s3_win_col_odd),
    .out_win     (s3_win)
  );

  wire [LANES-1:0]    s3_valid;
  wire [LANES*5-1:0]  s3_tag;
  wire [LANES*36-1:0] s3_pix;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_refine
      dms_refine u_refine (
        .clk        (clk_pix),
        .rst        (rst_pix),
        .scan_en    (scan_en),
        .in_valid   (s3_win_valid[lane]),
        .in_tag     (s3_win_tag[lane*5 +: 5]),
        .in_col_odd (s3_win_col_odd[lane]),
        .in_win     (s3_win[lane*324 +: 324]),
        .out_valid  (s3_valid[lane]),
        .out_tag    (s3_tag[lane*5 +: 5]),
        .out_pix    (s3_pix[lane*36 +: 36])
      );
    end
  endgenerate

  wire        out_valid;
  wire [4:0]  out_tag;
  wire [71:0] out_pair;

  dms_lane_join #(.LANES(LANES), .PB(36)) u_s3_join (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .in_valid  (s3_valid),
    .in_tag    (s3_tag),
    .in_pix    (s3_pix),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_pair  (out_pair)
  );

  // RGB output stream
  dms_out u_out (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .in_valid  (out_valid),
    .in_tag    (out_tag),
    .in_pair   (out_pair),
    .rgb_valid (rgb_valid),
    .rgb_sof   (rgb_sof),
    .rgb_eol   (rgb_eol),
    .rgb_eof   (rgb_eof),
    .rgb_pix   (rgb_pix)
  );

endmodule
