--timescale 1ns/1ps
rtl/lzs_pkg.sv
rtl/lzs_sync.sv
rtl/lzs_ring_node.sv
rtl/lzs_ring_handshake.sv
rtl/lzs_ring_counter.sv
rtl/lzs_top_control.sv
rtl/lzs_part_control.sv
tb/unit/ring_tb.sv
