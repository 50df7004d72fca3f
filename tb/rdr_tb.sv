`timescale 1ns/1ps

module rdr_tb;

  localparam int MaxDets = 64;
  localparam int MaxCfg = 4096;
  localparam int MaxWords = 8 * MaxDets;
  localparam int Beats = 1024;
  localparam int MaxErrors = 20;

  localparam logic [11:0] AddrCtrl = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h001;
  localparam logic [11:0] AddrCount = 12'h002;
  localparam logic [11:0] AddrZstepD = 12'h010;
  localparam logic [11:0] AddrGain = 12'h013;
  localparam logic [11:0] AddrFloor = 12'h014;
  localparam logic [11:0] AddrWinR = 12'h040;
  localparam logic [11:0] AddrWinD = 12'h060;

  // window entry 16 is never indexed, since |m - m0| and |k - k0| stay below 16
  localparam logic [11:0] SpareWinR = 12'h050;
  localparam logic [11:0] SpareWinD = 12'h070;

  // clocks and resets

  real clk_period = 0.889;
  int clk_high_ps;
  int clk_low_ps;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high_ps = $rtoi(clk_period * 500.0 + 0.5);
    clk_low_ps = $rtoi(clk_period * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // cfg_clk is offset so that its edges seldom meet those of clk
  initial begin
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
      #2.5;
    end
  end

  // design under test

  logic desc_valid = 1'b0;
  logic [31:0] desc_data = '0;
  wire desc_ready;
  logic patch_valid = 1'b0;
  logic [63:0] patch_data = '0;
  wire patch_ready;
  wire refined_valid;
  wire [63:0] refined_data;
  logic refined_ready = 1'b0;
  logic fh_in_valid = 1'b0;
  logic [255:0] fh_in_data = '0;
  wire fh_out_valid;
  wire [255:0] fh_out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  rdr dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .patch_valid(patch_valid),
    .patch_data(patch_data),
    .patch_ready(patch_ready),
    .refined_valid(refined_valid),
    .refined_data(refined_data),
    .refined_ready(refined_ready),
    .fh_in_valid(fh_in_valid),
    .fh_in_data(fh_in_data),
    .fh_out_valid(fh_out_valid),
    .fh_out_data(fh_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control and reporting

  string test_name = "workload";
  bit trace = 1'b0;
  string case_dir = "tests/cases";
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;
  int errors = 0;
  longint cycle = 0;
  longint cfg_cycle = 0;
  longint last_progress = 0;
  longint watchdog_cycles = 2_000_000;
  longint stall_cycles = 150_000;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int below(int n);
    return (n <= 1) ? 0 : int'(rand32() % n);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first one shown above", test_name, errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string what);
    errors++;
    if (errors <= MaxErrors)
      $display("BENCH FAIL %s: clk cycle %0d (%0t): %s", test_name, cycle, $realtime, what);
  endfunction

  // reset windows, counted in rising edges of each clock since the reset changed

  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit compute_alive = 1'b0;
  bit config_alive = 1'b0;
  realtime rst_fall_time = 0;
  realtime rst_rise_time = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      rst_high_edges++;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges >= 3) compute_alive = 1'b1;
    end
  end

  always @(negedge rst_n) rst_low_edges = 0;

  // the bench drives and samples on falling edges, so that a value read here is the one seen at the next rising edge
  function automatic bit compute_quiet();
    return (!rst_n && rst_low_edges + 1 >= 4) || (rst_n && rst_high_edges + 1 <= 3);
  endfunction

  function automatic bit compute_settling();
    return !rst_n || rst_high_edges + 1 <= 3;
  endfunction

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (cfg_rst_n) begin
      cfg_high_edges++;
    end else begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 3) config_alive = 1'b1;
    end
  end

  always @(negedge cfg_rst_n) cfg_low_edges = 0;

  function automatic bit config_quiet();
    return (!cfg_rst_n && cfg_low_edges + 1 >= 4) || (cfg_rst_n && cfg_high_edges + 1 <= 3);
  endfunction

  // case data

  logic [47:0] cfg_lines [MaxCfg];
  logic [31:0] desc_mem [MaxDets];
  logic [63:0] patch_mem [MaxDets * Beats];
  logic [63:0] expect_mem [MaxWords];
  logic [31:0] counts_mem [MaxDets + 3];
  int n_cfg = 0;
  int n_det = 0;
  int n_words = 0;
  int det_first [MaxDets + 1];
  int word_det [MaxWords];
  string case_name = "";

  task automatic load_case(string name);
    string base;
    int total;
    base = {case_dir, "/", name};
    case_name = name;
    for (int i = 0; i < MaxDets + 3; i++) counts_mem[i] = 32'hffff_ffff;
    $readmemh({base, "/counts.hex"}, counts_mem);
    n_cfg = int'(counts_mem[0]);
    n_det = int'(counts_mem[1]);
    n_words = int'(counts_mem[2]);
    if (counts_mem[0] == 32'hffff_ffff || counts_mem[1] == 32'hffff_ffff || counts_mem[2] == 32'hffff_ffff
        || n_cfg > MaxCfg || n_det < 1 || n_det > MaxDets || n_words > MaxWords) begin
      fail($sformatf("case %s: counts.hex is missing or out of range (%0d cfg lines, %0d detections, %0d words)",
                     name, n_cfg, n_det, n_words));
      finish_run();
    end
    total = 0;
    for (int d = 0; d < n_det; d++) begin
      det_first[d] = total;
      if (counts_mem[3 + d] > 8) begin
        fail($sformatf("case %s: detection %0d has %0d words", name, d, counts_mem[3 + d]));
        finish_run();
      end
      for (int w = 0; w < int'(counts_mem[3 + d]); w++) word_det[total + w] = d;
      total += int'(counts_mem[3 + d]);
    end
    det_first[n_det] = total;
    if (total != n_words) begin
      fail($sformatf("case %s: the detections' counts add up to %0d, not %0d", name, total, n_words));
      finish_run();
    end

    // a sentinel in the last entry shows a file that was short or missing
    if (n_cfg > 0) begin
      cfg_lines[n_cfg - 1] = 48'hffff_ffff_ffff;
      $readmemh({base, "/cfg.hex"}, cfg_lines, 0, n_cfg - 1);
      if (cfg_lines[n_cfg - 1] == 48'hffff_ffff_ffff) begin
        fail($sformatf("case %s: cfg.hex holds fewer than %0d lines", name, n_cfg));
        finish_run();
      end
    end
    desc_mem[n_det - 1] = 32'hdead_beef;
    patch_mem[n_det * Beats - 1] = 64'hdead_beef_dead_beef;
    $readmemh({base, "/desc.hex"}, desc_mem, 0, n_det - 1);
    $readmemh({base, "/patch.hex"}, patch_mem, 0, n_det * Beats - 1);
    if (desc_mem[n_det - 1] == 32'hdead_beef || patch_mem[n_det * Beats - 1] == 64'hdead_beef_dead_beef) begin
      fail($sformatf("case %s: desc.hex or patch.hex is short", name));
      finish_run();
    end
    if (n_words > 0) begin
      expect_mem[n_words - 1] = 64'hdead_beef_dead_beef;
      $readmemh({base, "/expect.hex"}, expect_mem, 0, n_words - 1);
      if (expect_mem[n_words - 1] == 64'hdead_beef_dead_beef) begin
        fail($sformatf("case %s: expect.hex holds fewer than %0d words", name, n_words));
        finish_run();
      end
    end
    $display("case %s: %0d detections, %0d refined words, %0d register lines", name, n_det, n_words, n_cfg);
  endtask

  function automatic int cfg_det(int i);
    return int'(cfg_lines[i][47:44]);
  endfunction

  function automatic logic [11:0] cfg_addr(int i);
    return cfg_lines[i][43:32];
  endfunction

  function automatic logic [31:0] cfg_data(int i);
    return cfg_lines[i][31:0];
  endfunction

  function automatic int group_size(int det);
    int n = 0;
    for (int i = 0; i < n_cfg; i++) if (cfg_det(i) == det) n++;
    return n;
  endfunction

  // register map

  function automatic bit is_rw(logic [11:0] addr);
    return addr == AddrCtrl || (addr >= 12'h010 && addr <= 12'h016) || (addr >= 12'h040 && addr <= 12'h07f);
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return is_rw(addr) || addr == AddrStatus || addr == AddrCount;
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] addr);
    case (addr)
      12'h000: return 32'h0000_0001;
      12'h010, 12'h011, 12'h014: return 32'hffff_ffff;
      12'h012: return 32'h0000_1f1f;
      12'h013, 12'h016: return 32'h0000_ffff;
      12'h015: return 32'h0000_000f;
      default: return (addr >= 12'h040 && addr <= 12'h07f) ? 32'h0000_ffff : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (addr)
      12'h001: return 32'h0000_0001;
      12'h010: return 32'h0080_0000;
      12'h011: return 32'h0100_0000;
      12'h012: return 32'h0000_0c14;
      12'h013: return 32'h0000_4000;
      12'h015: return 32'h0000_0008;
      12'h016: return 32'h0000_0400;
      default: return 32'h0;
    endcase
  endfunction

  logic [31:0] shadow [128];

  function automatic void shadow_reset();
    for (int a = 0; a < 128; a++) shadow[a] = reset_value(12'(a));
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (is_rw(addr)) shadow[addr[6:0]] = data & reg_mask(addr);
  endfunction

  // register requester, four-phase, reset by cfg_rst_n

  typedef enum logic [1:0] {RqIdle, RqWait, RqDrop} rq_state_t;
  rq_state_t rq_state = RqIdle;
  bit rq_busy = 1'b0;
  bit rq_pending = 1'b0;
  bit rq_done = 1'b0;
  bit rq_aborted = 1'b0;
  bit rq_write = 1'b0;
  logic [11:0] rq_addr = '0;
  logic [31:0] rq_wdata = '0;
  logic [31:0] rq_rdata = '0;
  realtime rq_raise_time = 0;
  realtime rq_ack_time = 0;
  longint rq_raise_cycle = 0;
  longint rq_ack_cycle = 0;
  longint rq_end_cycle = 0;
  bit last_raised_read = 1'b0;
  int rq_linger = 0;

  always @(negedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_req = 1'b0;
      if (rq_state == RqWait) begin
        rq_aborted = 1'b1;
        rq_done = 1'b1;
      end
      rq_state = RqIdle;
    end else begin
      if (rq_state == RqWait && reg_ack === 1'b1 && rq_linger > 0) begin
        rq_linger--;
      end else if (rq_state == RqWait && reg_ack === 1'b1) begin
        rq_rdata = reg_rdata;
        rq_ack_time = $realtime;
        rq_ack_cycle = cycle;
        reg_req = 1'b0;
        reg_write = rand32()[0];
        reg_addr = rand32()[11:0];
        reg_wdata = rand32();
        rq_state = RqDrop;
        rq_done = 1'b1;
        if (trace) $display("trace %0d: register %s 0x%03h %h", cycle, rq_write ? "write" : "read", rq_addr,
                            rq_write ? rq_wdata : rq_rdata);
        last_progress = cycle;
      end else if (rq_state == RqDrop && reg_ack === 1'b0) begin
        rq_end_cycle = cycle;
        rq_state = RqIdle;
      end
      if (rq_state == RqIdle && rq_pending && reg_ack === 1'b0) begin
        reg_req = 1'b1;
        reg_write = rq_write;
        reg_addr = rq_addr;
        reg_wdata = rq_write ? rq_wdata : rand32();
        last_raised_read = !rq_write;
        rq_pending = 1'b0;
        rq_raise_time = $realtime;
        rq_raise_cycle = cycle;
        rq_state = RqWait;
        rq_linger = below(4) == 0 ? below(4) : 0;
      end
    end
  end

  task automatic reg_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit aborted);
    while (rq_busy) @(negedge cfg_clk);
    rq_busy = 1'b1;
    rq_write = write;
    rq_addr = addr;
    rq_wdata = wdata;
    rq_done = 1'b0;
    rq_aborted = 1'b0;
    rq_pending = 1'b1;
    wait (rq_done);
    rdata = rq_rdata;
    aborted = rq_aborted;
    rq_busy = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_xfer(1'b1, addr, data, unused, aborted);
    if (aborted) fail($sformatf("write of %h to 0x%03h was not acknowledged", data, addr));
    else shadow_write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    reg_xfer(1'b0, addr, 32'h0, data, aborted);
    if (aborted) fail($sformatf("read of 0x%03h was not acknowledged", addr));
  endtask

  // reads a register whose value the bench knows
  task automatic check_reg(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    read_reg(addr, data);
    expected = is_rw(addr) ? shadow[addr[6:0]] : 32'h0;
    if (data !== expected)
      fail($sformatf("register 0x%03h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < 128; a++) if (is_rw(12'(a))) check_reg(12'(a));
  endtask

  // register port monitor

  bit req_at_edge = 1'b0;
  bit ack_seen = 1'b0;
  bit rdata_known = 1'b0;
  logic [31:0] rdata_seen = '0;

  always @(posedge cfg_clk) req_at_edge = reg_req;

  always @(negedge cfg_clk) begin
    if (config_alive) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else if (config_quiet() && reg_ack) begin
        fail($sformatf("reg_ack is high at cfg_clk edge %0d after cfg_rst_n %s",
                       cfg_rst_n ? cfg_high_edges + 1 : cfg_low_edges + 1, cfg_rst_n ? "rose" : "fell"));
      end else if (cfg_rst_n) begin
        if (!ack_seen && reg_ack && !req_at_edge) fail("reg_ack rose while reg_req was low");
        if (ack_seen && !reg_ack && req_at_edge) fail("reg_ack fell while reg_req was high");
      end
      if (rdata_known && reg_rdata !== rdata_seen && !(!ack_seen && reg_ack === 1'b1 && last_raised_read))
        fail($sformatf("reg_rdata changed from %h to %h without a read being acknowledged", rdata_seen, reg_rdata));
      if (!ack_seen && reg_ack === 1'b1 && last_raised_read) begin
        rdata_known = 1'b1;
        if ($isunknown(reg_rdata)) fail("reg_rdata is unknown when a read is acknowledged");
      end
      ack_seen = (reg_ack === 1'b1);
      rdata_seen = reg_rdata;
    end
  end

  // upstream sender, reset by rst_n

  int desc_limit = 0;
  int patch_limit = 0;
  int restart_det = 0;
  int gap_percent = 0;
  int gap_long = 0;
  bit desc_late = 1'b0;
  int desc_next = 0;
  int patch_next = 0;
  int beat_next = 0;
  int desc_gap = 0;
  int patch_gap = 0;
  bit desc_fire = 1'b0;
  bit patch_fire = 1'b0;
  bit sender_restart = 1'b1;
  int patches_sent = 0;
  longint last_beat_cycle = 0;

  function automatic int draw_gap();
    if (gap_percent == 0 || below(100) >= gap_percent) return 0;
    if (gap_long > 0 && below(64) == 0) return 1 + below(gap_long);
    return 1 + below(8);
  endfunction

  always @(negedge rst_n) begin
    desc_valid = 1'b0;
    patch_valid = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      desc_valid = 1'b0;
      patch_valid = 1'b0;
      desc_fire = 1'b0;
      patch_fire = 1'b0;
      sender_restart = 1'b1;
    end else begin
      if (sender_restart) begin
        desc_next = restart_det;
        patch_next = restart_det;
        beat_next = 0;
        desc_gap = 0;
        patch_gap = 0;
        patches_sent = restart_det;
        sender_restart = 1'b0;
      end

      if (desc_fire) begin
        if (trace) $display("trace %0d: descriptor %0d (%h) taken", cycle, desc_next, desc_data);
        desc_next++;
        desc_valid = 1'b0;
        desc_gap = draw_gap();
        last_progress = cycle;
      end
      if (!desc_valid) begin
        if (desc_gap > 0) begin
          desc_gap--;
        end else if (desc_late && desc_next < desc_limit && patches_sent <= desc_next) begin
          desc_gap = 16 + below(256);
        end else if (desc_next < desc_limit) begin
          desc_valid = 1'b1;
          desc_data = desc_mem[desc_next];
        end else begin
          desc_data = rand32();
        end
      end
      desc_fire = desc_valid && desc_ready === 1'b1;

      if (patch_fire) begin
        last_beat_cycle = cycle;
        last_progress = cycle;
        beat_next++;
        if (beat_next == Beats) begin
          if (trace) $display("trace %0d: patch %0d taken", cycle, patch_next);
          beat_next = 0;
          patch_next++;
          patches_sent = patch_next;
        end
        patch_valid = 1'b0;
        patch_gap = draw_gap();
      end
      if (!patch_valid) begin
        if (patch_gap > 0) begin
          patch_gap--;
        end else if (patch_next < patch_limit) begin
          patch_valid = 1'b1;
          patch_data = patch_mem[patch_next * Beats + beat_next];
        end else begin
          patch_data = {rand32(), rand32()};
        end
      end
      patch_fire = patch_valid && patch_ready === 1'b1;
    end
  end

  // refined receiver and scoreboard

  int ready_percent = 100;
  longint ready_blocked_until = 0;
  int ready_burst = 0;
  bit sb_active = 1'b0;
  int sb_next = 0;
  int sb_end = 0;
  int det_base = 0;
  longint det_end_cycle [MaxDets];
  bit refined_wait = 1'b0;
  bit desc_ready_rose = 1'b0;
  bit patch_ready_rose = 1'b0;
  logic [63:0] refined_held = '0;

  function automatic int next_word_det();
    return (sb_next < sb_end) ? word_det[sb_next] : sb_end == 0 ? 0 : word_det[sb_end - 1] + 1;
  endfunction

  function automatic void take_word(logic [63:0] data);
    int det;
    last_progress = cycle;
    if (trace) $display("trace %0d: refined word %h", cycle + 1, data);
    if (!sb_active) begin
      fail($sformatf("refined word %h while no detection was expected", data));
      return;
    end
    if (sb_next >= sb_end) begin
      fail($sformatf("case %s: refined word %h after all %0d expected words", case_name, data, sb_end));
      return;
    end
    det = word_det[sb_next];
    if (data !== expect_mem[sb_next])
      fail($sformatf("case %s: detection %0d word %0d (expect.hex line %0d) is %h, expected %h",
                     case_name, det, sb_next - det_first[det], sb_next, data, expect_mem[sb_next]));
    sb_next++;
    if (sb_next == det_first[det + 1]) det_end_cycle[det] = cycle + 1;
  endfunction

  always @(negedge clk) begin
    if (compute_alive) begin
      if (refined_wait && !compute_settling()) begin
        if (refined_valid !== 1'b1)
          fail($sformatf("refined_valid fell while word %h waited for refined_ready", refined_held));
        else if (refined_data !== refined_held)
          fail($sformatf("refined_data changed from %h to %h while waiting for refined_ready", refined_held, refined_data));
      end

      if (cycle < ready_blocked_until) begin
        refined_ready = 1'b0;
      end else if (ready_percent >= 100) begin
        refined_ready = 1'b1;
      end else begin
        if (ready_burst == 0) ready_burst = 1 + below(below(4) == 0 ? 3000 : 24);
        ready_burst--;
        refined_ready = below(100) < ready_percent;
        if (ready_burst > 24 && ready_percent < 50) refined_ready = 1'b0;
      end

      if ($isunknown(refined_valid) && !compute_quiet()) begin
        fail("refined_valid is unknown");
      end else if (compute_quiet() && refined_valid !== 1'b0) begin
        fail($sformatf("refined_valid is high at clk edge %0d after rst_n %s",
                       rst_n ? rst_high_edges + 1 : rst_low_edges + 1, rst_n ? "rose" : "fell"));
      end else if (refined_valid === 1'b1) begin
        if ($isunknown(refined_data)) fail("refined_data is unknown while refined_valid is high");
        if (refined_ready) take_word(refined_data);
      end
      refined_wait = refined_valid === 1'b1 && !refined_ready;
      refined_held = refined_data;

      if (compute_quiet()) begin
        if (desc_ready !== 1'b0)
          fail($sformatf("desc_ready is high at clk edge %0d after rst_n %s",
                         rst_n ? rst_high_edges + 1 : rst_low_edges + 1, rst_n ? "rose" : "fell"));
        if (patch_ready !== 1'b0)
          fail($sformatf("patch_ready is high at clk edge %0d after rst_n %s",
                         rst_n ? rst_high_edges + 1 : rst_low_edges + 1, rst_n ? "rose" : "fell"));
      end else if ($isunknown(desc_ready) || $isunknown(patch_ready)) begin
        fail("desc_ready or patch_ready is unknown");
      end
      if (!rst_n) begin
        desc_ready_rose = 1'b0;
        patch_ready_rose = 1'b0;
      end
      if (desc_ready === 1'b1) desc_ready_rose = 1'b1;
      if (patch_ready === 1'b1) patch_ready_rose = 1'b1;
      if (rst_n && rst_high_edges + 1 == 8 && (!desc_ready_rose || !patch_ready_rose))
        fail($sformatf("desc_ready %s and patch_ready %s by the 8th clk edge after rst_n rose",
                       desc_ready_rose ? "rose" : "stayed low", patch_ready_rose ? "rose" : "stayed low"));
    end else begin
      refined_ready = 1'b0;
    end
  end

  // watchdogs

  always @(posedge clk) begin
    if (errors >= MaxErrors) finish_run();
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle - last_progress >= stall_cycles) begin
      fail($sformatf("watchdog: no transfer on any link for %0d cycles; %0d of %0d words of case %s received",
                     stall_cycles, sb_next, sb_end, case_name));
      finish_run();
    end
  end

  // fronthaul stimulus and pass-through check, in every run

  logic fh_valid_hist [2];
  logic [255:0] fh_data_hist [2];
  int fh_driven = 0;
  bit fh_known = 1'b0;
  logic [255:0] fh_last = '0;

  always @(negedge clk) begin
    if (fh_driven >= 2) begin
      if (fh_out_valid !== fh_valid_hist[1]) begin
        fail($sformatf("fh_out_valid is %b, fh_in_valid two cycles before was %b", fh_out_valid, fh_valid_hist[1]));
      end else if (fh_valid_hist[1]) begin
        if (fh_out_data !== fh_data_hist[1])
          fail($sformatf("fh_out_data is %h, expected %h", fh_out_data, fh_data_hist[1]));
        fh_last = fh_data_hist[1];
        fh_known = 1'b1;
      end else if (fh_known && fh_out_data !== fh_last) begin
        fail($sformatf("fh_out_data changed to %h while fh_out_valid was low, expected %h", fh_out_data, fh_last));
      end
    end
    fh_valid_hist[1] = fh_valid_hist[0];
    fh_data_hist[1] = fh_data_hist[0];
    fh_in_valid = below(4) != 0;
    for (int i = 0; i < 8; i++) fh_in_data[32 * i +: 32] = rand32();
    fh_valid_hist[0] = fh_in_valid;
    fh_data_hist[0] = fh_in_data;
    fh_driven++;
  end

  // resets, driven a tenth of a period after the falling edge of their own clock

  task automatic compute_reset_low();
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
  endtask

  // before rst_n rises, the sender and the scoreboard restart at the first detection with words still missing
  task automatic compute_reset_high();
    @(negedge clk);
    #(clk_period * 0.1);
    if (sb_active) begin
      restart_det = next_word_det();
      sb_next = det_first[restart_det];
    end
    det_base = restart_det;
    shadow_reset();
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  task automatic compute_reset(int length);
    compute_reset_low();
    repeat (length - 1) @(negedge clk);
    compute_reset_high();
  endtask

  task automatic config_reset_low();
    @(negedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b0;
  endtask

  task automatic config_reset_high();
    @(negedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
  endtask

  task automatic config_reset(int length);
    config_reset_low();
    repeat (length - 1) @(negedge cfg_clk);
    config_reset_high();
  endtask

  // detection progress, read through the registers

  task automatic read_count(output int finished, output int sent);
    logic [31:0] data;
    read_reg(AddrCount, data);
    finished = int'(data[15:0]);
    sent = int'(data[31:16]);
  endtask

  task automatic read_status(output logic [31:0] data);
    read_reg(AddrStatus, data);
    if (data[31:9] != 0 || data[4:3] > 2 || data[8:5] > 8)
      fail($sformatf("STATUS reads %h: unused bits set or a count out of range", data));
  endtask

  // returns once detection det (absolute) has started; late is set if it has also finished
  task automatic wait_started(int det, output bit late);
    int finished;
    int sent;
    logic [31:0] status;
    late = 1'b0;
    forever begin
      read_count(finished, sent);
      if (det_base + finished > det) begin
        late = 1'b1;
        return;
      end
      if (det_base + finished == det) begin
        read_status(status);
        if (!status[0]) return;
      end
      repeat (4) @(negedge cfg_clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      repeat (4) @(negedge cfg_clk);
      read_status(status);
    end while (!status[0]);
  endtask

  task automatic apply_group(int det);
    for (int i = 0; i < n_cfg; i++) if (cfg_det(i) == det) write_reg(cfg_addr(i), cfg_data(i));
  endtask

  // register lines of later detections, each group by one of three procedures
  typedef enum logic [1:0] {ByHeld, ByWithhold, ByHold} method_t;
  method_t det_method [MaxDets];
  int n_run = 0;
  bit schedule_done = 1'b0;

  function automatic int next_withhold(int after);
    for (int k = after + 1; k < n_run; k++) if (group_size(k) > 0 && det_method[k] == ByWithhold) return k;
    return n_run;
  endfunction

  function automatic void plan_groups();
    int groups = 0;
    for (int k = 1; k < n_run; k++) begin
      int size = group_size(k);
      det_method[k] = ByHeld;
      if (size > 0) begin
        if (groups % 2 == 1) det_method[k] = ByHold;
        else det_method[k] = (size == 1) ? ByHeld : ByWithhold;
        groups++;
      end
    end
  endfunction

  task automatic schedule_groups();
    bit late;
    int finished;
    int sent;
    logic [31:0] status;
    for (int k = 1; k < n_run; k++) begin
      if (group_size(k) == 0) continue;
      wait_started(k - 1, late);
      if (late && det_method[k] != ByWithhold)
        fail($sformatf("bench: detection %0d ended before its successor's register lines were written", k - 1));
      case (det_method[k])
        ByHeld: begin
          // one held write while detection k-1 runs; the next patch may already be complete
          apply_group(k);
          read_count(finished, sent);
          if (det_base + finished < k)
            fail($sformatf("a held write was acknowledged while detection %0d was still running", k - 1));
        end
        ByWithhold: begin
          apply_group(k);
          read_count(finished, sent);
          if (det_base + finished < k)
            fail($sformatf("a held write was acknowledged while detection %0d was still running", k - 1));
          patch_limit = next_withhold(k);
        end
        ByHold: begin
          write_reg(AddrCtrl, 32'h1);
          wait_idle();
          read_count(finished, sent);
          if (det_base + finished != k)
            fail($sformatf("with HOLD set, %0d detections finished, expected %0d", det_base + finished, k));
          apply_group(k);
          read_status(status);
          if (!status[0]) fail("a detection started while HOLD was set");
          write_reg(AddrCtrl, 32'h0);
        end
        default: ;
      endcase
    end
    schedule_done = 1'b1;
  endtask

  // one case, from a compute reset to the last detection

  task automatic start_case(string name, int max_dets);
    load_case(name);
    n_run = (max_dets > 0 && max_dets < n_det) ? max_dets : n_det;
    sb_active = 1'b0;
    desc_limit = 0;
    patch_limit = 0;
    restart_det = 0;
    compute_reset(32);
    repeat (8) @(negedge clk);
    for (int d = 0; d < MaxDets; d++) det_end_cycle[d] = -1;
    sb_next = 0;
    sb_end = det_first[n_run];
    sb_active = 1'b1;
    apply_group(0);
    plan_groups();
    schedule_done = 1'b0;
    desc_limit = n_run;
    patch_limit = next_withhold(0);
    fork
      schedule_groups();
    join_none
  endtask

  task automatic finish_case();
    int finished;
    int sent;
    logic [31:0] status;
    wait (schedule_done && sb_next == sb_end);
    do begin
      repeat (8) @(negedge cfg_clk);
      read_count(finished, sent);
    end while (det_base + finished < n_run);
    repeat (40) @(negedge clk);
    read_status(status);
    if (status !== 32'h1) fail($sformatf("case %s: STATUS reads %h after the last detection, expected 1", case_name, status));
    read_count(finished, sent);
    if (det_base + finished != n_run || sent != ((sb_end - det_first[det_base]) & 16'hffff))
      fail($sformatf("case %s: COUNT reads %0d detections and %0d words since reset, expected %0d and %0d",
                     case_name, finished, sent, n_run - det_base, sb_end - det_first[det_base]));
    check_all_registers();
    $display("case %s: %0d detections and %0d refined words checked", case_name, n_run, sb_end);
  endtask

  // runs

  int max_dets = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    desc_late = $test$plusargs("desc_late");
    void'($value$plusargs("cases_dir=%s", case_dir));
    void'($value$plusargs("dets=%d", max_dets));
    if ($value$plusargs("seed=%d", seed)) rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    shadow_reset();

    // both resets from time 0
    fork
      begin
        repeat (32) @(negedge clk);
        #(clk_period * 0.1);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
      end
      begin
        repeat (6) @(negedge cfg_clk);
        #0.5;
        cfg_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge cfg_clk);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "held": test_held();
      "reset_compute": test_reset_compute();
      "reset_config": test_reset_config();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic test_workload();
    int first;
    int last;
    int between;
    start_case("workload", max_dets);
    finish_case();

    // steady state leaves out the first detection, whose patch was not loaded ahead
    first = -1;
    last = -1;
    between = 0;
    for (int d = 1; d < n_run; d++) begin
      if (det_end_cycle[d] < 0) continue;
      if (first < 0) first = d;
      else last = d;
    end
    if (last < 0) begin
      fail("workload: fewer than two detections with refined words after the first, so no interval was measured");
    end else begin
      between = int'((det_end_cycle[last] - det_end_cycle[first]) / (last - first));
      $display("workload: detection %0d ended at cycle %0d, detection %0d at cycle %0d",
               first, det_end_cycle[first], last, det_end_cycle[last]);
      $display("FIGURE cycles_per_detection %0d", between);
    end
  endtask

  // refined_ready stays low at first until the output queue is full and the second detection waits in CFAR confirm
  task automatic test_stalls();
    int finished;
    int sent;
    logic [31:0] status;
    gap_percent = 20;
    gap_long = 600;
    ready_percent = 40 + below(40);
    ready_blocked_until = cycle + 70_000;
    start_case("stalls", max_dets);
    if (n_run >= 3 && det_first[2] > 9) begin
      while (cycle < ready_blocked_until - 2_000) @(negedge clk);
      read_count(finished, sent);
      read_status(status);
      if (finished != 1 || status[0] || sent != 0)
        fail($sformatf("with refined_ready low, COUNT reads %0d detections and %0d words and STATUS %h; expected 1, 0 and a detection running",
                       finished, sent, status));
    end
    finish_case();
  endtask

  task automatic test_held();
    start_case("held", max_dets);
    finish_case();
  endtask

  task automatic test_cases();
    string list = "";
    string name;
    void'($value$plusargs("cases=%s", list));
    if (list.len() == 0) fail("cases: no +cases=NAME,NAME given");
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          start_case(name, max_dets);
          finish_case();
        end
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask


  // reset runs

  string reset_case = "workload";
  bit side_done = 1'b0;
  bit side_aborted = 1'b0;
  logic [31:0] side_data = '0;
  realtime side_ack_time = 0;
  bit first_done = 1'b0;
  bit first_aborted = 1'b0;
  logic [31:0] first_data = '0;

  task automatic side_xfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    side_done = 1'b0;
    fork
      begin
        reg_xfer(write, addr, wdata, side_data, side_aborted);
        side_ack_time = rq_ack_time;
        side_done = 1'b1;
      end
    join_none
    wait (rq_state == RqWait && rq_addr == addr && !rq_pending);
  endtask

  // the access that the requester raises in the first cfg_clk cycle after its reset
  task automatic first_read(logic [11:0] addr);
    first_done = 1'b0;
    fork
      begin
        reg_xfer(1'b0, addr, 32'h0, first_data, first_aborted);
        first_done = 1'b1;
      end
    join_none
    wait (rq_pending);
  endtask

  task automatic need_early_lines_only();
    for (int i = 0; i < n_cfg; i++)
      if (cfg_det(i) != 0) begin
        fail($sformatf("case %s has register lines for detection %0d; reset runs restart with the lines of detection 0",
                       case_name, cfg_det(i)));
        finish_run();
      end
  endtask

  // HOLD goes in first, ahead of the first restarted patch, so that no detection starts before its registers are back
  task automatic hold_after_reset();
    write_reg(AddrCtrl, 32'h1);
    if (patches_sent > restart_det)
      fail("bench: a whole patch was sent before HOLD took effect after the reset");
  endtask

  task automatic release_after_reset(logic [11:0] extra_addr, logic [31:0] extra_data);
    apply_group(0);
    if (extra_addr != 0) write_reg(extra_addr, extra_data);
    write_reg(AddrCtrl, 32'h0);
  endtask

  task automatic test_reset_compute();
    bit late;
    void'($value$plusargs("case=%s", reset_case));
    ready_percent = 70;
    start_case(reset_case, max_dets);
    need_early_lines_only();
    if (n_run < 3) fail("reset_compute needs a case of three detections or more");

    // a held write waits in detection 1 when rst_n falls, and takes effect once the reset has ended
    wait_started(1, late);
    repeat (2000) @(negedge clk);
    side_xfer(1'b1, SpareWinR, 32'h1234);
    repeat (100) @(negedge clk);
    if (side_done) fail("a held write was acknowledged while a detection was running");
    compute_reset(32);
    hold_after_reset();
    if (!side_done || side_aborted) fail("the held write that met the compute reset did not complete");
    else if (side_ack_time < rst_rise_time) fail("the held write that met the compute reset was acknowledged before rst_n rose");
    shadow_write(SpareWinR, 32'h1234);
    check_reg(SpareWinR);
    release_after_reset(SpareWinD, 32'h5a5a);
    $display("reset_compute: a held write across rst_n took effect; detections restart at %0d", restart_det);

    // a read meets the reset, and returns the value from before it or the reset value
    wait_started(restart_det + 1, late);
    repeat (3000) @(negedge clk);
    side_xfer(1'b0, SpareWinD, 32'h0);
    compute_reset(32);
    hold_after_reset();
    release_after_reset(12'h000, 32'h0);
    wait (side_done);
    if (side_aborted) fail("the read that met the compute reset did not complete");
    else if (side_data !== 32'h5a5a && side_data !== 32'h0)
      fail($sformatf("the read that met the compute reset returned %h, neither %h nor the reset value 0", side_data, 32'h5a5a));
    check_reg(SpareWinD);
    $display("reset_compute: a read across rst_n returned %h; detections restart at %0d", side_data, restart_det);
    finish_case();
  endtask

  task automatic test_reset_config();
    bit late;
    logic [31:0] hold_now;
    void'($value$plusargs("case=%s", reset_case));
    gap_percent = 10;
    start_case(reset_case, max_dets);
    need_early_lines_only();
    if (n_run < 3) fail("reset_config needs a case of three detections or more");

    // a held write waits in detection 1; cfg_rst_n cancels it, and the first access after the reset completes
    wait_started(1, late);
    repeat (1000) @(negedge clk);
    side_xfer(1'b1, SpareWinD, 32'h2222);
    repeat (60) @(negedge cfg_clk);
    config_reset_low();
    wait (side_done);
    if (!side_aborted) fail("a held write was acknowledged while a detection was running");
    first_read(SpareWinD);
    repeat (5) @(negedge cfg_clk);
    config_reset_high();
    wait (first_done);
    if (first_aborted) fail("the first read after cfg_rst_n did not complete");
    else if (first_data !== shadow[SpareWinD[6:0]])
      fail($sformatf("WIN_D[16] reads %h after its held write met cfg_rst_n, expected the old value %h",
                     first_data, shadow[SpareWinD[6:0]]));
    wait_started(2, late);
    check_reg(SpareWinD);
    $display("reset_config: a held write that met cfg_rst_n was cancelled");

    // a write of CTRL meets cfg_rst_n in each of its first cycles, and is performed once or not at all
    for (int position = 0; position < 6; position++) begin
      side_xfer(1'b1, AddrCtrl, 32'h1);
      repeat (position) @(negedge cfg_clk);
      config_reset_low();
      wait (side_done);
      first_read(AddrCtrl);
      repeat (5) @(negedge cfg_clk);
      config_reset_high();
      wait (first_done);
      hold_now = first_data;
      if (first_aborted) fail("the first read after cfg_rst_n did not complete");
      else if (!side_aborted && hold_now !== 32'h1)
        fail($sformatf("CTRL reads %h after an acknowledged write of 1", hold_now));
      else if (hold_now !== 32'h0 && hold_now !== 32'h1)
        fail($sformatf("CTRL reads %h after a write of 1 met cfg_rst_n", hold_now));
      shadow_write(AddrCtrl, hold_now);
      write_reg(AddrCtrl, 32'h0);
    end

    // a read meets cfg_rst_n, and reg_rdata keeps its value through the reset
    side_xfer(1'b0, AddrZstepD, 32'h0);
    config_reset(6);
    wait (side_done);
    check_reg(AddrZstepD);
    finish_case();
  endtask

  // register transfers against resets, from a random start

  logic [11:0] sweep_regs [10] = '{12'h013, 12'h010, 12'h014, 12'h000, 12'h045, 12'h07e, 12'h012, 12'h015, 12'h016, 12'h011};

  function automatic logic [31:0] sweep_value(logic [11:0] addr, int which);
    logic [31:0] first;
    logic [31:0] second;
    first = (32'h6a5c_3b17 ^ (32'(addr) * 32'h0101_0101)) & reg_mask(addr);
    if (first == reset_value(addr)) first = ~first & reg_mask(addr);
    second = (32'h1d93_c4e8 ^ (32'(addr) * 32'h0101_0101)) & reg_mask(addr);
    if (second == reset_value(addr)) second = ~second & reg_mask(addr);
    if (second == first) second = (second ^ 32'h1) & reg_mask(addr);
    return (which == 0) ? first : second;
  endfunction

  task automatic check_read_back(logic [11:0] addr, logic [31:0] option1, logic [31:0] option2, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== option1 && data !== option2)
      fail($sformatf("%s: register 0x%03h reads %h, expected %h or %h", what, addr, data, option1, option2));
    shadow_write(addr, data);
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    for (int a = 0; a < 128; a++)
      if (is_mapped(12'(a))) begin
        read_reg(12'(a), data);
        if (data !== reset_value(12'(a)))
          fail($sformatf("register 0x%03h reads %h after reset, expected %h", a, data, reset_value(12'(a))));
      end
  endtask

  task automatic test_reset_sweep();
    int span_clk;
    int span_cfg;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    check_reset_values();

    // one transfer from the raise of reg_req to the fall of reg_ack
    write_reg(AddrGain, 32'h1111);
    wait (rq_state == RqIdle);
    span_clk = int'(rq_end_cycle - rq_raise_cycle) + 2;
    span_cfg = int'(real'(span_clk) * clk_period / 5.0) + 2;
    $display("reset_sweep: a register transfer spans %0d clk cycles", span_clk - 2);

    // rst_n alone, starting in each clk cycle of a transfer
    for (int position = 0; position <= span_clk; position++) begin
      addr = sweep_regs[position % 10];
      old_value = sweep_value(addr, 0);
      new_value = sweep_value(addr, 1);
      write_reg(addr, old_value);
      side_xfer(position % 2 == 0, addr, new_value);
      repeat (position) @(negedge clk);
      compute_reset(32);
      wait (side_done);
      if (side_aborted) begin
        fail($sformatf("a transfer that met rst_n at clk cycle %0d was not acknowledged", position));
      end else if (position % 2 == 1) begin
        if (side_data !== old_value && side_data !== reset_value(addr))
          fail($sformatf("a read that met rst_n at clk cycle %0d returned %h, expected %h or %h",
                         position, side_data, old_value, reset_value(addr)));
        check_reg(addr);
      end else if (side_ack_time < rst_fall_time) begin
        check_reg(addr);
      end else if (side_ack_time > rst_rise_time) begin
        shadow_write(addr, new_value);
        check_reg(addr);
      end else begin
        check_read_back(addr, new_value, reset_value(addr), $sformatf("a write acknowledged while rst_n was low, at clk cycle %0d", position));
      end
    end

    // cfg_rst_n alone, starting in each cfg_clk cycle of a transfer
    for (int position = 0; position <= span_cfg; position++) begin
      addr = sweep_regs[(position + 3) % 10];
      old_value = sweep_value(addr, 0);
      new_value = sweep_value(addr, 1);
      write_reg(addr, old_value);
      side_xfer(position % 2 == 0, addr, new_value);
      repeat (position) @(negedge cfg_clk);
      config_reset_low();
      wait (side_done);
      first_read(addr);
      repeat (5) @(negedge cfg_clk);
      config_reset_high();
      wait (first_done);
      if (first_aborted) begin
        fail($sformatf("the first read after cfg_rst_n at cfg_clk cycle %0d did not complete", position));
      end else if (position % 2 == 1 || (side_aborted && first_data === old_value)) begin
        if (first_data !== old_value)
          fail($sformatf("register 0x%03h reads %h after a read met cfg_rst_n, expected %h", addr, first_data, old_value));
      end else if (first_data !== new_value) begin
        fail($sformatf("register 0x%03h reads %h after a write of %h met cfg_rst_n at cfg_clk cycle %0d, expected %h or %h",
                       addr, first_data, new_value, position, side_aborted ? old_value : new_value, new_value));
      end
      shadow_write(addr, first_data);
      check_reg(addr);
    end

    // both resets, in either order of release
    for (int position = 0; position <= span_cfg; position++) begin
      addr = sweep_regs[(position + 6) % 10];
      old_value = sweep_value(addr, 0);
      new_value = sweep_value(addr, 1);
      write_reg(addr, old_value);
      side_xfer(1'b1, addr, new_value);
      repeat (position) @(negedge cfg_clk);
      fork
        begin
          config_reset_low();
          first_read(addr);
          repeat (5) @(negedge cfg_clk);
          config_reset_high();
        end
        begin
          if (position % 2 == 1) repeat (12) @(negedge clk);
          compute_reset(32);
        end
      join
      wait (first_done && side_done);
      if (first_aborted) begin
        fail($sformatf("the first read after both resets at cfg_clk cycle %0d did not complete", position));
      end else if (first_data !== new_value && first_data !== reset_value(addr)) begin
        fail($sformatf("register 0x%03h reads %h after a write of %h met both resets at cfg_clk cycle %0d, expected it or %h",
                       addr, first_data, new_value, position, reset_value(addr)));
      end else if (!side_aborted && side_ack_time < rst_fall_time && first_data !== reset_value(addr)) begin
        fail($sformatf("register 0x%03h reads %h, but its write was acknowledged before rst_n fell", addr, first_data));
      end
      shadow_write(addr, first_data);
      check_reg(addr);
    end

    check_all_registers();
    check_reset_values_after();
  endtask

  task automatic check_reset_values_after();
    compute_reset(32);
    repeat (8) @(negedge cfg_clk);
    check_reset_values();
  endtask

  // register map

  logic [11:0] unused_addrs [24] = '{12'h003, 12'h004, 12'h007, 12'h008, 12'h00f, 12'h017, 12'h018, 12'h01f,
                                     12'h020, 12'h030, 12'h03f, 12'h080, 12'h081, 12'h090, 12'h0c0, 12'h0ff,
                                     12'h100, 12'h110, 12'h200, 12'h240, 12'h400, 12'h460, 12'h800, 12'hfff};

  task automatic test_registers();
    logic [31:0] data;
    int finished;
    int sent;
    check_reset_values();

    // unused bits
    for (int a = 0; a < 128; a++) if (is_rw(12'(a))) write_reg(12'(a), 32'hffff_ffff);
    check_all_registers();
    for (int a = 0; a < 128; a++) if (is_rw(12'(a))) write_reg(12'(a), 32'h0);
    check_all_registers();

    // a value of its own in every register shows any overlap
    for (int a = 0; a < 128; a++) if (is_rw(12'(a))) write_reg(12'(a), rand32());
    check_all_registers();

    // unused addresses, read-only registers, and each address bit above the map
    for (int i = 0; i < 24; i++) write_reg(unused_addrs[i], 32'hffff_ffff);
    for (int i = 0; i < 24; i++) check_reg(unused_addrs[i]);
    for (int a = 0; a < 128; a++)
      if (is_mapped(12'(a)))
        for (int bit_index = 7; bit_index < 12; bit_index++) write_reg(12'(a) ^ (12'h1 << bit_index), rand32());
    for (int i = 0; i < 16; i++) check_reg(12'h080 + 12'(rand32() % 12'hf80));
    write_reg(AddrStatus, 32'hffff_ffff);
    write_reg(AddrCount, 32'hffff_ffff);
    check_all_registers();
    read_reg(AddrStatus, data);
    if (data !== 32'h1) fail($sformatf("STATUS reads %h after a write to it, expected 1", data));
    read_reg(AddrCount, data);
    if (data !== 32'h0) fail($sformatf("COUNT reads %h after a write to it, expected 0", data));

    // rst_n takes every register back
    compute_reset(32);
    repeat (8) @(negedge cfg_clk);
    check_reset_values();

    // HOLD keeps a complete detection from starting
    load_case("workload");
    n_run = 1;
    for (int d = 0; d < MaxDets; d++) det_end_cycle[d] = -1;
    sb_next = 0;
    sb_end = det_first[1];
    sb_active = 1'b1;
    apply_group(0);
    write_reg(AddrCtrl, 32'h1);
    desc_limit = 1;
    patch_limit = 1;
    wait (patches_sent == 1);
    repeat (3000) @(negedge clk);
    read_status(data);
    if (data[0] !== 1'b1 || data[2:1] == 2'b00 || data[2:1] == 2'b11 || data[4:3] !== 2'd1 || data[8:5] !== 4'd0)
      fail($sformatf("STATUS reads %h with HOLD set and one detection waiting, expected idle, one slot full and one descriptor", data));
    read_count(finished, sent);
    if (finished != 0) fail("a detection finished while HOLD was set");
    write_reg(AddrCtrl, 32'h0);
    schedule_done = 1'b1;
    finish_case();
  endtask

endmodule
