// Engine-level checks of lzs_part against the reference model: output words, token latency and rate
module lzs_engine_tb;
  import lzs_pkg::*;
  import lzs_ref_pkg::*;

  localparam int E = ENGINES_PER_PART;
  localparam int JOB_CREDITS = IN_BUFFER_BEATS;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #4 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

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
    .mbist_start(1'b0),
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

  // Engine token registers, read where the packer reads them
  logic [E-1:0]  probe_valid;
  logic [1:0]    probe_kind[E];
  logic [10:0]   probe_offset[E];
  logic [13:0]   probe_length[E];
  logic [7:0]    probe_literal[E];

  for (genvar e = 0; e < E; e++) begin : g_probe
    assign probe_valid[e] = dut.g_engine[e].u_engine.token_valid;
    assign probe_kind[e] = 2'(dut.g_engine[e].u_engine.token_kind);
    assign probe_offset[e] = dut.g_engine[e].u_engine.token_offset;
    assign probe_length[e] = dut.g_engine[e].u_engine.token_length;
    assign probe_literal[e] = dut.g_engine[e].u_engine.token_literal;
  end

  // Settings
  int latency_bound = 13;
  int pace = 0;
  int job_gap = 0;
  int stall = 0;
  real min_rate = 0.0;
  int max_job_overhead = -1;
  int verbose = 0;
  int jitter = 0;
  longint timeout_cycles = 3000000;
  string case_file[E];
  string test_name = "cases";

  // Cycle n is the period after the n-th rising edge; monitors sample at the edge that ends it
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Expected tokens: the job byte that ends each one, as a lane beat number and a byte in it
  typedef struct {
    ref_token_t token;
    int         beat;
    int         job;
  } expected_token_t;

  typedef struct {
    ref_word_t word;
    int        job;
  } expected_word_t;

  lzs_ref_engine   model[E];
  expected_word_t  expected_words[E][$];
  expected_token_t expected_tokens[E][$];
  longint          beat_cycle[E][int];
  int              beats_sent[E];
  int              beats_seen[E];
  int              credits_returned[E];
  int              words_checked[E];
  int              tokens_checked[E];
  int              jobs_sent[E];
  int              job_bytes[E][int];
  longint          job_end_cycle[E][int];
  int              bytes_sent[E];
  longint          first_beat_cycle[E];
  longint          last_end_cycle[E];
  bit              finished[E];
  logic [63:0]     readback_data[$];
  longint          read_issue_cycle[$];
  int              read_latency_min = 1000;
  int              read_latency_max = -1;

  int     errors = 0;
  int     word_errors[E];
  int     token_errors[E];
  int     readback_errors[E];
  int     readbacks[E];
  int     latency_max = -1;
  int     latency_count = 0;
  int     latency_over = 0;
  int     latency_histogram[32];
  int     overhead_max[E];
  int     failures = 0;
  int     checks = 0;

  semaphore swap_lock = new(1);

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Word monitor and token credits
  int credit_queue[E][$];

  for (genvar e = 0; e < E; e++) begin : g_lane
    always @(posedge clk) begin
      if (rst_n) begin
        if (job_valid[e]) begin
          beat_cycle[e][beats_seen[e]] = cycle;
          if (beats_seen[e] == 0) first_beat_cycle[e] = cycle;
          beats_seen[e]++;
        end
        if (job_credit[e]) credits_returned[e]++;
        if (tok_valid[e]) begin
          check_word(e);
          credit_queue[e].push_back(stall ? $urandom_range(1, 12) : 1);
        end
        if (probe_valid[e]) check_token(e);
      end
    end

    always @(posedge clk) begin
      tok_credit[e] <= 1'b0;
      for (int i = 0; i < credit_queue[e].size(); i++) credit_queue[e][i]--;
      if (credit_queue[e].size() != 0 && credit_queue[e][0] <= 0) begin
        void'(credit_queue[e].pop_front());
        tok_credit[e] <= 1'b1;
      end
    end
  end

  function automatic void check_word(input int e);
    expected_word_t want;
    ref_word_t got;
    got.data = tok_data[64 * e +: 64];
    got.last = tok_last[e];
    got.bytes = tok_bytes[16 * e +: 16];
    got.tunnel = tok_tunnel[9 * e +: 9];
    got.seq = tok_seq[16 * e +: 16];
    got.status = tok_status[2 * e +: 2];
    if (expected_words[e].size() == 0) begin
      word_errors[e]++;
      fail($sformatf("engine %0d: word %016h with none expected", e, got.data));
      return;
    end
    want = expected_words[e].pop_front();
    if (got !== want.word) begin
      word_errors[e]++;
      fail($sformatf("engine %0d job %0d word: data %016h bytes %0d last %0b tunnel %0d seq %0d status %0d, expected %016h %0d %0b %0d %0d %0d",
                     e, want.job, got.data, got.bytes, got.last, got.tunnel, got.seq, got.status, want.word.data,
                     want.word.bytes, want.word.last, want.word.tunnel, want.word.seq, want.word.status));
    end
    words_checked[e]++;
  endfunction

  function automatic void check_token(input int e);
    expected_token_t want;
    int latency;
    longint arrival;
    if (expected_tokens[e].size() == 0) begin
      token_errors[e]++;
      fail($sformatf("engine %0d: token kind %0d with none expected", e, probe_kind[e]));
      return;
    end
    want = expected_tokens[e].pop_front();
    if (probe_kind[e] != 2'(want.token.kind)
        || (want.token.kind == REF_TOKEN_LITERAL && probe_literal[e] != want.token.literal)
        || (want.token.kind == REF_TOKEN_MATCH
            && (int'(probe_offset[e]) != want.token.offset || int'(probe_length[e]) != want.token.length))) begin
      token_errors[e]++;
      fail($sformatf("engine %0d job %0d token: kind %0d offset %0d length %0d literal %02h, expected %0d %0d %0d %02h",
                     e, want.job, probe_kind[e], probe_offset[e], probe_length[e], probe_literal[e],
                     want.token.kind, want.token.offset, want.token.length, want.token.literal));
    end
    tokens_checked[e]++;

    if (want.token.kind == REF_TOKEN_END) begin
      job_end_cycle[e][want.job] = cycle;
      last_end_cycle[e] = cycle;
      return;
    end

    // Pin cycle of the beat is top cycle 2, so the beat was accepted at the top two cycles earlier
    arrival = beat_cycle[e][want.beat] - 2 + (want.token.last_byte % 8);
    latency = int'(cycle - arrival);
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency > latency_bound) latency_over++;
    latency_histogram[latency < 31 ? (latency < 0 ? 0 : latency) : 31]++;
  endfunction

  // Lane driver
  task automatic wait_idle(input int e);
    while (expected_words[e].size() != 0 || credits_returned[e] != beats_sent[e]) @(posedge clk);
  endtask

  task automatic send_beat(input int e, input logic [63:0] data, input int count, input bit first, input bit last,
                           input int tunnel, input int seq, input int status);
    while (beats_sent[e] - credits_returned[e] >= JOB_CREDITS) @(posedge clk);
    job_valid[e] <= 1'b1;
    job_data[64 * e +: 64] <= data;
    job_count[4 * e +: 4] <= 4'(count);
    job_first[e] <= first;
    job_last[e] <= last;
    job_tunnel[9 * e +: 9] <= 9'(tunnel);
    job_seq[16 * e +: 16] <= 16'(seq);
    job_status[2 * e +: 2] <= 2'(status);
    beats_sent[e]++;
    @(posedge clk);
    job_valid[e] <= 1'b0;
  endtask

  task automatic run_case(input int e, input string path);
    int file;
    string line;
    string word;
    int a;
    int b;
    int c;
    logic [63:0] value;
    logic [7:0] data[$];
    ref_word_t words[$];
    int line_number;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("engine %0d: cannot open %s", e, path));
      finished[e] = 1'b1;
      return;
    end

    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      void'($sscanf(line, "%s", word));

      if (word == "load") begin
        void'($sscanf(line, "%s %d %d", word, a, b));
        wait_idle(e);
        swap_lock.get(1);
        @(posedge clk);
        swap_engine <= 1'(e);
        swap_start <= 1'b1;
        swap_position <= 11'(a);
        swap_length <= 12'(b);
        model[e].load_start(a, b);
        @(posedge clk);
        swap_start <= 1'b0;
      end else if (word == "word") begin
        void'($sscanf(line, "%s %d %h", word, a, value));
        swap_write <= 1'b1;
        swap_write_address <= 8'(a);
        swap_write_data <= value;
        model[e].load_word(a, value);
        @(posedge clk);
        swap_write <= 1'b0;
      end else if (word == "done") begin
        void'($sscanf(line, "%s %d", word, a));
        swap_done <= 1'b1;
        swap_error <= 1'(a);
        model[e].load_done(1'(a));
        @(posedge clk);
        swap_done <= 1'b0;
        swap_error <= 1'b0;
        swap_lock.put(1);
      end else if (word == "job") begin
        void'($sscanf(line, "%s %d %d %d", word, a, b, c));
        data.delete();
        for (int i = 0; i < (c + 7) / 8; i++) begin
          string beat_line;
          string beat_word;
          void'($fgets(beat_line, file));
          line_number++;
          void'($sscanf(beat_line, "%s %h", beat_word, value));
          for (int k = 0; k < 8 && 8 * i + k < c; k++) data.push_back(value[8 * k +: 8]);
        end
        queue_job(e, a, b, data);
        send_job(e, a, b, data);
      end else if (word == "record") begin
        void'($sscanf(line, "%s %d %d %d", word, a, b, c));
        words.delete();
        model[e].record(9'(a), 16'(b), 2'(c), words);
        foreach (words[i]) expected_words[e].push_back('{word: words[i], job: jobs_sent[e]});
        jobs_sent[e]++;
        send_beat(e, 64'h0, 0, 1'b1, 1'b1, a, b, c);
      end else if (word == "idle") begin
        void'($sscanf(line, "%s %d", word, a));
        repeat (a) @(posedge clk);
      end else if (word == "readback") begin
        readback(e);
      end else if (word == "exchange") begin
        void'($sscanf(line, "%s %d %d", word, a, b));
        exchange(e, file, a, b);
      end else begin
        fail($sformatf("%s:%0d: unknown line %s", path, line_number, line));
      end
    end
    $fclose(file);
    wait_idle(e);
    finished[e] = 1'b1;
  endtask

  function automatic void queue_job(input int e, input int tunnel, input int seq, input logic [7:0] data[$]);
    ref_word_t words[$];
    model[e].compress(data, 9'(tunnel), 16'(seq), REF_STATUS_DONE, words);
    foreach (words[i]) expected_words[e].push_back('{word: words[i], job: jobs_sent[e]});
    foreach (model[e].tokens[i]) begin
      expected_token_t entry;
      entry.token = model[e].tokens[i];
      entry.job = jobs_sent[e];
      entry.beat = beats_sent[e] + (entry.token.last_byte < 0 ? 0 : entry.token.last_byte / 8);
      expected_tokens[e].push_back(entry);
    end
    job_bytes[e][jobs_sent[e]] = data.size();
    bytes_sent[e] += data.size();
    jobs_sent[e]++;
  endfunction

  task automatic send_job(input int e, input int tunnel, input int seq, input logic [7:0] data[$]);
    int beats;
    beats = (data.size() + 7) / 8;
    for (int i = 0; i < beats; i++) begin
      logic [63:0] value;
      int count;
      value = '0;
      count = 0;
      for (int k = 0; k < 8 && 8 * i + k < data.size(); k++) begin
        value[8 * k +: 8] = data[8 * i + k];
        count++;
      end
      send_beat(e, value, count, i == 0, i == beats - 1, tunnel, seq, 0);
      // Paced lanes give the engine one byte a cycle, so no byte waits for an earlier one
      if (pace) repeat (count - 1) @(posedge clk);
      if (jitter > 0) repeat ($urandom_range(0, jitter)) @(posedge clk);
    end
    if (job_gap > 0) repeat (job_gap) @(posedge clk);
  endtask

  // Read-out of the outgoing history while the incoming one loads, as the swap unit does it: reads in the
  // load's word order first, one a cycle, and each write two cycles after the read of its word
  task automatic exchange(input int e, input int file, input int position, input int length);
    lzs_ref_engine previous;
    int write_addresses[$];
    logic [63:0] write_data[$];
    int read_addresses[$];
    bit listed[256];
    string line;
    string word;
    int address;
    int error;
    logic [63:0] value;

    forever begin
      void'($fgets(line, file));
      void'($sscanf(line, "%s", word));
      if (word == "word") begin
        void'($sscanf(line, "%s %d %h", word, address, value));
        write_addresses.push_back(address);
        write_data.push_back(value);
      end else begin
        void'($sscanf(line, "%s %d", word, error));
        break;
      end
    end
    if (word != "done") fail($sformatf("engine %0d: exchange without done", e));

    foreach (listed[i]) listed[i] = 1'b0;
    foreach (write_addresses[i]) begin
      read_addresses.push_back(write_addresses[i]);
      listed[write_addresses[i]] = 1'b1;
    end
    for (int w = 0; w < 256; w++) if (!listed[w]) read_addresses.push_back(w);

    wait_idle(e);
    swap_lock.get(1);
    previous = new();
    previous.history = model[e].history;
    previous.position = model[e].position;
    previous.length = model[e].length;
    readback_data.delete();

    @(posedge clk);
    swap_engine <= 1'(e);
    swap_start <= 1'b1;
    swap_position <= 11'(position);
    swap_length <= 12'(length);
    model[e].load_start(position, length);
    @(posedge clk);
    swap_start <= 1'b0;
    @(posedge clk);
    for (int i = 0; i < read_addresses.size() + 2; i++) begin
      swap_read <= i < read_addresses.size();
      if (i < read_addresses.size()) swap_read_address <= 8'(read_addresses[i]);
      swap_write <= i >= 2 && i - 2 < write_addresses.size();
      if (i >= 2 && i - 2 < write_addresses.size()) begin
        swap_write_address <= 8'(write_addresses[i - 2]);
        swap_write_data <= write_data[i - 2];
        model[e].load_word(write_addresses[i - 2], write_data[i - 2]);
      end
      @(posedge clk);
    end
    swap_read <= 1'b0;
    swap_write <= 1'b0;
    for (int i = read_addresses.size(); i < write_addresses.size() + 2; i++) begin
      swap_write <= 1'b1;
      swap_write_address <= 8'(write_addresses[i - 2]);
      swap_write_data <= write_data[i - 2];
      model[e].load_word(write_addresses[i - 2], write_data[i - 2]);
      @(posedge clk);
    end
    swap_write <= 1'b0;
    swap_done <= 1'b1;
    swap_error <= 1'(error);
    model[e].load_done(1'(error));
    @(posedge clk);
    swap_done <= 1'b0;
    swap_error <= 1'b0;
    repeat (8) @(posedge clk);

    readbacks[e]++;
    if (readback_data.size() != read_addresses.size()) begin
      readback_errors[e]++;
      fail($sformatf("engine %0d: %0d read words for %0d reads", e, readback_data.size(), read_addresses.size()));
    end else begin
      foreach (read_addresses[i]) begin
        logic [63:0] want;
        want = previous.read_word(read_addresses[i]);
        for (int k = 0; k < 8; k++) begin
          if (previous.in_valid_history(8 * read_addresses[i] + k)
              && readback_data[i][8 * k +: 8] !== want[8 * k +: 8]) begin
            readback_errors[e]++;
            fail($sformatf("engine %0d: outgoing history byte %0d is %02h, expected %02h", e,
                           8 * read_addresses[i] + k, readback_data[i][8 * k +: 8], want[8 * k +: 8]));
          end
        end
      end
    end
    swap_lock.put(1);
  endtask

  // Outgoing history through port B, checked in the valid range
  task automatic readback(input int e);
    logic [63:0] want;
    wait_idle(e);
    swap_lock.get(1);
    readback_data.delete();
    for (int w = 0; w < 256; w++) begin
      @(posedge clk);
      swap_engine <= 1'(e);
      swap_read <= 1'b1;
      swap_read_address <= 8'(w);
    end
    @(posedge clk);
    swap_read <= 1'b0;
    repeat (8) @(posedge clk);
    readbacks[e]++;
    if (readback_data.size() != 256) begin
      readback_errors[e]++;
      fail($sformatf("engine %0d: %0d read words for 256 reads", e, readback_data.size()));
    end else begin
      for (int w = 0; w < 256; w++) begin
        want = model[e].read_word(w);
        for (int k = 0; k < 8; k++) begin
          if (model[e].in_valid_history(8 * w + k) && readback_data[w][8 * k +: 8] !== want[8 * k +: 8]) begin
            readback_errors[e]++;
            fail($sformatf("engine %0d: history byte %0d is %02h, expected %02h", e, 8 * w + k,
                           readback_data[w][8 * k +: 8], want[8 * k +: 8]));
          end
        end
      end
    end
    swap_lock.put(1);
  endtask

  always @(posedge clk) begin
    if (swap_read) read_issue_cycle.push_back(cycle);
    if (swap_read_valid) begin
      int latency;
      readback_data.push_back(swap_read_data);
      latency = read_issue_cycle.size() != 0 ? int'(cycle - read_issue_cycle.pop_front()) : -1;
      if (latency < read_latency_min) read_latency_min = latency;
      if (latency > read_latency_max) read_latency_max = latency;
    end
  end

  function automatic void report(input string name, input bit pass, input string figures);
    checks++;
    if (!pass) failures++;
    $display("%s %s: %s", pass ? "PASS" : "FAIL", name, figures);
  endfunction

  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
    void'($value$plusargs("latency_bound=%d", latency_bound));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("job_gap=%d", job_gap));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("max_job_overhead=%d", max_job_overhead));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    if ($value$plusargs("min_rate=%s", text)) min_rate = text.atoreal();
    for (int e = 0; e < E; e++) begin
      model[e] = new();
      case_file[e] = "";
      overhead_max[e] = 0;
    end
    void'($value$plusargs("case0=%s", case_file[0]));
    if (E > 1) void'($value$plusargs("case1=%s", case_file[1]));

    // Reset, then the engines' heads sweep
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (600) @(posedge clk);

    for (int e = 0; e < E; e++) begin
      automatic int lane = e;
      if (case_file[lane] == "") begin
        finished[lane] = 1'b1;
      end else begin
        fork
          run_case(lane, case_file[lane]);
        join_none
      end
    end

    while (!(finished.and() || cycle > timeout_cycles)) @(posedge clk);
    repeat (50) @(posedge clk);
    finish_run();
  end

  function automatic void finish_run();
    bit lanes_done;
    string figures;
    string text;

    lanes_done = 1'b1;
    for (int e = 0; e < E; e++) lanes_done &= finished[e];
    report("run completes", lanes_done, $sformatf("cycle %0d, timeout %0d", cycle, timeout_cycles));

    for (int e = 0; e < E; e++) begin
      if (case_file[e] == "") continue;
      report($sformatf("engine %0d output words against the model", e),
             word_errors[e] == 0 && expected_words[e].size() == 0 && words_checked[e] > 0,
             $sformatf("%s, %0d jobs, %0d words checked, %0d wrong, %0d missing", case_file[e], jobs_sent[e],
                       words_checked[e], word_errors[e], expected_words[e].size()));
      report($sformatf("engine %0d tokens against the model", e),
             token_errors[e] == 0 && expected_tokens[e].size() == 0 && tokens_checked[e] > 0,
             $sformatf("%0d tokens checked, %0d wrong, %0d missing", tokens_checked[e], token_errors[e],
                       expected_tokens[e].size()));
      if (readbacks[e] != 0) begin
        report($sformatf("engine %0d history read back through port B", e), readback_errors[e] == 0,
               $sformatf("%0d read-backs, %0d wrong bytes", readbacks[e], readback_errors[e]));
      end
      $display("engine %0d loads %0d, sweeps %0d, heads rebuilt %0d, rebuild writes given way %0d", e,
               model[e].loads, model[e].sweeps, model[e].rebuild_writes, model[e].rebuild_suppressed);
      $display("engine %0d candidates %0d (aliased past 2 KB %0d, failing the byte check %0d), matches %0d (offset 128 or more %0d, length 23 or more %0d)",
               e, model[e].candidates, model[e].aliased_candidates, model[e].false_candidates, model[e].match_count,
               model[e].long_offsets, model[e].long_lengths);
    end
    if (read_latency_max >= 0) begin
      report("swap read latency fixed", read_latency_min == read_latency_max && read_latency_min > 0,
             $sformatf("swap_read to swap_read_valid %0d to %0d cycles", read_latency_min, read_latency_max));
    end
    report("no other errors", errors == 0, $sformatf("%0d errors in the run", errors));

    // Latency of bytes that end a literal or match
    figures = $sformatf("max %0d cycles over %0d bytes, %0d over the bound of %0d", latency_max, latency_count,
                        latency_over, latency_bound);
    if (pace) begin
      report("latency from beat acceptance plus byte index", latency_over == 0 && latency_count > 0, figures);
      text = "";
      for (int i = 0; i < 32; i++) if (latency_histogram[i] != 0) text = {text, $sformatf(" %0d:%0d", i, latency_histogram[i])};
      $display("latency histogram (cycles:bytes)%s", text);
    end else begin
      $display("latency (lanes not paced, not checked): %s", figures);
    end

    // Rate: job end to job end while the lane is full
    for (int e = 0; e < E; e++) begin
      longint span;
      real rate;
      if (case_file[e] == "" || pace || job_gap != 0 || (min_rate == 0.0 && max_job_overhead < 0)) continue;
      for (int j = 1; j < jobs_sent[e]; j++) begin
        if (job_end_cycle[e].exists(j) && job_end_cycle[e].exists(j - 1) && job_bytes[e].exists(j)) begin
          int overhead;
          overhead = int'(job_end_cycle[e][j] - job_end_cycle[e][j - 1]) - job_bytes[e][j];
          if (verbose && overhead > max_job_overhead) begin
            $display("engine %0d job %0d of %0d bytes: %0d cycles after the previous end marker", e, j, job_bytes[e][j],
                     job_end_cycle[e][j] - job_end_cycle[e][j - 1]);
          end
          if (overhead > overhead_max[e]) overhead_max[e] = overhead;
        end
      end
      span = last_end_cycle[e] - first_beat_cycle[e];
      rate = span > 0 ? real'(bytes_sent[e]) / real'(span) : 0.0;
      $display("FIGURE engine%0d_bytes_per_cycle %0.4f", e, rate);
      if (min_rate > 0.0) begin
        report($sformatf("engine %0d bytes per cycle", e), rate >= min_rate,
               $sformatf("%0d bytes in %0d cycles from the first beat to the last end marker = %0.4f (min %0.3f)",
                         bytes_sent[e], span, rate, min_rate));
      end
      if (max_job_overhead >= 0) begin
        report($sformatf("engine %0d one byte a cycle per job", e), overhead_max[e] <= max_job_overhead,
               $sformatf("end-to-end cycles per job exceed its bytes by at most %0d (allowed %0d)",
                         overhead_max[e], max_job_overhead));
      end
    end

    $display("FIGURE engine_checks %0d", checks);
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, failures, checks);
      $fatal(1, "engine checks failed");
    end
    $display("BENCH PASS %s: %0d checks", test_name, checks);
    $finish;
  endfunction

endmodule
