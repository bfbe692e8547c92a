// Stripe bus ports: west input register, east output register one lane down, lane 0 to the pipeline
module dms_stripe_port (
  input         clk,
  input         rst,

  input  [3:0]  sbi_valid,
  input  [3:0]  sbi_sof,
  input  [3:0]  sbi_eol,
  input  [95:0] sbi_pix,

  output [3:0]  sbo_valid,
  output [3:0]  sbo_sof,
  output [3:0]  sbo_eol,
  output [95:0] sbo_pix,

  output        lane0_valid,
  output        lane0_sof,
  output        lane0_eol,
  output [23:0] lane0_pair
);

  // The pass-through has neither reset nor clock gate, so a reset here never cuts the bus
  // for the instances further east.

  // West register
  reg [3:0]  west_valid;
  reg [3:0]  west_sof;
  reg [3:0]  west_eol;
  reg [95:0] west_pix;

  always @(posedge clk) begin
    west_valid <= sbi_valid;
    west_sof <= sbi_sof;
    west_eol <= sbi_eol;
    west_pix <= sbi_pix;
  end

  // East register, lanes 1 to 3 moved down to lanes 0 to 2
  reg [2:0]  east_valid;
  reg [2:0]  east_sof;
  reg [2:0]  east_eol;
  reg [71:0] east_pix;

  always @(posedge clk) begin
    east_valid <= west_valid[3:1];
    east_sof <= west_sof[3:1];
    east_eol <= west_eol[3:1];
    east_pix <= west_pix[95:24];
  end

  assign sbo_valid = {1'b0, east_valid};
  assign sbo_sof = {1'b0, east_sof};
  assign sbo_eol = {1'b0, east_eol};
  assign sbo_pix = {24'd0, east_pix};

  // Lane 0
  assign lane0_valid = west_valid[0] & ~rst;
  assign lane0_sof = west_sof[0];
  assign lane0_eol = west_eol[0];
  assign lane0_pair = west_pix[23:0];

endmodule
