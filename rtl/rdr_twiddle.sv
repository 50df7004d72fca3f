module rdr_twiddle (
  input  logic               clk,
  input  logic [9:0]         phase,
  output logic signed [15:0] cs,
  output logic signed [15:0] sn
);

  // quadrant fold
  // the cosine is the sine a quadrant later, so its index mirrors in the
  // even quadrants and it is negative in quadrants 1 and 2
  logic [7:0] sn_idx;
  logic [7:0] cs_idx;
  logic       sn_neg;
  logic       cs_neg;

  assign sn_idx = phase[8] ? ~phase[7:0] : phase[7:0];
  assign cs_idx = phase[8] ? phase[7:0] : ~phase[7:0];
  assign sn_neg = phase[9];
  assign cs_neg = phase[9] ^ phase[8];

  // table stage
  logic [14:0] sn_mag;
  logic [14:0] cs_mag;
  logic [14:0] sn_mag_q;
  logic [14:0] cs_mag_q;
  logic        sn_neg_q;
  logic        cs_neg_q;

  rdr_twiddle_table u_sn_table (
    .idx (sn_idx),
    .mag (sn_mag)
  );

  rdr_twiddle_table u_cs_table (
    .idx (cs_idx),
    .mag (cs_mag)
  );

  always_ff @(posedge clk) begin
    sn_mag_q <= sn_mag;
    cs_mag_q <= cs_mag;
    sn_neg_q <= sn_neg;
    cs_neg_q <= cs_neg;
  end

  // sign stage
  logic signed [15:0] sn_pos;
  logic signed [15:0] cs_pos;

  assign sn_pos = {1'b0, sn_mag_q};
  assign cs_pos = {1'b0, cs_mag_q};

  always_ff @(posedge clk) begin
    sn <= sn_neg_q ? -sn_pos : sn_pos;
    cs <= cs_neg_q ? -cs_pos : cs_pos;
  end

endmodule
