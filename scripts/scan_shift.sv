// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift;
  import scan_shift_chains::*;

  localparam int  CHECKED_BITS = 256;

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [3:0]          sbo_valid;
  wire  [3:0]          sbo_sof;
  wire  [3:0]          sbo_eol;
  wire  [95:0]         sbo_pix;
  wire                 rgb_valid;
  wire                 rgb_sof;
  wire                 rgb_eol;
  wire                 rgb_eof;
  wire  [71:0]         rgb_pix;
  wire                 cfg_ack;
  wire  [31:0]         cfg_rdata;

  // Both clocks shift together, resets are released and the functional inputs rest
  giraffine_dms dut (
    .clk_pix   (clk),
    .rst_pix_n (1'b1),
    .clk_cfg   (clk),
    .rst_cfg_n (1'b1),
    .sbi_valid (4'd0),
    .sbi_sof   (4'd0),
    .sbi_eol   (4'd0),
    .sbi_pix   (96'd0),
    .sbo_valid (sbo_valid),
    .sbo_sof   (sbo_sof),
    .sbo_eol   (sbo_eol),
    .sbo_pix   (sbo_pix),
    .rgb_valid (rgb_valid),
    .rgb_sof   (rgb_sof),
    .rgb_eol   (rgb_eol),
    .rgb_eof   (rgb_eof),
    .rgb_pix   (rgb_pix),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // Pattern of each chain from its own xorshift generator
  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int longest;
  int cycles;
  logic [31:0] state [CHAINS];
  logic pattern [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    longest = 0;
    foreach (LENGTHS[chain]) begin
      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    end
    cycles = longest + CHECKED_BITS;
    foreach (state[chain]) begin
      state[chain] = 32'h9e3779b9 ^ chain;
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][bit_index] = state[chain][0];
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Each falling edge reads what the rising edge before it shifted out, then
    // sets the next bit in. Bit k leaves a chain of n flops after n rising
    // edges, inverted n times because every scan flop has only QN.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTHS[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - LENGTHS[chain]] ^ LENGTHS[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                       chain, edge_count - LENGTHS[chain], scan_out[chain], edge_count, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    begin
      int failed;
      int total;
      int shortest;
      failed = 0;
      total = 0;
      shortest = longest;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong",
                 chain, LENGTHS[chain], checked[chain], errors[chain]);
        failed += (errors[chain] > 0 || checked[chain] == 0);
        total += checked[chain];
        shortest = (LENGTHS[chain] < shortest) ? LENGTHS[chain] : shortest;
      end
      if (failed > 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, lengths %0d to %0d, %0d bits checked at %.1f ns",
                 failed, CHAINS, shortest, longest, total, SHIFT_PERIOD);
        $error("scan shift failed");
      end else begin
        $display("SCAN SHIFT PASS: %0d chains, lengths %0d to %0d, %0d bits checked at %.1f ns",
                 CHAINS, shortest, longest, total, SHIFT_PERIOD);
      end
    end
    $finish;
  end

endmodule
