module rdr_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         mid_valid;
  logic [255:0] mid_data;
  logic         mid_clk;
  logic         out_clk;

  always_ff @(posedge clk) begin
    mid_valid <= in_valid;
    out_valid <= mid_valid;
  end

  // data stages
  clock_gate u_mid_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_data <= in_data;
  end

  clock_gate u_out_gate (
    .clk(clk),
    .en(mid_valid),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= mid_data;
  end

endmodule
