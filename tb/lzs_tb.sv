// Top-level testbench of the LZS subsystem
`timescale 1ns/1ps

module lzs_tb;
  import lzs_tb_pkg::*;
  import lzs_tb_board_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk_top = 1'b0;
  logic scan_clk_p0 = 1'b0;
  logic scan_clk_p1 = 1'b0;
  logic scan_clk_p2 = 1'b0;
  logic scan_clk_p3 = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real period_ns = 8.0;

  // In capture-mode traffic the core clock stops and the scan clocks run in its place, and the bench's own
  // models follow the top's scan clock
  bit core_clock_on = 1;
  bit scan_clocks_on = 0;
  bit capture_clocks = 0;
  logic bench_clk;
  assign bench_clk = capture_clocks ? scan_clk_top : clk;

  // Ports
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [8:0]  in_tunnel;
  logic [15:0] in_seq;
  logic [13:0] in_len;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [8:0]  out_tunnel;
  logic [15:0] out_seq;
  logic [15:0] out_bytes;
  logic        out_last;
  logic [1:0]  out_status;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  lzs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tunnel(in_tunnel),
    .in_seq(in_seq),
    .in_len(in_len),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tunnel(out_tunnel),
    .out_seq(out_seq),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_status(out_status),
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
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_clk_top(scan_clk_top),
    .scan_clk_p0(scan_clk_p0),
    .scan_clk_p1(scan_clk_p1),
    .scan_clk_p2(scan_clk_p2),
    .scan_clk_p3(scan_clk_p3)
  );

  lzs_tb_source u_source (
    .clk(bench_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tunnel(in_tunnel),
    .in_seq(in_seq),
    .in_len(in_len)
  );

  lzs_tb_sink u_sink (
    .clk(bench_clk),
    .rst_n(rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tunnel(out_tunnel),
    .out_seq(out_seq),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_status(out_status)
  );

  lzs_tb_axi u_axi (
    .clk(bench_clk),
    .rst_n(rst_n),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready)
  );

  lzs_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );


  // Ring registers of the top node (hop 0)
  // Register addresses are those of the top (hop 0) unless marked as a partition's (hops 1 to 4)
  localparam int HOP_TOP = 0;
  localparam int REGISTER_ID = 'h00;
  localparam int REGISTER_CONTROL = 'h01;
  localparam int REGISTER_BASE_LOW = 'h02;
  localparam int REGISTER_BASE_HIGH = 'h03;
  localparam int REGISTER_STATUS = 'h04;
  localparam int REGISTER_MBIST_START = 'h05;
  localparam int REGISTER_MBIST_FAIL = 'h08;
  localparam int REGISTER_SEQUENCE_ERRORS = 'h10;
  localparam int REGISTER_RULE_ERRORS = 'h12;
  localparam int REGISTER_AXI_ERRORS = 'h14;
  localparam int REGISTER_SCRATCH = 'h1f;
  localparam int REGISTER_JOBS = 'h10;
  localparam int TOP_ID = 'h54;
  localparam int PARTITION_ID = 'h50;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_REFUSED = 4;
  localparam int STATUS_FAILED = 5;

  Board board;
  Random stimulus;
  string test_name;
  int seed;
  longint cycle_limit = 200000;
  bit checks_armed = 0;
  bit core_quiet = 1;
  bit finished = 0;
  logic [11:0] history_base;

  // Clocks; the ring clock runs at an odd phase to the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = core_clock_on ? ~clk : 1'b0;
    end
  end

  // Scan clocks of capture-mode traffic, on the core clock's grid and all in phase
  initial begin
    forever begin
      #(period_ns / 2.0);
      if (scan_clocks_on)
        {scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3} = {5{~scan_clk_top}};
    end
  end

  initial begin
    #13.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  task automatic end_run(bit passed);
    if (finished)
      return;
    finished = 1;
    board.report();
    $display("FIGURE cycles %0d", board.cycle);
    if (passed && board.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", board.first_error);
    end
    $finish;
  endtask

  // Cycle count, watchdogs and the reset checks
  always @(posedge bench_clk) begin
    if (board != null && !finished) begin
      board.cycle++;
      if (core_quiet && (in_ready || out_valid || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
        board.fail($sformatf("port active while in reset or not enabled: in_ready %0d out_valid %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                             in_ready, out_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      if (checks_armed && rst_n && !scan_mode
          && $isunknown({in_ready, out_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
        board.fail("control output unknown after reset");
      if (board.cycle > cycle_limit)
        board.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      if ((u_source.busy() || board.pending() > 0) && board.cycle - board.last_progress > 20000)
        board.fail($sformatf("no progress for 20000 cycles with %0d jobs waiting for output", board.pending()));
      if (board.error_count > 0)
        end_run(0);
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  // Ring access
  task automatic ring_write(int hop, int address, int data);
    u_ring.write(hop, address, data);
  endtask

  task automatic ring_read(int hop, int address, output int data);
    u_ring.read(hop, address, data);
  endtask

  // Reading the low byte takes the high byte for the next read
  task automatic read_node_counter(int hop, int address, output int value);
    int low;
    int high;
    ring_read(hop, address, low);
    ring_read(hop, address + 1, high);
    value = 256 * high + low;
  endtask

  task automatic read_counter(int address, output int value);
    read_node_counter(HOP_TOP, address, value);
  endtask

  task automatic wait_status(int bit_index, bit value, int attempts, string what);
    int status;
    for (int i = 0; i < attempts; i++) begin
      ring_read(HOP_TOP, REGISTER_STATUS, status);
      if (status[bit_index] == value)
        return;
      cycles(40);
    end
    board.fail($sformatf("ring status bit %0d never became %0d: %s", bit_index, value, what));
  endtask

  // History base and enable; the ports may move once the enable write starts
  task automatic configure();
    ring_write(HOP_TOP, REGISTER_BASE_LOW, int'(history_base[7:0]));
    ring_write(HOP_TOP, REGISTER_BASE_HIGH, int'(history_base[11:8]));
    board.base = history_base;
    core_quiet = 0;
    ring_write(HOP_TOP, REGISTER_CONTROL, 1);
    wait_status(STATUS_ENABLED, 1, 20, "enable after configuration");
  endtask

  task automatic disable_traffic();
    ring_write(HOP_TOP, REGISTER_CONTROL, 0);
    wait_status(STATUS_ENABLED, 0, 20, "disable");
  endtask

  // Both resets fall after time 0, so asynchronous resets act before the first clock edge
  task automatic start_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_quiet = 1;
    cycles(10);
    @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    checks_armed = 1;
    board.core_reset();
    repeat (4)
      @(posedge ring_clk);
    configure();
  endtask

  // Ring reset alone between frames, then time for the counters to start again
  task automatic ring_reset_at_rest();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
  endtask

  // Core reset alone: every tunnel empty and unsynchronized, open jobs lost
  task automatic core_reset(int length);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_quiet = 1;
    u_source.abandon();
    board.core_reset();
    cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Core reset in capture mode. The synchronizers are bypassed there, so with the scan clocks still the
  // reset takes effect with no clock edge at all, and a register that relies on clock edges during the
  // reset to clear keeps its value. The clock muxes switch only while every clock they choose from is low.
  task automatic capture_mode_reset();
    @(negedge ring_clk);
    @(negedge clk);
    scan_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    core_quiet = 1;
    u_source.abandon();
    board.core_reset();
    #1;
    rst_n = 1'b1;

    // Capture edges on every scan clock release the bypassed synchronizers
    repeat (3) begin
      #4;
      {scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3} = '1;
      #20;
      {scan_clk_top, scan_clk_p0, scan_clk_p1, scan_clk_p2, scan_clk_p3} = '0;
    end
    @(negedge clk);
    while (ring_clk)
      @(negedge clk);
    scan_mode = 1'b0;
  endtask

  // Capture mode with the scan clocks running: every clock mux switches while all its inputs are low
  task automatic enter_capture_clocks();
    @(negedge ring_clk);
    @(negedge clk);
    core_clock_on = 0;
    scan_mode = 1'b1;
    capture_clocks = 1;
    scan_clocks_on = 1;
  endtask

  task automatic leave_capture_clocks();
    @(negedge scan_clk_top);
    scan_clocks_on = 0;
    if (ring_clk)
      @(negedge ring_clk);
    capture_clocks = 0;
    scan_mode = 1'b0;
    core_clock_on = 1;
  endtask

  task automatic wait_drained(longint limit, string what);
    longint start = board.cycle;
    while (u_source.busy() || board.pending() > 0) begin
      @(posedge bench_clk);
      if (board.cycle - start > limit) begin
        board.fail($sformatf("%s not done after %0d cycles: %0d jobs queued, %0d waiting for output", what, limit,
                             u_source.waiting.size() + u_source.open_jobs.size(), board.pending()));
        return;
      end
    end
  endtask

  // Stimulus data
  function automatic bytes_t random_data(int count);
    bytes_t data;
    repeat (count)
      data.push_back(stimulus.octet());
    return data;
  endfunction

  // Literals mixed with copies from earlier in the job, well under 8/9 of the input once compressed
  function automatic bytes_t compressible_data(int count, int copy_percent);
    bytes_t data;
    while (data.size() < count) begin
      if (data.size() > 32 && stimulus.chance(copy_percent)) begin
        int distance = stimulus.range(1, (data.size() < 1500) ? data.size() : 1500);
        int length = stimulus.range(4, 30);
        for (int k = 0; k < length && data.size() < count; k++)
          data.push_back(data[data.size() - distance]);
      end else begin
        data.push_back(stimulus.octet());
      end
    end
    return data;
  endfunction

  // Prefix of random bytes, then a pattern repeating with the given period
  function automatic bytes_t periodic_data(int prefix, int period, int count);
    bytes_t data;
    bytes_t pattern;
    repeat (period)
      pattern.push_back(stimulus.octet());
    repeat (prefix)
      data.push_back(stimulus.octet());
    while (data.size() < count)
      data.push_back(pattern[(data.size() - prefix) % period]);
    return data;
  endfunction

  // Compressible jobs on ten tunnels
  task automatic add_random_jobs(int count, int longest);
    for (int i = 0; i < count; i++) begin
      int tunnel = 300 + stimulus.range(0, 9);
      void'(add_job(tunnel, compressible_data(stimulus.range(64, longest), 40)));
    end
  endtask

  function automatic Job add_job(int tunnel, bytes_t data);
    return u_source.add(tunnel, data);
  endfunction

  // Jobs on eight fresh tunnels at once, so every engine takes a new tunnel
  task automatic evict_all(int first_tunnel, int length);
    for (int t = 0; t < ENGINE_COUNT; t++)
      void'(add_job(first_tunnel + t, random_data(length)));
    wait_drained(100000, "eviction jobs");
  endtask

  task automatic expect_reloaded(Job job, string what);
    if (!job.after_load)
      board.fail($sformatf("bench: %s: tunnel %0d job %0d ran without a load from memory", what, job.tunnel, job.id));
  endtask

  task automatic check_counter(int address, int expected, string what);
    int value;
    read_counter(address, value);
    if (value != expected)
      board.fail($sformatf("ring %s counter reads %0d, expected %0d", what, value, expected));
  endtask

  // Peak window of the workload
  // Both levels take their functional power over this stretch of the run, in which all eight engines
  // compress while the swap unit writes an evicted history back. +peak_from_ns and +peak_to_ns move it.
  localparam longint PEAK_FROM_NS = 25600;
  localparam longint PEAK_TO_NS = 29696;
  localparam int PEAK_SPAN = 128;
  localparam int PEAK_WORDS = 8;

  longint peak_from_ns = PEAK_FROM_NS;
  longint peak_to_ns = PEAK_TO_NS;
  bit peak_judged = 0;
  longint peak_cycles = 0;
  longint peak_bytes = 0;
  longint peak_beats = 0;
  int peak_reads = 0;
  int peak_writes = 0;
  int peak_fewest = ENGINE_COUNT;
  longint peak_fewest_ns = 0;
  int span_words[int];
  int reads_open = 0;
  int writes_open = 0;

  // Power workload: random data on twelve tunnels, so the eight engines swap histories as they go
  task automatic test_workload();
    u_axi.stall_percent = 10;
    u_sink.ready_percent = 100;
    start_up();
    $display("FIGURE workload_start_ns %0d", $time);
    $display("FIGURE peak_from_ns %0d", peak_from_ns);
    $display("FIGURE peak_to_ns %0d", peak_to_ns);
    for (int i = 0; i < 64; i++) begin
      int tunnel = 100 + stimulus.range(0, 11);
      void'(add_job(tunnel, random_data(stimulus.range(256, 1536))));
    end
    wait_drained(100000, "workload");
    $display("FIGURE workload_end_ns %0d", $time);
    if (!peak_judged)
      judge_peak(0);
  endtask

  // The window's figures, and the verdict once it has closed or the run has ended
  function automatic void judge_peak(bit closed);
    peak_judged = 1;
    if (peak_cycles > 0)
      peak_bytes += u_source.accepted_bytes;
    $display("peak window %0d to %0d ns: %0d cycles, %0d bytes in, %0d history reads and %0d write-backs with %0d beats on AXI, at least %0d engines busy in every %0d cycles",
             peak_from_ns, peak_to_ns, peak_cycles, peak_bytes, peak_reads, peak_writes, peak_beats, peak_fewest, PEAK_SPAN);
    $display("FIGURE peak_bytes_per_kcycle %0d", peak_cycles == 0 ? 0 : 1000 * peak_bytes / peak_cycles);
    $display("FIGURE peak_history_reads %0d", peak_reads);
    $display("FIGURE peak_history_writes %0d", peak_writes);
    $display("FIGURE peak_busy_engines %0d", peak_fewest);
    if (peak_fewest < ENGINE_COUNT)
      board.fail($sformatf("workload: only %0d engines busy in the %0d cycles after %0d ns, inside the peak window",
                           peak_fewest, PEAK_SPAN, peak_fewest_ns));
    else if (!closed)
      board.fail($sformatf("workload: the run ended at %0d ns, before its peak window closed at %0d ns", $time, peak_to_ns));
    else if (peak_cycles == 0 || peak_cycles % PEAK_SPAN != 0)
      board.fail($sformatf("workload: the peak window holds %0d cycles, not a whole number of %0d-cycle spans",
                           peak_cycles, PEAK_SPAN));
    else if (peak_reads + peak_writes == 0)
      board.fail("workload: no history moved on AXI inside the peak window");
  endfunction

  // Busy engines are judged at the ports, which RTL and netlists share. A tunnel keeps its engine until its
  // last word has left, and a swap takes an engine for hundreds of cycles, so eight tunnels that each deliver
  // eight words in a span of 128 cycles are eight engines compressing through that span. Handshakes are read
  // at the falling edge, where they stand for the rising edge that follows.
  always @(negedge clk) begin
    if (board != null && test_name == "workload" && !peak_judged) begin
      realtime edge_ns;
      bit read_start;
      bit read_beat;
      bit write_start;
      bit write_beat;
      edge_ns = $realtime + period_ns / 2.0;
      read_start = axi_arvalid && axi_arready;
      read_beat = axi_rvalid && axi_rready;
      write_start = axi_awvalid && axi_awready;
      write_beat = axi_wvalid && axi_wready;

      if (edge_ns > peak_from_ns && edge_ns <= peak_to_ns) begin
        if (peak_cycles == 0) begin
          peak_bytes = -u_source.accepted_bytes;
          peak_reads = reads_open;
          peak_writes = writes_open;
        end
        peak_cycles++;
        peak_reads += int'(read_start);
        peak_writes += int'(write_start);
        peak_beats += longint'(read_beat) + longint'(write_beat);
        if (out_valid && out_ready) begin
          if (!span_words.exists(int'(out_tunnel)))
            span_words[int'(out_tunnel)] = 0;
          span_words[int'(out_tunnel)]++;
        end
        if (peak_cycles % PEAK_SPAN == 0) begin
          int busy;
          busy = 0;
          foreach (span_words[tunnel])
            if (span_words[tunnel] >= PEAK_WORDS)
              busy++;
          if (busy < peak_fewest) begin
            peak_fewest = busy;
            peak_fewest_ns = longint'(edge_ns) - PEAK_SPAN * longint'(period_ns);
          end
          span_words.delete();
        end
      end else if (edge_ns > peak_to_ns) begin
        judge_peak(1);
      end

      reads_open += int'(read_start) - int'(read_beat && axi_rlast);
      writes_open += int'(write_start) - int'(write_beat && axi_wlast);
    end
  end

  // Eight resident tunnels on 2,048-byte jobs that compress to 8/9 or less
  // The engines' input buffers hide the end marker's cycle of each job for dozens of jobs, so the steady
  // rate is taken where each tunnel's jobs finish on the output, not where their beats are accepted
  task automatic test_throughput();
    localparam int JOBS = 6;
    localparam int WARM_UP = 2;
    localparam int ROUND = ENGINE_COUNT * 2048;
    longint slowest;
    longint fastest;
    longint spans;
    longint input_start;
    longint input_cycles;
    longint input_stalls;
    longint figure;
    Job jobs[$];
    u_axi.stall_percent = 0;
    u_sink.ready_percent = 100;
    u_source.round_robin = 1;
    start_up();
    for (int j = 0; j < JOBS; j++)
      for (int t = 0; t < ENGINE_COUNT; t++)
        jobs.push_back(add_job(t, compressible_data(2048, 45)));

    // Input side, for comparison: from the end of the warm-up rounds to the start of the last
    while (u_source.accepted_bytes < WARM_UP * ROUND && !finished)
      @(posedge clk);
    input_start = board.cycle;
    input_stalls = u_source.stalled_cycles;
    while (u_source.accepted_bytes < (JOBS - 1) * ROUND && !finished)
      @(posedge clk);
    input_cycles = board.cycle - input_start;
    input_stalls = u_source.stalled_cycles - input_stalls;
    wait_drained(100000, "throughput");

    // Each tunnel's span over the same rounds; their mean evens out where the merger put each last word
    slowest = 0;
    fastest = 0;
    spans = 0;
    for (int t = 0; t < ENGINE_COUNT; t++) begin
      longint span = jobs[ENGINE_COUNT * (JOBS - 1) + t].done_cycle - jobs[ENGINE_COUNT * (WARM_UP - 1) + t].done_cycle;
      spans += span;
      if (span > slowest)
        slowest = span;
      if (fastest == 0 || span < fastest)
        fastest = span;
    end
    figure = longint'((JOBS - WARM_UP) * ROUND) * 1000 * ENGINE_COUNT / spans;
    $display("rounds %0d to %0d took %0d to %0d cycles on a tunnel; their input took %0d cycles with %0d stalled",
             WARM_UP + 1, JOBS, fastest, slowest, input_cycles, input_stalls);
    foreach (jobs[i])
      if (9 * jobs[i].compressed.size() > 8 * jobs[i].length)
        board.fail($sformatf("bench: throughput job %0d compressed to %0d bytes, over 8/9 of %0d", jobs[i].id,
                             jobs[i].compressed.size(), jobs[i].length));
    if (board.verbose)
      foreach (jobs[i])
        $display("job %0d tunnel %0d: input %0d..%0d, output %0d..%0d", jobs[i].id, jobs[i].tunnel, jobs[i].first_cycle,
                 jobs[i].last_cycle, jobs[i].first_output_cycle, jobs[i].done_cycle);
    $display("FIGURE bytes_per_kcycle %0d", figure);

    // Back-to-back jobs that compress cost their engine no cycle at the boundary: each of two resident
    // tunnels at a time repeats one 32-byte job, so its engine, not the input, sets the pace
    for (int pair = 0; pair < ENGINE_COUNT / 2; pair++) begin
      Job burst[2][$];
      for (int i = 0; i < 2; i++) begin
        bytes_t block = random_data(32);
        for (int j = 0; j < 20; j++)
          burst[i].push_back(add_job(2 * pair + i, block));
      end
      wait_drained(20000, "back-to-back short jobs");
      for (int i = 0; i < 2; i++) begin
        longint span = burst[i][19].done_cycle - burst[i][4].done_cycle;
        $display("tunnel %0d: 15 jobs of 32 bytes in %0d cycles", 2 * pair + i, span);
        if (span > 15 * 32 + 4)
          board.fail($sformatf("tunnel %0d took %0d cycles for 15 back-to-back 32-byte jobs that compress, over one a byte",
                               2 * pair + i, span));
      end
    end
  endtask

  // History swaps: reload with matches into the loaded history, positions, streaming, starvation
  task automatic test_swap();
    bytes_t repeated;
    Job again;
    Job swapping;
    Job waiting_job;
    Job last_round[$];
    int writebacks[ENGINE_COUNT];
    int outgoing_writes;
    bytes_t through_history;
    int resident_lengths[5] = '{2048 + 333, 700, 2048 + 1111, 1500, 2048 + 5};
    longint window_start;
    longint bytes_start;
    longint window_cycles;
    longint resident_bytes;
    longint latest_input;
    u_axi.latency_max = 32;
    u_axi.stall_percent = 20;
    u_sink.ready_percent = 80;
    start_up();

    // Job, eviction, reload and the same data again
    repeated = random_data(200);
    void'(add_job(20, repeated));
    wait_drained(20000, "first job");
    evict_all(30, 256);
    again = add_job(20, repeated);
    wait_drained(20000, "reloaded job");
    expect_reloaded(again, "repeated data after eviction");
    if (again.history_matches == 0)
      board.fail($sformatf("reloaded tunnel 20 found no match into its loaded history (%0d bytes out)",
                           again.compressed.size()));

    // Histories at different positions and lengths cross in swaps
    for (int i = 0; i < 5; i++)
      void'(add_job(40 + i, random_data(resident_lengths[i])));
    wait_drained(40000, "position setup");
    evict_all(50, 700);
    for (int i = 0; i < 5; i++)
      void'(add_job(40 + i, compressible_data(300, 40)));
    for (int i = 0; i < 3; i++)
      void'(add_job(50 + i, compressible_data(700, 40)));
    wait_drained(40000, "swaps across positions");

    // One engine reads a full history at P 1000 out while it loads one at P 8, then the outgoing tunnel's
    // next job runs through its whole history
    void'(add_job(91, random_data(2048 + 8)));
    wait_drained(20000, "incoming history");
    evict_all(100, 64);
    foreach (writebacks[t])
      writebacks[t] = board.tunnels[100 + t].write_bursts;
    void'(add_job(90, random_data(2048 + 1000)));
    wait_drained(20000, "outgoing history");
    for (int t = 0; t < ENGINE_COUNT; t++)
      if (board.tunnels[100 + t].write_bursts == writebacks[t])
        void'(add_job(100 + t, random_data(16)));
    wait_drained(20000, "engines touched");
    outgoing_writes = board.tunnels[90].write_bursts;
    void'(add_job(91, random_data(16)));
    wait_drained(20000, "swap on one engine");
    if (board.tunnels[90].write_bursts == outgoing_writes)
      board.fail("bench: tunnel 91 did not take the engine of tunnel 90");
    through_history.delete();
    for (int distance = 2047; distance >= 1; distance--)
      through_history.push_back(board.tunnels[90].history.data[(board.tunnels[90].history.position - distance + 2048) % 2048]);
    again = add_job(90, through_history);
    wait_drained(20000, "job through the outgoing history");
    expect_reloaded(again, "job through the outgoing history");

    // A late write response: the tunnel's next job must not load before it
    u_axi.response_min = 600;
    u_axi.response_max = 600;
    evict_all(110, 64);
    again = add_job(90, compressible_data(200, 40));
    wait_drained(20000, "job behind a late write response");
    u_axi.response_min = 1;
    u_axi.response_max = 8;
    expect_reloaded(again, "job behind a late write response");
    if (again.first_cycle > board.tunnels[90].last_response_cycle)
      board.fail("bench: the write response of tunnel 90 came before its next job");

    // Seven resident tunnels stream while an eighth job swaps in
    void'(add_job(77, random_data(64)));
    wait_drained(20000, "streaming setup");
    for (int t = 70; t < 77; t++)
      void'(add_job(t, random_data(64)));
    wait_drained(20000, "streaming setup");
    u_sink.ready_percent = 100;
    u_axi.stall_percent = 0;
    u_source.round_robin = 1;
    for (int t = 70; t < 77; t++)
      void'(add_job(t, compressible_data(768, 40)));
    swapping = add_job(41, compressible_data(2048, 40));
    for (int t = 70; t < 77; t++)
      void'(add_job(t, compressible_data(768, 40)));
    while (swapping.first_cycle == 0 && !finished)
      @(posedge clk);
    window_start = board.cycle;
    bytes_start = u_source.accepted_bytes - u_source.tunnel_bytes[41];
    while (swapping.first_output_cycle < 0 && !finished)
      @(posedge clk);
    window_cycles = board.cycle - window_start;
    resident_bytes = u_source.accepted_bytes - u_source.tunnel_bytes[41] - bytes_start;
    wait_drained(40000, "streaming");
    expect_reloaded(swapping, "job swapped in beside seven resident tunnels");
    $display("swap window %0d cycles, seven resident tunnels took %0d bytes (%0d per 1000 cycles per engine)",
             window_cycles, resident_bytes, resident_bytes * 1000 / (7 * window_cycles));
    if (window_cycles < 100)
      board.fail($sformatf("bench: swap window only %0d cycles", window_cycles));
    if (resident_bytes * 100 < 95 * 7 * window_cycles)
      board.fail($sformatf("seven resident tunnels took %0d bytes in a %0d-cycle swap, below 0.95 byte a cycle each",
                           resident_bytes, window_cycles));

    // A waiting job is served while eight resident tunnels stay busy
    u_source.round_robin = 0;
    for (int t = 80; t < 88; t++)
      void'(add_job(t, random_data(64)));
    wait_drained(20000, "starvation setup");
    for (int t = 80; t < 88; t++)
      void'(add_job(t, random_data(384)));
    waiting_job = add_job(42, random_data(384));
    for (int j = 0; j < 4; j++)
      for (int t = 80; t < 88; t++)
        last_round.push_back(add_job(t, random_data(384)));
    wait_drained(60000, "starvation");
    latest_input = 0;
    foreach (last_round[i])
      if (last_round[i].last_cycle > latest_input)
        latest_input = last_round[i].last_cycle;
    $display("waiting job: first beat at %0d, first output at %0d, resident input ended at %0d",
             waiting_job.first_cycle, waiting_job.first_output_cycle, latest_input);
    if (waiting_job.done_cycle > latest_input)
      board.fail($sformatf("job of tunnel 42 waited behind eight busy resident tunnels until cycle %0d, after their input ended at %0d",
                           waiting_job.done_cycle, latest_input));
  endtask

  // SLVERR and DECERR on loads and write-backs
  task automatic test_axi_errors();
    Job failed_read[2];
    Job failed_write[2];
    Job after[4];
    u_axi.latency_max = 32;
    u_axi.stall_percent = 20;
    u_sink.ready_percent = 80;
    u_source.gap_percent = 15;
    start_up();

    // Errors on the load: the job runs on an empty history and says so
    for (int t = 1; t <= 4; t++)
      void'(add_job(t, compressible_data(900, 40)));
    wait_drained(20000, "error setup");
    evict_all(20, 1024);
    u_axi.read_error_next[1] = 2'b10;
    u_axi.read_error_next[2] = 2'b11;
    failed_read[0] = add_job(1, compressible_data(400, 40));
    failed_read[1] = add_job(2, compressible_data(400, 40));
    void'(add_job(3, compressible_data(400, 40)));
    void'(add_job(4, compressible_data(400, 40)));
    wait_drained(20000, "failed loads");
    foreach (failed_read[i])
      if (failed_read[i].status != 1)
        board.fail($sformatf("bench: job after a failed load of tunnel %0d not seen with history reset", i + 1));

    // Errors on the write-back: the next job needs no read and says so
    u_axi.write_error_next[3] = 2'b10;
    u_axi.write_error_next[4] = 2'b11;
    evict_all(30, 1024);
    failed_write[0] = add_job(3, compressible_data(400, 40));
    failed_write[1] = add_job(4, compressible_data(400, 40));
    for (int t = 1; t <= 4; t++)
      after[t - 1] = add_job(t, compressible_data(300, 40));
    wait_drained(20000, "failed write-backs");
    foreach (failed_write[i])
      if (failed_write[i].status != 1)
        board.fail($sformatf("bench: job after a failed write-back of tunnel %0d not seen with history reset", i + 3));
    foreach (after[i])
      if (after[i].status != 0)
        board.fail($sformatf("bench: second job after an error on tunnel %0d kept the history-reset status", i + 1));

    // Random errors on every kind of burst
    u_axi.read_error_percent = 8;
    u_axi.write_error_percent = 8;
    u_axi.gap_percent = 10;
    for (int i = 0; i < 32; i++) begin
      int tunnel = 200 + stimulus.range(0, 11);
      void'(add_job(tunnel, compressible_data(stimulus.range(64, 1200), 40)));
    end
    wait_drained(80000, "random errors");
    u_axi.read_error_percent = 0;
    u_axi.write_error_percent = 0;
    cycles(200);
    if (board.read_errors < 2 || board.write_errors < 2)
      board.fail($sformatf("bench: only %0d read and %0d write errors injected", board.read_errors, board.write_errors));
    check_counter(REGISTER_AXI_ERRORS, board.failed_swaps, "AXI error");

    // A core reset keeps the counter and adds nothing to it
    core_reset(10);
    configure();
    cycles(100);
    check_counter(REGISTER_AXI_ERRORS, board.failed_swaps, "AXI error after a core reset");

    // A ring reset clears the counter, and no earlier error comes back into it
    ring_reset_at_rest();
    check_counter(REGISTER_AXI_ERRORS, 0, "AXI error after a ring reset");
  endtask

  // Each reset alone in mid-traffic, and an access right after it
  task automatic test_resets();
    int value;
    int result;
    int jobs;
    bit acknowledged;
    bit error;
    longint release_cycle;
    u_axi.latency_max = 32;
    u_axi.stall_percent = 20;
    u_sink.ready_percent = 70;
    u_source.gap_percent = 25;
    start_up();
    add_random_jobs(30, 1200);
    cycles(1500);

    // Core reset alone; the source keeps its numbering and offers a beat in the first cycle after
    u_source.gap_percent = 0;
    core_reset(20);
    release_cycle = board.cycle;
    @(posedge clk);
    if (!in_valid)
      board.fail("bench: no beat offered in the first cycle after the core reset");
    u_source.gap_percent = 25;
    cycles(700);
    if (u_source.last_accept_cycle >= release_cycle)
      board.fail("input accepted after a core reset before the ring enabled the subsystem");
    if (u_axi.last_burst_cycle >= release_cycle)
      board.fail("AXI burst after a core reset before the ring enabled the subsystem");
    ring_read(HOP_TOP, REGISTER_CONTROL, value);
    if (value[0] != 0)
      board.fail("enable still set after a core reset");
    ring_read(HOP_TOP, REGISTER_BASE_LOW, value);
    if (value != 0)
      board.fail($sformatf("history base low byte %h after a core reset, expected 0", value));
    configure();
    add_random_jobs(24, 1500);
    cycles(800);

    // Core reset while write-backs queue behind held address and data handshakes; twelve new tunnels force
    // evictions
    u_axi.aw_hold = 1;
    u_axi.w_hold = 1;
    for (int t = 320; t < 332; t++)
      void'(add_job(t, random_data(64)));
    for (int i = 0; i < 4000 && !axi_awvalid; i++)
      @(posedge clk);
    if (!axi_awvalid)
      board.fail("bench: no write-back to hold before the second core reset");
    cycles(400);
    core_reset(10);
    u_axi.aw_hold = 0;
    u_axi.w_hold = 0;
    configure();
    add_random_jobs(24, 1500);
    cycles(900);

    // A third core reset, later in a job
    core_reset(15);
    configure();
    add_random_jobs(24, 1500);
    cycles(1000);

    // A core reset in capture mode while every engine is in a long job
    for (int t = 0; t < ENGINE_COUNT; t++)
      void'(add_job(340 + t, compressible_data(1500, 40)));
    cycles(600);
    capture_mode_reset();
    configure();
    add_random_jobs(24, 1500);
    cycles(1000);

    // Ring reset alone: traffic runs on, configuration stays
    @(posedge ring_clk);
    #7.3;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.access(HOP_TOP, 0, REGISTER_ID, 0, result, acknowledged, error);
    if (acknowledged && result != TOP_ID)
      board.fail($sformatf("ring read in the first cycle after a ring reset returned %h", result));
    cycles(100);
    ring_read(HOP_TOP, REGISTER_CONTROL, value);
    if (value[0] != 1)
      board.fail("enable lost on a ring reset");
    ring_read(HOP_TOP, REGISTER_BASE_LOW, value);
    if (value != int'(history_base[7:0]))
      board.fail($sformatf("history base low byte %h after a ring reset, expected %h", value, history_base[7:0]));
    ring_read(HOP_TOP, REGISTER_BASE_HIGH, value);
    if (value != int'(history_base[11:8]))
      board.fail($sformatf("history base high byte %h after a ring reset, expected %h", value, history_base[11:8]));
    wait_drained(80000, "traffic after the resets");

    // Ring reset with no traffic: scratch registers and job counters start again from zero
    for (int hop = 0; hop <= 4; hop++)
      ring_write(hop, REGISTER_SCRATCH, 'h30 + hop);
    ring_reset_at_rest();
    for (int hop = 0; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_SCRATCH, value);
      if (value != 0)
        board.fail($sformatf("scratch register at hop %0d reads %h after a ring reset", hop, value));
    end
    add_random_jobs(16, 800);
    wait_drained(40000, "traffic after the ring reset");
    cycles(200);
    jobs = 0;
    for (int hop = 1; hop <= 4; hop++)
      for (int engine = 0; engine < 2; engine++) begin
        read_node_counter(hop, REGISTER_JOBS + 2 * engine, value);
        jobs += value;
      end
    if (jobs != 16)
      board.fail($sformatf("partition job counters add up to %0d after a ring reset, 16 jobs ran since", jobs));

    // Ring resets while the core is held in reset: the ring still serves frames, and a partition's status
    // read at once after each shows its reset value
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_quiet = 1;
    board.core_reset();
    cycles(10);

    // A job counter cleared while the core is in reset reads zero, and its neighbour keeps its count
    cycles(40);
    for (int hop = 1; hop <= 4; hop++) begin
      int kept;
      read_node_counter(hop, REGISTER_JOBS + 2, kept);
      ring_write(hop, REGISTER_JOBS, 0);
      read_node_counter(hop, REGISTER_JOBS, value);
      if (value != 0)
        board.fail($sformatf("job counter of engine 0 at hop %0d reads %0d after a clear with the core in reset", hop, value));
      read_node_counter(hop, REGISTER_JOBS + 2, value);
      if (value != kept)
        board.fail($sformatf("job counter of engine 1 at hop %0d went from %0d to %0d on its neighbour's clear", hop, kept, value));
    end

    for (int hop = 1; hop <= 4; hop++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (3) @(negedge ring_clk);
      ring_read(hop, REGISTER_STATUS, value);
      if (value != 0)
        board.fail($sformatf("partition at hop %0d status %h after a ring reset with the core in reset", hop, value));
    end
    ring_read(HOP_TOP, REGISTER_ID, value);
    if (value != TOP_ID)
      board.fail($sformatf("top node identifies as %h while the core is in reset", value));
    @(negedge clk);
    rst_n = 1'b1;
    configure();
    add_random_jobs(8, 400);
    wait_drained(20000, "traffic after both resets");

    // Jobs in capture mode with the core clock stopped: a level whose clock mux ignores scan_mode stalls.
    // Then a ring reset there, which the bypassed synchronizers pass straight to every node.
    for (int hop = 0; hop <= 4; hop++)
      ring_write(hop, REGISTER_SCRATCH, 'h60 + hop);
    enter_capture_clocks();
    for (int i = 0; i < 16; i++)
      void'(add_job(360 + i % ENGINE_COUNT, compressible_data(stimulus.range(200, 600), 40)));
    wait_drained(20000, "jobs in capture mode");
    @(negedge scan_clk_top);
    ring_rst_n = 1'b0;
    cycles(2);
    @(negedge scan_clk_top);
    ring_rst_n = 1'b1;
    cycles(4);
    leave_capture_clocks();
    for (int hop = 0; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_SCRATCH, value);
      if (value != 0)
        board.fail($sformatf("scratch register at hop %0d reads %h after a ring reset in capture mode", hop, value));
    end
    ring_read(HOP_TOP, REGISTER_CONTROL, value);
    if (value[0] != 1)
      board.fail("enable lost on a ring reset in capture mode");
    add_random_jobs(8, 400);
    wait_drained(20000, "traffic after capture mode");
  endtask

  // Sequence errors and input-rule rejects
  task automatic test_sequence();
    bytes_t empty;
    Job job;
    Job held;
    longint start;
    int sequence_errors = 0;
    int rule_errors = 0;
    u_axi.latency_max = 32;
    u_axi.stall_percent = 20;
    u_sink.ready_percent = 60;
    start_up();
    for (int t = 1; t <= 4; t++)
      void'(add_job(t, compressible_data(300, 40)));
    wait_drained(20000, "sequence setup");

    // Error record behind a long job of a resident tunnel
    void'(add_job(1, compressible_data(1500, 40)));
    void'(u_source.add(1, random_data(8), board.tunnels[1].source_seq + 6));
    void'(add_job(1, compressible_data(200, 40)));
    sequence_errors++;

    // A dropped number
    void'(add_job(2, compressible_data(200, 40)));
    void'(u_source.add(2, random_data(100), board.tunnels[2].source_seq + 1));
    void'(add_job(2, compressible_data(200, 40)));
    sequence_errors++;
    wait_drained(20000, "sequence errors of resident tunnels");

    // Error record behind a parked job of a tunnel that is not resident
    evict_all(20, 1024);
    job = add_job(3, compressible_data(800, 40));
    void'(u_source.add(3, random_data(16), board.tunnels[3].source_seq + 3));
    void'(add_job(3, compressible_data(200, 40)));
    sequence_errors++;
    wait_drained(20000, "sequence error behind a parked job");
    expect_reloaded(job, "parked job ahead of an error record");

    // A direct record held in the merger, behind a word of another tunnel at the pins, while the tunnel's
    // next job is loaded and compressed
    void'(add_job(6, compressible_data(200, 40)));
    wait_drained(20000, "direct record setup");
    evict_all(60, 256);
    u_sink.ready_percent = 0;
    void'(add_job(60, compressible_data(100, 40)));
    cycles(100);
    void'(u_source.add(6, random_data(8), board.tunnels[6].source_seq + 4));
    void'(add_job(6, compressible_data(100, 40)));
    sequence_errors++;
    cycles(1500);
    u_sink.ready_percent = 60;
    wait_drained(20000, "direct record ahead of a later job");

    // A ninth open job
    for (int t = 40; t < 48; t++)
      void'(add_job(t, random_data(600)));
    job = u_source.add(48, random_data(8), board.tunnels[48].source_seq, 0);
    job.over_limit = 1;
    rule_errors++;
    wait_drained(20000, "ninth open job");

    // A record right behind a job on every engine, with the output mostly held
    u_sink.ready_percent = 25;
    for (int t = 40; t < 48; t++) begin
      void'(add_job(t, compressible_data(300, 40)));
      void'(u_source.add(t, random_data(8), board.tunnels[t].source_seq + 2));
      sequence_errors++;
    end
    wait_drained(20000, "records behind jobs on every engine");
    u_sink.ready_percent = 60;

    // Four second open jobs of three beats in flight beside eight open jobs fill the open-jobs table
    for (int t = 40; t < 48; t++)
      void'(add_job(t, random_data(600)));
    for (int t = 40; t < 44; t++) begin
      job = u_source.add(t, random_data(20), board.tunnels[t].source_seq, 0);
      job.second_open = 1;
      rule_errors++;
    end
    wait_drained(20000, "second open jobs beside eight open jobs");

    // A second open job of one tunnel, three beats long, all of them dropped; with one to six other jobs
    // open, so the open-jobs table holds the first job in different entries
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t <= round; t++)
        void'(add_job(50 + t, random_data(400)));
      job = u_source.add(50 + round, random_data(20), board.tunnels[50 + round].source_seq, 0);
      job.second_open = 1;
      rule_errors++;
      wait_drained(20000, "second open job");
    end

    // A record freed from behind its tunnel's open job while a job of a tunnel in no engine waits for one.
    // With every engine busy the waiting job reserves the least recently used engine, which is the one that
    // holds the record's tunnel, so the record binds only once the reservation is dropped.
    u_sink.ready_percent = 100;
    for (int t = 70; t < 78; t++) begin
      void'(add_job(t, random_data(40)));
      wait_drained(20000, "engines in a known order of use");
    end

    // Tunnel 80 opens on the least recently used engine and holds its last beat
    held = add_job(80, random_data(12));
    held.hold_last = 1;
    start = board.cycle;
    while (held.beats_sent < held.beats() - 1 && board.cycle - start < 10000)
      @(posedge clk);
    cycles(100);

    // Every other engine busy behind the held output, then the rejected second job of tunnel 80 and a job
    // of tunnel 81, which waits for an engine
    u_sink.ready_percent = 0;
    for (int t = 71; t < 78; t++)
      void'(add_job(t, random_data(24)));
    while ((u_source.waiting.size() != 0 || u_source.open_jobs.size() > 1) && board.cycle - start < 10000)
      @(posedge clk);
    job = u_source.add(80, random_data(20), board.tunnels[80].source_seq, 0);
    job.second_open = 1;
    rule_errors++;
    while ((u_source.waiting.size() != 0 || u_source.open_jobs.size() > 1) && board.cycle - start < 10000)
      @(posedge clk);
    job = add_job(81, random_data(40));
    while ((u_source.waiting.size() != 0 || u_source.open_jobs.size() > 1) && board.cycle - start < 10000)
      @(posedge clk);
    cycles(50);
    if (job.beats_sent != job.beats() || job.done_cycle != 0 || held.beats_sent != held.beats() - 1)
      board.fail($sformatf("bench: no job of tunnel 81 waits for an engine (sent %0d of %0d beats, done at %0d)",
                           job.beats_sent, job.beats(), job.done_cycle));

    // Closing the job of tunnel 80 frees its record ahead of the waiting job
    held.hold_last = 0;
    cycles(200);
    u_sink.ready_percent = 60;
    wait_drained(20000, "record on the reserved engine");

    // Zero length
    void'(u_source.add(4, empty, board.tunnels[4].source_seq, 0));
    rule_errors++;
    wait_drained(20000, "zero-length job");

    // Numbering goes on after every reject
    foreach (board.tunnels[t])
      if (t >= 1 && t <= 4 || t == 48 || t >= 50 && t <= 55)
        void'(add_job(t, compressible_data(100, 40)));
    wait_drained(20000, "jobs after the rejects");
    check_counter(REGISTER_SEQUENCE_ERRORS, sequence_errors, "sequence error");
    check_counter(REGISTER_RULE_ERRORS, rule_errors, "input-rule");

    // A core reset keeps the counters and adds nothing to them
    core_reset(10);
    configure();
    cycles(100);
    check_counter(REGISTER_SEQUENCE_ERRORS, sequence_errors, "sequence error after a core reset");
    check_counter(REGISTER_RULE_ERRORS, rule_errors, "input-rule after a core reset");

    // A ring reset clears the counters, and no earlier reject comes back into them
    ring_reset_at_rest();
    check_counter(REGISTER_SEQUENCE_ERRORS, 0, "sequence error after a ring reset");
    check_counter(REGISTER_RULE_ERRORS, 0, "input-rule after a ring reset");
    void'(add_job(1, random_data(30)));
    void'(u_source.add(1, random_data(8), board.tunnels[1].source_seq + 2));
    void'(u_source.add(4, empty, board.tunnels[4].source_seq, 0));
    wait_drained(20000, "rejects after the ring reset");
    cycles(100);
    check_counter(REGISTER_SEQUENCE_ERRORS, 1, "sequence error after a ring reset");
    check_counter(REGISTER_RULE_ERRORS, 1, "input-rule after a ring reset");

    // Writing a counter clears it
    ring_write(HOP_TOP, REGISTER_SEQUENCE_ERRORS, 0);
    ring_write(HOP_TOP, REGISTER_RULE_ERRORS + 1, 0);
    check_counter(REGISTER_SEQUENCE_ERRORS, 0, "cleared sequence error");
    check_counter(REGISTER_RULE_ERRORS, 0, "cleared input-rule");
  endtask

  // One memory BIST run while disabled and idle: every level running at once, and no level done early, since
  // a March C- pass over 512 words twice takes 10,240 cycles
  task automatic run_mbist();
    int value;
    longint start;
    start = board.cycle;
    ring_write(HOP_TOP, REGISTER_MBIST_START, 1);
    wait_status(STATUS_RUNNING, 1, 10, "memory BIST running");
    for (int check = 0; check < 2; check++) begin
      for (int hop = 1; hop <= 4; hop++) begin
        ring_read(hop, REGISTER_STATUS, value);
        if (value[3:2] != 2'b01)
          board.fail($sformatf("partition at hop %0d status %h while memory BIST runs", hop, value));
      end
      while (board.cycle - start < 9000)
        @(posedge clk);
    end
    wait_status(STATUS_DONE, 1, 400, "memory BIST done");
    if (board.cycle - start < 10240)
      board.fail($sformatf("memory BIST done after %0d cycles, under the 10,240 of its March", board.cycle - start));
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_REFUSED] || value[STATUS_FAILED] || value[STATUS_RUNNING])
      board.fail($sformatf("memory BIST status %h", value));
    for (int i = 0; i < 4; i++) begin
      ring_read(HOP_TOP, REGISTER_MBIST_FAIL + i, value);
      if (value != 0)
        board.fail($sformatf("memory BIST fail flags %0d..%0d read %h", 8 * i, 8 * i + 7, value));
    end
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_STATUS, value);
      if (value[3:2] != 2'b10 || value[4])
        board.fail($sformatf("partition at hop %0d status %h after memory BIST", hop, value));
      ring_read(hop, REGISTER_MBIST_FAIL, value);
      if (value != 0)
        board.fail($sformatf("partition at hop %0d memory BIST fail flags %h", hop, value));
    end
  endtask

  // Every ring node, memory BIST between traffic, and a start while busy
  task automatic test_ring_mbist();
    int value;
    int result;
    int jobs;
    int expected_jobs;
    bit acknowledged;
    bit error;
    u_axi.stall_percent = 10;
    u_sink.ready_percent = 90;
    start_up();

    // Each node by hop count: identity, its own scratch value, errors for a read-only and a missing register
    ring_read(HOP_TOP, REGISTER_ID, value);
    if (value != TOP_ID)
      board.fail($sformatf("top node identifies as %h", value));
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_ID, value);
      if (value != PARTITION_ID)
        board.fail($sformatf("node at hop %0d identifies as %h", hop, value));
    end
    for (int hop = 0; hop <= 4; hop++)
      ring_write(hop, REGISTER_SCRATCH, 'hA0 + hop);
    for (int hop = 0; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_SCRATCH, value);
      if (value != 'hA0 + hop)
        board.fail($sformatf("scratch register at hop %0d reads %h, written %h", hop, value, 'hA0 + hop));
    end
    for (int hop = 0; hop <= 4; hop++) begin
      u_ring.access(hop, 1, REGISTER_ID, 'h11, result, acknowledged, error);
      if (!acknowledged || !error)
        board.fail($sformatf("write to the identity register at hop %0d: acknowledge %0d error %0d", hop,
                             acknowledged, error));
      u_ring.access(hop, 0, 'h3C, 0, result, acknowledged, error);
      if (!acknowledged || !error)
        board.fail($sformatf("read of a missing register at hop %0d: acknowledge %0d error %0d", hop,
                             acknowledged, error));
    end
    u_ring.access(5, 0, REGISTER_ID, 0, result, acknowledged, error);
    if (acknowledged)
      board.fail("a node answered at hop 5, past the last partition");

    // A start while enabled is refused even when idle; writing 1 clears the refused bit
    ring_write(HOP_TOP, REGISTER_MBIST_START, 1);
    cycles(100);
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_RUNNING] || !value[STATUS_REFUSED])
      board.fail($sformatf("memory BIST start while enabled not refused (status %h)", value));
    ring_write(HOP_TOP, REGISTER_STATUS, 'h00);
    ring_write(HOP_TOP, REGISTER_MBIST_START, 0);
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (!value[STATUS_REFUSED] || value[STATUS_RUNNING])
      board.fail($sformatf("status %h after writing 0 to the refused bit and to the start", value));
    ring_write(HOP_TOP, REGISTER_STATUS, 'h10);
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_REFUSED])
      board.fail("refused bit not cleared by writing 1");

    // Traffic on all engines; a start meanwhile is refused
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(hop, REGISTER_JOBS, 0);
      ring_write(hop, REGISTER_JOBS + 2, 0);
    end
    for (int i = 0; i < 16; i++)
      void'(add_job(400 + i % 8, compressible_data((i < 8) ? 1500 : stimulus.range(200, 1000), 40)));
    expected_jobs = 16;
    cycles(800);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_STATUS, value);
      if (value[1:0] != 2'b11)
        board.fail($sformatf("partition at hop %0d shows engines busy %b while eight jobs run", hop, value[1:0]));
    end
    ring_write(HOP_TOP, REGISTER_MBIST_START, 1);
    cycles(100);
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_RUNNING] || !value[STATUS_REFUSED])
      board.fail($sformatf("memory BIST start during traffic not refused (status %h)", value));
    wait_drained(40000, "traffic before memory BIST");
    cycles(200);

    // Every job is counted by exactly one engine of one partition
    jobs = 0;
    for (int hop = 1; hop <= 4; hop++)
      for (int engine = 0; engine < 2; engine++) begin
        read_node_counter(hop, REGISTER_JOBS + 2 * engine, value);
        jobs += value;
      end
    if (jobs != expected_jobs)
      board.fail($sformatf("partition job counters add up to %0d, %0d jobs ran", jobs, expected_jobs));
    // Idle partitions read the same status however the reads fall against their snapshots
    for (int hop = 1; hop <= 4; hop++)
      for (int gap = 0; gap < 6; gap++) begin
        repeat (gap) @(negedge ring_clk);
        ring_read(hop, REGISTER_STATUS, value);
        if (value != 0)
          board.fail($sformatf("partition at hop %0d status %h with no job and no memory BIST", hop, value));
      end

    // Disabled and idle: memory BIST runs and ends with the reset initialization
    disable_traffic();
    wait_status(STATUS_IDLE, 1, 40, "idle before memory BIST");
    ring_write(HOP_TOP, REGISTER_STATUS, 'h10);
    core_quiet = 1;
    run_mbist();
    run_mbist();
    board.core_reset();

    // Traffic again, from empty histories
    configure();
    for (int i = 0; i < 16; i++)
      void'(add_job(400 + i % 10, compressible_data(stimulus.range(200, 1000), 40)));
    wait_drained(40000, "traffic after memory BIST");
  endtask

  // Core reset part way through memory BIST: every level stops with done low, and traffic on the tunnels used
  // before starts again from empty histories
  task automatic test_mbist_reset();
    int value;
    int delay;
    u_axi.stall_percent = 10;
    u_sink.ready_percent = 90;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(add_job(400 + i % 10, compressible_data(stimulus.range(200, 1000), 40)));
    wait_drained(40000, "traffic before memory BIST");

    // Memory BIST while disabled and idle, then the core reset in the March
    disable_traffic();
    wait_status(STATUS_IDLE, 1, 40, "idle before memory BIST");
    core_quiet = 1;
    ring_write(HOP_TOP, REGISTER_MBIST_START, 1);
    wait_status(STATUS_RUNNING, 1, 10, "memory BIST running");
    delay = stimulus.range(300, 9000);
    $display("core reset %0d cycles into memory BIST", delay);
    cycles(delay);
    core_reset(20);

    // Neither running nor done at any level once the initialization has ended
    cycles(400);
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_RUNNING] || value[STATUS_DONE] || value[STATUS_FAILED])
      board.fail($sformatf("top status %h after a core reset during memory BIST", value));
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, REGISTER_STATUS, value);
      if (value != 0)
        board.fail($sformatf("partition at hop %0d status %h after a core reset during memory BIST", hop, value));
    end

    configure();
    for (int i = 0; i < 16; i++)
      void'(add_job(400 + i % 10, compressible_data(stimulus.range(200, 1000), 40)));
    wait_drained(40000, "traffic after the core reset during memory BIST");
  endtask

  // Memory BIST with a stuck cell in partition 0's SRAM 5 (engine 1, heads), which the model holds
  // only through the first BIST session. Its flag alone is set, in the partition and in the top. A second
  // start clears every flag as done falls, and the repaired RAM then passes.
  task automatic check_mbist_flags(int failing_hop, int failing_ram, string when);
    int value;
    int top_flag;
    top_flag = (failing_hop > 0) ? 4 + 6 * (failing_hop - 1) + failing_ram : -1;
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_FAILED] != (failing_hop > 0))
      board.fail($sformatf("top status %h %s", value, when));
    for (int i = 0; i < 4; i++) begin
      int expected;
      expected = (top_flag / 8 == i) ? 1 << (top_flag % 8) : 0;
      ring_read(HOP_TOP, REGISTER_MBIST_FAIL + i, value);
      if (value != expected)
        board.fail($sformatf("memory BIST fail flags %0d..%0d read %h, expected %h %s", 8 * i, 8 * i + 7, value,
                             expected, when));
    end
    for (int hop = 1; hop <= 4; hop++) begin
      int expected;
      expected = (hop == failing_hop) ? 1 << failing_ram : 0;
      ring_read(hop, REGISTER_STATUS, value);
      if (value[4] != (hop == failing_hop))
        board.fail($sformatf("partition at hop %0d status %h %s", hop, value, when));
      ring_read(hop, REGISTER_MBIST_FAIL, value);
      if (value != expected)
        board.fail($sformatf("partition at hop %0d memory BIST fail flags %h, expected %h %s", hop, value,
                             expected, when));
    end
  endtask

  task automatic test_mbist_fault();
    int value;
    longint start;
    start_up();
    disable_traffic();
    wait_status(STATUS_IDLE, 1, 40, "idle before memory BIST");
    core_quiet = 1;

    // First run finds the stuck cell
    ring_write(HOP_TOP, REGISTER_MBIST_START, 1);
    wait_status(STATUS_RUNNING, 1, 10, "memory BIST running");
    wait_status(STATUS_DONE, 1, 400, "memory BIST done with a stuck cell");
    ring_read(HOP_TOP, REGISTER_STATUS, value);
    if (value[STATUS_RUNNING] || value[STATUS_REFUSED])
      board.fail($sformatf("memory BIST status %h after the run with a stuck cell", value));
    check_mbist_flags(1, 5, "after the run with a stuck cell");

    // A second start clears the flags while it runs, and the repaired RAM passes
    start = board.cycle;
    ring_write(HOP_TOP, REGISTER_MBIST_START, 1);
    wait_status(STATUS_RUNNING, 1, 10, "second memory BIST running");
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_read(1, REGISTER_STATUS, value);
      if (value[2])
        break;
      cycles(40);
    end
    if (value[3:2] != 2'b01 || value[4])
      board.fail($sformatf("partition at hop 1 status %h while the second memory BIST runs", value));
    ring_read(1, REGISTER_MBIST_FAIL, value);
    if (value != 0)
      board.fail($sformatf("partition at hop 1 memory BIST fail flags %h while the second memory BIST runs", value));
    wait_status(STATUS_DONE, 1, 400, "second memory BIST done");
    if (board.cycle - start < 10240)
      board.fail($sformatf("second memory BIST done after %0d cycles, under the 10,240 of its March", board.cycle - start));
    check_mbist_flags(0, 0, "after the second run");
    board.core_reset();

    // Traffic after the repair
    configure();
    for (int i = 0; i < 8; i++)
      void'(add_job(300 + i, compressible_data(stimulus.range(200, 600), 40)));
    wait_drained(40000, "traffic after the repaired memory BIST");
  endtask

  // Scan shift with random fill on five staggered clocks
  task automatic test_shift();
    start_up();
    @(negedge clk);

    // With stitched chains the shifted data passes through the output and AXI registers, so what leaves
    // those ports in shift is chain contents, not words: the sink and the memory stop judging them, and the
    // run ends in test mode rather than letting the scrambled state run functionally.
    u_sink.watching = 0;
    u_axi.watching = 0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int period = 0; period < 200; period++) begin
      scan_clk_top = 1'b1;
      #4 scan_clk_p0 = 1'b1;
      #4 scan_clk_p1 = 1'b1;
      #4 scan_clk_p2 = 1'b1;
      #4 scan_clk_p3 = 1'b1;
      #4 scan_clk_top = 1'b0;
      #4 scan_clk_p0 = 1'b0;
      scan_in = stimulus.word();
      #4 scan_clk_p1 = 1'b0;
      #4 scan_clk_p2 = 1'b0;
      #4 scan_clk_p3 = 1'b0;
      if ($isunknown(scan_out) || $isunknown({ring_out_frame, out_valid, in_ready, axi_arvalid, axi_awvalid, axi_wvalid}))
        board.fail($sformatf("outputs unknown in shift after %0d scan cycles", period + 1));
      #4;
    end
  endtask

  // Repeat periods at every alignment, a job over 4 KB, loaded words of zeros
  task automatic test_directed();
    bytes_t zeros;
    bytes_t mixed;
    bytes_t block;
    bytes_t long_job;
    bytes_t phrase;
    int loads_before;
    int swept_before;
    Job reloaded;
    u_axi.stall_percent = 10;
    u_sink.ready_percent = 90;
    u_source.gap_percent = 10;
    start_up();

    // Loaded words of zeros: both rebuild positions of a word hash alike
    repeat (600)
      zeros.push_back(8'h00);
    void'(add_job(5, zeros));
    wait_drained(20000, "zeros");
    evict_all(30, 1024);
    repeat (100)
      mixed.push_back(8'h00);
    mixed = {mixed, random_data(50)};
    repeat (100)
      mixed.push_back(8'h00);
    reloaded = add_job(5, mixed);
    wait_drained(20000, "zeros reloaded");
    expect_reloaded(reloaded, "history of zeros");

    // Periods 1 to 12 starting at every byte of a beat, on tunnels at different positions, with the output
    // mostly held
    u_sink.ready_percent = 30;
    for (int period = 1; period <= 12; period++)
      for (int alignment = 0; alignment < 8; alignment++)
        void'(add_job(10 + (period + alignment) % 8, periodic_data(alignment, period, alignment + 8 * period + 24)));
    wait_drained(40000, "repeat periods");
    u_sink.ready_percent = 90;

    // Generation wrap: sixteen tunnels in strict turn on eight engines, each job sent after the tunnel's last
    // one has left, load on almost every job, so each engine passes its 31st load. A phrase common to all jobs
    // matches into the loaded history only where the load rebuilt. Every tunnel gets the same jobs, so a head
    // left over from an earlier placement would find its bytes in the current history and show as a match the
    // model does not make. Odd lengths leave the newest history word part filled at every load.
    phrase = random_data(12);
    u_axi.latency_max = 4;
    u_axi.stall_percent = 0;
    loads_before = board.loads_seen;
    swept_before = board.swept_jobs;
    u_source.after_output = 1;
    u_source.in_order = 1;
    for (int j = 0; j < 36; j++) begin
      bytes_t round_data = {phrase, random_data(stimulus.range(1, 7))};
      for (int t = 0; t < 16; t++)
        void'(add_job(60 + t, round_data));
    end
    wait_drained(100000, "generation wrap");
    u_source.after_output = 0;
    u_source.in_order = 0;
    $display("generation wrap: %0d loads, %0d jobs matching only the swept variant", board.loads_seen - loads_before,
             board.swept_jobs - swept_before);
    if (board.swept_jobs - swept_before < ENGINE_COUNT)
      board.fail($sformatf("only %0d loads among %0d showed the sweep of the generation wrap, one per engine expected",
                           board.swept_jobs - swept_before, board.loads_seen - loads_before));
    u_axi.latency_max = 32;
    u_axi.stall_percent = 10;

    // Matches of over 2,000 bytes on every engine: the length code then needs more than 128 chunks of 15
    for (int t = 0; t < ENGINE_COUNT; t++)
      void'(add_job(20 + t, periodic_data(t, t + 1, 2500)));
    wait_drained(20000, "long matches");

    // Bursts of one- to four-byte jobs on one tunnel at a time, queued in the engine, so that each job's
    // end meets the end of the job before it in the pipeline
    for (int t = 0; t < ENGINE_COUNT; t++) begin
      for (int j = 0; j < 24; j++)
        void'(add_job(140 + t, compressible_data(stimulus.range(1, 4), 40)));
      wait_drained(20000, "bursts of short jobs");
    end

    // The same bursts of random bytes with the output mostly held. A job's first byte then waits for token
    // room, the last byte of the job before it leaves alone as a literal, and the end marker comes from the
    // first byte's slot by itself.
    u_sink.ready_percent = 10;
    for (int t = 0; t < ENGINE_COUNT; t++)
      for (int j = 0; j < 24; j++)
        void'(add_job(140 + t, random_data(stimulus.range(1, 4))));
    wait_drained(20000, "bursts of short jobs behind a held output");
    u_sink.ready_percent = 90;

    // Repeats at 1,027 to 1,030 bytes, broken every few dozen bytes so that matches restart often. Once the
    // stream wraps into the lower half of the history, a restart's candidate word differs from the word
    // being written only in its top address bit.
    for (int t = 0; t < ENGINE_COUNT; t++) begin
      bytes_t data = periodic_data(0, 1027 + t % 4, 3100);
      for (int k = 1100; k < 3100; k += stimulus.range(12, 40))
        data[k] = stimulus.octet();
      void'(add_job(120 + t, data));
    end
    wait_drained(20000, "repeats near 1 KB");

    // Over 4 KB: a block again 2,053 bytes later aliases to offset 5 in the heads
    block = random_data(2053);
    long_job = {block, block, compressible_data(200, 40)};
    void'(add_job(9, long_job));
    for (int i = 0; i < 8; i++)
      void'(add_job(10 + i, compressible_data(600, 40)));
    wait_drained(40000, "job over 4 KB");
  endtask

  // Partitions leave a core reset through their own two-flop synchronizers and then sweep their heads RAMs
  // for 256 cycles, with both engines busy. Partition 0's status snapshots run every six ring cycles, and
  // after a reset held for 53 cycles from a falling ring clock edge, one of them is taken in the last two
  // cycles of the sweep. The status read 265 cycles after the release returns that snapshot, so it must still
  // show both engines busy. A partition whose reset bypassed its synchronizer would have finished by then.
  task automatic test_reset_release();
    int value;
    if (period_ns != 8.0)
      board.fail($sformatf("bench: the reset release run is placed for an 8 ns clock against the 40 ns ring clock, not %0.3f ns",
                           period_ns));
    start_up();
    add_random_jobs(4, 300);
    wait_drained(20000, "traffic before the reset");

    // Reset from a falling ring clock edge, so that the sweep and the snapshots keep their phase
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    core_quiet = 1;
    u_source.abandon();
    board.core_reset();
    cycles(53);
    @(negedge clk);
    rst_n = 1'b1;

    // The last snapshot of the sweep, then the first after it
    cycles(265);
    ring_read(1, REGISTER_STATUS, value);
    if (value[1:0] != 2'b11)
      board.fail($sformatf("partition at hop 1 status %h at the end of its heads sweep, both engines busy expected", value));
    cycles(200);
    ring_read(1, REGISTER_STATUS, value);
    if (value[1:0] != 2'b00)
      board.fail($sformatf("partition at hop 1 status %h after its heads sweep, idle expected", value));

    configure();
    add_random_jobs(4, 300);
    wait_drained(20000, "traffic after the reset");
  endtask

  // A job whose every beat was taken completes while the subsystem is disabled. Swaps are held, and a beat that
  // only a swap lets go stops at the head of the input register: the first beat of a new job when jobs waiting
  // for an engine hold every descriptor, or with region set, the last beat of a waiting job whose park region is
  // full. The last beat of a resident job then goes into the skid behind it, and CONTROL 0 follows. With
  // opening set, the skid takes a new job's first beat instead, sent once the waiting job's last beat left
  // seven jobs open, and that job must not be counted against the eight-job limit before the waiting job closes.
  task automatic test_disable_held(bit region, bit opening = 0);
    Job bound;
    Job held[$];
    Job waiting_jobs[$];
    Job parked;
    Job late;
    longint start;
    u_axi.stall_percent = 10;
    u_sink.ready_percent = 100;
    start_up();

    // Histories in chip memory for the waiting tunnels, then eight resident tunnels in their place
    for (int t = 0; t < 9; t++)
      void'(add_job(220 + t, random_data(40)));
    wait_drained(20000, "waiting tunnels");
    for (int t = 0; t < ENGINE_COUNT; t++)
      void'(add_job(200 + t, random_data(40)));
    wait_drained(20000, "resident tunnels");

    // No swap gets past its first AXI request from here on
    u_axi.stall_percent = 100;

    // Seven resident jobs, and with region set a waiting job of 33 beats, each held before its last beat
    bound = add_job(200, compressible_data(600, 40));
    held.push_back(bound);
    for (int t = 1; t < 7; t++)
      held.push_back(add_job(200 + t, random_data(64)));
    if (region) begin
      parked = add_job(220, random_data(33 * 8));
      held.push_back(parked);
    end
    foreach (held[i])
      held[i].hold_last = 1;
    start = board.cycle;
    foreach (held[i])
      while (held[i].beats_sent < held[i].beats() - 1 && board.cycle - start < 10000)
        @(posedge clk);

    // The beat that waits for a swap
    if (region) begin
      parked.hold_last = 0;
      while (parked.beats_sent < parked.beats() && board.cycle - start < 10000)
        @(posedge clk);
    end else begin
      for (int t = 0; t < 9; t++)
        waiting_jobs.push_back(add_job(220 + t, random_data(5)));
      foreach (waiting_jobs[i])
        while (waiting_jobs[i].beats_sent == 0 && board.cycle - start < 10000)
          @(posedge clk);
    end
    cycles(10);

    // The beat behind it, in the skid
    if (opening) begin
      late = add_job(210, random_data(5));
      while (late.beats_sent == 0 && board.cycle - start < 10000)
        @(posedge clk);
    end else begin
      bound.hold_last = 0;
      while (bound.beats_sent < bound.beats() && board.cycle - start < 10000)
        @(posedge clk);
    end
    cycles(10);
    if (in_ready || bound.done_cycle != 0)
      board.fail($sformatf("bench: the skid is not full behind the head beat (in_ready %0d, job of tunnel 200 done at %0d)",
                           in_ready, bound.done_cycle));

    start = board.cycle;
    disable_traffic();
    if (opening) begin
      cycles(1000);
    end else begin
      while (bound.done_cycle == 0 && board.cycle - start < 4000)
        @(posedge clk);
      $display("job of tunnel 200: last beat at %0d, CONTROL 0 written at %0d, done at %0d", bound.last_cycle, start,
               bound.done_cycle);
      if (bound.done_cycle == 0)
        board.fail($sformatf("job of tunnel 200, every beat taken, not done after %0d cycles with the subsystem disabled (%0d words out)",
                             board.cycle - start, bound.words));
    end

    // Enabled again, every job completes
    u_axi.stall_percent = 10;
    ring_write(HOP_TOP, REGISTER_CONTROL, 1);
    wait_status(STATUS_ENABLED, 1, 20, "enable after the disabled window");
    foreach (held[i])
      held[i].hold_last = 0;
    wait_drained(40000, "jobs after the disabled window");
    if (opening && late.status != 0)
      board.fail($sformatf("job of tunnel 210, opened with seven jobs open, ended with status %0d", late.status));
  endtask

  // No exchange of head and skid may change a beat's admission. Seven jobs of tunnels in no engine are open and
  // parked, and with a one-beat job they take all eight descriptors, while held write-backs fill both staging
  // slots so that no swap frees one. A first beat that needs a descriptor then stops at the head of the input
  // register, and behind it in the skid waits the first beat of a job of the most recently used resident
  // tunnel, which could take the fast path. CONTROL 0 follows. The head beat is a one-beat job, legal with
  // seven jobs open, and the skid's beat opens the eighth. With ninth set, the head beat opens the eighth job
  // and the skid's beat a ninth, which must be the one rejected.
  task automatic test_disable_admission(bit ninth);
    Job held[$];
    Job head;
    Job behind;
    longint start;
    u_axi.stall_percent = 10;
    u_sink.ready_percent = 100;
    start_up();

    // Eight resident tunnels, then two swaps whose write-backs hold both staging slots
    for (int t = 0; t < ENGINE_COUNT; t++)
      void'(add_job(230 + t, random_data(40)));
    wait_drained(20000, "resident tunnels");
    u_axi.aw_hold = 1;
    void'(add_job(238, random_data(40)));
    void'(add_job(239, random_data(40)));
    wait_drained(20000, "swaps that fill the staging slots");
    void'(add_job(239, random_data(12)));
    wait_drained(20000, "most recent use of tunnel 239");

    // Seven parked jobs, each held before its last beat, and a one-beat job take every descriptor
    for (int t = 0; t < 7; t++)
      held.push_back(add_job(240 + t, random_data(stimulus.range(49, 177))));
    foreach (held[i])
      held[i].hold_last = 1;
    start = board.cycle;
    foreach (held[i])
      while (held[i].beats_sent < held[i].beats() - 1 && board.cycle - start < 10000)
        @(posedge clk);
    void'(add_job(247, random_data(6)));
    cycles(10);

    // The head beat, which finds no descriptor, and the beat behind it in the skid
    if (ninth) begin
      head = add_job(248, random_data(100));
      behind = u_source.add(239, random_data(196), board.tunnels[239].source_seq, 0);
      behind.over_limit = 1;
    end else begin
      head = add_job(248, random_data(7));
      behind = add_job(239, random_data(196));
    end
    while (behind.beats_sent == 0 && board.cycle - start < 10000)
      @(posedge clk);
    cycles(10);
    if (in_ready || head.beats_sent != 1 || head.done_cycle != 0)
      board.fail($sformatf("bench: the skid is not full behind a held first beat (in_ready %0d, job of tunnel 248 sent %0d beats, done at %0d)",
                           in_ready, head.beats_sent, head.done_cycle));

    // Disabled for 400 cycles, then enabled with the write-backs let go
    disable_traffic();
    cycles(400);
    u_axi.aw_hold = 0;
    ring_write(HOP_TOP, REGISTER_CONTROL, 1);
    wait_status(STATUS_ENABLED, 1, 20, "enable after the disabled window");
    foreach (held[i])
      held[i].hold_last = 0;
    wait_drained(40000, "jobs after the disabled window");
    $display("job of tunnel 248 ended with status %0d, the job of tunnel 239 behind it with status %0d", head.status,
             behind.status);
    if (head.status != 0 || behind.status != (ninth ? 3 : 0))
      board.fail($sformatf("jobs of tunnels 248 and 239 ended with status %0d and %0d, expected 0 and %0d", head.status,
                           behind.status, ninth ? 3 : 0));
    check_counter(REGISTER_RULE_ERRORS, ninth ? 1 : 0, "input-rule");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("peak_from_ns=%d", peak_from_ns));
    void'($value$plusargs("peak_to_ns=%d", peak_to_ns));
    history_base = 12'h5A3;
    board = new();
    board.verbose = $test$plusargs("verbose");
    stimulus = new(longint'(seed) * 1000 + 1);
    u_source.board = board;
    u_source.random = new(longint'(seed) * 1000 + 2);
    u_sink.board = board;
    u_sink.random = new(longint'(seed) * 1000 + 3);
    u_axi.board = board;
    u_axi.random = new(longint'(seed) * 1000 + 4);
    u_ring.board = board;
    cycle_limit = 200000;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "swap": test_swap();
      "axi_errors": test_axi_errors();
      "resets": test_resets();
      "sequence": test_sequence();
      "ring_mbist": test_ring_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_reset": test_mbist_reset();
      "shift": test_shift();
      "directed": test_directed();
      "reset_release": test_reset_release();
      "disable_held": test_disable_held(0);
      "disable_region": test_disable_held(1);
      "disable_order": test_disable_held(1, 1);
      "disable_admission": test_disable_admission(0);
      "disable_ninth": test_disable_admission(1);
      "disable": begin
        test_disable_held(0);
        test_disable_held(1);
        test_disable_held(1, 1);
        test_disable_admission(0);
        test_disable_admission(1);
      end
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    if (u_ring.timeouts != 0 && test_name != "resets")
      board.fail($sformatf("%0d ring frames never came back", u_ring.timeouts));
    end_run(1);
  end

endmodule
