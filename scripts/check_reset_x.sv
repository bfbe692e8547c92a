// Four-state reset check: no control output of giraffine_dms is unknown after both resets
`timescale 1ns / 1ps

module check_reset_x;

  localparam int  ROW_BEATS = 512;
  localparam int  HEIGHT = 3;
  localparam int  FLUSH_CYCLES = 2560;

  // Clock periods in ns from the constraints of the build (+pix_period_ns, +cfg_period_ns and
  // +shift_period_ns), and the minimum reset lengths that follow from them as in the testbench
  real pix_period = 0.0;
  real cfg_period = 0.0;
  real shift_period = 0.0;
  int  pix_reset_cycles = 32;
  int  cfg_reset_cycles = 4;

  // Lanes of the build (+lanes, two unless given). At one lane a beat may come
  // only every other clk_pix cycle, and the flush takes twice as long.
  int  lanes = 2;

  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [3:0]  sbi_valid = 'x;
  logic [3:0]  sbi_sof = 'x;
  logic [3:0]  sbi_eol = 'x;
  logic [95:0] sbi_pix = 'x;
  wire  [3:0]  sbo_valid;
  wire  [3:0]  sbo_sof;
  wire  [3:0]  sbo_eol;
  wire  [95:0] sbo_pix;
  wire         rgb_valid;
  wire         rgb_sof;
  wire         rgb_eol;
  wire         rgb_eof;
  wire  [71:0] rgb_pix;
  logic        cfg_req = 1'bx;
  logic        cfg_write = 1'bx;
  logic [7:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  giraffine_dms dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .sbi_valid (sbi_valid),
    .sbi_sof   (sbi_sof),
    .sbi_eol   (sbi_eol),
    .sbi_pix   (sbi_pix),
    .sbo_valid (sbo_valid),
    .sbo_sof   (sbo_sof),
    .sbo_eol   (sbo_eol),
    .sbo_pix   (sbo_pix),
    .rgb_valid (rgb_valid),
    .rgb_sof   (rgb_sof),
    .rgb_eol   (rgb_eol),
    .rgb_eof   (rgb_eof),
    .rgb_pix   (rgb_pix),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Scan shift on the stitched netlist, then the functional clocks. With
  // +shift_cycles=N both clock pins shift a pattern in for N cycles first, so
  // that every register holds a known value that only a reset can clear.
  int          shift_cycles = 0;
  logic [31:0] pattern = 32'h9e3779b9;
  bit          functional = 1'b0;

  initial begin
    if (!$value$plusargs("pix_period_ns=%f", pix_period) || !$value$plusargs("cfg_period_ns=%f", cfg_period) ||
        !$value$plusargs("shift_period_ns=%f", shift_period) || pix_period <= 0.0 || cfg_period <= 0.0 ||
        shift_period <= 0.0) begin
      $display("RESET X FAIL: no clock periods (+pix_period_ns, +cfg_period_ns, +shift_period_ns)");
      $fatal(1, "clock periods missing");
    end
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes != 1 && lanes != 2) begin
      $display("RESET X FAIL: +lanes=%0d, not 1 or 2", lanes);
      $fatal(1, "lane count out of range");
    end
    while (real'(pix_reset_cycles) * pix_period < 6.0 * cfg_period) begin
      pix_reset_cycles++;
    end
    while (real'(cfg_reset_cycles) * cfg_period < 8.0 * pix_period) begin
      cfg_reset_cycles++;
    end
    $display("clk_pix %.3f ns, clk_cfg %.3f ns, shift %.3f ns, resets %0d clk_pix and %0d clk_cfg cycles, %0d lanes",
             pix_period, cfg_period, shift_period, pix_reset_cycles, cfg_reset_cycles, lanes);
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("pattern_seed=%h", pattern));
    if (shift_cycles > 0) begin
      scan_en = 1'b1;
      repeat (shift_cycles) begin
        pattern = pattern ^ (pattern << 13);
        pattern = pattern ^ (pattern >> 17);
        pattern = pattern ^ (pattern << 5);
        scan_in = pattern[15:0];
        #(shift_period / 2.0);
        clk_pix = 1'b1;
        clk_cfg = 1'b1;
        #(shift_period / 2.0);
        clk_pix = 1'b0;
        clk_cfg = 1'b0;
      end
      if ($isunknown(scan_out)) begin
        flag($sformatf("scan_out %b after %0d shift cycles, so the pattern did not load", scan_out, shift_cycles));
      end
      scan_en = 1'b0;
      $display("shifted %0d cycles at %.1f ns, scan_en low at %.3f ns", shift_cycles, shift_period, $realtime);
    end
    functional = 1'b1;
    fork
      forever #(pix_period / 2.0) clk_pix = ~clk_pix;
      begin
        #1.3;
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      end
    join
  end

  // Unknown or wrong outputs
  int    faults = 0;
  int    rgb_beats = 0;
  string first = "";
  bit    pix_watch = 1'b0;
  bit    cfg_watch = 1'b0;
  bit    bus_watch = 1'b0;

  function automatic void flag(string text);
    faults++;
    if (faults == 1) begin
      first = text;
    end
    if (faults <= 10) begin
      $display("fault at %.3f ns: %s", $realtime, text);
    end
  endfunction

  always @(posedge clk_pix) begin
    if (pix_watch && $isunknown({rgb_valid, rgb_sof, rgb_eol, rgb_eof})) begin
      flag($sformatf("rgb_valid %b rgb_sof %b rgb_eol %b rgb_eof %b", rgb_valid, rgb_sof, rgb_eol, rgb_eof));
    end
    if (bus_watch && $isunknown({sbo_valid, sbo_sof, sbo_eol})) begin
      flag($sformatf("sbo_valid %b sbo_sof %b sbo_eol %b", sbo_valid, sbo_sof, sbo_eol));
    end
    if (pix_watch && rgb_valid === 1'b1) begin
      rgb_beats++;
    end
  end

  // Read data is zero without an acknowledge, so it is watched as well: a counter without a reset shows here
  always @(posedge clk_cfg) begin
    if (cfg_watch && $isunknown({cfg_ack, cfg_rdata})) begin
      flag($sformatf("cfg_ack %b cfg_rdata %h at address %h", cfg_ack, cfg_rdata, cfg_addr));
    end
  end

  // Stripe bus, known from the end of the pixel reset: lane 0 carries the test's beats, the rest is random
  logic        beat_valid = 1'b0;
  logic        beat_sof = 1'b0;
  logic        beat_eol = 1'b0;
  logic [23:0] beat_pair = '0;
  bit          bus_known = 1'b0;

  always @(negedge clk_pix) begin
    if (bus_known) begin
      sbi_valid = {3'($urandom), beat_valid};
      sbi_sof = {3'($urandom), beat_valid ? beat_sof : 1'($urandom)};
      sbi_eol = {3'($urandom), beat_valid ? beat_eol : 1'($urandom)};
      sbi_pix = {$urandom, $urandom, $urandom};
      if (beat_valid) begin
        sbi_pix[23:0] = beat_pair;
      end
    end
  end

  logic [31:0] read_data;

  task automatic cfg_access(bit write, logic [7:0] addr, logic [31:0] data);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
    @(negedge clk_cfg);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b0);
  endtask

  // Register file after the resets and after the frame. A register that
  // misses its reset after a scan shift holds a known pattern bit rather than
  // an unknown, so the values are compared as well.
  localparam logic [31:0] RESET_VALUES [9] = '{32'h0D150001, 32'd16, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0, 32'd0, 32'd0};
  localparam logic [31:0] FRAME_VALUES [9] = '{32'h0D150001, HEIGHT, 32'd0, HEIGHT, HEIGHT, 32'd1, 32'd0, 32'd0, 32'd0};

  task automatic read_registers(string moment, logic [31:0] expected [9]);
    for (int addr = 0; addr <= 8; addr++) begin
      cfg_access(1'b0, 8'(addr), 32'h0);
      if (!$isunknown(read_data) && read_data !== expected[addr]) begin
        flag($sformatf("register %h reads %h %s, expected %h", 8'(addr), read_data, moment, expected[addr]));
      end
    end
  endtask

  initial begin
    wait (functional);

    // Both resets at their minimum lengths, with every input but the clocks unknown meanwhile
    fork
      begin
        repeat (pix_reset_cycles) @(posedge clk_pix);
        @(negedge clk_pix);
        rst_pix_n = 1'b1;
        bus_known = 1'b1;
        fork
          begin
            repeat (2) @(posedge clk_pix);
            @(negedge clk_pix);
            bus_watch = 1'b1;
          end
          begin
            repeat (3) @(posedge clk_pix);
            @(negedge clk_pix);
            pix_watch = 1'b1;
          end
        join
      end
      begin
        repeat (cfg_reset_cycles) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = 8'h0;
        cfg_wdata = 32'h0;
        repeat (3) @(posedge clk_cfg);
        @(negedge clk_cfg);
        cfg_watch = 1'b1;
      end
    join
    read_registers("after the resets", RESET_VALUES);

    // A short frame through the whole pipeline, then its flush
    cfg_access(1'b1, 8'h01, HEIGHT);
    cfg_access(1'b1, 8'h02, 32'h1);
    repeat (64) @(posedge clk_cfg);
    @(posedge clk_pix);
    for (int index = 0; index < HEIGHT * ROW_BEATS; index++) begin
      beat_valid = 1'b1;
      beat_sof = (index == 0);
      beat_eol = (index % ROW_BEATS == ROW_BEATS - 1);
      beat_pair = 24'($urandom);
      @(posedge clk_pix);
      if (lanes == 1) begin
        beat_valid = 1'b0;
        @(posedge clk_pix);
      end
    end
    beat_valid = 1'b0;
    repeat (FLUSH_CYCLES * 2 / lanes + 200) @(posedge clk_pix);
    read_registers("after the frame", FRAME_VALUES);

    if (rgb_beats != HEIGHT * 504) begin
      flag($sformatf("%0d RGB beats came out, expected %0d", rgb_beats, HEIGHT * 504));
    end
    if (faults == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d faults, the first: %s", faults, first);
      $error("a control output is unknown or wrong after reset");
    end
    $finish;
  end

endmodule
