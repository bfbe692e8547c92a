// Reciprocal of a positive integer by leading-one normalization and a 64-entry table
//
// The value is normalized so that its leading one is dropped and the next six bits select a
// table entry of round(65536 / (64 + m)). The caller gets the entry and the leading-one position,
// so 1/value is recip * 2^-(shift + 10). Two register stages, no reset.
module dms_recip #(
  parameter WIDTH = 15
) (
  input                  clk,
  input      [WIDTH-1:0] value,
  output reg [10:0]      recip,
  output reg [4:0]       shift
);

  localparam LATENCY = 2;

  // Leading-one position
  reg [4:0] lead;
  integer   bit_index;

  always @(*) begin
    lead = 5'd0;
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
      if (value[bit_index]) begin
        lead = bit_index[4:0];
      end
    end
  end

  // Six bits after the leading one, zero filled
  wire [WIDTH+5:0] padded = {value, 6'd0};
  wire [WIDTH+5:0] aligned = padded >> lead;
  wire [5:0]       mantissa = aligned[5:0];

  reg [5:0] mantissa_q;
  reg [4:0] lead_q;

  always @(posedge clk) begin
    mantissa_q <= mantissa;
    lead_q <= lead;
  end

  // round(65536 / (64 + m)), folded to constants
  wire [10:0] table_entry [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_table
      localparam integer ENTRY_VALUE = (131072 + 64 + entry) / (128 + 2 * entry);
      assign table_entry[entry] = ENTRY_VALUE[10:0];
    end
  endgenerate

  wire [10:0] table_value = table_entry[mantissa_q];

  always @(posedge clk) begin
    recip <= table_value;
    shift <= lead_q;
  end

endmodule
