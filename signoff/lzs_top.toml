# Top: context manager, four SRAMs and four partitions
include = "signoff/lzs_top.limits.toml"
name = "lzs_top"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the layout scripts after the floorplan"

[power]
mode = "func"
workload = "test=workload"
