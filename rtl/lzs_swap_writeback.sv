// Write-back of staged histories to chip memory.
// Staged slots queue here in the order their read-out ended. For the slot at the head we issue one AW
// per contiguous range, then read the slot through the staging RAMs' port B one 64-bit word a cycle and
// pair the words into W beats. Each burst leaves a record that its BRESP retires; the slot's last BRESP
// reports wb_done, with wb_error if any response of the slot was not OKAY.
module lzs_swap_writeback
  import lzs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // staged slot, from the read-out
  input  logic        job_push,
  input  logic        job_slot,
  input  logic [TUNNEL_W-1:0] job_tunnel,
  input  logic [11:0] job_base,
  input  logic [6:0]  job_first_block,
  input  logic [7:0]  job_first_blocks,
  input  logic [7:0]  job_second_blocks,

  // result
  output logic        wb_done,
  output logic        wb_slot,
  output logic [TUNNEL_W-1:0] wb_tunnel,
  output logic        wb_error,
  output logic        busy,

  // staging RAMs, port B
  output logic        staging_read,
  output logic [8:0]  staging_address,
  input  logic [63:0] staging_data,

  // AXI write channels
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  localparam int W_DEPTH = 3;
  localparam int JOB_W = 1 + TUNNEL_W + 12 + 7 + 8 + 8;
  localparam int RECORD_W = 1 + TUNNEL_W + 1;

  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = '1;

  // Job queue, one entry per staged slot
  logic [JOB_W-1:0] job_entry [2];
  logic [1:0]       job_count;
  logic             job_pop;
  logic             head_slot;
  logic [TUNNEL_W-1:0] head_tunnel;
  logic [11:0]      head_base;
  logic [6:0]       head_first_block;
  logic [7:0]       head_first_blocks;
  logic [7:0]       head_second_blocks;
  logic [1:0]       job_kept;

  assign {head_slot, head_tunnel, head_base, head_first_block, head_first_blocks, head_second_blocks} = job_entry[0];
  assign job_kept = job_count - 2'(job_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= '0;
    end else begin
      job_count <= job_kept + 2'(job_push);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push && job_kept == 2'd0) begin
      job_entry[0] <= {job_slot, job_tunnel, job_base, job_first_block, job_first_blocks, job_second_blocks};
    end else if (job_pop) begin
      job_entry[0] <= job_entry[1];
    end
    if (job_push && job_kept == 2'd1) begin
      job_entry[1] <= {job_slot, job_tunnel, job_base, job_first_block, job_first_blocks, job_second_blocks};
    end
  end

  // Head job steps: addresses first, then the beats
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_FIRST_ADDRESS,
    STEP_SECOND_ADDRESS,
    STEP_BEATS
  } step_t;

  step_t       step;
  logic [1:0]  aw_count;
  logic        aw_push;
  logic [39:0] aw_payload;
  logic        record_push;
  logic        record_last;
  logic [6:0]  beat;
  logic [7:0]  beats_left;
  logic [7:0]  burst_left;
  logic        half;
  logic [1:0]  in_flight;
  logic [1:0]  w_count;
  logic        beat_start;
  logic        word_read;
  logic        word_last;
  logic [2:0]  outstanding;

  assign beat_start = (step == STEP_BEATS) && !half && ({1'b0, w_count} + {1'b0, in_flight} < 3'(W_DEPTH));
  assign word_read = beat_start | half;
  assign word_last = half && burst_left == 8'd1;

  always_comb begin
    aw_push = 1'b0;
    aw_payload = {head_base, head_tunnel, head_first_block, 4'd0, head_first_blocks - 8'd1};
    record_last = 1'b0;
    if (step == STEP_FIRST_ADDRESS && aw_count != 2'd2) begin
      aw_push = 1'b1;
      record_last = head_second_blocks == 8'd0;
    end
    if (step == STEP_SECOND_ADDRESS && aw_count != 2'd2) begin
      aw_push = 1'b1;
      aw_payload = {head_base, head_tunnel, 11'd0, head_second_blocks - 8'd1};
      record_last = 1'b1;
    end
  end
  assign record_push = aw_push;
  assign job_pop = word_read && half && beats_left == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      beat <= '0;
      beats_left <= '0;
      burst_left <= '0;
      half <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (job_count != 2'd0) begin
            step <= STEP_FIRST_ADDRESS;
          end
        end
        STEP_FIRST_ADDRESS: begin
          if (aw_push) begin
            step <= (head_second_blocks == 8'd0) ? STEP_BEATS : STEP_SECOND_ADDRESS;
            beat <= head_first_block;
            beats_left <= head_first_blocks + head_second_blocks;
            burst_left <= head_first_blocks;
            half <= 1'b0;
          end
        end
        STEP_SECOND_ADDRESS: begin
          if (aw_push) begin
            step <= STEP_BEATS;
          end
        end
        default: begin
          if (word_read) begin
            half <= !half;
          end
          if (word_read && half) begin
            beat <= beat + 7'd1;
            beats_left <= beats_left - 8'd1;
            burst_left <= burst_left - 8'd1;
            if (burst_left == 8'd1) begin
              burst_left <= head_second_blocks;
            end
          end
          if (job_pop) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // Staging read, registered at the RAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_read <= 1'b0;
      staging_address <= '0;
    end else begin
      staging_read <= word_read;
      if (word_read) begin
        staging_address <= {head_slot, beat, half};
      end
    end
  end

  // Word tags follow the RAM access and its output register
  logic        read_half;
  logic        read_last;
  logic        tag_valid [2];
  logic        tag_half [2];
  logic        tag_last [2];
  logic [63:0] low_word;
  logic        w_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_last <= 1'b0;
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_half[0] <= 1'b0;
      tag_half[1] <= 1'b0;
      tag_last[0] <= 1'b0;
      tag_last[1] <= 1'b0;
    end else begin
      if (word_read) begin
        read_half <= half;
        read_last <= word_last;
      end
      tag_valid[0] <= staging_read;
      tag_valid[1] <= tag_valid[0];
      tag_half[0] <= read_half;
      tag_half[1] <= tag_half[0];
      tag_last[0] <= read_last;
      tag_last[1] <= tag_last[0];
    end
  end

  assign w_push = tag_valid[1] && tag_half[1];

  always_ff @(posedge clk) begin
    if (tag_valid[1] && !tag_half[1]) begin
      low_word <= staging_data;
    end
  end

  // Beats in flight between their first read and the W buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(beat_start) - 2'(w_push);
    end
  end

  // AW and W buffers at the pins
  lzs_axi_fifo #(
    .WIDTH(40),
    .DEPTH(2)
  ) u_aw (
    .clk(clk),
    .rst_n(rst_n),
    .push(aw_push),
    .push_data(aw_payload),
    .count(aw_count),
    .m_valid(axi_awvalid),
    .m_ready(axi_awready),
    .m_data({axi_awaddr, axi_awlen})
  );

  lzs_axi_fifo #(
    .WIDTH(129),
    .DEPTH(W_DEPTH)
  ) u_w (
    .clk(clk),
    .rst_n(rst_n),
    .push(w_push),
    .push_data({tag_last[1], staging_data, low_word}),
    .count(w_count),
    .m_valid(axi_wvalid),
    .m_ready(axi_wready),
    .m_data({axi_wlast, axi_wdata})
  );

  // Burst records, retired in order by BRESP
  logic [RECORD_W-1:0] record [4];
  logic [2:0]          record_count;
  logic                b_taken;
  logic                b_valid;
  logic [1:0]          b_resp;
  logic                record_pop;
  logic [2:0]          record_kept;
  logic                error_seen;
  logic                top_slot;
  logic [TUNNEL_W-1:0] top_tunnel;
  logic                top_last;

  assign {top_slot, top_tunnel, top_last} = record[0];
  assign b_taken = axi_bvalid & axi_bready;
  assign record_pop = b_valid;
  assign record_kept = record_count - 3'(record_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_kept + 3'(record_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (record_push && record_kept == 3'(i)) begin
        record[i] <= {head_slot, head_tunnel, record_last};
      end else if (record_pop && i < 3) begin
        record[i] <= record[(i < 3) ? i+1 : i];
      end
    end
  end

  // Outstanding bursts, counted at the pins so that BREADY is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= '0;
    end else begin
      outstanding <= outstanding + 3'(aw_push) - 3'(b_taken);
      axi_bready <= (outstanding + 3'(aw_push) - 3'(b_taken)) != 3'd0;
      b_valid <= b_taken;
      if (b_taken) begin
        b_resp <= axi_bresp;
      end
    end
  end

  // Slot results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      wb_done <= 1'b0;
      wb_slot <= 1'b0;
      wb_tunnel <= '0;
      wb_error <= 1'b0;
    end else begin
      wb_done <= b_valid && top_last;
      if (b_valid) begin
        error_seen <= (error_seen | (b_resp != 2'b00)) & !top_last;
        wb_slot <= top_slot;
        wb_tunnel <= top_tunnel;
        wb_error <= error_seen | (b_resp != 2'b00);
      end
    end
  end

  assign busy = (job_count != 2'd0) || (record_count != 3'd0) || (in_flight != 2'd0) || (w_count != 2'd0);

  // Checks
  property record_for_every_response;
    @(posedge clk) disable iff (!rst_n) b_valid |-> record_count != 3'd0;
  endproperty
  assert property (record_for_every_response);

  property queue_bound;
    @(posedge clk) disable iff (!rst_n) job_push |-> job_kept != 2'd2;
  endproperty
  assert property (queue_bound);

endmodule
