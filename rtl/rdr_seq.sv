module rdr_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_valid,
  input  logic [31:0] job_desc,
  input  logic        job_slot,
  input  logic        start_allowed,
  output logic        job_take,
  output logic        slot_free,
  output logic        idle,
  output logic        det_done,
  output logic [15:0] tag,
  output logic [7:0]  centre_d,
  output logic [7:0]  centre_r,
  output logic        slot,
  output logic        chirp_start,
  output logic        range_start,
  input  logic        zoom_done,
  input  logic        echo_done,
  output logic        clean_start,
  input  logic        clean_done,
  output logic        cfar_start,
  input  logic        cfar_done,
  output logic [1:0]  owner,
  output logic        clean_active
);

  typedef enum logic [2:0] {
    IDLE,
    CHIRP,
    RANGE,
    CLEAN,
    CFAR
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      job_take    <= 1'b0;
      slot_free   <= 1'b0;
      det_done    <= 1'b0;
      chirp_start <= 1'b0;
      range_start <= 1'b0;
      clean_start <= 1'b0;
      cfar_start  <= 1'b0;
    end else begin
      job_take    <= 1'b0;
      slot_free   <= 1'b0;
      det_done    <= 1'b0;
      chirp_start <= 1'b0;
      range_start <= 1'b0;
      clean_start <= 1'b0;
      cfar_start  <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid && start_allowed) begin
            state       <= CHIRP;
            job_take    <= 1'b1;
            chirp_start <= 1'b1;
          end
        end
        CHIRP: begin
          slot_free <= echo_done;
          if (zoom_done) begin
            state       <= RANGE;
            range_start <= 1'b1;
          end
        end
        RANGE: begin
          if (zoom_done) begin
            state       <= CLEAN;
            clean_start <= 1'b1;
          end
        end
        CLEAN: begin
          if (clean_done) begin
            state      <= CFAR;
            cfar_start <= 1'b1;
          end
        end
        default: begin
          if (cfar_done) begin
            state    <= IDLE;
            det_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // descriptor fields
  // the queue pops as the detection starts, so the fields read later are
  // kept here
  always_ff @(posedge clk) begin
    if (state == IDLE && job_valid && start_allowed) begin
      tag      <= job_desc[31:16];
      centre_d <= job_desc[15:8];
      centre_r <= job_desc[7:0];
      slot     <= job_slot;
    end
  end

  assign idle = state == IDLE;
  assign owner = state == CLEAN ? 2'd1 : state == CFAR ? 2'd2 : 2'd0;
  assign clean_active = state == RANGE || state == CLEAN || state == CFAR;

endmodule
