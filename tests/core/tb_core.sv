`timescale 1ns/1ps

module tb_core;

  parameter int LANES = 2;

  localparam int MaxDets = 16;
  localparam int MaxCfg = 4096;
  localparam int MaxWords = 8 * MaxDets;
  localparam int Beats = 1024;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // case files
  string case_dir;
  logic [47:0] cfg_lines [MaxCfg];
  logic [31:0] desc_lines [MaxDets];
  logic [63:0] patch_lines [MaxDets * Beats];
  logic [63:0] expect_lines [MaxWords];
  logic [31:0] count_lines [3 + MaxDets];
  int cfg_count;
  int errors = 0;
  int det_count;
  int word_count;
  int stall_percent;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({case_dir, "/counts.hex"}, count_lines);
    cfg_count = count_lines[0];
    det_count = count_lines[1];
    word_count = count_lines[2];
    if (det_count == 0 || det_count > MaxDets) begin
      $fatal(1, "BENCH FAIL: cannot read %s", case_dir);
    end
    $readmemh({case_dir, "/cfg.hex"}, cfg_lines);
    $readmemh({case_dir, "/desc.hex"}, desc_lines);
    $readmemh({case_dir, "/patch.hex"}, patch_lines);
    if (word_count > 0) begin
      $readmemh({case_dir, "/expect.hex"}, expect_lines);
    end
  end

  // design under test
  logic        job_valid = 1'b0;
  logic [31:0] job_desc = '0;
  logic        job_slot = 1'b0;
  logic        job_take;
  logic        slot_free;
  logic        start_allowed = 1'b0;
  logic        idle;
  logic        det_done;
  logic        echo_rd_ce;
  logic [2:0]  echo_rd_bank;
  logic [7:0]  echo_rd_addr;
  logic [63:0] echo_rd_data;
  logic [1:0]  res_ce;
  logic [1:0]  res_we;
  logic [7:0]  res_addr0;
  logic [7:0]  res_addr1;
  logic [63:0] res_wdata0;
  logic [63:0] res_wdata1;
  logic [63:0] res_rdata0;
  logic [63:0] res_rdata1;
  logic [31:0] zstep_d;
  logic [31:0] zstep_r;
  logic [4:0]  shift_c;
  logic [4:0]  shift_r;
  logic [15:0] gain;
  logic [31:0] floor_level;
  logic [3:0]  iter;
  logic [15:0] cfar_scale;
  logic        win_we = 1'b0;
  logic        win_sel = 1'b0;
  logic [4:0]  win_idx = '0;
  logic [15:0] win_wdata = '0;
  logic [15:0] win_rdata;
  logic        tgt_valid;
  logic [63:0] tgt_data;
  logic        tgt_ready = 1'b0;

  rdr_core #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_desc      (job_desc),
    .job_slot      (job_slot),
    .job_take      (job_take),
    .slot_free     (slot_free),
    .start_allowed (start_allowed),
    .idle          (idle),
    .det_done      (det_done),
    .echo_rd_ce    (echo_rd_ce),
    .echo_rd_bank  (echo_rd_bank),
    .echo_rd_addr  (echo_rd_addr),
    .echo_rd_data  (echo_rd_data),
    .res_ce        (res_ce),
    .res_we        (res_we),
    .res_addr0     (res_addr0),
    .res_addr1     (res_addr1),
    .res_wdata0    (res_wdata0),
    .res_wdata1    (res_wdata1),
    .res_rdata0    (res_rdata0),
    .res_rdata1    (res_rdata1),
    .zstep_d       (zstep_d),
    .zstep_r       (zstep_r),
    .shift_c       (shift_c),
    .shift_r       (shift_r),
    .gain          (gain),
    .floor_level   (floor_level),
    .iter          (iter),
    .cfar_scale    (cfar_scale),
    .win_we        (win_we),
    .win_sel       (win_sel),
    .win_idx       (win_idx),
    .win_wdata     (win_wdata),
    .win_rdata     (win_rdata),
    .tgt_valid     (tgt_valid),
    .tgt_data      (tgt_data),
    .tgt_ready     (tgt_ready),
    .scan_en       (1'b0)
  );

  // memories
  // each stands for the wrapper and its macro, with read data two cycles
  // after the request
  logic [63:0] echo_mem [8][256];
  logic [63:0] res_mem0 [256];
  logic [63:0] res_mem1 [256];
  logic        echo_ce_q;
  logic [2:0]  echo_bank_q;
  logic [7:0]  echo_addr_q;
  logic [1:0]  res_ce_q;
  logic [1:0]  res_we_q;
  logic [7:0]  res_addr_q [2];
  logic [63:0] res_wdata_q [2];

  always_ff @(posedge clk) begin
    echo_ce_q <= echo_rd_ce;
    echo_bank_q <= echo_rd_bank;
    echo_addr_q <= echo_rd_addr;
    res_ce_q <= res_ce;
    res_we_q <= res_we;
    res_addr_q[0] <= res_addr0;
    res_addr_q[1] <= res_addr1;
    res_wdata_q[0] <= res_wdata0;
    res_wdata_q[1] <= res_wdata1;
  end

  always_ff @(posedge clk) begin
    if (echo_ce_q) begin
      echo_rd_data <= echo_mem[echo_bank_q][echo_addr_q];
    end
    if (res_ce_q[0] && res_we_q[0]) begin
      res_mem0[res_addr_q[0]] <= res_wdata_q[0];
    end else if (res_ce_q[0]) begin
      res_rdata0 <= res_mem0[res_addr_q[0]];
    end
    if (res_ce_q[1] && res_we_q[1]) begin
      res_mem1[res_addr_q[1]] <= res_wdata_q[1];
    end else if (res_ce_q[1]) begin
      res_rdata1 <= res_mem1[res_addr_q[1]];
    end
  end

  task automatic load_patch(input int det);
    int slot;
    int chirp;
    slot = det % 2;
    for (int beat = 0; beat < Beats; beat++) begin
      chirp = beat >> 4;
      echo_mem[4 * slot + (chirp >> 4)][{chirp[3:0], beat[3:0]}] = patch_lines[det * Beats + beat];
    end
  endtask

  // held parameters
  logic [31:0] regs [4096];

  task automatic apply_writes(input int det);
    for (int i = 0; i < cfg_count; i++) begin
      if (int'(cfg_lines[i][47:44]) == det) begin
        regs[cfg_lines[i][43:32]] = cfg_lines[i][31:0];
        if (cfg_lines[i][43:32] >= 12'h040 && cfg_lines[i][43:32] < 12'h080) begin
          @(negedge clk);
          win_we = 1'b1;
          win_sel = cfg_lines[i][37];
          win_idx = cfg_lines[i][36:32];
          win_wdata = cfg_lines[i][15:0];
          @(negedge clk);
          win_we = 1'b0;
          if (win_rdata != cfg_lines[i][15:0]) begin
            $error("window entry %h reads back %h", cfg_lines[i][43:32], win_rdata);
            errors++;
          end
        end
      end
    end
  endtask

  assign zstep_d = regs[12'h010];
  assign zstep_r = regs[12'h011];
  assign shift_c = regs[12'h012][4:0];
  assign shift_r = regs[12'h012][12:8];
  assign gain = regs[12'h013][15:0];
  assign floor_level = regs[12'h014];
  assign iter = regs[12'h015][3:0];
  assign cfar_scale = regs[12'h016][15:0];

  // detections
  int loaded;
  int started;
  int finished;
  longint cycle = 0;
  longint done_cycle [MaxDets];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    regs[12'h010] = 32'h0080_0000;
    regs[12'h011] = 32'h0100_0000;
    regs[12'h012] = 32'h0000_0C14;
    regs[12'h013] = 32'h0000_4000;
    regs[12'h014] = 32'h0;
    regs[12'h015] = 32'h8;
    regs[12'h016] = 32'h0400;
    started = 0;
    finished = 0;
    loaded = 0;
    repeat (40) @(posedge clk);
    #0.1;
    rst = 1'b0;
    while (loaded < det_count && loaded < 2) begin
      load_patch(loaded);
      loaded++;
    end
    while (started < det_count) begin
      @(negedge clk);
      if (idle && !job_valid) begin
        apply_writes(started);
        @(negedge clk);
        job_desc = desc_lines[started];
        job_slot = started[0];
        job_valid = 1'b1;
        start_allowed = 1'b1;
        @(posedge clk);
        while (!job_take) begin
          @(posedge clk);
        end
        #0.1;
        job_valid = 1'b0;
        start_allowed = 1'b0;
        started++;
      end
    end
  end

  // the next patch goes into a slot as soon as it is freed
  always @(posedge clk) begin
    if (!rst && slot_free) begin
      if (loaded < det_count) begin
        load_patch(loaded);
        loaded++;
      end
    end
  end

  // results
  int received;

  always @(negedge clk) begin
    tgt_ready <= ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (!rst && tgt_valid && tgt_ready) begin
      if (received >= word_count) begin
        $error("extra word %h", tgt_data);
        errors++;
      end else if (tgt_data !== expect_lines[received]) begin
        $error("word %0d is %h, expected %h", received, tgt_data, expect_lines[received]);
        errors++;
      end
      received++;
    end
    if (!rst && det_done) begin
      done_cycle[finished] = cycle;
      finished++;
    end
  end

  // control outputs are never unknown after reset
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({job_take, slot_free, idle, det_done, echo_rd_ce, res_ce, res_we, tgt_valid})) begin
        $error("a control output is unknown");
        errors++;
      end
    end
  end

  // memory dumps for debugging
  string dump_dir;
  int    range_passes;
  int    clean_passes;

  initial begin
    range_passes = 0;
    clean_passes = 0;
  end

  always @(posedge clk) begin
    if ($value$plusargs("dump=%s", dump_dir)) begin
      if (dut.range_start) begin
        $writememh($sformatf("%s/y_%0d.hex", dump_dir, range_passes), res_mem0);
        range_passes++;
      end
      if (dut.clean_start) begin
        $writememh($sformatf("%s/z_%0d.hex", dump_dir, clean_passes), res_mem1);
        clean_passes++;
      end
    end
  end

  // end of run
  initial begin
    received = 0;
    wait (det_count > 0 && finished == det_count);
    repeat (20) @(posedge clk);
    if (received != word_count) begin
      $error("%0d words received, %0d expected", received, word_count);
      errors++;
    end
    for (int d = 0; d < det_count; d++) begin
      $display("detection %0d done at cycle %0d", d, done_cycle[d]);
    end
    if (det_count > 1) begin
      $display("FIGURE cycles_per_detection %0d", (done_cycle[det_count - 1] - done_cycle[0]) / (det_count - 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
