# Fernleybrook-LZC: LZS compression subsystem, partition lzs_part and top lzs_top

include tools/tools.mk
include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
-include flow/flow.mk

SHELL := /bin/bash
SIGNOFF ?= signoff
LEVELS := lzs_part lzs_top

.PHONY: ci model bench-part bench-top layout-part layout-top signoff signoff-all checks-final views handoff-part handoff-top handoff-ir clean
.PHONY: signoff-lzs_part signoff-lzs_part_shift signoff-lzs_top signoff-lzs_top_shift

# What CI runs on every landing
ci:
	scripts/ci.sh

# Protocol models (outside CI)
model:
	scripts/model.sh

# Sign-off groups that need only the sources
bench-part:
	$(SIGNOFF) run signoff/lzs_part.toml --only $(BENCH_CHECKS) --out build/signoff-ci/lzs_part

bench-top:
	$(SIGNOFF) run signoff/lzs_top.toml --only $(BENCH_CHECKS) --out build/signoff-ci/lzs_top

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Sign-off groups on a routed level: legal macros, connected supplies and a complete routing
layout-part: final-part
	$(SIGNOFF) run signoff/lzs_part.toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out build/signoff-ci/lzs_part-layout

layout-top: final-top
	$(SIGNOFF) run signoff/lzs_top.toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out build/signoff-ci/lzs_top-layout

LAYOUT_CHECKS ?= macros,grid,routing

# Whole sign-off from a clean checkout: both levels built to GDS, the sign-off command on every
# configuration, the project's own checks on the routed levels and the hand-off views. It runs with
# -k, so a failure stops only what depends on it, and every failure is listed at the end.
SIGNOFF_CONFIGS := lzs_part lzs_part_shift lzs_top lzs_top_shift
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=
SIGNOFF_RUNS ?= build/signoff

signoff:
	@$(MAKE) -k --no-print-directory signoff-all; status=$$?; \
	echo "sign-off runs ($(SIGNOFF_RUNS)/<configuration>.log):"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  printf '  %-16s %s\n' $$config "$$(tail -n 1 $(SIGNOFF_RUNS)/$$config.log 2>/dev/null || echo 'not run')"; \
	done; \
	exit $$status

signoff-all: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) checks-final views handoff-ir

# One configuration, with its log beside the folder that the run empties
signoff-lzs_part signoff-lzs_part_shift: signoff-%: final-part views-part
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUNS)/$* > $(SIGNOFF_RUNS)/$*.log 2>&1; \
	status=$$?; tail -n 1 $(SIGNOFF_RUNS)/$*.log; exit $$status

# The top's DRC takes each partition as a black box only where build/signoff holds a partition run whose
# DRC and LVS passed on the same GDS. Without it the partitions are checked flat inside the top, which took
# over 30 GB in four decks and had not finished one of them after half an hour.
signoff-lzs_top signoff-lzs_top_shift: signoff-%: final-top | build/signoff/lzs_part/report.json
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUNS)/$* > $(SIGNOFF_RUNS)/$*.log 2>&1; \
	status=$$?; tail -n 1 $(SIGNOFF_RUNS)/$*.log; exit $$status

build/signoff/lzs_part/report.json:
	$(MAKE) --no-print-directory signoff-lzs_part SIGNOFF_RUNS=build/signoff

# The project's own checks on the routed levels: netlists, chains, hold buffers, utilization and
# channels of the final databases, and flat timing on the hand-off views
checks-final: final-part final-top
	$(MAKE) -k --no-print-directory checks SCAN_STAGE=final \
	  CHECKS_PART_NETLIST=build/lzs_part/final/lzs_part.v CHECKS_TOP_NETLIST=build/lzs_top/final/lzs_top.v

clean:
	rm -rf build/lzs_part build/lzs_top build/signoff build/signoff-ci build/engine-check build/handoff

# Hand-off views of each routed level under build/handoff: GDS, abstract LEF, Liberty and SPEF of
# each corner, the scan-inserted netlist with its chain definitions, and the SDC of every mode
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typ fast
MODES := func shift capture mbist

views: handoff-part handoff-top

# $(1) level, $(2) its final folder, $(3) its chain definitions
define handoff
handoff-$(1:lzs_%=%): $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).chains \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).lib)

$(HANDOFF)/$(1)/$(1).gds: $(2)/$(1).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@

# The definitions kept beside the final netlist, else those of the scan stage that the netlist comes from
$(HANDOFF)/$(1)/$(1).chains: $(2)/$(1).v
	mkdir -p $$(@D)
	cp $$(firstword $$(wildcard $(2)/$(1).chains) $(3)) $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# One router session a corner: with several corners loaded, every view takes the slow one's delays.
# The slow session also writes the abstract.
$(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_slow.lib $(HANDOFF)/$(1)/$(1).lef &: $(2)/$(1).odb flow/handoff.tcl flow/common.tcl
	$$(call handoff_corner,$(1),$(2),slow)

$(HANDOFF)/$(1)/$(1)_typ.spef $(HANDOFF)/$(1)/$(1)_typ.lib &: $(2)/$(1).odb flow/handoff.tcl flow/common.tcl
	$$(call handoff_corner,$(1),$(2),typ)

$(HANDOFF)/$(1)/$(1)_fast.spef $(HANDOFF)/$(1)/$(1)_fast.lib &: $(2)/$(1).odb flow/handoff.tcl flow/common.tcl
	$$(call handoff_corner,$(1),$(2),fast)
endef

# $(1) level, $(2) its final folder, $(3) corner
define handoff_corner
	mkdir -p $(HANDOFF)/$(1)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) FLOW_CORNER=$(3) FLOW_HANDOFF=$(HANDOFF)/$(1) \
	  FLOW_PART_VIEWS=$(PART_VIEWS) $(PNR) -exit flow/handoff.tcl > $(HANDOFF)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/$(3).log; exit 1; }
endef

$(eval $(call handoff,lzs_part,$(PART)/final,$(PART)/scan/chains.txt))
$(eval $(call handoff,lzs_top,$(TOP)/final,$(TOP)/scan/chains.txt))

# Static IR drop of both power modes, from the sign-off runs of each level: the drop report of each
# rail, its voltage map and the run's report
handoff-ir:
	@for config in $(SIGNOFF_CONFIGS); do \
	  level=$${config%_shift}; mode=$$([ $$config = $$level ] && echo func || echo shift); \
	  run=$(SIGNOFF_RUNS)/$$config; out=$(HANDOFF)/$$level/ir_$$mode; \
	  for file in $$run/report.json $$run/ir/VDD.log $$run/ir/VSS.log $$run/ir/VDD.voltage.csv $$run/ir/VSS.voltage.csv; do \
	    [ -s $$file ] || { echo "handoff-ir: no $$file, run make signoff-$$config first"; exit 1; }; \
	  done; \
	  mkdir -p $$out && cp $$run/report.json $$run/ir/VDD.log $$run/ir/VSS.log $$run/ir/VDD.voltage.csv $$run/ir/VSS.voltage.csv $$out/ \
	    && echo "$$out: drop VDD $$(awk '/Percentage drop/ {print $$4}' $$out/VDD.log)%, VSS $$(awk '/Percentage drop/ {print $$4}' $$out/VSS.log)%"; \
	done

# Routed levels against the landing bars: no router violation, no negative slack in the final stage
check-route-part: final-part
	scripts/check_route.py lzs_part build/lzs_part

check-route-top: final-top
	scripts/check_route.py lzs_top build/lzs_top
