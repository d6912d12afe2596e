// History swap unit: loads tunnel B into an engine from chip memory while staging tunnel A for write-back.
// One swap runs at a time. B's whole 16-byte blocks come in one or two AXI read bursts, paced at one beat
// per two cycles, and go into the engine one 64-bit word a cycle. A is read out of the same engine RAM in
// B's write order, so every word of A leaves before B overwrites it, and lands in a staging slot indexed
// by position. The staged slot is then written back by lzs_swap_writeback while the engine runs B.
module lzs_swap
  import lzs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic [11:0] history_base,

  // request from the dispatcher
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [2:0]          req_engine,
  input  logic                req_out_valid,
  input  logic [TUNNEL_W-1:0] req_out_tunnel,
  input  logic [POS_W-1:0]    req_out_position,
  input  logic [HLEN_W-1:0]   req_out_length,
  input  logic [TUNNEL_W-1:0] req_in_tunnel,
  input  logic [POS_W-1:0]    req_in_position,
  input  logic [HLEN_W-1:0]   req_in_length,

  // results
  output logic                  load_done,
  output logic [2:0]            load_engine,
  output logic                  load_error,
  output logic                  wb_done,
  output logic [TUNNEL_W-1:0]   wb_tunnel,
  output logic                  wb_error,
  output logic [1:0]            wb_pending_valid,
  output logic [2*TUNNEL_W-1:0] wb_pending_tunnel,
  output logic                  idle,

  // partition swap ports, partition k in slice k
  output logic [PARTITIONS-1:0]    swap_engine,
  output logic [PARTITIONS-1:0]    swap_start,
  output logic [11*PARTITIONS-1:0] swap_position,
  output logic [12*PARTITIONS-1:0] swap_length,
  output logic [PARTITIONS-1:0]    swap_write,
  output logic [8*PARTITIONS-1:0]  swap_write_address,
  output logic [64*PARTITIONS-1:0] swap_write_data,
  output logic [PARTITIONS-1:0]    swap_read,
  output logic [8*PARTITIONS-1:0]  swap_read_address,
  input  logic [PARTITIONS-1:0]    swap_read_valid,
  input  logic [64*PARTITIONS-1:0] swap_read_data,
  output logic [PARTITIONS-1:0]    swap_done,
  output logic [PARTITIONS-1:0]    swap_error,

  // AXI4 master
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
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
  output logic         axi_bready,

  // staging RAMs' BIST ports, RAM 0 even and RAM 1 odd
  input  logic        bist_en,
  input  logic [1:0]  bist_a_en,
  input  logic [1:0]  bist_b_en,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_wdata,
  output logic [63:0] bist_a_rdata,
  output logic [63:0] bist_b_rdata
);

  localparam int PART_W = $clog2(PARTITIONS);
  localparam logic MULTIPLE_ENGINES = ENGINES_PER_PART > 1;

  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;

  // Swap phases
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RANGES,
    PHASE_BURSTS,
    PHASE_RUN
  } phase_t;

  phase_t phase;
  logic   accept;
  logic   out_nonempty;
  logic   slot_free;
  logic   free_slot;
  logic [1:0] slot_valid;
  logic [TUNNEL_W-1:0] slot_tunnel [2];

  assign out_nonempty = req_out_valid && req_out_length != '0;
  assign slot_free = !slot_valid[0] || !slot_valid[1];
  assign free_slot = slot_valid[0];
  assign req_ready = enable && phase == PHASE_IDLE && (slot_free || !out_nonempty);
  assign accept = req_valid && req_ready;

  // Request registers
  logic [2:0]          engine;
  logic [PART_W-1:0]   partition;
  logic                a_valid;
  logic [TUNNEL_W-1:0] a_tunnel;
  logic [POS_W-1:0]    a_position;
  logic [HLEN_W-1:0]   a_length;
  logic [TUNNEL_W-1:0] b_tunnel;
  logic [POS_W-1:0]    b_position;
  logic [HLEN_W-1:0]   b_length;
  logic [11:0]         base;
  logic                slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= '0;
      partition <= '0;
      a_valid <= 1'b0;
      a_tunnel <= '0;
      a_position <= '0;
      a_length <= '0;
      b_tunnel <= '0;
      b_position <= '0;
      b_length <= '0;
      base <= '0;
      slot <= 1'b0;
    end else if (accept) begin
      engine <= req_engine;
      partition <= PART_W'(req_engine / 3'(ENGINES_PER_PART));
      a_valid <= out_nonempty;
      a_tunnel <= req_out_tunnel;
      a_position <= req_out_position;
      a_length <= req_out_valid ? req_out_length : '0;
      b_tunnel <= req_in_tunnel;
      b_position <= req_in_position;
      b_length <= req_in_length;
      base <= history_base;
      slot <= free_slot;
    end
  end

  // Whole 16-byte blocks that cover a valid range: first block and count (0 to 128)
  function automatic logic [14:0] block_range(input logic [POS_W-1:0] position, input logic [HLEN_W-1:0] length);
    logic [POS_W-1:0]  start;
    logic [HLEN_W-1:0] span;
    logic [8:0]        blocks;
    start = position - length[POS_W-1:0];
    span = {8'd0, start[3:0]} + length;
    blocks = {1'b0, span[11:4]} + {8'd0, span[3:0] != 4'd0};
    if (length == '0) begin
      blocks = '0;
    end else if (blocks > 9'd128) begin
      blocks = 9'd128;
    end
    block_range = {start[10:4], blocks[7:0]};
  endfunction

  logic [6:0] a_first_block;
  logic [7:0] a_blocks;
  logic [6:0] b_first_block;
  logic [7:0] b_blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_first_block <= '0;
      a_blocks <= '0;
      b_first_block <= '0;
      b_blocks <= '0;
    end else if (phase == PHASE_RANGES) begin
      {a_first_block, a_blocks} <= block_range(a_position, a_length);
      {b_first_block, b_blocks} <= block_range(b_position, b_length);
    end
  end

  // Split at the end of the 2 KB block: blocks before the wrap, and after it
  logic [7:0] a_first_blocks;
  logic [7:0] a_second_blocks;
  logic [7:0] b_first_blocks;
  logic [7:0] b_second_blocks;
  logic [7:0] a_room;
  logic [7:0] b_room;

  assign a_room = 8'd128 - {1'b0, a_first_block};
  assign b_room = 8'd128 - {1'b0, b_first_block};
  assign a_first_blocks = (a_blocks > a_room) ? a_room : a_blocks;
  assign b_first_blocks = (b_blocks > b_room) ? b_room : b_blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_second_blocks <= '0;
      b_second_blocks <= '0;
    end else if (phase == PHASE_BURSTS) begin
      a_second_blocks <= a_blocks - a_first_blocks;
      b_second_blocks <= b_blocks - b_first_blocks;
    end
  end

  // Read-out order of A: start at B's first word when A holds it, else at A's first word, and wrap
  // inside A. Then A's word w is read no later than B's write of w comes in B's order.
  logic [7:0] a_first_word;
  logic [8:0] a_words;
  logic [7:0] b_first_word;
  logic [7:0] b_distance;
  logic       b_inside;

  assign a_first_word = {a_first_block, 1'b0};
  assign a_words = {a_blocks, 1'b0};
  assign b_first_word = {b_first_block, 1'b0};
  assign b_distance = b_first_word - a_first_word;
  assign b_inside = b_blocks != '0 && {1'b0, b_distance} < a_words;

  // Phase sequence
  logic load_finished;
  logic readout_finished;
  logic finish;

  assign finish = phase == PHASE_RUN && load_finished && readout_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            phase <= PHASE_RANGES;
          end
        end
        PHASE_RANGES: begin
          phase <= PHASE_BURSTS;
        end
        PHASE_BURSTS: begin
          phase <= PHASE_RUN;
        end
        default: begin
          if (finish) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Engine select and load parameters, held through the swap
  logic [PARTITIONS-1:0] start_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_strobe <= '0;
    end else begin
      start_strobe <= '0;
      if (phase == PHASE_RANGES) begin
        start_strobe[partition] <= 1'b1;
      end
    end
  end

  assign swap_start = start_strobe;
  assign swap_engine = {PARTITIONS{engine[0] & MULTIPLE_ENGINES}};
  assign swap_position = {PARTITIONS{b_position}};
  assign swap_length = {PARTITIONS{b_length}};

  // Read addresses: first burst, then the wrapped rest
  logic        ar_push;
  logic [39:0] ar_payload;
  logic [1:0]  ar_count;
  logic        ar_second;

  always_comb begin
    ar_push = 1'b0;
    ar_payload = {base, b_tunnel, b_first_block, 4'd0, b_first_blocks - 8'd1};
    if (phase == PHASE_BURSTS && b_blocks != '0) begin
      ar_push = 1'b1;
    end
    if (ar_second) begin
      ar_push = 1'b1;
      ar_payload = {base, b_tunnel, 11'd0, b_second_blocks - 8'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_second <= 1'b0;
    end else begin
      ar_second <= phase == PHASE_BURSTS && b_blocks > b_first_blocks;
    end
  end

  lzs_axi_fifo #(
    .WIDTH(40),
    .DEPTH(2)
  ) u_ar (
    .clk(clk),
    .rst_n(rst_n),
    .push(ar_push),
    .push_data(ar_payload),
    .count(ar_count),
    .m_valid(axi_arvalid),
    .m_ready(axi_arready),
    .m_data({axi_araddr, axi_arlen})
  );

  // Read data at the pins: RREADY drops for a cycle after every beat. It rises only in the cycle after
  // the first read of the read-out, so that every engine write trails the read of its word by two
  // cycles or more.
  logic [7:0]  beats_left;
  logic        reading;
  logic        r_taken;
  logic        high_word;
  logic [63:0] high_data;
  logic [1:0]  beat_resp;

  assign r_taken = axi_rvalid & axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      reading <= 1'b0;
      axi_rready <= 1'b0;
      high_word <= 1'b0;
      beat_resp <= '0;
    end else begin
      reading <= phase == PHASE_RUN;
      if (phase == PHASE_BURSTS) begin
        beats_left <= b_blocks;
      end else if (r_taken) begin
        beats_left <= beats_left - 8'd1;
      end
      axi_rready <= beats_left != '0 && !r_taken && reading;
      high_word <= r_taken;
      if (axi_rready) begin
        beat_resp <= axi_rresp;
      end
    end
  end

  // Engine writes: the low word of a beat goes out the cycle after it arrives, the high word one later
  logic       write_strobe;
  logic [7:0] write_word;
  logic [7:0] writes_left;
  logic       read_error;
  logic [PARTITIONS-1:0] write_strobes;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  assign write_strobe = r_taken | high_word;
  assign load_finished = writes_left == '0 && !high_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      writes_left <= '0;
      read_error <= 1'b0;
      write_strobes <= '0;
      write_address <= '0;
    end else begin
      write_strobes <= '0;
      if (write_strobe) begin
        write_strobes[partition] <= 1'b1;
        write_address <= write_word;
        write_word <= write_word + 8'd1;
      end
      if (high_word) begin
        writes_left <= writes_left - 8'd1;
        if (beat_resp != 2'b00) begin
          read_error <= 1'b1;
        end
      end
      if (phase == PHASE_BURSTS) begin
        write_word <= b_first_word;
        writes_left <= b_blocks;
        read_error <= 1'b0;
      end
    end
  end

  // The data registers load whenever RREADY is high, valid or not, so that RVALID, which comes late
  // from the pins, drives only the few control flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      high_data <= '0;
    end else if (axi_rready) begin
      write_data <= axi_rdata[63:0];
      high_data <= axi_rdata[127:64];
    end else if (high_word) begin
      write_data <= high_data;
    end
  end

  assign swap_write = write_strobes;
  assign swap_write_address = {PARTITIONS{write_address}};
  assign swap_write_data = {PARTITIONS{write_data}};

  // Read-out of A from the engine
  logic [7:0] read_offset;
  logic [8:0] reads_left;
  logic       read_strobe;
  logic [PARTITIONS-1:0] read_strobes;
  logic [7:0] read_address;
  logic [7:0] read_next;

  assign read_strobe = reads_left != '0;
  assign read_next = read_offset + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= '0;
      reads_left <= '0;
      read_strobes <= '0;
      read_address <= '0;
    end else begin
      read_strobes <= '0;
      if (phase == PHASE_BURSTS) begin
        read_offset <= b_inside ? b_distance : 8'd0;
        reads_left <= a_words;
      end else if (read_strobe) begin
        read_strobes[partition] <= 1'b1;
        read_address <= a_first_word + read_offset;
        read_offset <= ({1'b0, read_next} == a_words) ? 8'd0 : read_next;
        reads_left <= reads_left - 9'd1;
      end
    end
  end

  assign swap_read = read_strobes;
  assign swap_read_address = {PARTITIONS{read_address}};

  // Returned words go to the staging slot at their own position
  logic        returned;
  logic [63:0] returned_data;
  logic [7:0]  return_offset;
  logic [7:0]  return_next;
  logic [8:0]  returns_left;
  logic        stage_write;
  logic [8:0]  stage_address;
  logic [63:0] stage_data;
  logic        readout_active;

  assign returned = swap_read_valid[partition] && returns_left != '0;
  assign returned_data = swap_read_data[64*partition +: 64];
  assign return_next = return_offset + 8'd1;
  assign readout_finished = !readout_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_offset <= '0;
      returns_left <= '0;
      stage_write <= 1'b0;
      stage_address <= '0;
      readout_active <= 1'b0;
    end else begin
      stage_write <= returned;
      if (phase == PHASE_BURSTS) begin
        return_offset <= b_inside ? b_distance : 8'd0;
        returns_left <= a_words;
        readout_active <= a_valid;
      end else begin
        if (returned) begin
          stage_address <= {slot, a_first_word + return_offset};
          return_offset <= ({1'b0, return_next} == a_words) ? 8'd0 : return_next;
          returns_left <= returns_left - 9'd1;
        end
        if (returns_left == '0 && !stage_write) begin
          readout_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned) begin
      stage_data <= returned_data;
    end
  end

  // Staging RAMs: even words low, odd words high. The output registers load in every cycle, as the
  // BIST controller expects.
  logic [31:0] even_a_rdata;
  logic [31:0] odd_a_rdata;
  logic [31:0] even_b_rdata;
  logic [31:0] odd_b_rdata;
  logic        staging_read;
  logic [8:0]  staging_address;

  lzs_sram_2p_512x32 u_staging_even (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_en(stage_write),
    .a_write(1'b1),
    .a_address(stage_address),
    .a_wdata(stage_data[31:0]),
    .a_rdata(even_a_rdata),
    .b_en(staging_read),
    .b_write(1'b0),
    .b_address(staging_address),
    .b_wdata(32'd0),
    .b_rdata(even_b_rdata),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en[0]),
    .bist_a_write(bist_write),
    .bist_a_address(bist_address),
    .bist_a_wdata(bist_wdata),
    .bist_b_en(bist_b_en[0]),
    .bist_b_write(bist_write),
    .bist_b_address(bist_address),
    .bist_b_wdata(bist_wdata)
  );

  lzs_sram_2p_512x32 u_staging_odd (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_en(stage_write),
    .a_write(1'b1),
    .a_address(stage_address),
    .a_wdata(stage_data[63:32]),
    .a_rdata(odd_a_rdata),
    .b_en(staging_read),
    .b_write(1'b0),
    .b_address(staging_address),
    .b_wdata(32'd0),
    .b_rdata(odd_b_rdata),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en[1]),
    .bist_a_write(bist_write),
    .bist_a_address(bist_address),
    .bist_a_wdata(bist_wdata),
    .bist_b_en(bist_b_en[1]),
    .bist_b_write(bist_write),
    .bist_b_address(bist_address),
    .bist_b_wdata(bist_wdata)
  );

  always_ff @(posedge clk) begin
    bist_a_rdata <= {odd_a_rdata, even_a_rdata};
    bist_b_rdata <= {odd_b_rdata, even_b_rdata};
  end

  // Write-back of staged slots
  logic job_push;
  logic wb_slot;
  logic wb_busy;

  assign job_push = readout_active && returns_left == '0 && !stage_write;

  lzs_swap_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .job_push(job_push),
    .job_slot(slot),
    .job_tunnel(a_tunnel),
    .job_base(base),
    .job_first_block(a_first_block),
    .job_first_blocks(a_first_blocks),
    .job_second_blocks(a_second_blocks),
    .wb_done(wb_done),
    .wb_slot(wb_slot),
    .wb_tunnel(wb_tunnel),
    .wb_error(wb_error),
    .busy(wb_busy),
    .staging_read(staging_read),
    .staging_address(staging_address),
    .staging_data(bist_b_rdata),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready)
  );

  // Staging slots: taken at the request, free the cycle after wb_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_tunnel[0] <= '0;
      slot_tunnel[1] <= '0;
    end else begin
      if (wb_done) begin
        slot_valid[wb_slot] <= 1'b0;
      end
      if (accept && out_nonempty) begin
        slot_valid[free_slot] <= 1'b1;
        slot_tunnel[free_slot] <= req_out_tunnel;
      end
    end
  end

  assign wb_pending_valid = slot_valid;
  assign wb_pending_tunnel = {slot_tunnel[1], slot_tunnel[0]};

  // Results to the dispatcher and the engine
  logic [PARTITIONS-1:0] done_strobes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_strobes <= '0;
      load_done <= 1'b0;
      load_engine <= '0;
      load_error <= 1'b0;
      idle <= 1'b1;
    end else begin
      done_strobes <= '0;
      if (finish) begin
        done_strobes[partition] <= 1'b1;
      end
      load_done <= finish;
      load_engine <= engine;
      load_error <= finish && read_error;
      idle <= phase == PHASE_IDLE && !accept && slot_valid == '0 && !wb_busy;
    end
  end

  assign swap_done = done_strobes;
  assign swap_error = {PARTITIONS{load_error}};

  // Checks
  property load_never_pending;
    @(posedge clk) disable iff (!rst_n)
      accept |-> !(slot_valid[0] && slot_tunnel[0] == req_in_tunnel) && !(slot_valid[1] && slot_tunnel[1] == req_in_tunnel);
  endproperty
  assert property (load_never_pending);

  property read_addresses_taken;
    @(posedge clk) disable iff (!rst_n) phase == PHASE_BURSTS |-> ar_count == '0;
  endproperty
  assert property (read_addresses_taken);

  property read_beats_expected;
    @(posedge clk) disable iff (!rst_n) axi_rready |-> beats_left != '0;
  endproperty
  assert property (read_beats_expected);

  property read_last_where_burst_ends;
    @(posedge clk) disable iff (!rst_n)
      r_taken |-> axi_rlast == (beats_left == 8'd1 || (b_second_blocks != '0 && beats_left == b_second_blocks + 8'd1));
  endproperty
  assert property (read_last_where_burst_ends);

endmodule
