// Scan shift through every chain of the partition, on the one scan clock of its shift mode
`timescale 1ns/1ps
module scan_part_tb;
  localparam int CHAINS = 8;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Rising at 4 ns in each 40 ns period
  initial begin
    #4;
    forever begin
      scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      #20;
    end
  end

  lzs_part dut (
    .clk(scan_clk),
    .rst_n(1'b1),
    .ring_clk(scan_clk),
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
    .scan_en(1'b1),
    .scan_mode(1'b1)
  );

  `include "scan_shift.svh"
endmodule
