// Swap time at the top: from a swap's start (engine idle and the incoming tunnel's chip-memory copy
// current) to the first beat of the incoming tunnel in its engine, against chip memory that answers
// a read 32 cycles after its address and then one beat a cycle.
`timescale 1ns/1ps
module swap_time_tb;
  import lzs_pkg::*;

  localparam int LIMIT = 300;
  localparam int FIRST_TUNNELS = 8;
  localparam int FULL_LENGTH = 2053;
  localparam int SHORT_LENGTH = 40;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #4 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // Job input and output
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data = '0;
  logic [8:0]   in_tunnel = '0;
  logic [15:0]  in_seq = '0;
  logic [13:0]  in_len = '0;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [8:0]   out_tunnel;
  logic [15:0]  out_seq;
  logic [15:0]  out_bytes;
  logic         out_last;
  logic [1:0]   out_status;

  // AXI
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  longint       cycle;
  logic         write_done;
  logic [8:0]   write_done_tunnel;

  // Ring
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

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
    .out_ready(1'b1),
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
    .scan_in('0),
    .scan_out(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_clk_top(1'b0),
    .scan_clk_p0(1'b0),
    .scan_clk_p1(1'b0),
    .scan_clk_p2(1'b0),
    .scan_clk_p3(1'b0)
  );

  swap_axi u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .cycle(cycle),
    .write_done(write_done),
    .write_done_tunnel(write_done_tunnel)
  );

  // First beat of a job in each engine, at the engine's own input
  logic [NUM_ENGINES-1:0] engine_first;
  logic [NUM_ENGINES-1:0][TUNNEL_W-1:0] engine_tunnel;

  assign engine_first = {
    dut.u_part3.g_engine[1].u_engine.job_valid & dut.u_part3.g_engine[1].u_engine.job_first,
    dut.u_part3.g_engine[0].u_engine.job_valid & dut.u_part3.g_engine[0].u_engine.job_first,
    dut.u_part2.g_engine[1].u_engine.job_valid & dut.u_part2.g_engine[1].u_engine.job_first,
    dut.u_part2.g_engine[0].u_engine.job_valid & dut.u_part2.g_engine[0].u_engine.job_first,
    dut.u_part1.g_engine[1].u_engine.job_valid & dut.u_part1.g_engine[1].u_engine.job_first,
    dut.u_part1.g_engine[0].u_engine.job_valid & dut.u_part1.g_engine[0].u_engine.job_first,
    dut.u_part0.g_engine[1].u_engine.job_valid & dut.u_part0.g_engine[1].u_engine.job_first,
    dut.u_part0.g_engine[0].u_engine.job_valid & dut.u_part0.g_engine[0].u_engine.job_first};
  assign engine_tunnel = {
    dut.u_part3.g_engine[1].u_engine.job_tunnel, dut.u_part3.g_engine[0].u_engine.job_tunnel,
    dut.u_part2.g_engine[1].u_engine.job_tunnel, dut.u_part2.g_engine[0].u_engine.job_tunnel,
    dut.u_part1.g_engine[1].u_engine.job_tunnel, dut.u_part1.g_engine[0].u_engine.job_tunnel,
    dut.u_part0.g_engine[1].u_engine.job_tunnel, dut.u_part0.g_engine[0].u_engine.job_tunnel};

  // What each swap waits for, by cycle
  typedef struct {
    int     engine;
    bit     outgoing;
    int     out_tunnel;
    int     in_tunnel;
    int     in_length;
    int     out_length;
    longint request;
    longint start;
    string  start_reason;
    longint load_done;
    longint first_beat;
    bit     done;
    bit     judged;
  } swap_t;

  swap_t swaps[$];
  longint job_arrival[int];
  longint last_word[int];
  longint copy_current[int];
  longint previous_load_done = 0;
  int pending_swap[int];
  bit measuring = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_last)
        last_word[int'(out_tunnel)] = cycle;
      if (write_done)
        copy_current[int'(write_done_tunnel)] = cycle;
      if (dut.load_done) begin
        previous_load_done = cycle;
        if (pending_swap.exists(int'(dut.load_engine)))
          swaps[pending_swap[int'(dut.load_engine)]].load_done = cycle;
      end

      // A request names the engine and both tunnels; the swap began when all its conditions held
      if (dut.req_valid && dut.req_ready) begin
        swap_t swap;
        swap.engine = int'(dut.req_engine);
        swap.outgoing = dut.req_out_valid;
        swap.out_tunnel = int'(dut.req_out_tunnel);
        swap.in_tunnel = int'(dut.req_in_tunnel);
        swap.in_length = int'(dut.req_in_length);
        swap.out_length = swap.outgoing ? int'(dut.req_out_length) : 0;
        swap.request = cycle;
        swap.start = job_arrival[swap.in_tunnel];
        swap.start_reason = "job arrival";
        if (swap.outgoing && last_word.exists(swap.out_tunnel) && last_word[swap.out_tunnel] > swap.start) begin
          swap.start = last_word[swap.out_tunnel];
          swap.start_reason = "engine idle";
        end
        if (copy_current.exists(swap.in_tunnel) && copy_current[swap.in_tunnel] > swap.start) begin
          swap.start = copy_current[swap.in_tunnel];
          swap.start_reason = "write-back done";
        end
        if (previous_load_done > swap.start) begin
          swap.start = previous_load_done;
          swap.start_reason = "previous swap";
        end
        swap.done = 0;
        swap.judged = measuring;
        pending_swap[swap.engine] = swaps.size();
        swaps.push_back(swap);
      end

      // The incoming tunnel's first beat in its engine ends the swap
      for (int n = 0; n < NUM_ENGINES; n++)
        if (engine_first[n] && pending_swap.exists(n)) begin
          automatic int index = pending_swap[n];
          if (int'(engine_tunnel[n]) != swaps[index].in_tunnel)
            $error("engine %0d took tunnel %0d first after a swap to tunnel %0d", n, engine_tunnel[n],
                   swaps[index].in_tunnel);
          swaps[index].first_beat = cycle;
          swaps[index].done = 1;
          pending_swap.delete(n);
        end
    end
  end

  // Ring access to the top's node: header, address, data, status; repeated while the node asks
  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] frame[4];
    logic [7:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      frame = '{8'h10, address, data, 8'h00};
      for (int i = 0; i < 4; i++) begin
        @(negedge ring_clk);
        ring_in_data = frame[i];
        ring_in_frame = i == 0;
      end
      @(negedge ring_clk);
      ring_in_data = 8'h00;
      ring_in_frame = 1'b0;
      for (int waited = 0; !ring_out_frame; waited++) begin
        if (waited > 64)
          $fatal(1, "FAIL swap time: no ring frame came back");
        @(negedge ring_clk);
      end
      repeat (3) @(negedge ring_clk);
      status = ring_out_data;
      if (!status[2])
        return;
    end
    $fatal(1, "FAIL swap time: the ring write of register %h was never taken", address);
  endtask

  // Jobs, their beats interleaved in turn
  typedef struct {
    int tunnel;
    int seq;
    int length;
    int sent;
  } job_t;

  int next_seq[int];
  job_t active[$];

  function automatic void add_job(int tunnel, int length);
    job_t job;
    job.tunnel = tunnel;
    job.seq = next_seq.exists(tunnel) ? next_seq[tunnel] : 100;
    next_seq[tunnel] = job.seq + 1;
    job.length = length;
    job.sent = 0;
    active.push_back(job);
  endfunction

  task automatic send_jobs();
    while (active.size() != 0) begin
      job_t job = active.pop_front();
      @(negedge clk);
      in_valid = 1'b1;
      in_tunnel = 9'(job.tunnel);
      in_seq = 16'(job.seq);
      in_len = 14'(job.length);
      for (int k = 0; k < 8; k++)
        in_data[8 * k +: 8] = 8'($urandom_range(0, 15) + 8'h41);
      @(posedge clk);
      while (!in_ready)
        @(posedge clk);
      if (job.sent == 0)
        job_arrival[job.tunnel] = cycle;
      job.sent += 8;
      if (job.sent < job.length)
        active.push_back(job);
      #1 in_valid = 1'b0;
    end
  endtask

  task automatic wait_jobs_out(int tunnels[$]);
    foreach (tunnels[i]) begin
      while (!last_word.exists(tunnels[i]) || last_word[tunnels[i]] < job_arrival[tunnels[i]])
        @(posedge clk);
    end
  endtask

  int swap_count = 8;
  int watchdog_cycles;

  initial begin
    int tunnels[$];
    int evicted;
    void'($value$plusargs("swaps=%d", swap_count));

    // Reset, enable over the ring, wait for the tunnel-state sweep
    repeat (10) @(posedge clk);
    #1.3 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_write(8'h01, 8'h01);
    while (!in_ready)
      @(posedge clk);

    // Eight tunnels fill their histories, one on each engine. Their beats stream in together and
    // wait in the park, so these first loads are setup and not judged.
    for (int t = 0; t < FIRST_TUNNELS; t++) begin
      add_job(t, FULL_LENGTH);
      tunnels.push_back(t);
    end
    send_jobs();
    wait_jobs_out(tunnels);

    // A ninth tunnel evicts one, and each evicted tunnel comes back, evicting the next. Each job
    // arrives alone, so every swap from here on is judged.
    measuring = 1;
    add_job(FIRST_TUNNELS, FULL_LENGTH);
    send_jobs();
    wait_jobs_out('{FIRST_TUNNELS});
    for (int s = 0; s < swap_count; s++) begin
      evicted = swaps[swaps.size() - 1].out_tunnel;
      add_job(evicted, SHORT_LENGTH);
      send_jobs();
      wait_jobs_out('{evicted});
    end
    repeat (20) @(posedge clk);
    report();
    $finish;
  end

  initial begin
    #(8ns * WATCHDOG);
    $fatal(1, "FAIL swap time: watchdog after %0d cycles, %0d swaps seen", WATCHDOG, swaps.size());
  end

  function automatic void report();
    int longest = -1;
    int longest_full = -1;
    int full = 0;
    int judged = 0;
    int failures = 0;
    foreach (swaps[i]) begin
      int time_taken = int'(swaps[i].first_beat - swaps[i].start);
      if (!swaps[i].judged) begin
        $display("note: setup load %0d of tunnel %0d on engine %0d, %0d cycles from %s (request +%0d, load done +%0d)",
                 i, swaps[i].in_tunnel, swaps[i].engine, time_taken, swaps[i].start_reason,
                 swaps[i].request - swaps[i].start, swaps[i].load_done - swaps[i].start);
        continue;
      end
      judged++;
      if (!swaps[i].done) begin
        $display("swap %0d to tunnel %0d on engine %0d: no first beat", i, swaps[i].in_tunnel, swaps[i].engine);
        failures++;
        continue;
      end
      $display("swap %0d: engine %0d, tunnel %0d (%0d bytes) in, %s out, %0d cycles from %s (request +%0d, load done +%0d)",
               i, swaps[i].engine, swaps[i].in_tunnel, swaps[i].in_length,
               swaps[i].outgoing ? $sformatf("tunnel %0d (%0d bytes)", swaps[i].out_tunnel, swaps[i].out_length) :
                                   "nothing", time_taken, swaps[i].start_reason, swaps[i].request - swaps[i].start,
               swaps[i].load_done - swaps[i].start);
      if (time_taken > longest)
        longest = time_taken;
      if (swaps[i].in_length == 2048 && swaps[i].out_length == 2048) begin
        full++;
        if (time_taken > longest_full)
          longest_full = time_taken;
      end
      if (time_taken > LIMIT)
        failures++;
    end
    if (full == 0) begin
      $display("no swap moved two full histories");
      failures++;
    end
    if (failures == 0)
      $display("PASS swap time: %0d swaps, longest %0d cycles, %0d with both histories full at most %0d (limit %0d)",
               judged, longest, full, longest_full, LIMIT);
    else
      $error("FAIL swap time: %0d of %0d swaps over %0d cycles or unfinished, longest %0d cycles", failures, judged,
             LIMIT, longest);
  endfunction
endmodule
