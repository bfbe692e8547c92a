// Release 5.0's simulation model of the kit's abstract fakeram_256x128 macro, with a check of its gated clock

// The design's scan_en, for the clock check of both models. The macro has no such pin, and the model must
// also build on its own, so a probe bound into the top copies the port into a package variable. Both
// models carry this part once, under a guard.
`ifndef DMS_SRAM_CLOCK_CHECK
`define DMS_SRAM_CLOCK_CHECK
package dms_sram_clock_check;
  logic scan_en;
endpackage

module dms_scan_en_probe (
  input scan_en
);

  always @(*) begin
    dms_sram_clock_check::scan_en = scan_en;
  end

endmodule

bind giraffine_dms dms_scan_en_probe u_sram_clock_check (.scan_en (scan_en));
`endif

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  wire known = (ce_in === 1'b1) && (we_in === 1'b0 || we_in === 1'b1) && (^addr_in !== 1'bx);

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (known) begin
      rd_out <= mem[addr_in];

      // A write replaces the word. The kit's model ORs it into the old word instead.
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      // Unknown control: the read is lost, and the whole array if a write may have happened
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end
    end
  end

  // Gated clock check
  // Each macro is clocked only where its chip enable is high, so a rising edge of clk with ce_in low
  // outside scan shift is an error. Only a clean edge (clk exactly 1, ce_in exactly 0) is judged, and not
  // the first edge of the run, because until then the gate's enable flop and the chip-enable flop may
  // hold different start values. One report for each macro is enough to fail the run.
  reg clock_started;
  reg clock_error_reported;

  initial begin
    clock_started = 1'b0;
    clock_error_reported = 1'b0;
  end

  always @(posedge clk) begin
    if (clock_started && !clock_error_reported && clk === 1'b1 && ce_in === 1'b0
        && dms_sram_clock_check::scan_en === 1'b0) begin
      $error("%m: clock edge with ce_in low while scan_en is low");
      clock_error_reported <= 1'b1;
    end
    clock_started <= 1'b1;
  end

  // Hooks for back-annotated timing
  specify
    (posedge clk *> (rd_out : addr_in)) = (0, 0);
    $setuphold(posedge clk, ce_in, 0, 0);
    $setuphold(posedge clk, we_in, 0, 0);
    $setuphold(posedge clk, addr_in, 0, 0);
    $setuphold(posedge clk, wd_in, 0, 0);
  endspecify

endmodule
