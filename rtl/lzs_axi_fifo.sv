// Shift FIFO whose head register drives an AXI channel's pins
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

  logic [WIDTH-1:0] entry [DEPTH];
  logic             pop;
  logic [COUNT_W-1:0] kept;

  assign pop = m_valid & m_ready;
  assign kept = count - COUNT_W'(pop);
  assign m_data = entry[0];

  // Occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      m_valid <= 1'b0;
    end else begin
      count <= kept + COUNT_W'(push);
      m_valid <= (kept != '0) | push;
    end
  end

  // Entries move towards the head on a pop; a push lands behind the kept ones
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && kept == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH-1) begin
        entry[i] <= entry[(i < DEPTH-1) ? i+1 : i];
      end
    end
  end

  // A push into a full FIFO is lost
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) push |-> (kept < COUNT_W'(DEPTH));
  endproperty
  assert property (no_overflow);

endmodule
