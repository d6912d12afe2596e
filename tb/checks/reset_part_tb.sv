// Four-state reset of the partition: no control output unknown after both resets
`timescale 1ns/1ps
module reset_part_tb;
  localparam int E = 2;
  localparam int HOLD_CYCLES = 20;
  localparam int SETTLE_CYCLES = 6;
  localparam int WATCH_CYCLES = 1200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [E-1:0]      job_credit;
  logic [E-1:0]      tok_valid;
  logic [64*E-1:0]   tok_data;
  logic [E-1:0]      tok_last;
  logic [16*E-1:0]   tok_bytes;
  logic [9*E-1:0]    tok_tunnel;
  logic [16*E-1:0]   tok_seq;
  logic [2*E-1:0]    tok_status;
  logic              swap_read_valid;
  logic [63:0]       swap_read_data;
  logic              mbist_done;
  logic [5:0]        mbist_fail;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;
  logic [7:0]        scan_out;

  always #4 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // Every input held at a known value, the lanes and the ring idle
  lzs_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .job_valid('0),
    .job_data('0),
    .job_count('0),
    .job_first('0),
    .job_last('0),
    .job_tunnel('0),
    .job_seq('0),
    .job_status('0),
    .job_credit(job_credit),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_last(tok_last),
    .tok_bytes(tok_bytes),
    .tok_tunnel(tok_tunnel),
    .tok_seq(tok_seq),
    .tok_status(tok_status),
    .tok_credit('0),
    .swap_engine(1'b0),
    .swap_start(1'b0),
    .swap_position('0),
    .swap_length('0),
    .swap_write(1'b0),
    .swap_write_address('0),
    .swap_write_data('0),
    .swap_read(1'b0),
    .swap_read_address('0),
    .swap_read_valid(swap_read_valid),
    .swap_read_data(swap_read_data),
    .swap_done(1'b0),
    .swap_error(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .scan_mode(1'b0)
  );

  // Control outputs and the data outputs that the RTL resets are checked. The others are
  // reported, scan_out among them, because a stitched netlist ends each chain on any flop.
  string checked_name[$] =
    '{"job_credit", "tok_valid", "swap_read_valid", "mbist_done", "ring_out_frame", "tok_data", "tok_last",
      "tok_bytes", "swap_read_data", "mbist_fail", "ring_out_data"};
  string open_name[$] = '{"tok_tunnel", "tok_seq", "tok_status", "scan_out"};

  function automatic bit checked_unknown(int index);
    case (index)
      0: return $isunknown(job_credit);
      1: return $isunknown(tok_valid);
      2: return $isunknown(swap_read_valid);
      3: return $isunknown(mbist_done);
      4: return $isunknown(ring_out_frame);
      5: return $isunknown(tok_data);
      6: return $isunknown(tok_last);
      7: return $isunknown(tok_bytes);
      8: return $isunknown(swap_read_data);
      9: return $isunknown(mbist_fail);
      10: return $isunknown(ring_out_data);
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit open_unknown(int index);
    case (index)
      0: return $isunknown(tok_tunnel);
      1: return $isunknown(tok_seq);
      2: return $isunknown(tok_status);
      3: return $isunknown(scan_out);
      default: return 1'b1;
    endcase
  endfunction

  `include "reset_watch.svh"
endmodule
