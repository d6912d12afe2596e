rtl/lzs_pkg.sv
-y rtl
+libext+.sv
