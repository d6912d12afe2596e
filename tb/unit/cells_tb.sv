// Clock gate, clock mux, lockup latch and reset synchronizer wrappers on the kit's cells
module cells_tb;

  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic select = 1'b0;
  logic muxed_clk;
  logic lockup_d = 1'b0;
  logic lockup_q;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_out;
  int   gated_edges = 0;
  int   errors = 0;

  always #4 clk = ~clk;
  always #20 test_clk = ~test_clk;

  lzs_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  lzs_clock_mux u_mux (
    .clk_func(clk),
    .clk_test(test_clk),
    .select(select),
    .clk_out(muxed_clk)
  );

  lzs_lockup u_lockup (
    .clk(clk),
    .d(lockup_d),
    .q(lockup_q)
  );

  lzs_reset_sync u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_out)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  initial begin
    // Lockup latch: transparent while clk is low, holding while high
    #1;
    lockup_d = 1'b1;
    #1;
    check(lockup_q === 1'b1, "lockup latch not transparent while clk is low");
    #4;
    lockup_d = 1'b0;
    #1;
    check(lockup_q === 1'b1, "lockup latch not holding while clk is high");

    // Clock gate: off, on, then on by its test enable
    repeat (4) @(posedge clk);
    check(gated_edges == 0, "clock gate passed edges while disabled");
    @(negedge clk);
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(gated_edges == 4, "clock gate lost edges while enabled");
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == 3, "clock gate lost edges on its test enable");

    // Clock mux
    check(muxed_clk === clk, "clock mux does not pass the functional clock");
    select = 1'b1;
    #1;
    check(muxed_clk === test_clk, "clock mux does not pass the test clock");

    // Reset synchronizer: release after two edges, asynchronous assert, bypass in scan
    check(rst_n_out === 1'b0, "reset not asserted");
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b1, "reset not released after two edges");
    rst_n = 1'b0;
    #1;
    check(rst_n_out === 1'b0, "reset not asserted asynchronously");
    scan_mode = 1'b1;
    rst_n = 1'b1;
    #1;
    check(rst_n_out === 1'b1, "reset not bypassed in scan mode");

    if (errors == 0) begin
      $display("cells_tb PASS");
    end else begin
      $display("cells_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
