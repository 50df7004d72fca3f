module rdr_zoom #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start_chirp,
  input  logic        start_range,
  input  logic        slot,
  input  logic [7:0]  centre_d,
  input  logic [7:0]  centre_r,
  input  logic [31:0] zstep_d,
  input  logic [31:0] zstep_r,
  input  logic [4:0]  shift_c,
  input  logic [4:0]  shift_r,
  output logic        done,
  output logic        echo_done,
  output logic        echo_rd_ce,
  output logic [2:0]  echo_rd_bank,
  output logic [7:0]  echo_rd_addr,
  input  logic [63:0] echo_data,
  output logic        r0_ce,
  output logic        r0_we,
  output logic [7:0]  r0_addr,
  output logic [63:0] r0_wdata,
  input  logic [63:0] r0_data,
  output logic        r1_we,
  output logic [7:0]  r1_addr,
  output logic [63:0] r1_wdata,
  output logic        map_valid,
  output logic [7:0]  map_addr,
  output logic [23:0] map_i,
  output logic [23:0] map_q
);

  localparam int GROUPS = (16 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);
  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);
  localparam logic [4:0] LAST_BASE = 5'((GROUPS - 1) * LANES);
  localparam logic [4:0] LANE_STEP = 5'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREP,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic   start;
  logic   range_pass;

  assign start = start_chirp | start_range;

  // pass settings
  logic [31:0] freq_step;
  logic [7:0]  centre;
  logic [32:0] base;
  logic [32:0] base_next;
  logic [4:0]  shift;
  logic        setup;

  assign setup = state == SETUP;
  // bin 0's frequency, centre * 2^24 - 8 * step with the step read as signed,
  // carried to 33 bits so that every bin of a pass keeps one phase reference
  assign base_next = {1'b0, centre, 24'd0} - {freq_step[29:0], 3'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      freq_step <= start_range ? zstep_r : zstep_d;
      centre    <= start_range ? centre_r : centre_d;
      shift     <= start_range ? shift_r : shift_c;
    end
    if (setup) begin
      base <= base_next;
    end
  end

  // lane frequencies
  // the next group's words are formed one lane a cycle while the current
  // group runs, and wait in each lane until its last step
  logic        prep_go;
  logic        prep_busy;
  logic [1:0]  prep_lane;
  logic [3:0]  prep_group;
  logic [32:0] prep_freq;
  logic        put_valid;
  logic [1:0]  put_lane;
  logic [31:0] put_freq;
  logic [31:0] put_start;
  logic [31:0] start_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_busy  <= 1'b0;
      prep_lane  <= '0;
      prep_group <= '0;
      put_valid  <= 1'b0;
    end else begin
      put_valid <= prep_busy;
      if (setup) begin
        prep_busy  <= 1'b1;
        prep_lane  <= '0;
        prep_group <= '0;
      end else if (prep_go) begin
        prep_busy <= 1'b1;
        prep_lane <= '0;
      end else if (prep_busy) begin
        prep_lane <= prep_lane + 2'd1;
        if (prep_lane == LAST_LANE) begin
          prep_busy  <= 1'b0;
          prep_group <= (prep_group == LAST_GROUP) ? '0 : prep_group + 4'd1;
        end
      end
    end
  end

  // start phase about the aperture centre
  // floor(-(n - 1) * f / 2) is floor(f / 2) - (n / 2) * f for an even n; f is
  // the bin's 33-bit frequency, so the half term takes bit 32 and the lane
  // word, (n / 2) * f modulo 2^32, only the low 32 bits
  assign start_phase = prep_freq[32:1] - (range_pass ? {prep_freq[27:0], 4'd0} : {prep_freq[26:0], 5'd0});

  always_ff @(posedge clk) begin
    if (setup) begin
      prep_freq <= base_next;
    end else if (prep_busy) begin
      if (prep_lane == LAST_LANE && prep_group == LAST_GROUP) begin
        prep_freq <= base;
      end else begin
        prep_freq <= prep_freq + {freq_step[31], freq_step};
      end
    end
    put_lane  <= prep_lane;
    put_freq  <= prep_freq[31:0];
    put_start <= start_phase;
  end

  // step counters
  logic [5:0] step;
  logic [3:0] group;
  logic [4:0] outer;
  logic       step_last;
  logic       group_last;
  logic       outer_last;
  logic       issue;
  logic       issue_final;
  logic       lane_load;

  assign step_last = range_pass ? step == 6'd31 : step == 6'd63;
  assign group_last = group == LAST_GROUP;
  assign outer_last = range_pass ? outer == 5'd15 : outer == 5'd31;
  assign issue = state == RUN;
  assign issue_final = issue & step_last & group_last & outer_last;
  assign prep_go = issue & step == 6'd4;

  // pipeline flags
  logic       step_valid;
  logic       step_first;
  logic       step_end;
  logic [5:0] group_pipe;
  logic [1:0] final_pipe;
  logic       ser_busy;
  logic [1:0] ser_lane;
  logic [4:0] out_base;
  logic [4:0] out_outer;
  logic       ra_valid;
  logic       rb_valid;
  logic       rc_valid;
  logic       rd_valid;
  logic       w0_ce;
  logic       w1_ce;
  logic       empty;

  assign empty = ~step_valid & ~|group_pipe & ~ser_busy & ~ra_valid & ~rb_valid & ~rc_valid & ~rd_valid & ~w0_ce & ~w1_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      range_pass <= 1'b0;
      step       <= '0;
      group      <= '0;
      outer      <= '0;
      lane_load  <= 1'b0;
      done       <= 1'b0;
    end else begin
      lane_load <= 1'b0;
      done      <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SETUP;
            range_pass <= start_range;
            step       <= '0;
            group      <= '0;
            outer      <= '0;
          end
        end
        SETUP: begin
          state <= PREP;
        end
        PREP: begin
          if (!prep_busy && !put_valid) begin
            state     <= RUN;
            lane_load <= 1'b1;
          end
        end
        RUN: begin
          step <= step + 6'd1;
          if (step_last) begin
            step  <= '0;
            group <= group + 4'd1;
            if (group_last) begin
              group <= '0;
              outer <= outer + 5'd1;
              if (outer_last) begin
                state <= DRAIN;
              end
            end
          end
        end
        default: begin
          if (empty) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_end   <= 1'b0;
      group_pipe <= '0;
      final_pipe <= '0;
      echo_done  <= 1'b0;
    end else begin
      step_valid <= issue;
      step_first <= issue & step == 6'd0;
      step_end   <= issue & step_last;
      group_pipe <= {group_pipe[4:0], step_end};
      final_pipe <= {final_pipe[0], issue_final & ~range_pass};
      echo_done  <= final_pipe[1];
    end
  end

  // read requests
  assign echo_rd_ce = issue & ~range_pass;
  assign echo_rd_bank = {slot, step[5:4]};
  assign echo_rd_addr = {step[3:0], outer[4:1]};

  // sample select
  // read data reach the core's register three cycles after the request
  logic [2:0]  half_pipe;
  logic [63:0] source;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    half_pipe <= {half_pipe[1:0], outer[0]};
  end

  assign source = range_pass ? r0_data : echo_data;
  assign sample = half_pipe[2] ? source[63:32] : source[31:0];

  // lanes
  logic signed [39:0] sum_i [4];
  logic signed [39:0] sum_q [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    if (l < LANES) begin : g_used
      rdr_lane u_lane (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .active     (state != IDLE),
        .next_we    (put_valid && put_lane == 2'(l)),
        .next_freq  (put_freq),
        .next_start (put_start),
        .load       (lane_load),
        .step_valid (step_valid),
        .step_first (step_first),
        .step_last  (step_end),
        .x_i        (sample[31:16]),
        .x_q        (sample[15:0]),
        .sum_i      (sum_i[l]),
        .sum_q      (sum_q[l])
      );
    end else begin : g_unused
      assign sum_i[l] = '0;
      assign sum_q[l] = '0;
    end
  end

  // output order
  // sums leave one lane a cycle, in the order the groups were issued
  always_ff @(posedge clk) begin
    if (rst) begin
      ser_busy  <= 1'b0;
      ser_lane  <= '0;
      out_base  <= '0;
      out_outer <= '0;
    end else if (start) begin
      out_base  <= '0;
      out_outer <= '0;
    end else if (group_pipe[5]) begin
      ser_busy <= 1'b1;
      ser_lane <= '0;
    end else if (ser_busy) begin
      ser_lane <= ser_lane + 2'd1;
      if (ser_lane == LAST_LANE) begin
        ser_busy <= 1'b0;
        if (out_base == LAST_BASE) begin
          out_base  <= '0;
          out_outer <= out_outer + 5'd1;
        end else begin
          out_base <= out_base + LANE_STEP;
        end
      end
    end
  end

  // rounding
  logic signed [39:0] ra_i;
  logic signed [39:0] ra_q;
  logic [4:0]         ra_bin;
  logic [4:0]         ra_outer;

  always_ff @(posedge clk) begin
    ra_i     <= sum_i[ser_lane];
    ra_q     <= sum_q[ser_lane];
    ra_bin   <= out_base + 5'(ser_lane);
    ra_outer <= out_outer;
  end

  // the sum is shifted with 31 fraction bits below it, which then hold the
  // half and sticky bits for any shift
  logic signed [70:0] wide_i;
  logic signed [70:0] wide_q;

  assign wide_i = signed'({ra_i, 31'd0}) >>> shift;
  assign wide_q = signed'({ra_q, 31'd0}) >>> shift;

  logic signed [39:0] rb_i;
  logic signed [39:0] rb_q;
  logic               rb_half_i;
  logic               rb_half_q;
  logic               rb_sticky_i;
  logic               rb_sticky_q;
  logic [4:0]         rb_bin;
  logic [4:0]         rb_outer;

  always_ff @(posedge clk) begin
    rb_i        <= wide_i[70:31];
    rb_q        <= wide_q[70:31];
    rb_half_i   <= wide_i[30];
    rb_half_q   <= wide_q[30];
    rb_sticky_i <= |wide_i[29:0];
    rb_sticky_q <= |wide_q[29:0];
    rb_bin      <= ra_bin;
    rb_outer    <= ra_outer;
  end

  logic signed [39:0] rc_i;
  logic signed [39:0] rc_q;
  logic [4:0]         rc_bin;
  logic [4:0]         rc_outer;

  always_ff @(posedge clk) begin
    rc_i     <= rb_i + {39'd0, rb_half_i & (rb_sticky_i | rb_i[0])};
    rc_q     <= rb_q + {39'd0, rb_half_q & (rb_sticky_q | rb_q[0])};
    rc_bin   <= rb_bin;
    rc_outer <= rb_outer;
  end

  // saturation
  logic [23:0] sat_i;
  logic [23:0] sat_q;
  logic        fits16_i;
  logic        fits16_q;
  logic        fits24_i;
  logic        fits24_q;

  assign fits16_i = &rc_i[39:15] | ~|rc_i[39:15];
  assign fits16_q = &rc_q[39:15] | ~|rc_q[39:15];
  assign fits24_i = &rc_i[39:23] | ~|rc_i[39:23];
  assign fits24_q = &rc_q[39:23] | ~|rc_q[39:23];

  always_comb begin
    if (range_pass) begin
      sat_i = fits24_i ? rc_i[23:0] : {rc_i[39], {23{~rc_i[39]}}};
      sat_q = fits24_q ? rc_q[23:0] : {rc_q[39], {23{~rc_q[39]}}};
    end else begin
      sat_i = {8'd0, fits16_i ? rc_i[15:0] : {rc_i[39], {15{~rc_i[39]}}}};
      sat_q = {8'd0, fits16_q ? rc_q[15:0] : {rc_q[39], {15{~rc_q[39]}}}};
    end
  end

  logic [23:0] rd_i;
  logic [23:0] rd_q;
  logic [4:0]  rd_bin;
  logic [4:0]  rd_outer;

  always_ff @(posedge clk) begin
    rd_i     <= sat_i;
    rd_q     <= sat_q;
    rd_bin   <= rc_bin;
    rd_outer <= rc_outer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ra_valid <= 1'b0;
      rb_valid <= 1'b0;
      rc_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      ra_valid <= ser_busy;
      rb_valid <= ra_valid;
      rc_valid <= rb_valid;
      rd_valid <= rc_valid;
    end
  end

  // result writes
  // an even bin waits for the odd one after it to fill an R0 word, and bins
  // past 15, which exist when LANES does not divide 16, are dropped
  logic        keep;
  logic [31:0] even_word;
  logic [7:0]  w0_addr;
  logic [63:0] w0_data;
  logic [7:0]  w1_addr;
  logic [63:0] w1_data;

  assign keep = rd_valid & ~rd_bin[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      w0_ce <= 1'b0;
      w1_ce <= 1'b0;
    end else begin
      w0_ce <= keep & ~range_pass & rd_bin[0];
      w1_ce <= keep & range_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (keep && !rd_bin[0]) begin
      even_word <= {rd_i[15:0], rd_q[15:0]};
    end
    w0_addr <= {rd_outer, rd_bin[3:1]};
    w0_data <= {rd_i[15:0], rd_q[15:0], even_word};
    w1_addr <= {rd_bin[3:0], rd_outer[3:0]};
    w1_data <= {16'd0, rd_i, rd_q};
  end

  assign r0_ce = (issue & range_pass) | w0_ce;
  assign r0_we = w0_ce;
  assign r0_addr = w0_ce ? w0_addr : {step[4:0], outer[3:1]};
  assign r0_wdata = w0_data;
  assign r1_we = w1_ce;
  assign r1_addr = w1_addr;
  assign r1_wdata = w1_data;

  assign map_valid = w1_ce;
  assign map_addr = w1_addr;
  assign map_i = w1_data[47:24];
  assign map_q = w1_data[23:0];

endmodule
