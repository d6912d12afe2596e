// MBIST of a partition and of the top on the kit's SRAM models; +fault=N sticks a bit of RAM N (+expect_clean: expect no fail)
module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   fault = -1;

  always #4 clk = ~clk;

  // Partition: history even, odd and heads per engine
  logic        part_start = 1'b0;
  logic        part_init_busy = 1'b0;
  logic        part_bist_active;
  logic        part_init_request;
  logic        part_running;
  logic        part_done;
  logic [5:0]  part_fail;
  logic        part_bist_en;
  logic [5:0]  part_a_en;
  logic [5:0]  part_b_en;
  logic        part_write;
  logic [8:0]  part_address;
  logic [63:0] part_wdata;
  logic [383:0] part_rdata_a;
  logic [383:0] part_rdata_b;
  wire  [383:0] part_raw_a;
  wire  [383:0] part_raw_b;

  lzs_mbist #(
    .RAMS(6),
    .TWO_PORT(6'b111111),
    .DEEP(6'b100100),
    .DATA_MASK({{48'd0, {16{1'b1}}}, {32'd0, {32{1'b1}}}, {32'd0, {32{1'b1}}},
                {48'd0, {16{1'b1}}}, {32'd0, {32{1'b1}}}, {32'd0, {32{1'b1}}}})
  ) u_part_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(part_start),
    .init_busy(part_init_busy),
    .bist_active(part_bist_active),
    .init_request(part_init_request),
    .running(part_running),
    .done(part_done),
    .fail(part_fail),
    .bist_en(part_bist_en),
    .bist_a_en(part_a_en),
    .bist_b_en(part_b_en),
    .bist_write(part_write),
    .bist_address(part_address),
    .bist_wdata(part_wdata),
    .rdata_a(part_rdata_a),
    .rdata_b(part_rdata_b)
  );

  assign part_raw_a[64*2+16 +: 48] = '0;
  assign part_raw_b[64*2+16 +: 48] = '0;
  assign part_raw_a[64*5+16 +: 48] = '0;
  assign part_raw_b[64*5+16 +: 48] = '0;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    for (genvar h = 0; h < 2; h++) begin : g_history
      localparam int R = 3 * e + h;
      assign part_raw_a[64*R+32 +: 32] = '0;
      assign part_raw_b[64*R+32 +: 32] = '0;
      lzs_sram_2p_256x32 u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .a_en(1'b0),
        .a_write(1'b0),
        .a_address(8'd0),
        .a_wdata(32'd0),
        .a_rdata(part_raw_a[64*R +: 32]),
        .b_en(1'b0),
        .b_write(1'b0),
        .b_address(8'd0),
        .b_wdata(32'd0),
        .b_rdata(part_raw_b[64*R +: 32]),
        .bist_en(part_bist_en),
        .bist_a_en(part_a_en[R]),
        .bist_a_write(part_write),
        .bist_a_address(part_address[7:0]),
        .bist_a_wdata(part_wdata[31:0]),
        .bist_b_en(part_b_en[R]),
        .bist_b_write(part_write),
        .bist_b_address(part_address[7:0]),
        .bist_b_wdata(part_wdata[31:0])
      );
    end
    lzs_sram_2p_512x16 u_heads (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .a_en(1'b0),
      .a_write(1'b0),
      .a_address(9'd0),
      .a_wdata(16'd0),
      .a_rdata(part_raw_a[64*(3*e+2) +: 16]),
      .b_en(1'b0),
      .b_write(1'b0),
      .b_address(9'd0),
      .b_wdata(16'd0),
      .b_rdata(part_raw_b[64*(3*e+2) +: 16]),
      .bist_en(part_bist_en),
      .bist_a_en(part_a_en[3*e+2]),
      .bist_a_write(part_write),
      .bist_a_address(part_address),
      .bist_a_wdata(part_wdata[15:0]),
      .bist_b_en(part_b_en[3*e+2]),
      .bist_b_write(part_write),
      .bist_b_address(part_address),
      .bist_b_wdata(part_wdata[15:0])
    );
  end

  // Owner registers next to the wrappers
  always_ff @(posedge clk) begin
    part_rdata_a <= part_raw_a;
    part_rdata_b <= part_raw_b;
  end

  // Top: tunnel state, descriptors, staging even and odd
  logic        top_start = 1'b0;
  logic        top_init_busy = 1'b0;
  logic        top_bist_active;
  logic        top_init_request;
  logic        top_running;
  logic        top_done;
  logic [3:0]  top_fail;
  logic        top_bist_en;
  logic [3:0]  top_a_en;
  logic [3:0]  top_b_en;
  logic        top_write;
  logic [8:0]  top_address;
  logic [63:0] top_wdata;
  logic [255:0] top_rdata_a;
  logic [255:0] top_rdata_b;
  wire  [255:0] top_raw_a;
  wire  [255:0] top_raw_b;

  // Functional access to the tunnel-state RAM, to check the ports after BIST
  logic        state_en = 1'b0;
  logic        state_write = 1'b0;
  logic [8:0]  state_address = 9'd0;
  logic [63:0] state_wdata = 64'd0;

  lzs_mbist #(
    .RAMS(4),
    .TWO_PORT(4'b1100),
    .DEEP(4'b1101),
    .DATA_MASK({{32'd0, {32{1'b1}}}, {32'd0, {32{1'b1}}}, {64{1'b1}}, {64{1'b1}}})
  ) u_top_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(top_start),
    .init_busy(top_init_busy),
    .bist_active(top_bist_active),
    .init_request(top_init_request),
    .running(top_running),
    .done(top_done),
    .fail(top_fail),
    .bist_en(top_bist_en),
    .bist_a_en(top_a_en),
    .bist_b_en(top_b_en),
    .bist_write(top_write),
    .bist_address(top_address),
    .bist_wdata(top_wdata),
    .rdata_a(top_rdata_a),
    .rdata_b(top_rdata_b)
  );

  assign top_raw_b[127:0] = '0;
  assign top_raw_a[160 +: 32] = '0;
  assign top_raw_b[160 +: 32] = '0;
  assign top_raw_a[224 +: 32] = '0;
  assign top_raw_b[224 +: 32] = '0;

  lzs_sram_1p_512x64 u_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .en(state_en && !top_bist_active),
    .write(state_write),
    .address(state_address),
    .wdata(state_wdata),
    .rdata(top_raw_a[63:0]),
    .bist_en(top_bist_en),
    .bist_mem_en(top_a_en[0]),
    .bist_write(top_write),
    .bist_address(top_address),
    .bist_wdata(top_wdata)
  );

  lzs_sram_1p_256x64 u_descriptors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .en(1'b0),
    .write(1'b0),
    .address(8'd0),
    .wdata(64'd0),
    .rdata(top_raw_a[127:64]),
    .bist_en(top_bist_en),
    .bist_mem_en(top_a_en[1]),
    .bist_write(top_write),
    .bist_address(top_address[7:0]),
    .bist_wdata(top_wdata)
  );

  for (genvar s = 0; s < 2; s++) begin : g_staging
    lzs_sram_2p_512x32 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .a_en(1'b0),
      .a_write(1'b0),
      .a_address(9'd0),
      .a_wdata(32'd0),
      .a_rdata(top_raw_a[128+64*s +: 32]),
      .b_en(1'b0),
      .b_write(1'b0),
      .b_address(9'd0),
      .b_wdata(32'd0),
      .b_rdata(top_raw_b[128+64*s +: 32]),
      .bist_en(top_bist_en),
      .bist_a_en(top_a_en[2+s]),
      .bist_a_write(top_write),
      .bist_a_address(top_address),
      .bist_a_wdata(top_wdata[31:0]),
      .bist_b_en(top_b_en[2+s]),
      .bist_b_write(top_write),
      .bist_b_address(top_address),
      .bist_b_wdata(top_wdata[31:0])
    );
  end

  always_ff @(posedge clk) begin
    top_rdata_a <= top_raw_a;
    top_rdata_b <= top_raw_b;
  end

  // Owners' initialization: busy for 20 cycles after the request
  int part_init_cycles = 0;
  int top_init_cycles = 0;
  int part_init_seen = 0;
  int top_init_seen = 0;

  always_ff @(posedge clk) begin
    if (part_init_request) begin
      part_init_busy <= 1'b1;
      part_init_cycles <= 20;
      part_init_seen <= part_init_seen + 1;
    end else if (part_init_cycles > 0) begin
      part_init_cycles <= part_init_cycles - 1;
      part_init_busy <= (part_init_cycles > 1);
    end
    if (top_init_request) begin
      top_init_busy <= 1'b1;
      top_init_cycles <= 20;
      top_init_seen <= top_init_seen + 1;
    end else if (top_init_cycles > 0) begin
      top_init_cycles <= top_init_cycles - 1;
      top_init_busy <= (top_init_cycles > 1);
    end
    if (part_init_busy && part_bist_active) begin
      $error("partition initialization overlaps BIST");
    end
  end

  // Stuck-at-1 cell in one RAM
  task automatic inject_fault(input int ram);
    case (ram)
      0: force g_engine[0].g_history[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100][3] = 1'b1;
      1: force g_engine[0].g_history[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200][30] = 1'b1;
      2: force g_engine[0].u_heads.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][1] = 1'b1;
      3: force g_engine[1].g_history[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][0] = 1'b1;
      4: force g_engine[1].g_history[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255][31] = 1'b1;
      5: force g_engine[1].u_heads.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][15] = 1'b1;
      6: force u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400][63] = 1'b1;
      7: force u_descriptors.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][40] = 1'b1;
      8: force g_staging[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][0] = 1'b1;
      9: force g_staging[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[256][8] = 1'b1;
      default: begin
      end
    endcase
  endtask

  task automatic run_both(output int cycles);
    cycles = 0;
    @(negedge clk);
    part_start = 1'b1;
    top_start = 1'b1;
    @(negedge clk);
    part_start = 1'b0;
    top_start = 1'b0;
    if (!part_running || !top_running || part_done || top_done) begin
      $error("start not taken: running %b %b done %b %b", part_running, top_running, part_done, top_done);
    end
    while (!(part_done && top_done) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  int cycles;
  logic [5:0] part_expected;
  logic [3:0] top_expected;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    part_expected = (fault >= 0 && fault < 6) ? 6'(1 << fault) : 6'd0;
    top_expected = (fault >= 6 && fault < 10) ? 4'(1 << (fault - 6)) : 4'd0;
    if ($test$plusargs("expect_clean")) begin
      part_expected = 6'd0;
      top_expected = 4'd0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (part_done || part_running || part_fail != 0 || part_bist_en || part_bist_active) begin
      $error("partition controller not idle after reset");
    end
    inject_fault(fault);

    run_both(cycles);
    $display("BIST took %0d cycles, partition fail %b, top fail %b", cycles, part_fail, top_fail);
    if (!part_done || !top_done) $error("BIST did not finish");
    if (part_fail !== part_expected) $error("partition fail %b, expected %b", part_fail, part_expected);
    if (top_fail !== top_expected) $error("top fail %b, expected %b", top_fail, top_expected);
    if (part_init_seen != 1 || top_init_seen != 1) $error("initialization requests %0d %0d", part_init_seen, top_init_seen);
    if (part_bist_en || top_bist_en || part_bist_active || top_bist_active || part_running) $error("BIST still active");
    if (cycles < 10240 || cycles > 10400) $error("unexpected BIST length %0d", cycles);

    // A second run clears the flags, and a repaired RAM passes
    release g_engine[0].g_history[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100][3];
    release g_engine[0].g_history[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200][30];
    release g_engine[0].u_heads.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][1];
    release g_engine[1].g_history[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][0];
    release g_engine[1].g_history[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255][31];
    release g_engine[1].u_heads.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][15];
    release u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400][63];
    release u_descriptors.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][40];
    release g_staging[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][0];
    release g_staging[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[256][8];
    run_both(cycles);
    if (part_fail !== 6'd0 || top_fail !== 4'd0) $error("second run fail %b %b", part_fail, top_fail);

    // Functional port works again after BIST
    @(negedge clk);
    state_en = 1'b1;
    state_write = 1'b1;
    state_address = 9'd77;
    state_wdata = 64'hfeed_0123_4567_89ab;
    @(negedge clk);
    state_write = 1'b0;
    @(negedge clk);
    state_en = 1'b0;
    @(negedge clk);
    if (top_rdata_a[63:0] !== 64'hfeed_0123_4567_89ab) $error("functional read after BIST %h", top_rdata_a[63:0]);

    $display("mbist_tb done");
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
