module rdr_outq (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,
  input  logic        tgt_valid,
  input  logic [63:0] tgt_data,
  output logic        tgt_ready,
  output logic        refined_valid,
  output logic [63:0] refined_data,
  input  logic        refined_ready,
  output logic        sent,
  output logic [3:0]  count
);

  logic        push;
  logic        pop;
  logic        load;
  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic        filled;
  logic [63:0] entry [8];

  assign push = tgt_valid && tgt_ready;

  // queue entries, each behind its own clock gate
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk(clk),
      .en(push && wr_ptr[2:0] == 3'(i)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= tgt_data;
    end

    assign entry[i] = word;
  end

  // refined_ready loads the head in the same cycle the current word leaves
  assign load = !refined_valid || refined_ready;
  assign pop = load && filled;
  assign sent = refined_valid && refined_ready;

  // the pointers carry a wrap bit and give the count, to keep the late
  // refined_ready out of it
  assign count = wr_ptr - rd_ptr;
  assign filled = wr_ptr != rd_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      tgt_ready <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, push};
      rd_ptr <= pop ? rd_ptr + 4'd1 : rd_ptr;
      tgt_ready <= pop || count + {3'd0, push} != 4'd8;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (port_rst) begin
      refined_valid <= 1'b0;
    end else if (load) begin
      refined_valid <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      refined_data <= entry[rd_ptr[2:0]];
    end
  end

endmodule
