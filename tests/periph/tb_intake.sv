`timescale 1ns / 1ps

module tb_intake;

  localparam int PATCHES = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst;
  logic        port_rst;
  logic        desc_valid = 1'b0;
  logic [31:0] desc_data = '0;
  logic        desc_ready;
  logic        patch_valid = 1'b0;
  logic [63:0] patch_data = '0;
  logic        patch_ready;
  logic        job_valid;
  logic [31:0] job_desc;
  logic        job_slot;
  logic        job_take = 1'b0;
  logic        slot_free = 1'b0;
  logic [7:0]  wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic [1:0]  slot_full;
  logic [1:0]  desc_count;

  always #0.5 clk = !clk;

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst(rst),
    .port_rst(port_rst)
  );

  rdr_intake dut (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .patch_valid(patch_valid),
    .patch_data(patch_data),
    .patch_ready(patch_ready),
    .job_valid(job_valid),
    .job_desc(job_desc),
    .job_slot(job_slot),
    .job_take(job_take),
    .slot_free(slot_free),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .slot_full(slot_full),
    .desc_count(desc_count)
  );

  function automatic logic [31:0] desc_word(int n);
    return 32'h5a00_0000 ^ (n * 32'h0001_0203) ^ 32'(n << 24);
  endfunction

  function automatic logic [63:0] beat_word(int n, int b);
    return {16'(n * 7 + 3), 16'(b), 16'(b ^ 16'h9c3a), 16'(n)};
  endfunction

  // echo banks as seen through the write port
  logic [63:0] bank [8][256];
  int          bank_writes;

  always @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (wr_en[j]) begin
        bank[j][wr_addr] <= wr_data;
        bank_writes <= bank_writes + 1;
      end
    end
    if ($countones(wr_en) > 1) begin
      $fatal(1, "two banks written in one cycle");
    end
  end

  // senders, restarted by the reset like the upstream block
  int  desc_sent;
  int  beats_sent;
  int  gap_percent = 30;
  bit  senders_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !senders_on) begin
      desc_valid <= 1'b0;
      patch_valid <= 1'b0;
      desc_sent <= 0;
      beats_sent <= 0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_sent <= desc_sent + 1;
      end
      if (patch_valid && patch_ready) begin
        beats_sent <= beats_sent + 1;
      end
      if (!desc_valid || desc_ready) begin
        int next_desc;
        next_desc = desc_sent + ((desc_valid && desc_ready) ? 1 : 0);
        desc_valid <= next_desc < PATCHES && $urandom_range(99) >= gap_percent;
        desc_data <= desc_word(next_desc);
      end
      if (!patch_valid || patch_ready) begin
        int next_beat;
        next_beat = beats_sent + ((patch_valid && patch_ready) ? 1 : 0);
        patch_valid <= next_beat < PATCHES * 1024 && $urandom_range(99) >= gap_percent;
        patch_data <= beat_word(next_beat / 1024, next_beat % 1024);
      end
    end
  end

  // core stand-in that takes each job, frees its slot and finishes
  int  jobs;
  bit  running;
  int  free_wait;
  int  done_wait;
  int  hold_off = 0;
  int  run_slot;

  always @(posedge clk) begin
    job_take <= 1'b0;
    slot_free <= 1'b0;
    if (rst !== 1'b0) begin
      jobs <= 0;
      running <= 1'b0;
    end else if (!running) begin
      if (job_valid && hold_off == 0 && !job_take) begin
        if (job_desc !== desc_word(jobs)) begin
          $fatal(1, "job %0d carries descriptor %h", jobs, job_desc);
        end
        if (job_slot !== 1'(jobs % 2)) begin
          $fatal(1, "job %0d in slot %0d", jobs, job_slot);
        end
        run_slot <= job_slot;
        job_take <= 1'b1;
        running <= 1'b1;
        free_wait <= $urandom_range(300, 2);
        done_wait <= $urandom_range(600, 2);
        jobs <= jobs + 1;
      end
    end else begin
      if (free_wait == 1) begin
        // the slot must still hold the whole patch when it is freed
        for (int b = 0; b < 1024; b++) begin
          if (bank[4 * run_slot + b / 256][b % 256] !== beat_word(jobs - 1, b)) begin
            $fatal(1, "job %0d beat %0d reads %h", jobs - 1, b, bank[4 * run_slot + b / 256][b % 256]);
          end
        end
        slot_free <= 1'b1;
      end
      if (free_wait > 0) begin
        free_wait <= free_wait - 1;
      end else if (done_wait > 0) begin
        done_wait <= done_wait - 1;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // link rules
  int held;

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      if (slot_full == 2'b11 && patch_ready) begin
        $fatal(1, "patch link ready with no free slot");
      end
      held = desc_sent - jobs;
      if (held > 2 || desc_count > 2) begin
        $fatal(1, "%0d descriptors held beyond the one in progress", held);
      end
    end
    if (rst && (desc_ready || patch_ready)) begin
      $fatal(1, "ready while the intake is in reset");
    end
  end

  // reset edges, with ready low from the 4th edge after the fall until at least
  // the 4th edge after the rise, and high again by the 8th
  task automatic pulse_reset(int low_cycles, real phase);
    bit desc_rose;
    bit patch_rose;
    #(phase);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= low_cycles; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (edge_count >= 4 && (desc_ready || patch_ready)) begin
        $fatal(1, "ready high at edge %0d after the reset fell", edge_count);
      end
    end
    #(phase);
    rst_n = 1'b1;
    desc_rose = 1'b0;
    patch_rose = 1'b0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (edge_count < 4 && (desc_ready || patch_ready)) begin
        $fatal(1, "ready high at edge %0d after the reset rose", edge_count);
      end
      desc_rose |= desc_ready;
      patch_rose |= patch_ready;
    end
    if (!desc_rose || !patch_rose) begin
      $fatal(1, "ready not risen 8 edges after the reset rose: %b %b", desc_rose, patch_rose);
    end
  endtask

  task automatic wait_jobs(int count);
    int watchdog;
    watchdog = 0;
    while (jobs < count) begin
      @(posedge clk);
      watchdog++;
      if (watchdog > 200000) begin
        $fatal(1, "only %0d jobs taken", jobs);
      end
    end
  endtask

  initial begin
    bank_writes = 0;
    for (int j = 0; j < 8; j++) begin
      for (int a = 0; a < 256; a++) begin
        bank[j][a] = '0;
      end
    end
    repeat (40) @(posedge clk);
    pulse_reset(34, 0.3);
    senders_on = 1'b1;

    // streaming at one beat a cycle into a free slot
    gap_percent = 0;
    hold_off = 1;
    repeat (4) @(posedge clk);
    begin
      int start_beats;
      start_beats = beats_sent;
      repeat (1000) @(posedge clk);
      if (beats_sent - start_beats < 999) begin
        $fatal(1, "only %0d beats in 1000 cycles", beats_sent - start_beats);
      end
    end

    // both slots fill and the link stops with no beat lost
    repeat (1200) @(posedge clk);
    if (slot_full != 2'b11 || beats_sent != 2048 || patch_ready) begin
      $fatal(1, "slots %b after %0d beats", slot_full, beats_sent);
    end
    if (desc_count != 2 || desc_ready) begin
      $fatal(1, "%0d descriptors held with ready %b", desc_count, desc_ready);
    end
    hold_off = 0;
    wait_jobs(PATCHES);

    // random gaps and a reset in the middle of a stream
    senders_on = 1'b0;
    pulse_reset(32, 0.7);
    gap_percent = 40;
    senders_on = 1'b1;
    wait_jobs(3);
    repeat ($urandom_range(500, 50)) @(posedge clk);
    pulse_reset(33, 0.2);
    wait_jobs(PATCHES);
    $display("tb_intake: %0d jobs, %0d beats written", jobs, bank_writes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
