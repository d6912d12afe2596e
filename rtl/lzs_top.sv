// LZS subsystem top: context manager, four partitions, swap unit, output merger and control.
// Beats pass the input register and the dispatcher into the lane registers at the partition
// edge, or wait in the park for an engine. The sequencer owns the tunnel-state RAM and the
// swap requests, the swap unit moves histories over AXI, and the output merger interleaves
// the engines' words onto out_*.
module lzs_top
  import lzs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [8:0]   in_tunnel,
  input  logic [15:0]  in_seq,
  input  logic [13:0]  in_len,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [8:0]   out_tunnel,
  output logic [15:0]  out_seq,
  output logic [15:0]  out_bytes,
  output logic         out_last,
  output logic [1:0]   out_status,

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

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         scan_clk_top,
  input  logic         scan_clk_p0,
  input  logic         scan_clk_p1,
  input  logic         scan_clk_p2,
  input  logic         scan_clk_p3
);

  localparam int N = NUM_ENGINES;
  localparam int E = ENGINES_PER_PART;
  localparam int OPEN_JOBS = NUM_ENGINES + 4;
  localparam int DESCRIPTORS = 8;
  localparam int RECORDS = 4;

  // Clocks and resets
  logic                         core_clk;
  logic                         core_ring_clk;
  // The simulation assertions sample the reset as a disable condition
  /* verilator lint_off SYNCASYNCNET */
  logic                         core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                         core_ring_rst_n;
  logic [PARTITIONS-1:0]        part_clk;
  logic [PARTITIONS-1:0]        part_ring_clk;
  logic [PARTITIONS-1:0]        scan_clk_part;

  // Control
  logic                         enable;
  logic [11:0]                  history_base;
  logic                         mbist_start;
  logic                         subsystem_idle;
  logic                         event_sequence;
  logic                         event_rule;
  logic                         event_axi;
  logic                         mbist_done_all;
  logic [27:0]                  mbist_fail_all;

  // Top MBIST
  logic                         bist_active;
  logic                         init_request;
  logic                         mbist_done;
  logic [3:0]                   mbist_fail;
  logic                         bist_en;
  logic [3:0]                   bist_a_en;
  // Port B exists only on the staging RAMs (bits 3:2)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                   bist_b_en;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         bist_write;
  logic [8:0]                   bist_address;
  logic [63:0]                  bist_wdata;
  logic [4*64-1:0]              bist_rdata_a;
  logic [4*64-1:0]              bist_rdata_b;
  logic [63:0]                  state_bist_rdata;
  logic [63:0]                  park_bist_rdata;
  logic [63:0]                  staging_bist_a_rdata;
  logic [63:0]                  staging_bist_b_rdata;

  // Input register to dispatcher
  logic                         in_accept;
  logic                         in_empty;
  logic                         beat_valid;
  logic [63:0]                  beat_data;
  logic [TUNNEL_W-1:0]          beat_tunnel;
  logic [SEQ_W-1:0]             beat_seq;
  logic [LEN_W-1:0]             beat_len;
  logic                         beat_take;
  logic [TUNNEL_W-1:0]          skid_tunnel;
  logic                         skid_pass;

  // Dispatcher and park
  logic                         desc_hit;
  logic                         desc_free;
  logic [2:0]                   desc_free_index;
  logic [DESCRIPTORS-1:0]       desc_rejected;
  logic [DESCRIPTORS-1:0]       desc_region_full;
  logic [N-1:0]                 engine_desc_bound;
  logic [DESCRIPTORS-1:0]       desc_pass_ready;
  logic [DESCRIPTORS-1:0][2:0]  desc_engine;
  logic                         drain_wanted;
  logic                         record_free;
  logic                         desc_alloc;
  logic                         desc_alloc_open;
  logic                         record_alloc;
  logic                         park_write;
  logic [2:0]                   park_desc;
  logic [63:0]                  park_data;
  logic                         park_pass;
  logic                         desc_close;
  logic [2:0]                   desc_close_index;
  logic                         drain_issue;
  logic [2:0]                   drain_issue_engine;
  logic                         drain_issue_first;
  logic                         drain_issue_record;
  logic [LEN_W-1:0]             drain_issue_len;
  logic                         drain_valid;
  logic [2:0]                   drain_engine;
  logic [63:0]                  drain_data;
  logic [3:0]                   drain_count;
  logic                         drain_first;
  logic                         drain_last;
  logic [TUNNEL_W-1:0]          drain_tunnel;
  logic [SEQ_W-1:0]             drain_seq;
  logic [1:0]                   drain_status;
  logic                         park_empty;

  // Sequencer
  logic                         check_valid;
  logic [3:0]                   check_index;
  logic [TUNNEL_W-1:0]          check_tunnel;
  logic [SEQ_W-1:0]             check_seq;
  logic                         check_alone;
  logic                         check_done;
  logic [3:0]                   check_done_index;
  logic                         check_pass;
  logic                         service_valid;
  logic [3:0]                   service_index;
  logic [TUNNEL_W-1:0]          service_tunnel;
  logic [SEQ_W-1:0]             service_seq;
  logic                         service_record;
  logic [1:0]                   service_status;
  logic                         service_bind;
  logic [3:0]                   service_bind_index;
  logic [2:0]                   service_engine;
  logic                         service_direct;
  logic [3:0]                   service_direct_index;
  logic                         bind_valid;
  logic [2:0]                   bind_engine;
  logic [TUNNEL_W-1:0]          bind_tunnel;
  logic                         state_write;
  logic [2:0]                   state_engine;
  logic [SEQ_W-1:0]             state_next_seq;
  logic                         state_synced;
  logic [POS_W-1:0]             state_position;
  logic [HLEN_W-1:0]            state_length;
  logic                         state_hreset;
  logic                         seq_write;
  logic [2:0]                   seq_engine;
  logic [SEQ_W-1:0]             seq_next;
  logic [N-1:0]                 reserved;
  logic [N-1:0]                 lru_mask;
  logic [N-1:0]                 lru_pick;
  logic                         sweeping;
  logic                         sequencer_quiet;
  logic                         check_seq_error;

  // Engine table
  logic [N-1:0]                 engine_bound;
  logic [N-1:0][TUNNEL_W-1:0]   engine_tunnel;
  logic [N-1:0]                 engine_loading;
  logic [N-1:0][SEQ_W-1:0]      engine_next_seq;
  logic [N-1:0]                 engine_synced;
  logic [N-1:0][POS_W-1:0]      engine_position;
  logic [N-1:0][HLEN_W-1:0]     engine_length;
  logic [N-1:0]                 engine_hreset;
  logic [N-1:0]                 engine_lane_open;
  logic [N-1:0]                 engine_credit;
  logic [N-1:0]                 engine_hungry;
  logic [N-1:0]                 engine_idle;
  logic [N-1:0]                 engine_claim;
  logic                         fast_seq_error;
  logic                         rule_error;
  logic                         no_open_job;

  // Swap unit
  logic                         req_valid;
  logic                         req_ready;
  logic [2:0]                   req_engine;
  logic                         req_out_valid;
  logic [TUNNEL_W-1:0]          req_out_tunnel;
  logic [POS_W-1:0]             req_out_position;
  logic [HLEN_W-1:0]            req_out_length;
  logic [TUNNEL_W-1:0]          req_in_tunnel;
  logic [POS_W-1:0]             req_in_position;
  logic [HLEN_W-1:0]            req_in_length;
  logic                         load_done;
  logic [2:0]                   load_engine;
  logic                         load_error;
  logic                         wb_done;
  logic [TUNNEL_W-1:0]          wb_tunnel;
  logic                         wb_error;
  logic [1:0]                   wb_pending_valid;
  logic [2*TUNNEL_W-1:0]        wb_pending_tunnel;
  logic                         swap_idle;
  logic [PARTITIONS-1:0]        swap_engine;
  logic [PARTITIONS-1:0]        swap_start;
  logic [11*PARTITIONS-1:0]     swap_position;
  logic [12*PARTITIONS-1:0]     swap_length;
  logic [PARTITIONS-1:0]        swap_write;
  logic [8*PARTITIONS-1:0]      swap_write_address;
  logic [64*PARTITIONS-1:0]     swap_write_data;
  logic [PARTITIONS-1:0]        swap_read;
  logic [8*PARTITIONS-1:0]      swap_read_address;
  logic [PARTITIONS-1:0]        swap_read_valid;
  logic [64*PARTITIONS-1:0]     swap_read_data;
  logic [PARTITIONS-1:0]        swap_done;
  logic [PARTITIONS-1:0]        swap_error;

  // Output merger
  logic                         direct_valid;
  logic                         direct_ready;
  logic [TUNNEL_W-1:0]          direct_tunnel;
  logic [SEQ_W-1:0]             direct_seq;
  logic [1:0]                   direct_status;
  logic [N-1:0]                 job_left;
  logic                         merge_idle;

  // Lanes and token words
  logic [N-1:0]                 job_valid;
  logic [N-1:0][63:0]           job_data;
  logic [N-1:0][3:0]            job_count;
  logic [N-1:0]                 job_first;
  logic [N-1:0]                 job_last;
  logic [N-1:0][TUNNEL_W-1:0]   job_tunnel;
  logic [N-1:0][SEQ_W-1:0]      job_seq;
  logic [N-1:0][1:0]            job_status;
  logic [N-1:0]                 job_credit;
  logic [N-1:0]                 tok_valid;
  logic [64*N-1:0]              tok_data;
  logic [N-1:0]                 tok_last;
  logic [BYTES_W*N-1:0]         tok_bytes;
  logic [TUNNEL_W*N-1:0]        tok_tunnel;
  logic [SEQ_W*N-1:0]           tok_seq;
  logic [2*N-1:0]               tok_status;
  logic [N-1:0]                 tok_credit;

  // Partition ring, scan and MBIST
  logic [PARTITIONS:0][7:0]     ring_data_chain;
  logic [PARTITIONS:0]          ring_frame_chain;
  logic [31:0]                  scan_in_latched;
  logic [PARTITIONS-1:0]        part_mbist_done;
  logic [PARTITIONS-1:0][5:0]   part_mbist_fail;

  // Clock muxes
  lzs_clock_mux u_core_clock_mux (
    .clk_func(clk),
    .clk_test(scan_clk_top),
    .select(scan_mode),
    .clk_out(core_clk)
  );

  lzs_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_test(scan_clk_top),
    .select(scan_mode),
    .clk_out(core_ring_clk)
  );

  assign scan_clk_part = {scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0};

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_part_clock
    lzs_clock_mux u_clock_mux (
      .clk_func(clk),
      .clk_test(scan_clk_part[k]),
      .select(scan_mode),
      .clk_out(part_clk[k])
    );

    lzs_clock_mux u_ring_clock_mux (
      .clk_func(ring_clk),
      .clk_test(scan_clk_part[k]),
      .select(scan_mode),
      .clk_out(part_ring_clk[k])
    );
  end

  // Reset synchronizers
  lzs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  lzs_reset_sync u_ring_reset_sync (
    .clk(core_ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_ring_rst_n)
  );

  // Scan lockup latches ahead of the partition segments
  for (genvar c = 0; c < 32; c++) begin : g_lockup
    lzs_lockup u_lockup (
      .clk(core_clk),
      .d(scan_in[c]),
      .q(scan_in_latched[c])
    );
  end

  // Input register, cycle 0
  assign in_accept = enable & ~sweeping;

  lzs_in_reg u_in_reg (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .accept(in_accept),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tunnel(in_tunnel),
    .in_seq(in_seq),
    .in_len(in_len),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tunnel(beat_tunnel),
    .beat_seq(beat_seq),
    .beat_len(beat_len),
    .beat_take(beat_take),
    .skid_tunnel(skid_tunnel),
    .skid_pass(skid_pass),
    .empty(in_empty)
  );

  // Dispatcher, cycle 1, and the lane registers, cycle 2
  lzs_dispatch #(
    .OPEN_JOBS(OPEN_JOBS),
    .DESCRIPTORS(DESCRIPTORS)
  ) u_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .initialize(init_request),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tunnel(beat_tunnel),
    .beat_seq(beat_seq),
    .beat_len(beat_len),
    .beat_take(beat_take),
    .skid_tunnel(skid_tunnel),
    .skid_pass(skid_pass),
    .desc_hit(desc_hit),
    .desc_free(desc_free),
    .desc_free_index(desc_free_index),
    .desc_rejected(desc_rejected),
    .desc_region_full(desc_region_full),
    .engine_desc_bound(engine_desc_bound),
    .desc_pass_ready(desc_pass_ready),
    .desc_engine(desc_engine),
    .drain_wanted(drain_wanted),
    .record_free(record_free),
    .desc_alloc(desc_alloc),
    .desc_alloc_open(desc_alloc_open),
    .record_alloc(record_alloc),
    .park_write(park_write),
    .park_desc(park_desc),
    .park_data(park_data),
    .park_pass(park_pass),
    .desc_close(desc_close),
    .desc_close_index(desc_close_index),
    .drain_issue(drain_issue),
    .drain_issue_engine(drain_issue_engine),
    .drain_issue_first(drain_issue_first),
    .drain_issue_record(drain_issue_record),
    .drain_issue_len(drain_issue_len),
    .drain_valid(drain_valid),
    .drain_engine(drain_engine),
    .drain_data(drain_data),
    .drain_count(drain_count),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_tunnel(drain_tunnel),
    .drain_seq(drain_seq),
    .drain_status(drain_status),
    .bind_valid(bind_valid),
    .bind_engine(bind_engine),
    .bind_tunnel(bind_tunnel),
    .state_write(state_write),
    .state_engine(state_engine),
    .state_next_seq(state_next_seq),
    .state_synced(state_synced),
    .state_position(state_position),
    .state_length(state_length),
    .state_hreset(state_hreset),
    .seq_write(seq_write),
    .seq_engine(seq_engine),
    .seq_next(seq_next),
    .reserved(reserved),
    .lru_mask(lru_mask),
    .lru_pick(lru_pick),
    .load_done(load_done),
    .load_engine(load_engine),
    .load_error(load_error),
    .job_left(job_left),
    .engine_bound(engine_bound),
    .engine_tunnel(engine_tunnel),
    .engine_loading(engine_loading),
    .engine_next_seq(engine_next_seq),
    .engine_synced(engine_synced),
    .engine_position(engine_position),
    .engine_length(engine_length),
    .engine_hreset(engine_hreset),
    .engine_lane_open(engine_lane_open),
    .engine_credit(engine_credit),
    .engine_hungry(engine_hungry),
    .engine_idle(engine_idle),
    .engine_claim(engine_claim),
    .seq_error(fast_seq_error),
    .rule_error(rule_error),
    .no_open_job(no_open_job),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_count(job_count),
    .job_first(job_first),
    .job_last(job_last),
    .job_tunnel(job_tunnel),
    .job_seq(job_seq),
    .job_status(job_status),
    .job_credit(job_credit),
    .scan_mode(scan_mode)
  );

  // Park and descriptors
  lzs_park #(
    .DESCRIPTORS(DESCRIPTORS),
    .RECORDS(RECORDS)
  ) u_park (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .initialize(init_request),
    .bist_active(bist_active),
    .lookup_tunnel(beat_tunnel),
    .lookup_seq(beat_seq),
    .lookup_len(beat_len),
    .desc_hit(desc_hit),
    .desc_free(desc_free),
    .desc_free_index(desc_free_index),
    .desc_rejected(desc_rejected),
    .desc_region_full(desc_region_full),
    .engine_desc_bound(engine_desc_bound),
    .desc_pass_ready(desc_pass_ready),
    .desc_engine(desc_engine),
    .drain_wanted(drain_wanted),
    .record_free(record_free),
    .desc_alloc(desc_alloc),
    .desc_alloc_open(desc_alloc_open),
    .record_alloc(record_alloc),
    .park_write(park_write),
    .park_desc(park_desc),
    .park_data(park_data),
    .park_pass(park_pass),
    .desc_close(desc_close),
    .desc_close_index(desc_close_index),
    .check_valid(check_valid),
    .check_index(check_index),
    .check_tunnel(check_tunnel),
    .check_seq(check_seq),
    .check_alone(check_alone),
    .check_done(check_done),
    .check_done_index(check_done_index),
    .check_pass(check_pass),
    .service_valid(service_valid),
    .service_index(service_index),
    .service_tunnel(service_tunnel),
    .service_seq(service_seq),
    .service_record(service_record),
    .service_status(service_status),
    .service_bind(service_bind),
    .service_bind_index(service_bind_index),
    .service_engine(service_engine),
    .service_direct(service_direct),
    .service_direct_index(service_direct_index),
    .direct_busy(direct_valid),
    .engine_loading(engine_loading),
    .load_done(load_done),
    .load_engine(load_engine),
    .load_error(load_error),
    .engine_lane_open(engine_lane_open),
    .engine_credit(engine_credit),
    .engine_hungry(engine_hungry),
    .engine_hreset(engine_hreset),
    .drain_issue(drain_issue),
    .drain_issue_engine(drain_issue_engine),
    .drain_issue_first(drain_issue_first),
    .drain_issue_record(drain_issue_record),
    .drain_issue_len(drain_issue_len),
    .drain_valid(drain_valid),
    .drain_engine(drain_engine),
    .drain_data(drain_data),
    .drain_count(drain_count),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_tunnel(drain_tunnel),
    .drain_seq(drain_seq),
    .drain_status(drain_status),
    .bist_en(bist_en),
    .bist_mem_en(bist_a_en[1]),
    .bist_write(bist_write),
    .bist_address(bist_address[7:0]),
    .bist_wdata(bist_wdata),
    .bist_rdata(park_bist_rdata),
    .empty(park_empty)
  );

  // Tunnel-state sequencer
  lzs_tunnel_state u_tunnel_state (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .initialize(init_request),
    .bist_active(bist_active),
    .sweeping(sweeping),
    .quiet(sequencer_quiet),
    .check_valid(check_valid),
    .check_index(check_index),
    .check_tunnel(check_tunnel),
    .check_seq(check_seq),
    .check_alone(check_alone),
    .check_done(check_done),
    .check_done_index(check_done_index),
    .check_pass(check_pass),
    .service_valid(service_valid),
    .service_index(service_index),
    .service_tunnel(service_tunnel),
    .service_seq(service_seq),
    .service_record(service_record),
    .service_status(service_status),
    .service_bind(service_bind),
    .service_bind_index(service_bind_index),
    .service_engine(service_engine),
    .service_direct(service_direct),
    .service_direct_index(service_direct_index),
    .engine_bound(engine_bound),
    .engine_tunnel(engine_tunnel),
    .engine_loading(engine_loading),
    .engine_next_seq(engine_next_seq),
    .engine_synced(engine_synced),
    .engine_position(engine_position),
    .engine_length(engine_length),
    .engine_hreset(engine_hreset),
    .engine_idle(engine_idle),
    .engine_claim(engine_claim),
    .bind_valid(bind_valid),
    .bind_engine(bind_engine),
    .bind_tunnel(bind_tunnel),
    .state_write(state_write),
    .state_engine(state_engine),
    .state_next_seq(state_next_seq),
    .state_synced(state_synced),
    .state_position(state_position),
    .state_length(state_length),
    .state_hreset(state_hreset),
    .seq_write(seq_write),
    .seq_engine(seq_engine),
    .seq_next(seq_next),
    .reserved(reserved),
    .lru_mask(lru_mask),
    .lru_pick(lru_pick),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_engine(req_engine),
    .req_out_valid(req_out_valid),
    .req_out_tunnel(req_out_tunnel),
    .req_out_position(req_out_position),
    .req_out_length(req_out_length),
    .req_in_tunnel(req_in_tunnel),
    .req_in_position(req_in_position),
    .req_in_length(req_in_length),
    .wb_done(wb_done),
    .wb_tunnel(wb_tunnel),
    .wb_error(wb_error),
    .wb_pending_valid(wb_pending_valid),
    .wb_pending_tunnel(wb_pending_tunnel),
    .direct_valid(direct_valid),
    .direct_ready(direct_ready),
    .direct_tunnel(direct_tunnel),
    .direct_seq(direct_seq),
    .direct_status(direct_status),
    .seq_error(check_seq_error),
    .bist_en(bist_en),
    .bist_mem_en(bist_a_en[0]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata),
    .bist_rdata(state_bist_rdata)
  );

  // Swap unit and AXI master
  lzs_swap u_swap (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .history_base(history_base),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_engine(req_engine),
    .req_out_valid(req_out_valid),
    .req_out_tunnel(req_out_tunnel),
    .req_out_position(req_out_position),
    .req_out_length(req_out_length),
    .req_in_tunnel(req_in_tunnel),
    .req_in_position(req_in_position),
    .req_in_length(req_in_length),
    .load_done(load_done),
    .load_engine(load_engine),
    .load_error(load_error),
    .wb_done(wb_done),
    .wb_tunnel(wb_tunnel),
    .wb_error(wb_error),
    .wb_pending_valid(wb_pending_valid),
    .wb_pending_tunnel(wb_pending_tunnel),
    .idle(swap_idle),
    .swap_engine(swap_engine),
    .swap_start(swap_start),
    .swap_position(swap_position),
    .swap_length(swap_length),
    .swap_write(swap_write),
    .swap_write_address(swap_write_address),
    .swap_write_data(swap_write_data),
    .swap_read(swap_read),
    .swap_read_address(swap_read_address),
    .swap_read_valid(swap_read_valid),
    .swap_read_data(swap_read_data),
    .swap_done(swap_done),
    .swap_error(swap_error),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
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
    .axi_bready(axi_bready),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en[3:2]),
    .bist_b_en(bist_b_en[3:2]),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata[31:0]),
    .bist_a_rdata(staging_bist_a_rdata),
    .bist_b_rdata(staging_bist_b_rdata)
  );

  // Output merger
  lzs_out_merge u_out_merge (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_last(tok_last),
    .tok_bytes(tok_bytes),
    .tok_tunnel(tok_tunnel),
    .tok_seq(tok_seq),
    .tok_status(tok_status),
    .tok_credit(tok_credit),
    .direct_valid(direct_valid),
    .direct_ready(direct_ready),
    .direct_tunnel(direct_tunnel),
    .direct_seq(direct_seq),
    .direct_status(direct_status),
    .job_left(job_left),
    .idle(merge_idle),
    .scan_mode(scan_mode),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tunnel(out_tunnel),
    .out_seq(out_seq),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_status(out_status)
  );

  // Idle for the MBIST start gate
  assign subsystem_idle = in_empty & no_open_job & park_empty & (&engine_idle) & sequencer_quiet
                          & swap_idle & merge_idle;

  // Event pulses, at most one a cycle each
  lzs_context_events u_events (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sequence_a(fast_seq_error),
    .sequence_b(check_seq_error),
    .rule(rule_error),
    .axi_a(load_done & load_error),
    .axi_b(wb_done & wb_error),
    .event_sequence(event_sequence),
    .event_rule(event_rule),
    .event_axi(event_axi)
  );

  // Ring node and registers
  lzs_top_control u_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ring_clk(core_ring_clk),
    .ring_rst_n(core_ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_data_chain[0]),
    .ring_out_frame(ring_frame_chain[0]),
    .enable(enable),
    .history_base(history_base),
    .mbist_start(mbist_start),
    .idle(subsystem_idle),
    .event_sequence(event_sequence),
    .event_rule(event_rule),
    .event_axi(event_axi),
    .mbist_done(mbist_done_all),
    .mbist_fail(mbist_fail_all)
  );

  // Ring output register next to the pins
  always_ff @(posedge core_ring_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_data_chain[PARTITIONS];
      ring_out_frame <= ring_frame_chain[PARTITIONS];
    end
  end

  // Top MBIST: tunnel state, descriptors, staging even, staging odd
  lzs_mbist #(
    .RAMS(4),
    .TWO_PORT(4'b1100),
    .DEEP(4'b1101),
    .DATA_MASK({{32'd0, {32{1'b1}}}, {32'd0, {32{1'b1}}}, {64{1'b1}}, {64{1'b1}}})
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .init_busy(sweeping),
    .bist_active(bist_active),
    .init_request(init_request),
    /* verilator lint_off PINCONNECTEMPTY */
    .running(),
    /* verilator lint_on PINCONNECTEMPTY */
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en),
    .bist_b_en(bist_b_en),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata),
    .rdata_a(bist_rdata_a),
    .rdata_b(bist_rdata_b)
  );

  assign bist_rdata_a = {{32'd0, staging_bist_a_rdata[63:32]}, {32'd0, staging_bist_a_rdata[31:0]},
                         park_bist_rdata, state_bist_rdata};
  assign bist_rdata_b = {{32'd0, staging_bist_b_rdata[63:32]}, {32'd0, staging_bist_b_rdata[31:0]},
                         64'd0, 64'd0};

  assign mbist_done_all = mbist_done & (&part_mbist_done);
  assign mbist_fail_all = {part_mbist_fail[3], part_mbist_fail[2], part_mbist_fail[1], part_mbist_fail[0],
                           mbist_fail};

  // Token words from the partitions into the output merger
  logic [PARTITIONS-1:0][E-1:0]            part_tok_valid;
  logic [PARTITIONS-1:0][64*E-1:0]         part_tok_data;
  logic [PARTITIONS-1:0][E-1:0]            part_tok_last;
  logic [PARTITIONS-1:0][BYTES_W*E-1:0]    part_tok_bytes;
  logic [PARTITIONS-1:0][TUNNEL_W*E-1:0]   part_tok_tunnel;
  logic [PARTITIONS-1:0][SEQ_W*E-1:0]      part_tok_seq;
  logic [PARTITIONS-1:0][2*E-1:0]          part_tok_status;
  logic [PARTITIONS-1:0][E-1:0]            part_job_credit;
  logic [PARTITIONS-1:0][7:0]              part_scan_out;

  assign tok_valid = part_tok_valid;
  assign tok_data = part_tok_data;
  assign tok_last = part_tok_last;
  assign tok_bytes = part_tok_bytes;
  assign tok_tunnel = part_tok_tunnel;
  assign tok_seq = part_tok_seq;
  assign tok_status = part_tok_status;
  assign job_credit = part_job_credit;
  assign scan_out = part_scan_out;

  // Partitions
  lzs_part u_part0 (
    .clk(part_clk[0]),
    .rst_n(rst_n),
    .ring_clk(part_ring_clk[0]),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[E*0 +: E]),
    .job_data(job_data[E*0 +: E]),
    .job_count(job_count[E*0 +: E]),
    .job_first(job_first[E*0 +: E]),
    .job_last(job_last[E*0 +: E]),
    .job_tunnel(job_tunnel[E*0 +: E]),
    .job_seq(job_seq[E*0 +: E]),
    .job_status(job_status[E*0 +: E]),
    .job_credit(part_job_credit[0]),
    .tok_valid(part_tok_valid[0]),
    .tok_data(part_tok_data[0]),
    .tok_last(part_tok_last[0]),
    .tok_bytes(part_tok_bytes[0]),
    .tok_tunnel(part_tok_tunnel[0]),
    .tok_seq(part_tok_seq[0]),
    .tok_status(part_tok_status[0]),
    .tok_credit(tok_credit[E*0 +: E]),
    .swap_engine(swap_engine[0]),
    .swap_start(swap_start[0]),
    .swap_position(swap_position[11*0 +: 11]),
    .swap_length(swap_length[12*0 +: 12]),
    .swap_write(swap_write[0]),
    .swap_write_address(swap_write_address[8*0 +: 8]),
    .swap_write_data(swap_write_data[64*0 +: 64]),
    .swap_read(swap_read[0]),
    .swap_read_address(swap_read_address[8*0 +: 8]),
    .swap_read_valid(swap_read_valid[0]),
    .swap_read_data(swap_read_data[64*0 +: 64]),
    .swap_done(swap_done[0]),
    .swap_error(swap_error[0]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[0]),
    .mbist_fail(part_mbist_fail[0]),
    .ring_in_data(ring_data_chain[0]),
    .ring_in_frame(ring_frame_chain[0]),
    .ring_out_data(ring_data_chain[1]),
    .ring_out_frame(ring_frame_chain[1]),
    .scan_in(scan_in_latched[8*0 +: 8]),
    .scan_out(part_scan_out[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  lzs_part u_part1 (
    .clk(part_clk[1]),
    .rst_n(rst_n),
    .ring_clk(part_ring_clk[1]),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[E*1 +: E]),
    .job_data(job_data[E*1 +: E]),
    .job_count(job_count[E*1 +: E]),
    .job_first(job_first[E*1 +: E]),
    .job_last(job_last[E*1 +: E]),
    .job_tunnel(job_tunnel[E*1 +: E]),
    .job_seq(job_seq[E*1 +: E]),
    .job_status(job_status[E*1 +: E]),
    .job_credit(part_job_credit[1]),
    .tok_valid(part_tok_valid[1]),
    .tok_data(part_tok_data[1]),
    .tok_last(part_tok_last[1]),
    .tok_bytes(part_tok_bytes[1]),
    .tok_tunnel(part_tok_tunnel[1]),
    .tok_seq(part_tok_seq[1]),
    .tok_status(part_tok_status[1]),
    .tok_credit(tok_credit[E*1 +: E]),
    .swap_engine(swap_engine[1]),
    .swap_start(swap_start[1]),
    .swap_position(swap_position[11*1 +: 11]),
    .swap_length(swap_length[12*1 +: 12]),
    .swap_write(swap_write[1]),
    .swap_write_address(swap_write_address[8*1 +: 8]),
    .swap_write_data(swap_write_data[64*1 +: 64]),
    .swap_read(swap_read[1]),
    .swap_read_address(swap_read_address[8*1 +: 8]),
    .swap_read_valid(swap_read_valid[1]),
    .swap_read_data(swap_read_data[64*1 +: 64]),
    .swap_done(swap_done[1]),
    .swap_error(swap_error[1]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[1]),
    .mbist_fail(part_mbist_fail[1]),
    .ring_in_data(ring_data_chain[1]),
    .ring_in_frame(ring_frame_chain[1]),
    .ring_out_data(ring_data_chain[2]),
    .ring_out_frame(ring_frame_chain[2]),
    .scan_in(scan_in_latched[8*1 +: 8]),
    .scan_out(part_scan_out[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  lzs_part u_part2 (
    .clk(part_clk[2]),
    .rst_n(rst_n),
    .ring_clk(part_ring_clk[2]),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[E*2 +: E]),
    .job_data(job_data[E*2 +: E]),
    .job_count(job_count[E*2 +: E]),
    .job_first(job_first[E*2 +: E]),
    .job_last(job_last[E*2 +: E]),
    .job_tunnel(job_tunnel[E*2 +: E]),
    .job_seq(job_seq[E*2 +: E]),
    .job_status(job_status[E*2 +: E]),
    .job_credit(part_job_credit[2]),
    .tok_valid(part_tok_valid[2]),
    .tok_data(part_tok_data[2]),
    .tok_last(part_tok_last[2]),
    .tok_bytes(part_tok_bytes[2]),
    .tok_tunnel(part_tok_tunnel[2]),
    .tok_seq(part_tok_seq[2]),
    .tok_status(part_tok_status[2]),
    .tok_credit(tok_credit[E*2 +: E]),
    .swap_engine(swap_engine[2]),
    .swap_start(swap_start[2]),
    .swap_position(swap_position[11*2 +: 11]),
    .swap_length(swap_length[12*2 +: 12]),
    .swap_write(swap_write[2]),
    .swap_write_address(swap_write_address[8*2 +: 8]),
    .swap_write_data(swap_write_data[64*2 +: 64]),
    .swap_read(swap_read[2]),
    .swap_read_address(swap_read_address[8*2 +: 8]),
    .swap_read_valid(swap_read_valid[2]),
    .swap_read_data(swap_read_data[64*2 +: 64]),
    .swap_done(swap_done[2]),
    .swap_error(swap_error[2]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[2]),
    .mbist_fail(part_mbist_fail[2]),
    .ring_in_data(ring_data_chain[2]),
    .ring_in_frame(ring_frame_chain[2]),
    .ring_out_data(ring_data_chain[3]),
    .ring_out_frame(ring_frame_chain[3]),
    .scan_in(scan_in_latched[8*2 +: 8]),
    .scan_out(part_scan_out[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  lzs_part u_part3 (
    .clk(part_clk[3]),
    .rst_n(rst_n),
    .ring_clk(part_ring_clk[3]),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[E*3 +: E]),
    .job_data(job_data[E*3 +: E]),
    .job_count(job_count[E*3 +: E]),
    .job_first(job_first[E*3 +: E]),
    .job_last(job_last[E*3 +: E]),
    .job_tunnel(job_tunnel[E*3 +: E]),
    .job_seq(job_seq[E*3 +: E]),
    .job_status(job_status[E*3 +: E]),
    .job_credit(part_job_credit[3]),
    .tok_valid(part_tok_valid[3]),
    .tok_data(part_tok_data[3]),
    .tok_last(part_tok_last[3]),
    .tok_bytes(part_tok_bytes[3]),
    .tok_tunnel(part_tok_tunnel[3]),
    .tok_seq(part_tok_seq[3]),
    .tok_status(part_tok_status[3]),
    .tok_credit(tok_credit[E*3 +: E]),
    .swap_engine(swap_engine[3]),
    .swap_start(swap_start[3]),
    .swap_position(swap_position[11*3 +: 11]),
    .swap_length(swap_length[12*3 +: 12]),
    .swap_write(swap_write[3]),
    .swap_write_address(swap_write_address[8*3 +: 8]),
    .swap_write_data(swap_write_data[64*3 +: 64]),
    .swap_read(swap_read[3]),
    .swap_read_address(swap_read_address[8*3 +: 8]),
    .swap_read_valid(swap_read_valid[3]),
    .swap_read_data(swap_read_data[64*3 +: 64]),
    .swap_done(swap_done[3]),
    .swap_error(swap_error[3]),
    .mbist_start(mbist_start),
    .mbist_done(part_mbist_done[3]),
    .mbist_fail(part_mbist_fail[3]),
    .ring_in_data(ring_data_chain[3]),
    .ring_in_frame(ring_frame_chain[3]),
    .ring_out_data(ring_data_chain[4]),
    .ring_out_frame(ring_frame_chain[4]),
    .scan_in(scan_in_latched[8*3 +: 8]),
    .scan_out(part_scan_out[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

endmodule
