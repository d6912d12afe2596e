// Chip memory behind a 128-bit AXI4 slave, with stalls, latency and error responses
`timescale 1ns/1ps
module lzs_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);
  import lzs_tb_pkg::*;
  import lzs_tb_board_pkg::*;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          tunnel;
    int          sent;
    longint      start;
    int          error_beat;
    logic [1:0]  error_code;
    bit          error_told;
  } burst_t;

  Board board;
  Random random;

  // Settings from the test
  int latency_max = 32;
  int stall_percent = 20;
  bit watching = 1;
  int gap_percent = 0;
  bit aw_hold = 0;
  bit w_hold = 0;
  int response_min = 1;
  int response_max = 8;
  int read_error_percent = 0;
  int write_error_percent = 0;
  logic [1:0] read_error_next[int];
  logic [1:0] write_error_next[int];
  bit error_kind = 0;

  logic [127:0] memory[int];
  burst_t reads[$];
  burst_t writes[$];
  burst_t responses[$];
  longint response_time[$];
  logic [144:0] write_data[$];
  int read_bursts = 0;
  longint last_burst_cycle = -1;
  int write_bursts = 0;

  // Held requests must stay stable
  logic        ar_held = 1'b0;
  logic [42:0] ar_last;
  logic        aw_held = 1'b0;
  logic [42:0] aw_last;
  logic        w_held = 1'b0;
  logic [144:0] w_last;

  function automatic logic [127:0] fill(logic [31:0] address);
    logic [31:0] value = address ^ 32'h5A17_C3E1;
    return {value, ~value, value ^ 32'hFFFF_0000, value + 32'd1};
  endfunction

  function automatic logic [127:0] read_memory(logic [31:0] address);
    int key = int'(address >> 4);
    if (memory.exists(key))
      return memory[key];
    return fill(address);
  endfunction

  function automatic logic [1:0] pick_error(int tunnel, bit write);
    logic [1:0] code = 2'b00;
    if (write && write_error_next.exists(tunnel)) begin
      code = write_error_next[tunnel];
      write_error_next.delete(tunnel);
    end else if (!write && read_error_next.exists(tunnel)) begin
      code = read_error_next[tunnel];
      read_error_next.delete(tunnel);
    end else if (random.chance(write ? write_error_percent : read_error_percent)) begin
      error_kind = ~error_kind;
      code = error_kind ? 2'b10 : 2'b11;
    end
    return code;
  endfunction

  function automatic void present_read();
    burst_t burst = reads[0];
    logic [31:0] address = burst.address + 32'(16 * burst.sent);
    rvalid <= 1'b1;
    rdata <= read_memory(address);
    rlast <= (burst.sent == burst.beats - 1);
    rresp <= (burst.error_code != 0 && burst.sent == burst.error_beat) ? burst.error_code : 2'b00;
  endfunction

  logic [31:0]  address;
  logic [144:0] beat;
  bit           final_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
      rdata <= '0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      reads.delete();
      writes.delete();
      write_data.delete();
      responses.delete();
      response_time.delete();
      ar_held <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else if (board != null && watching) begin

      // Requests held under back-pressure
      if (ar_held && (!arvalid || {araddr, arlen, arsize} != ar_last))
        board.fail("AXI: read address changed or dropped before arready");
      if (aw_held && (!awvalid || {awaddr, awlen, awsize} != aw_last))
        board.fail("AXI: write address changed or dropped before awready");
      if (w_held && (!wvalid || {wdata, wstrb, wlast} != w_last))
        board.fail("AXI: write data changed or dropped before wready");
      ar_held <= arvalid && !arready;
      ar_last <= {araddr, arlen, arsize};
      aw_held <= awvalid && !awready;
      aw_last <= {awaddr, awlen, awsize};
      w_held <= wvalid && !wready;
      w_last <= {wdata, wstrb, wlast};

      // Read address
      if (arvalid && arready) begin
        burst_t burst;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.tunnel = board.axi_tunnel("read", araddr, int'(arlen), int'(arsize), int'(arburst));
        burst.sent = 0;
        burst.start = board.cycle + longint'(random.range(1, latency_max)) - 1;
        burst.error_code = (burst.tunnel >= 0) ? pick_error(burst.tunnel, 1'b0) : 2'b00;
        burst.error_beat = random.range(0, burst.beats - 1);
        burst.error_told = 0;
        if (burst.tunnel >= 0)
          board.axi_read_address(burst.tunnel, int'(araddr[10:0]), burst.beats);
        board.note($sformatf("AXI read %h, %0d beats, tunnel %0d, response %0d", araddr, burst.beats, burst.tunnel,
                             burst.error_code));
        reads.push_back(burst);
        read_bursts++;
        last_burst_cycle = board.cycle;
      end
      arready <= !random.chance(stall_percent);

      // Read data, in order, one burst at a time
      if (rvalid && rready) begin
        address = reads[0].address + 32'(16 * reads[0].sent);
        if (rresp != 2'b00) begin
          if (!reads[0].error_told && reads[0].tunnel >= 0)
            board.axi_read_error(reads[0].tunnel);
          reads[0].error_told = 1;
        end else if (reads[0].tunnel >= 0) begin
          board.axi_read_beat(reads[0].tunnel, int'(address[10:4]), rdata);
        end
        reads[0].sent++;
        if (reads[0].sent == reads[0].beats)
          void'(reads.pop_front());
        rvalid <= 1'b0;
        if (reads.size() != 0 && reads[0].start <= board.cycle && !random.chance(gap_percent))
          present_read();
      end else if (!rvalid && reads.size() != 0 && reads[0].start <= board.cycle && !random.chance(gap_percent)) begin
        present_read();
      end

      // Write address
      if (awvalid && awready) begin
        burst_t burst;
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.tunnel = board.axi_tunnel("write", awaddr, int'(awlen), int'(awsize), int'(awburst));
        burst.sent = 0;
        burst.start = 0;
        burst.error_code = (burst.tunnel >= 0) ? pick_error(burst.tunnel, 1'b1) : 2'b00;
        burst.error_beat = 0;
        if (burst.tunnel >= 0)
          board.axi_write_address(burst.tunnel);
        board.note($sformatf("AXI write %h, %0d beats, tunnel %0d, response %0d", awaddr, burst.beats, burst.tunnel,
                             burst.error_code));
        writes.push_back(burst);
        write_bursts++;
        last_burst_cycle = board.cycle;
      end
      awready <= !aw_hold && !random.chance(stall_percent);

      // Write data, which may run ahead of its address
      if (wvalid && wready)
        write_data.push_back({wlast, wstrb, wdata});
      while (writes.size() != 0 && write_data.size() != 0) begin
        beat = write_data.pop_front();
        address = writes[0].address + 32'(16 * writes[0].sent);
        final_beat = (writes[0].sent == writes[0].beats - 1);
        if (beat[144] != final_beat)
          board.fail($sformatf("AXI: wlast %0d on beat %0d of %0d", beat[144], writes[0].sent + 1, writes[0].beats));
        if (writes[0].tunnel >= 0)
          board.axi_write_beat(writes[0].tunnel, int'(address[10:4]), beat[127:0], beat[143:128]);
        if (writes[0].error_code == 2'b00)
          memory[int'(address >> 4)] = beat[127:0];
        writes[0].sent++;
        if (final_beat) begin
          responses.push_back(writes[0]);
          response_time.push_back(board.cycle + longint'(random.range(response_min, response_max)));
          void'(writes.pop_front());
        end
      end
      wready <= !w_hold && !random.chance(stall_percent);

      // Write responses, in order
      if (bvalid && bready) begin
        if (responses[0].tunnel >= 0)
          board.axi_write_response(responses[0].tunnel, bresp != 2'b00);
        void'(responses.pop_front());
        void'(response_time.pop_front());
        bvalid <= 1'b0;
      end else if (!bvalid && responses.size() != 0 && response_time[0] <= board.cycle) begin
        bvalid <= 1'b1;
        bresp <= responses[0].error_code;
      end
    end
  end

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && write_data.size() == 0 && responses.size() == 0;
  endfunction

endmodule
