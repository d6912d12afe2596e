# Fernleybrook-LZC: LZS compression subsystem, partition lzs_part and top lzs_top

include tools/tools.mk
include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
-include flow/flow.mk

SHELL := /bin/bash
SIGNOFF ?= signoff
LEVELS := lzs_part lzs_top

.PHONY: ci model engine-check bench-part bench-top early signoff signoff-part signoff-top views clean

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
