`timescale 1ns / 1ps

module tb_outq;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst;
  logic        port_rst;
  logic        tgt_valid = 1'b0;
  logic [63:0] tgt_data = '0;
  logic        tgt_ready;
  logic        refined_valid;
  logic [63:0] refined_data;
  logic        refined_ready = 1'b0;
  logic        sent;
  logic [3:0]  count;

  always #0.5 clk = !clk;

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst(rst),
    .port_rst(port_rst)
  );

  rdr_outq dut (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(1'b0),
    .tgt_valid(tgt_valid),
    .tgt_data(tgt_data),
    .tgt_ready(tgt_ready),
    .refined_valid(refined_valid),
    .refined_data(refined_data),
    .refined_ready(refined_ready),
    .sent(sent),
    .count(count)
  );

  function automatic logic [63:0] word(int n);
    return {32'(n), 32'(n) ^ 32'hdead_beef};
  endfunction

  // producer, reset with the compute domain
  int pushed;
  int push_percent = 50;
  int ready_percent = 50;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      tgt_valid <= 1'b0;
      pushed <= 0;
    end else begin
      if (tgt_valid && tgt_ready) begin
        pushed <= pushed + 1;
      end
      if (!tgt_valid || tgt_ready) begin
        tgt_valid <= $urandom_range(99) < push_percent;
        tgt_data <= word(pushed + ((tgt_valid && tgt_ready) ? 1 : 0));
      end
    end
  end

  // consumer and link rules
  int   received;
  int   sent_count;
  logic last_valid;
  logic last_take;
  logic last_pending;

  always @(posedge clk) begin
    refined_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (sent !== (refined_valid && refined_ready)) begin
      $fatal(1, "sent does not follow the link");
    end
    if (refined_valid && refined_ready) begin
      if (refined_data !== word(received)) begin
        $fatal(1, "word %0d is %h", received, refined_data);
      end
      received <= received + 1;
      sent_count <= sent_count + 1;
    end
    if (count > 8) begin
      $fatal(1, "queue holds %0d", count);
    end
    if (count == 8 && tgt_ready) begin
      $fatal(1, "queue full and ready");
    end
    if (!port_rst && last_valid && !refined_valid && !last_take) begin
      $fatal(1, "refined_valid fell with no transfer");
    end
    if (!port_rst && last_take && last_pending && !refined_valid) begin
      $fatal(1, "gap on the link with words queued");
    end
    last_valid <= refined_valid;
    last_take <= refined_valid && refined_ready;
    last_pending <= count != 0;
    if (rst !== 1'b0) begin
      received <= 0;
    end
  end

  task automatic pulse_reset(int low_cycles, real phase);
    #(phase);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= low_cycles; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (edge_count >= 4 && refined_valid) begin
        $fatal(1, "refined_valid high at edge %0d after the reset fell", edge_count);
      end
    end
    #(phase);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count < 4; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (refined_valid) begin
        $fatal(1, "refined_valid high at edge %0d after the reset rose", edge_count);
      end
    end
  endtask

  task automatic run(int cycles, int push_rate, int ready_rate);
    push_percent = push_rate;
    ready_percent = ready_rate;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    received = 0;
    sent_count = 0;
    last_valid = 1'b0;
    last_take = 1'b0;
    last_pending = 1'b0;
    repeat (10) @(posedge clk);
    pulse_reset(32, 0.4);

    // fill to eight with the link stalled, then drain at full rate
    run(100, 100, 0);
    if (count != 8 || !refined_valid) begin
      $fatal(1, "stalled queue holds %0d", count);
    end
    run(200, 0, 100);
    if (received != 10) begin
      $fatal(1, "%0d words after the drain", received);
    end

    // back to back both ways, then random
    run(500, 100, 100);
    run(3000, 50, 50);
    run(2000, 80, 30);
    run(2000, 30, 80);

    // reset while words are queued and the link is stalled
    run(50, 100, 0);
    pulse_reset(33, 0.6);
    run(2000, 60, 60);
    $display("tb_outq: %0d words sent", sent_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
