module rdr_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_port_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        req_in;
  logic        cross_req;
  logic        cross_ack;
  logic        ack_seen;
  logic        req_seen;
  logic        accept;
  logic        finish;
  logic [31:0] read_hold;

  // configuration side
  // neither synchronizer has a reset. Each shows the other side's level as
  // soon as its own reset ends, and no request is taken while the old one is
  // still acknowledged.
  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(cfg_clk),
    .d(cross_ack),
    .q(ack_seen)
  );

  // requests are taken and finished only outside the port reset, to keep
  // reg_rdata from changing without a visible acknowledge
  assign accept = !cfg_port_rst && req_in && !cross_req && !reg_ack && !ack_seen;
  assign finish = !cfg_port_rst && cross_req && ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_in <= 1'b0;
      cross_req <= 1'b0;
    end else begin
      req_in <= reg_req;
      if (accept) begin
        cross_req <= 1'b1;
      end else if (finish) begin
        cross_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      acc_write <= reg_write;
      acc_addr <= reg_addr;
      acc_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_port_rst) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!req_in) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (finish && !acc_write) begin
      reg_rdata <= read_hold;
    end
  end

  // compute side
  // a compute reset clears the acknowledge, and a request still raised
  // after the reset is performed again
  sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d(cross_req),
    .q(req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_ack <= 1'b0;
    end else if (acc_done) begin
      cross_ack <= 1'b1;
    end else if (!req_seen) begin
      cross_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      read_hold <= acc_rdata;
    end
  end

  assign acc_valid = req_seen && !cross_ack;

endmodule
