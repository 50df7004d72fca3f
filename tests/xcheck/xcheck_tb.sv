`timescale 1ns/1ps

module xcheck_tb;

  // clocks and resets

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    forever begin
      #0.445 clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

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

  // stimulus

  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;
  int cycles = 30000;
  int errors = 0;
  longint cycle = 0;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("XCHECK FAIL: clk cycle %0d (%0t): %s", cycle, $realtime, what);
  endfunction

  // edges of each clock seen with its reset low
  int rst_edges = 0;
  int cfg_rst_edges = 0;

  always @(posedge clk) begin
    cycle++;
    rst_edges = rst_n ? rst_edges : rst_edges + 1;
  end

  always @(posedge cfg_clk) cfg_rst_edges = cfg_rst_n ? cfg_rst_edges : cfg_rst_edges + 1;

  // upstream sender, reset by rst_n
  int descs_sent = 0;
  int beats_sent = 0;
  int refined_words = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      desc_valid = 1'b0;
      patch_valid = 1'b0;
    end else begin
      if (desc_valid && desc_ready === 1'b1) descs_sent++;
      if (patch_valid && patch_ready === 1'b1) beats_sent++;
      if (!desc_valid || desc_ready === 1'b1) begin
        desc_valid = rand32() % 512 == 0;
        desc_data = rand32();
      end
      if (!patch_valid || patch_ready === 1'b1) begin
        patch_valid = rand32() % 8 != 0;
        patch_data = {rand32(), rand32()};
      end
    end
    if (rst_n && refined_valid === 1'b1 && refined_ready) refined_words++;
    refined_ready = rand32() % 4 != 0;
    fh_in_valid = rand32() % 4 != 0;
    for (int i = 0; i < 8; i++) fh_in_data[32 * i +: 32] = rand32();
  end

  // register requester, four-phase, reset by cfg_rst_n; after the setup
  // it writes only CTRL with HOLD clear, because a held write would wait
  // for a whole detection
  bit requests_on = 1'b0;
  int accesses = 0;

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_req = 1'b0;
    end else if (reg_req && reg_ack === 1'b1) begin
      reg_req = 1'b0;
      accesses++;
    end else if (requests_on && !reg_req && reg_ack === 1'b0 && rand32() % 4 == 0) begin
      reg_req = 1'b1;
      reg_write = rand32() % 4 == 0;
      reg_addr = reg_write ? 12'h000 : 12'(rand32() % 128);
      reg_wdata = 32'h0;
    end
  end

  // checks

  bit patch_ready_fell = 1'b0;
  bit ack_rose = 1'b0;

  function automatic void known(logic value, string name);
    if ($isunknown(value)) fail($sformatf("%s is %b", name, value));
  endfunction

  always @(negedge clk) begin
    if (rst_edges >= 4) begin
      known(desc_ready, "desc_ready");
      known(patch_ready, "patch_ready");
      known(refined_valid, "refined_valid");
      known(fh_out_valid, "fh_out_valid");
      if (rst_n && beats_sent > 0 && patch_ready === 1'b0) patch_ready_fell = 1'b1;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_edges >= 4) begin
      known(reg_ack, "reg_ack");
      if (reg_ack === 1'b1) ack_rose = 1'b1;
    end
  end

  // run

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // both resets from time 0, longer than their minimum
    fork
      begin
        repeat (40) @(negedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge cfg_clk);
        #0.5 cfg_rst_n = 1'b1;
      end
    join

    // the smallest CFAR scale confirms the peaks of random patches, so that words come out
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 12'h016;
    reg_wdata = 32'h0000_0001;
    wait (reg_req == 1'b0);
    requests_on = 1'b1;

    // each reset once more in mid-traffic
    while (cycle < cycles * 2 / 3) @(negedge clk);
    #0.1 rst_n = 1'b0;
    repeat (32) @(negedge clk);
    #0.1 rst_n = 1'b1;
    repeat (200) @(negedge cfg_clk);
    #0.5 cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    #0.5 cfg_rst_n = 1'b1;

    while (cycle < cycles) @(negedge clk);
    $display("xcheck: %0d clk cycles, %0d descriptors, %0d patch beats, %0d register accesses, %0d refined words",
             cycle, descs_sent, beats_sent, accesses, refined_words);

    // traffic that never came would leave the outputs untested
    if (descs_sent < 2 || beats_sent < 2048 || !patch_ready_fell || !ack_rose || accesses < 20 || refined_words == 0)
      fail("too little traffic: no slot filled, no register access or no refined word");
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
