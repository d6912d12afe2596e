// Partition: ENGINES_PER_PART engines, their MBIST controller and ring node, with a register at every pin.
module lzs_part
  import lzs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   ring_clk,
  input  logic                                   ring_rst_n,

  // job lanes
  input  logic [ENGINES_PER_PART-1:0]            job_valid,
  input  logic [64*ENGINES_PER_PART-1:0]         job_data,
  input  logic [4*ENGINES_PER_PART-1:0]          job_count,
  input  logic [ENGINES_PER_PART-1:0]            job_first,
  input  logic [ENGINES_PER_PART-1:0]            job_last,
  input  logic [TUNNEL_W*ENGINES_PER_PART-1:0]   job_tunnel,
  input  logic [SEQ_W*ENGINES_PER_PART-1:0]      job_seq,
  input  logic [2*ENGINES_PER_PART-1:0]          job_status,
  output logic [ENGINES_PER_PART-1:0]            job_credit,

  // token words
  output logic [ENGINES_PER_PART-1:0]            tok_valid,
  output logic [64*ENGINES_PER_PART-1:0]         tok_data,
  output logic [ENGINES_PER_PART-1:0]            tok_last,
  output logic [BYTES_W*ENGINES_PER_PART-1:0]    tok_bytes,
  output logic [TUNNEL_W*ENGINES_PER_PART-1:0]   tok_tunnel,
  output logic [SEQ_W*ENGINES_PER_PART-1:0]      tok_seq,
  output logic [2*ENGINES_PER_PART-1:0]          tok_status,
  input  logic [ENGINES_PER_PART-1:0]            tok_credit,

  // history swap
  input  logic                                   swap_engine,
  input  logic                                   swap_start,
  input  logic [POS_W-1:0]                       swap_position,
  input  logic [HLEN_W-1:0]                      swap_length,
  input  logic                                   swap_write,
  input  logic [7:0]                             swap_write_address,
  input  logic [63:0]                            swap_write_data,
  input  logic                                   swap_read,
  input  logic [7:0]                             swap_read_address,
  output logic                                   swap_read_valid,
  output logic [63:0]                            swap_read_data,
  input  logic                                   swap_done,
  input  logic                                   swap_error,

  // memory BIST
  input  logic                                   mbist_start,
  output logic                                   mbist_done,
  output logic [5:0]                             mbist_fail,

  // ring
  input  logic [7:0]                             ring_in_data,
  input  logic                                   ring_in_frame,
  output logic [7:0]                             ring_out_data,
  output logic                                   ring_out_frame,

  // scan, stitched after the floorplan
  input  logic [7:0]                             scan_in,
  output logic [7:0]                             scan_out,
  input  logic                                   scan_en,
  input  logic                                   scan_mode
);

  localparam int E = ENGINES_PER_PART;
  localparam int RAMS = 3 * E;

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  lzs_reset_sync u_reset_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  lzs_reset_sync u_reset_ring (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_core_rst_n)
  );

  // Input registers
  logic [E-1:0]          job_valid_q;
  logic [64*E-1:0]       job_data_q;
  logic [4*E-1:0]        job_count_q;
  logic [E-1:0]          job_first_q;
  logic [E-1:0]          job_last_q;
  logic [TUNNEL_W*E-1:0] job_tunnel_q;
  logic [SEQ_W*E-1:0]    job_seq_q;
  logic [2*E-1:0]        job_status_q;
  logic [E-1:0]          tok_credit_q;
  logic                  swap_engine_q;
  logic                  swap_start_q;
  logic [POS_W-1:0]      swap_position_q;
  logic [HLEN_W-1:0]     swap_length_q;
  logic                  swap_write_q;
  logic [7:0]            swap_write_address_q;
  logic [63:0]           swap_write_data_q;
  logic                  swap_read_q;
  logic [7:0]            swap_read_address_q;
  logic                  swap_done_q;
  logic                  swap_error_q;
  logic                  mbist_start_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_valid_q <= '0;
      job_data_q <= '0;
      job_count_q <= '0;
      job_first_q <= '0;
      job_last_q <= '0;
      job_tunnel_q <= '0;
      job_seq_q <= '0;
      job_status_q <= '0;
      tok_credit_q <= '0;
      swap_engine_q <= 1'b0;
      swap_start_q <= 1'b0;
      swap_position_q <= '0;
      swap_length_q <= '0;
      swap_write_q <= 1'b0;
      swap_write_address_q <= '0;
      swap_write_data_q <= '0;
      swap_read_q <= 1'b0;
      swap_read_address_q <= '0;
      swap_done_q <= 1'b0;
      swap_error_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
      job_data_q <= job_data;
      job_count_q <= job_count;
      job_first_q <= job_first;
      job_last_q <= job_last;
      job_tunnel_q <= job_tunnel;
      job_seq_q <= job_seq;
      job_status_q <= job_status;
      tok_credit_q <= tok_credit;
      swap_engine_q <= swap_engine;
      swap_start_q <= swap_start;
      swap_position_q <= swap_position;
      swap_length_q <= swap_length;
      swap_write_q <= swap_write;
      swap_write_address_q <= swap_write_address;
      swap_write_data_q <= swap_write_data;
      swap_read_q <= swap_read;
      swap_read_address_q <= swap_read_address;
      swap_done_q <= swap_done;
      swap_error_q <= swap_error;
      mbist_start_q <= mbist_start;
    end
  end

  // MBIST controller
  logic              bist_active;
  logic              init_request;
  logic              init_busy;
  logic              mbist_running;
  logic              mbist_done_raw;
  logic [RAMS-1:0]   mbist_fail_raw;
  logic              bist_en;
  logic [RAMS-1:0]   bist_a_en;
  logic [RAMS-1:0]   bist_b_en;
  logic              bist_write;
  logic [8:0]        bist_address;
  logic [63:0]       bist_wdata;
  logic [RAMS*64-1:0] bist_rdata_a;
  logic [RAMS*64-1:0] bist_rdata_b;

  lzs_mbist #(
    .RAMS(RAMS),
    .TWO_PORT({RAMS{1'b1}}),
    .DEEP({E{3'b100}}),
    .DATA_MASK({E{64'h0000_0000_0000_FFFF, 64'h0000_0000_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF}})
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(mbist_start_q),
    .init_busy(init_busy),
    .bist_active(bist_active),
    .init_request(init_request),
    .running(mbist_running),
    .done(mbist_done_raw),
    .fail(mbist_fail_raw),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en),
    .bist_b_en(bist_b_en),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata),
    .rdata_a(bist_rdata_a),
    .rdata_b(bist_rdata_b)
  );

  // Engines
  logic [E-1:0]          engine_credit;
  logic [E-1:0]          engine_tok_valid;
  logic [64*E-1:0]       engine_tok_data;
  logic [E-1:0]          engine_tok_last;
  logic [BYTES_W*E-1:0]  engine_tok_bytes;
  logic [TUNNEL_W*E-1:0] engine_tok_tunnel;
  logic [SEQ_W*E-1:0]    engine_tok_seq;
  logic [2*E-1:0]        engine_tok_status;
  logic [E-1:0]          engine_read_valid;
  logic [64*E-1:0]       engine_read_data;
  logic [E-1:0]          engine_busy;
  logic [E-1:0]          engine_job_done;
  logic [E-1:0]          engine_init_busy;

  for (genvar e = 0; e < E; e++) begin : g_engine
    logic selected;
    logic [95:0] rdata_a;
    logic [95:0] rdata_b;

    assign selected = E == 1 || swap_engine_q == 1'(e);

    lzs_engine u_engine (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .job_valid(job_valid_q[e]),
      .job_data(job_data_q[64*e +: 64]),
      .job_count(job_count_q[4*e +: 4]),
      .job_first(job_first_q[e]),
      .job_last(job_last_q[e]),
      .job_tunnel(job_tunnel_q[TUNNEL_W*e +: TUNNEL_W]),
      .job_seq(job_seq_q[SEQ_W*e +: SEQ_W]),
      .job_status(job_status_q[2*e +: 2]),
      .job_credit(engine_credit[e]),
      .tok_valid(engine_tok_valid[e]),
      .tok_data(engine_tok_data[64*e +: 64]),
      .tok_last(engine_tok_last[e]),
      .tok_bytes(engine_tok_bytes[BYTES_W*e +: BYTES_W]),
      .tok_tunnel(engine_tok_tunnel[TUNNEL_W*e +: TUNNEL_W]),
      .tok_seq(engine_tok_seq[SEQ_W*e +: SEQ_W]),
      .tok_status(engine_tok_status[2*e +: 2]),
      .tok_credit(tok_credit_q[e]),
      .swap_start(swap_start_q && selected),
      .swap_position(swap_position_q),
      .swap_length(swap_length_q),
      .swap_write(swap_write_q && selected),
      .swap_write_address(swap_write_address_q),
      .swap_write_data(swap_write_data_q),
      .swap_read(swap_read_q && selected),
      .swap_read_address(swap_read_address_q),
      .swap_read_valid(engine_read_valid[e]),
      .swap_read_data(engine_read_data[64*e +: 64]),
      .swap_done(swap_done_q && selected),
      .swap_error(swap_error_q),
      .busy(engine_busy[e]),
      .job_done(engine_job_done[e]),
      .init_request(init_request),
      .init_busy(engine_init_busy[e]),
      .bist_active(bist_active),
      .bist_en(bist_en),
      .bist_a_en(bist_a_en[3*e +: 3]),
      .bist_b_en(bist_b_en[3*e +: 3]),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_wdata(bist_wdata[31:0]),
      .bist_a_rdata(rdata_a),
      .bist_b_rdata(rdata_b)
    );

    for (genvar r = 0; r < 3; r++) begin : g_ram
      assign bist_rdata_a[64*(3*e+r) +: 64] = {32'd0, rdata_a[32*r +: 32]};
      assign bist_rdata_b[64*(3*e+r) +: 64] = {32'd0, rdata_b[32*r +: 32]};
    end
  end

  assign init_busy = |engine_init_busy;

  // Read-out data of the engine that answered
  logic [63:0] read_data;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < E; e++) begin
      if (engine_read_valid[e]) begin
        read_data = engine_read_data[64*e +: 64];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_credit <= '0;
      tok_valid <= '0;
      tok_data <= '0;
      tok_last <= '0;
      tok_bytes <= '0;
      tok_tunnel <= '0;
      tok_seq <= '0;
      tok_status <= '0;
      swap_read_valid <= 1'b0;
      swap_read_data <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      job_credit <= engine_credit;
      tok_valid <= engine_tok_valid;
      tok_data <= engine_tok_data;
      tok_last <= engine_tok_last;
      tok_bytes <= engine_tok_bytes;
      tok_tunnel <= engine_tok_tunnel;
      tok_seq <= engine_tok_seq;
      tok_status <= engine_tok_status;
      swap_read_valid <= |engine_read_valid;
      swap_read_data <= read_data;
      mbist_done <= mbist_done_raw;
      mbist_fail <= 6'(mbist_fail_raw);
    end
  end

  // Ring node and partition registers
  lzs_part_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .engine_busy(engine_busy),
    .job_done(engine_job_done),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done_raw),
    .mbist_fail(6'(mbist_fail_raw))
  );

  assign scan_out = '0;

endmodule
