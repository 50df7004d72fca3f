module rdr_cfar (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rec_we,
  input  logic [2:0]  rec_idx,
  input  logic [3:0]  rec_m,
  input  logic [3:0]  rec_k,
  input  logic [36:0] rec_pw,
  input  logic        start,
  input  logic [3:0]  count,
  input  logic        bank,
  input  logic [15:0] cfar_scale,
  input  logic [15:0] tag,
  output logic        done,
  output logic [1:0]  res_ce,
  output logic [7:0]  res_addr,
  input  logic [47:0] res_data0,
  input  logic [47:0] res_data1,
  output logic        sq_valid,
  output logic [23:0] sq_i,
  output logic [23:0] sq_q,
  input  logic        pow_valid,
  input  logic [31:0] pow_hi,
  output logic        tgt_valid,
  output logic [63:0] tgt_data,
  input  logic        tgt_ready
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t state;

  // datapath clock
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (rec_we | state != IDLE),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // targets
  logic [3:0]  store_m  [8];
  logic [3:0]  store_k  [8];
  logic [36:0] store_pw [8];

  always_ff @(posedge gclk) begin
    if (rec_we) begin
      store_m[rec_idx]  <= rec_m;
      store_k[rec_idx]  <= rec_k;
      store_pw[rec_idx] <= rec_pw;
    end
  end

  // ring walk
  // each target takes 16 slots, one for each cell at distance 2, and cells
  // off the map keep their slot but are not read
  logic [3:0]        target;
  logic [3:0]        position;
  logic [1:0]        pending;
  logic              walk;
  logic              target_start;
  logic signed [2:0] dm;
  logic signed [2:0] dk;
  logic [4:0]        ring_m;
  logic [4:0]        ring_k;
  logic              reject;
  logic              pop;

  always_comb begin
    case (position)
      4'd0: {dm, dk} = {-3'sd2, -3'sd2};
      4'd1: {dm, dk} = {-3'sd2, -3'sd1};
      4'd2: {dm, dk} = {-3'sd2, 3'sd0};
      4'd3: {dm, dk} = {-3'sd2, 3'sd1};
      4'd4: {dm, dk} = {-3'sd2, 3'sd2};
      4'd5: {dm, dk} = {3'sd2, -3'sd2};
      4'd6: {dm, dk} = {3'sd2, -3'sd1};
      4'd7: {dm, dk} = {3'sd2, 3'sd0};
      4'd8: {dm, dk} = {3'sd2, 3'sd1};
      4'd9: {dm, dk} = {3'sd2, 3'sd2};
      4'd10: {dm, dk} = {-3'sd1, -3'sd2};
      4'd11: {dm, dk} = {3'sd0, -3'sd2};
      4'd12: {dm, dk} = {3'sd1, -3'sd2};
      4'd13: {dm, dk} = {-3'sd1, 3'sd2};
      4'd14: {dm, dk} = {3'sd0, 3'sd2};
      default: {dm, dk} = {3'sd1, 3'sd2};
    endcase
  end

  assign ring_m = {1'b0, store_m[target[2:0]]} + 5'(dm);
  assign ring_k = {1'b0, store_k[target[2:0]]} + 5'(dk);
  assign target_start = position == 4'd0 && pending != 2'd2;
  assign walk = state == RUN && (position != 4'd0 || pending != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      target   <= '0;
      position <= '0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state    <= count == 4'd0 ? FINISH : RUN;
            target   <= '0;
            position <= '0;
          end
        end
        RUN: begin
          if (walk) begin
            position <= position + 4'd1;
            if (position == 4'd15) begin
              target <= target + 4'd1;
              if (target + 4'd1 == count) begin
                state <= FINISH;
              end
            end
          end
        end
        default: begin
          if (pending == 2'd0) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // at most two targets are between their first read and their pop, so
  // the two-entry queue never overflows
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(walk & target_start) - 2'(reject) - 2'(pop);
    end
  end

  // read requests
  logic       rq_ce;
  logic [7:0] rq_addr;
  logic       rq_slot;
  logic       rq_first;
  logic       rq_last;
  logic [2:0] rq_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_ce    <= 1'b0;
      rq_slot  <= 1'b0;
      rq_first <= 1'b0;
      rq_last  <= 1'b0;
    end else begin
      rq_ce    <= walk & ~ring_m[4] & ~ring_k[4];
      rq_slot  <= walk;
      rq_first <= walk & position == 4'd0;
      rq_last  <= walk & position == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    rq_addr   <= {ring_m[3:0], ring_k[3:0]};
    rq_target <= target[2:0];
  end

  assign res_ce = {rq_ce & bank, rq_ce & ~bank};
  assign res_addr = rq_addr;

  // powers
  // read data are in the core's register three cycles after the request,
  // and their power returns three cycles later
  logic [2:0] read_pipe;
  logic [5:0] slot_pipe;
  logic [5:0] first_pipe;
  logic [5:0] last_pipe;
  logic [2:0] target_pipe [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe  <= '0;
      slot_pipe  <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      read_pipe  <= {read_pipe[1:0], rq_ce};
      slot_pipe  <= {slot_pipe[4:0], rq_slot};
      first_pipe <= {first_pipe[4:0], rq_first};
      last_pipe  <= {last_pipe[4:0], rq_last};
    end
  end

  always_ff @(posedge clk) begin
    target_pipe[0] <= rq_target;
    for (int i = 1; i < 6; i++) begin
      target_pipe[i] <= target_pipe[i - 1];
    end
  end

  assign sq_valid = read_pipe[2];
  assign sq_i = bank ? res_data1[47:24] : res_data0[47:24];
  assign sq_q = bank ? res_data1[23:0] : res_data0[23:0];

  // ring sums
  logic [35:0] sum;
  logic [4:0]  cells;
  logic [35:0] sum_next;
  logic [4:0]  cells_next;

  assign sum_next = (first_pipe[5] ? 36'd0 : sum) + (pow_valid ? 36'(pow_hi) : 36'd0);
  assign cells_next = (first_pipe[5] ? 5'd0 : cells) + 5'(pow_valid);

  always_ff @(posedge gclk) begin
    if (slot_pipe[5]) begin
      sum   <= sum_next;
      cells <= cells_next;
    end
  end

  // decision
  // 256 * n * (pw >> 16) > CFAR_SCALE * S, with the scale registered here
  // because it comes from the far side of the block
  logic        total_valid;
  logic [35:0] total_sum;
  logic [4:0]  total_cells;
  logic [2:0]  total_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= slot_pipe[5] & last_pipe[5];
    end
  end

  always_ff @(posedge gclk) begin
    if (slot_pipe[5] && last_pipe[5]) begin
      total_sum    <= sum_next;
      total_cells  <= cells_next;
      total_target <= target_pipe[5];
    end
  end

  logic [15:0] scale;
  logic [17:0] sum_half [2];
  logic [25:0] ring_part [2][2];
  logic        mul_valid;
  logic [36:0] peak_part;
  logic [2:0]  mul_target;
  logic        add_valid;
  logic [36:0] peak_side;
  logic [51:0] ring_side;
  logic [2:0]  add_target;
  logic        verdict_valid;
  logic        verdict;
  logic [2:0]  verdict_target;

  assign sum_half[0] = total_sum[17:0];
  assign sum_half[1] = total_sum[35:18];

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid     <= 1'b0;
      add_valid     <= 1'b0;
      verdict_valid <= 1'b0;
      verdict       <= 1'b0;
    end else begin
      mul_valid     <= total_valid;
      add_valid     <= mul_valid;
      verdict_valid <= add_valid;
      verdict       <= add_valid && 52'({peak_side, 8'd0}) > ring_side;
    end
  end

  always_ff @(posedge gclk) begin
    scale     <= cfar_scale;
    peak_part <= 37'(total_cells * store_pw[total_target][36:5]);
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 2; b++) begin
        ring_part[h][b] <= sum_half[h] * scale[8 * b +: 8];
      end
    end
    mul_target     <= total_target;
    peak_side      <= peak_part;
    ring_side      <= (52'(ring_part[1][1]) << 26) + (52'(ring_part[1][0]) << 18) + (52'(ring_part[0][1]) << 8) + 52'(ring_part[0][0]);
    add_target     <= mul_target;
    verdict_target <= add_target;
  end

  assign reject = verdict_valid & ~verdict;

  // result queue
  logic [63:0] queue [2];
  logic        queue_wr;
  logic        queue_rd;
  logic [1:0]  queue_fill;
  logic        push;

  assign push = verdict_valid & verdict;
  assign pop = tgt_valid & tgt_ready;

  always_ff @(posedge gclk) begin
    if (push) begin
      queue[queue_wr] <= {tag, store_m[verdict_target], store_k[verdict_target], verdict_target, store_pw[verdict_target]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr   <= 1'b0;
      queue_rd   <= 1'b0;
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue_wr <= ~queue_wr;
      end
      if (pop) begin
        queue_rd <= ~queue_rd;
      end
      queue_fill <= queue_fill + 2'(push) - 2'(pop);
    end
  end

  assign tgt_valid = queue_fill != 2'd0;
  assign tgt_data = queue[queue_rd];

endmodule
