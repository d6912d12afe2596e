# Fernleybrook-LZC: LZS compression subsystem, partition lzs_part and top lzs_top

include tools/tools.mk
include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
-include flow/flow.mk

SHELL := /bin/bash

# A recipe that fails removes every target it had written, so a rerun never takes a stage's half-written
# database or GDS as made
.DELETE_ON_ERROR:
SIGNOFF ?= signoff
LEVELS := lzs_part lzs_top

.PHONY: doc-tables
.PHONY: ci model bench-part bench-top layout-part layout-top signoff signoff-all checks-final views handoff-part handoff-top handoff-ir clean
.PHONY: check-em check-em-bad
.PHONY: signoff-lzs_part signoff-lzs_part_shift signoff-lzs_top signoff-lzs_top_shift
.PHONY: release release-lzs_part release-lzs_part_shift release-lzs_top release-lzs_top_shift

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
	  [ "$$(cat $(SIGNOFF_RUNS)/$$config.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-all: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) checks-final views handoff-ir check-em check-em-bad check-handoff

# The IR tables, the electromigration check and the hand-off timing read the sign-off runs, so under make -j
# they wait for them
ifneq ($(filter signoff-all,$(MAKECMDGOALS)),)
handoff-ir check-em check-em-bad check-handoff-part check-handoff-top: | $(addprefix signoff-,$(SIGNOFF_CONFIGS))
endif

# One configuration, with its log and exit status beside the folder that the run empties. Within make
# signoff a run that ends SIGNOFF FAIL still lets what follows it go ahead (the top's levels check then
# fails on a failed partition run), and the summary above fails on any configuration that did not exit 0.
signoff-lzs_part signoff-lzs_part_shift: signoff-%: final-part views-part
	@mkdir -p $(SIGNOFF_RUNS)
	@rm -f $(SIGNOFF_RUNS)/$*.status
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUNS)/$* > $(SIGNOFF_RUNS)/$*.log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_RUNS)/$*.status; tail -n 1 $(SIGNOFF_RUNS)/$*.log; \
	$(if $(filter signoff-all,$(MAKECMDGOALS)),[ $$status -le 1 ],exit $$status)

# The top's DRC takes each partition as a black box only where build/signoff holds a partition run whose
# DRC and LVS passed on the same GDS, and its levels check needs that run whole. Without it the partitions
# are checked flat inside the top, which took over 30 GB in four decks and had not finished one of them
# after half an hour. So the top follows the partition's run in make signoff, and whenever none is there.
TOP_SIGNOFF_AFTER = $(if $(filter signoff-all,$(MAKECMDGOALS))$(if $(wildcard $(SIGNOFF_RUNS)/lzs_part/report.json),,missing),signoff-lzs_part)

signoff-lzs_top signoff-lzs_top_shift: signoff-%: final-top | $(TOP_SIGNOFF_AFTER)
	@mkdir -p $(SIGNOFF_RUNS)
	@rm -f $(SIGNOFF_RUNS)/$*.status
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUNS)/$* > $(SIGNOFF_RUNS)/$*.log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_RUNS)/$*.status; tail -n 1 $(SIGNOFF_RUNS)/$*.log; \
	$(if $(filter signoff-all,$(MAKECMDGOALS)),[ $$status -le 1 ],exit $$status)

# Release bars on the layouts that make signoff built, each configuration in a folder of its own so that
# the sign-off runs stay as they were: make -j4 release, after make signoff
RELEASE_RUNS ?= build/signoff-release
release: $(addprefix release-,$(SIGNOFF_CONFIGS))
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  printf '  %-16s %s\n' $$config "$$(tail -n 1 $(RELEASE_RUNS)/$$config.log)"; \
	  [ "$$(cat $(RELEASE_RUNS)/$$config.status)" = 0 ] || status=1; \
	done; \
	exit $$status

$(addprefix release-,$(SIGNOFF_CONFIGS)): release-%:
	@mkdir -p $(RELEASE_RUNS)
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_RUNS)/$* > $(RELEASE_RUNS)/$*.log 2>&1; \
	echo $$? > $(RELEASE_RUNS)/$*.status; tail -n 1 $(RELEASE_RUNS)/$*.log

# The project's own checks on the routed levels: netlists, chains, hold buffers, utilization and
# channels of the final databases, and flat timing on the hand-off views
checks-final: final-part final-top
	$(MAKE) -k --no-print-directory checks SCAN_STAGE=final \
	  CHECKS_PART_NETLIST=build/lzs_part/final/lzs_part.v CHECKS_TOP_NETLIST=build/lzs_top/final/lzs_top.v

clean:
	rm -rf build/lzs_part build/lzs_top build/signoff build/signoff-ci build/engine-check build/handoff

# Hand-off views of each routed level under build/handoff: GDS, abstract LEF, Liberty and SPEF of
# each corner, the scan-inserted netlist with its chain definitions, and the SDC of every mode and
# corner, resolved so that it stands alone. Logs and the nominal extraction go to build/handoff/work.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
MODES := func shift capture mbist
PART_CHAINS = $(firstword $(wildcard $(PART)/final/lzs_part.chains) $(PART)/scan/chains.txt)
TOP_CHAINS = $(firstword $(wildcard $(TOP)/final/lzs_top.chains) $(TOP)/scan/chains.txt)

views: handoff-part handoff-top

# $(1) level, $(2) its final folder, $(3) more inputs of its chain definitions
define handoff
handoff-$(1:lzs_%=%): $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).chains.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).lib \
    $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(corner).$(mode).sdc))

$(HANDOFF)/$(1)/$(1).gds: $(2)/$(1).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@

# Each chain's ports and length, its segments with their clocks in shift, and its flops and lockup
# latches in shift order, checked against the hand-off netlist
$(HANDOFF)/$(1)/$(1).chains.json: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_slow.shift.sdc scripts/handoff_chains.tcl $(3)
	mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_PART_DIR=$(HANDOFF)/lzs_part HANDOFF_CHAINS=$$@ \
	  HANDOFF_PART_CHAINS=$(PART_CHAINS) HANDOFF_TOP_CHAINS=$(TOP_CHAINS) \
	  $(PNR) -exit scripts/handoff_chains.tcl > $(HANDOFF_WORK)/$(1)/chains.log 2>&1 \
	  || { rm -f $$@; tail -5 $(HANDOFF_WORK)/$(1)/chains.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/$(1)/chains.log

# The project's constraints of the mode, resolved on the routed layout in the open tool, one file a
# corner, because the sign-off refers the port budgets to another register at each corner
$(HANDOFF)/$(1)/$(1)_slow.%.sdc: constraints/$(1).%.sdc scripts/handoff_sdc.tcl $(2)/$(1).def $(HANDOFF)/$(1)/$(1)_slow.spef
	$$(call handoff_sdc,$(1),$(2),slow)

$(HANDOFF)/$(1)/$(1)_typ.%.sdc: constraints/$(1).%.sdc scripts/handoff_sdc.tcl $(2)/$(1).def $(HANDOFF)/$(1)/$(1)_typ.spef
	$$(call handoff_sdc,$(1),$(2),typ)

$(HANDOFF)/$(1)/$(1)_fast.%.sdc: constraints/$(1).%.sdc scripts/handoff_sdc.tcl $(2)/$(1).def $(HANDOFF)/$(1)/$(1)_fast.spef
	$$(call handoff_sdc,$(1),$(2),fast)

# Parasitics at nominal RC, extracted from the DEF in the open tool as the sign-off extracts them.
# The router's own extraction of the partition gave 6% more capacitance per net and a fifth of the
# summed resistance, and worst hold slack at the fast corner 0.018 ns above the sign-off figure.
$(HANDOFF_WORK)/$(1)/$(1)_nominal.spef: $(2)/$(1).def flow/handoff_extract.tcl flow/common.tcl
	mkdir -p $$(@D)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) FLOW_PART_VIEWS=$(PART_VIEWS) FLOW_SPEF=$$@ \
	  openroad -no_init -exit flow/handoff_extract.tcl > $$(@D)/extract.log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/extract.log; exit 1; }

# One router session a corner: with several corners loaded, every view takes the slow one's delays.
# The slow session also writes the abstract.
$(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_slow.lib $(HANDOFF)/$(1)/$(1).lef &: $(2)/$(1).odb $(HANDOFF_WORK)/$(1)/$(1)_nominal.spef flow/handoff.tcl flow/common.tcl$(if $(filter lzs_part,$(1)), flow/views_scan_en.tcl) flow/taps.tcl
	$$(call handoff_corner,$(1),$(2),slow)

$(HANDOFF)/$(1)/$(1)_typ.spef $(HANDOFF)/$(1)/$(1)_typ.lib &: $(2)/$(1).odb $(HANDOFF_WORK)/$(1)/$(1)_nominal.spef flow/handoff.tcl flow/common.tcl$(if $(filter lzs_part,$(1)), flow/views_scan_en.tcl)
	$$(call handoff_corner,$(1),$(2),typ)

$(HANDOFF)/$(1)/$(1)_fast.spef $(HANDOFF)/$(1)/$(1)_fast.lib &: $(2)/$(1).odb $(HANDOFF_WORK)/$(1)/$(1)_nominal.spef flow/handoff.tcl flow/common.tcl$(if $(filter lzs_part,$(1)), flow/views_scan_en.tcl)
	$$(call handoff_corner,$(1),$(2),fast)
endef

# $(1) level, $(2) its final folder, $(3) corner; the mode is the stem
define handoff_sdc
	mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$* HANDOFF_CORNER=$(3) HANDOFF_SDC=$@ HANDOFF_VIEWS=$(HANDOFF)/$(1) \
	  HANDOFF_DEF=$(2)/$(1).def HANDOFF_PART_VIEWS=$(PART_VIEWS) HANDOFF_THREADS=$(THREADS) \
	  openroad -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(3)_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_WORK)/$(1)/sdc_$(3)_$*.log; exit 1; }
endef

# $(1) level, $(2) its final folder, $(3) corner
define handoff_corner
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) FLOW_CORNER=$(3) FLOW_HANDOFF=$(HANDOFF)/$(1) \
	  FLOW_SPEF=$(HANDOFF_WORK)/$(1)/$(1)_nominal.spef FLOW_PART_VIEWS=$(PART_VIEWS) \
	  $(PNR) -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }
	$(if $(filter lzs_part,$(1)),FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) FLOW_CORNER=$(3) FLOW_VIEWS=$(HANDOFF)/$(1) \
	  $(PNR) -exit flow/views_scan_en.tcl > $(HANDOFF_WORK)/$(1)/$(3)_scan_en.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(3)_scan_en.log; exit 1; })
endef

$(eval $(call handoff,lzs_part,$(PART)/final,$(PART_CHAINS)))
$(eval $(call handoff,lzs_top,$(TOP)/final,$(PART_CHAINS) $(TOP_CHAINS) $(HANDOFF)/lzs_part/lzs_part_slow.lib))

# Static IR drop of both power modes, from the sign-off runs of each level: the drop report of each
# rail, its voltage map, the run's report, and a table of the current and drop at each supply tap.
# The top's configurations must feed exactly the taps that its final stage laid out. The solver ties
# each of them to the nodes up to about 15 um away, along the stub, so a tap is a square of 40 um.
handoff-ir:
	@for config in $(SIGNOFF_CONFIGS); do \
	  level=$${config%_shift}; mode=$$([ $$config = $$level ] && echo func || echo shift); \
	  run=$(SIGNOFF_RUNS)/$$config; out=$(HANDOFF)/$$level/ir_$$mode; \
	  for file in $$run/report.json $$run/ir/VDD.log $$run/ir/VSS.log $$run/ir/VDD.voltage.csv $$run/ir/VSS.voltage.csv \
	    $$run/ir/VDD.current.csv $$run/ir/VSS.current.csv; do \
	    [ -s $$file ] || { echo "handoff-ir: no $$file, run make signoff-$$config first"; exit 1; }; \
	  done; \
	  mkdir -p $$out && cp $$run/report.json $$run/ir/VDD.log $$run/ir/VSS.log $$run/ir/VDD.voltage.csv $$run/ir/VSS.voltage.csv $$out/ \
	    || exit 1; \
	  echo "$$out:"; \
	  taps=$$([ $$level = lzs_top ] && echo "--taps $(TOP)/final/taps.toml --tap-size 40"); \
	  python3 scripts/handoff_ir.py --config signoff/$$config.toml --run $$run --out $$out/taps.txt $$taps || exit 1; \
	done

# Electromigration of both levels' supply grids, from the same drop runs: every wire segment and via array
# against the technology LEF's DC current density. Functional currents come from the workload's peak window
# and are taken at 1.25 times, as the specification's limit is, and shift counts as run.
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CHECK_EM = python3 scripts/check_em.py --lef $(TECH_LEF)
EM_LEFS_lzs_part = $(CELL_LEF) $(PART_MACRO_LEFS)
EM_LEFS_lzs_top = $(CELL_LEF) $(TOP_MACRO_LEFS)
EM_SCALE_func = 1.25
EM_SCALE_shift = 1

check-em:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  level=$${config%_shift}; mode=$$([ $$config = $$level ] && echo func || echo shift); \
	  if [ $$level = lzs_part ]; then def=$(PART)/final/lzs_part.def; lefs="$(EM_LEFS_lzs_part)"; \
	  else def=$(TOP)/final/lzs_top.def; lefs="$(EM_LEFS_lzs_top)"; fi; \
	  scale=$$([ $$mode = func ] && echo $(EM_SCALE_func) || echo $(EM_SCALE_shift)); \
	  mkdir -p $(HANDOFF)/$$level; \
	  $(CHECK_EM) --macro-lef $$lefs --def $$def --ir $(SIGNOFF_RUNS)/$$config/ir --scale $$scale --label $$level/$$mode \
	    --out $(HANDOFF)/$$level/em_$$mode.txt > /dev/null || status=1; \
	  echo "$(HANDOFF)/$$level/em_$$mode.txt:"; \
	  sed -n -e '/^layer /,/^$$/p' -e '/^FAIL /p' -e '/^PASS /p' $(HANDOFF)/$$level/em_$$mode.txt; \
	done; exit $$status

# Bad inputs: the partition's functional run with one VDD segment raised to 1 A, and a technology LEF
# without Via1's limit. Each must fail for its own reason.
EM_BAD = build/checks/em_bad

check-em-bad:
	@mkdir -p $(EM_BAD)/raised
	@for file in $(SIGNOFF_RUNS)/lzs_part/ir/VDD.current.csv $(SIGNOFF_RUNS)/lzs_part/ir/VSS.current.csv $(TECH_LEF); do \
	  [ -s $$file ] || { echo "FAIL check-em-bad: no $$file, run make signoff-lzs_part first"; exit 1; }; \
	done
	awk -F, -v OFS=, 'NR == 2 { $$7 = "1.000e+00" } 1' $(SIGNOFF_RUNS)/lzs_part/ir/VDD.current.csv > $(EM_BAD)/raised/VDD.current.csv
	cp $(SIGNOFF_RUNS)/lzs_part/ir/VSS.current.csv $(EM_BAD)/raised/
	sed '/^LAYER Via1 *$$/,/^END Via1/ { /DCCURRENTDENSITY/d }' $(TECH_LEF) > $(EM_BAD)/no_via1_limit.lef
	! cmp -s $(TECH_LEF) $(EM_BAD)/no_via1_limit.lef
	@! $(CHECK_EM) --macro-lef $(EM_LEFS_lzs_part) --def $(PART)/final/lzs_part.def --ir $(EM_BAD)/raised --scale 1 --label lzs_part/raised \
	  --out $(EM_BAD)/raised.txt > /dev/null
	@grep '^FAIL .*carries 1000.000 mA' $(EM_BAD)/raised.txt || { echo "FAIL check-em-bad: a 1 A segment passed"; exit 1; }
	@! python3 scripts/check_em.py --lef $(EM_BAD)/no_via1_limit.lef --macro-lef $(EM_LEFS_lzs_part) --def $(PART)/final/lzs_part.def \
	  --ir $(SIGNOFF_RUNS)/lzs_part/ir --scale 1 --label lzs_part/no-via1-limit --out $(EM_BAD)/no_via1_limit.txt > /dev/null
	@grep '^FAIL .*Via1 has .* not checked' $(EM_BAD)/no_via1_limit.txt \
	  || { echo "FAIL check-em-bad: Via1 without a limit passed"; exit 1; }
	@echo "PASS check-em-bad: the check failed a segment raised to 1 A and a via layer without a limit"

# Tables of the integration notes, from a routed top and its sign-off runs already made:
# make doc-tables RUN=R07
doc-tables:
	test -n "$(RUN)" || { echo "doc-tables: name the run, as in RUN=R07"; exit 1; }
	set -o pipefail; scripts/pin_table.py $(TOP)/final/lzs_top.def --run $(RUN) \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef | scripts/doc_splice.py doc/integration.rst pin_table.py
	set -o pipefail; scripts/tap_currents.py --config signoff/lzs_top.toml --func $(SIGNOFF_RUNS)/lzs_top --shift $(SIGNOFF_RUNS)/lzs_top_shift \
	  --def $(TOP)/final/lzs_top.def --run $(RUN) | scripts/doc_splice.py doc/integration.rst tap_currents.py

# Routed levels against the landing bars: no router violation, no negative slack in the final stage
check-route-part: final-part
	scripts/check_route.py lzs_part build/lzs_part

check-route-top: final-top
	scripts/check_route.py lzs_top build/lzs_top
