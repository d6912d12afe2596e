# Top in scan shift: power and drop with random fill at 25 MHz
include = "signoff/lzs_top.limits.toml"
name = "lzs_top-shift"
design = "design.json"
patience = 4

[files]
synth = "build/lzs_top/synth/lzs_top.v"
def = "build/lzs_top/final/lzs_top.def"
gds = "build/lzs_top/final/lzs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzs_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lzs_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lzs_top.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "lzs_part"
lef = "build/lzs_part/views/lzs_part.lef"
gds = "build/lzs_part/final/lzs_part.gds"
lib = { slow = "build/lzs_part/views/lzs_part_slow.lib", typical = "build/lzs_part/views/lzs_part_typ.lib", fast = "build/lzs_part/views/lzs_part_fast.lib" }

# Test and reset ports in the functional modes. scan_mode holds scan data static there. Scan inputs get half
# the core period and scan outputs 3 ns, since they leave the partitions late and cross half the die. The
# resets and clocks get only their driver.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*clk"
modes = ["func", "mbist"]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the layout scripts after the floorplan"

[power]
mode = "shift"
workload = "test=shift"
# Supply enters at six taps per rail from the chip's TopMetal2 grid, three on the north edge and three on the south
# edge, on the top's outermost TopMetal2 straps at a sixth, a half and five sixths of the width (flow/final.tcl)
sources.VDD = [["TopMetal2", 545.22, 48.78], ["TopMetal2", 1635.66, 48.78], ["TopMetal2", 2726.10, 48.78], ["TopMetal2", 545.22, 2568.78], ["TopMetal2", 1635.66, 2568.78], ["TopMetal2", 2726.10, 2568.78]]
sources.VSS = [["TopMetal2", 545.22, 18.78], ["TopMetal2", 1635.66, 18.78], ["TopMetal2", 2726.10, 18.78], ["TopMetal2", 545.22, 2598.78], ["TopMetal2", 1635.66, 2598.78], ["TopMetal2", 2726.10, 2598.78]]
