# Top: context manager, four SRAMs and four partitions
include = "signoff/lzs_top.limits.toml"
name = "lzs_top"
design = "design.json"
patience = 2
# The tester gives the five scan clocks one period and fixed, staggered edges
related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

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

# Structure that the design has on purpose
[[allow]]
what = "latch"
names = ["g_lockup[*].u_lockup.u_cell"]
reason = "scan lockup latches between the top's segments and the partitions' segments, transparent while the muxed core clock is low"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst moves whole 16-byte beats in incrementing order, so size, burst type and write strobes are fixed"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the swap unit counts the beats of each read burst itself; only an assertion compares axi_rlast with that count"

# Clock-domain crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_axi_counter.alive", "u_control.u_axi_counter.event_gray", "u_control.u_rule_counter.alive", "u_control.u_rule_counter.event_gray", "u_control.u_sequence_counter.alive", "u_control.u_sequence_counter.event_gray", "u_control.u_exchange.acknowledge", "u_control.u_exchange.request_bit"]
reason = "Gray-coded event counts, the counters' alive bit and the handshake's request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_exchange.request_word"]
reason = "the ring loads its request word only at a launch, which waits for the last acknowledge to fall and for three ring cycles after a ring reset, and no reset clears it, so the word holds while the core can take it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_exchange.result_word"]
reason = "the core loads its result word only when it answers a request, no sooner than 15 core cycles after a core reset, and no reset clears it, so the word holds while the ring can take it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first", "u_ring_reset_sync.u_sync.q"]
modes = ["func", "mbist"]
reason = "the ring reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.first", "u_core_reset_sync.u_sync.q"]
modes = ["func", "mbist"]
reason = "the core reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
modes = ["func", "mbist"]
reason = "each partition releases both resets through two-flop synchronizers of its own, which the partition's sign-off checks"

# The lockup latches take their data from scan_in in the RTL, and from the last flop of the top's segment
# once the chains are stitched. They carry only scan data, so they are compared with that input held.
[[inserted]]
hold = { scan_en = 0, "sg13g2_dllrq_1/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched, through the lockup latches, by the layout scripts after the floorplan"

[power]
mode = "func"
workload = "test=workload"
# Power is taken over the peak window that the workload run prints. The run fails unless all eight engines
# compress through that window while a history is written back.
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# Each partition draws its own power over the same window, as its functional sign-off measured it on a trial
# build of this layout (52.2 mW)
macro_mw.lzs_part = 52.2
# Six taps per rail from the chip's TopMetal2 grid, three on the north edge and three on the south edge,
# fed at the middle of each tap's pin, as the final stage writes them to taps.toml
sources.VDD = [["TopMetal2", 540.60, 2.50], ["TopMetal2", 1620.60, 2.50], ["TopMetal2", 2700.60, 2.50], ["TopMetal2", 540.60, 2614.54], ["TopMetal2", 1620.60, 2614.54], ["TopMetal2", 2700.60, 2614.54]]
sources.VSS = [["TopMetal2", 570.60, 2.50], ["TopMetal2", 1650.60, 2.50], ["TopMetal2", 2730.60, 2.50], ["TopMetal2", 570.60, 2614.54], ["TopMetal2", 1650.60, 2614.54], ["TopMetal2", 2730.60, 2614.54]]
