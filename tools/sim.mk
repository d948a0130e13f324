# FOUR-STATE RUNS
# The same twelve runs as tb/bench.mk, in Poppy, which keeps X and Z.
ifndef BENCH_TESTS
include tb/bench.mk
endif

POPPY     ?= poppy
SIM_DIR   := $(BENCH_DIR)/sim
SIM_SEED  ?= 1
SIM_FLAGS := -f tb/files.f --top longan_tb --timescale 1ns/1ps --threads 4 --seed $(SIM_SEED) --cache $(SIM_DIR)/cache

.PHONY: sim sim-one

sim:
	@mkdir -p $(SIM_DIR); \
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(SIM_DIR)/$$test.log; \
	  if $(POPPY) sim $(SIM_FLAGS) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && $(call bench_verdict,$$log); \
	  then echo "PASS $$test"; else echo "FAIL $$test ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

sim-one:
	@test -n "$(TEST)" || { echo "give TEST=name"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim $(SIM_FLAGS) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/$(TEST).log 2>&1; \
	  status=$$?; \
	  cat $(SIM_DIR)/$(TEST).log; \
	  test $$status -eq 0 && $(call bench_verdict,$(SIM_DIR)/$(TEST).log)
