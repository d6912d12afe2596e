// Load a random pattern through every chain, capture once on all scan clocks together, unload, and
// compare each bit with what the flop's functional input held just before the capture edge. The
// including bench declares CHAINS, CLOCKS, CLOCK_RISE, scan_clock, scan_in, scan_out, scan_en and
// scan_mode, and includes the generated probe list first.
  localparam realtime PERIOD = 40.0;
  localparam realtime HIGH = 20.0;
  localparam realtime DRIVE_AT = 24.0;
  localparam realtime SAMPLE_AT = 36.0;
  localparam realtime ENABLE_AT = 10.0;
  localparam realtime ENABLE_LATEST = 18.0;
  localparam realtime PROBE_BEFORE = 1.0;
  localparam int REPORTED = 10;

  typedef enum {SETUP, LOAD, TURN_OFF, CAPTURE, UNLOAD, DONE} phase_t;
  phase_t phase = SETUP;
  realtime cycle_start = 0.0;
  int capture_rises = 0;
  int procedure_errors = 0;

  string label = "netlist";
  int seed = 1;
  bit hold_scan_en = 1'b0;
  bit dead_pulse = 1'b0;
  int enable_at = int'(ENABLE_AT);
  int longest = 0;
  bit pattern[CHAINS][];
  logic unloaded[CHAINS][];
  logic [FLOPS-1:0] captured_d;
  logic [FLOPS-1:0] loaded_q;
  logic [GATES-1:0] enabled;
  logic enable_pin_scan_en;
  string names[FLOPS];

  // Test procedure: scan_mode set once with the clocks low, scan_en only in its two windows, no
  // pulse in the dead cycle, and one rise of each clock in capture
  always @(scan_mode)
    if ($realtime != 0.0 || scan_clock !== '0) begin
      $error("FAIL capture %s: scan_mode changed to %b at %.1f ns", label, scan_mode, $realtime);
      procedure_errors++;
    end

  always @(scan_en) begin
    automatic realtime offset = $realtime - cycle_start;
    automatic bit opening = phase == TURN_OFF && scan_en === 1'b0;
    automatic bit closing = phase == CAPTURE && scan_en === 1'b1;
    if (!($realtime == 0.0 && scan_clock === '0)
        && !((opening || closing) && offset >= 0.0 && offset <= ENABLE_LATEST)) begin
      $error("FAIL capture %s: scan_en changed to %b at %.1f ns, %.1f ns into a %s cycle", label, scan_en, $realtime,
             offset, phase.name());
      procedure_errors++;
    end
  end

  for (genvar k = 0; k < CLOCKS; k++) begin : g_watch
    always @(posedge scan_clock[k]) begin
      if (phase == SETUP || phase == TURN_OFF) begin
        $error("FAIL capture %s: scan clock %0d rose at %.1f ns in a dead cycle", label, k, $realtime);
        procedure_errors++;
      end
      if (phase == CAPTURE)
        capture_rises++;
    end
  end

  // One tester cycle's pulses: staggered in shift, together in capture
  task automatic tester_cycle(bit pulse, bit together);
    cycle_start = $realtime;
    if (pulse)
      for (int k = 0; k < CLOCKS; k++)
        fork
          automatic int clock = k;
          begin
            #(together ? 0.0 : CLOCK_RISE[clock]);
            scan_clock[clock] = 1'b1;
            #(HIGH) scan_clock[clock] = 1'b0;
          end
        join_none
  endtask

  // Bit of each chain that ends at position from scan_in once the load is done
  task automatic drive(int position);
    foreach (pattern[c])
      scan_in[c] = position >= 0 && position < CHAIN_LENGTH[c] ? pattern[c][position] : 1'b0;
  endtask

  task automatic sample(int unload);
    foreach (unloaded[c])
      if (CHAIN_LENGTH[c] - 1 - unload >= 0)
        unloaded[c][CHAIN_LENGTH[c] - 1 - unload] = scan_out[c];
  endtask

  task automatic read_names;
    automatic string file = "";
    automatic int channel;
    automatic string line;
    void'($value$plusargs("names=%s", file));
    channel = $fopen(file, "r");
    if (channel == 0)
      $fatal(1, "FAIL capture %s: cannot read the flop names from '%s'", label, file);
    foreach (names[i])
      if ($fgets(line, channel) == 0)
        $fatal(1, "FAIL capture %s: %s holds fewer than %0d names", label, file, FLOPS);
      else
        names[i] = line.substr(0, line.len() - 2);
    $fclose(channel);
  endtask

  initial begin
    automatic int compared = 0;
    automatic int from_d = 0;
    automatic int held = 0;
    automatic int unknown = 0;
    automatic int mismatches = 0;
    automatic int load_errors = 0;
    automatic int defined;
    automatic int failures = 0;
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("seed=%d", seed));
    hold_scan_en = $test$plusargs("hold_scan_en");
    dead_pulse = $test$plusargs("dead_pulse");
    void'($value$plusargs("enable_at=%d", enable_at));
    read_names();

    // Chain lengths from the chain definitions against the probe list
    foreach (CHAIN_LENGTH[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), defined))
        $fatal(1, "FAIL capture %s: no defined length for chain %0d", label, c);
      if (defined != CHAIN_LENGTH[c])
        $fatal(1, "FAIL capture %s: chain %0d has %0d probes and a defined length of %0d", label, c,
               CHAIN_LENGTH[c], defined);
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    end

    $display("note capture %s: seed %0d, %0d flops on %0d chains, %0d clock gates", label, seed, FLOPS, CHAINS,
             GATES_USED);
    void'($urandom(seed));
    foreach (pattern[c]) begin
      pattern[c] = new[CHAIN_LENGTH[c]];
      unloaded[c] = new[CHAIN_LENGTH[c]];
      for (int p = 0; p < CHAIN_LENGTH[c]; p++)
        pattern[c][p] = 1'($urandom());
    end

    // Two dead cycles in scan_mode with scan_en high
    scan_mode = 1'b1;
    scan_en = 1'b1;
    tester_cycle(1'b0, 1'b0);
    #(PERIOD);
    tester_cycle(1'b0, 1'b0);
    #(DRIVE_AT) drive(longest - 1);
    #(PERIOD - DRIVE_AT);

    // Load
    phase = LOAD;
    for (int k = 0; k < longest; k++) begin
      tester_cycle(1'b1, 1'b0);
      #(DRIVE_AT) drive(longest - 2 - k);
      #(PERIOD - DRIVE_AT);
    end

    // Dead cycle: scan_en falls, then every functional input and clock gate enable is taken just
    // before the capture edge
    phase = TURN_OFF;
    tester_cycle(dead_pulse, 1'b0);
    #(enable_at);
    if (!hold_scan_en)
      scan_en = 1'b0;
    #(PERIOD - enable_at - PROBE_BEFORE);
    captured_d = probe_d;
    loaded_q = probe_q;
    enabled = probe_enable;
    enable_pin_scan_en = scan_en;
    #(PROBE_BEFORE);

    // Capture, then scan_en back up and the first bit out
    phase = CAPTURE;
    tester_cycle(1'b1, 1'b1);
    #(ENABLE_AT) scan_en = 1'b1;
    #(SAMPLE_AT - ENABLE_AT) sample(0);
    #(PERIOD - SAMPLE_AT);

    // Unload
    phase = UNLOAD;
    for (int u = 1; u < longest; u++) begin
      tester_cycle(1'b1, 1'b0);
      #(SAMPLE_AT) sample(u);
      #(PERIOD - SAMPLE_AT);
    end
    phase = DONE;

    // A flop behind a clock gate whose enable was low keeps its loaded bit
    foreach (pattern[c])
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        automatic int i = CHAIN_FIRST[c] + p;
        automatic logic open = FLOP_GATE[i] < 0 ? 1'b1 : enabled[FLOP_GATE[i]] | enable_pin_scan_en;
        automatic logic expected = open === 1'b1 ? captured_d[i] : open === 1'b0 ? pattern[c][p] : 1'bx;
        compared++;
        if (loaded_q[i] !== pattern[c][p]) begin
          if (load_errors < REPORTED)
            $display("chain %0d position %0d: loaded %b where %b was shifted in (%s)", c, p, loaded_q[i],
                     pattern[c][p], names[i]);
          load_errors++;
        end
        if ($isunknown(expected)) begin
          if (unknown < REPORTED)
            $display("unknown chain %0d position %0d: functional input %b, gate enable %b (%s)", c, p,
                     captured_d[i], open, names[i]);
          unknown++;
        end else if (unloaded[c][p] !== expected) begin
          if (mismatches < REPORTED)
            $display("chain %0d position %0d: unloaded %b, expected %b (%s %s)", c, p, unloaded[c][p], expected,
                     open ? "captured its functional input" : "held its loaded bit", names[i]);
          mismatches++;
        end else if (open)
          from_d++;
        else
          held++;
      end

    if (capture_rises != CLOCKS) begin
      $display("FAIL capture %s: %0d clock rises in the capture cycle where %0d are due", label, capture_rises, CLOCKS);
      failures++;
    end
    if (compared != FLOPS) begin
      $display("FAIL capture %s: %0d bits compared of %0d flops", label, compared, FLOPS);
      failures++;
    end
    failures += procedure_errors + load_errors + unknown + mismatches;
    if (failures == 0)
      $display("PASS capture %s: %0d bits compared on %0d chains, all match (%0d captured, %0d held behind closed clock gates), seed %0d",
               label, compared, CHAINS, from_d, held, seed);
    else
      $error("FAIL capture %s: %0d bits compared, %0d mismatches, %0d unknown, %0d load errors, %0d procedure errors, seed %0d",
             label, compared, mismatches, unknown, load_errors, procedure_errors, seed);
    $finish;
  end
