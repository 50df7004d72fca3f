`timescale 1ns / 1ps

module tb_regs;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h001;
  localparam logic [11:0] A_COUNT = 12'h002;
  localparam logic [11:0] A_ZSTEP_D = 12'h010;
  localparam logic [11:0] A_ZSTEP_R = 12'h011;
  localparam logic [11:0] A_SHIFT = 12'h012;
  localparam logic [11:0] A_GAIN = 12'h013;
  localparam logic [11:0] A_FLOOR = 12'h014;
  localparam logic [11:0] A_ITER = 12'h015;
  localparam logic [11:0] A_CFAR_SCALE = 12'h016;

  // clocks with a drifting phase
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.444 clk = !clk;

  initial begin
    #0.137;
    forever #2.5 cfg_clk = !cfg_clk;
  end

  logic        rst;
  logic        port_rst;
  logic        cfg_rst;
  logic        cfg_port_rst;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        start_allowed;
  logic        idle;
  logic        det_done;
  logic [1:0]  slot_full;
  logic [1:0]  desc_count;
  logic [3:0]  outq_count;
  logic        sent;
  logic [31:0] zstep_d;
  logic [31:0] zstep_r;
  logic [4:0]  shift_c;
  logic [4:0]  shift_r;
  logic [15:0] gain;
  logic [31:0] floor_level;
  logic [3:0]  iter;
  logic [15:0] cfar_scale;
  logic        win_we;
  logic        win_sel;
  logic [4:0]  win_idx;
  logic [15:0] win_wdata;
  logic [15:0] win_rdata;

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst(rst),
    .port_rst(port_rst)
  );

  reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .rst(cfg_rst),
    .port_rst(cfg_port_rst)
  );

  rdr_cfg_port u_port (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .cfg_port_rst(cfg_port_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata)
  );

  rdr_regs u_regs (
    .clk(clk),
    .rst(rst),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .start_allowed(start_allowed),
    .idle(idle),
    .det_done(det_done),
    .slot_full(slot_full),
    .desc_count(desc_count),
    .outq_count(outq_count),
    .sent(sent),
    .zstep_d(zstep_d),
    .zstep_r(zstep_r),
    .shift_c(shift_c),
    .shift_r(shift_r),
    .gain(gain),
    .floor_level(floor_level),
    .iter(iter),
    .cfar_scale(cfar_scale),
    .win_we(win_we),
    .win_sel(win_sel),
    .win_idx(win_idx),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata)
  );

  function automatic bit is_held(logic [11:0] addr);
    return (addr >= A_ZSTEP_D && addr <= A_CFAR_SCALE) || (addr >= 12'h040 && addr <= 12'h07f);
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (addr)
      A_STATUS: return 32'h1;
      A_ZSTEP_D: return 32'h0080_0000;
      A_ZSTEP_R: return 32'h0100_0000;
      A_SHIFT: return 32'h0000_0c14;
      A_GAIN: return 32'h4000;
      A_ITER: return 32'h8;
      A_CFAR_SCALE: return 32'h0400;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    case (addr)
      A_CTRL: return 32'h1;
      A_ZSTEP_D: return 32'hffff_ffff;
      A_ZSTEP_R: return 32'hffff_ffff;
      A_SHIFT: return 32'h0000_1f1f;
      A_GAIN: return 32'hffff;
      A_FLOOR: return 32'hffff_ffff;
      A_ITER: return 32'hf;
      A_CFAR_SCALE: return 32'hffff;
      default: return (addr >= 12'h040 && addr <= 12'h07f) ? 32'hffff : 32'h0;
    endcase
  endfunction

  // core stand-in
  bit          job_avail = 1'b0;
  int          det_len = 50;
  int          remaining;
  int          starts;
  int          dets;
  logic [15:0] win_table [2][32];
  logic [31:0] bound [8];
  bit          held_inflight = 1'b0;

  assign win_rdata = win_table[win_sel][win_idx];

  // det_kick and sent_kick let the counter test pulse det_done and sent
  // itself; they are set on the falling edge of clk
  bit          det_kick = 1'b0;
  bit          sent_kick = 1'b0;

  always @(posedge clk) begin
    det_done <= det_kick;
    if (rst !== 1'b0) begin
      idle <= 1'b1;
      remaining <= 0;
      for (int t = 0; t < 2; t++) begin
        for (int i = 0; i < 32; i++) begin
          win_table[t][i] <= '0;
        end
      end
    end else begin
      if (idle) begin
        if (job_avail && start_allowed) begin
          if (acc_valid && held_inflight) begin
            $fatal(1, "detection started while a held write waits");
          end
          idle <= 1'b0;
          remaining <= det_len;
          starts <= starts + 1;
          bound[0] <= zstep_d;
          bound[1] <= zstep_r;
          bound[2] <= {shift_r, shift_c};
          bound[3] <= gain;
          bound[4] <= floor_level;
          bound[5] <= iter;
          bound[6] <= cfar_scale;
        end
      end else begin
        if (bound[0] != zstep_d || bound[1] != zstep_r || bound[2] != {shift_r, shift_c} || bound[3] != gain || bound[4] != floor_level || bound[5] != iter || bound[6] != cfar_scale || win_we) begin
          $fatal(1, "a detection parameter changed during a detection");
        end
        if (remaining == 0) begin
          idle <= 1'b1;
          det_done <= 1'b1;
          dets <= dets + 1;
        end else begin
          remaining <= remaining - 1;
        end
      end
      if (win_we) begin
        win_table[win_sel][win_idx] <= win_wdata;
      end
    end
  end

  // status inputs and sent pulses
  int sent_pulses;
  bit sent_on = 1'b1;

  always @(posedge clk) begin
    slot_full <= 2'($urandom);
    desc_count <= 2'($urandom_range(2));
    outq_count <= 4'($urandom_range(8));
    sent <= sent_kick || (sent_on && $urandom_range(3) == 0);
    if (rst !== 1'b0) begin
      sent_pulses <= 0;
    end else if (sent) begin
      sent_pulses <= sent_pulses + 1;
    end
  end

  // requester, reset with the configuration side
  bit          cmd_go = 1'b0;
  bit          cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  bit          cmd_busy = 1'b0;
  logic [31:0] cmd_rdata;
  realtime     ack_time;
  int          acks;
  int          state;
  logic        last_ack = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && reg_ack && !last_ack && !reg_req) begin
      $fatal(1, "reg_ack rose with no request");
    end
    if (cfg_rst_n && !reg_ack && last_ack && reg_req) begin
      $fatal(1, "reg_ack fell while the request was high");
    end
    last_ack <= reg_ack;
    if (!cfg_rst_n) begin
      reg_req <= 1'b0;
      state <= 0;
      cmd_busy <= 1'b0;
      cmd_go <= 1'b0;
    end else begin
      case (state)
        0: begin
          if (cmd_go && !reg_ack) begin
            reg_req <= 1'b1;
            reg_write <= cmd_write;
            reg_addr <= cmd_addr;
            reg_wdata <= cmd_wdata;
            cmd_go <= 1'b0;
            cmd_busy <= 1'b1;
            state <= 1;
          end
        end
        1: begin
          if (reg_ack) begin
            reg_req <= 1'b0;
            cmd_rdata <= reg_rdata;
            ack_time <= $realtime;
            acks <= acks + 1;
            state <= 2;
          end
        end
        default: begin
          if (!reg_ack) begin
            cmd_busy <= 1'b0;
            held_inflight <= 1'b0;
            state <= 0;
          end
        end
      endcase
    end
  end

  // one-access check
  // the count restarts at each rise of reg_req and during a compute reset,
  // because a request still raised after that reset is performed again
  logic        req_last = 1'b0;
  int          accesses = 0;
  bit          met_reset = 1'b1;
  logic [31:0] handed;
  int          checked = 0;

  always @(posedge clk) begin
    req_last <= reg_req;
    if (reg_req === 1'b1 && req_last !== 1'b1) begin
      accesses <= 0;
      met_reset <= 1'b0;
    end
    if (rst !== 1'b0) begin
      accesses <= 0;
      met_reset <= 1'b1;
    end else if (acc_done === 1'b1) begin
      if (accesses != 0) begin
        $fatal(1, "one-access check: second compute-side access in one transfer (%0s of %h)", acc_write ? "write" : "read", acc_addr);
      end
      accesses <= accesses + 1;
      handed <= acc_rdata;
    end else if (accesses != 0 && (reg_req || reg_ack) && u_port.read_hold !== handed) begin
      $fatal(1, "one-access check: read data crossing to cfg_clk changed from %h to %h before the transfer ended", handed, u_port.read_hold);
    end
  end

  // a transfer that met a compute reset may be performed twice
  always @(posedge cfg_clk) begin
    if (reg_ack && !last_ack && reg_req && !met_reset) begin
      if (accesses != 1) begin
        $fatal(1, "one-access check: transfer to %h acknowledged after %0d compute-side accesses", reg_addr, accesses);
      end
      if (!reg_write && reg_rdata !== handed) begin
        $fatal(1, "one-access check: read of %h acknowledged with %h, the compute side handed %h", reg_addr, reg_rdata, handed);
      end
      checked <= checked + 1;
    end
  end

  task automatic issue(bit write, logic [11:0] addr, logic [31:0] wdata);
    @(negedge cfg_clk);
    cmd_write = write;
    cmd_addr = addr;
    cmd_wdata = wdata;
    held_inflight = write && is_held(addr);
    cmd_go = 1'b1;
    @(posedge cfg_clk);
    #0.01;
  endtask

  task automatic finish_access(int limit);
    int waited;
    waited = 0;
    while (cmd_go || cmd_busy) begin
      @(posedge cfg_clk);
      #0.01;
      waited++;
      if (waited > limit) begin
        $fatal(1, "access to %h not finished", cmd_addr);
      end
    end
  endtask

  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    issue(write, addr, wdata);
    finish_access(40);
    rdata = cmd_rdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, rdata);
    if (rdata !== value) begin
      $fatal(1, "read %h gives %h, expected %h", addr, rdata, value);
    end
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!idle) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        $fatal(1, "core never idle");
      end
    end
  endtask

  // resets, with reg_ack checked against their edges
  realtime rst_fall;
  realtime rst_rise;

  task automatic compute_reset(int low_cycles);
    rst_fall = $realtime;
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #0.21;
    rst_rise = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int low_cycles, bit arm_read = 1'b0, logic [11:0] arm_addr = 12'h0);
    logic [31:0] rdata_before;
    cfg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= low_cycles; edge_count++) begin
      @(posedge cfg_clk);
      #0.01;
      if (edge_count >= 4 && reg_ack) begin
        $fatal(1, "reg_ack high at edge %0d after cfg_rst_n fell", edge_count);
      end
      // a read may still finish in the cycles before the reset acts
      if (edge_count == 3) begin
        rdata_before = reg_rdata;
      end
      if (edge_count >= 4 && reg_rdata !== rdata_before) begin
        $fatal(1, "reg_rdata changed by the reset");
      end
    end
    #1.3;
    cfg_rst_n = 1'b1;
    if (arm_read) begin
      cmd_write = 1'b0;
      cmd_addr = arm_addr;
      cmd_go = 1'b1;
    end
    for (int edge_count = 1; edge_count < 4; edge_count++) begin
      @(posedge cfg_clk);
      #0.01;
      if (reg_ack) begin
        $fatal(1, "reg_ack high at edge %0d after cfg_rst_n rose", edge_count);
      end
      if (reg_rdata !== rdata_before) begin
        $fatal(1, "reg_rdata changed by the reset");
      end
    end
  endtask

  // parameter changes, counted for the once-or-never rule
  int          zstep_changes;
  logic [31:0] zstep_last;

  always @(posedge clk) begin
    if (zstep_d != zstep_last) begin
      zstep_changes <= zstep_changes + 1;
    end
    zstep_last <= zstep_d;
  end

  // start hold-off test
  // interface specification, Register port, Held writes: reads of any
  // register, and writes of CTRL and SAT, "hold off the start of a detection
  // only for the two clk cycles in which the register block decodes them".
  // Cycle 0 is the first cycle the access is presented to the register block
  // (acc_valid high). A descriptor that is waiting then (job_avail, seen by
  // the core stand-in from the edge that ends cycle 0) is held off in cycles
  // 0 and 1, so the stand-in must not start at the edges that end them, and
  // starts are allowed again from cycle 2 for as long as the access lasts, so
  // it must start at the edge that ends cycle 2. HOLD is 0 throughout.
  // a miss is counted and the bench goes on, and fails before its end, so
  // that later checks still run on a design that breaks this one
  int holdoff_checked = 0;
  int holdoff_failed = 0;

  task automatic holdoff_check(bit write, logic [11:0] addr, logic [31:0] wdata);
    string what;
    int    cycle_n;
    int    starts_before;
    int    waited;
    what = $sformatf("%0s of %0s", write ? "write" : "read", addr == A_CTRL ? "CTRL" : addr == A_STATUS ? "STATUS" : $sformatf("%h", addr));
    job_avail = 1'b0;
    wait_idle();
    @(negedge clk);
    if (start_allowed !== 1'b1 || acc_valid !== 1'b0) begin
      $fatal(1, "start hold-off test: %0s: start_allowed %b and acc_valid %b before the access, expected 1 and 0", what, start_allowed, acc_valid);
    end
    issue(write, addr, wdata);
    // find cycle 0: acc_valid was low at the previous falling edge
    waited = 0;
    @(negedge clk);
    while (acc_valid !== 1'b1) begin
      if (start_allowed !== 1'b1) begin
        $fatal(1, "start hold-off test: %0s: start_allowed is %b before the access reached the register block", what, start_allowed);
      end
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        $fatal(1, "start hold-off test: %0s never reached the register block", what);
      end
    end
    // a descriptor arrives in cycle 0 and waits
    job_avail = 1'b1;
    starts_before = starts;
    cycle_n = 0;
    forever begin
      // sampled at the falling edge in cycle cycle_n
      if (cycle_n <= 1 && start_allowed !== 1'b0) begin
        $display("start hold-off test: %0s: start_allowed is %b in clk cycle %0d of the access, expected 0 (held off in the two decode cycles 0 and 1)", what, start_allowed, cycle_n);
        holdoff_failed++;
      end
      if (cycle_n >= 2 && start_allowed !== 1'b1) begin
        $display("start hold-off test: %0s: start_allowed is %b in clk cycle %0d of the access, expected 1 (held off only in the two decode cycles 0 and 1)", what, start_allowed, cycle_n);
        holdoff_failed++;
      end
      if (cycle_n <= 2 && (idle !== 1'b1 || starts != starts_before)) begin
        $display("start hold-off test: %0s: the waiting descriptor had started by clk cycle %0d of the access, expected its start at the edge ending cycle 2", what, cycle_n);
        holdoff_failed++;
      end
      if (cycle_n == 3) begin
        if (idle !== 1'b0 || starts != starts_before + 1) begin
          $display("start hold-off test: %0s: the waiting descriptor did not start at the edge ending clk cycle 2 of the access, the first after the two decode cycles", what);
          holdoff_failed++;
        end
        job_avail = 1'b0;
      end
      if (cycle_n >= 3 && !cmd_go && !cmd_busy && acc_valid === 1'b0) begin
        break;
      end
      if (cycle_n > 400) begin
        $fatal(1, "start hold-off test: %0s not finished", what);
      end
      @(negedge clk);
      cycle_n++;
    end
    if (write && addr == A_CTRL && u_regs.hold !== wdata[0]) begin
      $display("start hold-off test: %0s: HOLD is %b", what, u_regs.hold);
      holdoff_failed++;
    end
    holdoff_checked++;
    wait_idle();
  endtask

  logic [11:0] all_addrs [15] = '{A_CTRL, A_STATUS, A_COUNT, A_ZSTEP_D, A_ZSTEP_R, A_SHIFT, A_GAIN, A_FLOOR, A_ITER, A_CFAR_SCALE, 12'h040, 12'h07f, 12'h003, 12'h017, 12'hfff};

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old;
    logic [11:0] addr;

    starts = 0;
    dets = 0;
    acks = 0;
    zstep_changes = 0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    #3.1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // reset values, unmapped addresses read 0
    foreach (all_addrs[i]) begin
      if (all_addrs[i] != A_STATUS && all_addrs[i] != A_COUNT) begin
        expect_read(all_addrs[i], reset_value(all_addrs[i]));
      end
    end

    // read back, unused bits and read-only registers ignore writes
    repeat (60) begin
      addr = all_addrs[$urandom_range(14)];
      if ($urandom_range(1)) begin
        addr = 12'h040 + 12'($urandom_range(63));
      end
      value = $urandom;
      access(1'b0, addr, 32'h0, old);
      write_reg(addr, value);
      if (addr == A_STATUS || addr == A_COUNT) begin
        continue;
      end
      expect_read(addr, field_mask(addr) == 0 ? 32'h0 : (value & field_mask(addr)));
      if (addr >= 12'h040 && addr <= 12'h07f && win_table[addr[5]][addr[4:0]] !== value[15:0]) begin
        $fatal(1, "window entry %h not written", addr);
      end
    end
    write_reg(A_CTRL, 32'h0);

    // start hold-off test: a read of STATUS and a write of CTRL (HOLD kept
    // at 0), each met by a waiting descriptor
    det_len = 10;
    repeat (4) begin
      holdoff_check(1'b0, A_STATUS, 32'h0);
      holdoff_check(1'b1, A_CTRL, 32'h0);
    end
    $display("tb_regs: start hold-off test ran %0d accesses, %0d misses", holdoff_checked, holdoff_failed);

    // status and counters
    job_avail = 1'b1;
    det_len = 30;
    repeat (500) @(posedge clk);
    job_avail = 1'b0;
    sent_on = 1'b0;
    wait_idle();
    repeat (10) @(posedge clk);
    access(1'b0, A_COUNT, 32'h0, rdata);
    sent_on = 1'b1;
    if (rdata != {16'(sent_pulses), 16'(dets)}) begin
      $fatal(1, "COUNT %h after %0d detections and %0d sent", rdata, dets, sent_pulses);
    end
    access(1'b0, A_STATUS, 32'h0, rdata);
    if (rdata[31:9] != 0 || rdata[0] != 1'b1 || rdata[4:3] > 2 || rdata[8:5] > 8) begin
      $fatal(1, "STATUS %h", rdata);
    end

    // a held write waits for the running detection, then goes first
    job_avail = 1'b1;
    det_len = 3000;
    repeat (20) @(posedge clk);
    value = $urandom;
    issue(1'b1, A_ZSTEP_D, value);
    repeat (500) @(posedge cfg_clk);
    if (!cmd_busy || zstep_d == value) begin
      $fatal(1, "held write done during a detection");
    end
    begin
      int starts_before;
      starts_before = starts;
      finish_access(2000);
      if (zstep_d != value || (starts != starts_before && bound[0] != value)) begin
        $fatal(1, "held write not performed before the next detection");
      end
    end

    // CTRL acts at once, HOLD stops new detections
    write_reg(A_CTRL, 32'h1);
    wait_idle();
    begin
      int starts_before;
      starts_before = starts;
      repeat (200) @(posedge clk);
      if (starts != starts_before) begin
        $fatal(1, "detection started under HOLD");
      end
      write_reg(A_GAIN, 32'h1234);
      if (gain != 16'h1234) begin
        $fatal(1, "held write under HOLD not done");
      end
      write_reg(A_CTRL, 32'h0);
      repeat (20) @(posedge clk);
      if (starts == starts_before) begin
        $fatal(1, "no detection after HOLD cleared");
      end
    end
    job_avail = 1'b0;
    wait_idle();

    // a held write that meets a waiting job goes first
    det_len = 40;
    repeat (20) begin
      value = $urandom;
      issue(1'b1, A_FLOOR, value);
      repeat ($urandom_range(12)) @(posedge clk);
      job_avail = 1'b1;
      finish_access(100);
      @(posedge clk);
      if (bound[4] != value && !idle) begin
        $fatal(1, "detection started before the held write");
      end
      job_avail = 1'b0;
      wait_idle();
    end

    // compute reset across accesses
    repeat (40) begin
      int offset;
      bit write;
      realtime seen;
      write_reg(A_ZSTEP_R, 32'h1111_2222);
      value = $urandom;
      write = $urandom_range(1);
      offset = $urandom_range(40);
      issue(write, A_ZSTEP_R, value);
      repeat (offset) @(posedge clk);
      #0.17;
      compute_reset(32 + $urandom_range(8));
      finish_access(100);
      seen = ack_time;
      old = cmd_rdata;
      repeat (5) @(posedge clk);
      access(1'b0, A_ZSTEP_R, 32'h0, rdata);
      if (write) begin
        if (seen < rst_fall && rdata != 32'h0100_0000) begin
          $fatal(1, "write acknowledged before the reset not undone");
        end
        if (seen > rst_rise && rdata != value) begin
          $fatal(1, "write acknowledged after the reset not in effect: ack %t fall %t rise %t read %h value %h", seen, rst_fall, rst_rise, rdata, value);
        end
        if (rdata != value && rdata != 32'h0100_0000) begin
          $fatal(1, "ZSTEP_R is %h after a write and a reset", rdata);
        end
      end else begin
        if (old != 32'h1111_2222 && old != 32'h0100_0000) begin
          $fatal(1, "read across a reset gives %h", old);
        end
      end
    end

    // configuration reset across accesses, each write done once or not at all
    repeat (40) begin
      int offset;
      int changes_before;
      bit write;
      old = $urandom;
      write_reg(A_ZSTEP_D, old);
      value = $urandom;
      write = $urandom_range(1);
      offset = $urandom_range(12);
      changes_before = zstep_changes;
      issue(write, write ? A_ZSTEP_D : A_GAIN, value);
      repeat (offset) @(posedge cfg_clk);
      #0.3;
      cmd_go = 1'b0;
      // the first access after the reset, in the first cycle allowed
      cfg_reset(6 + $urandom_range(3), 1'b1, A_ZSTEP_D);
      finish_access(40);
      if (cmd_rdata !== zstep_d) begin
        $fatal(1, "first read after the reset gives %h", cmd_rdata);
      end
      if (zstep_d != old && zstep_d != value) begin
        $fatal(1, "ZSTEP_D is %h", zstep_d);
      end
      if (zstep_changes - changes_before > 1) begin
        $fatal(1, "write performed twice");
      end
    end

    // a held write cancelled by a configuration reset
    job_avail = 1'b1;
    det_len = 2000;
    repeat (20) @(posedge clk);
    old = zstep_d;
    issue(1'b1, A_ZSTEP_D, ~old);
    repeat (20) @(posedge cfg_clk);
    cfg_reset(6);
    job_avail = 1'b0;
    wait_idle();
    repeat (100) @(posedge clk);
    if (zstep_d != old || start_allowed != 1'b1) begin
      $fatal(1, "held write not cancelled");
    end
    expect_read(A_ZSTEP_D, old);

    // both resets, in either order of release
    repeat (30) begin
      bit write;
      write = $urandom_range(1);
      value = $urandom;
      issue(write, A_SHIFT, value);
      repeat ($urandom_range(30)) @(posedge clk);
      fork
        compute_reset(32 + $urandom_range(40));
        begin
          #($urandom_range(20));
          cmd_go = 1'b0;
          cfg_reset(6 + $urandom_range(6));
        end
      join
      repeat ($urandom_range(10)) @(posedge clk);
      access(1'b0, A_SHIFT, 32'h0, rdata);
      if (rdata != 32'h0c14 && rdata != (value & 32'h1f1f)) begin
        $fatal(1, "SHIFT is %h after both resets", rdata);
      end
      write_reg(A_ITER, 32'h5);
      expect_read(A_ITER, 32'h5);
    end

    // COUNT through 128 and 256 on both counters: det_done and sent pulsed
    // by the bench, in runs back to back and with gaps, read through the
    // port at each checkpoint and compared bit for bit
    begin
      int det_marks [10] = '{1, 64, 127, 128, 129, 200, 255, 256, 257, 300};
      int sent_marks [10] = '{2, 60, 126, 127, 128, 255, 256, 257, 300, 333};
      int det_total;
      int sent_total;
      int det_gap;
      int sent_gap;
      bit det_spaced;
      bit sent_spaced;
      logic [31:0] expected;

      job_avail = 1'b0;
      sent_on = 1'b0;
      wait_idle();
      repeat (5) @(posedge clk);
      compute_reset(32);
      repeat (20) @(posedge clk);
      det_total = 0;
      sent_total = 0;
      access(1'b0, A_COUNT, 32'h0, rdata);
      if (rdata !== 32'h0) begin
        $fatal(1, "counter test: COUNT %h after reset, expected 00000000", rdata);
      end
      foreach (det_marks[m]) begin
        // on the way to a checkpoint each input pulses either in every
        // cycle or with gaps of 1 to 5 cycles: det_done with gaps before
        // checkpoints 2, 5 and 8, sent before the odd ones
        det_spaced = m % 3 == 2;
        sent_spaced = m % 2 == 1;
        det_gap = 0;
        sent_gap = 0;
        while (det_total < det_marks[m] || sent_total < sent_marks[m]) begin
          @(negedge clk);
          det_kick = 1'b0;
          sent_kick = 1'b0;
          if (det_total < det_marks[m]) begin
            if (det_gap == 0) begin
              det_kick = 1'b1;
              det_total++;
              det_gap = det_spaced ? $urandom_range(5, 1) : 0;
            end else begin
              det_gap--;
            end
          end
          if (sent_total < sent_marks[m]) begin
            if (sent_gap == 0) begin
              sent_kick = 1'b1;
              sent_total++;
              sent_gap = sent_spaced ? $urandom_range(5, 1) : 0;
            end else begin
              sent_gap--;
            end
          end
        end
        @(negedge clk);
        det_kick = 1'b0;
        sent_kick = 1'b0;
        // the pulses reach the counters two edges later
        repeat (4) @(posedge clk);
        expected = {16'(sent_total), 16'(det_total)};
        access(1'b0, A_COUNT, 32'h0, rdata);
        if (rdata !== expected) begin
          $fatal(1, "counter test: COUNT %h after %0d det_done and %0d sent pulses, expected %h, bits %h differ", rdata, det_total, sent_total, expected, rdata ^ expected);
        end
      end
      $display("tb_regs: COUNT checked at %0d points up to %0d detections and %0d sent", $size(det_marks), det_total, sent_total);
    end

    $display("tb_regs: %0d acknowledges, %0d detections", acks, starts);
    if (checked == 0) begin
      $fatal(1, "one-access check: no transfer checked");
    end
    $display("tb_regs: one-access check passed on %0d transfers", checked);
    if (holdoff_failed != 0) begin
      $fatal(1, "start hold-off test: %0d misses", holdoff_failed);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
