// Small synchronous FIFO for the engine's token and job-header queues
module lzs_engine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  assign not_empty = count != '0;
  assign head = storage[read_pointer];

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
    end
  end

  // Storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    lzs_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_enable) begin
      assert (!(push && !pop && count == DEPTH[POINTER_W:0]))
        else $error("%m: push into a full queue");
      assert (!(pop && count == '0))
        else $error("%m: pop from an empty queue");
    end
  end

endmodule
