// Control ring of the top node and four partition nodes, driven by a ring master at ring_in and ring_out
module ring_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Core at 8 ns and ring at 40.6 ns, so the phases between them drift
  always #4 clk = ~clk;
  always #20.3 ring_clk = ~ring_clk;

  logic [7:0]  master_data = 8'd0;
  logic        master_frame = 1'b0;
  logic [7:0]  link_data [6];
  logic        link_frame [6];
  logic [7:0]  corrupted_data;

  logic        enable;
  logic [11:0] history_base;
  logic        mbist_start;
  logic        idle = 1'b1;
  logic        event_sequence = 1'b0;
  logic        event_rule = 1'b0;
  logic        event_axi = 1'b0;
  logic        mbist_done = 1'b0;
  logic [27:0] mbist_fail = 28'd0;

  logic [1:0]  engine_busy [4];
  logic [1:0]  job_done [4];
  logic        part_running [4];
  logic        part_done [4];
  logic [5:0]  part_fail [4];

  int          errors = 0;
  logic        inject = 1'b0;

  assign link_data[0] = master_data;
  assign link_frame[0] = master_frame;

  lzs_top_control u_top (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(link_data[0]),
    .ring_in_frame(link_frame[0]),
    .ring_out_data(link_data[1]),
    .ring_out_frame(link_frame[1]),
    .enable(enable),
    .history_base(history_base),
    .mbist_start(mbist_start),
    .idle(idle),
    .event_sequence(event_sequence),
    .event_rule(event_rule),
    .event_axi(event_axi),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // A broken link between P1 and P2 when +inject is given
  assign corrupted_data = link_data[3] ^ {7'd0, inject};

  for (genvar k = 0; k < 4; k++) begin : g_part
    lzs_part_control u_control (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in_data(k == 2 ? corrupted_data : link_data[k+1]),
      .ring_in_frame(link_frame[k+1]),
      .ring_out_data(link_data[k+2]),
      .ring_out_frame(link_frame[k+2]),
      .engine_busy(engine_busy[k]),
      .job_done(job_done[k]),
      .mbist_running(part_running[k]),
      .mbist_done(part_done[k]),
      .mbist_fail(part_fail[k])
    );
  end

  // Ring master
  logic [7:0] answer [4];
  int         answer_count = 0;
  int         answer_position = 4;

  always @(posedge ring_clk) begin
    if (link_frame[5]) begin
      answer[0] <= link_data[5];
      answer_position <= 1;
    end else if (answer_position < 4) begin
      answer[answer_position] <= link_data[5];
      answer_position <= answer_position + 1;
      if (answer_position == 3) begin
        answer_count <= answer_count + 1;
      end
    end
  end

  task automatic access(input int hop, input bit write, input logic [7:0] address, input logic [7:0] wdata,
                        output logic [7:0] rdata, output logic [7:0] status);
    int count_before;
    int waited;
    count_before = answer_count;
    @(negedge ring_clk);
    master_frame = 1'b1;
    master_data = {3'd0, write, 4'(hop)};
    @(negedge ring_clk);
    master_frame = 1'b0;
    master_data = address;
    @(negedge ring_clk);
    master_data = wdata;
    @(negedge ring_clk);
    master_data = 8'd0;
    @(negedge ring_clk);
    waited = 0;
    while (answer_count == count_before && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (answer_count == count_before) begin
      $error("no answer from hop %0d", hop);
      errors++;
    end
    if (answer[0][4] !== write || answer[1] !== address) begin
      $error("answer header %h address %h for hop %0d address %h", answer[0], answer[1], hop, address);
      errors++;
    end
    rdata = answer[2];
    status = answer[3];
  endtask

  task automatic write_register(input int hop, input logic [7:0] address, input logic [7:0] wdata);
    logic [7:0] rdata;
    logic [7:0] status;
    access(hop, 1'b1, address, wdata, rdata, status);
    if (status !== 8'h01) begin
      $error("write hop %0d address %h: status %h", hop, address, status);
      errors++;
    end
  endtask

  // Reads retry while the node asks for it
  task automatic read_register(input int hop, input logic [7:0] address, output logic [7:0] rdata);
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      access(hop, 1'b0, address, 8'd0, rdata, status);
      tries++;
    end while (status === 8'h05 && tries < 10);
    if (status !== 8'h01) begin
      $error("read hop %0d address %h: status %h", hop, address, status);
      errors++;
    end
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] rdata;
    read_register(hop, address, rdata);
    if (rdata !== expected) begin
      $error("%s: hop %0d address %h reads %h, expected %h", what, hop, address, rdata, expected);
      errors++;
    end
  endtask

  task automatic read_counter(input int hop, input logic [7:0] address, output int value);
    logic [7:0] low;
    logic [7:0] high;
    read_register(hop, address, low);
    read_register(hop, address + 8'd1, high);
    value = {high, low};
  endtask

  // Core events
  int sequence_events = 0;
  int rule_events = 0;
  int axi_events = 0;
  int job_events [4][2];
  int event_mode = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      engine_busy[k] = 2'd0;
      job_done[k] = 2'd0;
      part_running[k] = 1'b0;
      part_done[k] = 1'b0;
      part_fail[k] = 6'd0;
      job_events[k][0] = 0;
      job_events[k][1] = 0;
    end
  end

  // Mode 1: every cycle; mode 2: random
  always @(posedge clk) begin
    logic pulse_sequence;
    logic pulse_rule;
    logic pulse_axi;
    pulse_sequence = (event_mode == 1) || (event_mode == 2 && $urandom_range(3) == 0);
    pulse_rule = (event_mode == 2 && $urandom_range(1) == 0);
    pulse_axi = (event_mode == 1) || (event_mode == 2 && $urandom_range(7) == 0);
    event_sequence <= pulse_sequence;
    event_rule <= pulse_rule;
    event_axi <= pulse_axi;
    sequence_events <= sequence_events + int'(pulse_sequence);
    rule_events <= rule_events + int'(pulse_rule);
    axi_events <= axi_events + int'(pulse_axi);
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 2; e++) begin
        logic pulse;
        pulse = (event_mode == 1) || (event_mode == 2 && $urandom_range(4) == 0);
        job_done[k][e] <= pulse;
        job_events[k][e] <= job_events[k][e] + int'(pulse);
      end
    end
  end

  // MBIST of the levels: done falls after a start and rises 1,000 cycles later
  int mbist_starts = 0;
  logic [27:0] fail_pattern = 28'h9a5c3e1;

  always @(posedge clk) begin
    if (mbist_start) begin
      mbist_starts <= mbist_starts + 1;
      fork
        begin
          repeat (3) @(posedge clk);
          mbist_done <= 1'b0;
          mbist_fail <= 28'd0;
          repeat (1000) @(posedge clk);
          mbist_done <= 1'b1;
          mbist_fail <= fail_pattern;
        end
      join_none
    end
  end

  // Configuration must hold through a ring reset
  logic watch_config = 1'b0;
  logic [12:0] watched_config;

  always @(posedge clk) begin
    if (watch_config && {enable, history_base} !== watched_config) begin
      $error("configuration changed to %b %h during a ring reset", enable, history_base);
      errors++;
    end
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic check_counters(input string what);
    int value;
    read_counter(0, 8'h10, value);
    if (value != sequence_events) begin
      $error("%s: sequence counter %0d, events %0d", what, value, sequence_events);
      errors++;
    end
    read_counter(0, 8'h12, value);
    if (value != rule_events) begin
      $error("%s: rule counter %0d, events %0d", what, value, rule_events);
      errors++;
    end
    read_counter(0, 8'h14, value);
    if (value != axi_events) begin
      $error("%s: AXI counter %0d, events %0d", what, value, axi_events);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 2; e++) begin
        read_counter(k + 1, 8'h10 + 8'(2 * e), value);
        if (value != job_events[k][e]) begin
          $error("%s: P%0d engine %0d jobs %0d, events %0d", what, k, e, value, job_events[k][e]);
          errors++;
        end
      end
    end
  endtask

  task automatic clear_counters();
    write_register(0, 8'h10, 8'd0);
    write_register(0, 8'h12, 8'd0);
    write_register(0, 8'h14, 8'd0);
    for (int k = 0; k < 4; k++) begin
      write_register(k + 1, 8'h10, 8'd0);
      write_register(k + 1, 8'h12, 8'd0);
    end
    sequence_events = 0;
    rule_events = 0;
    axi_events = 0;
    for (int k = 0; k < 4; k++) begin
      job_events[k][0] = 0;
      job_events[k][1] = 0;
    end
  endtask

  // A write frame without waiting for its answer
  task automatic send_write(input int hop, input logic [7:0] address, input logic [7:0] wdata);
    @(negedge ring_clk);
    master_frame = 1'b1;
    master_data = {3'd0, 1'b1, 4'(hop)};
    @(negedge ring_clk);
    master_frame = 1'b0;
    master_data = address;
    @(negedge ring_clk);
    master_data = wdata;
    @(negedge ring_clk);
    master_data = 8'd0;
  endtask

  // Ring reset while the core takes a BASE_LOW write
  // With early 0 the reset falls 3 ns before the core's edge that takes the word, with early 1 a core cycle
  // sooner, while only the synchronizer's first stage holds the request.
  task automatic ring_reset_at_take(input int early);
    logic [12:0] previous;
    write_register(0, 8'h02, 8'h5a);
    wait_ring(15);
    previous = {enable, history_base};
    fork
      send_write(0, 8'h02, 8'ha5);
      begin
        do begin
          @(negedge clk);
        end while (!(u_top.u_exchange.request_bit === 1'b1 && u_top.u_exchange.request_word[15] === 1'b1 &&
                     (early == 0 ? u_top.u_exchange.core_request === 1'b1 :
                      u_top.u_exchange.u_request_sync.first === 1'b1 && u_top.u_exchange.request_core === 1'b0)));
        #1;
        ring_rst_n = 1'b0;
      end
    join
    wait_ring(3);
    ring_rst_n = 1'b1;
    wait_ring(15);
    if ({enable, history_base} !== {previous[12:8], 8'ha5}) begin
      $error("ring reset %0d core cycles before the take: configuration %b %h, expected %b %h", early, enable,
             history_base, previous[12], {previous[11:8], 8'ha5});
      errors++;
    end
    expect_register(0, 8'h02, 8'ha5, "base low after a ring reset at the take");
  endtask

  // Core reset 3 ns before the ring's edge that takes a result, and reads of that result during the reset
  task automatic core_reset_at_take(input int hop);
    logic [7:0] rdata;
    do begin
      @(negedge ring_clk);
    end while (!(hop == 0 ? u_top.u_exchange.request_bit === 1'b1 && u_top.u_exchange.acknowledge_ring === 1'b1 :
                 g_part[0].u_control.u_snapshot.request_bit === 1'b1 &&
                 g_part[0].u_control.u_snapshot.acknowledge_ring === 1'b1));
    #17.3;
    rst_n = 1'b0;
    if (hop == 0) begin
      read_register(0, 8'h04, rdata);
      if ((rdata & 8'h21) !== 8'h21) begin
        $error("top status %h during a core reset at the ring's take, expected idle and fail set", rdata);
        errors++;
      end
      expect_register(0, 8'h08, fail_pattern[7:0], "fail 0 during a core reset at the ring's take");
    end else begin
      expect_register(1, 8'h04, 8'h10, "P0 status during a core reset at the ring's take");
      expect_register(1, 8'h08, 8'h21, "P0 fail during a core reset at the ring's take");
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(15);
  endtask

  logic [7:0] rdata;
  logic [7:0] status;
  int         value;
  int         starts_before;

  initial begin
    inject = $test$plusargs("inject");
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // An access in the first ring cycle after reset
    access(0, 1'b0, 8'h00, 8'd0, rdata, status);
    if (rdata !== 8'h54 || status !== 8'h01) begin
      $error("first access after reset: %h %h", rdata, status);
      errors++;
    end

    // Node kinds by hop, and no node beyond the fourth partition
    for (int hop = 1; hop <= 4; hop++) begin
      expect_register(hop, 8'h00, 8'h50, "partition id");
    end
    access(5, 1'b0, 8'h00, 8'd0, rdata, status);
    if (status !== 8'h00) begin
      $error("hop 5 answered: status %h", status);
      errors++;
    end
    access(2, 1'b0, 8'h77, 8'd0, rdata, status);
    if (status !== 8'h03) begin
      $error("undefined address: status %h", status);
      errors++;
    end
    access(0, 1'b1, 8'h00, 8'h12, rdata, status);
    if (status !== 8'h03) begin
      $error("write to the id: status %h", status);
      errors++;
    end

    // Each node keeps its own scratch
    for (int hop = 0; hop <= 4; hop++) begin
      write_register(hop, 8'h1f, 8'(8'h30 + hop));
    end
    for (int hop = 0; hop <= 4; hop++) begin
      expect_register(hop, 8'h1f, 8'(8'h30 + hop), "scratch");
    end

    // Each partition reports its own status
    for (int k = 0; k < 4; k++) begin
      engine_busy[k] = 2'(k);
      part_running[k] = k[0];
      part_done[k] = k[1];
      part_fail[k] = 6'(6'h21 + k);
    end
    wait_ring(20);
    for (int k = 0; k < 4; k++) begin
      expect_register(k + 1, 8'h04, {3'd0, 1'b1, 1'(k >> 1), 1'(k & 1), 2'(k)}, "partition status");
      expect_register(k + 1, 8'h08, 8'(8'h21 + k), "partition fail");
    end

    // Configuration reaches the core and reads back
    write_register(0, 8'h02, 8'hab);
    write_register(0, 8'h03, 8'h0c);
    write_register(0, 8'h01, 8'h01);
    wait_ring(15);
    if (enable !== 1'b1 || history_base !== 12'hcab) begin
      $error("core configuration %b %h", enable, history_base);
      errors++;
    end
    expect_register(0, 8'h01, 8'h01, "control");
    expect_register(0, 8'h02, 8'hab, "base low");
    expect_register(0, 8'h03, 8'h0c, "base high");
    expect_register(0, 8'h04, 8'h03, "top status enabled and idle");

    // Counters at the highest event rate, then random
    clear_counters();
    event_mode = 1;
    wait_ring(50);
    event_mode = 0;
    wait_ring(10);
    check_counters("every cycle");
    clear_counters();
    event_mode = 2;
    wait_ring(200);
    event_mode = 0;
    wait_ring(10);
    check_counters("random");

    // MBIST start refused while enabled, then while busy, then accepted
    starts_before = mbist_starts;
    write_register(0, 8'h05, 8'h01);
    wait_ring(15);
    expect_register(0, 8'h04, 8'h13, "refused while enabled");
    write_register(0, 8'h01, 8'h00);
    idle = 1'b0;
    write_register(0, 8'h04, 8'h10);
    write_register(0, 8'h05, 8'h01);
    wait_ring(15);
    expect_register(0, 8'h04, 8'h10, "refused while busy");
    if (mbist_starts != starts_before) begin
      $error("refused start pulsed mbist_start");
      errors++;
    end
    idle = 1'b1;
    write_register(0, 8'h05, 8'h01);
    wait_ring(15);
    if (mbist_starts != starts_before + 1) begin
      $error("accepted start pulsed %0d times", mbist_starts - starts_before);
      errors++;
    end
    expect_register(0, 8'h04, 8'h05, "running");
    write_register(0, 8'h01, 8'h01);
    wait_ring(15);
    if (enable !== 1'b0) begin
      $error("enable went out during MBIST");
      errors++;
    end
    wait_ring(200);
    expect_register(0, 8'h04, 8'h2b, "done with fails");
    if (enable !== 1'b1) begin
      $error("enable did not return after MBIST");
      errors++;
    end
    expect_register(0, 8'h08, fail_pattern[7:0], "fail 0");
    expect_register(0, 8'h09, fail_pattern[15:8], "fail 1");
    expect_register(0, 8'h0a, fail_pattern[23:16], "fail 2");
    expect_register(0, 8'h0b, {4'd0, fail_pattern[27:24]}, "fail 3");

    // Ring reset alone in mid-traffic: configuration holds, counters restart at zero
    clear_counters();
    event_mode = 2;
    wait_ring(20);
    watched_config = {enable, history_base};
    watch_config = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(3);
    event_mode = 0;
    wait_ring(3);
    sequence_events = 0;
    rule_events = 0;
    axi_events = 0;
    for (int k = 0; k < 4; k++) begin
      job_events[k][0] = 0;
      job_events[k][1] = 0;
    end
    ring_rst_n = 1'b1;
    access(0, 1'b0, 8'h01, 8'd0, rdata, status);
    if (status !== 8'h05) begin
      $error("control read in the first cycle after a ring reset: status %h", status);
      errors++;
    end
    expect_register(0, 8'h01, 8'h01, "control after ring reset");
    expect_register(0, 8'h02, 8'hab, "base after ring reset");
    expect_register(0, 8'h1f, 8'h00, "scratch after ring reset");
    event_mode = 2;
    wait_ring(100);
    event_mode = 0;
    wait_ring(10);
    check_counters("after ring reset");
    watch_config = 1'b0;

    // Core reset alone: configuration clears, counters hold, the ring keeps serving
    write_register(3, 8'h1f, 8'h5a);
    event_mode = 2;
    wait_ring(20);
    event_mode = 0;
    wait_ring(10);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (enable !== 1'b0 || history_base !== 12'd0) begin
      $error("core reset left configuration %b %h", enable, history_base);
      errors++;
    end
    expect_register(3, 8'h1f, 8'h5a, "scratch during core reset");
    wait_ring(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(15);
    expect_register(0, 8'h01, 8'h00, "control after core reset");
    expect_register(0, 8'h02, 8'h00, "base after core reset");
    check_counters("after core reset");

    // Core reset in mid-traffic: events of the last 25 core cycles before it may be lost, none is added
    clear_counters();
    event_mode = 1;
    wait_ring(20);
    @(negedge clk);
    rst_n = 1'b0;
    event_mode = 0;
    wait_ring(5);
    rst_n = 1'b1;
    wait_ring(15);
    read_counter(0, 8'h10, value);
    if (value > sequence_events || value + 25 < sequence_events) begin
      $error("sequence counter %0d after a core reset in traffic, events %0d", value, sequence_events);
      errors++;
    end
    read_counter(3, 8'h12, value);
    if (value > job_events[2][1] || value + 25 < job_events[2][1]) begin
      $error("job counter %0d after a core reset in traffic, events %0d", value, job_events[2][1]);
      errors++;
    end

    // A write in the first ring cycle after a core reset ends
    @(negedge ring_clk);
    rst_n = 1'b0;
    wait_ring(3);
    fork
      begin
        @(negedge ring_clk);
        rst_n = 1'b1;
      end
      write_register(0, 8'h01, 8'h01);
    join
    wait_ring(15);
    if (enable !== 1'b1) begin
      $error("write at the end of a core reset was lost");
      errors++;
    end

    // Either reset alone while the other side takes an exchange word
    ring_reset_at_take(0);
    ring_reset_at_take(1);
    core_reset_at_take(0);
    core_reset_at_take(1);

    if (errors == 0) begin
      $display("ring_tb PASS");
    end else begin
      $display("ring_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
