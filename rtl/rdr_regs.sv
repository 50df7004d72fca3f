module rdr_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        start_allowed,
  input  logic        idle,
  input  logic        det_done,
  input  logic [1:0]  slot_full,
  input  logic [1:0]  desc_count,
  input  logic [3:0]  outq_count,
  input  logic        sent,
  output logic [31:0] zstep_d,
  output logic [31:0] zstep_r,
  output logic [4:0]  shift_c,
  output logic [4:0]  shift_r,
  output logic [15:0] gain,
  output logic [31:0] floor_level,
  output logic [3:0]  iter,
  output logic [15:0] cfar_scale,
  output logic        win_we,
  output logic        win_sel,
  output logic [4:0]  win_idx,
  output logic [15:0] win_wdata,
  input  logic [15:0] win_rdata
);

  typedef enum logic [3:0] {
    F_NONE,
    F_CTRL,
    F_STATUS,
    F_COUNT,
    F_ZSTEP_D,
    F_ZSTEP_R,
    F_SHIFT,
    F_GAIN,
    F_FLOOR,
    F_ITER,
    F_CFAR_SCALE,
    F_WIN
  } field_t;

  logic [8:0]  status;
  logic        hold;

  // access capture
  logic        busy;
  logic        decoded;
  logic        op_write;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  logic        start;

  assign start = acc_valid && !busy && !acc_done;

  always_ff @(posedge clk) begin
    if (start) begin
      op_write <= acc_write;
      op_addr <= acc_addr;
      op_wdata <= acc_wdata;
    end
  end

  // address decode
  field_t addr_field;
  field_t field;
  logic   held;
  logic   held_write;

  always_comb begin
    case (op_addr)
      12'h000: addr_field = F_CTRL;
      12'h001: addr_field = F_STATUS;
      12'h002: addr_field = F_COUNT;
      12'h010: addr_field = F_ZSTEP_D;
      12'h011: addr_field = F_ZSTEP_R;
      12'h012: addr_field = F_SHIFT;
      12'h013: addr_field = F_GAIN;
      12'h014: addr_field = F_FLOOR;
      12'h015: addr_field = F_ITER;
      12'h016: addr_field = F_CFAR_SCALE;
      default: addr_field = (op_addr[11:6] == 6'h01) ? F_WIN : F_NONE;
    endcase
  end

  assign held_write = op_write && addr_field > F_COUNT;

  always_ff @(posedge clk) begin
    if (busy && !decoded) begin
      field <= addr_field;
      held <= held_write;
      win_sel <= op_addr[5];
      win_idx <= op_addr[4:0];
      win_wdata <= op_wdata[15:0];
    end
  end

  // starts are held off from the cycle an access arrives until it is known
  // not to be a held write, because a held write that meets a waiting job
  // must go first
  logic clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else if (!acc_valid) begin
      clear <= 1'b0;
    end else if (busy && !decoded) begin
      clear <= !held_write;
    end
  end

  assign start_allowed = !hold && !(acc_valid && !clear);

  // a held write waits until starts have been off for three cycles and the
  // core is idle, which covers a start in flight when the write arrived
  logic [1:0] quiet;
  logic       perform;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 2'd0;
    end else if (start_allowed) begin
      quiet <= 2'd0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  assign perform = busy && decoded && acc_valid && (!held || (quiet == 2'd3 && status[0]));

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      decoded <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= perform;
      if (start) begin
        busy <= 1'b1;
        decoded <= 1'b0;
      end else if (busy && !acc_valid) begin
        busy <= 1'b0;
      end else if (perform) begin
        busy <= 1'b0;
      end else if (busy) begin
        decoded <= 1'b1;
      end
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      zstep_d <= 32'h0080_0000;
      zstep_r <= 32'h0100_0000;
      shift_c <= 5'd20;
      shift_r <= 5'd12;
      gain <= 16'h4000;
      floor_level <= 32'd0;
      iter <= 4'd8;
      cfar_scale <= 16'h0400;
    end else if (perform && op_write) begin
      case (field)
        F_CTRL: hold <= op_wdata[0];
        F_ZSTEP_D: zstep_d <= op_wdata;
        F_ZSTEP_R: zstep_r <= op_wdata;
        F_SHIFT: begin
          shift_c <= op_wdata[4:0];
          shift_r <= op_wdata[12:8];
        end
        F_GAIN: gain <= op_wdata[15:0];
        F_FLOOR: floor_level <= op_wdata;
        F_ITER: iter <= op_wdata[3:0];
        F_CFAR_SCALE: cfar_scale <= op_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_we <= 1'b0;
    end else begin
      win_we <= perform && op_write && field == F_WIN;
    end
  end

  // status and counters
  logic        det_done_q;
  logic        sent_q;
  logic [15:0] det_count;
  logic [15:0] sent_count;
  logic [15:0] win_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 9'h001;
      det_done_q <= 1'b0;
      sent_q <= 1'b0;
      det_count <= 16'd0;
      sent_count <= 16'd0;
    end else begin
      status <= {outq_count, desc_count, slot_full, idle};
      det_done_q <= det_done;
      sent_q <= sent;
      det_count <= det_count + {15'd0, det_done_q};
      sent_count <= sent_count + {15'd0, sent_q};
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      win_q <= win_rdata;
    end
  end

  // read data, held by the crossing from the cycle after perform
  always_comb begin
    case (field)
      F_CTRL: acc_rdata = {31'd0, hold};
      F_STATUS: acc_rdata = {23'd0, status};
      F_COUNT: acc_rdata = {sent_count, det_count};
      F_ZSTEP_D: acc_rdata = zstep_d;
      F_ZSTEP_R: acc_rdata = zstep_r;
      F_SHIFT: acc_rdata = {19'd0, shift_r, 3'd0, shift_c};
      F_GAIN: acc_rdata = {16'd0, gain};
      F_FLOOR: acc_rdata = floor_level;
      F_ITER: acc_rdata = {28'd0, iter};
      F_CFAR_SCALE: acc_rdata = {16'd0, cfar_scale};
      F_WIN: acc_rdata = {16'd0, win_q};
      default: acc_rdata = 32'd0;
    endcase
  end

endmodule
