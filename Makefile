# Fernleybrook-LZC: LZS compression subsystem, partition lzs_part and top lzs_top

include tools/tools.mk
include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
-include flow/flow.mk

SHELL := /bin/bash
SIGNOFF ?= signoff
LEVELS := lzs_part lzs_top

.PHONY: ci model bench-part bench-top signoff signoff-part signoff-top views clean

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

BENCH_CHECKS ?= lock,design,bench,mutants

# Whole sign-off from a clean build
signoff: signoff-part signoff-top

signoff-part: final-part views-part
	$(SIGNOFF) run signoff/lzs_part.toml
	$(SIGNOFF) run signoff/lzs_part_shift.toml

signoff-top: signoff-part final-top
	$(SIGNOFF) run signoff/lzs_top.toml
	$(SIGNOFF) run signoff/lzs_top_shift.toml

clean:
	rm -rf build/lzs_part build/lzs_top build/signoff build/signoff-ci build/engine-check

# Hand-off views of both routed levels under build/handoff: GDS, abstract LEF, Liberty and SPEF per corner,
# the scan-inserted netlist with its chain definitions, and the SDC of every mode
HANDOFF := build/handoff
MODES := func shift capture mbist

views: final-part final-top
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v $(HANDOFF)/$$level/; \
	  cp build/$$level/scan/chains.txt $(HANDOFF)/$$level/$$level.chains.txt; \
	  for mode in $(MODES); do cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/; done; \
	  for corner in slow typ fast; do \
	    FLOW_LEVEL=$$level FLOW_BUILD=build/$$level/final FLOW_THREADS=$(THREADS) FLOW_CORNER=$$corner \
	      FLOW_HANDOFF=$(HANDOFF)/$$level $(PNR) -exit flow/handoff.tcl > $(HANDOFF)/$$level/$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF)/$$level/$$corner.log; exit 1; }; \
	  done; \
	done

# Routed levels against the landing bars: no router violation, no negative slack in the final stage
check-route-part: final-part
	scripts/check_route.py lzs_part build/lzs_part

check-route-top: final-top
	scripts/check_route.py lzs_top build/lzs_top
