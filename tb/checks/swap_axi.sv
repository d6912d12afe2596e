// Chip memory for the swap-time check: each read burst gives its first beat exactly LATENCY cycles
// after its address handshake and one beat a cycle after that; writes are stored and answered OKAY.
`timescale 1ns/1ps
module swap_axi #(
  parameter int LATENCY = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  output longint       cycle,
  output logic         write_done,
  output logic [8:0]   write_done_tunnel
);
  typedef struct {
    logic [31:0] address;
    int          beats;
    int          sent;
    longint      due;
  } burst_t;

  logic [127:0] memory[int];
  burst_t reads[$];
  burst_t writes[$];
  logic [128:0] write_beats[$];
  logic [128:0] beat;
  logic [8:0] responses[$];
  int latency = LATENCY;

  assign arready = 1'b1;
  assign awready = 1'b1;
  assign wready = 1'b1;
  assign rresp = 2'b00;
  assign bresp = 2'b00;

  initial
    void'($value$plusargs("latency=%d", latency));

  function automatic logic [127:0] read_memory(logic [31:0] address);
    if (memory.exists(int'(address >> 4)))
      return memory[int'(address >> 4)];
    return {4{address ^ 32'h3C5A_0F96}};
  endfunction

  // The beat on the bus in the cycle after this edge
  function automatic void present();
    burst_t burst;
    if (reads.size() == 0 || reads[0].due > cycle) begin
      rvalid <= 1'b0;
      return;
    end
    burst = reads[0];
    rvalid <= 1'b1;
    rdata <= read_memory(burst.address + 32'(16 * burst.sent));
    rlast <= burst.sent == burst.beats - 1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rdata <= '0;
      bvalid <= 1'b0;
      write_done <= 1'b0;
      write_done_tunnel <= '0;
      reads.delete();
      writes.delete();
      write_beats.delete();
      responses.delete();
    end else begin
      cycle <= cycle + 1;
      write_done <= 1'b0;

      // Read bursts in order, the next one no sooner than its own latency
      if (arvalid) begin
        burst_t burst;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.due = cycle + latency - 1;
        reads.push_back(burst);
      end
      if (rvalid && rready) begin
        reads[0].sent++;
        if (reads[0].sent == reads[0].beats)
          void'(reads.pop_front());
      end
      present();

      // Writes stored as they come, a response one cycle after each burst's last beat
      if (awvalid) begin
        burst_t burst;
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.sent = 0;
        burst.due = 0;
        writes.push_back(burst);
      end
      if (wvalid)
        write_beats.push_back({wlast, wdata});
      while (writes.size() != 0 && write_beats.size() != 0) begin
        beat = write_beats.pop_front();
        memory[int'((writes[0].address >> 4) + 32'(writes[0].sent))] = beat[127:0];
        writes[0].sent++;
        if (beat[128]) begin
          responses.push_back(writes[0].address[19:11]);
          void'(writes.pop_front());
        end
      end
      if (bvalid && bready) begin
        write_done <= 1'b1;
        write_done_tunnel <= responses[0];
        void'(responses.pop_front());
      end
      bvalid <= responses.size() != 0;
    end
  end
endmodule
