// SRAM wrapper checks: a clean access passes, and so do +before_reset, +in_reset and +in_shift; +conflict,
// +both_write, +edge, +edge_after, +reset_conflict, +after_reset and +after_shift must end in an error
module sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        a_en = 1'b0;
  logic        a_write = 1'b0;
  logic [7:0]  a_address = 8'd0;
  logic [31:0] a_wdata = 32'd0;
  logic [31:0] a_rdata;
  logic        b_en = 1'b0;
  logic        b_write = 1'b0;
  logic [7:0]  b_address = 8'd0;
  logic [31:0] b_wdata = 32'd0;
  logic [31:0] b_rdata;
  logic        bist_en = 1'b0;
  logic        en = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = 9'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] rdata;

  always #4 clk = ~clk;

  lzs_sram_2p_256x32 u_two_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_en(a_en),
    .a_write(a_write),
    .a_address(a_address),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_en(b_en),
    .b_write(b_write),
    .b_address(b_address),
    .b_wdata(b_wdata),
    .b_rdata(b_rdata),
    .bist_en(bist_en),
    .bist_a_en(1'b0),
    .bist_a_write(1'b0),
    .bist_a_address(8'd0),
    .bist_a_wdata(32'd0),
    .bist_b_en(1'b0),
    .bist_b_write(1'b0),
    .bist_b_address(8'd0),
    .bist_b_wdata(32'd0)
  );

  lzs_sram_1p_512x64 u_one_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(en),
    .write(write),
    .address(address),
    .wdata(wdata),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_mem_en(1'b0),
    .bist_write(1'b0),
    .bist_address(9'd0),
    .bist_wdata(64'd0)
  );

  initial begin
    // Every rule broken before the first reset, when the checks are not yet armed
    if ($test$plusargs("before_reset")) begin
      @(negedge clk);
      a_en = 1'b1;
      a_write = 1'b1;
      b_en = 1'b1;
      b_write = 1'b1;
      en = 1'b1;
      bist_en = 1'b1;
      @(negedge clk);
      b_write = 1'b0;
      bist_en = 1'b0;
      @(negedge clk);
      a_en = 1'b0;
      a_write = 1'b0;
      b_en = 1'b0;
      en = 1'b0;
    end

    // Reset, asserted and released between clock edges
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Write through A and the one-port RAM, read back through B
    @(negedge clk);
    a_en = 1'b1;
    a_write = 1'b1;
    a_address = 8'd5;
    a_wdata = 32'hdeadbeef;
    en = 1'b1;
    write = 1'b1;
    address = 9'd300;
    wdata = 64'h0123456789abcdef;
    @(negedge clk);
    a_en = 1'b0;
    a_write = 1'b0;
    b_en = 1'b1;
    b_address = 8'd5;
    write = 1'b0;
    @(negedge clk);
    b_en = 1'b0;
    en = 1'b0;
    if (b_rdata !== 32'hdeadbeef) begin
      $error("two-port read %h", b_rdata);
    end
    if (rdata !== 64'h0123456789abcdef) begin
      $error("one-port read %h", rdata);
    end

    // Bad accesses on request
    if ($test$plusargs("conflict")) begin
      @(negedge clk);
      a_en = 1'b1;
      a_write = 1'b1;
      b_en = 1'b1;
      b_write = 1'b0;
      @(negedge clk);
      a_en = 1'b0;
      b_en = 1'b0;
    end
    if ($test$plusargs("both_write")) begin
      @(negedge clk);
      a_en = 1'b1;
      a_write = 1'b1;
      b_en = 1'b1;
      b_write = 1'b1;
      @(negedge clk);
      a_en = 1'b0;
      b_en = 1'b0;
    end
    if ($test$plusargs("edge_after")) begin
      @(negedge clk);
      bist_en = 1'b1;
      @(negedge clk);
      en = 1'b1;
      @(negedge clk);
      en = 1'b0;
    end

    // A core reset in mid-test clears bist_en and the enables between two edges
    if ($test$plusargs("in_reset")) begin
      @(negedge clk);
      bist_en = 1'b1;
      repeat (2) @(negedge clk);
      a_en = 1'b1;
      en = 1'b1;
      repeat (2) @(negedge clk);
      rst_n = 1'b0;
      bist_en = 1'b0;
      a_en = 1'b0;
      en = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end

    // Port checks stay armed in reset
    if ($test$plusargs("reset_conflict")) begin
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      a_en = 1'b1;
      a_write = 1'b1;
      b_en = 1'b1;
      b_write = 1'b0;
      @(negedge clk);
      a_en = 1'b0;
      b_en = 1'b0;
      rst_n = 1'b1;
    end

    // BIST edge with the memory enabled in the third cycle after a reset
    if ($test$plusargs("after_reset")) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      a_en = 1'b1;
      bist_en = 1'b1;
      @(negedge clk);
      a_en = 1'b0;
    end

    if ($test$plusargs("edge")) begin
      @(negedge clk);
      a_en = 1'b1;
      bist_en = 1'b1;
      @(negedge clk);
      a_en = 1'b0;
    end


    // A conflict and a BIST edge while scan shifts, then a conflict in the third cycle after it
    if ($test$plusargs("in_shift") || $test$plusargs("after_shift")) begin
      @(negedge clk);
      scan_en = 1'b1;
      a_en = 1'b1;
      a_write = 1'b1;
      b_en = 1'b1;
      b_write = 1'b0;
      en = 1'b1;
      @(negedge clk);
      bist_en = 1'b1;
      @(negedge clk);
      bist_en = 1'b0;
      a_en = 1'b0;
      b_en = 1'b0;
      en = 1'b0;
      @(negedge clk);
      scan_en = 1'b0;
      repeat (2) @(negedge clk);
      if ($test$plusargs("after_shift")) begin
        a_en = 1'b1;
        b_en = 1'b1;
        @(negedge clk);
        a_en = 1'b0;
        b_en = 1'b0;
      end
    end

    repeat (2) @(negedge clk);
    $display("sram_tb done");
    $finish;
  end

endmodule
