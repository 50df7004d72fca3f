module rdr_core #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_valid,
  input  logic [31:0] job_desc,
  input  logic        job_slot,
  output logic        job_take,
  output logic        slot_free,
  input  logic        start_allowed,
  output logic        idle,
  output logic        det_done,
  output logic        echo_rd_ce,
  output logic [2:0]  echo_rd_bank,
  output logic [7:0]  echo_rd_addr,
  input  logic [63:0] echo_rd_data,
  output logic [1:0]  res_ce,
  output logic [1:0]  res_we,
  output logic [7:0]  res_addr0,
  output logic [7:0]  res_addr1,
  output logic [63:0] res_wdata0,
  output logic [63:0] res_wdata1,
  input  logic [63:0] res_rdata0,
  // R1 holds only map words, whose top 16 bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] res_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] zstep_d,
  input  logic [31:0] zstep_r,
  input  logic [4:0]  shift_c,
  input  logic [4:0]  shift_r,
  input  logic [15:0] gain,
  input  logic [31:0] floor_level,
  input  logic [3:0]  iter,
  input  logic [15:0] cfar_scale,
  input  logic        win_we,
  input  logic        win_sel,
  input  logic [4:0]  win_idx,
  input  logic [15:0] win_wdata,
  output logic [15:0] win_rdata,
  output logic        tgt_valid,
  output logic [63:0] tgt_data,
  input  logic        tgt_ready,
  input  logic        scan_en
);

  localparam logic [1:0] OWNER_ZOOM = 2'd0;
  localparam logic [1:0] OWNER_CLEAN = 2'd1;

  // read data registers
  logic [63:0] echo_data;
  logic [63:0] res_data0;
  logic [47:0] res_data1;

  always_ff @(posedge clk) begin
    echo_data <= echo_rd_data;
    res_data0 <= res_rdata0;
    res_data1 <= res_rdata1[47:0];
  end

  // sequencer
  logic [15:0] tag;
  logic [7:0]  centre_d;
  logic [7:0]  centre_r;
  logic        slot;
  logic        chirp_start;
  logic        range_start;
  logic        zoom_done;
  logic        echo_done;
  logic        clean_start;
  logic        clean_done;
  logic        cfar_start;
  logic        cfar_done;
  logic [1:0]  owner;
  logic        clean_active;

  rdr_seq u_seq (
    .clk           (clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_desc      (job_desc),
    .job_slot      (job_slot),
    .start_allowed (start_allowed),
    .job_take      (job_take),
    .slot_free     (slot_free),
    .idle          (idle),
    .det_done      (det_done),
    .tag           (tag),
    .centre_d      (centre_d),
    .centre_r      (centre_r),
    .slot          (slot),
    .chirp_start   (chirp_start),
    .range_start   (range_start),
    .zoom_done     (zoom_done),
    .echo_done     (echo_done),
    .clean_start   (clean_start),
    .clean_done    (clean_done),
    .cfar_start    (cfar_start),
    .cfar_done     (cfar_done),
    .owner         (owner),
    .clean_active  (clean_active)
  );

  // zoom engine
  logic        zoom_r0_ce;
  logic        zoom_r0_we;
  logic [7:0]  zoom_r0_addr;
  logic [63:0] zoom_r0_wdata;
  logic        zoom_r1_we;
  logic [7:0]  zoom_r1_addr;
  logic [63:0] zoom_r1_wdata;
  logic        map_valid;
  logic [7:0]  map_addr;
  logic [23:0] map_i;
  logic [23:0] map_q;

  rdr_zoom #(
    .LANES (LANES)
  ) u_zoom (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start_chirp  (chirp_start),
    .start_range  (range_start),
    .slot         (slot),
    .centre_d     (centre_d),
    .centre_r     (centre_r),
    .zstep_d      (zstep_d),
    .zstep_r      (zstep_r),
    .shift_c      (shift_c),
    .shift_r      (shift_r),
    .done         (zoom_done),
    .echo_done    (echo_done),
    .echo_rd_ce   (echo_rd_ce),
    .echo_rd_bank (echo_rd_bank),
    .echo_rd_addr (echo_rd_addr),
    .echo_data    (echo_data),
    .r0_ce        (zoom_r0_ce),
    .r0_we        (zoom_r0_we),
    .r0_addr      (zoom_r0_addr),
    .r0_wdata     (zoom_r0_wdata),
    .r0_data      (res_data0),
    .r1_we        (zoom_r1_we),
    .r1_addr      (zoom_r1_addr),
    .r1_wdata     (zoom_r1_wdata),
    .map_valid    (map_valid),
    .map_addr     (map_addr),
    .map_i        (map_i),
    .map_q        (map_q)
  );

  // CLEAN engine
  logic [1:0]  clean_ce;
  logic [1:0]  clean_we;
  logic [7:0]  clean_addr0;
  logic [7:0]  clean_addr1;
  logic [63:0] clean_wdata;
  logic [3:0]  target_count;
  logic        final_bank;
  logic        sq_valid;
  logic        sq_max;
  logic [7:0]  sq_addr;
  logic [23:0] sq_i;
  logic [23:0] sq_q;
  logic        pow_valid;
  logic [31:0] pow_hi;
  logic        rec_we;
  logic [2:0]  rec_idx;
  logic [3:0]  rec_m;
  logic [3:0]  rec_k;
  logic [36:0] rec_pw;

  rdr_clean u_clean (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .win_we      (win_we),
    .win_sel     (win_sel),
    .win_idx     (win_idx),
    .win_wdata   (win_wdata),
    .win_rdata   (win_rdata),
    .active      (clean_active),
    .max_clear   (range_start),
    .start       (clean_start),
    .iter        (iter),
    .gain        (gain),
    .floor_level (floor_level),
    .done        (clean_done),
    .count       (target_count),
    .final_bank  (final_bank),
    .res_ce      (clean_ce),
    .res_we      (clean_we),
    .res_addr0   (clean_addr0),
    .res_addr1   (clean_addr1),
    .res_wdata   (clean_wdata),
    .res_data0   (res_data0[47:0]),
    .res_data1   (res_data1),
    .sq_valid    (sq_valid),
    .sq_max      (sq_max),
    .sq_addr     (sq_addr),
    .sq_i        (sq_i),
    .sq_q        (sq_q),
    .pow_valid   (pow_valid),
    .pow_hi      (pow_hi),
    .rec_we      (rec_we),
    .rec_idx     (rec_idx),
    .rec_m       (rec_m),
    .rec_k       (rec_k),
    .rec_pw      (rec_pw)
  );

  // CFAR confirm
  logic [1:0]  cfar_ce;
  logic [7:0]  cfar_addr;
  logic        cfar_sq_valid;
  logic [23:0] cfar_sq_i;
  logic [23:0] cfar_sq_q;

  rdr_cfar u_cfar (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rec_we     (rec_we),
    .rec_idx    (rec_idx),
    .rec_m      (rec_m),
    .rec_k      (rec_k),
    .rec_pw     (rec_pw),
    .start      (cfar_start),
    .count      (target_count),
    .bank       (final_bank),
    .cfar_scale (cfar_scale),
    .tag        (tag),
    .done       (cfar_done),
    .res_ce     (cfar_ce),
    .res_addr   (cfar_addr),
    .res_data0  (res_data0[47:0]),
    .res_data1  (res_data1),
    .sq_valid   (cfar_sq_valid),
    .sq_i       (cfar_sq_i),
    .sq_q       (cfar_sq_q),
    .pow_valid  (pow_valid),
    .pow_hi     (pow_hi),
    .tgt_valid  (tgt_valid),
    .tgt_data   (tgt_data),
    .tgt_ready  (tgt_ready)
  );

  // squarer feed
  // the range pass feeds its cells to the running maximum, and CFAR borrows
  // the squarer for its ring cells
  assign sq_valid = owner == OWNER_ZOOM ? map_valid : cfar_sq_valid;
  assign sq_max = owner == OWNER_ZOOM;
  assign sq_addr = map_addr;
  assign sq_i = owner == OWNER_ZOOM ? map_i : cfar_sq_i;
  assign sq_q = owner == OWNER_ZOOM ? map_q : cfar_sq_q;

  // residual bank ports
  always_comb begin
    case (owner)
      OWNER_ZOOM: begin
        res_ce     = {zoom_r1_we, zoom_r0_ce};
        res_we     = {zoom_r1_we, zoom_r0_we};
        res_addr0  = zoom_r0_addr;
        res_addr1  = zoom_r1_addr;
        res_wdata0 = zoom_r0_wdata;
        res_wdata1 = zoom_r1_wdata;
      end
      OWNER_CLEAN: begin
        res_ce     = clean_ce;
        res_we     = clean_we;
        res_addr0  = clean_addr0;
        res_addr1  = clean_addr1;
        res_wdata0 = clean_wdata;
        res_wdata1 = clean_wdata;
      end
      default: begin
        res_ce     = cfar_ce;
        res_we     = 2'b00;
        res_addr0  = cfar_addr;
        res_addr1  = cfar_addr;
        res_wdata0 = clean_wdata;
        res_wdata1 = clean_wdata;
      end
    endcase
  end

endmodule
