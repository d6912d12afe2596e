// Scan capture of the top, with the five scan clocks
`timescale 1ns/1ps
module capture_top_tb;
  localparam int CHAINS = 32;

  localparam int CLOCKS = 5;
  localparam realtime CLOCK_RISE[CLOCKS] = '{0.0, 4.0, 8.0, 12.0, 16.0};

  logic [CLOCKS-1:0] scan_clock = '0;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  lzs_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data('0),
    .in_tunnel('0),
    .in_seq('0),
    .in_len('0),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(),
    .out_tunnel(),
    .out_seq(),
    .out_bytes(),
    .out_last(),
    .out_status(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid(),
    .axi_arready(1'b1),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awvalid(),
    .axi_awready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b1),
    .axi_bresp('0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_clk_top(scan_clock[0]),
    .scan_clk_p0(scan_clock[1]),
    .scan_clk_p1(scan_clock[2]),
    .scan_clk_p2(scan_clock[3]),
    .scan_clk_p3(scan_clock[4])
  );

  `include "lzs_top_probes.svh"
  `include "capture.svh"
endmodule
