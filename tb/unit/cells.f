--timescale 1ns/1ps
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/lzs_clock_gate.sv
rtl/lzs_clock_mux.sv
rtl/lzs_lockup.sv
rtl/lzs_sync.sv
rtl/lzs_reset_sync.sv
tb/unit/cells_tb.sv
