module rdr_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               active,
  input  logic               next_we,
  input  logic [31:0]        next_freq,
  input  logic [31:0]        next_start,
  input  logic               load,
  input  logic               step_valid,
  input  logic               step_first,
  input  logic               step_last,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic signed [39:0] sum_i,
  output logic signed [39:0] sum_q
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // step control
  // a step arrives one cycle after its read request, its phase is used a
  // cycle later, its product reaches the accumulator in the sixth cycle and
  // the sum is taken in the seventh
  logic       adv;
  logic       wrap;
  logic [3:0] first_pipe;
  logic       first_i;
  logic       first_q;
  logic [5:0] last_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      adv        <= 1'b0;
      wrap       <= 1'b0;
      first_pipe <= '0;
      first_i    <= 1'b0;
      first_q    <= 1'b0;
      last_pipe  <= '0;
    end else begin
      adv        <= step_valid;
      wrap       <= step_valid & step_last;
      first_pipe <= {first_pipe[2:0], step_valid & step_first};
      first_i    <= first_pipe[3];
      first_q    <= first_pipe[3];
      last_pipe  <= {last_pipe[4:0], step_valid & step_last};
    end
  end

  // phase accumulator
  logic [31:0] freq;
  logic [31:0] phase;
  logic [31:0] freq_next;
  logic [31:0] start_next;

  always_ff @(posedge gclk) begin
    if (next_we) begin
      freq_next  <= next_freq;
      start_next <= next_start;
    end
    if (load || wrap) begin
      freq  <= freq_next;
      phase <= start_next;
    end else if (adv) begin
      phase <= phase + freq;
    end
  end

  // twiddle lookup
  logic signed [15:0] cs;
  logic signed [15:0] sn;

  rdr_twiddle u_twiddle (
    .clk   (gclk),
    .phase (phase[31:22]),
    .cs    (cs),
    .sn    (sn)
  );

  // sample copy
  logic signed [15:0] xi;
  logic signed [15:0] xq;

  always_ff @(posedge gclk) begin
    xi <= x_i;
    xq <= x_q;
  end

  // partial products
  // each twiddle splits into a signed high byte and an unsigned low byte
  logic signed [7:0]  cs_hi;
  logic signed [8:0]  cs_lo;
  logic signed [7:0]  sn_hi;
  logic signed [8:0]  sn_lo;
  logic signed [23:0] xi_cs_hi;
  logic signed [23:0] xi_cs_lo;
  logic signed [23:0] xq_sn_hi;
  logic signed [23:0] xq_sn_lo;
  logic signed [23:0] xq_cs_hi;
  logic signed [23:0] xq_cs_lo;
  logic signed [23:0] xi_sn_hi;
  logic signed [23:0] xi_sn_lo;

  assign cs_hi = cs[15:8];
  assign cs_lo = {1'b0, cs[7:0]};
  assign sn_hi = sn[15:8];
  assign sn_lo = {1'b0, sn[7:0]};

  always_ff @(posedge gclk) begin
    xi_cs_hi <= xi * cs_hi;
    xi_cs_lo <= 24'(xi * cs_lo);
    xq_sn_hi <= xq * sn_hi;
    xq_sn_lo <= 24'(xq * sn_lo);
    xq_cs_hi <= xq * cs_hi;
    xq_cs_lo <= 24'(xq * cs_lo);
    xi_sn_hi <= xi * sn_hi;
    xi_sn_lo <= 24'(xi * sn_lo);
  end

  // product sums
  logic signed [32:0] re;
  logic signed [32:0] im;
  logic signed [32:0] re_sum;
  logic signed [32:0] im_sum;

  assign re_sum = (33'(xi_cs_hi) <<< 8) + 33'(xi_cs_lo) + (33'(xq_sn_hi) <<< 8) + 33'(xq_sn_lo);
  assign im_sum = (33'(xq_cs_hi) <<< 8) + 33'(xq_cs_lo) - (33'(xi_sn_hi) <<< 8) - 33'(xi_sn_lo);

  always_ff @(posedge gclk) begin
    re <= re_sum;
    im <= im_sum;
  end

  // accumulators
  // the first product of a group loads in place of adding, so groups follow
  // with no bubble, and each accumulator has its own copy of the load flag
  // to halve its fan-out
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;

  always_ff @(posedge gclk) begin
    if (first_i) begin
      acc_i <= 40'(re);
    end else begin
      acc_i <= acc_i + 40'(re);
    end
    if (first_q) begin
      acc_q <= 40'(im);
    end else begin
      acc_q <= acc_q + 40'(im);
    end
  end

  always_ff @(posedge gclk) begin
    if (last_pipe[5]) begin
      sum_i <= acc_i;
      sum_q <= acc_q;
    end
  end

endmodule
