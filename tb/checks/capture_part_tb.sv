// Scan capture of the partition, its one scan clock on both clock pins
`timescale 1ns/1ps
module capture_part_tb;
  localparam int CHAINS = 8;

  localparam int CLOCKS = 1;
  localparam realtime CLOCK_RISE[CLOCKS] = '{4.0};

  logic [CLOCKS-1:0] scan_clock = '0;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  lzs_part dut (
    .clk(scan_clock[0]),
    .rst_n(1'b1),
    .ring_clk(scan_clock[0]),
    .ring_rst_n(1'b1),
    .job_valid('0),
    .job_data('0),
    .job_count('0),
    .job_first('0),
    .job_last('0),
    .job_tunnel('0),
    .job_seq('0),
    .job_status('0),
    .job_credit(),
    .tok_valid(),
    .tok_data(),
    .tok_last(),
    .tok_bytes(),
    .tok_tunnel(),
    .tok_seq(),
    .tok_status(),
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
    .swap_read_valid(),
    .swap_read_data(),
    .swap_done(1'b0),
    .swap_error(1'b0),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  `include "lzs_part_probes.svh"
  `include "capture.svh"
endmodule
