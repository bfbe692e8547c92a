// Control port and register file on the configuration clock
//
// The port is a four-phase request and acknowledge. An access is performed in the cycle that first
// sees cfg_req high with cfg_ack low, and cfg_ack follows cfg_req one edge later, so the master sees
// the acknowledge drop one edge after it lets go of the request. Read data is registered with the
// access and is zero whenever cfg_ack is low. The status registers read the copy kept by the crossing.
module dms_cfg_regs (
  input              clk,
  input              rst,
  input              cfg_req,
  input              cfg_write,
  input      [7:0]   cfg_addr,
  input      [31:0]  cfg_wdata,
  output reg         cfg_ack,
  output reg [31:0]  cfg_rdata,
  output reg [13:0]  committed_height,
  input      [143:0] status_copy
);

  localparam [31:0] ID_VALUE = 32'h0D15_0001;

  localparam [7:0] ADDR_ID        = 8'h00;
  localparam [7:0] ADDR_HEIGHT    = 8'h01;
  localparam [7:0] ADDR_COMMIT    = 8'h02;
  localparam [7:0] ADDR_COMMITTED = 8'h03;
  localparam [7:0] ADDR_STATUS    = 8'h04;
  localparam [7:0] ADDR_FRAMES    = 8'h05;
  localparam [7:0] ADDR_DROPS     = 8'h06;
  localparam [7:0] ADDR_LINES     = 8'h07;
  localparam [7:0] ADDR_ERRORS    = 8'h08;

  localparam [13:0] DEFAULT_HEIGHT = 14'd16;

  reg [13:0] staged_height;

  wire access = cfg_req & ~cfg_ack;
  wire write_access = access & cfg_write;
  wire read_access = access & ~cfg_write;

  // Handshake
  always @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  // Writable registers
  always @(posedge clk) begin
    if (rst) begin
      staged_height <= DEFAULT_HEIGHT;
      committed_height <= DEFAULT_HEIGHT;
    end else if (write_access) begin
      if (cfg_addr == ADDR_HEIGHT) begin
        staged_height <= cfg_wdata[13:0];
      end
      if (cfg_addr == ADDR_COMMIT && cfg_wdata[0]) begin
        committed_height <= staged_height;
      end
    end
  end

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (cfg_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_HEIGHT:    read_value = {18'd0, staged_height};
      ADDR_COMMITTED: read_value = {18'd0, committed_height};
      ADDR_STATUS:    read_value = {14'd0, status_copy[143:142], 2'd0, status_copy[141:128]};
      ADDR_FRAMES:    read_value = status_copy[31:0];
      ADDR_DROPS:     read_value = status_copy[63:32];
      ADDR_LINES:     read_value = status_copy[95:64];
      ADDR_ERRORS:    read_value = status_copy[127:96];
      default:        read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= 32'd0;
    end else if (read_access) begin
      cfg_rdata <= read_value;
    end else if (!cfg_req) begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
