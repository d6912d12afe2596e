// Engine input buffer and byte serializer: a queue in front of the current-beat register holds the beats the
// top has credits for, and a beat goes straight into the current-beat register when the queue is empty.
// One slot leaves a cycle: a byte, the end slot after a job's last byte, or a zero-length record. A byte that
// ends a beat but not its job waits for the next beat, whose first byte its hash needs.
module lzs_engine_input
  import lzs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // job lane from the partition's port register
  input  logic             job_valid,
  input  logic [63:0]      job_data,
  input  logic [3:0]       job_count,
  input  logic             job_first,
  input  logic             job_last,
  input  logic [TUNNEL_W-1:0] job_tunnel,
  input  logic [SEQ_W-1:0] job_seq,
  input  logic [1:0]       job_status,
  output logic             job_credit,

  // slot offered to the pipeline
  output logic             slot_valid,
  output logic             slot_end,
  output logic             slot_closes,
  output logic             slot_record,
  output logic [7:0]       slot_byte,
  output logic [7:0]       slot_next,
  output logic             slot_head,
  output logic             slot_first,
  output logic [TUNNEL_W-1:0] slot_tunnel,
  output logic [SEQ_W-1:0] slot_seq,
  output logic [1:0]       slot_status,
  input  logic             slot_take,
  input  logic             merge_allowed,

  output logic             buffer_busy
);

  localparam int QUEUE_DEPTH = IN_BUFFER_BEATS - 1;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_W = 64 + 4 + 2 + TUNNEL_W + SEQ_W + 2;

  // Beat queue
  logic [ENTRY_W-1:0] queue [QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   queue_count;
  logic               queue_push;
  logic               queue_pop;
  logic [ENTRY_W-1:0] queue_head;
  logic [ENTRY_W-1:0] lane_entry;

  assign lane_entry = {job_data, job_count, job_first, job_last, job_tunnel, job_seq, job_status};
  assign queue_head = queue[read_pointer];

  // Current beat
  logic             current_valid;
  logic [63:0]      current_data;
  logic [3:0]       current_count;
  logic             current_first;
  logic             current_last;
  logic [TUNNEL_W-1:0] current_tunnel;
  logic [SEQ_W-1:0] current_seq;
  logic [1:0]       current_status;
  logic [2:0]       current_index;
  logic             end_pending;

  // Byte selection
  logic       current_record;
  logic       beat_ends;
  logic       job_ends;
  logic [7:0] following_byte;
  logic       following_ready;
  logic [2:0] next_index;
  logic       byte_ready;

  assign current_record = current_count == 4'd0;
  assign next_index = current_index + 3'd1;
  assign beat_ends = {1'b0, current_index} == current_count - 4'd1;
  assign job_ends = current_last & beat_ends;
  assign following_ready = queue_count != '0 || job_valid;
  assign following_byte = queue_count != '0 ? queue_head[ENTRY_W-64 +: 8] : job_data[7:0];
  assign byte_ready = current_valid && !current_record && (job_ends || !beat_ends || following_ready);

  // After a job's last byte comes its end slot, unless the next job's first byte can close the job
  always_comb begin
    slot_valid = 1'b0;
    slot_end = 1'b0;
    slot_closes = 1'b0;
    slot_record = 1'b0;
    slot_byte = current_data[8*current_index +: 8];
    slot_next = beat_ends ? following_byte : current_data[8*next_index +: 8];
    slot_head = 1'b0;
    slot_first = 1'b0;
    slot_tunnel = current_tunnel;
    slot_seq = current_seq;
    slot_status = current_status;
    if (end_pending && !(merge_allowed && byte_ready)) begin
      slot_valid = 1'b1;
      slot_end = 1'b1;
    end else if (current_valid && current_record) begin
      slot_valid = 1'b1;
      slot_record = 1'b1;
      slot_first = 1'b1;
    end else if (current_valid) begin
      slot_valid = byte_ready;
      slot_closes = end_pending;
      slot_head = !job_ends;
      slot_first = current_first && current_index == 3'd0;
    end
  end

  // Beat leaves the buffer
  logic beat_taken;
  logic current_free;

  assign beat_taken = slot_take && !slot_end && (current_record || beat_ends);
  assign current_free = !current_valid || beat_taken;
  assign job_credit = beat_taken;

  assign queue_pop = current_free && queue_count != '0;
  assign queue_push = job_valid && !(current_free && queue_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_index <= 3'd0;
      end_pending <= 1'b0;
    end else begin
      if (slot_take) begin
        if (slot_end) begin
          end_pending <= 1'b0;
        end else if (!current_record) begin
          current_index <= next_index;
          end_pending <= job_ends;
        end
      end
      if (current_free) begin
        current_valid <= queue_count != '0 || job_valid;
        current_index <= 3'd0;
      end
    end
  end

  logic current_clk;

  lzs_clock_gate u_current_gate (
    .clk(clk),
    .enable(current_free),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_data <= '0;
      current_count <= '0;
      current_first <= 1'b0;
      current_last <= 1'b0;
      current_tunnel <= '0;
      current_seq <= '0;
      current_status <= '0;
    end else if (queue_count != '0) begin
      {current_data, current_count, current_first, current_last, current_tunnel, current_seq, current_status} <= queue_head;
    end else begin
      {current_data, current_count, current_first, current_last, current_tunnel, current_seq, current_status} <= lane_entry;
    end
  end

  // Queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer == POINTER_W'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer == POINTER_W'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_W'(queue_push) - COUNT_W'(queue_pop);
    end
  end

  // Queue entries, one clock gate each
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    lzs_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= lane_entry;
    end

    assign queue[i] = entry;
  end

  assign buffer_busy = current_valid || end_pending;

  // The top sends only with a credit, so the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(queue_push && !queue_pop && queue_count == COUNT_W'(QUEUE_DEPTH)))
        else $error("%m: beat arrived without a credit");
    end
  end

endmodule
