# TOOLS
SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= laypnr
SIMULATOR        ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# SYNTHESIS
# tools/synth.tcl takes its inputs from the environment. The SDC sources the
# port budget procedures of the sign-off command, so that folder is readable too.
# $(call synthesize,TOP,OUT_DIR,SDC,RTL,LIBS,MACRO_LIBS,BLACKBOXES,RESETS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' \
	SYNTH_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_BLACKBOX='$(7)' SYNTH_RESETS='$(8)' \
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' THREADS='$(THREADS)' \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(2)/synth.log > $(2)/synth_summary.txt
endef

# LAYOUT
# The router takes OpenROAD's Tcl. Each stage script reads the level's
# settings through LEVEL_SETTINGS and writes its checkpoint into BUILD_DIR.
# $(call layout,LEVEL_DIR,SETTINGS,SCRIPT,LOG,EXTRA_ENV)
define layout
	mkdir -p $(1)/logs
	PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR='$(1)' LEVEL_SETTINGS='$(2)' $(5) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(3) > $(1)/logs/$(4).log 2>&1 \
	    || { tail -20 $(1)/logs/$(4).log; exit 1; }
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# EQUIVALENCE
# A synthesized netlist against a reference written from the RTL, guided by
# the stages that synthesis kept. The checker refuses paths through a
# symbolic link and inputs in its working folder, so it runs in the real
# folder with the inputs one level below.
# $(call prove_netlist,TOP,LEVEL_DIR,RTL,LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
define prove_netlist
	rm -rf $(2)/prove && mkdir -p $(2)/prove/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) -o $(2)/prove/in/ref.v $(3) \
	    > $(2)/prove/ref.log 2>&1 || { tail -20 $(2)/prove/ref.log; exit 1; }
	cp $(2)/synth.v $(2)/prove/in/net.v
	cp -r $(2)/stages $(2)/prove/in/stages
	printf '%s\n' "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(4))))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	    "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 900" > $(2)/prove/job.yaml
	cd $(realpath $(2))/prove && $(EQUIVALENCE_TOOL) --config job.yaml > prove.log 2>&1 \
	    || { tail -20 prove.log; exit 1; }
endef

# A placed netlist against the RTL in functional operation. scan_en is held
# low, and the scan outputs are taken off the reference and off a copy of the
# netlist, since the RTL ties them low and the chains drive them.
# $(call prove_placed,TOP,LEVEL_DIR,RTL,LIBS,NETLIST,OUT_DIR)
define prove_placed
	rm -rf $(6) && mkdir -p $(6)/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out -o $(6)/in/ref.v $(3) \
	    > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
	perl -0777 -pe 's{^(module\s+\S+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}mse; \
	    s{^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $(5) > $(6)/in/net.v
	grep -q 'wire \[.*\] scan_out;' $(6)/in/net.v || { echo "prove_placed: scan_out not taken off $(5)"; exit 1; }
	cp -r $(2)/stages $(6)/in/stages
	printf '%s\n' "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(4))))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 900" > $(6)/job.yaml
	cd "$$(realpath $(6))" && $(EQUIVALENCE_TOOL) --config job.yaml > prove.log 2>&1 \
	    || { tail -20 prove.log; exit 1; }
endef

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions

# MUTANT PROOFS
# Each surviving control mutant of the tile against the RTL, first at its own
# module and at the tile where the module differs.
MUTANTS_CSV ?= $(BUILD)/signoff/longan_tile/mutants/mutants.csv
MUTANT_PROOFS = $(BUILD)/mutant_proofs
MUTANT_JOBS ?= 1
mutant_proofs = SLOW_LIBS='$(SLOW_LIBS)' $(PYTHON) tools/prove_mutants.py --out $(MUTANT_PROOFS) --threads 4 --wall 1200

mutant-proofs:
	$(mutant_proofs) --jobs $(MUTANT_JOBS) $(MUTANTS_CSV)

mutant-proofs-selftest:
	$(mutant_proofs) --selftest

.PHONY: mutant-proofs mutant-proofs-selftest
