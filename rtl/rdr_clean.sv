module rdr_clean (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        win_we,
  input  logic        win_sel,
  input  logic [4:0]  win_idx,
  input  logic [15:0] win_wdata,
  output logic [15:0] win_rdata,
  input  logic        active,
  input  logic        max_clear,
  input  logic        start,
  input  logic [3:0]  iter,
  input  logic [15:0] gain,
  input  logic [31:0] floor_level,
  output logic        done,
  output logic [3:0]  count,
  output logic        final_bank,
  output logic [1:0]  res_ce,
  output logic [1:0]  res_we,
  output logic [7:0]  res_addr0,
  output logic [7:0]  res_addr1,
  output logic [63:0] res_wdata,
  input  logic [47:0] res_data0,
  input  logic [47:0] res_data1,
  input  logic        sq_valid,
  input  logic        sq_max,
  input  logic [7:0]  sq_addr,
  input  logic [23:0] sq_i,
  input  logic [23:0] sq_q,
  output logic        pow_valid,
  output logic [31:0] pow_hi,
  output logic        rec_we,
  output logic [2:0]  rec_idx,
  output logic [3:0]  rec_m,
  output logic [3:0]  rec_k,
  output logic [36:0] rec_pw
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DECIDE,
    SCAN
  } state_t;

  state_t state;

  // window tables
  // the tables are registers of the register map, so they reset to zero and
  // their clock runs during reset
  logic        win_clk;
  logic [15:0] win_r [32];
  logic [15:0] win_d [32];

  clock_gate u_win_gate (
    .clk     (clk),
    .en      (win_we | rst),
    .test_en (scan_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge win_clk) begin
    if (rst) begin
      for (int i = 0; i < 32; i++) begin
        win_r[i] <= '0;
        win_d[i] <= '0;
      end
    end else if (win_we) begin
      if (win_sel) begin
        win_d[win_idx] <= win_wdata;
      end else begin
        win_r[win_idx] <= win_wdata;
      end
    end
  end

  assign win_rdata = win_sel ? win_d[win_idx] : win_r[win_idx];

  // datapath clock
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active | state != IDLE),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // iteration control
  logic [7:0] cell_addr;
  logic [3:0] limit;
  logic       src_bank;
  logic       stop;
  logic       busy;
  logic       capture;
  logic       issue;

  assign limit = iter[3] ? 4'd8 : iter;
  assign issue = state == SCAN;
  assign capture = state == WAIT && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      cell_addr <= '0;
      count     <= '0;
      src_bank  <= 1'b1;
      done      <= 1'b0;
      rec_we    <= 1'b0;
    end else begin
      done   <= 1'b0;
      rec_we <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            count <= '0;
          end
        end
        WAIT: begin
          if (!busy) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (stop) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state     <= SCAN;
            cell_addr <= '0;
            src_bank  <= ~count[0];
            rec_we    <= 1'b1;
            count     <= count + 4'd1;
          end
        end
        SCAN: begin
          cell_addr <= cell_addr + 8'd1;
          if (cell_addr == 8'hFF) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // the map after n subtractions is in R1 when n is even
  assign final_bank = ~count[0];

  // rounding
  function automatic logic [15:0] round_sat16(input logic signed [31:0] value);
    logic signed [17:0] rounded;
    rounded = {value[31], value[31:15]} + {17'd0, value[14] & (|value[13:0] | value[15])};
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      return rounded[15:0];
    end
    return {rounded[17], {15{~rounded[17]}}};
  endfunction

  function automatic logic [23:0] round_sat24(input logic signed [40:0] value);
    logic signed [25:0] rounded;
    rounded = value[40:15] + {25'd0, value[14] & (|value[13:0] | value[15])};
    if (rounded[25:23] == 3'b000 || rounded[25:23] == 3'b111) begin
      return rounded[23:0];
    end
    return {rounded[25], {23{~rounded[25]}}};
  endfunction

  // peak capture
  logic [55:0] max_key;
  logic [23:0] max_i;
  logic [23:0] max_q;
  logic [3:0]  peak_m;
  logic [3:0]  peak_k;
  logic [36:0] peak_pw;
  logic [23:0] peak_i;
  logic [23:0] peak_q;

  always_ff @(posedge gclk) begin
    if (capture) begin
      peak_m  <= ~max_key[7:4];
      peak_k  <= ~max_key[3:0];
      peak_pw <= max_key[55:19];
      peak_i  <= max_i;
      peak_q  <= max_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop <= 1'b0;
    end else if (capture) begin
      stop <= max_key[55:24] < floor_level || count == limit;
    end
  end

  assign rec_idx = 3'(count - 4'd1);
  assign rec_m = peak_m;
  assign rec_k = peak_k;
  assign rec_pw = peak_pw;

  // peak coefficient
  // the peak holds for the whole iteration, so this pipeline runs freely and
  // settles before the first cell needs it, and the gain is registered here
  // because it comes from the far side of the block
  logic signed [15:0] gain_s;
  logic signed [8:0]  gain_byte [2];
  logic signed [8:0]  peak_i_byte [3];
  logic signed [8:0]  peak_q_byte [3];
  logic signed [17:0] gi_part [2][3];
  logic signed [17:0] gq_part [2][3];
  logic signed [32:0] gi_half [2];
  logic signed [32:0] gq_half [2];
  logic signed [40:0] gi;
  logic signed [40:0] gq;
  logic signed [23:0] coef_i;
  logic signed [23:0] coef_q;

  assign gain_byte[0] = {1'b0, gain_s[7:0]};
  assign gain_byte[1] = {gain_s[15], gain_s[15:8]};
  assign peak_i_byte[0] = {1'b0, peak_i[7:0]};
  assign peak_i_byte[1] = {1'b0, peak_i[15:8]};
  assign peak_i_byte[2] = {peak_i[23], peak_i[23:16]};
  assign peak_q_byte[0] = {1'b0, peak_q[7:0]};
  assign peak_q_byte[1] = {1'b0, peak_q[15:8]};
  assign peak_q_byte[2] = {peak_q[23], peak_q[23:16]};

  always_ff @(posedge gclk) begin
    gain_s <= gain;
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 3; p++) begin
        gi_part[g][p] <= gain_byte[g] * peak_i_byte[p];
        gq_part[g][p] <= gain_byte[g] * peak_q_byte[p];
      end
      gi_half[g] <= (33'(gi_part[g][2]) <<< 16) + (33'(gi_part[g][1]) <<< 8) + 33'(gi_part[g][0]);
      gq_half[g] <= (33'(gq_part[g][2]) <<< 16) + (33'(gq_part[g][1]) <<< 8) + 33'(gq_part[g][0]);
    end
    gi     <= (41'(gi_half[1]) <<< 8) + 41'(gi_half[0]);
    gq     <= (41'(gq_half[1]) <<< 8) + 41'(gq_half[0]);
    coef_i <= round_sat24(gi);
    coef_q <= round_sat24(gq);
  end

  // cell pipeline flags
  // stage n holds the cell whose read was presented n cycles before, and
  // cells from outside enter at stage 8, after the subtraction
  logic [6:0] cell_pipe;
  logic       write_valid;
  logic [2:0] any_pipe;
  logic [2:0] max_pipe;
  logic [7:0] addr_pipe [8];

  assign busy = |cell_pipe | |any_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_pipe   <= '0;
      write_valid <= 1'b0;
      any_pipe    <= '0;
      max_pipe    <= '0;
    end else begin
      cell_pipe   <= {cell_pipe[5:0], issue};
      write_valid <= cell_pipe[6];
      any_pipe    <= {any_pipe[1:0], cell_pipe[6] | sq_valid};
      max_pipe    <= {max_pipe[1:0], cell_pipe[6] | (sq_valid & sq_max)};
    end
  end

  always_ff @(posedge gclk) begin
    addr_pipe[0] <= cell_addr;
    for (int i = 1; i < 7; i++) begin
      addr_pipe[i] <= addr_pipe[i - 1];
    end
    addr_pipe[7] <= cell_pipe[6] ? addr_pipe[6] : sq_addr;
  end

  // window term
  logic [4:0]         dm;
  logic [4:0]         dk;
  logic signed [15:0] wr;
  logic signed [15:0] wd;
  logic signed [7:0]  wd_hi;
  logic signed [8:0]  wd_lo;
  logic signed [23:0] wpp_hi;
  logic signed [23:0] wpp_lo;
  logic signed [31:0] wprod;
  logic signed [15:0] wp;

  assign dm = {1'b0, cell_addr[7:4]} - {1'b0, peak_m};
  assign dk = {1'b0, cell_addr[3:0]} - {1'b0, peak_k};
  assign wd_hi = wd[15:8];
  assign wd_lo = {1'b0, wd[7:0]};

  always_ff @(posedge gclk) begin
    wr     <= win_r[dm];
    wd     <= win_d[dk];
    wpp_hi <= wr * wd_hi;
    wpp_lo <= 24'(wr * wd_lo);
    wprod  <= (32'(wpp_hi) <<< 8) + 32'(wpp_lo);
    wp     <= round_sat16(wprod);
  end

  // subtraction
  logic signed [23:0] z4_i;
  logic signed [23:0] z4_q;
  logic signed [23:0] z5_i;
  logic signed [23:0] z5_q;
  logic signed [23:0] z6_i;
  logic signed [23:0] z6_q;
  logic [47:0]        src_word;
  logic signed [8:0]  wp_byte [2];
  logic signed [12:0] coef_i_half [2];
  logic signed [12:0] coef_q_half [2];
  logic signed [21:0] cw_i_part [2][2];
  logic signed [21:0] cw_q_part [2][2];
  logic signed [40:0] cw_i;
  logic signed [40:0] cw_q;
  logic signed [40:0] diff_i;
  logic signed [40:0] diff_q;

  assign src_word = src_bank ? res_data1 : res_data0;
  assign wp_byte[0] = {1'b0, wp[7:0]};
  assign wp_byte[1] = {wp[15], wp[15:8]};
  assign coef_i_half[0] = {1'b0, coef_i[11:0]};
  assign coef_i_half[1] = {coef_i[23], coef_i[23:12]};
  assign coef_q_half[0] = {1'b0, coef_q[11:0]};
  assign coef_q_half[1] = {coef_q[23], coef_q[23:12]};

  always_ff @(posedge gclk) begin
    z4_i <= src_word[47:24];
    z4_q <= src_word[23:0];
    z5_i <= z4_i;
    z5_q <= z4_q;
    z6_i <= z5_i;
    z6_q <= z5_q;
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 2; w++) begin
        cw_i_part[c][w] <= coef_i_half[c] * wp_byte[w];
        cw_q_part[c][w] <= coef_q_half[c] * wp_byte[w];
      end
    end
    cw_i   <= (41'(cw_i_part[1][1]) <<< 20) + (41'(cw_i_part[1][0]) <<< 12) + (41'(cw_i_part[0][1]) <<< 8) + 41'(cw_i_part[0][0]);
    cw_q   <= (41'(cw_q_part[1][1]) <<< 20) + (41'(cw_q_part[1][0]) <<< 12) + (41'(cw_q_part[0][1]) <<< 8) + 41'(cw_q_part[0][0]);
    diff_i <= (41'(z6_i) <<< 15) - cw_i;
    diff_q <= (41'(z6_q) <<< 15) - cw_q;
  end

  // new cell
  // rounded and saturated once, and the same value is written and squared
  logic signed [23:0] zn_i;
  logic signed [23:0] zn_q;

  always_ff @(posedge gclk) begin
    if (cell_pipe[6]) begin
      zn_i <= round_sat24(diff_i);
      zn_q <= round_sat24(diff_q);
    end else begin
      zn_i <= sq_i;
      zn_q <= sq_q;
    end
  end

  assign res_ce[0] = (issue & ~src_bank) | (write_valid & src_bank);
  assign res_ce[1] = (issue & src_bank) | (write_valid & ~src_bank);
  assign res_we[0] = write_valid & src_bank;
  assign res_we[1] = write_valid & ~src_bank;
  assign res_addr0 = src_bank ? addr_pipe[7] : cell_addr;
  assign res_addr1 = src_bank ? cell_addr : addr_pipe[7];
  assign res_wdata = {16'd0, zn_i, zn_q};

  // squared magnitude
  logic signed [11:0] zn_i_hi;
  logic signed [12:0] zn_i_lo;
  logic signed [11:0] zn_q_hi;
  logic signed [12:0] zn_q_lo;
  logic signed [35:0] ii_hi;
  logic signed [35:0] ii_lo;
  logic signed [35:0] qq_hi;
  logic signed [35:0] qq_lo;
  logic [23:0]        zn_hold_i;
  logic [23:0]        zn_hold_q;
  logic [7:0]         zn_hold_addr;
  logic [47:0]        pow_sum;
  logic [47:0]        pow;
  logic [23:0]        pow_i;
  logic [23:0]        pow_q;
  logic [7:0]         pow_addr;

  assign zn_i_hi = zn_i[23:12];
  assign zn_i_lo = {1'b0, zn_i[11:0]};
  assign zn_q_hi = zn_q[23:12];
  assign zn_q_lo = {1'b0, zn_q[11:0]};

  always_ff @(posedge gclk) begin
    ii_hi    <= zn_i * zn_i_hi;
    ii_lo    <= 36'(zn_i * zn_i_lo);
    qq_hi    <= zn_q * zn_q_hi;
    qq_lo    <= 36'(zn_q * zn_q_lo);
    zn_hold_i    <= zn_i;
    zn_hold_q    <= zn_q;
    zn_hold_addr <= addr_pipe[7];
  end

  assign pow_sum = (48'(ii_hi) << 12) + 48'(ii_lo) + (48'(qq_hi) << 12) + 48'(qq_lo);

  always_ff @(posedge gclk) begin
    pow      <= pow_sum;
    pow_i    <= zn_hold_i;
    pow_q    <= zn_hold_q;
    pow_addr <= zn_hold_addr;
  end

  assign pow_valid = any_pipe[2] & ~max_pipe[2];
  assign pow_hi = pow[47:16];

  // running maximum
  // the key is the power over the inverted address, so one compare also
  // gives the lowest address among equal powers
  logic [55:0] pow_key;

  assign pow_key = {pow, ~pow_addr};

  always_ff @(posedge gclk) begin
    if (capture || max_clear) begin
      max_key <= '0;
    end else if (max_pipe[2] && pow_key > max_key) begin
      max_key <= pow_key;
      max_i   <= pow_i;
      max_q   <= pow_q;
    end
  end

  // read to maximum latency
  logic       lat_run;
  logic [3:0] lat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lat_run   <= 1'b0;
      lat_count <= '0;
    end else if (issue && cell_addr == 8'd0) begin
      lat_run   <= 1'b1;
      lat_count <= 4'd1;
    end else if (lat_run) begin
      if (max_pipe[2]) begin
        lat_run <= 1'b0;
      end
      if (lat_count != 4'hF) begin
        lat_count <= lat_count + 4'd1;
      end
    end
  end

  a_read_to_max : assert property (@(posedge clk) disable iff (rst) lat_run && max_pipe[2] |-> lat_count <= 4'd12);

endmodule
