`timescale 1ns / 1ps

module tb_passthru;

  logic         clk = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic [255:0] out_data;

  always #0.5 clk = !clk;

  rdr_passthru dut (
    .clk(clk),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  logic         valid_d1;
  logic         valid_d2;
  logic [255:0] data_d1;
  logic [255:0] data_d2;
  logic [255:0] last_sent;
  int           words;

  always @(posedge clk) begin
    in_valid <= $urandom_range(1);
    in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // reference of two stages, with data held while valid is low
  always @(posedge clk) begin
    valid_d1 <= in_valid;
    valid_d2 <= valid_d1;
    data_d1 <= in_data;
    data_d2 <= data_d1;
  end

  initial begin
    words = 0;
    repeat (3) @(posedge clk);
    repeat (5000) begin
      @(posedge clk);
      #0.1;
      if (out_valid !== valid_d2) begin
        $fatal(1, "fh_out_valid is %b", out_valid);
      end
      if (valid_d2) begin
        last_sent = data_d2;
        words++;
      end
      if (words > 0 && out_data !== last_sent) begin
        $fatal(1, "fh_out_data is %h", out_data);
      end
    end
    $display("tb_passthru: %0d words", words);
    $display("BENCH PASS");
    $finish;
  end

endmodule
