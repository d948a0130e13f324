# TESTBENCH RUNS
BENCH_TESTS     := workload half idle gaps core_reset cfg_reset regs masks saturation quadrant offset zeros
BENCH_PERIOD_NS ?= 1.07
BENCH_DIR       := build/bench
BENCH_BIN       := $(BENCH_DIR)/obj/Vlongan_tb
BENCH_SOURCES   := $(wildcard rtl/*.sv) tb/models/icg_cell.sv tb/longan_tb.sv tb/tile_gate_check.sv tb/tile_reset_check.sv tb/files.f

VERILATOR ?= verilator

# A run passes when the last line that the bench itself printed is BENCH PASS.
# Lines starting with "- " are the simulator's closing report and are skipped.
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

$(BENCH_BIN): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --top-module longan_tb -f tb/files.f --Mdir $(BENCH_DIR)/obj -o Vlongan_tb

.PHONY: bench bench-one

bench: $(BENCH_BIN)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "PASS $$test"; else echo "FAIL $$test ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "give TEST=name"; exit 1; }
	@$(BENCH_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(TEST).log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$(TEST).log; \
	  $(call bench_verdict,$(BENCH_DIR)/$(TEST).log)
