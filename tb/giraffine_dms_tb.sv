// Self-checking top-level testbench of giraffine_dms
`timescale 1ns / 1ps

module giraffine_dms_tb;

  // Framing
  localparam int ROW_BEATS = 512;
  localparam int OUT_BEATS = 504;
  localparam int OUT_FIRST = 4;
  localparam int LINE_ROWS = 5;
  localparam int HEIGHT_RESET = 16;
  localparam int DRAIN_CYCLES = 128;

  // Lane 0 stays gated while the two internal reset stages clear, so a beat in the first cycle after
  // rst_pix_n rises is dropped and counted nowhere.
  localparam int PIX_GATED_CYCLES = 1;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_HEIGHT = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_COMMITTED = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FRAMES = 8'h05;
  localparam logic [7:0] REG_DROPS = 8'h06;
  localparam logic [7:0] REG_LINES = 8'h07;
  localparam logic [7:0] REG_ERRORS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h0D15_0001;
  localparam logic [31:0] BUSY = 32'h0001_0000;

  // Case files
  localparam int STIM_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int OP_BEAT = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_PIXRST = 4;
  localparam int OP_CFGRST = 5;
  localparam int OP_END = 6;
  localparam int OP_READ = 7;
  localparam int KIND_BEAT = 1;
  localparam int KIND_RESYNC = 2;

  // Bench limits
  localparam int CFG_TIMEOUT = 200;
  localparam int END_TIMEOUT = 6000;
  localparam int MAX_ERRORS = 10;

  // Design under test
  logic        clk_pix = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [3:0]  sbi_valid = '0;
  logic [3:0]  sbi_sof = '0;
  logic [3:0]  sbi_eol = '0;
  logic [95:0] sbi_pix = '0;
  wire  [3:0]  sbo_valid;
  wire  [3:0]  sbo_sof;
  wire  [3:0]  sbo_eol;
  wire  [95:0] sbo_pix;
  wire         rgb_valid;
  wire         rgb_sof;
  wire         rgb_eol;
  wire         rgb_eof;
  wire  [71:0] rgb_pix;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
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

  // Run settings
  string       test_name = "workload";
  string       cases_dir = "tests/cases";
  int unsigned seed = 1;
  real         pix_period = 0.678;
  real         cfg_period = 4.0;
  real         cfg_phase = 0.0;
  int          sweep_points = 64;
  int          pix_reset_min = 32;
  int          cfg_reset_min = 4;
  int          lanes = 2;
  int          beat_gap = 0;
  int          flush_cycles = 2560;
  bit          workload = 1'b0;

  longint      pix_cycle = 0;
  bit          own_test = 1'b0;

  // Error log
  int          errors = 0;
  string       first_error = "";

  function automatic void report_error(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %.3f ns, clk_pix cycle %0d: %s", $realtime, pix_cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
      $error("bench failed");
    end
    $finish;
  endtask

  // Random numbers: xorshift64, one stream for each clock's noise and one for the tests
  logic [63:0] pix_noise = 64'h0;
  logic [63:0] cfg_noise = 64'h0;
  logic [63:0] test_state = 64'h0;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  function automatic logic [63:0] test_next();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(test_next() % 64'(high - low + 1));
  endfunction

  // Clocks
  task automatic run_pix_clock();
    forever begin
      #(pix_period / 2.0);
      clk_pix = ~clk_pix;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0);
      clk_cfg = ~clk_cfg;
    end
  endtask

  // Stripe bus driver: lane 0 from the test, lanes 1 to 3 and idle lane-0 fields random
  logic        lane0_valid = 1'b0;
  logic        lane0_sof = 1'b0;
  logic        lane0_eol = 1'b0;
  logic [23:0] lane0_pair = '0;
  logic        pix_reset_drive = 1'b0;
  longint      release_edge = 0;

  always @(negedge clk_pix) begin : drive_stripe
    logic [63:0] upper;
    logic [63:0] lower;
    pix_cycle = pix_cycle + 1;
    upper = xorshift(pix_noise);
    lower = xorshift(upper);
    pix_noise = lower;
    rst_pix_n = pix_reset_drive;
    sbi_valid = {upper[2:0], lane0_valid};
    sbi_sof = {upper[6:4], lane0_valid ? lane0_sof : upper[3]};
    sbi_eol = {upper[10:8], lane0_valid ? lane0_eol : upper[7]};
    sbi_pix = {upper[63:12], lower[63:44], lane0_valid ? lane0_pair : lower[23:0]};
  end

  // Control fields are random whenever no request is up
  always @(negedge clk_cfg) begin : drive_cfg_idle
    cfg_noise = xorshift(cfg_noise);
    if (cfg_req !== 1'b1) begin
      cfg_write = cfg_noise[40];
      cfg_addr = cfg_noise[39:32];
      cfg_wdata = cfg_noise[31:0];
    end
  end

  // Stripe-bus pass-through: sbo lane k is sbi lane k+1 two cycles earlier, lane 3 idle
  logic [107:0] bus_before = '0;
  logic [107:0] bus_twice_before = '0;
  int           bus_edges = 0;

  function automatic logic [107:0] shifted(logic [107:0] bus);
    logic [3:0]  valid;
    logic [3:0]  sof;
    logic [3:0]  eol;
    logic [95:0] pix;
    {valid, sof, eol, pix} = bus;
    return {1'b0, valid[3:1], 1'b0, sof[3:1], 1'b0, eol[3:1], 24'h0, pix[95:24]};
  endfunction

  always @(posedge clk_pix) begin : check_stripe
    logic [107:0] seen;
    if (bus_edges >= 2) begin
      seen = {sbo_valid, sbo_sof, sbo_eol, sbo_pix};
      if (seen !== shifted(bus_twice_before)) begin
        report_error($sformatf("sbo is %h, expected %h (sbi two cycles earlier, shifted by a lane), rst_pix_n %b",
                               seen, shifted(bus_twice_before), rst_pix_n));
      end
    end
    bus_twice_before = bus_before;
    bus_before = {sbi_valid, sbi_sof, sbi_eol, sbi_pix};
    if (bus_edges < 2) begin
      bus_edges++;
    end
  end

  // Expected RGB beats
  logic [79:0] expect_q[$];
  int          expect_beats_left = 0;
  int          expect_taken = 0;
  int          expect_entry = 0;
  int          rgb_beats = 0;
  int          rgb_skipped = 0;
  bit          pix_checks = 1'b0;
  bit          resync_lenient = 1'b0;
  int          pix_low_edges = 0;
  logic        rst_pix_before = 1'b0;

  function automatic logic [79:0] beat_entry(bit sof, bit eol, bit eof, logic [71:0] pixels);
    return {4'(KIND_BEAT), 1'b0, eof, eol, sof, pixels};
  endfunction

  function automatic void push_expect(logic [79:0] entry);
    if (entry[79:76] == 4'(KIND_RESYNC)) begin
      if (expect_q.size() > 0 && expect_q[expect_q.size() - 1][79:76] == 4'(KIND_RESYNC)) begin
        return;
      end
    end else begin
      expect_beats_left++;
    end
    expect_q.push_back(entry);
  endfunction

  function automatic void push_resync();
    push_expect({4'(KIND_RESYNC), 76'h0});
  endfunction

  // Latency and throughput of the workload
  longint arrival[longint];
  int     in_frame = -1;
  int     in_beat = 0;
  longint frame_first_edge = 0;
  longint frame_last_edge = 0;
  int     frame_beats = 0;
  real    worst_pixels_per_cycle = 1.0e9;
  int     out_frame = -1;
  int     out_row = 0;
  int     out_pair = 0;
  longint worst_latency = -1000000;

  function automatic void close_input_frame();
    real rate;
    if (in_frame >= 0 && frame_beats > 0) begin
      rate = 2.0 * real'(frame_beats) / real'(frame_last_edge - frame_first_edge + 1);
      if (rate < worst_pixels_per_cycle) begin
        worst_pixels_per_cycle = rate;
      end
    end
  endfunction

  function automatic void note_input_beat(bit sof, longint at);
    if (!workload) begin
      return;
    end
    if (sof) begin
      close_input_frame();
      in_frame++;
      in_beat = 0;
      frame_first_edge = at;
      frame_beats = 0;
    end
    if (in_frame >= 0) begin
      arrival[(longint'(in_frame) << 24) + longint'(in_beat)] = at;
      in_beat++;
      frame_beats++;
      frame_last_edge = at;
    end
  endfunction

  function automatic void note_output_beat(longint at);
    longint key;
    if (!workload) begin
      return;
    end
    if (rgb_sof) begin
      out_frame++;
      out_row = 0;
      out_pair = 0;
    end
    key = (longint'(out_frame) << 24) + longint'(out_row * ROW_BEATS + out_pair + OUT_FIRST);
    if (out_frame < 0 || !arrival.exists(key)) begin
      report_error($sformatf("no raw beat for output frame %0d row %0d pair %0d", out_frame, out_row, out_pair));
    end else begin
      if (at - arrival[key] > worst_latency) begin
        worst_latency = at - arrival[key];
      end
    end
    if (rgb_eol) begin
      out_row++;
      out_pair = 0;
    end else begin
      out_pair++;
    end
  endfunction

  // RGB stream
  function automatic void take_rgb_beat();
    logic [79:0] head;
    logic [2:0]  marks;
    rgb_beats++;
    while (expect_q.size() > 0 && expect_q[0][79:76] == 4'(KIND_RESYNC)) begin
      if (rgb_sof !== 1'b1) begin
        rgb_skipped++;
        return;
      end
      void'(expect_q.pop_front());
      expect_entry++;
    end
    if (expect_q.size() == 0) begin
      report_error($sformatf("RGB beat with no beat expected: sof %b eol %b eof %b pix %h",
                             rgb_sof, rgb_eol, rgb_eof, rgb_pix));
      return;
    end
    head = expect_q.pop_front();
    expect_beats_left--;
    marks = {rgb_eof, rgb_eol, rgb_sof};
    if (head[79:76] != 4'(KIND_BEAT) || marks !== head[74:72] || rgb_pix !== head[71:0]) begin
      report_error($sformatf("RGB beat %0d (expected entry %0d) differs: got eof,eol,sof %b pix %h, expected %b pix %h",
                             expect_taken, expect_entry, marks, rgb_pix, head[74:72], head[71:0]));
    end
    expect_taken++;
    expect_entry++;
    note_output_beat(pix_cycle);
  endfunction

  // A pixel reset stops the stream at once, so the beats before it must all have left.
  function automatic void rgb_reset_started();
    int missing;
    missing = 0;
    while (expect_q.size() > 0 && expect_q[0][79:76] != 4'(KIND_RESYNC)) begin
      void'(expect_q.pop_front());
      expect_beats_left--;
      missing++;
    end
    if (expect_q.size() == 0) begin
      report_error("rst_pix_n fell where no RESYNC is expected");
    end
    if (missing > 0 && !resync_lenient) begin
      report_error($sformatf("rst_pix_n fell with %0d expected RGB beats still to come, from beat %0d (expected entry %0d) on",
                             missing, expect_taken, expect_entry));
    end
    expect_taken += missing;
    expect_entry += missing;
  endfunction

  always @(posedge clk_pix) begin : watch_rgb
    if (pix_checks) begin
      if ($isunknown({rgb_valid, rgb_sof, rgb_eol, rgb_eof})) begin
        report_error($sformatf("RGB markers unknown: valid %b sof %b eol %b eof %b", rgb_valid, rgb_sof, rgb_eol, rgb_eof));
      end else if (pix_low_edges >= 3 && rgb_valid !== 1'b0) begin
        report_error("rgb_valid high while the pixel reset is asserted");
      end else if (rgb_valid === 1'b1) begin
        take_rgb_beat();
      end
      if (rst_pix_n === 1'b0 && rst_pix_before === 1'b1) begin
        rgb_reset_started();
      end
    end
    rst_pix_before = rst_pix_n;
    pix_low_edges = (rst_pix_n === 1'b0) ? pix_low_edges + 1 : 0;
  end

  // Control port monitor
  bit   cfg_checks = 1'b0;
  int   cfg_low_edges = 0;
  int   cfg_high_edges = 0;
  logic cfg_ack_before = 1'b0;
  logic cfg_req_before = 1'b0;

  always @(posedge clk_cfg) begin : watch_cfg
    if (cfg_checks) begin
      if ($isunknown(cfg_ack)) begin
        report_error("cfg_ack unknown");
      end else begin
        if (cfg_ack === 1'b1 && cfg_ack_before === 1'b0 && cfg_req_before !== 1'b1) begin
          report_error("cfg_ack rose with no request");
        end
        if (cfg_low_edges >= 3 && cfg_ack !== 1'b0) begin
          report_error("cfg_ack high while the configuration reset is asserted");
        end
      end
    end
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    cfg_low_edges = (rst_cfg_n === 1'b0) ? cfg_low_edges + 1 : 0;
    cfg_high_edges = (rst_cfg_n === 1'b1) ? cfg_high_edges + 1 : 0;
  end

  // Read data is checked on the falling edge, half a cycle away from the edge that changes it. It must
  // hold the read value for as long as cfg_ack stays high, and be 0 whenever cfg_ack is low.
  logic        ack_last_fall = 1'b0;
  logic [31:0] rdata_last_fall = '0;

  always @(negedge clk_cfg) begin : watch_cfg_rdata
    if (cfg_checks && !$isunknown(cfg_ack)) begin
      if (cfg_ack === 1'b0 && cfg_rdata !== 32'h0) begin
        report_error($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      end
      if (cfg_ack === 1'b1 && ack_last_fall === 1'b1 && cfg_rdata !== rdata_last_fall) begin
        report_error($sformatf("cfg_rdata changed from %h to %h while cfg_ack stayed high", rdata_last_fall, cfg_rdata));
      end
    end
    ack_last_fall = cfg_ack;
    rdata_last_fall = cfg_rdata;
  end

  // Control port master
  event cfg_sampled;

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit at_once = 1'b0, input int linger = 0);
    int  edges;
    int  hold;
    bit  quiet;
    if (!at_once) begin
      @(negedge clk_cfg);
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    edges = 0;
    rdata = 32'hx;
    do begin
      @(posedge clk_cfg);
      if (edges == 0) begin
        -> cfg_sampled;
        if (cfg_ack !== 1'b0) begin
          report_error("cfg_ack high when a request starts");
        end
      end
      edges++;
      if (edges > CFG_TIMEOUT) begin
        report_error($sformatf("no cfg_ack for the %s of address %h", write ? "write" : "read", addr));
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    quiet = cfg_high_edges >= edges + 3;
    if (quiet && edges > 3) begin
      report_error($sformatf("cfg_ack came %0d clk_cfg edges after the request", edges));
    end

    // A master may take up to three more cycles to drop the request
    hold = (linger > 0) ? 0 : int'(cfg_noise[42:41]);
    repeat (hold) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b1) begin
        report_error("cfg_ack fell while the request was still up");
      end
    end

    // One request is one access, however long it stays up
    if (linger > 0) begin
      @(negedge clk_cfg);
      cfg_addr = REG_HEIGHT;
      cfg_wdata = ~data;
      repeat (linger) begin
        @(posedge clk_cfg);
        if (cfg_ack !== 1'b1) begin
          report_error("cfg_ack fell while the request was still up");
        end
      end
    end

    @(negedge clk_cfg);
    cfg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
      if (edges > CFG_TIMEOUT) begin
        report_error("cfg_ack stays high after the request fell");
        return;
      end
    end while (cfg_ack !== 1'b0);
    if (cfg_high_edges >= edges + 3 && edges > 2) begin
      report_error($sformatf("cfg_ack fell %0d clk_cfg edges after the request", edges));
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, data, rdata);
    if (rdata !== 32'h0) begin
      report_error($sformatf("cfg_rdata is %h on the acknowledge of a write", rdata));
    end
    @(posedge clk_pix);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata, input logic [31:0] ignored = 32'h0);
    cfg_access(1'b0, addr, ignored, rdata);
    @(posedge clk_pix);
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] expected, string where = "");
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) begin
      report_error($sformatf("register %h reads %h, expected %h%s", addr, rdata, expected, where));
    end
  endtask

  // Waits, beats and resets. Every step of a test starts and ends on a rising clk_pix edge.
  task automatic idle(longint cycles);
    lane0_valid = 1'b0;
    repeat (cycles) @(posedge clk_pix);
  endtask

  // For threads beside the one that sends beats
  task automatic wait_pix(longint cycles);
    repeat (cycles) @(posedge clk_pix);
  endtask

  task automatic wait_cfg(int cycles);
    lane0_valid = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    @(posedge clk_pix);
  endtask

  longint sent_edges[$];

  // The driver takes lane 0 on the falling edge, so a beat must be set up while clk_pix is high.
  task automatic beat(bit sof, bit eol, logic [23:0] pair);
    if (clk_pix !== 1'b1) begin
      @(posedge clk_pix);
    end
    lane0_valid = 1'b1;
    lane0_sof = sof;
    lane0_eol = eol;
    lane0_pair = pair;
    note_input_beat(sof, pix_cycle + 1);
    sent_edges.push_back(pix_cycle + 1);
    @(posedge clk_pix);
    lane0_valid = 1'b0;
  endtask

  // rst_pix_n falls at the next falling edge and is sampled low by the given number of rising edges.
  // The first rising edge that samples it high is release_edge.
  task automatic pix_reset(int cycles);
    if (own_test) begin
      push_resync();
    end
    if (clk_pix !== 1'b1) begin
      @(posedge clk_pix);
    end
    pix_reset_drive = 1'b0;
    repeat (cycles) @(posedge clk_pix);
    pix_reset_drive = 1'b1;
    release_edge = pix_cycle + 1;
  endtask

  // rst_cfg_n is low from one falling clk_cfg edge to another; returns on the falling edge where it rises.
  task automatic cfg_reset(int cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      pix_reset(pix_reset_min);
      cfg_reset(cfg_reset_min);
    join
    @(posedge clk_pix);
  endtask

  // Both resets from time zero, at their minimum lengths
  task automatic start_up();
    fork
      begin
        repeat (pix_reset_min) @(posedge clk_pix);
        pix_reset_drive = 1'b1;
      end
      begin
        repeat (cfg_reset_min) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
      // Two reset stages and the output register, then the checks start on the next edge
      begin
        repeat (3) @(posedge clk_pix);
        @(negedge clk_pix);
        pix_checks = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_cfg);
        @(negedge clk_cfg);
        cfg_checks = 1'b1;
      end
    join
    wait_cfg(64);
  endtask

  // Own frames: flat colour planes, which the three stages give back unchanged
  function automatic logic [35:0] random_colour();
    logic [63:0] bits;
    bits = test_next();
    return bits[35:0];
  endfunction

  function automatic void expect_flat_frame(int height, logic [35:0] rgb);
    for (int row = 0; row < height; row++) begin
      for (int index = 0; index < OUT_BEATS; index++) begin
        push_expect(beat_entry(row == 0 && index == 0, index == OUT_BEATS - 1,
                               row == height - 1 && index == OUT_BEATS - 1, {rgb, rgb}));
      end
    end
  endfunction

  task automatic send_frame(int height, logic [35:0] rgb, bit expected, int beats = -1);
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    int sent;
    {red, green, blue} = rgb;
    if (expected) begin
      expect_flat_frame(height, rgb);
    end
    sent = 0;
    for (int row = 0; row < height; row++) begin
      for (int index = 0; index < ROW_BEATS; index++) begin
        if (beats >= 0 && sent >= beats) begin
          return;
        end
        if (sent > 0) begin
          idle(beat_gap);
        end
        beat(row == 0 && index == 0, index == ROW_BEATS - 1, row[0] ? {blue, green} : {green, red});
        sent++;
      end
    end
  endtask

  task automatic wait_flush();
    idle(flush_cycles + 64);
  endtask

  // LANES = 1 takes a beat in the cycle after another as an overrun.
  task automatic measure_lanes();
    logic [31:0] count_before;
    logic [31:0] count_after;
    wait_cfg(1);
    reg_read(REG_ERRORS, count_before);
    @(posedge clk_pix);
    beat(1'b1, 1'b0, 24'h0);
    beat(1'b0, 1'b0, 24'h0);
    wait_cfg(64);
    reg_read(REG_ERRORS, count_after);
    lanes = (count_after[31:16] != count_before[31:16]) ? 1 : 2;
    beat_gap = 2 / lanes - 1;
    flush_cycles = 5 * ROW_BEATS * 2 / lanes;
    @(posedge clk_pix);
  endtask

  task automatic commit_height(int height);
    reg_write(REG_HEIGHT, height);
    reg_write(REG_COMMIT, 32'h1);
    wait_cfg(64);
  endtask

  // Wait for every expected beat, then make sure that nothing follows
  task automatic drain_output();
    longint last_progress;
    int     taken;
    last_progress = pix_cycle;
    taken = rgb_beats;
    while (expect_beats_left > 0) begin
      @(posedge clk_pix);
      if (rgb_beats != taken) begin
        taken = rgb_beats;
        last_progress = pix_cycle;
      end
      if (pix_cycle - last_progress > END_TIMEOUT) begin
        report_error($sformatf("%0d expected RGB beats never came, from beat %0d (expected entry %0d) on",
                               expect_beats_left, expect_taken, expect_entry));
        break;
      end
    end
    idle(4 * DRAIN_CYCLES);
  endtask

  // Case replay
  logic [63:0] stim [0:STIM_WORDS-1];
  logic [79:0] expected_beats [0:EXPECT_WORDS-1];
  int          stim_count = 0;

  task automatic load_case(string name, output longint estimate);
    string folder;
    int    count;
    folder = {cases_dir, "/", name};
    for (int i = 0; i < STIM_WORDS; i++) begin
      stim[i] = 64'h0;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expected_beats[i] = 80'h0;
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected_beats);
    stim_count = 0;
    estimate = 0;
    while (stim_count < STIM_WORDS && stim[stim_count][63:60] != 4'h0) begin
      case (int'(stim[stim_count][63:60]))
        OP_BEAT: estimate += longint'(stim[stim_count][59:44]) + 1;
        OP_IDLE: estimate += longint'(stim[stim_count][31:0]);
        default: estimate += 1000;
      endcase
      stim_count++;
    end
    count = 0;
    while (count < EXPECT_WORDS && expected_beats[count][79:76] != 4'h0) begin
      push_expect(expected_beats[count]);
      count++;
    end
    if (stim_count == 0) begin
      report_error($sformatf("no stimulus in %s/stim.hex", folder));
    end
    if (stim_count == STIM_WORDS || count == EXPECT_WORDS) begin
      report_error($sformatf("case %s is longer than the bench holds", name));
    end
    $display("case %s: %0d stimulus words, %0d expected entries", name, stim_count, count);
  endtask

  task automatic replay_case();
    logic [63:0] word;
    logic [31:0] rdata;
    bit          ended;
    ended = 1'b0;
    for (int i = 0; i < stim_count && !ended; i++) begin
      word = stim[i];
      case (int'(word[63:60]))
        OP_BEAT: begin
          idle(longint'(word[59:44]));
          beat(word[40], word[41], word[23:0]);
        end
        OP_IDLE: idle(longint'(word[31:0]));
        OP_WRITE: begin
          reg_write(word[47:40], word[31:0]);
          wait_cfg(64);
        end
        OP_PIXRST: begin
          if (word[31:0] < 32'(pix_reset_min)) begin
            report_error($sformatf("stimulus word %0d holds rst_pix_n for %0d cycles, under the minimum %0d",
                                   i, word[31:0], pix_reset_min));
          end
          pix_reset(int'(word[31:0]));
          wait_cfg(64);
        end
        OP_CFGRST: begin
          if (word[31:0] < 32'(cfg_reset_min)) begin
            report_error($sformatf("stimulus word %0d holds rst_cfg_n for %0d cycles, under the minimum %0d",
                                   i, word[31:0], cfg_reset_min));
          end
          cfg_reset(int'(word[31:0]));
          wait_cfg(64);
        end
        OP_END: begin
          drain_output();
          ended = 1'b1;
        end
        OP_READ: begin
          wait_cfg(64);
          reg_read(word[47:40], rdata);
          if (rdata !== word[31:0]) begin
            report_error($sformatf("READ at stimulus word %0d: register %h reads %h, expected %h",
                                   i, word[47:40], rdata, word[31:0]));
          end
        end
        default: report_error($sformatf("stimulus word %0d has the unknown op %h", i, word[63:60]));
      endcase
    end
    if (!ended) begin
      report_error("the stimulus has no END");
    end
  endtask

  // Own tests

  function automatic int beats_since(longint first_edge);
    int count;
    count = 0;
    foreach (sent_edges[i]) begin
      if (sent_edges[i] >= first_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  // Each reset alone in mid-traffic, accesses in the first cycle after each reset, the minimum lengths
  // alone and together, a commit made while rst_pix_n is low, and commits in mid-frame.
  task automatic test_resets();
    logic [31:0] rdata;
    int          height;
    bit          frame_sent;

    measure_lanes();
    pix_reset(pix_reset_min);
    wait_cfg(64);

    // Register file
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_HEIGHT, HEIGHT_RESET);
    reg_check(REG_COMMITTED, HEIGHT_RESET);
    reg_check(REG_STATUS, HEIGHT_RESET);
    reg_check(REG_FRAMES, 0);
    reg_check(REG_DROPS, 0);
    reg_check(REG_LINES, 0);
    reg_check(REG_ERRORS, 0);
    reg_write(REG_HEIGHT, 32'hFFFF_C005);
    reg_check(REG_HEIGHT, 32'h0000_0005);
    reg_check(REG_COMMITTED, HEIGHT_RESET);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_check(8'h80, 0);
    reg_check(8'hFF, 0);
    reg_read(REG_COMMIT, rdata, 32'hFFFF_FFFF);
    if (rdata !== 32'h0) begin
      report_error($sformatf("register %h reads %h, expected 0", REG_COMMIT, rdata));
    end
    reg_check(REG_COMMITTED, HEIGHT_RESET, " after a read of COMMIT with bit 0 of the write data set");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_COMMITTED, 32'h3);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_COMMITTED, HEIGHT_RESET);
    cfg_access(1'b1, REG_HEIGHT, 32'h4, rdata, 1'b0, 3);
    reg_check(REG_HEIGHT, 32'h4, " after a request that stayed up with new data");
    reg_write(REG_COMMIT, 32'hFFFF_FFFE);
    reg_check(REG_COMMITTED, HEIGHT_RESET, " after COMMIT with bit 0 clear");
    reg_write(REG_COMMIT, 32'h1);
    reg_check(REG_COMMITTED, 32'h4);
    wait_cfg(64);

    // A frame, then rst_pix_n inside the next one while its beats keep coming
    send_frame(4, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 4);
    reg_check(REG_FRAMES, 1);
    sent_edges.delete();
    fork
      send_frame(4, random_colour(), 1'b0);
      begin
        wait_pix(pick(ROW_BEATS, 3 * ROW_BEATS));
        pix_reset(pix_reset_min + pick(0, 40));
      end
    join
    wait_cfg(64);
    reg_check(REG_FRAMES, 0, " after rst_pix_n in a frame");
    reg_check(REG_DROPS, beats_since(release_edge + PIX_GATED_CYCLES), " after rst_pix_n in a frame, whose beats went on");
    reg_check(REG_STATUS, HEIGHT_RESET, " after rst_pix_n in a frame");
    send_frame(4, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 4, " on the frame after rst_pix_n");

    // rst_pix_n inside a frame whose beats stop, so that only the reset opens the clock gates
    send_frame(4, random_colour(), 1'b0, pick(ROW_BEATS, 3 * ROW_BEATS));
    idle(pick(0, 20));
    pix_reset(pix_reset_min);
    wait_cfg(64);
    reg_check(REG_FRAMES, 0, " after rst_pix_n in a frame whose beats stopped");
    reg_check(REG_DROPS, 0, " after rst_pix_n in a frame whose beats stopped");
    send_frame(4, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 4, " on the frame after rst_pix_n in a frame whose beats stopped");

    // rst_cfg_n inside a frame: the frame goes on, the next one takes the reset height
    commit_height(5);
    fork
      send_frame(5, random_colour(), 1'b1);
      begin
        wait_pix(pick(ROW_BEATS, 4 * ROW_BEATS));
        cfg_reset(cfg_reset_min + pick(0, 3));
      end
    join
    wait_flush();
    reg_check(REG_HEIGHT, HEIGHT_RESET, " after rst_cfg_n");
    reg_check(REG_COMMITTED, HEIGHT_RESET, " after rst_cfg_n");
    reg_check(REG_STATUS, 5, " after rst_cfg_n in a frame");
    reg_check(REG_FRAMES, 2, " after rst_cfg_n in a frame");
    send_frame(HEIGHT_RESET, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, HEIGHT_RESET, " on the frame after rst_cfg_n");
    reg_check(REG_FRAMES, 3);

    // rst_pix_n in the flush, while rows still leave
    commit_height(3);
    send_frame(3, random_colour(), 1'b1);
    resync_lenient = 1'b1;
    idle(pick(1, flush_cycles - 1));
    pix_reset(pix_reset_min);
    resync_lenient = 1'b0;
    wait_cfg(64);
    send_frame(3, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 3, " on the frame after rst_pix_n in a flush");
    reg_check(REG_FRAMES, 1);
    reg_check(REG_DROPS, 0);

    // A sof in each of the first two cycles after rst_pix_n; the frame runs on the reset height
    pix_reset(pix_reset_min);
    beat(1'b1, 1'b0, 24'h0);
    send_frame(HEIGHT_RESET, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, HEIGHT_RESET, " on a frame that starts right after rst_pix_n");
    reg_check(REG_FRAMES, (PIX_GATED_CYCLES > 0) ? 32'h1 : 32'h0001_0002, " after a sof in each of the first two cycles after rst_pix_n");
    reg_check(REG_DROPS, 0, " after a sof in each of the first two cycles after rst_pix_n");
    send_frame(3, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 3);

    // A request in the first cycle after rst_cfg_n, and one held across its end
    cfg_reset(cfg_reset_min);
    cfg_access(1'b1, REG_HEIGHT, 32'h6, rdata, 1'b1);
    reg_check(REG_HEIGHT, 6, " after a write in the first cycle after rst_cfg_n");
    fork
      cfg_reset(cfg_reset_min + 2);
      begin
        @(negedge clk_cfg);
        @(negedge clk_cfg);
        reg_write(REG_HEIGHT, 32'h9);
      end
    join
    reg_check(REG_HEIGHT, 9, " after a write held across the end of rst_cfg_n");
    reg_check(REG_COMMITTED, HEIGHT_RESET);
    @(posedge clk_pix);

    // Both resets together at their minimum lengths
    commit_height(5);
    both_resets();
    wait_cfg(64);
    reg_check(REG_HEIGHT, HEIGHT_RESET, " after both resets");
    reg_check(REG_COMMITTED, HEIGHT_RESET, " after both resets");
    reg_check(REG_STATUS, HEIGHT_RESET, " after both resets");
    reg_check(REG_FRAMES, 0, " after both resets");
    commit_height(3);
    send_frame(3, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 3);

    // A commit while rst_pix_n is low reaches the first frame 60 clk_cfg cycles after the reset
    height = pick(4, 7);
    reg_write(REG_HEIGHT, height);
    @(posedge clk_pix);
    fork
      pix_reset(pix_reset_min + 80);
      begin
        wait_pix(pick(0, 16));
        reg_write(REG_COMMIT, 32'h1);
        if (pix_reset_drive !== 1'b0) begin
          report_error("bench: the commit did not happen inside the pixel reset");
        end
      end
    join
    wait_cfg(60);
    send_frame(height, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, height, " on the first frame after a commit inside rst_pix_n");

    // A burst of commits at random spacing while a frame streams in, so that they land in different
    // phases of the crossing's handshake. The frame keeps its height and the next one takes the last.
    commit_height(6);
    frame_sent = 1'b0;
    fork
      begin
        send_frame(6, random_colour(), 1'b1);
        frame_sent = 1'b1;
      end
      begin
        wait_pix(pick(0, ROW_BEATS));
        for (int step = 0; step < 6; step++) begin
          height = pick(3, 5);
          reg_write(REG_HEIGHT, height);
          reg_write(REG_COMMIT, 32'h1);
          repeat (pick(0, 7)) @(posedge clk_cfg);
        end
        reg_check(REG_STATUS, BUSY | 6, " in a frame after a burst of commits");
        if (frame_sent) begin
          report_error("bench: the burst of commits did not end inside the frame");
        end
      end
    join
    wait_flush();
    reg_check(REG_COMMITTED, height, " after a burst of commits in a frame");
    send_frame(height, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, height, " on the frame after a burst of commits in the one before");
    reg_check(REG_LINES, 0);
    reg_check(REG_ERRORS, 0);
    drain_output();
  endtask

  // A reset started 0, 1, 2 ... clk_pix cycles after a commit meets every step of the crossing.
  // The two heights have no bit in common, so a mix of old and new bits shows.
  localparam int HEIGHT_A = 14'h1555;
  localparam int HEIGHT_B = 14'h2AAA;

  // A sof follows in each of the first two clk_pix cycles after rst_pix_n rises, or soon after rst_cfg_n.
  // After rst_cfg_n both are taken, so one lane needs its idle cycle between them.
  task automatic commit_then_reset(int offset, bit reset_pix, bit reset_cfg);
    fork
      reg_write(REG_COMMIT, 32'h1);
      begin
        @(cfg_sampled);
        @(posedge clk_pix);
        wait_pix(offset);
        fork
          if (reset_pix) begin
            pix_reset(pix_reset_min);
          end
          if (reset_cfg) begin
            cfg_reset(cfg_reset_min);
          end
        join
        if (reset_cfg) begin
          @(posedge clk_pix);
        end
        beat(1'b1, 1'b0, 24'h0);
        if (reset_cfg) begin
          idle(beat_gap);
        end
        beat(1'b1, 1'b0, 24'h0);
      end
    join
    @(posedge clk_pix);
  endtask

  task automatic test_sweep(bit reset_pix, bit reset_cfg);
    int          old_height;
    int          new_height;
    int          frames;
    int          restarts;
    int          seen;
    logic [31:0] rdata;
    string       where;

    measure_lanes();
    pix_reset(pix_reset_min);
    wait_cfg(64);
    frames = 0;
    restarts = 0;
    new_height = HEIGHT_B;
    if (!reset_cfg) begin
      commit_height(new_height);
    end
    for (int offset = 0; offset < sweep_points; offset++) begin
      where = $sformatf(" at sweep point %0d", offset);
      old_height = (offset % 2 == 0) ? HEIGHT_B : HEIGHT_A;
      new_height = (offset % 2 == 0) ? HEIGHT_A : HEIGHT_B;
      if (reset_cfg) begin
        commit_height(old_height);
      end
      reg_write(REG_HEIGHT, new_height);
      commit_then_reset(offset, reset_pix, reset_cfg);
      if (reset_pix) begin
        frames = 0;
        restarts = 0;
      end
      for (int taken = (reset_pix && !reset_cfg) ? PIX_GATED_CYCLES : 0; taken < 2; taken++) begin
        restarts += (frames > 0) ? 1 : 0;
        frames++;
      end
      wait_cfg(64);
      reg_read(REG_STATUS, rdata);
      seen = int'(rdata[13:0]);
      if (rdata[31:14] != 18'h4) begin
        report_error($sformatf("STATUS reads %h, not busy%s", rdata, where));
      end
      if (reset_pix && seen != HEIGHT_RESET) begin
        report_error($sformatf("a frame right after rst_pix_n has height %h, not %h%s", seen, HEIGHT_RESET, where));
      end
      if (!reset_pix && seen != old_height && seen != new_height && seen != HEIGHT_RESET) begin
        report_error($sformatf("a frame right after rst_cfg_n has height %h, neither %h, %h nor %h%s",
                               seen, old_height, new_height, HEIGHT_RESET, where));
      end
      beat(1'b1, 1'b0, 24'h0);
      restarts++;
      frames++;
      wait_cfg(64);
      reg_check(REG_STATUS, BUSY | (reset_cfg ? HEIGHT_RESET : new_height), where);
      reg_check(REG_FRAMES, {16'(restarts), 16'(frames)}, where);
      if (reset_cfg) begin
        reg_check(REG_HEIGHT, HEIGHT_RESET, where);
        reg_check(REG_COMMITTED, HEIGHT_RESET, where);
      end
      @(posedge clk_pix);
    end

    // Commits at several points inside a pixel reset. The request that is up when the reset ends may
    // hold the height from before the commit, so a frame in the first round trip must still see 16.
    if (reset_pix && !reset_cfg) begin
      for (int step = 0; step < 8; step++) begin
        old_height = new_height;
        new_height = (old_height == HEIGHT_A) ? HEIGHT_B : HEIGHT_A;
        where = $sformatf(" after a commit %0d cycles into rst_pix_n", 4 * step);
        reg_write(REG_HEIGHT, new_height);
        @(posedge clk_pix);
        fork
          pix_reset(pix_reset_min + 48);
          begin
            wait_pix(4 * step);
            reg_write(REG_COMMIT, 32'h1);
            if (pix_reset_drive !== 1'b0) begin
              report_error("bench: the commit did not happen inside the pixel reset");
            end
          end
        join
        idle(PIX_GATED_CYCLES + 5 * step);
        beat(1'b1, 1'b0, 24'h0);
        wait_cfg(64);
        reg_read(REG_STATUS, rdata);
        if (rdata != (BUSY | HEIGHT_RESET) && rdata != (BUSY | new_height)) begin
          report_error($sformatf("STATUS reads %h on a frame %0d cycles after rst_pix_n, expected height %h or %h%s",
                                 rdata, PIX_GATED_CYCLES + 5 * step, HEIGHT_RESET, new_height, where));
        end
        beat(1'b1, 1'b0, 24'h0);
        wait_cfg(64);
        reg_check(REG_STATUS, BUSY | new_height, where);
      end
    end

    // A whole frame to end with
    pix_reset(pix_reset_min);
    commit_height(3);
    send_frame(3, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 3);
    drain_output();
  endtask

  // Registers start random only where the simulator is told so: this run's plusargs carry
  // +verilator+rand+reset+2 for Verilator, and the four-state simulator takes it from its hook in tools/.
  // start_up has then applied both resets at their minimum lengths to that state.
  task automatic test_random_start();
    measure_lanes();
    pix_reset(pix_reset_min);
    wait_cfg(64);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_HEIGHT, HEIGHT_RESET);
    reg_check(REG_COMMITTED, HEIGHT_RESET);
    reg_check(REG_STATUS, HEIGHT_RESET);
    reg_check(REG_FRAMES, 0);
    commit_height(3);
    send_frame(3, random_colour(), 1'b1);
    wait_flush();
    send_frame(3, random_colour(), 1'b1);
    wait_flush();
    reg_check(REG_STATUS, 3);
    reg_check(REG_FRAMES, 2);
    reg_check(REG_DROPS, 0);
    reg_check(REG_LINES, 0);
    reg_check(REG_ERRORS, 0);
    drain_output();
  endtask

  // Main
  longint watchdog_cycles = 0;
  bit     replay = 1'b0;

  function automatic bit is_case(string name);
    return name == "workload" || name == "heights" || name == "height_limits" || name == "line_errors"
        || name == "frame_errors" || name == "pix_reset" || name == "cfg_reset";
  endfunction

  initial begin : main
    longint estimate;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep=%d", sweep_points));
    if (!$value$plusargs("period_ns=%f", pix_period)) begin
      pix_period = 0.678;
    end
    pix_noise = xorshift({32'h9E37_79B9, seed});
    cfg_noise = xorshift({32'h7F4A_7C15, seed});
    test_state = xorshift({seed, 32'h2545_F491});
    cfg_phase = real'(pick(0, 3999)) / 1000.0;

    // Minimum reset lengths
    pix_reset_min = 32;
    while (real'(pix_reset_min) * pix_period < 6.0 * cfg_period) begin
      pix_reset_min++;
    end
    cfg_reset_min = 4;
    while (real'(cfg_reset_min) * cfg_period < 8.0 * pix_period) begin
      cfg_reset_min++;
    end
    workload = (test_name == "workload");
    $display("test %s, seed %0d, clk_pix %.3f ns, clk_cfg %.1f ns from %.3f ns, resets %0d clk_pix and %0d clk_cfg cycles",
             test_name, seed, pix_period, cfg_period, cfg_phase, pix_reset_min, cfg_reset_min);

    watchdog_cycles = 600000;
    replay = is_case(test_name);
    own_test = !replay;
    if (replay) begin
      load_case(test_name, estimate);
      watchdog_cycles = 2 * estimate + 100000;
    end

    fork
      run_pix_clock();
      run_cfg_clock();
      begin
        repeat (watchdog_cycles) @(posedge clk_pix);
        report_error($sformatf("watchdog: the run did not end within %0d clk_pix cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    start_up();
    if (replay) begin
      replay_case();
      if (workload) begin
        close_input_frame();
        workload = 1'b0;
        measure_lanes();
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE pixels_per_cycle %.4f", worst_pixels_per_cycle);

        // A line period is 512 beats at full rate, which one lane takes at one beat every two cycles
        $display("FIGURE extra_latency_cycles %0d", worst_latency - LINE_ROWS * ROW_BEATS * 2 / lanes);
      end
    end else if (test_name == "resets") begin
      test_resets();
    end else if (test_name == "sweep_pix") begin
      test_sweep(1'b1, 1'b0);
    end else if (test_name == "sweep_cfg") begin
      test_sweep(1'b0, 1'b1);
    end else if (test_name == "sweep_both") begin
      test_sweep(1'b1, 1'b1);
    end else if (test_name == "random_start") begin
      test_random_start();
    end else begin
      report_error($sformatf("unknown test %s", test_name));
    end
    $display("%0d RGB beats checked, %0d skipped after a cut, %0d clk_pix cycles", expect_taken, rgb_skipped, pix_cycle);
    finish_run();
  end

endmodule
