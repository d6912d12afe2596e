// Tunnel-state RAM, one port, on RM_IHPSG13_1P_512x64_c2_bm_bist
module lzs_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_mem_en,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_wdata
);

  // Read enable is the inverse of write, so write-through is never used
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_mem_en),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(~bist_write),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({64{1'b1}})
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

  // Quiet cycles around a BIST enable edge
  bist_edge: assert property (@(posedge clk) disable iff (!edge_standing)
    ((bist_en === 1'b1 && $past(bist_en) === 1'b0) || (bist_en === 1'b0 && $past(bist_en) === 1'b1))
    |-> ((en | bist_mem_en) === 1'b0 && $past(en | bist_mem_en) === 1'b0))
    else $error("%m: memory enabled in the cycle before or at a BIST enable edge");

  bist_edge_after: assert property (@(posedge clk) disable iff (!edge_standing)
    (($past(bist_en) === 1'b1 && $past(bist_en, 2) === 1'b0) || ($past(bist_en) === 1'b0 && $past(bist_en, 2) === 1'b1))
    |-> ((en | bist_mem_en) === 1'b0))
    else $error("%m: memory enabled in the cycle after a BIST enable edge");
`endif

endmodule
