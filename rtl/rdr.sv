module rdr #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         desc_valid,
  input  logic [31:0]  desc_data,
  output logic         desc_ready,
  input  logic         patch_valid,
  input  logic [63:0]  patch_data,
  output logic         patch_ready,
  output logic         refined_valid,
  output logic [63:0]  refined_data,
  input  logic         refined_ready,
  input  logic         fh_in_valid,
  input  logic [255:0] fh_in_data,
  output logic         fh_out_valid,
  output logic [255:0] fh_out_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // the chains are stitched by the layout flow
  assign scan_out = 16'd0;

  // resets
  logic rst;
  logic port_rst;
  logic cfg_rst;
  logic cfg_port_rst;

  reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst),
    .port_rst(port_rst)
  );

  reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst(cfg_rst),
    .port_rst(cfg_port_rst)
  );

  // intake
  logic        job_valid;
  logic [31:0] job_desc;
  logic        job_slot;
  logic        job_take;
  logic        slot_free;
  logic [7:0]  wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic [1:0]  slot_full;
  logic [1:0]  desc_count;

  rdr_intake u_intake (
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

  // echo banks
  logic        echo_rd_ce;
  logic [2:0]  echo_rd_bank;
  logic [7:0]  echo_rd_addr;
  logic [63:0] echo_rd_data;
  logic [7:0]  echo_ce;
  logic [7:0]  echo_addr [8];
  logic [63:0] echo_rdata [8];
  logic [2:0]  rd_bank_d1;
  logic [2:0]  rd_bank_d2;

  for (genvar j = 0; j < 8; j++) begin : g_echo_join
    assign echo_ce[j] = wr_en[j] || (echo_rd_ce && echo_rd_bank == 3'(j));
    assign echo_addr[j] = wr_en[j] ? wr_addr : echo_rd_addr;
  end

  sram_256x64 u_echo0 (
    .clk(clk),
    .ce(echo_ce[0]),
    .we(wr_en[0]),
    .addr(echo_addr[0]),
    .wdata(wr_data),
    .rdata(echo_rdata[0])
  );

  sram_256x64 u_echo1 (
    .clk(clk),
    .ce(echo_ce[1]),
    .we(wr_en[1]),
    .addr(echo_addr[1]),
    .wdata(wr_data),
    .rdata(echo_rdata[1])
  );

  sram_256x64 u_echo2 (
    .clk(clk),
    .ce(echo_ce[2]),
    .we(wr_en[2]),
    .addr(echo_addr[2]),
    .wdata(wr_data),
    .rdata(echo_rdata[2])
  );

  sram_256x64 u_echo3 (
    .clk(clk),
    .ce(echo_ce[3]),
    .we(wr_en[3]),
    .addr(echo_addr[3]),
    .wdata(wr_data),
    .rdata(echo_rdata[3])
  );

  sram_256x64 u_echo4 (
    .clk(clk),
    .ce(echo_ce[4]),
    .we(wr_en[4]),
    .addr(echo_addr[4]),
    .wdata(wr_data),
    .rdata(echo_rdata[4])
  );

  sram_256x64 u_echo5 (
    .clk(clk),
    .ce(echo_ce[5]),
    .we(wr_en[5]),
    .addr(echo_addr[5]),
    .wdata(wr_data),
    .rdata(echo_rdata[5])
  );

  sram_256x64 u_echo6 (
    .clk(clk),
    .ce(echo_ce[6]),
    .we(wr_en[6]),
    .addr(echo_addr[6]),
    .wdata(wr_data),
    .rdata(echo_rdata[6])
  );

  sram_256x64 u_echo7 (
    .clk(clk),
    .ce(echo_ce[7]),
    .we(wr_en[7]),
    .addr(echo_addr[7]),
    .wdata(wr_data),
    .rdata(echo_rdata[7])
  );

  always_ff @(posedge clk) begin
    rd_bank_d1 <= echo_rd_bank;
    rd_bank_d2 <= rd_bank_d1;
  end

  assign echo_rd_data = echo_rdata[rd_bank_d2];

  // core and residual banks
  logic [1:0]  res_ce;
  logic [1:0]  res_we;
  logic [7:0]  res_addr0;
  logic [7:0]  res_addr1;
  logic [63:0] res_wdata0;
  logic [63:0] res_wdata1;
  logic [63:0] res_rdata0;
  logic [63:0] res_rdata1;
  logic        start_allowed;
  logic        idle;
  logic        det_done;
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
  logic        tgt_valid;
  logic [63:0] tgt_data;
  logic        tgt_ready;

  rdr_core #(
    .LANES(LANES)
  ) u_core (
    .clk(clk),
    .rst(rst),
    .job_valid(job_valid),
    .job_desc(job_desc),
    .job_slot(job_slot),
    .job_take(job_take),
    .slot_free(slot_free),
    .start_allowed(start_allowed),
    .idle(idle),
    .det_done(det_done),
    .echo_rd_ce(echo_rd_ce),
    .echo_rd_bank(echo_rd_bank),
    .echo_rd_addr(echo_rd_addr),
    .echo_rd_data(echo_rd_data),
    .res_ce(res_ce),
    .res_we(res_we),
    .res_addr0(res_addr0),
    .res_addr1(res_addr1),
    .res_wdata0(res_wdata0),
    .res_wdata1(res_wdata1),
    .res_rdata0(res_rdata0),
    .res_rdata1(res_rdata1),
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
    .win_rdata(win_rdata),
    .tgt_valid(tgt_valid),
    .tgt_data(tgt_data),
    .tgt_ready(tgt_ready),
    .scan_en(scan_en)
  );

  sram_256x64 u_res0 (
    .clk(clk),
    .ce(res_ce[0]),
    .we(res_we[0]),
    .addr(res_addr0),
    .wdata(res_wdata0),
    .rdata(res_rdata0)
  );

  sram_256x64 u_res1 (
    .clk(clk),
    .ce(res_ce[1]),
    .we(res_we[1]),
    .addr(res_addr1),
    .wdata(res_wdata1),
    .rdata(res_rdata1)
  );

  // output queue
  logic       sent;
  logic [3:0] outq_count;

  rdr_outq u_outq (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .scan_en(scan_en),
    .tgt_valid(tgt_valid),
    .tgt_data(tgt_data),
    .tgt_ready(tgt_ready),
    .refined_valid(refined_valid),
    .refined_data(refined_data),
    .refined_ready(refined_ready),
    .sent(sent),
    .count(outq_count)
  );

  // registers and their port
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  rdr_cfg_port u_cfg_port (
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

  // fronthaul pass-through
  rdr_passthru u_passthru (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(fh_in_valid),
    .in_data(fh_in_data),
    .out_valid(fh_out_valid),
    .out_data(fh_out_data)
  );

endmodule
