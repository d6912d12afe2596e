// Partition bench: core resets seen at the partition's own pins, checked against the reference model
`timescale 1ns/1ps

module lzs_part_tb;
  import lzs_pkg::*;
  import lzs_ref_pkg::*;

  localparam int E = ENGINES_PER_PART;
  localparam int LANE_CREDITS = IN_BUFFER_BEATS;

  // The heads sweep takes 256 cycles after a core reset, and no swap_start may come before it ends
  localparam int SWEEP_WAIT = 300;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real period_ns = 8.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #13.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Partition pins
  logic [E-1:0]    job_valid = '0;
  logic [64*E-1:0] job_data = '0;
  logic [4*E-1:0]  job_count = '0;
  logic [E-1:0]    job_first = '0;
  logic [E-1:0]    job_last = '0;
  logic [9*E-1:0]  job_tunnel = '0;
  logic [16*E-1:0] job_seq = '0;
  logic [2*E-1:0]  job_status = '0;
  logic [E-1:0]    job_credit;
  logic [E-1:0]    tok_valid;
  logic [64*E-1:0] tok_data;
  logic [E-1:0]    tok_last;
  logic [16*E-1:0] tok_bytes;
  logic [9*E-1:0]  tok_tunnel;
  logic [16*E-1:0] tok_seq;
  logic [2*E-1:0]  tok_status;
  logic [E-1:0]    tok_credit = '0;
  logic            swap_engine = 1'b0;
  logic            swap_start = 1'b0;
  logic [10:0]     swap_position = '0;
  logic [11:0]     swap_length = '0;
  logic            swap_write = 1'b0;
  logic [7:0]      swap_write_address = '0;
  logic [63:0]     swap_write_data = '0;
  logic            swap_read = 1'b0;
  logic [7:0]      swap_read_address = '0;
  logic            swap_read_valid;
  logic [63:0]     swap_read_data;
  logic            swap_done = 1'b0;
  logic            swap_error = 1'b0;
  logic            mbist_start = 1'b0;
  logic            mbist_done;
  logic [5:0]      mbist_fail;
  logic [7:0]      ring_out_data;
  logic            ring_out_frame;
  logic [7:0]      scan_out;

  lzs_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_count(job_count),
    .job_first(job_first),
    .job_last(job_last),
    .job_tunnel(job_tunnel),
    .job_seq(job_seq),
    .job_status(job_status),
    .job_credit(job_credit),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_last(tok_last),
    .tok_bytes(tok_bytes),
    .tok_tunnel(tok_tunnel),
    .tok_seq(tok_seq),
    .tok_status(tok_status),
    .tok_credit(tok_credit),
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
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .ring_in_data(8'h00),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .scan_mode(1'b0)
  );

  // Bench state
  lzs_ref_engine model[E];
  ref_word_t     expected[E][$];
  int            credits[E];
  int            beats_sent[E];
  int            words_checked[E];
  int            jobs_checked[E];
  int            reset_count = 0;
  int            lanes_sending = 0;
  int            edges_since_release = 0;
  bit            quiet = 1'b1;
  longint        cycle = 0;
  longint        cycle_limit = 20000;
  int            errors = 0;
  string         first_error = "";
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  string         test_name;

  function automatic void fail(input string text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [7:0] next_byte();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[7:0];
  endfunction

  // Literals mixed with copies from earlier in the job
  function automatic ref_bytes_t job_bytes(input int count);
    ref_bytes_t data;
    while (data.size() < count) begin
      if (data.size() > 16 && next_byte() < 8'd90) begin
        int distance = 1 + int'(next_byte()) % data.size();
        int length = 3 + int'(next_byte()) % 20;
        for (int k = 0; k < length && data.size() < count; k++)
          data.push_back(data[data.size() - distance]);
      end else begin
        data.push_back(next_byte());
      end
    end
    return data;
  endfunction

  // Outputs at their reset values while the core domain is in reset, that is from the pin's fall until the
  // synchronizer lets go at the second rising edge after the pin rises
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n)
      edges_since_release <= edges_since_release + 1;
    else
      edges_since_release <= 0;
    if (!rst_n || edges_since_release < 2) begin
      automatic string outputs = "";
      if (job_credit !== '0) outputs = {outputs, " job_credit"};
      if (tok_valid !== '0) outputs = {outputs, " tok_valid"};
      if ({tok_data, tok_last, tok_bytes, tok_tunnel, tok_seq, tok_status} !== '0) outputs = {outputs, " tok_fields"};
      if (swap_read_valid !== 1'b0) outputs = {outputs, " swap_read_valid"};
      if (swap_read_data !== '0) outputs = {outputs, " swap_read_data"};
      if (mbist_done !== 1'b0) outputs = {outputs, " mbist_done"};
      if (mbist_fail !== '0) outputs = {outputs, " mbist_fail"};
      if (outputs != "")
        fail($sformatf("not at the reset value while the core is in reset:%s", outputs));
    end
    if (quiet && (job_credit != '0 || tok_valid != '0 || swap_read_valid))
      fail($sformatf("output after a core reset with no work sent: job_credit %b tok_valid %b swap_read_valid %b",
                     job_credit, tok_valid, swap_read_valid));
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      end_run();
    end
  end

  // Lane credits, output words against the model, and a token credit for every word taken. The bench drives
  // every input at the falling edge, away from the edge at which the partition samples it.
  for (genvar e = 0; e < E; e++) begin : g_lane
    bit credit_due = 1'b0;

    always @(negedge clk) begin
      tok_credit[e] = credit_due;
      credit_due = 1'b0;
    end

    always @(posedge clk) begin
      if (rst_n && !quiet) begin
        if (job_credit[e]) begin
          credits[e]++;
          if (credits[e] > LANE_CREDITS)
            fail($sformatf("engine %0d returned more lane credits than beats were sent", e));
        end
        if (tok_valid[e]) begin
          check_word(e);
          credit_due = 1'b1;
        end
      end
    end
  end

  function automatic void check_word(input int e);
    ref_word_t want;
    ref_word_t got;
    got.data = tok_data[64 * e +: 64];
    got.last = tok_last[e];
    got.bytes = tok_bytes[16 * e +: 16];
    got.tunnel = tok_tunnel[9 * e +: 9];
    got.seq = tok_seq[16 * e +: 16];
    got.status = tok_status[2 * e +: 2];
    if (expected[e].size() == 0) begin
      fail($sformatf("engine %0d: word %016h with none expected", e, got.data));
      return;
    end
    want = expected[e].pop_front();
    if (got !== want)
      fail($sformatf("engine %0d word: data %016h bytes %0d last %0b tunnel %0d seq %0d status %0d, expected %016h %0d %0b %0d %0d %0d",
                     e, got.data, got.bytes, got.last, got.tunnel, got.seq, got.status, want.data, want.bytes,
                     want.last, want.tunnel, want.seq, want.status));
    words_checked[e]++;
    if (got.last)
      jobs_checked[e]++;
  endfunction

  // Load of an empty history, as the top does for a tunnel after a core reset
  task automatic load_empty(input int e);
    @(negedge clk);
    swap_engine = 1'(e);
    swap_start = 1'b1;
    swap_position = '0;
    swap_length = '0;
    model[e].load_start(0, 0);
    @(negedge clk);
    swap_start = 1'b0;
    repeat (2) @(negedge clk);
    swap_done = 1'b1;
    model[e].load_done(1'b0);
    @(negedge clk);
    swap_done = 1'b0;
  endtask

  // Lane driver; a core reset ends every job on its way
  task automatic send_beat(input int e, input int epoch, input logic [63:0] data, input int count, input bit first,
                           input bit last, input int tunnel, input int seq);
    while (credits[e] == 0 && epoch == reset_count)
      @(negedge clk);
    if (epoch != reset_count)
      return;
    job_valid[e] = 1'b1;
    job_data[64 * e +: 64] = data;
    job_count[4 * e +: 4] = 4'(count);
    job_first[e] = first;
    job_last[e] = last;
    job_tunnel[9 * e +: 9] = 9'(tunnel);
    job_seq[16 * e +: 16] = 16'(seq);
    job_status[2 * e +: 2] = REF_STATUS_DONE;
    credits[e]--;
    beats_sent[e]++;
    @(negedge clk);
    if (epoch != reset_count)
      return;
    job_valid[e] = 1'b0;
  endtask

  task automatic send_job(input int e, input int tunnel, input int seq, input ref_bytes_t data);
    int epoch = reset_count;
    int beats = (data.size() + 7) / 8;
    ref_word_t words[$];
    model[e].compress(data, 9'(tunnel), 16'(seq), REF_STATUS_DONE, words);
    foreach (words[i])
      expected[e].push_back(words[i]);
    for (int i = 0; i < beats && epoch == reset_count; i++) begin
      logic [63:0] value;
      int count;
      value = '0;
      count = 0;
      for (int k = 0; k < 8 && 8 * i + k < data.size(); k++) begin
        value[8 * k +: 8] = data[8 * i + k];
        count++;
      end
      send_beat(e, epoch, value, count, i == 0, i == beats - 1, tunnel, seq);
    end
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (waited < limit) begin
      bit busy = lanes_sending != 0;
      for (int e = 0; e < E; e++)
        busy |= expected[e].size() != 0 || credits[e] != LANE_CREDITS;
      if (!busy)
        return;
      @(posedge clk);
      waited++;
    end
    fail($sformatf("%s: words or lane credits still outstanding after %0d cycles", what, limit));
  endtask

  // Core reset at an odd phase. A one-beat job on each lane and a history read are offered from the fall of
  // the pin through the first rising edge after it rises. The partition must ignore them, because its
  // synchronizer still holds the reset at that edge.
  task automatic core_reset_with_commands(input int length);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    if (reset_count == 0)
      ring_rst_n = 1'b0;
    reset_count++;
    quiet = 1'b1;
    for (int e = 0; e < E; e++) begin
      model[e].reset();
      expected[e].delete();
      credits[e] = LANE_CREDITS;
    end
    job_valid = '1;
    job_first = '1;
    job_last = '1;
    for (int e = 0; e < E; e++) begin
      job_data[64 * e +: 64] = 64'h0706_0504_0302_0100 + 64'(e);
      job_count[4 * e +: 4] = 4'd8;
      job_tunnel[9 * e +: 9] = 9'(40 + e);
      job_seq[16 * e +: 16] = 16'(reset_count);
      job_status[2 * e +: 2] = REF_STATUS_DONE;
    end
    swap_engine = 1'b0;
    swap_read = 1'b1;
    swap_read_address = 8'd0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    job_valid = '0;
    swap_read = 1'b0;
  endtask

  // Nothing may come out until the bench sends work again
  task automatic hold_quiet(input int length);
    repeat (length) @(posedge clk);
    quiet = 1'b0;
  endtask

  task automatic load_and_run(input int first_tunnel, input int seq, input int length);
    for (int e = 0; e < E; e++)
      load_empty(e);
    for (int e = 0; e < E; e++) begin
      automatic int lane = e;
      automatic ref_bytes_t data = job_bytes(length);
      lanes_sending++;
      fork
        begin
          send_job(lane, first_tunnel + lane, seq, data);
          lanes_sending--;
        end
      join_none
    end
  endtask

  // Resets at the partition's pins: at start-up, and in the middle of a long job on both engines
  task automatic test_resets();
    int words_before[E];
    core_reset_with_commands(10);
    hold_quiet(SWEEP_WAIT);
    load_and_run(60, 1, 150);
    wait_drained(2000, "jobs after the first reset");

    words_before = words_checked;
    load_and_run(70, 2, 1200);
    repeat (60) @(posedge clk);
    for (int e = 0; e < E; e++)
      if (words_checked[e] == words_before[e])
        fail($sformatf("bench: engine %0d gave no words before the reset in mid-job", e));
    core_reset_with_commands(4);
    hold_quiet(SWEEP_WAIT);
    load_and_run(80, 3, 300);
    wait_drained(3000, "jobs after the reset in mid-job");
    for (int e = 0; e < E; e++)
      if (jobs_checked[e] != 2)
        fail($sformatf("engine %0d finished %0d jobs, expected 2", e, jobs_checked[e]));
  endtask

  initial begin
    for (int e = 0; e < E; e++) begin
      model[e] = new();
      credits[e] = LANE_CREDITS;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "resets";
    if (test_name == "resets")
      test_resets();
    else
      fail($sformatf("unknown test %s", test_name));
    repeat (20) @(posedge clk);
    end_run();
  end

  function automatic void end_run();
    $display("cycles %0d", cycle);
    for (int e = 0; e < E; e++)
      $display("engine %0d: %0d beats sent, %0d words and %0d jobs checked", e, beats_sent[e], words_checked[e],
               jobs_checked[e]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", first_error);
    $finish;
  endfunction

endmodule
