// Control ring master: one four-byte frame at a time, driven and sampled on the falling edge
`timescale 1ns/1ps
module lzs_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  import lzs_tb_board_pkg::*;

  localparam int NODES = 5;

  Board board;
  int frames = 0;
  int timeouts = 0;
  int retries = 0;
  bit retry = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
  end

  // Send header, address, data and status; wait for the same frame to return
  task automatic access(input int hop, input bit write, input int address, input int data, output int result,
                        output bit acknowledged, output bit error);
    logic [7:0] sent[4];
    logic [7:0] seen[4];
    int waited = 0;
    sent[0] = {3'b000, write, 4'(hop)};
    sent[1] = 8'(address);
    sent[2] = 8'(data);
    sent[3] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_data = sent[i];
      ring_in_frame = (i == 0);
    end
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    while (!ring_out_frame) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 64) begin
        timeouts++;
        retry = 0;
        acknowledged = 0;
        error = 0;
        result = -1;
        return;
      end
    end
    for (int i = 0; i < 4; i++) begin
      seen[i] = ring_out_data;
      if (i < 3)
        @(negedge ring_clk);
    end
    frames++;
    if (seen[0] != {3'b000, write, 4'(hop - NODES)} || seen[1] != sent[1])
      board.fail($sformatf("ring frame to hop %0d came back as %h %h, sent %h %h", hop, seen[0], seen[1], sent[0],
                           sent[1]));
    if (write && seen[2] != sent[2])
      board.fail($sformatf("ring write to hop %0d changed its data byte to %h", hop, seen[2]));
    result = int'(seen[2]);
    acknowledged = seen[3][0];
    error = seen[3][1];
    retry = seen[3][2];
    if (retry)
      retries++;
  endtask

  // A node answers retry while its copy of core values is stale
  task automatic retried(input int hop, input bit write, input int address, input int data, output int result,
                         output bit acknowledged, output bit error);
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(hop, write, address, data, result, acknowledged, error);
      if (!retry)
        return;
    end
    board.fail($sformatf("ring access to hop %0d register %h still answered retry after 20 attempts", hop, address));
  endtask

  task automatic write(input int hop, input int address, input int data);
    int result;
    bit acknowledged;
    bit error;
    retried(hop, 1, address, data, result, acknowledged, error);
    if (!acknowledged || error)
      board.fail($sformatf("ring write of %h to hop %0d register %h: acknowledge %0d error %0d", data, hop, address,
                           acknowledged, error));
  endtask

  task automatic read(input int hop, input int address, output int data);
    bit acknowledged;
    bit error;
    retried(hop, 0, address, 0, data, acknowledged, error);
    if (!acknowledged || error)
      board.fail($sformatf("ring read of hop %0d register %h: acknowledge %0d error %0d", hop, address,
                           acknowledged, error));
  endtask

endmodule
