# Partition: two engines and six SRAMs, placed four times in the top
include = "signoff/lzs_part.limits.toml"
name = "lzs_part"
design = "designs/lzs_part.json"
patience = 3

[files]
synth = "build/lzs_part/synth/lzs_part.v"
def = "build/lzs_part/final/lzs_part.def"
gds = "build/lzs_part/final/lzs_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzs_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzs_part.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lzs_part.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lzs_part.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the layout scripts after the floorplan"

[power]
mode = "func"
workload = "test=workload"
