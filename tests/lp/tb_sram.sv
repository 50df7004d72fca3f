`timescale 1ns / 1ps

module tb_sram;

  localparam int NONE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;
  localparam int OTHER = 3;

  logic             clk = 1'b0;
  logic             scan_en = 1'b0;
  logic [1:0]       write_en = '0;
  logic [7:0]       write_addr = '0;
  logic [63:0]      write_data = '0;
  logic             read_ce = 1'b0;
  logic             read_bank = 1'b0;
  logic [7:0]       read_addr = '0;

  logic [1:0]       ce;
  logic [1:0]       we;
  logic [1:0][7:0]  addr;
  logic [1:0][63:0] rdata;
  logic             read_bank_d1 = 1'b0;
  logic             read_bank_d2 = 1'b0;
  logic [63:0]      read_data;

  always #0.5 clk = !clk;

  // echo bank ports
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      ce[j] = write_en[j] | (read_ce & (read_bank == j));
      we[j] = write_en[j];
      addr[j] = write_en[j] ? write_addr : read_addr;
    end
  end

  sram_256x64 dut0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce[0]),
    .we(we[0]),
    .addr(addr[0]),
    .wdata(write_data),
    .rdata(rdata[0])
  );

  sram_256x64 dut1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce[1]),
    .we(we[1]),
    .addr(addr[1]),
    .wdata(write_data),
    .rdata(rdata[1])
  );

  // read data of the bank read two cycles before
  always @(posedge clk) begin
    read_bank_d1 <= read_bank;
    read_bank_d2 <= read_bank_d1;
  end
  assign read_data = rdata[read_bank_d2];

  int errors = 0;
  int cycle = 0;
  logic checking = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    errors++;
    if (errors >= 10) begin
      $fatal(1, "BENCH FAIL: %0d errors, stopping", errors);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // macro clock edges per cycle
  int unsigned edges0 = 0;
  int unsigned edges1 = 0;
  int unsigned seen0 = 0;
  int unsigned seen1 = 0;
  logic [1:0]  edges_expected = '0;
  logic [1:0]  edges_ce_q = '0;
  logic        edges_checking = 1'b0;
  logic        edges_scan = 1'b0;
  int          shift_cycles = 0;
  int          idle_edge_cycles = 0;

  always @(posedge dut0.u_mem.clk) edges0++;
  always @(posedge dut1.u_mem.clk) edges1++;

  always @(posedge clk) begin
    edges_expected <= {dut1.ce_q, dut0.ce_q} | {2{scan_en}};
    edges_ce_q <= {dut1.ce_q, dut0.ce_q};
    edges_checking <= checking;
    edges_scan <= scan_en;
  end

  always @(negedge clk) begin
    if (edges_checking) begin
      if (edges0 - seen0 != {31'd0, edges_expected[0]}) begin
        fail($sformatf("edge count: bank 0 macro clocked %0d times at the end of cycle %0d, expected %0d (ce_q %b, scan_en %b)",
                       edges0 - seen0, cycle - 1, edges_expected[0], edges_ce_q[0], edges_scan));
      end
      if (edges1 - seen1 != {31'd0, edges_expected[1]}) begin
        fail($sformatf("edge count: bank 1 macro clocked %0d times at the end of cycle %0d, expected %0d (ce_q %b, scan_en %b)",
                       edges1 - seen1, cycle - 1, edges_expected[1], edges_ce_q[1], edges_scan));
      end
      if (edges_scan) begin
        shift_cycles++;
      end else begin
        idle_edge_cycles += 2 - edges_expected[0] - edges_expected[1];
      end
    end
    seen0 = edges0;
    seen1 = edges1;
  end

  // ce_q is ce one cycle later
  logic [1:0] ce_previous = '0;

  always @(posedge clk) begin
    ce_previous <= ce;
    if (checking) begin
      if (dut0.ce_q !== ce_previous[0]) begin
        fail($sformatf("ce_q: bank 0 ce_q is %b in cycle %0d, ce was %b", dut0.ce_q, cycle, ce_previous[0]));
      end
      if (dut1.ce_q !== ce_previous[1]) begin
        fail($sformatf("ce_q: bank 1 ce_q is %b in cycle %0d, ce was %b", dut1.ce_q, cycle, ce_previous[1]));
      end
    end
  end

  // registers load on ce
  logic [1:0]       load_ce = '0;
  logic [1:0]       load_we = '0;
  logic [1:0][7:0]  load_addr = '0;
  logic [63:0]      load_wdata = '0;
  logic [1:0]       held_we = '0;
  logic [1:0][7:0]  held_addr = '0;
  logic [1:0][63:0] held_wdata = '0;
  logic             load_checking = 1'b0;
  int               reg_loads_checked = 0;
  int               reg_holds_checked = 0;

  always @(negedge clk) begin
    logic [1:0]       now_we;
    logic [1:0][7:0]  now_addr;
    logic [1:0][63:0] now_wdata;
    logic             expect_we;
    logic [7:0]       expect_addr;
    logic [63:0]      expect_wdata;

    now_we = {dut1.we_q, dut0.we_q};
    now_addr = {dut1.addr_q, dut0.addr_q};
    now_wdata = {dut1.wdata_q, dut0.wdata_q};
    if (load_checking) begin
      for (int j = 0; j < 2; j++) begin
        expect_we = load_ce[j] ? load_we[j] : held_we[j];
        expect_addr = load_ce[j] ? load_addr[j] : held_addr[j];
        expect_wdata = load_ce[j] ? load_wdata : held_wdata[j];
        if (load_ce[j]) begin
          reg_loads_checked++;
        end else begin
          reg_holds_checked++;
        end
        if (now_we[j] !== expect_we || now_addr[j] !== expect_addr || now_wdata[j] !== expect_wdata) begin
          fail($sformatf("register load: bank %0d we_q %b addr_q %h wdata_q %h after the end of cycle %0d (ce %b, scan_en 0), expected %b %h %h",
                         j, now_we[j], now_addr[j], now_wdata[j], cycle - 1, load_ce[j],
                         expect_we, expect_addr, expect_wdata));
        end
      end
    end

    // this cycle's inputs
    load_checking = checking && !scan_en;
    load_ce = ce;
    load_we = we;
    load_addr = addr;
    load_wdata = write_data;
    held_we = now_we;
    held_addr = now_addr;
    held_wdata = now_wdata;
  end

  // reference model and read data
  typedef struct {
    int          kind;
    logic [7:0]  addr;
    logic [63:0] word;
    int          cycle;
  } request_t;

  logic [63:0] model [2][256];
  logic        known [2][256];
  request_t    stage1 [2];
  request_t    stage2 [2];
  logic        scan1 = 1'b0;
  logic        read1 = 1'b0;
  logic        read2 = 1'b0;
  int          last_kind [2];
  logic [63:0] last_word [2];
  int          last_cycle [2];
  logic        previous_read = 1'b0;
  logic        previous_bank = 1'b0;
  logic [1:0]  previous_write = '0;
  logic [7:0]  previous_write_addr = '0;
  int          gap = 0;

  int reads_checked = 0;
  int holds_checked = 0;
  int back_to_back = 0;
  int bank_changes = 0;
  int read_after_write = 0;
  int writes = 0;
  logic [15:0] gaps_seen = '0;

  initial begin
    for (int j = 0; j < 2; j++) begin
      for (int a = 0; a < 256; a++) begin
        known[j][a] = 1'b0;
      end
      stage1[j] = '{NONE, 8'd0, 64'd0, 0};
      stage2[j] = '{NONE, 8'd0, 64'd0, 0};
      last_kind[j] = NONE;
      last_word[j] = '0;
      last_cycle[j] = 0;
    end
  end

  always @(posedge clk) begin
    request_t current [2];
    logic     scan_now;

    // rdata now shows the macro's last edge, at the end of the previous cycle
    for (int j = 0; j < 2; j++) begin
      if (stage2[j].kind != NONE) begin
        last_kind[j] = stage2[j].kind;
        last_word[j] = stage2[j].word;
        last_cycle[j] = stage2[j].cycle;
        if (stage2[j].kind == READ && checking) begin
          reads_checked++;
          if (read_data !== stage2[j].word) begin
            fail($sformatf("read data: bank %0d address %h read in cycle %0d, got %h in cycle %0d, expected %h",
                           j, stage2[j].addr, stage2[j].cycle, read_data, cycle, stage2[j].word));
          end
        end
      end else begin
        if (scan1) begin
          last_kind[j] = NONE;
        end
        if (last_kind[j] == READ && checking) begin
          holds_checked++;
          if (rdata[j] !== last_word[j]) begin
            fail($sformatf("hold: bank %0d rdata is %h in cycle %0d, expected %h read in cycle %0d",
                           j, rdata[j], cycle, last_word[j], last_cycle[j]));
          end
        end
      end
    end

    // requests of the cycle now ending
    scan_now = scan_en;
    for (int j = 0; j < 2; j++) begin
      current[j] = '{NONE, addr[j], 64'd0, cycle};
      if (ce[j]) begin
        if (we[j]) begin
          model[j][addr[j]] = write_data;
          known[j][addr[j]] = 1'b1;
          current[j].kind = WRITE;
          writes++;
        end else if (known[j][addr[j]] && !scan_now) begin
          current[j].kind = READ;
          current[j].word = model[j][addr[j]];
        end else begin
          current[j].kind = OTHER;
        end
      end
    end

    // coverage
    if (checking && !scan_now) begin
      if (read_ce) begin
        if (previous_read) begin
          back_to_back++;
          if (previous_bank != read_bank) begin
            bank_changes++;
          end
        end
        if (previous_write[read_bank] && previous_write_addr == read_addr) begin
          read_after_write++;
        end
        if (gap > 0 && gap < 16) begin
          gaps_seen[gap] = 1'b1;
        end
      end
      gap = (read_ce || write_en != 2'b00) ? 0 : gap + 1;
    end
    previous_read = read_ce;
    previous_bank = read_bank;
    previous_write = write_en;
    previous_write_addr = write_addr;

    stage2 = stage1;
    stage1 = current;
    scan1 = scan_now;
  end

  // stimulus, driven just after the edge
  task automatic present(input logic [1:0] wen, input logic [7:0] waddr, input logic [63:0] wdata,
                         input logic ren, input logic rbank, input logic [7:0] raddr);
    write_en = wen;
    write_addr = waddr;
    write_data = wdata;
    read_ce = ren;
    read_bank = rbank;
    read_addr = raddr;
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) present(2'b00, $urandom, random_word(), 1'b0, $urandom, $urandom);
  endtask

  task automatic write(input logic bank, input logic [7:0] address, input logic [63:0] word);
    present(bank ? 2'b10 : 2'b01, address, word, 1'b0, $urandom, $urandom);
  endtask

  task automatic read(input logic bank, input logic [7:0] address);
    present(2'b00, $urandom, random_word(), 1'b1, bank, address);
  endtask

  task automatic write_read(input logic write_bank, input logic [7:0] waddr, input logic [63:0] word,
                            input logic [7:0] raddr);
    present(write_bank ? 2'b10 : 2'b01, waddr, word, 1'b1, !write_bank, raddr);
  endtask

  task automatic random_traffic(input int cycles, input logic shift);
    int          done;
    logic        do_read;
    logic        do_write;
    logic        rbank;
    logic        wbank;
    logic [7:0]  raddr;
    logic [7:0]  waddr;
    logic        last_wbank;
    logic [7:0]  last_waddr;
    int          length;
    done = 0;
    last_wbank = 1'b0;
    last_waddr = '0;
    while (done < cycles) begin
      if ($urandom_range(99) < 15) begin
        length = $urandom_range(1, 12);
        idle(length);
        done += length;
      end else begin
        do_write = !shift && $urandom_range(99) < 35;
        do_read = !do_write || $urandom_range(99) < 60;
        if (do_read && $urandom_range(3) == 0) begin
          rbank = last_wbank;
          raddr = last_waddr;
        end else begin
          rbank = $urandom;
          raddr = $urandom;
        end
        wbank = do_read ? !rbank : 1'($urandom);
        waddr = $urandom_range(3) == 0 ? raddr : 8'($urandom);
        if (do_write) begin
          last_wbank = wbank;
          last_waddr = waddr;
        end
        present(do_write ? (wbank ? 2'b10 : 2'b01) : 2'b00, waddr, random_word(), do_read, rbank, raddr);
        done++;
      end
    end
  endtask

  initial begin
    logic [7:0]  address;

    @(posedge clk);
    #0.1;
    idle(4);
    checking = 1'b1;
    idle(2);

    // fill both banks
    for (int j = 0; j < 2; j++) begin
      for (int a = 0; a < 256; a++) begin
        write(j[0], a[7:0], random_word());
      end
    end
    idle(3);

    // back-to-back reads
    for (int a = 0; a < 16; a++) begin
      read(1'b0, 8'(a * 7));
    end
    idle(5);

    // bank change every cycle
    for (int i = 0; i < 32; i++) begin
      read(i[0], $urandom);
    end
    idle(3);

    // write then read, read then write
    address = $urandom;
    write(1'b1, address, random_word());
    read(1'b1, address);
    read(1'b1, address);
    idle(2);
    read(1'b0, address);
    write(1'b0, address, random_word());
    read(1'b0, address);
    idle(3);
    for (int i = 0; i < 16; i++) begin
      address = $urandom;
      write_read(i[0], address, random_word(), address);
      read(i[0], address);
    end
    idle(2);

    // idle gaps of each length
    for (int g = 0; g <= 12; g++) begin
      read($urandom, $urandom);
      idle(g);
    end
    for (int g = 12; g >= 1; g--) begin
      write($urandom, $urandom, random_word());
      read($urandom, $urandom);
      idle(g);
    end

    random_traffic(2000, 1'b0);

    // shift mode
    idle(2);
    scan_en = 1'b1;
    random_traffic(40, 1'b1);
    scan_en = 1'b0;
    idle(3);

    random_traffic(500, 1'b0);
    idle(4);

    $display("tb_sram: %0d reads, %0d holds, %0d writes, %0d back-to-back, %0d bank changes, %0d read after write, gaps %b, %0d idle macro cycles, %0d shift cycles, %0d register loads, %0d register holds",
             reads_checked, holds_checked, writes, back_to_back, bank_changes, read_after_write, gaps_seen,
             idle_edge_cycles, shift_cycles, reg_loads_checked, reg_holds_checked);
    if (reads_checked < 1000 || holds_checked < 500 || back_to_back < 200 || bank_changes < 100
        || read_after_write < 20 || gaps_seen[12:1] != '1 || idle_edge_cycles < 500 || shift_cycles < 40) begin
      fail("coverage: too few cases");
    end
    if (reg_loads_checked < 1000 || reg_holds_checked < 1000) begin
      fail("coverage: too few register checks");
    end
    if (errors > 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
