// FIFO whose head register drives an AXI channel's pins
module lzs_axi_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       m_valid,
  input  logic                       m_ready,
  output logic [WIDTH-1:0]           m_data
);

  localparam int COUNT_W = $clog2(DEPTH+1);
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;

  // Only the head register and the pointers depend on the ready input, which arrives late from the
  // pins. Every push writes the entry at the write pointer, which moves on only when the push did
  // not go straight to the head.
  logic [WIDTH-1:0]     entry [STORE];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   stored;
  logic                 head_free;
  logic                 refill;
  logic                 bypass;
  logic                 store_push;
  logic [WIDTH-1:0]     head_next;
  logic                 head_load;

  assign head_free = !m_valid || m_ready;
  assign refill = head_free && stored != '0;
  assign bypass = head_free && stored == '0 && push;
  assign store_push = push && !bypass;

  // The head's next word is chosen without the ready input, which then only enables the load.
  // The head loads only a word that is there, so no unknown payload reaches the pins.
  assign head_next = (stored != '0) ? entry[(STORE > 1) ? read_pointer : '0] : push_data;
  assign head_load = head_free && (stored != '0 || push);

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    next_pointer = (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_data <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        m_valid <= refill || push;
      end
      if (refill) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (store_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      stored <= stored + COUNT_W'(store_push) - COUNT_W'(refill);
      count <= count + COUNT_W'(push) - COUNT_W'(m_valid && m_ready);
      if (head_load) begin
        m_data <= head_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[(STORE > 1) ? write_pointer : '0] <= push_data;
    end
  end

  // A push into a full FIFO is lost
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) push |-> count < COUNT_W'(DEPTH) || (m_valid && m_ready);
  endproperty
  assert property (no_overflow);

endmodule
