// Heads RAM model with one stuck cell on request, built on the kit's behavioural two-port core
`timescale 1ns/1ps
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  // With +stuck_cell, bit 5 of word 42 of partition 0's engine 1 heads RAM (its SRAM 5) holds 1 whatever
  // is written, until the end of the first BIST session. The RAM is healthy from then on, so a second
  // memory BIST must pass. Netlists flatten and prefix the names below the partition, so the path is
  // compared without escapes, by the partition's instance and the end of the name.
  localparam [8:0] STUCK_ADDRESS = 9'd42;
  localparam [15:0] STUCK_MASK = 16'h0020;

  reg chosen = 1'b0;
  reg session = 1'b0;
  reg healed = 1'b0;
  string partition;
  string target;
  string path;
  string plain;

  // A block with declarations of its own would add its name to the path
  initial begin
    partition = ".u_part0.";
    target = "engine[1].u_engine.u_heads.u_macro";
    path = $sformatf("%m");
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    for (int i = 0; i + partition.len() <= plain.len(); i++)
      if (plain.substr(i, i + partition.len() - 1) == partition)
        chosen = 1'b1;
    if (!$test$plusargs("stuck_cell") || plain.len() < target.len()
        || plain.substr(plain.len() - target.len(), plain.len() - 1) != target)
      chosen = 1'b0;
    if (chosen)
      $display("stuck cell: bit 5 of word 42 in %s until the first BIST session ends", plain);
  end

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1)
      session <= 1'b1;
    else if (session)
      healed <= 1'b1;
  end

  wire stuck = chosen && !healed;
  wire [15:0] a_din = (stuck && A_ADDR == STUCK_ADDRESS) ? (A_DIN | STUCK_MASK) : A_DIN;
  wire [15:0] a_bist_din = (stuck && A_BIST_ADDR == STUCK_ADDRESS) ? (A_BIST_DIN | STUCK_MASK) : A_BIST_DIN;
  wire [15:0] b_din = (stuck && B_ADDR == STUCK_ADDRESS) ? (B_DIN | STUCK_MASK) : B_DIN;
  wire [15:0] b_bist_din = (stuck && B_BIST_ADDR == STUCK_ADDRESS) ? (B_BIST_DIN | STUCK_MASK) : B_BIST_DIN;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK(A_CLK),
    .A_DLY(A_DLY),
    .A_MEN(A_MEN),
    .A_ADDR(A_ADDR),
    .A_DIN(a_din),
    .A_BM(A_BM),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_DOUT(A_DOUT),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(A_BIST_BM),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_CLK(A_BIST_CLK),
    .B_CLK(B_CLK),
    .B_DLY(B_DLY),
    .B_MEN(B_MEN),
    .B_ADDR(B_ADDR),
    .B_DIN(b_din),
    .B_BM(B_BM),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_DOUT(B_DOUT),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(B_BIST_BM),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_CLK(B_BIST_CLK)
  );

endmodule
