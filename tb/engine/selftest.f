model/lzs_ref_pkg.sv
tb/engine/lzs_ref_selftest.sv
