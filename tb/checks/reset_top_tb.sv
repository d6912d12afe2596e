// Four-state reset of the top: no control output unknown after both resets
`timescale 1ns/1ps
module reset_top_tb;
  localparam int HOLD_CYCLES = 20;
  localparam int SETTLE_CYCLES = 6;
  localparam int WATCH_CYCLES = 1200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [8:0]   out_tunnel;
  logic [15:0]  out_seq;
  logic [15:0]  out_bytes;
  logic         out_last;
  logic [1:0]   out_status;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [31:0]  scan_out;

  always #4 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // Every input held at a known value: no job, a ready sink, an idle AXI slave, an idle ring
  lzs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data('0),
    .in_tunnel('0),
    .in_seq('0),
    .in_len('0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_tunnel(out_tunnel),
    .out_seq(out_seq),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_status(out_status),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_bresp('0),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_clk_top(1'b0),
    .scan_clk_p0(1'b0),
    .scan_clk_p1(1'b0),
    .scan_clk_p2(1'b0),
    .scan_clk_p3(1'b0)
  );

  // Control outputs and the data outputs that the RTL resets are checked. The others are
  // reported, scan_out among them, because a stitched netlist ends each chain on any flop.
  string checked_name[$] =
    '{"in_ready", "out_valid", "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
      "ring_out_frame", "out_data", "out_tunnel", "out_seq", "out_bytes", "out_last", "out_status", "axi_araddr",
      "axi_arlen", "axi_arsize", "axi_arburst", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wdata",
      "axi_wstrb", "axi_wlast", "ring_out_data"};
  string open_name[$] = '{"scan_out"};

  function automatic bit checked_unknown(int index);
    case (index)
      0: return $isunknown(in_ready);
      1: return $isunknown(out_valid);
      2: return $isunknown(axi_arvalid);
      3: return $isunknown(axi_rready);
      4: return $isunknown(axi_awvalid);
      5: return $isunknown(axi_wvalid);
      6: return $isunknown(axi_bready);
      7: return $isunknown(ring_out_frame);
      8: return $isunknown(out_data);
      9: return $isunknown(out_tunnel);
      10: return $isunknown(out_seq);
      11: return $isunknown(out_bytes);
      12: return $isunknown(out_last);
      13: return $isunknown(out_status);
      14: return $isunknown(axi_araddr);
      15: return $isunknown(axi_arlen);
      16: return $isunknown(axi_arsize);
      17: return $isunknown(axi_arburst);
      18: return $isunknown(axi_awaddr);
      19: return $isunknown(axi_awlen);
      20: return $isunknown(axi_awsize);
      21: return $isunknown(axi_awburst);
      22: return $isunknown(axi_wdata);
      23: return $isunknown(axi_wstrb);
      24: return $isunknown(axi_wlast);
      25: return $isunknown(ring_out_data);
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit open_unknown(int index);
    case (index)
      0: return $isunknown(scan_out);
      default: return 1'b1;
    endcase
  endfunction

  `include "reset_watch.svh"
endmodule
