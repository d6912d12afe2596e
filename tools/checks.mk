# The project's own checks: four-state reset, scan shift and scan capture in the simulator, flat timing in the
# router, chain lengths, hold-buffer area, the routed levels' floorplan targets and swap time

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
.PHONY: check-hold-area check-hold-area-part check-hold-area-top check-flat-timing check-swap-time
.PHONY: check-floorplan-final check-floorplan-final-part check-floorplan-final-top
.PHONY: checks-bad check-reset-bad check-scan-bad check-chain-lengths-bad check-hold-area-bad check-swap-time-bad
.PHONY: checks-bad-placed check-flat-timing-bad check-floorplan-bad check-sram-rules-bad check-part-reset-bad
.PHONY: check-handoff check-handoff-part check-handoff-top check-handoff-bad
.PHONY: check-capture-part check-capture-top check-capture-bad

checks: check-reset-part check-reset-top check-chain-lengths check-scan-part check-scan-top check-capture-part \
  check-capture-top check-hold-area check-flat-timing check-swap-time check-floorplan-final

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

# Scan capture: load a random pattern, capture once on every scan clock, unload and compare each bit
# with the flop's functional input before the capture edge. The cells' copy gives flops and latches
# 0.1 ns from clock to Q, since with zero delays a flop behind a deeper clock tree branch would take
# the value that a shallower flop has just captured. Registers of the memory models start at 0 and
# the flops' tables at random, so that memory reads during the load give known data.
CAPTURE = $(CHECKS)/capture
CAPTURE_SEED ?= 1
CAPTURE_PROBED = $(CAPTURE)/$(SCAN_STAGE)
CAPTURE_SIM = $(CHECKS_GATES) --x-initial 0 -initreg random:$(CAPTURE_SEED) -f tb/checks/kit_capture.f +incdir+$(CAPTURE_PROBED)
CAPTURE_PROBES = python3 scripts/capture_probes.py --part-chains $(SCAN_PART_CHAINS) --part-netlist $(SCAN_PART_NETLIST)
CAPTURE_PART = $(CAPTURE_SIM) tb/checks/capture_part_tb.sv -f $(CHECKS)/scan_part.args --top capture_part_tb \
  +seed=$(CAPTURE_SEED) +names=$(CAPTURE_PROBED)/lzs_part.names
CAPTURE_TOP = $(CAPTURE_SIM) tb/checks/capture_top_tb.sv -f $(CHECKS)/scan_top.args --top capture_top_tb \
  +seed=$(CAPTURE_SEED) +names=$(CAPTURE_PROBED)/lzs_top.names

$(CAPTURE)/sg13g2_stdcell.v: scripts/capture_cells.py
	mkdir -p $(@D)
	python3 $< $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

$(CAPTURE_PROBED)/lzs_part_probes.svh: $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) scripts/capture_probes.py
	mkdir -p $(@D)
	$(CAPTURE_PROBES) --level lzs_part --include $@ --names $(@D)/lzs_part.names

$(CAPTURE_PROBED)/lzs_top_probes.svh: $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) scripts/capture_probes.py
	mkdir -p $(@D)
	$(CAPTURE_PROBES) --level lzs_top --top-chains $(SCAN_TOP_CHAINS) --top-netlist $(SCAN_TOP_NETLIST) \
	  --include $@ --names $(@D)/lzs_top.names

check-capture-part: $(SCAN_PART_NETLIST:.v=.def) $(CAPTURE)/sg13g2_stdcell.v $(CAPTURE_PROBED)/lzs_part_probes.svh
	@$(CHECKS_CHAINS_PART) --lengths-only > $(CAPTURE)/chains_part.log
	$(call checks_sim,capture_part,$(SCAN_PART_NETLIST) $(CAPTURE_PART) +label=lzs_part)

check-capture-top: $(SCAN_PART_NETLIST:.v=.def) $(SCAN_TOP_NETLIST:.v=.def) $(CAPTURE)/sg13g2_stdcell.v $(CAPTURE_PROBED)/lzs_top_probes.svh
	@$(CHECKS_CHAINS) --lengths-only > $(CAPTURE)/chains_top.log
	$(call checks_sim,capture_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(CAPTURE_TOP) +label=lzs_top)

# Bad inputs: scan_en held high through capture, one clock gate's test enable tied low, scan_en
# falling 25 ns into the dead cycle, and a shift pulse in the dead cycle
CAPTURE_GATE ?= g_engine[0].u_engine.g_recent[0].u_gate.u_cell

check-capture-bad: $(SCAN_PART_NETLIST:.v=.def) $(CAPTURE)/sg13g2_stdcell.v $(CAPTURE_PROBED)/lzs_part_probes.svh
	@$(CHECKS_CHAINS_PART) --lengths-only > $(CAPTURE)/chains_part.log
	$(call checks_sim_bad,capture_part_scan_en_held,$(SCAN_PART_NETLIST) $(CAPTURE_PART) +label=lzs_part/scan_en-held +hold_scan_en)
	python3 scripts/capture_gate_fault.py $(SCAN_PART_NETLIST) $(CAPTURE)/lzs_part_gate_fault.v '$(CAPTURE_GATE)'
	$(call checks_sim_bad,capture_part_gate_cut,$(CAPTURE)/lzs_part_gate_fault.v $(CAPTURE_PART) +label=lzs_part/gate-cut)
	$(call checks_sim_bad,capture_part_late_scan_en,$(SCAN_PART_NETLIST) $(CAPTURE_PART) +label=lzs_part/late-scan_en +enable_at=25)
	$(call checks_sim_bad,capture_part_dead_pulse,$(SCAN_PART_NETLIST) $(CAPTURE_PART) +label=lzs_part/dead-pulse +dead_pulse)

# Hold-buffer area of each routed level
HOLD_STAGE ?= final
HOLD_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HOLD_AREA = python3 scripts/check_hold_area.py --lef $(HOLD_LEF)

check-hold-area: check-hold-area-part check-hold-area-top

check-hold-area-part: build/lzs_part/$(HOLD_STAGE)/lzs_part.def
	@$(HOLD_AREA) --level lzs_part --def $<

check-hold-area-top: build/lzs_top/$(HOLD_STAGE)/lzs_top.def
	@$(HOLD_AREA) --level lzs_top --def $<

# The placed partition with every small buffer turned into a delay cell
check-hold-area-bad: build/lzs_part/place/lzs_part.def
	@mkdir -p $(CHECKS)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/ sg13g2_buf_[12] / sg13g2_dlygate4sd3_1 /' $< > $(CHECKS)/lzs_part_delay_cells.def
	! $(HOLD_AREA) --level lzs_part --def $(CHECKS)/lzs_part_delay_cells.def
	@echo "PASS check-hold-area-bad: the check failed its bad input"

# Flat timing across the hierarchy on the hand-off views: both levels' netlists linked as one design,
# each level's parasitics of the corner (the partition's read once for each of its four instances),
# the top's constraints of the mode. One router session for each mode and corner, each judged on
# setup and hold of register paths. A reader's warning on a parasitics file fails the run too,
# since a net that the file names and the netlist lacks means the two come from different layouts,
# and so does a constraint that the flat design cannot take, such as an exception that ends at a
# partition's pin.
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow fast
HANDOFF ?= build/handoff
FLAT_PART_DIR ?= $(HANDOFF)/lzs_part
FLAT_TOP_DIR ?= $(HANDOFF)/lzs_top
FLAT_REPORTS ?= $(CHECKS)/flat
# scan_en may reach the top's pin 18 ns into the 40 ns cycle, and its tree to the last scan flop or clock
# gate is held to 5 ns, so that the capture edge keeps over 15 ns for the chip's own distribution.
FLAT_SCAN_EN_TREE_NS ?= 5.0
FLAT_INPUTS = $(FLAT_PART_DIR)/lzs_part.v $(FLAT_TOP_DIR)/lzs_top.v \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_PART_DIR)/lzs_part_$(corner).spef $(FLAT_TOP_DIR)/lzs_top_$(corner).spef)

# $(1) label, $(2) partition netlist, $(3) partition SPEF folder, $(4) top netlist, $(5) top SPEF folder
define flat_timing
	@mkdir -p $(FLAT_REPORTS); rm -f $(FLAT_REPORTS)/$(1)_*.log; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_REPORTS)/$(1)_$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART_NETLIST=$(2) FLAT_PART_SPEF=$(3)/lzs_part_$$corner.spef \
	      FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(5)/lzs_top_$$corner.spef FLAT_REPORTS=$(FLAT_REPORTS)/$(1) \
	      FLAT_THREADS=$(CHECKS_THREADS) FLAT_SCAN_EN_TREE_NS=$(FLAT_SCAN_EN_TREE_NS) $(PNR) -exit scripts/check_flat_timing.tcl > $$log 2>&1; status=$$?; \
	    warnings=$$(grep -c '^\[\(WARNING\|ERROR\)[^]]*\] .*\.spef' $$log); \
	    unapplied=$$(grep -c '^\[\(WARNING\|ERROR\)[^]]*\] constraints/[^ ]*\.sdc line' $$log); \
	    grep -h -e '^PASS' -e '^FAIL' $$log || { echo "FAIL flat timing $$mode/$$corner: no verdict, see $$log"; status=1; }; \
	    if [ $$warnings -ne 0 ]; then echo "FAIL flat timing $$mode/$$corner: $$warnings warnings on the parasitics, see $$log"; status=1; fi; \
	    if [ $$unapplied -ne 0 ]; then echo "FAIL flat timing $$mode/$$corner: $$unapplied constraints not applied in the flat design, see $$log"; status=1; fi; \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	cat $(FLAT_REPORTS)/$(1)_*.log | awk '/^(PASS|FAIL) flat timing [a-z]+\/[a-z]+: setup/ { \
	  split($$4, run, "[/:]"); setup = $$6; hold = $$9; \
	  if (run[2] == "slow" && (worst_setup == "" || setup < worst_setup)) { worst_setup = setup; setup_mode = run[1] } \
	  if (run[2] == "fast" && (worst_hold == "" || hold < worst_hold)) { worst_hold = hold; hold_mode = run[1] } } \
	  END { if (worst_setup != "") printf "flat timing ($(1)): worst setup %s ns at slow (%s), ", worst_setup, setup_mode; \
	  if (worst_hold != "") printf "worst hold %s ns at fast (%s)", worst_hold, hold_mode; print "" }'; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat timing ($(1)): $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) runs failed"; exit 1; fi; \
	echo "PASS flat timing ($(1)): every run of $(FLAT_MODES) at $(FLAT_CORNERS)"
endef

check-flat-timing: $(FLAT_INPUTS)
	$(call flat_timing,routed,$(FLAT_PART_DIR)/lzs_part.v,$(FLAT_PART_DIR),$(FLAT_TOP_DIR)/lzs_top.v,$(FLAT_TOP_DIR))

# Bad inputs: the partition's parasitics with every tenth net left out, a top netlist whose first
# partition instance names a module that no file holds, one whose first partition gets no core
# clock, a missing parasitics file, and in capture a top netlist whose first partition's scan_en
# is tied low
$(CHECKS)/flat_bad/lzs_part_slow.spef: $(FLAT_PART_DIR)/lzs_part_slow.spef
	mkdir -p $(@D)
	awk '/^\*D_NET/ { nets++; skip = nets % 10 == 0 } !skip { print } /^\*END/ { skip = 0 }' $< > $@

$(CHECKS)/flat_bad/lzs_top.v: $(FLAT_TOP_DIR)/lzs_top.v
	mkdir -p $(@D)
	sed '0,/^ *lzs_part  *u_part0 /s//  lzs_part_missing u_part0 /' $< > $@
	grep -q 'lzs_part_missing u_part0' $@

$(CHECKS)/flat_bad/lzs_top_unclocked.v: $(FLAT_TOP_DIR)/lzs_top.v
	mkdir -p $(@D)
	sed "/ lzs_part u_part0 (/ s/\.clk([^)]*)/.clk(1'b0)/" $< > $@
	grep -q "lzs_part u_part0 (.clk(1'b0)" $@

$(CHECKS)/flat_bad/lzs_top_scan_en_cut.v: $(FLAT_TOP_DIR)/lzs_top.v
	mkdir -p $(@D)
	sed "/ lzs_part u_part0 (/,/);/ s/\.scan_en([^)]*)/.scan_en(1'b0)/" $< > $@
	grep -q "\.scan_en(1'b0)" $@

# $(1) run name, $(2) what its failure must say, $(3) variables of the run, $(4) mode (func by default)
define flat_timing_bad
	@$(MAKE) --no-print-directory check-flat-timing-run FLAT_MODES=$(or $(4),func) FLAT_CORNERS=slow FLAT_RUN=$(1) $(3) \
	  > $(CHECKS)/flat_bad/$(1).txt 2>&1; status=$$?; grep -h '^FAIL' $(CHECKS)/flat_bad/$(1).txt | head -3; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL flat timing $(or $(4),func)/slow: .*$(2)' $(CHECKS)/flat_bad/$(1).txt; then \
	  echo "FAIL check-flat-timing-bad: $(1) did not fail as it should, see $(CHECKS)/flat_bad/$(1).txt"; exit 1; fi
endef

check-flat-timing-bad: $(CHECKS)/flat_bad/lzs_part_slow.spef $(CHECKS)/flat_bad/lzs_top.v \
  $(CHECKS)/flat_bad/lzs_top_unclocked.v $(CHECKS)/flat_bad/lzs_top_scan_en_cut.v $(FLAT_INPUTS)
	$(call flat_timing_bad,nets_missing,[1-9][0-9]* loaded drivers without parasitics,FLAT_RUN_PART_SPEF=$(CHECKS)/flat_bad)
	$(call flat_timing_bad,instance_unlinked,do not link,FLAT_RUN_TOP_NETLIST=$(CHECKS)/flat_bad/lzs_top.v)
	$(call flat_timing_bad,partition_unclocked,[1-9][0-9]* register pins untimed,FLAT_RUN_TOP_NETLIST=$(CHECKS)/flat_bad/lzs_top_unclocked.v)
	$(call flat_timing_bad,spef_missing,missing,FLAT_RUN_TOP_SPEF=$(CHECKS)/flat_bad)
	$(call flat_timing_bad,scan_en_cut,scan_en reaches no endpoint in u_part0,FLAT_RUN_TOP_NETLIST=$(CHECKS)/flat_bad/lzs_top_scan_en_cut.v,capture)
	$(call flat_timing_bad,scan_en_tree_over,over the budget of 1.000,FLAT_SCAN_EN_TREE_NS=1.0,capture)
	@echo "PASS check-flat-timing-bad: the check failed parasitics with nets left out, an unlinked instance, an unclocked partition, a missing file, a partition cut from scan_en and a scan_en tree over a budget of 1 ns"

# One flat timing run on inputs given by variable
FLAT_RUN ?= run
FLAT_RUN_PART_NETLIST ?= $(FLAT_PART_DIR)/lzs_part.v
FLAT_RUN_PART_SPEF ?= $(FLAT_PART_DIR)
FLAT_RUN_TOP_NETLIST ?= $(FLAT_TOP_DIR)/lzs_top.v
FLAT_RUN_TOP_SPEF ?= $(FLAT_TOP_DIR)
.PHONY: check-flat-timing-run
check-flat-timing-run:
	$(call flat_timing,$(FLAT_RUN),$(FLAT_RUN_PART_NETLIST),$(FLAT_RUN_PART_SPEF),$(FLAT_RUN_TOP_NETLIST),$(FLAT_RUN_TOP_SPEF))

# Utilization and plain channels of the routed levels, with the other floorplan and scan items
check-floorplan-final: check-floorplan-final-part check-floorplan-final-top

check-floorplan-final-part: build/lzs_part/final/lzs_part.def
	FLOW_LEVEL=lzs_part FLOW_BUILD=build/lzs_part/final FLOW_THREADS=1 $(PNR) -exit scripts/check_floorplan.tcl

check-floorplan-final-top: build/lzs_top/final/lzs_top.def
	FLOW_LEVEL=lzs_top FLOW_BUILD=build/lzs_top/final FLOW_THREADS=1 FLOW_PART_CHAINS=$(SCAN_PART_CHAINS) \
	  $(PNR) -exit scripts/check_floorplan.tcl

# Bad inputs of the floorplan check: the placed partition with every small buffer made the largest
# (utilization), and the placed top with its first partition moved 40 um off the west edge (channels)
$(CHECKS)/floorplan_bad/lzs_part.odb: build/lzs_part/place/lzs_part.odb scripts/check_floorplan_fault.tcl
	mkdir -p $(@D)
	FAULT=utilization FAULT_SOURCE=$< FAULT_TARGET=$@ $(PNR) -exit scripts/check_floorplan_fault.tcl > $(@D)/lzs_part.log 2>&1

$(CHECKS)/floorplan_bad/lzs_top.odb: build/lzs_top/place/lzs_top.odb scripts/check_floorplan_fault.tcl
	mkdir -p $(@D)
	FAULT=channel FAULT_SOURCE=$< FAULT_TARGET=$@ $(PNR) -exit scripts/check_floorplan_fault.tcl > $(@D)/lzs_top.log 2>&1

# $(1) level, $(2) the item that must fail
define floorplan_bad
	@FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1)/place FLOW_THREADS=1 CHECK_DB=$(CHECKS)/floorplan_bad/$(1).odb \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad/$(1).txt 2>&1; status=$$?; \
	grep -h '^FAIL $(2):' $(CHECKS)/floorplan_bad/$(1).txt; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(2):' $(CHECKS)/floorplan_bad/$(1).txt; then \
	  echo "FAIL check-floorplan-bad: $(1) passed its $(2) item, see $(CHECKS)/floorplan_bad/$(1).txt"; exit 1; fi
endef

check-floorplan-bad: $(CHECKS)/floorplan_bad/lzs_part.odb $(CHECKS)/floorplan_bad/lzs_top.odb
	$(call floorplan_bad,lzs_part,utilization)
	$(call floorplan_bad,lzs_top,channels)
	@echo "PASS check-floorplan-bad: the check failed a partition over its utilization and a top with a wide channel"

# Swap time at the top, on the RTL, against chip memory at the latency the budget assumes
SWAP_TIME = -f tb/checks/kit_top.f -f tb/checks/rtl.f tb/checks/swap_axi.sv tb/checks/swap_time_tb.sv --top swap_time_tb

check-swap-time:
	$(call checks_sim,swap_time,$(SWAP_TIME) +swaps=8)

# Chip memory slower than the budget assumes
check-swap-time-bad:
	$(call checks_sim_bad,swap_time_bad,$(SWAP_TIME) +swaps=2 +latency=64)

# Hand-off views read as an integrator reads them. Each mode and corner gets a fresh session of
# OpenSTA's own sta, the sign-off's timer, with the level's hand-off netlist, Liberty and SPEF and the
# hand-off SDC of that mode and corner, and nothing else. laypnr is not used here because it takes the
# early clock arrival at an output delay's reference pin, with reconvergence credit, where the
# sign-off takes the late one: on the R08 views it read the partition's worst setup at the fast
# corner 0.060 ns low and the top's at the slow corner 0.072 ns low, while sta gave the sign-off's
# figures. The check fails on a constraint that matches nothing or does nothing, on anything
# check_setup finds (unconstrained endpoints, unclocked registers, ports without delays, loops), on a
# port timed for hold and not for setup, and on worst setup or hold more than 10 ps away from the
# level's own sign-off run, which must have judged the same DEF and constraints.
# The abstract, the Liberty models and the netlist must agree on every pin and direction.
HANDOFF_CHECK_MODES ?= func shift capture mbist
HANDOFF_CHECK_CORNERS ?= slow typ fast
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUNS)
HANDOFF_TOLERANCE ?= 0.010
HANDOFF_TIMER = sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
# The top is timed with the partition's hand-off model; HANDOFF_PART_MODEL=build/lzs_part/views
# times it with the views that the top was built and signed off on
HANDOFF_PART_MODEL ?= $(HANDOFF)/lzs_part
# In capture mode the partition's Liberty views are also timed alone from scan_en, with scan_en
# arriving where the netlist's run found it, and their worst scan_en setup and hold are held to the
# sign-off's paths from scan_en (timing/capture/CORNER/sta.tsv of the sign-off run): no more than the
# tolerance above them, and no more than HANDOFF_SCAN_EN_PESSIMISM under them. Those checks are tables
# over the slews at scan_en and clk, and scan_en's pin capacitance stands in for its wire: on the layout
# of run R14 they read the worst hold at the slow corner 0.011 ns under the sign-off's, 0.008 ns from the
# table and 0.003 ns from the input's slew, on the same path. HANDOFF_SCAN_EN_VIEWS=build/lzs_part/views
# checks the views that the top was built on.
HANDOFF_SCAN_EN_VIEWS ?= $(HANDOFF)/lzs_part
HANDOFF_SCAN_EN_PESSIMISM ?= 0.025
HANDOFF_REPORTS ?= $(CHECKS)/handoff

# The partition's scan_en runs, one for each corner, after the netlist's capture runs
# $(1) run name
handoff_scan_en = $(and $(filter lzs_part,$(1)),$(filter capture,$(HANDOFF_CHECK_MODES)))
define handoff_scan_en_runs
: > $(HANDOFF_REPORTS)/$(1)/scan_en.txt; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  log=$(HANDOFF_REPORTS)/$(1)/scan_en_$$corner.log; \
	  HANDOFF_CORNER=$$corner HANDOFF_SCAN_EN_VIEWS=$(HANDOFF_SCAN_EN_VIEWS) HANDOFF_REPORTS=$(HANDOFF_REPORTS)/$(1) \
	    HANDOFF_SCAN_EN_ARRIVAL="$$(grep -h '^SCAN_EN_ARRIVAL' $(HANDOFF_REPORTS)/$(1)/capture_$$corner.log)" \
	    $(HANDOFF_TIMER) scripts/check_handoff_scan_en.tcl > $$log 2>&1; status=$$?; \
	  grep -h '^FAIL' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN_EN ' $$log; then \
	    echo "FAIL handoff timing lzs_part/capture/$$corner: scan_en on the views, exit $$status, see $$log"; failed=1; fi; \
	  grep -h '^SCAN_EN ' $$log >> $(HANDOFF_REPORTS)/$(1)/scan_en.txt; \
	done;
endef

# $(1) level, $(2) run name, $(3) variables of the sessions
define handoff_timing
	@mkdir -p $(HANDOFF_REPORTS)/$(2); rm -f $(HANDOFF_REPORTS)/$(2)/*; : > $(HANDOFF_REPORTS)/$(2)/results.txt; failed=0; \
	for mode in $(HANDOFF_CHECK_MODES); do \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    log=$(HANDOFF_REPORTS)/$(2)/$${mode}_$$corner.log; \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/$(1) \
	      HANDOFF_PART_DIR=$(HANDOFF_PART_MODEL) HANDOFF_REPORTS=$(HANDOFF_REPORTS)/$(2) $(3) \
	      $(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl > $$log 2>&1; status=$$?; \
	    grep -h -e '^FAIL' -e '^note' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^RESULT' $$log; then \
	      echo "FAIL handoff timing $(1)/$$mode/$$corner: exit $$status, see $$log"; failed=1; fi; \
	    grep -h '^RESULT' $$log >> $(HANDOFF_REPORTS)/$(2)/results.txt; \
	  done; \
	done; \
	$(if $(call handoff_scan_en,$(1)),$(call handoff_scan_en_runs,$(2))) \
	python3 scripts/check_handoff_timing.py --level $(1) --results $(HANDOFF_REPORTS)/$(2)/results.txt \
	  $(if $(call handoff_scan_en,$(1)),--scan-en $(HANDOFF_REPORTS)/$(2)/scan_en.txt --scan-en-pessimism-ns $(HANDOFF_SCAN_EN_PESSIMISM)) \
	  $(if $(HANDOFF_REFERENCE),--reference $(HANDOFF_REFERENCE),--report $(HANDOFF_SIGNOFF)/$(1)/report.json \
	  --layout $(BUILD)/$(1)/final/$(1).def --constraints $(foreach mode,$(HANDOFF_CHECK_MODES),constraints/$(1).$(mode).sdc)) \
	  --modes $(HANDOFF_CHECK_MODES) --corners $(HANDOFF_CHECK_CORNERS) --tolerance-ns $(HANDOFF_TOLERANCE) \
	  > $(HANDOFF_REPORTS)/$(2)/figures.txt; status=$$?; cat $(HANDOFF_REPORTS)/$(2)/figures.txt; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]
endef

# $(1) level, $(2) its abstract
define handoff_pins
	@python3 scripts/check_handoff_pins.py --level $(1) --lef $(2) --netlist $(HANDOFF)/$(1)/$(1).v \
	  --liberty $(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(corner).lib)
endef

check-handoff: check-handoff-part check-handoff-top

check-handoff-part: handoff-part
	$(call handoff_pins,lzs_part,$(HANDOFF)/lzs_part/lzs_part.lef)
	$(call handoff_timing,lzs_part,lzs_part)

check-handoff-top: handoff-part handoff-top
	$(call handoff_pins,lzs_top,$(HANDOFF)/lzs_top/lzs_top.lef)
	$(call handoff_timing,lzs_top,lzs_top)

# Bad inputs of the hand-off checks, none of which needs a sign-off run: an SDC that names a port
# the partition lacks, one without the setup half of the core outputs' budget, and one whose core
# clock is 0.1 ns faster than the constraints' own, each timed in func at the slow corner, and the
# fast corner's shift SDC timed at the slow corner, each judged against the good SDC's own figures
# at the same mode and corner; an abstract whose clock pin is an output; the top's chain
# definitions with chain 0 led into the lockup latch of chain 1; and a tap table whose first tap
# lies outside the small grid of tests/cases/handoff_ir, on which the good table passes
HANDOFF_BAD = $(CHECKS)/handoff_bad
HANDOFF_IR_CASE = tests/cases/handoff_ir

$(HANDOFF_BAD)/lzs_part_slow.func.sdc: $(HANDOFF)/lzs_part/lzs_part_slow.func.sdc
	mkdir -p $(@D)
	sed '0,/\[get_ports {rst_n}\]/s//[get_ports {rst_n reset_n}]/' $< > $@
	grep -q 'reset_n' $@
	sed '/^set_output_delay .* -max 5.6 .*tok_data/d' $< > $(@D)/lzs_part_slow.func.unconstrained.sdc
	! cmp -s $< $(@D)/lzs_part_slow.func.unconstrained.sdc
	sed '0,/^create_clock -name clk -period 8.0 /s//create_clock -name clk -period 7.9 /' $< > $(@D)/lzs_part_slow.func.faster.sdc
	grep -q 'period 7.9' $(@D)/lzs_part_slow.func.faster.sdc
	sed '/^  PIN clk$$/,/DIRECTION/ s/DIRECTION INPUT/DIRECTION OUTPUT/' $(HANDOFF)/lzs_part/lzs_part.lef > $(@D)/lzs_part.lef
	! cmp -s $(HANDOFF)/lzs_part/lzs_part.lef $(@D)/lzs_part.lef

# The views with every scan_en check taken out, and with only its setup check against clk taken out
# $(1) related pin, $(2) check type
scan_en_groups_removed = awk -v related='related_pin : "$(1)"' -v type='$(2)' \
  '/^    pin\("scan_en"\) \{/ { pin = 1 } pin && /^    \}/ { pin = 0 } \
  pin && /^      timing\(\) \{/ { group = ""; inside = 1 } \
  inside { group = group $$0 "\n"; if ($$0 ~ /^      \}/) { inside = 0; if (group !~ related || group !~ type) printf "%s", group } next } \
  { print }'

$(HANDOFF_BAD)/scan_en/lzs_part_slow.lib: $(HANDOFF)/lzs_part/lzs_part_slow.lib
	mkdir -p $(@D) $(HANDOFF_BAD)/scan_en_setup
	$(call scan_en_groups_removed,(clk|ring_clk),_rising) $< > $@
	! grep -q 'related_pin : "clk"' <(sed -n '/^    pin("scan_en")/,/^    }/p' $@)
	$(call scan_en_groups_removed,clk,setup_rising) $< > $(HANDOFF_BAD)/scan_en_setup/lzs_part_slow.lib
	[ $$(sed -n '/^    pin("scan_en")/,/^    }/p' $(HANDOFF_BAD)/scan_en_setup/lzs_part_slow.lib | grep -c 'timing()') -eq 3 ]

# The good SDCs' figures at the mode and corners of the bad runs, and the good views' scan_en figures
$(HANDOFF_BAD)/reference.txt: $(HANDOFF)/lzs_part/lzs_part_slow.func.sdc $(HANDOFF)/lzs_part/lzs_part_slow.shift.sdc \
  $(HANDOFF)/lzs_part/lzs_part_slow.capture.sdc $(HANDOFF)/lzs_part/lzs_part_slow.lib scripts/check_handoff_sdc.tcl \
  scripts/check_handoff_scan_en.tcl
	mkdir -p $(@D)
	for run in func_slow shift_slow capture_slow; do \
	  HANDOFF_LEVEL=lzs_part HANDOFF_MODE=$${run%_*} HANDOFF_CORNER=$${run#*_} HANDOFF_DIR=$(HANDOFF)/lzs_part \
	    HANDOFF_REPORTS=$(@D)/reference $(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl > $(@D)/reference_$$run.log 2>&1 \
	    || { tail -5 $(@D)/reference_$$run.log; exit 1; }; \
	done
	HANDOFF_CORNER=slow HANDOFF_SCAN_EN_VIEWS=$(HANDOFF)/lzs_part HANDOFF_REPORTS=$(@D)/reference \
	  HANDOFF_SCAN_EN_ARRIVAL="$$(grep -h '^SCAN_EN_ARRIVAL' $(@D)/reference_capture_slow.log)" \
	  $(HANDOFF_TIMER) scripts/check_handoff_scan_en.tcl > $(@D)/reference_scan_en_slow.log 2>&1 \
	  || { tail -5 $(@D)/reference_scan_en_slow.log; exit 1; }
	grep -h -e '^RESULT' -e '^SCAN_EN ' $(@D)/reference_func_slow.log $(@D)/reference_shift_slow.log \
	  $(@D)/reference_capture_slow.log $(@D)/reference_scan_en_slow.log > $@
	awk '$$1 == "SCAN_EN" { $$8 = sprintf("%.6f", $$8 + 0.030) } { print }' $@ > $(@D)/reference_scan_en_higher.txt
	! cmp -s $@ $(@D)/reference_scan_en_higher.txt

# $(1) run name, $(2) what its failure must say, $(3) the SDC, $(4) mode and $(5) corner of the run,
# $(6) other variables of the run
define handoff_timing_bad
	@$(MAKE) --no-print-directory check-handoff-run HANDOFF_CHECK_MODES=$(4) HANDOFF_CHECK_CORNERS=$(5) \
	  HANDOFF_RUN=$(1) HANDOFF_RUN_SDC=$(3) HANDOFF_REFERENCE=$(HANDOFF_BAD)/reference.txt $(6) > $(HANDOFF_BAD)/$(1).txt 2>&1; status=$$?; \
	grep -h '^FAIL' $(HANDOFF_BAD)/$(1).txt | head -3; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL handoff timing lzs_part.*$(2)' $(HANDOFF_BAD)/$(1).txt; then \
	  echo "FAIL check-handoff-bad: $(1) did not fail as it should, see $(HANDOFF_BAD)/$(1).txt"; exit 1; fi
endef

check-handoff-bad: $(HANDOFF_BAD)/lzs_part_slow.func.sdc $(HANDOFF_BAD)/reference.txt $(HANDOFF)/lzs_top/lzs_top_slow.shift.sdc \
  $(HANDOFF_BAD)/scan_en/lzs_part_slow.lib
	$(call handoff_timing_bad,name_unmatched,match nothing,$(HANDOFF_BAD)/lzs_part_slow.func.sdc,func,slow)
	$(call handoff_timing_bad,budget_missing,timed for hold and not for setup,$(HANDOFF_BAD)/lzs_part_slow.func.unconstrained.sdc,func,slow)
	$(call handoff_timing_bad,clock_faster,setup slack .* apart,$(HANDOFF_BAD)/lzs_part_slow.func.faster.sdc,func,slow)
	$(call handoff_timing_bad,corner_swapped,shift/slow setup slack .* apart,$(HANDOFF)/lzs_part/lzs_part_fast.shift.sdc,shift,slow)
	$(call handoff_timing_bad,scan_en_removed,no scan_en check against clk,$(HANDOFF)/lzs_part/lzs_part_slow.capture.sdc,capture,slow,HANDOFF_SCAN_EN_VIEWS=$(HANDOFF_BAD)/scan_en)
	$(call handoff_timing_bad,scan_en_setup_removed,scan_en setup slack .* apart,$(HANDOFF)/lzs_part/lzs_part_slow.capture.sdc,capture,slow,HANDOFF_SCAN_EN_VIEWS=$(HANDOFF_BAD)/scan_en_setup)
	$(call handoff_timing_bad,scan_en_pessimistic,scan_en hold slack .* -0.030 ns apart,$(HANDOFF)/lzs_part/lzs_part_slow.capture.sdc,capture,slow,HANDOFF_REFERENCE=$(HANDOFF_BAD)/reference_scan_en_higher.txt)
	$(call handoff_pins,lzs_part,$(HANDOFF_BAD)/lzs_part.lef) > $(HANDOFF_BAD)/pins.txt 2>&1; status=$$?; \
	grep -h '^FAIL' $(HANDOFF_BAD)/pins.txt; \
	if [ $$status -eq 0 ] || ! grep -q 'gives clk as output' $(HANDOFF_BAD)/pins.txt; then \
	  echo "FAIL check-handoff-bad: the pin check passed an abstract with an output clock pin"; exit 1; fi
	sed '1 s/g_lockup\\\[0\\\]/g_lockup\\[1\\]/' $(TOP_CHAINS) > $(HANDOFF_BAD)/lzs_top_chains.txt
	! cmp -s $(TOP_CHAINS) $(HANDOFF_BAD)/lzs_top_chains.txt
	@HANDOFF_LEVEL=lzs_top HANDOFF_DIR=$(HANDOFF)/lzs_top HANDOFF_PART_DIR=$(HANDOFF)/lzs_part \
	  HANDOFF_CHAINS=$(HANDOFF_BAD)/lzs_top.chains.json HANDOFF_PART_CHAINS=$(PART_CHAINS) \
	  HANDOFF_TOP_CHAINS=$(HANDOFF_BAD)/lzs_top_chains.txt $(PNR) -exit scripts/handoff_chains.tcl \
	  > $(HANDOFF_BAD)/chains.log 2>&1; status=$$?; grep -h '^FAIL' $(HANDOFF_BAD)/chains.log; \
	if [ $$status -eq 0 ] || ! grep -q 'not scan_out\[0\]' $(HANDOFF_BAD)/chains.log; then \
	  echo "FAIL check-handoff-bad: the chain definitions passed a chain led into another chain's latch"; exit 1; fi
	python3 scripts/handoff_ir.py --config $(HANDOFF_IR_CASE)/taps.toml --run $(HANDOFF_IR_CASE) --taps $(HANDOFF_IR_CASE)/taps.toml --out $(HANDOFF_BAD)/taps_good.txt \
	  > $(HANDOFF_BAD)/taps_good.log 2>&1 || { cat $(HANDOFF_BAD)/taps_good.log; exit 1; }
	sed '/^sources.VDD/ s/\["TopMetal2", 10.0,/["TopMetal2", -10.0,/' $(HANDOFF_IR_CASE)/taps.toml > $(HANDOFF_BAD)/taps.toml
	! cmp -s $(HANDOFF_IR_CASE)/taps.toml $(HANDOFF_BAD)/taps.toml
	@python3 scripts/handoff_ir.py --config $(HANDOFF_BAD)/taps.toml --run $(HANDOFF_IR_CASE) \
	  --out $(HANDOFF_BAD)/taps.txt > $(HANDOFF_BAD)/taps.log 2>&1; status=$$?; grep -h '^FAIL' $(HANDOFF_BAD)/taps.log; \
	if [ $$status -eq 0 ] || ! grep -q 'meets no wire' $(HANDOFF_BAD)/taps.log; then \
	  echo "FAIL check-handoff-bad: the tap table passed a tap that lies off the grid"; exit 1; fi
	sed '/^sources.VSS/ s/\["TopMetal2", 30.0, 20.0\]/["TopMetal2", 31.0, 20.0]/' $(HANDOFF_IR_CASE)/taps.toml > $(HANDOFF_BAD)/taps_laid.toml
	! cmp -s $(HANDOFF_IR_CASE)/taps.toml $(HANDOFF_BAD)/taps_laid.toml
	@python3 scripts/handoff_ir.py --config $(HANDOFF_IR_CASE)/taps.toml --run $(HANDOFF_IR_CASE) --taps $(HANDOFF_BAD)/taps_laid.toml \
	  --out $(HANDOFF_BAD)/taps_laid.txt > $(HANDOFF_BAD)/taps_laid.log 2>&1; status=$$?; grep -h '^FAIL' $(HANDOFF_BAD)/taps_laid.log; \
	if [ $$status -eq 0 ] || ! grep -q 'differ from the taps' $(HANDOFF_BAD)/taps_laid.log; then \
	  echo "FAIL check-handoff-bad: the tap table passed sources that miss a tap of the layout"; exit 1; fi
	@echo "PASS check-handoff-bad: the checks failed an unmatched name, a missing budget, a faster clock, the fast corner's SDC at the slow corner, views without scan_en checks or without its setup check against clk, views whose scan_en hold lies 0.030 ns under the reference, a turned pin, a crossed chain, a tap off the grid and sources beside the laid-out taps"

# One hand-off timing run of the partition on an SDC given by variable
HANDOFF_RUN ?= run
HANDOFF_RUN_SDC ?= $(HANDOFF)/lzs_part/lzs_part_slow.func.sdc
.PHONY: check-handoff-run
check-handoff-run:
	$(call handoff_timing,lzs_part,$(HANDOFF_RUN),HANDOFF_SDC=$(HANDOFF_RUN_SDC))

# The SRAM wrappers' assertions are armed only once reset has been seen, so they are tried on the top
# bench's memory BIST run from a random start, with the controller's quiet cycle after the rising BIST
# enable removed. The run must stop on the wrappers' cycle-after-edge check.
SRAM_RULES_BAD = $(CHECKS)/sram_rules_bad
SRAM_RULES_BENCH = model/lzs_ref_pkg.sv tb/lzs_tb_pkg.sv tb/lzs_tb_board.sv tb/lzs_tb_source.sv tb/lzs_tb_sink.sv \
  tb/lzs_tb_axi.sv tb/lzs_tb_ring.sv tb/lzs_tb.sv

check-sram-rules-bad:
	@mkdir -p $(SRAM_RULES_BAD)
	python3 scripts/sram_rule_fault.py rtl/lzs_mbist.sv $(SRAM_RULES_BAD)/lzs_mbist.sv
	@$(CHECKS_SIM) --two-state=random:7 --two-state-module lzs_top -f tb/checks/kit_top.f $(SRAM_RULES_BAD)/lzs_mbist.sv \
	  -f tb/checks/rtl.f $(SRAM_RULES_BENCH) --top lzs_tb +test=ring_mbist > $(CHECKS)/sram_rules_bad.log 2>&1; status=$$?; \
	grep -h -m 2 -e 'bist_edge' $(CHECKS)/sram_rules_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'bist_edge_after' $(CHECKS)/sram_rules_bad.log; then \
	  echo "FAIL sram_rules_bad: the wrappers' assertions passed the bad input, see $(CHECKS)/sram_rules_bad.log"; exit 1; fi; \
	echo "PASS sram_rules_bad: the wrappers' assertions failed the bad input after reset (exit $$status)"

# The partition bench's reset run, on a partition whose core reset bypasses its synchronizer. The lane beats
# and history read offered at the first edge after the pin rises are then taken, and the run must fail.
PART_RESET_BAD = $(CHECKS)/part_reset_bad

check-part-reset-bad:
	@mkdir -p $(PART_RESET_BAD)
	python3 scripts/part_reset_fault.py rtl/lzs_part.sv $(PART_RESET_BAD)/lzs_part.sv
	@$(CHECKS_SIM) -f tb/checks/kit_part.f $(PART_RESET_BAD)/lzs_part.sv -f tb/checks/rtl.f model/lzs_ref_pkg.sv \
	  tb/lzs_part_tb.sv --top lzs_part_tb +test=resets > $(CHECKS)/part_reset_bad.log 2>&1; \
	grep -h -m 2 -e '^ERROR' $(CHECKS)/part_reset_bad.log; \
	if grep -q '^BENCH PASS' $(CHECKS)/part_reset_bad.log || ! grep -q '^BENCH FAIL' $(CHECKS)/part_reset_bad.log; then \
	  echo "FAIL part_reset_bad: the reset run passed the bad input, see $(CHECKS)/part_reset_bad.log"; exit 1; fi; \
	echo "PASS part_reset_bad: the reset run failed the bad input"

# Every check on its bad input; the first group needs the levels placed only, flat timing and the
# hand-off the routed levels
checks-bad: checks-bad-placed check-flat-timing-bad check-handoff-bad check-sram-rules-bad check-part-reset-bad

checks-bad-placed: check-reset-bad check-chain-lengths-bad check-scan-bad check-capture-bad check-hold-area-bad \
  check-swap-time-bad check-floorplan-bad
