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

# The bench's own heads RAM model can hold one stuck cell, for the memory BIST run with a faulty SRAM
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = "tb/models/sram_2p_512x16_stuck.v"

# The top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets. The top's lane, swap and token registers face these pins, so the wire between the levels takes
# most of the period: 5.6 ns outside and 2.4 ns inside the partition. The ring gets half its period.
[[timing.port]]
name = "job_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tok_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "swap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan data is static in the functional modes and faces the top across half the die, so it takes the
# same budget; resets and clocks get only their driver
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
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

# In shift and capture every port is timed on the scan clocks with 18 ns outside, as at the top
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock-domain crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.g_jobs[*].g_counter.u_counter.alive", "u_control.g_jobs[*].g_counter.u_counter.event_gray", "u_control.u_snapshot.acknowledge", "u_control.u_snapshot.request_bit"]
reason = "Gray-coded event counts, the counters' alive bit and the handshake's request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_snapshot.result_word"]
reason = "the core loads its result word only when it answers a request, no sooner than 15 core cycles after a core reset, and no reset clears it, so the word holds while the ring can take it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.first", "u_reset_ring.u_sync.q"]
modes = ["func", "mbist"]
reason = "the ring reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.first", "u_reset_core.u_sync.q"]
modes = ["func", "mbist"]
reason = "the core reset asserts asynchronously and is released through its two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the layout scripts after the floorplan"

# The partition at its own pins: core resets with lane beats and a history read offered through the first edge
# after the pin rises, which the partition must ignore while its synchronizer still holds the reset
[[extra_bench]]
top = "lzs_part_tb"
files = ["model/lzs_ref_pkg.sv", "tb/lzs_part_tb.sv"]
plusargs = ["+test=resets"]

[power]
mode = "func"
workload = "test=workload"
# Power is taken over the peak window that the workload run prints. The run fails unless all eight engines
# compress through that window while a history is written back.
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
