// Configuration and status crossings between clk_cfg and clk_pix
//
// Both crossings are four-phase handshakes on synchronized levels that restart by themselves, so
// the pending height follows the committed one and the status copy follows the pixel counters
// without any event to trigger them. A holding register has no reset and loads only on the edge
// that raises its request, so a reset on the sending side never changes data that the other side
// may be copying. After a pixel reset the first request is acknowledged without a copy, because its
// holding register may have been loaded before a commit made during the reset.
module dms_cfg_cdc (
  input              clk_cfg,
  input              rst_cfg,
  input              clk_pix,
  input              rst_pix,
  input      [13:0]  committed_height,
  output reg [13:0]  pending_height,
  input      [143:0] status_pix,
  output reg [143:0] status_copy
);

  localparam [13:0]  DEFAULT_HEIGHT = 14'd16;
  localparam [143:0] STATUS_RESET = {2'b00, DEFAULT_HEIGHT, 128'd0};

  // Configuration request, clk_cfg side
  reg        c_req;
  reg [13:0] c_hold;
  reg        p_ack;
  wire       c_ack_sync;

  dms_sync u_c_ack_sync (
    .clk (clk_cfg),
    .rst (rst_cfg),
    .d   (p_ack),
    .q   (c_ack_sync)
  );

  wire c_raise = ~rst_cfg & ~c_req & ~c_ack_sync;

  always @(posedge clk_cfg) begin
    if (rst_cfg) begin
      c_req <= 1'b0;
    end else if (c_raise) begin
      c_req <= 1'b1;
    end else if (c_ack_sync) begin
      c_req <= 1'b0;
    end
  end

  always @(posedge clk_cfg) begin
    if (c_raise) begin
      c_hold <= committed_height;
    end
  end

  // Configuration acknowledge and pending set, clk_pix side
  reg  p_skip;
  wire p_req_sync;

  dms_sync u_p_req_sync (
    .clk (clk_pix),
    .rst (rst_pix),
    .d   (c_req),
    .q   (p_req_sync)
  );

  always @(posedge clk_pix) begin
    if (rst_pix) begin
      p_ack <= 1'b0;
      p_skip <= 1'b1;
      pending_height <= DEFAULT_HEIGHT;
    end else if (p_req_sync && !p_ack) begin
      if (!p_skip) begin
        pending_height <= c_hold;
      end
      p_skip <= 1'b0;
      p_ack <= 1'b1;
    end else if (!p_req_sync && p_ack) begin
      p_ack <= 1'b0;
    end
  end

  // Status request, clk_pix side
  reg         s_req;
  reg [143:0] s_hold;
  reg         s_ack;
  wire        s_ack_sync;

  dms_sync u_s_ack_sync (
    .clk (clk_pix),
    .rst (rst_pix),
    .d   (s_ack),
    .q   (s_ack_sync)
  );

  wire s_raise = ~rst_pix & ~s_req & ~s_ack_sync;

  always @(posedge clk_pix) begin
    if (rst_pix) begin
      s_req <= 1'b0;
    end else if (s_raise) begin
      s_req <= 1'b1;
    end else if (s_ack_sync) begin
      s_req <= 1'b0;
    end
  end

  always @(posedge clk_pix) begin
    if (s_raise) begin
      s_hold <= status_pix;
    end
  end

  // Status acknowledge and copy, clk_cfg side
  wire s_req_sync;

  dms_sync u_s_req_sync (
    .clk (clk_cfg),
    .rst (rst_cfg),
    .d   (s_req),
    .q   (s_req_sync)
  );

  always @(posedge clk_cfg) begin
    if (rst_cfg) begin
      s_ack <= 1'b0;
      status_copy <= STATUS_RESET;
    end else if (s_req_sync && !s_ack) begin
      status_copy <= s_hold;
      s_ack <= 1'b1;
    end else if (!s_req_sync && s_ack) begin
      s_ack <= 1'b0;
    end
  end

endmodule
