-v tb/cells/sg13g2_slgcp_1.v
-v tb/cells/sg13g2_mux2_1.v
-v tb/cells/sg13g2_dllrq_1.v
