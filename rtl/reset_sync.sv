module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  logic [3:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[2:0], rst_n};
  end

  // the port reset asserts a cycle before the logic reset and releases a
  // cycle after it, which keeps each port closed while its logic is in reset
  assign rst = test_mode ? !rst_n : !stage[2];
  assign port_rst = test_mode ? !rst_n : (!stage[1] || !stage[3]);

endmodule
