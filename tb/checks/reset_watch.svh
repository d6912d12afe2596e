// Reset sequence and watch, shared by the reset benches of both levels
  string label = "netlist";
  int first_bad[];
  int bad_cycles[];
  int open_bad_cycles[];
  int cycle;
  int failures;

  initial begin
    void'($value$plusargs("label=%s", label));
    first_bad = new[checked_name.size()];
    bad_cycles = new[checked_name.size()];
    open_bad_cycles = new[open_name.size()];
    foreach (first_bad[i]) begin
      first_bad[i] = -1;
      bad_cycles[i] = 0;
    end
    foreach (open_bad_cycles[i])
      open_bad_cycles[i] = 0;

    // Both resets asserted from time zero with the clocks running, released off the clock edges
    repeat (HOLD_CYCLES) @(posedge clk);
    #1.3 rst_n = 1'b1;
    @(posedge ring_clk);
    #3.7 ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);

    // Sampled mid-cycle, away from every edge
    for (cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (checked_name[i])
        if (checked_unknown(i)) begin
          if (first_bad[i] < 0)
            first_bad[i] = cycle;
          bad_cycles[i]++;
        end
      foreach (open_name[i])
        if (open_unknown(i))
          open_bad_cycles[i]++;
    end

    failures = 0;
    foreach (checked_name[i])
      if (bad_cycles[i] != 0) begin
        $display("unknown output %s in %0d of %0d cycles, first at cycle %0d of the watch", checked_name[i],
                 bad_cycles[i], WATCH_CYCLES, first_bad[i]);
        failures++;
      end
    foreach (open_name[i])
      $display("note: %s, not checked, unknown in %0d of %0d cycles", open_name[i], open_bad_cycles[i], WATCH_CYCLES);
    if (failures == 0)
      $display("PASS reset %s: %0d outputs known in all %0d cycles after release", label, checked_name.size(), WATCH_CYCLES);
    else
      $error("FAIL reset %s: %0d of %0d outputs unknown after release", label, failures, checked_name.size());
    $finish;
  end
