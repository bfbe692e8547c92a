// Pixel windows for each lane, built from the pair columns of a line buffer
//
// Each entering column is put into window row order by the row selects latched at its start of
// line, which mirror rows at the frame edges, and carries that row's flags. Windows are centred
// on the pair before the newest one, so a pair leaves when the next one enters. Two lanes get both
// pixels of the centre pair at once, while one lane gets the even pixel's window in the cycle
// after a pair enters and the odd pixel's in the next, as the register moves a column at a time.
module dms_window #(
  parameter ROWS = 5,
  parameter PB = 12,
  parameter LANES = 2
) (
  input                               clk,
  input                               rst,
  input                               scan_en,

  input      [ROWS*3-1:0]             ctl_sel,
  input      [3:0]                    ctl_flags,

  input                               in_valid,
  input                               in_sol,
  input      [ROWS*2*PB-1:0]          in_col,

  output     [LANES-1:0]              out_valid,
  output     [LANES*5-1:0]            out_tag,
  output     [LANES-1:0]              out_col_odd,
  output     [LANES*ROWS*ROWS*PB-1:0] out_win
);

  localparam RADIUS = (ROWS - 1) / 2;
  localparam COLUMN_BITS = ROWS * PB;
  localparam COLUMNS = (LANES == 2) ? 4 + RADIUS : 3 + RADIUS;

  genvar row;
  genvar column;
  genvar lane;

  // Second column of a pair, one lane only
  wire second;

  generate
    if (LANES == 1) begin : g_second
      reg second_q;

      always @(posedge clk) begin
        if (rst) begin
          second_q <= 1'b0;
        end else begin
          second_q <= in_valid;
        end
      end

      assign second = second_q;
    end else begin : g_no_second
      assign second = 1'b0;
    end
  endgenerate

  wire step = in_valid | second;
  wire window_clk;

  dms_icg u_gate (
    .clk     (clk),
    .enable  (step | rst),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // Row selects and flags, taken at the start of a line
  wire [ROWS*3-1:0] identity;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_identity
      localparam [2:0] SOURCE = row;
      assign identity[row*3 +: 3] = SOURCE;
    end
  endgenerate

  reg  [ROWS*3-1:0] sel_q;
  reg  [3:0]        flags_q;
  reg               primed;
  wire [ROWS*3-1:0] sel = in_sol ? ctl_sel : sel_q;
  wire [3:0]        flags = in_sol ? ctl_flags : flags_q;

  always @(posedge window_clk) begin
    if (rst) begin
      sel_q <= identity;
      flags_q <= 4'd0;
    end else if (in_valid & in_sol) begin
      sel_q <= ctl_sel;
      flags_q <= ctl_flags;
    end
  end

  // Set once a whole pair has entered, so the first centre is a real one
  always @(posedge window_clk) begin
    if (rst) begin
      primed <= 1'b0;
    end else if (LANES == 1 ? second : in_valid) begin
      primed <= 1'b1;
    end
  end

  // Mirror select of the entering pair
  wire [COLUMN_BITS-1:0] even_column;
  wire [COLUMN_BITS-1:0] odd_column;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_mirror
      reg [2*PB-1:0] picked;
      integer source;

      always @(*) begin
        picked = {(2*PB){1'b0}};
        for (source = 0; source < ROWS; source = source + 1) begin
          if (sel[row*3 +: 3] == source[2:0]) begin
            picked = picked | in_col[source*2*PB +: 2*PB];
          end
        end
      end

      assign even_column[row*PB +: PB] = picked[PB-1:0];
      assign odd_column[row*PB +: PB] = picked[2*PB-1:PB];
    end
  endgenerate

  // Column register, oldest column in the low bits
  reg [COLUMNS*COLUMN_BITS-1:0] columns;
  reg                           out_valid_q;

  always @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= step & primed;
    end
  end

  generate
    if (LANES == 2) begin : g_pairs
      reg [4:0] tag_newest;
      reg [4:0] tag_centre;

      always @(posedge window_clk) begin
        columns <= {odd_column, even_column, columns[COLUMNS*COLUMN_BITS-1:2*COLUMN_BITS]};
        tag_newest <= {flags, in_sol};
        tag_centre <= tag_newest;
      end

      assign out_valid = {2{out_valid_q}};
      assign out_tag = {tag_centre[4:1], 1'b0, tag_centre};
      assign out_col_odd = 2'b10;
    end else begin : g_single
      // The odd column waits a cycle in a holding register. It is reloaded with junk at the
      // second step, after it has been shifted in.
      reg [COLUMN_BITS-1:0] odd_hold;
      reg [4:0]             tag_hold;
      reg [4:0]             tag_newest;
      reg [4:0]             tag_next;
      reg [4:0]             tag_centre;
      reg                   out_odd_q;

      always @(posedge clk) begin
        if (rst) begin
          out_odd_q <= 1'b0;
        end else begin
          out_odd_q <= second;
        end
      end

      wire [COLUMN_BITS-1:0] entering = second ? odd_hold : even_column;
      wire [4:0]             tag_entering = second ? tag_hold : {flags, in_sol};

      always @(posedge window_clk) begin
        columns <= {entering, columns[COLUMNS*COLUMN_BITS-1:COLUMN_BITS]};
        tag_newest <= tag_entering;
        tag_next <= tag_newest;
        tag_centre <= tag_next;
        odd_hold <= odd_column;
        tag_hold <= {flags, 1'b0};
      end

      assign out_valid = out_valid_q;
      assign out_tag = tag_centre;
      assign out_col_odd = out_odd_q;
    end
  endgenerate

  // Lane windows
  // Column c of lane l sits in column register l + c.
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      for (row = 0; row < ROWS; row = row + 1) begin : g_row
        for (column = 0; column < ROWS; column = column + 1) begin : g_column
          assign out_win[lane*ROWS*ROWS*PB + (row*ROWS + column)*PB +: PB] =
            columns[(lane + column)*COLUMN_BITS + row*PB +: PB];
        end
      end
    end
  endgenerate

endmodule
