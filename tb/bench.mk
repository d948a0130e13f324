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

# TILE TRACES
# The tile's own bench replays what the block's bench gave single tiles, with
# the outputs that the tile model expects. The inputs are recorded from the
# block's bench on the RTL, the outputs come from model/tile.py alone. Tile 0
# updates the gradients under the default lane mask and tile 15 does not, and
# both take one neighbour pair across the block's wrap. The workload replays
# tile 0 alone, since its power stands for every tile's.
TILE_TRACE_DIR      := $(BUILD)/tile_traces
TILE_TRACE_TILES    := 0 15
TILE_WORKLOAD_TILES := 0
TILE_TRACE_SOURCES  := model/tile.py model/tile_traces.py model/arith.py rtl/lgn_pkg.sv

$(TILE_TRACE_DIR)/%/len.hex: $(BUILD)/checks/record/%/ports.txt $(TILE_TRACE_SOURCES)
	$(PYTHON) model/tile_traces.py --records $(BUILD)/checks/record --test $* \
	    --tiles $(if $(filter workload,$*),$(TILE_WORKLOAD_TILES),$(TILE_TRACE_TILES)) --out $(@D)

TILE_TRACES := $(foreach test,$(BENCH_TESTS),$(TILE_TRACE_DIR)/$(test)/len.hex)

tile-traces: $(TILE_TRACES)

# TILE TESTBENCH
# The tile alone at its own ports, on the RTL and on each mutated copy that the
# mutant proofs leave in build/mutant_proofs. Every copy must fail a run. The
# runs are those of the tile's sign-off configuration.
TILE_BENCH_RUNS  := test=workload test=half test=idle test=gaps test=core_reset test=cfg_reset+regs \
                    test=masks test=saturation test=quadrant test=offset+zeros test=rules,seed=1 test=rules,seed=2
TILE_BENCH_DIR   := build/tile_bench
TILE_RTL_FILES   := lgn_pkg.sv lgn_clock_gate.sv lgn_isolate.sv tile_mix.sv tile_rotate.sv \
                    tile_search.sv tile_window.sv tile_decide.sv tile_error.sv longan_tile.sv
TILE_MUTANTS_DIR ?= build/mutant_proofs

# $(call tile_bench_build,RTL_DIR,OUT_DIR)
tile_bench_build = mkdir -p $(2) && \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -j 4 --timescale 1ns/1ps \
	  --top-module tile_tb $(addprefix $(1)/,$(TILE_RTL_FILES)) tb/models/icg_cell.sv tb/models/and_cell.sv tb/tile_tb.sv \
	  --Mdir $(2)/obj -o Vtile_tb > $(2)/build.log 2>&1

# Prints PASS or FAIL for each run and returns 1 when any run fails.
# $(call tile_bench_runs,OUT_DIR)
tile_bench_runs = failed=0; \
	for run in $(TILE_BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  timeout 60 $(1)/obj/Vtile_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "PASS $$run"; else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

.PHONY: tile-traces tile-bench tile-bench-mutants

tile-bench: $(TILE_TRACES)
	@$(call tile_bench_build,rtl,$(TILE_BENCH_DIR)/rtl) || { tail -20 $(TILE_BENCH_DIR)/rtl/build.log; exit 1; }
	@$(call tile_bench_runs,$(TILE_BENCH_DIR)/rtl)

tile-bench-mutants: $(TILE_TRACES)
	@copies=$$(ls -d $(TILE_MUTANTS_DIR)/*/rtl 2>/dev/null | sed 's,/rtl$$,,'); \
	test -n "$$copies" || { echo "no mutated copies in $(TILE_MUTANTS_DIR)"; exit 1; }; \
	survivors=0; \
	for copy in $$copies; do \
	  name=$$(basename $$copy); \
	  out=$(TILE_BENCH_DIR)/mutants/$$name; \
	  if ! { $(call tile_bench_build,$$copy/rtl,$$out); }; then \
	    echo "BUILD FAILED $$name ($$out/build.log)"; survivors=$$((survivors + 1)); continue; \
	  fi; \
	  if ( $(call tile_bench_runs,$$out) ) > $$out/runs.txt; then \
	    echo "SURVIVED $$name"; survivors=$$((survivors + 1)); \
	  else \
	    echo "CAUGHT $$name by $$(grep -c '^FAIL' $$out/runs.txt) of $(words $(TILE_BENCH_RUNS)) runs"; \
	  fi; \
	done; \
	test $$survivors -eq 0
