# The project's own checks: four-state reset and scan shift in the simulator, flat timing in the
# router, chain lengths, hold-buffer area and swap time, each with its bad input

CHECKS := build/checks
CHECKS_THREADS ?= $(THREADS)
CHECKS_SIM = $(SIM) --timescale 1ns/1ps --threads $(CHECKS_THREADS)
CHECKS_GATES = -nospecify
CHECKS_PART_NETLIST ?= build/lzs_part/synth/lzs_part.v
CHECKS_TOP_NETLIST ?= build/lzs_top/synth/lzs_top.v
SCAN_STAGE ?= place
SCAN_PART_NETLIST ?= build/lzs_part/$(SCAN_STAGE)/lzs_part.v
SCAN_TOP_NETLIST ?= build/lzs_top/$(SCAN_STAGE)/lzs_top.v
SCAN_PART_CHAINS ?= $(firstword $(wildcard build/lzs_part/$(SCAN_STAGE)/lzs_part.chains) build/lzs_part/scan/chains.txt)
SCAN_TOP_CHAINS ?= $(firstword $(wildcard build/lzs_top/$(SCAN_STAGE)/lzs_top.chains) build/lzs_top/scan/chains.txt)

.PHONY: checks check-reset-part check-reset-top check-chain-lengths check-scan-part check-scan-top
.PHONY: check-hold-area check-flat-timing check-swap-time
.PHONY: checks-bad check-reset-bad check-scan-bad check-chain-lengths-bad check-hold-area-bad check-swap-time-bad

checks: check-reset-part check-reset-top check-chain-lengths check-scan-part check-scan-top check-hold-area \
  check-flat-timing check-swap-time

# One run of the simulator, judged by its exit and its PASS line
# $(1) run name, $(2) words
define checks_sim
	@mkdir -p $(CHECKS)
	@$(CHECKS_SIM) $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -h -e '^PASS' -e '^FAIL' -e 'FAIL ' -e '^unknown' -e '^chain' -e '^swap' -e '^note' $(CHECKS)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(CHECKS)/$(1).log; then \
	  echo "FAIL $(1): exit $$status, see $(CHECKS)/$(1).log"; exit 1; fi
endef

# The same on a bad input, which must fail
define checks_sim_bad
	@mkdir -p $(CHECKS)
	@$(CHECKS_SIM) $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -h -e 'FAIL ' -e '^unknown' -e '^chain' $(CHECKS)/$(1).log | head -5; \
	if [ $$status -eq 0 ] || grep -q '^PASS' $(CHECKS)/$(1).log; then \
	  echo "FAIL $(1): the check passed its bad input"; exit 1; fi; \
	echo "PASS $(1): the check failed its bad input (exit $$status)"
endef

# Four-state reset: the RTL, then the synthesized netlist from X
check-reset-part: $(CHECKS_PART_NETLIST)
	$(call checks_sim,reset_part_rtl,-f tb/checks/kit_part.f -f tb/checks/rtl.f tb/checks/reset_part_tb.sv --top reset_part_tb +label=lzs_part/rtl)
	$(call checks_sim,reset_part_netlist,$(CHECKS_GATES) -f tb/checks/kit_part.f $(CHECKS_PART_NETLIST) tb/checks/reset_part_tb.sv --top reset_part_tb +label=lzs_part/netlist)

check-reset-top: $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST)
	$(call checks_sim,reset_top_rtl,-f tb/checks/kit_top.f -f tb/checks/rtl.f tb/checks/reset_top_tb.sv --top reset_top_tb +label=lzs_top/rtl)
	$(call checks_sim,reset_top_netlist,$(CHECKS_GATES) -f tb/checks/kit_top.f $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST) tb/checks/reset_top_tb.sv --top reset_top_tb +label=lzs_top/netlist)

# A flop whose reset pin is tied off holds an unknown state that reaches a control output
check-reset-bad: $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/check_reset_fault.py $(CHECKS_PART_NETLIST) $(CHECKS)/lzs_part_reset_fault.v 'u_mbist\.done\$$.*'
	$(call checks_sim_bad,reset_part_bad,$(CHECKS_GATES) -f tb/checks/kit_part.f $(CHECKS)/lzs_part_reset_fault.v tb/checks/reset_part_tb.sv --top reset_part_tb +label=lzs_part/bad)
	python3 scripts/check_reset_fault.py $(CHECKS_TOP_NETLIST) $(CHECKS)/lzs_top_reset_fault.v 'u_control\.enable_config\$$.*'
	$(call checks_sim_bad,reset_top_bad,$(CHECKS_GATES) -f tb/checks/kit_top.f $(CHECKS)/lzs_top_reset_fault.v $(CHECKS_PART_NETLIST) tb/checks/reset_top_tb.sv --top reset_top_tb +label=lzs_top/bad)

# Chain lengths from the definitions of both levels
CHECKS_CHAINS_PART = python3 scripts/check_chains.py --part $(SCAN_PART_CHAINS) --part-netlist $(SCAN_PART_NETLIST) \
  --part-args $(CHECKS)/scan_part.args
CHECKS_CHAINS = $(CHECKS_CHAINS_PART) --top $(SCAN_TOP_CHAINS) --top-netlist $(SCAN_TOP_NETLIST) \
  --top-args $(CHECKS)/scan_top.args

check-chain-lengths: $(SCAN_PART_NETLIST:.v=.def) $(SCAN_TOP_NETLIST:.v=.def)
	@mkdir -p $(CHECKS)
	$(CHECKS_CHAINS)

# Scan shift through every chain of the stitched netlists, each chain expected at its defined length
check-scan-part: $(SCAN_PART_NETLIST:.v=.def)
	@mkdir -p $(CHECKS)
	$(CHECKS_CHAINS_PART) --lengths-only
	$(call checks_sim,scan_part,$(CHECKS_GATES) -f tb/checks/kit_part.f $(SCAN_PART_NETLIST) tb/checks/scan_part_tb.sv -f $(CHECKS)/scan_part.args --top scan_part_tb +label=lzs_part)

check-scan-top: $(SCAN_PART_NETLIST:.v=.def) $(SCAN_TOP_NETLIST:.v=.def)
	@mkdir -p $(CHECKS)
	$(CHECKS_CHAINS) --lengths-only
	$(call checks_sim,scan_top,$(CHECKS_GATES) -f tb/checks/kit_top.f $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) tb/checks/scan_top_tb.sv -f $(CHECKS)/scan_top.args --top scan_top_tb +label=lzs_top)

# Bad inputs of the chain checks: netlists stitched here in netlist order, whole, with one chain
# broken, without lockup latches, and with uneven chains
CHECKS_STITCH = python3 tb/checks/stitch_netlist.py
$(CHECKS)/stitched/lzs_part.v: $(CHECKS_PART_NETLIST) tb/checks/stitch_netlist.py
	mkdir -p $(@D)
	$(CHECKS_STITCH) $< $@ --level lzs_part --chains 8 --definitions $(@D)/lzs_part.chains
	$(CHECKS_STITCH) $< $(@D)/lzs_part_broken.v --level lzs_part --chains 8 --definitions $(@D)/lzs_part_broken.chains --break-chain 3

$(CHECKS)/stitched/lzs_top.v: $(CHECKS_TOP_NETLIST) tb/checks/stitch_netlist.py
	mkdir -p $(@D)
	$(CHECKS_STITCH) $< $@ --level lzs_top --chains 32 --definitions $(@D)/lzs_top.chains
	$(CHECKS_STITCH) $< $(@D)/lzs_top_uneven.v --level lzs_top --chains 32 --definitions $(@D)/lzs_top_uneven.chains --move 60
	python3 tb/checks/remove_lockups.py $@ $(@D)/lzs_top_no_lockup.v

check-chain-lengths-bad: $(CHECKS)/stitched/lzs_part.v $(CHECKS)/stitched/lzs_top.v
	! python3 scripts/check_chains.py --part $(CHECKS)/stitched/lzs_part.chains --top $(CHECKS)/stitched/lzs_top_uneven.chains \
	  --top-netlist $(CHECKS)/stitched/lzs_top_uneven.v
	! python3 scripts/check_chains.py --part $(CHECKS)/stitched/lzs_part.chains --part-netlist $(CHECKS)/stitched/lzs_part_broken.v
	@echo "PASS check-chain-lengths-bad: the check failed uneven chains and a broken link"

check-scan-bad: $(CHECKS)/stitched/lzs_part.v $(CHECKS)/stitched/lzs_top.v
	python3 scripts/check_chains.py --part $(CHECKS)/stitched/lzs_part.chains --top $(CHECKS)/stitched/lzs_top.chains \
	  --part-netlist $(CHECKS)/stitched/lzs_part.v --top-netlist $(CHECKS)/stitched/lzs_top.v \
	  --part-args $(CHECKS)/stitched/scan_part.args --top-args $(CHECKS)/stitched/scan_top.args
	$(call checks_sim,scan_part_stitched,$(CHECKS_GATES) -f tb/checks/kit_part.f $(CHECKS)/stitched/lzs_part.v tb/checks/scan_part_tb.sv -f $(CHECKS)/stitched/scan_part.args --top scan_part_tb +label=lzs_part/stitched-here)
	$(call checks_sim_bad,scan_part_broken,$(CHECKS_GATES) -f tb/checks/kit_part.f $(CHECKS)/stitched/lzs_part_broken.v tb/checks/scan_part_tb.sv -f $(CHECKS)/stitched/scan_part.args --top scan_part_tb +label=lzs_part/broken)
	$(call checks_sim,scan_top_stitched,$(CHECKS_GATES) -f tb/checks/kit_top.f $(CHECKS)/stitched/lzs_top.v $(CHECKS)/stitched/lzs_part.v tb/checks/scan_top_tb.sv -f $(CHECKS)/stitched/scan_top.args --top scan_top_tb +label=lzs_top/stitched-here)
	$(call checks_sim_bad,scan_top_no_lockup,$(CHECKS_GATES) -f tb/checks/kit_top.f $(CHECKS)/stitched/lzs_top_no_lockup.v $(CHECKS)/stitched/lzs_part.v tb/checks/scan_top_tb.sv -f $(CHECKS)/stitched/scan_top.args --top scan_top_tb +label=lzs_top/no-lockup)

# Hold-buffer area of each routed level
HOLD_STAGE ?= final
HOLD_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HOLD_AREA = python3 scripts/check_hold_area.py --lef $(HOLD_LEF)

check-hold-area:
	@$(HOLD_AREA) --level lzs_part --def build/lzs_part/$(HOLD_STAGE)/lzs_part.def; part=$$?; \
	$(HOLD_AREA) --level lzs_top --def build/lzs_top/$(HOLD_STAGE)/lzs_top.def; top=$$?; \
	exit $$((part | top))

# The placed partition with every small buffer turned into a delay cell
check-hold-area-bad: build/lzs_part/place/lzs_part.def
	@mkdir -p $(CHECKS)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/ sg13g2_buf_[12] / sg13g2_dlygate4sd3_1 /' $< > $(CHECKS)/lzs_part_delay_cells.def
	! $(HOLD_AREA) --level lzs_part --def $(CHECKS)/lzs_part_delay_cells.def
	@echo "PASS check-hold-area-bad: the check failed its bad input"

# Flat timing across the hierarchy, one router session for each mode and corner
FLAT_STAGE ?= final
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= build/lzs_top/$(FLAT_STAGE)/lzs_top.v
FLAT_PART_NETLIST ?= build/lzs_part/$(FLAT_STAGE)/lzs_part.v
FLAT_SPEF ?= build/$$level/$(FLAT_STAGE)/$${level}_$$corner.spef build/$$level/$(FLAT_STAGE)/$$level.spef

check-flat-timing:
	@mkdir -p $(CHECKS)/flat; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS)/flat/$${mode}_$$corner.log; \
	    level=lzs_top; top_spef="$(FLAT_SPEF)"; level=lzs_part; part_spef="$(FLAT_SPEF)"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	      FLAT_TOP_SPEF="$$top_spef" FLAT_PART_SPEF="$$part_spef" FLAT_REPORTS=$(CHECKS)/flat FLAT_THREADS=$(CHECKS_THREADS) \
	      $(PNR) -exit scripts/check_flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -h -e '^PASS' -e '^FAIL' $$log || echo "FAIL flat timing $$mode/$$corner: no verdict, see $$log"; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat timing: $$failed runs failed"; exit 1; fi; \
	echo "PASS flat timing: every mode at every corner"

# Swap time at the top, on the RTL, against chip memory at the latency the budget assumes
SWAP_TIME = -f tb/checks/kit_top.f -f tb/checks/rtl.f tb/checks/swap_axi.sv tb/checks/swap_time_tb.sv --top swap_time_tb

check-swap-time:
	$(call checks_sim,swap_time,$(SWAP_TIME) +swaps=8)

# Chip memory slower than the budget assumes
check-swap-time-bad:
	$(call checks_sim_bad,swap_time_bad,$(SWAP_TIME) +swaps=2 +latency=64)

checks-bad: check-reset-bad check-chain-lengths-bad check-scan-bad check-hold-area-bad check-swap-time-bad
