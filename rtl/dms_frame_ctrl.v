// Frame control: lane-0 framing, flush rows and the row-slot controls of the three stages
//
// We frame the beats into rows by our own count of 512 beats, take the height from the pending set
// at each accepted sof, and after the last row send five rows of zero beats from our own timer while
// port beats are dropped for exactly F cycles. Near the top and bottom of a frame each stage's mirror
// selects depend only on how far the slot is from either edge, so the slot is described by a row
// index saturated at 7 and a flush slot number, and the next slot's controls are registered a slot
// ahead. The pair stream and the controls leave one cycle after in_*.
module dms_frame_ctrl #(
  parameter LANES = 2
) (
  input              clk,
  input              rst,
  input              in_valid,
  input              in_sof,
  input              in_eol,
  input      [23:0]  in_pair,
  input      [13:0]  pending_height,
  output reg         out_valid,
  output reg         out_sol,
  output reg [23:0]  out_pair,
  output reg [14:0]  s1_sel,
  output reg [3:0]   s1_flags,
  output reg [14:0]  s2_sel,
  output reg [3:0]   s2_flags,
  output reg [8:0]   s3_sel,
  output reg [3:0]   s3_flags,
  output     [143:0] status
);

  localparam [13:0] DEFAULT_HEIGHT = 14'd16;

  localparam [14:0] IDENTITY5 = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam [8:0]  IDENTITY3 = {3'd2, 3'd1, 3'd0};

  // Frame state: idle, frame (busy) or flush (busy and flushing)
  reg        busy;
  reg        flushing;
  reg [8:0]  beat_index;
  reg [13:0] active_height;
  reg [13:0] rows_left;
  reg        last_row;
  reg [2:0]  slot_top;
  reg [2:0]  slot_flush;
  reg        slot_odd;

  // Lane-dependent timing: overrun check and flush beat rate
  wire overrun;
  wire flush_tick;
  wire frame_start;
  wire row_beat;
  wire flush_end;

  generate
    if (LANES == 1) begin : g_one_lane
      reg accepted_last;
      reg flush_phase;

      // The last flush beat counts as accepted too, or a beat in the next cycle would give the
      // pipeline two pairs in a row
      always @(posedge clk) begin
        if (rst) begin
          accepted_last <= 1'b0;
        end else begin
          accepted_last <= frame_start | row_beat | flush_end;
        end
      end

      // The first flush beat comes two cycles after the last frame beat
      always @(posedge clk) begin
        if (rst || !flushing) begin
          flush_phase <= 1'b0;
        end else begin
          flush_phase <= ~flush_phase;
        end
      end

      assign overrun = in_valid & accepted_last;
      assign flush_tick = flush_phase;
    end else begin : g_two_lanes
      assign overrun = 1'b0;
      assign flush_tick = 1'b1;
    end
  endgenerate

  // Beat classification
  wire take = in_valid & ~overrun;
  wire row_begin = (beat_index == 9'd0);
  wire row_end = &beat_index;

  assign frame_start = take & in_sof & ~flushing;
  assign row_beat = take & ~in_sof & busy & ~flushing;

  wire restart = frame_start & busy;
  wire idle_drop = take & ~in_sof & ~busy;
  wire flush_drop = take & flushing;
  wire flush_beat = flushing & flush_tick;
  wire slot_advance = (row_beat | flush_beat) & row_begin;
  wire frame_end = row_beat & row_end & last_row;
  assign flush_end = flush_beat & row_end & (slot_flush == 3'd5);
  wire eol_early = in_eol & (frame_start | (row_beat & ~row_end));
  wire eol_missing = ~in_eol & row_beat & row_end;

  // Height snapshot
  wire        pending_legal = (|pending_height[13:2]) | (&pending_height[1:0]);
  wire [13:0] snapshot_height = pending_legal ? pending_height : active_height;
  wire        height_error = frame_start & ~pending_legal;

  // Frame state
  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      flushing <= 1'b0;
    end else if (frame_start) begin
      busy <= 1'b1;
      flushing <= 1'b0;
    end else if (frame_end) begin
      flushing <= 1'b1;
    end else if (flush_end) begin
      busy <= 1'b0;
      flushing <= 1'b0;
    end
  end

  // Beat within the row slot; it wraps into the flush and back to zero at its end
  always @(posedge clk) begin
    if (rst) begin
      beat_index <= 9'd0;
    end else if (frame_start) begin
      beat_index <= 9'd1;
    end else if (row_beat || flush_beat) begin
      beat_index <= beat_index + 9'd1;
    end
  end

  // Rows left in the frame, counting the current one
  always @(posedge clk) begin
    if (rst) begin
      active_height <= DEFAULT_HEIGHT;
      rows_left <= 14'd0;
      last_row <= 1'b0;
    end else if (frame_start) begin
      active_height <= snapshot_height;
      rows_left <= snapshot_height;
      last_row <= 1'b0;
    end else if (slot_advance && !flushing) begin
      rows_left <= rows_left - 14'd1;
      last_row <= (rows_left == 14'd2);
    end
  end

  // Slot descriptor
  wire [2:0] next_top = (slot_top == 3'd7) ? 3'd7 : slot_top + 3'd1;
  wire [2:0] next_flush = (slot_flush != 3'd0) ? slot_flush + 3'd1 : {2'b00, last_row};
  wire       next_odd = ~slot_odd;

  always @(posedge clk) begin
    if (rst || frame_start) begin
      slot_top <= 3'd0;
      slot_flush <= 3'd0;
      slot_odd <= 1'b0;
    end else if (slot_advance) begin
      slot_top <= next_top;
      slot_flush <= next_flush;
      slot_odd <= next_odd;
    end
  end

  // Mirror selects and flags of the next slot. A stage's output row trails the slot by its lag
  // (off + R) rows, so its distance from the top is the saturated row index less the lag and its
  // distance from the bottom is the lag less the flush number.
  wire signed [4:0] next_top_signed = $signed({2'b00, next_top});
  wire signed [4:0] next_flush_signed = $signed({2'b00, next_flush});
  wire              next_in_flush = (next_flush != 3'd0);
  wire [38:0]       sel_next;
  wire [11:0]       flags_next;

  genvar stage;
  genvar row;
  generate
    for (stage = 0; stage < 3; stage = stage + 1) begin : g_stage
      localparam signed [4:0] LAG = (stage == 0) ? 5'sd2 : (stage == 1) ? 5'sd4 : 5'sd5;
      localparam signed [4:0] RADIUS = (stage == 2) ? 5'sd1 : 5'sd2;
      localparam integer ROWS = (stage == 2) ? 3 : 5;

      wire signed [4:0] above = next_top_signed - LAG;
      wire signed [4:0] below = next_in_flush ? LAG - next_flush_signed : 5'sd7;
      wire              valid = ~above[4] & ~below[4];

      assign flags_next[4*stage +: 4] = {below == 5'sd0, above == 5'sd0, next_odd ^ LAG[0], valid};

      for (row = 0; row < ROWS; row = row + 1) begin : g_row
        localparam signed [4:0] INDEX = row;

        wire signed [4:0] top_source = ((RADIUS - above) <<< 1) - INDEX;
        wire signed [4:0] bottom_source = ((below + RADIUS) <<< 1) - INDEX;
        wire              top_mirror = valid & (INDEX < RADIUS - above);
        wire              bottom_mirror = valid & (INDEX > below + RADIUS);

        assign sel_next[15*stage + 3*row +: 3] = top_mirror ? top_source[2:0] :
                                                 bottom_mirror ? bottom_source[2:0] : INDEX[2:0];
      end
    end
  endgenerate

  reg [38:0] sel_ahead;
  reg [11:0] flags_ahead;

  // Slots last at least 512 cycles, so these settle long before they are used
  always @(posedge clk) begin
    sel_ahead <= sel_next;
    flags_ahead <= flags_next;
  end

  // A frame's first slot has no valid output row in any stage (stage 3 sees row -5, which is odd)
  always @(posedge clk) begin
    if (rst) begin
      s1_sel <= IDENTITY5;
      s1_flags <= 4'd0;
      s2_sel <= IDENTITY5;
      s2_flags <= 4'd0;
      s3_sel <= IDENTITY3;
      s3_flags <= 4'd0;
    end else if (frame_start) begin
      s1_sel <= IDENTITY5;
      s1_flags <= 4'b0000;
      s2_sel <= IDENTITY5;
      s2_flags <= 4'b0000;
      s3_sel <= IDENTITY3;
      s3_flags <= 4'b0010;
    end else if (slot_advance) begin
      s1_sel <= sel_ahead[14:0];
      s1_flags <= flags_ahead[3:0];
      s2_sel <= sel_ahead[29:15];
      s2_flags <= flags_ahead[7:4];
      s3_sel <= sel_ahead[38:30];
      s3_flags <= flags_ahead[11:8];
    end
  end

  // Pair stream
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sol <= 1'b0;
    end else begin
      out_valid <= frame_start | row_beat | flush_beat;
      out_sol <= frame_start | slot_advance;
    end
  end

  always @(posedge clk) begin
    out_pair <= flushing ? 24'd0 : in_pair;
  end

  // Event counters, one cycle behind the events
  reg  [7:0]   events;
  reg  [127:0] counts;

  always @(posedge clk) begin
    if (rst) begin
      events <= 8'd0;
    end else begin
      events <= {overrun, height_error, eol_missing, eol_early, flush_drop, idle_drop, restart, frame_start};
    end
  end

  genvar counter;
  generate
    for (counter = 0; counter < 8; counter = counter + 1) begin : g_counters
      always @(posedge clk) begin
        if (rst) begin
          counts[16*counter +: 16] <= 16'd0;
        end else if (events[counter] && !(&counts[16*counter +: 16])) begin
          counts[16*counter +: 16] <= counts[16*counter +: 16] + 16'd1;
        end
      end
    end
  endgenerate

  assign status = {flushing, busy, active_height, counts};

endmodule
