# Simulation rules: engine-level checks, model self-test and unit benches

ENGINE_TB := build/engine-check/engine_tb
ENGINE_SOURCES := $(wildcard rtl/*.sv) model/lzs_ref_pkg.sv tb/engine/lzs_engine_tb.sv tb/engine/files.f tb/engine/cells_own.f

$(ENGINE_TB): $(ENGINE_SOURCES)
	mkdir -p build/engine-check
	$(VERILATE) --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module lzs_engine_tb \
	  -f tb/engine/files.f -f tb/engine/cells_own.f --Mdir build/engine-check -o engine_tb > build/engine-check/build.log 2>&1

# Every run of tb/engine/runs.txt, then one that must fail: a latency bound below the pipeline's 11 cycles
engine-check: $(ENGINE_TB)
	scripts/run_list.sh $(ENGINE_TB) tb/engine/runs.txt build/engine-check
	! $(ENGINE_TB) +test=latency +case0=tests/cases/random.txt +case1=tests/cases/periods.txt +pace=1 +job_gap=16 +latency_bound=10 > build/engine-check/bad_bound.log 2>&1

model-selftest:
	mkdir -p build/unit
	$(SIM) -f tb/engine/selftest.f --top lzs_ref_selftest --threads $(THREADS) > build/unit/selftest.log 2>&1

# Unit benches; each +fault run must fail
unit-check: model-selftest
	mkdir -p build/unit
	$(SIM) -f tb/unit/ring.f --top ring_tb --threads $(THREADS) > build/unit/ring.log 2>&1
	! $(SIM) -f tb/unit/ring.f --top ring_tb --threads $(THREADS) +inject > build/unit/ring_inject.log 2>&1
	$(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) > build/unit/sram.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +conflict > build/unit/sram_conflict.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +both_write > build/unit/sram_both.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +edge > build/unit/sram_edge.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +edge_after > build/unit/sram_edge_after.log 2>&1
	$(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +in_reset > build/unit/sram_in_reset.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +reset_conflict > build/unit/sram_reset_conflict.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +after_reset > build/unit/sram_after_reset.log 2>&1
	$(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +before_reset > build/unit/sram_before_reset.log 2>&1
	$(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +in_shift > build/unit/sram_in_shift.log 2>&1
	! $(SIM) -f tb/unit/sram.f --top sram_tb --threads $(THREADS) +after_shift > build/unit/sram_after_shift.log 2>&1
	$(SIM) -f tb/unit/mbist.f --top mbist_tb --threads $(THREADS) > build/unit/mbist.log 2>&1
	$(SIM) -f tb/unit/cells.f --top cells_tb --threads $(THREADS) > build/unit/cells.log 2>&1

.PHONY: engine-check model-selftest unit-check
