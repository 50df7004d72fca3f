module rdr_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  output logic        desc_ready,
  input  logic        patch_valid,
  input  logic [63:0] patch_data,
  output logic        patch_ready,
  output logic        job_valid,
  output logic [31:0] job_desc,
  output logic        job_slot,
  input  logic        job_take,
  input  logic        slot_free,
  output logic [7:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [1:0]  slot_full,
  output logic [1:0]  desc_count
);

  // descriptor skid buffer
  logic        desc_push;
  logic [31:0] desc_skid [2];
  logic [1:0]  desc_skid_valid;
  logic        desc_skid_wr;
  logic        desc_skid_rd;
  logic        desc_move;
  logic [31:0] desc_head;

  assign desc_push = desc_valid && desc_ready;
  assign desc_move = desc_skid_valid[desc_skid_rd];
  assign desc_head = desc_skid[desc_skid_rd];

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_skid[desc_skid_wr] <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_skid_valid <= 2'b00;
      desc_skid_wr <= 1'b0;
      desc_skid_rd <= 1'b0;
    end else begin
      if (desc_move) begin
        desc_skid_valid[desc_skid_rd] <= 1'b0;
        desc_skid_rd <= !desc_skid_rd;
      end
      if (desc_push) begin
        desc_skid_valid[desc_skid_wr] <= 1'b1;
        desc_skid_wr <= !desc_skid_wr;
      end
    end
  end

  // descriptor queue
  logic [31:0] desc_queue [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_slot;
  logic [1:0]  desc_total;
  logic [1:0]  desc_total_next;

  assign queue_slot = queue_count - {1'b0, job_take};

  always_ff @(posedge clk) begin
    if (job_take) begin
      desc_queue[0] <= desc_queue[1];
    end
    if (desc_move) begin
      desc_queue[queue_slot[0]] <= desc_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_slot + {1'b0, desc_move};
    end
  end

  // the skid entries count against the two descriptors held beyond the one
  // in progress, and the queue always has room for the skid's head
  assign desc_total_next = desc_total + {1'b0, desc_push} - {1'b0, job_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_total <= 2'd0;
    end else begin
      desc_total <= desc_total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= !desc_total_next[1];
    end
  end

  // patch skid buffer
  logic        patch_push;
  logic [63:0] patch_skid [2];
  logic [1:0]  patch_skid_valid;
  logic        patch_skid_wr;
  logic        patch_skid_rd;
  logic        patch_pop;

  assign patch_push = patch_valid && patch_ready;
  assign patch_pop = patch_skid_valid[patch_skid_rd];

  always_ff @(posedge clk) begin
    if (patch_push) begin
      patch_skid[patch_skid_wr] <= patch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_skid_valid <= 2'b00;
      patch_skid_wr <= 1'b0;
      patch_skid_rd <= 1'b0;
    end else begin
      if (patch_pop) begin
        patch_skid_valid[patch_skid_rd] <= 1'b0;
        patch_skid_rd <= !patch_skid_rd;
      end
      if (patch_push) begin
        patch_skid_valid[patch_skid_wr] <= 1'b1;
        patch_skid_wr <= !patch_skid_wr;
      end
    end
  end

  // room counts the beat places in free slots that no accepted beat holds,
  // because a beat must never wait in the skid buffer for its slot
  logic [11:0] room;
  logic        room_one;
  logic        room_many;

  assign room_one = room != 12'd0;
  assign room_many = room > 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 12'd2048;
    end else begin
      room <= room - {11'd0, patch_push} + {1'b0, slot_free, 10'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      patch_ready <= 1'b0;
    end else if (patch_push) begin
      patch_ready <= slot_free || room_many;
    end else begin
      patch_ready <= slot_free || room_one;
    end
  end

  // beat writes into the free slot
  logic [9:0] beat;
  logic       fill_slot;
  logic       free_slot;
  logic [1:0] full;
  logic       last_beat;

  assign last_beat = beat == 10'd1023;

  always_ff @(posedge clk) begin
    if (patch_pop) begin
      wr_addr <= beat[7:0];
      wr_data <= patch_skid[patch_skid_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 8'd0;
      beat <= 10'd0;
      fill_slot <= 1'b0;
    end else begin
      wr_en <= 8'd0;
      if (patch_pop) begin
        wr_en[{fill_slot, beat[9:8]}] <= 1'b1;
        beat <= beat + 10'd1;
        fill_slot <= fill_slot ^ last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      free_slot <= 1'b0;
    end else begin
      if (patch_pop && last_beat) begin
        full[fill_slot] <= 1'b1;
      end
      if (slot_free) begin
        full[free_slot] <= 1'b0;
        free_slot <= !free_slot;
      end
    end
  end

  // job to the core
  logic head_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= 1'b0;
    end else if (job_take) begin
      head_slot <= !head_slot;
    end
  end

  assign job_valid = (queue_count != 2'd0) && full[head_slot];
  assign job_desc = desc_queue[0];
  assign job_slot = head_slot;
  assign slot_full = full;
  assign desc_count = desc_total;

endmodule
