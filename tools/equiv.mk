# Equivalence of the last netlist of the flow against the RTL, at both levels

EQUIV ?= eqcheck
SYNTH ?= gatesyn
THREADS ?= 4

EQUIV_STAGE ?= place
EQUIV_BUDGET ?= 1200
EQUIV_THREADS ?= $(THREADS)
# The sources that synthesis read, so that a flow run on other sources is checked against those
EQUIV_RTL ?= $(or $(RTL),rtl/lzs_pkg.sv $(filter-out rtl/lzs_pkg.sv,$(sort $(wildcard rtl/*.sv))))

EQUIV_PART_NETLIST ?= build/lzs_part/$(EQUIV_STAGE)/lzs_part.v
EQUIV_PART_STAGES ?= build/lzs_part/synth/stages
EQUIV_TOP_NETLIST ?= build/lzs_top/$(EQUIV_STAGE)/lzs_top.v
EQUIV_TOP_STAGES ?= build/lzs_top/synth/stages

# The top's synthesis and stages take the partition as the cell of its slow view, so the reference
# does too, and the partition is compared at its pins like the SRAMs.
EQUIV_PART_VIEW ?= build/lzs_part/views/lzs_part_slow.lib

# Slow-corner views, as synthesis reads them
equiv_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
equiv_cells = $(equiv_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
equiv_sram = $(equiv_kit)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
EQUIV_PART_LIBS = $(equiv_cells) $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(call equiv_sram,$(macro)))
EQUIV_TOP_LIBS = $(equiv_cells) $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(call equiv_sram,$(macro)))

EQUIV_PART_CLOCKS = clk ring_clk
EQUIV_TOP_CLOCKS = clk ring_clk scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3

# After stitching, a lockup latch takes the last top flop of its chain in place of scan_in[c], and
# the partition's scan_in pins are compared as box pins. The copy of the netlist therefore gets
# back the RTL's lockup inputs, and the chains are left to the scan shift simulation.
EQUIV_TOP_EDITS = --connect 'g_lockup\[(\d+)\]\.u_lockup\.u_cell' D 'scan_in[\1]'

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))
equiv_lib_flags = $(foreach lib,$(1),--lib $(lib))

# Both checks run on every call, since a pass written for an overridden netlist must not stand for
# the flow's own. build/equiv/<level>/pass only records the last pass.
.PHONY: equiv-part equiv-top build/equiv/lzs_part/pass build/equiv/lzs_top/pass

equiv-part: build/equiv/lzs_part/pass
equiv-top: build/equiv/lzs_top/pass

# The checker refuses a path through a symbolic link (build/ may be one) and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
# $(1) level, $(2) netlist, $(3) stages, $(4) kit libraries, $(5) clocks, $(6) netlist edits, $(7) views
define equiv_run
	@work=$$(realpath -m build/equiv/$(1)); \
	test -f $(3)/hints.lec || { echo "equiv $(1): no stages from synthesis in $(3)"; exit 1; }; \
	rm -rf $$work && mkdir -p $$work/in && cp -r $(3) $$work/in/stages $(if $(7),&& cp $(7) $$work/in/) || exit 1; \
	$(SYNTH) ref --top $(1) $(call equiv_lib_flags,$(4) $(addprefix $$work/in/,$(notdir $(7)))) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $$work/in/ref.v.findings -o $$work/in/ref.v $(EQUIV_RTL) > $$work/ref.log 2>&1 || \
	  { tail -20 $$work/ref.log; exit 1; }; \
	python3 tools/equiv_netlist.py $(2) $$work/in/net.v --top $(1) --remove scan_out $(6) || exit 1; \
	golden_x=free; \
	if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $$work/in/ref.v.findings; then \
	  golden_x=dont_care; \
	  echo "equiv $(1): the RTL leaves values open, so an x of the RTL may take any value:"; \
	  grep -E '^(x|z|undriven|full_case|parallel_case) ' $$work/in/ref.v.findings | sed 's/^/  /'; \
	fi; \
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(call equiv_list,$(4) $(addprefix in/,$(notdir $(7))))|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(5))|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_job.tmpl > $$work/job.yaml; \
	echo "equiv $(1): $(2) against the RTL in $$work"; \
	start=$$(date +%s); \
	( cd $$work && $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	grep -h "Verdict" $$work/run.log | sed 's/^.*\] //'; \
	echo "equiv $(1): exit $$status after $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0 || { tail -20 $$work/run.log; exit 1; }; \
	touch $$work/pass
endef

build/equiv/lzs_part/pass: $(EQUIV_PART_NETLIST)
	$(call equiv_run,lzs_part,$(EQUIV_PART_NETLIST),$(EQUIV_PART_STAGES),$(EQUIV_PART_LIBS),$(EQUIV_PART_CLOCKS),,)

build/equiv/lzs_top/pass: $(EQUIV_TOP_NETLIST) $(EQUIV_PART_VIEW)
	$(call equiv_run,lzs_top,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_LIBS),$(EQUIV_TOP_CLOCKS),$(EQUIV_TOP_EDITS),$(EQUIV_PART_VIEW))
