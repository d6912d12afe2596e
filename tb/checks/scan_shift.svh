// Shift a random pattern through every chain and find the delay at which it leaves scan_out.
// The including bench declares CHAINS, scan_in, scan_out and starts its scan clocks at time 0,
// with every edge of a 40 ns period before 20 ns.
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE_AT = 24.0;
  localparam realtime SAMPLE_AT = 36.0;
  localparam int TAIL = 64;

  string label = "netlist";
  int expected[CHAINS];
  int cycles;
  int seed = 1;
  bit sent[CHAINS][];
  logic seen[CHAINS][];

  // The pattern of chain c leaves scan_out delayed by exactly delay cycles
  function automatic bit arrives(int c, int delay);
    for (int m = delay; m < cycles; m++)
      if (seen[c][m] !== sent[c][m - delay])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int failures = 0;
    automatic int found;
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("seed=%d", seed));
    foreach (expected[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected[c]))
        $fatal(1, "FAIL scan %s: no defined length for chain %0d", label, c);
      longest = expected[c] > longest ? expected[c] : longest;
    end
    cycles = longest + longest / 2 + TAIL;
    foreach (sent[c]) begin
      sent[c] = new[cycles];
      seen[c] = new[cycles];
      for (int m = 0; m < cycles; m++)
        sent[c][m] = 1'($urandom(seed + 7919 * c + m));
    end

    // Bit m enters in period m and leaves after the chain's length in flops
    for (int m = 0; m < cycles; m++) begin
      #(DRIVE_AT);
      foreach (sent[c])
        scan_in[c] = sent[c][m];
      #(SAMPLE_AT - DRIVE_AT);
      foreach (seen[c])
        seen[c][m] = scan_out[c];
      #(PERIOD - SAMPLE_AT);
    end

    foreach (expected[c]) begin
      if (arrives(c, expected[c]))
        continue;
      found = -1;
      for (int delay = 0; delay <= cycles - TAIL; delay++)
        if (arrives(c, delay)) begin
          found = delay;
          break;
        end
      if (found >= 0)
        $display("chain %0d: pattern arrives after %0d shifts, defined length %0d", c, found, expected[c]);
      else
        $display("chain %0d: pattern never arrives at scan_out[%0d] within %0d shifts (defined length %0d)", c, c,
                 cycles - TAIL, expected[c]);
      failures++;
    end
    if (failures == 0)
      $display("PASS scan %s: %0d chains shift their pattern through exactly their defined lengths (%0d shifts)",
               label, CHAINS, cycles);
    else
      $error("FAIL scan %s: %0d of %0d chains broken or of another length", label, failures, CHAINS);
    $finish;
  end
