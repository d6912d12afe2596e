// Output sink with random back-pressure
`timescale 1ns/1ps
module lzs_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic [8:0]  out_tunnel,
  input  logic [15:0] out_seq,
  input  logic [15:0] out_bytes,
  input  logic        out_last,
  input  logic [1:0]  out_status
);
  import lzs_tb_pkg::*;
  import lzs_tb_board_pkg::*;

  Board board;
  Random random;

  // Settings from the test; watching is cleared while the chains shift
  int ready_percent = 100;
  bit watching = 1;

  logic        held = 1'b0;
  logic [107:0] held_word = '0;

  initial out_ready = 1'b0;

  always @(posedge clk) begin
    if (board != null && watching) begin

      // A presented word stays until taken
      if (held && rst_n && (!out_valid || {out_data, out_tunnel, out_seq, out_bytes, out_last, out_status} != held_word))
        board.fail("output word changed or dropped before out_ready");
      held <= out_valid && !out_ready && rst_n;
      held_word <= {out_data, out_tunnel, out_seq, out_bytes, out_last, out_status};

      if (out_valid && out_ready && rst_n) begin
        board.note($sformatf("word tunnel %0d seq %0d bytes %0d last %0d", out_tunnel, out_seq, out_bytes, out_last));
        if ($isunknown({out_data, out_tunnel, out_seq, out_bytes, out_last, out_status}))
          board.fail("output word has unknown bits");
        else
          board.word(out_data, int'(out_tunnel), int'(out_seq), int'(out_bytes), out_last, int'(out_status));
      end
      out_ready <= random.chance(ready_percent);
    end
  end

endmodule
