// Line buffer of DEPTH rows in SRAM, read out as columns beside the incoming row
//
// Rows are packed four pixels a word. The even pair of word w reads word w of every stored row,
// and the odd pair completes the word that then replaces word w of the oldest row, so each macro
// sees read and write cycles in turn. The read word is registered straight off the macros, and
// its half for the pair is rotated into age order. Every pair leaves four cycles after it
// entered, together with the same column of all stored rows.
module dms_linebuf #(
  parameter DEPTH = 4,
  parameter PB = 12,
  parameter MACRO_BITS = 64,
  parameter MACROS = 1
) (
  input                           clk,
  input                           rst,
  input                           scan_en,

  input                           in_valid,
  input                           in_sol,
  input      [2*PB-1:0]           in_pair,

  output reg                      out_valid,
  output reg                      out_sol,
  output reg [(DEPTH+1)*2*PB-1:0] out_col
);

  localparam SLICE = PB / MACROS;
  localparam USED = 4 * SLICE;
  localparam WORD_BITS = 2 * PB;

  // Position in the row
  reg  [8:0] pair_count;
  wire [8:0] pair_index = in_sol ? 9'd0 : pair_count;
  wire       odd_pair = pair_index[0];

  always @(posedge clk) begin
    if (rst) begin
      pair_count <= 9'd0;
    end else if (in_valid) begin
      pair_count <= pair_index + 9'd1;
    end
  end

  // Oldest row, one-hot over the physical rows
  reg  [DEPTH-1:0] oldest;
  wire [DEPTH-1:0] oldest_next = {oldest[DEPTH-2:0], oldest[DEPTH-1]};
  wire [DEPTH-1:0] pair_oldest = in_sol ? oldest_next : oldest;

  always @(posedge clk) begin
    if (rst) begin
      oldest <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (in_valid & in_sol) begin
      oldest <= oldest_next;
    end
  end

  // SRAM access
  // An even pair reads every row, an odd pair writes the oldest one.
  reg [DEPTH-1:0] ram_ce;
  reg             ram_we;
  reg             read_issued;
  reg             read_done;

  always @(posedge clk) begin
    if (rst) begin
      ram_ce <= {DEPTH{1'b0}};
      ram_we <= 1'b0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ram_ce <= {DEPTH{in_valid}} & ({DEPTH{~odd_pair}} | pair_oldest);
      ram_we <= in_valid & odd_pair;
      read_issued <= in_valid & ~odd_pair;
      read_done <= read_issued;
    end
  end

  // Address and write data, loaded by every pair
  // The word written is the last two pairs that entered. A pair entering in the write cycle
  // shifts the register only at the edge where the macro samples it, so one register serves.
  wire write_clk;

  dms_icg u_write_gate (
    .clk     (clk),
    .enable  (in_valid | rst),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  reg [7:0]      ram_addr;
  reg [4*PB-1:0] ram_wdata;

  always @(posedge write_clk) begin
    ram_addr <= pair_index[8:1];
    ram_wdata <= {in_pair, ram_wdata[4*PB-1:2*PB]};
  end

  // Macros and read registers
  // The read registers are clocked only in the cycle after a read. The macro output is undefined
  // after an idle cycle, and the odd pair may come many cycles after its word was read.
  wire read_clk;

  dms_icg u_read_gate (
    .clk     (clk),
    .enable  (read_done | rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  wire [DEPTH*MACROS*USED-1:0] read_data;

  genvar row;
  genvar macro;
  genvar pixel;
  generate
    for (row = 0; row < DEPTH; row = row + 1) begin : g_row
      for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
        wire [MACRO_BITS-1:0] wdata;
        wire [MACRO_BITS-1:0] rdata;
        reg  [USED-1:0]       rdata_q;

        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : g_pixel
          assign wdata[SLICE*pixel +: SLICE] = ram_wdata[PB*pixel + SLICE*macro +: SLICE];
        end

        if (MACRO_BITS > USED) begin : g_spare
          assign wdata[MACRO_BITS-1:USED] = {(MACRO_BITS-USED){1'b0}};
        end

        if (MACRO_BITS == 128) begin : g_128
          dms_sram_256x128 u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ram_ce[row]),
            .we      (ram_we),
            .addr    (ram_addr),
            .wdata   (wdata),
            .rdata   (rdata)
          );
        end else begin : g_64
          dms_sram_256x64 u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ram_ce[row]),
            .we      (ram_we),
            .addr    (ram_addr),
            .wdata   (wdata),
            .rdata   (rdata)
          );
        end

        always @(posedge read_clk) begin
          rdata_q <= rdata[USED-1:0];
        end

        assign read_data[(row*MACROS + macro)*USED +: USED] = rdata_q;
      end
    end
  endgenerate

  // Pair pipeline, alongside the SRAM access
  reg                 s1_valid;
  reg                 s2_valid;
  reg                 s3_valid;
  reg                 s1_sol;
  reg                 s2_sol;
  reg                 s3_sol;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_valid <= 1'b0;
      s1_sol <= 1'b0;
      s2_sol <= 1'b0;
      s3_sol <= 1'b0;
      out_sol <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      out_valid <= s3_valid;
      s1_sol <= in_valid & in_sol;
      s2_sol <= s1_sol;
      s3_sol <= s2_sol;
      out_sol <= s3_sol;
    end
  end

  wire pipe_clk;

  dms_icg u_pipe_gate (
    .clk     (clk),
    .enable  (in_valid | s1_valid | s2_valid | s3_valid | rst),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  reg                 s1_odd;
  reg                 s2_odd;
  reg                 s3_odd;
  reg [DEPTH-1:0]     s1_oldest;
  reg [DEPTH-1:0]     s2_oldest;
  reg [DEPTH-1:0]     s3_oldest;
  reg [WORD_BITS-1:0] s1_pair;
  reg [WORD_BITS-1:0] s2_pair;
  reg [WORD_BITS-1:0] s3_pair;

  always @(posedge pipe_clk) begin
    s1_odd <= odd_pair;
    s2_odd <= s1_odd;
    s3_odd <= s2_odd;
    s1_oldest <= pair_oldest;
    s2_oldest <= s1_oldest;
    s3_oldest <= s2_oldest;
    s1_pair <= in_pair;
    s2_pair <= s1_pair;
    s3_pair <= s2_pair;
  end

  // Half of the word for the pair, per physical row
  wire [DEPTH*WORD_BITS-1:0] half;

  genvar column;
  generate
    for (row = 0; row < DEPTH; row = row + 1) begin : g_half
      for (column = 0; column < 2; column = column + 1) begin : g_column
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_slice
          localparam BASE = (row*MACROS + macro) * USED;

          wire [SLICE-1:0] even_slice = read_data[BASE + SLICE*column +: SLICE];
          wire [SLICE-1:0] odd_slice = read_data[BASE + SLICE*(column+2) +: SLICE];

          assign half[row*WORD_BITS + column*PB + SLICE*macro +: SLICE] =
            s3_odd ? odd_slice : even_slice;
        end
      end
    end
  endgenerate

  // Rotation into age order
  // Buffer row b sits in physical row (oldest + b) mod DEPTH.
  reg [DEPTH*WORD_BITS-1:0] aged;
  integer age;
  integer place;

  always @(*) begin
    aged = {(DEPTH*WORD_BITS){1'b0}};
    for (age = 0; age < DEPTH; age = age + 1) begin
      for (place = 0; place < DEPTH; place = place + 1) begin
        if (s3_oldest[(place + DEPTH - age) % DEPTH]) begin
          aged[age*WORD_BITS +: WORD_BITS] =
            aged[age*WORD_BITS +: WORD_BITS] | half[place*WORD_BITS +: WORD_BITS];
        end
      end
    end
  end

  always @(posedge pipe_clk) begin
    out_col <= {s3_pair, aged};
  end

endmodule
