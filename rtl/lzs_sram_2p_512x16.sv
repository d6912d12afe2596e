// Heads RAM, two ports, on RM_IHPSG13_2P_512x16_c2_bm_bist
module lzs_sram_2p_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_en,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [15:0] b_wdata,
  output logic [15:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_a_en,
  input  logic        bist_a_write,
  input  logic [8:0]  bist_a_address,
  input  logic [15:0] bist_a_wdata,
  input  logic        bist_b_en,
  input  logic        bist_b_write,
  input  logic [8:0]  bist_b_address,
  input  logic [15:0] bist_b_wdata
);

  // Read enable is the inverse of write, so write-through is never used
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_en),
    .A_WEN(a_write),
    .A_REN(~a_write),
    .A_ADDR(a_address),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_a_en),
    .A_BIST_WEN(bist_a_write),
    .A_BIST_REN(~bist_a_write),
    .A_BIST_ADDR(bist_a_address),
    .A_BIST_DIN(bist_a_wdata),
    .A_BIST_BM({16{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_en),
    .B_WEN(b_write),
    .B_REN(~b_write),
    .B_ADDR(b_address),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM({16{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_b_en),
    .B_BIST_WEN(bist_b_write),
    .B_BIST_REN(~bist_b_write),
    .B_BIST_ADDR(bist_b_address),
    .B_BIST_DIN(bist_b_wdata),
    .B_BIST_BM({16{1'b1}})
  );

`ifndef SYNTHESIS
  // Checks are armed once reset has been seen asserted and then released. Before that, from a random
  // start, the owners' enables and their past values are whatever the flops powered up with.
  logic reset_seen = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n === 1'b1)
      armed <= 1'b1;
  end

  // The checks stand down while scan shifts and for two cycles after, because shifted data reaches the
  // enables and addresses, and the past values that the BIST-edge checks read come from the chains.
  logic [1:0] shifted = 2'b00;
  logic       standing;

  always @(posedge clk)
    shifted <= {shifted[0], scan_en !== 1'b0};

  assign standing = armed && scan_en === 1'b0 && shifted == 2'b00;

  // The BIST-edge checks also stand down while the core reset is asserted and for two cycles after. A core
  // reset during MBIST clears bist_en at once, with no quiet cycle before it, and every RAM is then swept or
  // written before it is read.
  logic [1:0] in_reset = 2'b00;
  logic       edge_standing;

  always @(posedge clk)
    in_reset <= {in_reset[0], rst_n !== 1'b1};

  assign edge_standing = standing && rst_n === 1'b1 && in_reset == 2'b00;

  // Port conflicts
  // The macro has no same-address conflict handling. A read of the word that the other port
  // writes is undefined in silicon, while the model returns the old word and would hide it.
  a_write_b_read: assert property (@(posedge clk) disable iff (!standing)
    (bist_en ? (bist_a_en && bist_a_write && bist_b_en && !bist_b_write && bist_a_address == bist_b_address)
             : (a_en && a_write && b_en && !b_write && a_address == b_address)) !== 1'b1)
    else $error("%m: port B reads address %0d while port A writes it", $sampled(bist_en ? bist_b_address : b_address));

  b_write_a_read: assert property (@(posedge clk) disable iff (!standing)
    (bist_en ? (bist_b_en && bist_b_write && bist_a_en && !bist_a_write && bist_a_address == bist_b_address)
             : (b_en && b_write && a_en && !a_write && a_address == b_address)) !== 1'b1)
    else $error("%m: port A reads address %0d while port B writes it", $sampled(bist_en ? bist_a_address : a_address));

  both_write: assert property (@(posedge clk) disable iff (!standing)
    (bist_en ? (bist_a_en && bist_a_write && bist_b_en && bist_b_write && bist_a_address == bist_b_address)
             : (a_en && a_write && b_en && b_write && a_address == b_address)) !== 1'b1)
    else $error("%m: both ports write address %0d", $sampled(bist_en ? bist_a_address : a_address));

  // Quiet cycles around a BIST enable edge
  bist_edge: assert property (@(posedge clk) disable iff (!edge_standing)
    ((bist_en === 1'b1 && $past(bist_en) === 1'b0) || (bist_en === 1'b0 && $past(bist_en) === 1'b1))
    |-> ((a_en | b_en | bist_a_en | bist_b_en) === 1'b0 && $past(a_en | b_en | bist_a_en | bist_b_en) === 1'b0))
    else $error("%m: memory enabled in the cycle before or at a BIST enable edge");

  bist_edge_after: assert property (@(posedge clk) disable iff (!edge_standing)
    (($past(bist_en) === 1'b1 && $past(bist_en, 2) === 1'b0) || ($past(bist_en) === 1'b0 && $past(bist_en, 2) === 1'b1))
    |-> ((a_en | b_en | bist_a_en | bist_b_en) === 1'b0))
    else $error("%m: memory enabled in the cycle after a BIST enable edge");
`endif

endmodule
