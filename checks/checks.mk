# OWN CHECKS
# Targets that the sign-off command does not measure. Each check writes
# build/checks/NAME.json with its figures and verdict, and fails when it
# cannot run. The record is removed first, so that a check that stops early
# never leaves an older verdict behind. Run all with make -k own-checks.
include tools/checks.mk

CHECKS       := $(BUILD)/checks
CHECK_PYTHON := $(PYTHON) -B
CHECK_LIBS   := $(addprefix --lib ,$(SLOW_LIBS))
FAST_LIBS    := $(call kit_libs,FF)
TYPICAL_LIBS := $(call kit_libs,TT)
PACKAGE      := $(RTL_DIR)/lgn_pkg.sv
TILE_LEF     := $(TILE)/views/longan_tile.lef

TILE_NETLIST := $(TILE)/final.v
TILE_SPEF_SS := $(TILE)/spef/11_eco_SS.spef
TILE_SPEF_TT := $(TILE)/spef/11_eco_TT.spef
TILE_SPEF_FF := $(TILE)/spef/11_eco_FF.spef
TOP_NETLIST  := $(TOP)/final.v
TOP_PLACED   := $(TOP)/6_detail_place
TILE_NAMES   := $(foreach tile,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_tile_$(tile))

# The top's parasitics are extracted from its final database, after the ECO
TOP_SPEF_SS  := $(TOP)/spef/final_SS.spef
TOP_SPEF_TT  := $(TOP)/spef/final_TT.spef
TOP_SPEF_FF  := $(TOP)/spef/final_FF.spef

# LIMITS
# The specification's targets, in the units of each check
MIN_GATED_PCT       := 92
MAX_SLVT_PCT        := 35
MAX_UTIL_PCT        := 58
MAX_CHANNEL_UM      := 12
MAX_IDLE_PCT        := 15
MAX_HALF_PCT        := 60
MAX_TILE_LATENCY_PS := 280
MAX_TILE_SKEW_PS    := 50
MEAN_LATENCY_PS     := 595
MAX_SKEW_PS         := 100
MAX_BANK_SPREAD_PS  := 25

# Our own allowances, which no target gives. The mean insertion delay is held
# within the hold uncertainty of 595 ps, which is what integration can absorb
# against the demapper's clock.
LATENCY_TOLERANCE_PS := 10

TILE_CHECKS := scan_shift_tile clock_gating_tile threshold_share_tile utilization_tile clock_tile \
    isolation_tile power_ratio_tile net_parasitics_tile
TOP_CHECKS  := reset_x handshake reset_timing channels_top scan_shift_top clock_gating_top threshold_share_top clock_top \
    flat_timing power_ratio_top power_ratio_block net_parasitics_top
own_target   = check-$(subst _,-,$(1))

# BUILD PRODUCTS
# Netlists and parasitics are never prerequisites here, so that a check
# cannot start a stage of the flow. A file made from them is remade when the
# product is newer, or when one of its scripts changed.
CHECK_ALWAYS:
NETLIST_SCRIPTS := checks/netlist.py checks/liberty.py

# $(call refresh,PRODUCTS,COMMAND)
define refresh
	@mkdir -p $(@D)
	@for product in $(1); do test -e $$product || { echo "$@: $$product is missing"; exit 1; }; done
	@if test ! -e $@ -o -n "$(filter-out CHECK_ALWAYS,$?)" $(foreach product,$(1),-o $(product) -nt $@); then \
	    echo "$(2)"; $(2) || exit 1; fi
endef

# CELL MODELS
$(CHECKS)/tile/cells.v: checks/cell_models.py $(NETLIST_SCRIPTS) CHECK_ALWAYS
	$(call refresh,$(TILE_NETLIST),$(CHECK_PYTHON) checks/cell_models.py $(CHECK_LIBS) --netlist $(TILE_NETLIST) --out $@)

# SCAN SHIFT
# The chains are traced through the netlist, then random bits are shifted
# through every chain in simulation, and each chain's length and polarity
# must agree with the trace. The top uses its final netlist once it is
# routed, and a netlist of its placed database until then.
$(CHECKS)/tile/chains.json: checks/scan_chains.py checks/cell_models.py $(NETLIST_SCRIPTS) CHECK_ALWAYS
	$(call refresh,$(TILE_NETLIST),$(CHECK_PYTHON) checks/scan_chains.py trace $(CHECK_LIBS) --netlist $(TILE_NETLIST) --top longan_tile --out $@)

check-scan-shift-tile: $(CHECKS)/tile/cells.v $(CHECKS)/tile/chains.json
	@rm -f $(CHECKS)/scan_shift_tile.json
	$(call check_scan_shift,$< $(TILE_NETLIST),longan_tile,8,$$($(CHECK_PYTHON) checks/scan_chains.py cycles --trace $(CHECKS)/tile/chains.json),$(CHECKS)/tile/scan_shift.log,)
	$(CHECK_PYTHON) checks/scan_chains.py judge --trace $(CHECKS)/tile/chains.json --log $(CHECKS)/tile/scan_shift.log \
	    --chains 8 --name scan_shift_tile --out $(CHECKS)/scan_shift_tile.json

TOP_SCAN_NETLIST := $(if $(wildcard $(TOP_NETLIST)),$(TOP_NETLIST),$(CHECKS)/top/placed.v)

$(CHECKS)/top/placed.v: checks/write_netlist.tcl CHECK_ALWAYS
	$(call refresh,$(TOP_PLACED).odb $(TILE)/views/longan_tile_SS.lib,CHECK_LIBS='$(SLOW_LIBS) $(TILE)/views/longan_tile_SS.lib' CHECK_DB=$(TOP_PLACED).odb CHECK_OUT=$@ $(CHECK_LAYOUT) checks/write_netlist.tcl > $(CHECKS)/top/placed.log 2>&1)

$(CHECKS)/top/cells.v: checks/cell_models.py $(NETLIST_SCRIPTS) CHECK_ALWAYS $(if $(wildcard $(TOP_NETLIST)),,$(CHECKS)/top/placed.v)
	$(call refresh,$(TOP_SCAN_NETLIST) $(TILE_NETLIST),$(CHECK_PYTHON) checks/cell_models.py $(CHECK_LIBS) --netlist $(TOP_SCAN_NETLIST) --netlist $(TILE_NETLIST) --out $@)

$(CHECKS)/top/chains.json: $(CHECKS)/tile/chains.json checks/scan_chains.py $(NETLIST_SCRIPTS) CHECK_ALWAYS \
    $(if $(wildcard $(TOP_NETLIST)),,$(CHECKS)/top/placed.v)
	$(call refresh,$(TOP_SCAN_NETLIST) $(TILE_NETLIST),$(CHECK_PYTHON) checks/scan_chains.py trace $(CHECK_LIBS) --netlist $(TOP_SCAN_NETLIST) --netlist $(TILE_NETLIST) --top longan --block longan_tile=$< --out $@)

check-scan-shift-top: $(CHECKS)/top/cells.v $(CHECKS)/top/chains.json
	@rm -f $(CHECKS)/scan_shift_top.json
	$(call check_scan_shift,$< $(TOP_SCAN_NETLIST) $(TILE_NETLIST),longan,132,$$($(CHECK_PYTHON) checks/scan_chains.py cycles --trace $(CHECKS)/top/chains.json),$(CHECKS)/top/scan_shift.log,SCAN_CFG_CLOCK)
	$(CHECK_PYTHON) checks/scan_chains.py judge --trace $(CHECKS)/top/chains.json --log $(CHECKS)/top/scan_shift.log \
	    --chains 132 --name scan_shift_top --out $(CHECKS)/scan_shift_top.json

# FOUR-STATE RESET
# The top's RTL from unknown state, with eq_valid low through both resets
check-reset-x:
	@rm -f $(CHECKS)/reset_x.json
	@mkdir -p $(CHECKS)/reset_x
	$(call check_simulation,-f tb/files.f checks/reset_x_tb.sv,reset_x_tb,$(CHECKS)/reset_x/sim.log)
	$(CHECK_PYTHON) checks/sim_figures.py --log $(CHECKS)/reset_x/sim.log --figure unknown_after_reset --max 0 \
	    --done 'RESETX DONE' --detail UNKNOWN --name reset_x --out $(CHECKS)/reset_x.json

# REGISTER PORT HANDSHAKE
# The top's RTL at the rated clocks: a write to COMMIT or SNAPSHOT taken at
# the cfg_clk edge T has reg_ack high in the cycle after T + 3, and the port
# takes the next transfer at T + 7 (interface notes, register port).
check-handshake:
	@rm -f $(CHECKS)/handshake.json
	@mkdir -p $(CHECKS)/handshake
	$(call check_simulation,-f tb/files.f checks/handshake_tb.sv,handshake_tb,$(CHECKS)/handshake/sim.log)
	$(CHECK_PYTHON) checks/sim_figures.py --log $(CHECKS)/handshake/sim.log --figure handshake_misses --max 0 \
	    --done 'HANDSHAKE DONE' --detail 'HANDSHAKE ' --name handshake --out $(CHECKS)/handshake.json

# RESET TIMING AT THE PORTS
# The top's RTL: the edges at which each reset takes hold and lets go, as the
# interface notes give them (resets).
check-reset-timing:
	@rm -f $(CHECKS)/reset_timing.json
	@mkdir -p $(CHECKS)/reset_timing
	$(call check_simulation,-f tb/files.f checks/reset_timing_tb.sv,reset_timing_tb,$(CHECKS)/reset_timing/sim.log)
	$(CHECK_PYTHON) checks/sim_figures.py --log $(CHECKS)/reset_timing/sim.log --figure reset_timing_misses --max 0 \
	    --done 'RESETTIMING DONE' --detail 'RESETTIMING ' --name reset_timing --out $(CHECKS)/reset_timing.json

# CLOCK GATING AND THRESHOLDS
# Gating is read from the top's final netlist once it exists, else from its
# synthesized one. Threshold shares need the final netlist.
TOP_GATING_NETLIST := $(if $(wildcard $(TOP_NETLIST)),$(TOP_NETLIST),$(TOP)/synth.v)

check-clock-gating-tile:
	@rm -f $(CHECKS)/clock_gating_tile.json
	$(CHECK_PYTHON) checks/clock_gating.py $(CHECK_LIBS) --netlist $(TILE_NETLIST) --top longan_tile \
	    --min-pct $(MIN_GATED_PCT) --out $(CHECKS)/clock_gating_tile.json

check-clock-gating-top:
	@rm -f $(CHECKS)/clock_gating_top.json
	$(CHECK_PYTHON) checks/clock_gating.py $(CHECK_LIBS) --netlist $(TOP_GATING_NETLIST) --top longan \
	    --macro-netlist $(TILE_NETLIST) --min-pct $(MIN_GATED_PCT) --out $(CHECKS)/clock_gating_top.json

check-threshold-share-tile:
	@rm -f $(CHECKS)/threshold_share_tile.json
	$(CHECK_PYTHON) checks/threshold_share.py $(CHECK_LIBS) --netlist $(TILE_NETLIST) --top longan_tile \
	    --max-pct $(MAX_SLVT_PCT) --out $(CHECKS)/threshold_share_tile.json

check-threshold-share-top:
	@rm -f $(CHECKS)/threshold_share_top.json
	$(CHECK_PYTHON) checks/threshold_share.py $(CHECK_LIBS) --netlist $(TOP_NETLIST) --top longan \
	    --block-netlist $(TILE_NETLIST) --max-pct $(MAX_SLVT_PCT) --out $(CHECKS)/threshold_share_top.json

# UTILIZATION AND CHANNELS
# Cells and taps over the core rows of the routed tile, and the gaps between
# neighbouring tiles in the top's placed database
LEF_FILES := --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS))

check-utilization-tile:
	@rm -f $(CHECKS)/utilization_tile.json
	$(CHECK_PYTHON) checks/floorplan_figures.py utilization --def $(TILE)/final.def $(LEF_FILES) \
	    --max-pct $(MAX_UTIL_PCT) --name utilization_tile --out $(CHECKS)/utilization_tile.json

check-channels-top:
	@rm -f $(CHECKS)/channels_top.json
	$(CHECK_PYTHON) checks/floorplan_figures.py channels --def $(TOP_PLACED).def $(LEF_FILES) --lef $(TILE_LEF) \
	    --cell longan_tile --count 16 --max-um $(MAX_CHANNEL_UM) --out $(CHECKS)/channels_top.json

# CLOCK TREE AND FLAT TIMING
# The tile's own tree at the slow corner. Across both levels once the top is
# routed, with each tile's parasitics read under its instance path.
# A driver without parasitics passes only when its net has no load (the
# unused carry of an adder). One with a load fails, because its net would
# be timed with no wire delay.
LEVEL_TIMING = $(CHECK_PYTHON) checks/level_timing.py --layout-command '$(CHECK_LAYOUT)' --script checks/level_timing.tcl
FLAT_LEVELS  = --top longan --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
    $(addprefix --block-instance ,$(TILE_NAMES))

check-clock-tile:
	@rm -f $(CHECKS)/clock_tile.json
	$(LEVEL_TIMING) clock --name clock_tile --top longan_tile --netlist $(TILE_NETLIST) \
	    --mode func=$(TILE_SDC) --libs 'slow=$(SLOW_LIBS)' --spef slow=$(TILE_SPEF_SS) \
	    --max-latency-ps $(MAX_TILE_LATENCY_PS) --max-skew-ps $(MAX_TILE_SKEW_PS) \
	    --work $(CHECKS)/clock_tile --out $(CHECKS)/clock_tile.json

check-clock-top:
	@rm -f $(CHECKS)/clock_top.json
	$(LEVEL_TIMING) clock --name clock_top $(FLAT_LEVELS) --mode func=$(TOP_SDC) \
	    --libs 'slow=$(SLOW_LIBS)' --spef slow=$(TOP_SPEF_SS) --block-spef slow=$(TILE_SPEF_SS) \
	    --mean-latency-ps $(MEAN_LATENCY_PS) --latency-tolerance-ps $(LATENCY_TOLERANCE_PS) \
	    --max-skew-ps $(MAX_SKEW_PS) --bank south_bank=u_in_bank. --bank north_bank=u_out_bank. \
	    --max-bank-spread-ps $(MAX_BANK_SPREAD_PS) --work $(CHECKS)/clock_top --out $(CHECKS)/clock_top.json

# PARASITICS OF EVERY LOADED NET
# Each level's own nets with a load, in its routed netlist, against that
# level's SPEF at each corner. The top reads the tile's netlist only for the
# directions of its ports.
check-net-parasitics-tile:
	@rm -f $(CHECKS)/net_parasitics_tile.json
	$(CHECK_PYTHON) checks/net_parasitics.py $(CHECK_LIBS) --netlist $(TILE_NETLIST) --top longan_tile \
	    --spef SS=$(TILE_SPEF_SS) --spef TT=$(TILE_SPEF_TT) --spef FF=$(TILE_SPEF_FF) \
	    --name net_parasitics_tile --out $(CHECKS)/net_parasitics_tile.json

check-net-parasitics-top:
	@rm -f $(CHECKS)/net_parasitics_top.json
	$(CHECK_PYTHON) checks/net_parasitics.py $(CHECK_LIBS) --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --top longan \
	    --spef SS=$(TOP_SPEF_SS) --spef TT=$(TOP_SPEF_TT) --spef FF=$(TOP_SPEF_FF) \
	    --name net_parasitics_top --out $(CHECKS)/net_parasitics_top.json

check-flat-timing:
	@rm -f $(CHECKS)/flat_timing.json
	$(LEVEL_TIMING) flat --name flat_timing $(FLAT_LEVELS) \
	    --mode func=$(TOP_SDC) --mode shift=constraints/longan_shift.sdc \
	    --libs 'slow=$(SLOW_LIBS)' --libs 'fast=$(FAST_LIBS)' \
	    --spef slow=$(TOP_SPEF_SS) --spef fast=$(TOP_SPEF_FF) \
	    --block-spef slow=$(TILE_SPEF_SS) --block-spef fast=$(TILE_SPEF_FF) \
	    --work $(CHECKS)/flat_timing --out $(CHECKS)/flat_timing.json

# RECORDED TILE PORTS
# The bench runs on the RTL while every tile's ports are written down, so
# that each tile's routed netlist can replay exactly what it saw.
RECORD_SOURCES := $(RTL) tb/longan_tb.sv checks/tile_recorder.sv checks/tile_record_tb.sv
$(CHECKS)/record/%/ports.txt: $(RECORD_SOURCES) tests/cases/%/stim.hex tests/cases/%/cfg.hex
	$(call check_record,$*,$(@D),$(CHECKS)/record/$*.log)
.PRECIOUS: $(CHECKS)/record/%/ports.txt

REPLAY_FILES = --netlist $(TILE_NETLIST) --package $(PACKAGE) --models $(CHECKS)/tile/cells.v \
    --bench checks/tile_replay_tb.sv --replay-command '$(CHECK_REPLAY)' --records $(CHECKS)/record

# OPERAND ISOLATION
# Lane 1 is unselected under the default lane mask, and the masks run holds
# test phases disabled for a while.
check-isolation-tile: $(CHECKS)/tile/cells.v $(foreach run,workload masks,$(CHECKS)/record/$(run)/ports.txt)
	@rm -f $(CHECKS)/isolation_tile.json
	$(CHECK_PYTHON) checks/isolation.py $(CHECK_LIBS) $(REPLAY_FILES) --lane-run workload --lane 1 \
	    --mask-run masks --mask-tile 0 --work $(CHECKS)/isolation_tile --out $(CHECKS)/isolation_tile.json

# POWER RATIOS
# Every tile replays its own ports, and the ratios are of the sums over all
# sixteen at the typical corner.
check-power-ratio-tile: $(CHECKS)/tile/cells.v $(foreach run,workload half idle,$(CHECKS)/record/$(run)/ports.txt)
	@rm -f $(CHECKS)/power_ratio_tile.json
	$(CHECK_PYTHON) checks/power_ratio.py $(REPLAY_FILES) --layout-command '$(CHECK_LAYOUT)' \
	    --power-script checks/power.tcl $(addprefix --lib ,$(TYPICAL_LIBS)) --sdc $(TILE_SDC) --spef $(TILE_SPEF_TT) \
	    --idle-max-pct $(MAX_IDLE_PCT) --half-max-pct $(MAX_HALF_PCT) \
	    --work $(CHECKS)/power_tile --out $(CHECKS)/power_ratio_tile.json

# The bench's own runs on the routed top with its sixteen tiles
$(CHECKS)/top/bench.f: CHECK_ALWAYS
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(CHECKS)/top/cells.v $(TOP_NETLIST) $(TILE_NETLIST) tb/longan_tb.sv) > $@

check-power-ratio-top: $(CHECKS)/top/cells.v $(CHECKS)/top/bench.f
	@rm -f $(CHECKS)/power_ratio_top.json
	$(CHECK_PYTHON) checks/power_ratio.py --level top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --top longan \
	    --bench-command '$(subst {files},$(abspath $(CHECKS)/top/bench.f),$(CHECK_NETLIST_BENCH))' --cases tests/cases \
	    --layout-command '$(CHECK_LAYOUT)' --power-script checks/power.tcl $(addprefix --lib ,$(TYPICAL_LIBS)) \
	    --sdc $(TOP_SDC) --spef $(TOP_SPEF_TT) $(addprefix --block-instance ,$(TILE_NAMES)) --block-spef $(TILE_SPEF_TT) \
	    --idle-max-pct $(MAX_IDLE_PCT) --half-max-pct $(MAX_HALF_PCT) \
	    --work $(CHECKS)/power_top --out $(CHECKS)/power_ratio_top.json

# The block's sixteen tiles each replay their own ports as above, and the top's
# own cells take the bench with the tiles as RTL, which the replays show to
# match the routed tiles at every compared output. Replays run side by side,
# CHECK_THREADS of them on one thread each.
BLOCK_TILE_RTL := $(filter $(addprefix $(RTL_DIR)/,lgn_clock_gate.sv lgn_isolate.sv tile_%.sv longan_tile.sv),$(RTL))

$(CHECKS)/top/bench_rtl_tiles.f: CHECK_ALWAYS
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(CHECKS)/top/cells.v $(TOP_NETLIST) $(PACKAGE) $(BLOCK_TILE_RTL) tb/longan_tb.sv) > $@

check-power-ratio-block: $(CHECKS)/tile/cells.v $(CHECKS)/top/cells.v $(CHECKS)/top/bench_rtl_tiles.f \
    $(foreach run,workload half idle,$(CHECKS)/record/$(run)/ports.txt)
	@rm -f $(CHECKS)/power_ratio_block.json
	$(CHECK_PYTHON) checks/power_ratio.py --level block --records $(CHECKS)/record --package $(PACKAGE) \
	    --models $(CHECKS)/tile/cells.v --bench checks/tile_replay_tb.sv --replay-command '$(CHECK_REPLAY_SINGLE)' \
	    --jobs $(CHECK_THREADS) --tile-netlist $(TILE_NETLIST) --tile-sdc $(TILE_SDC) --tile-spef $(TILE_SPEF_TT) \
	    --netlist $(TOP_NETLIST) --top longan --sdc $(TOP_SDC) --spef $(TOP_SPEF_TT) --block-lib $(TILE)/views/longan_tile_TT.lib \
	    --bench-command '$(subst {files},$(abspath $(CHECKS)/top/bench_rtl_tiles.f),$(CHECK_NETLIST_BENCH))' --cases tests/cases \
	    --layout-command '$(CHECK_LAYOUT)' --power-script checks/power.tcl $(addprefix --lib ,$(TYPICAL_LIBS)) \
	    --idle-max-pct $(MAX_IDLE_PCT) --half-max-pct $(MAX_HALF_PCT) \
	    --work $(CHECKS)/power_block --out $(CHECKS)/power_ratio_block.json

# BLOCK VIEW AT ITS PORTS
# Setup and hold times and clock-to-output of the block's Liberty views, for
# the report beside flat timing. Figures only, no verdict.
# The second set has the SDC's BUFx4 driver on every input, clocks too, as
# the flat check times them.
view-ports: $(foreach corner,SS FF,$(CHECKS)/view_ports_$(corner).txt $(CHECKS)/view_ports_driven_$(corner).txt)
	@for file in $^; do echo "$$file"; cat $$file; done
$(CHECKS)/view_ports_%.txt: checks/view_ports.tcl CHECK_ALWAYS
	$(call refresh,$(TOP)/views/longan_$*.lib $(TOP_NETLIST),VIEW_NETLIST=$(TOP_NETLIST) VIEW_LIB=$(TOP)/views/longan_$*.lib VIEW_OUT=$@ $(CHECK_LAYOUT) checks/view_ports.tcl > $(CHECKS)/view_ports_$*.log 2>&1)
$(CHECKS)/view_ports_driven_%.txt: checks/view_ports.tcl CHECK_ALWAYS
	$(call refresh,$(TOP)/views/longan_$*.lib $(TOP_NETLIST),VIEW_NETLIST=$(TOP_NETLIST) VIEW_LIB=$(TOP)/views/longan_$*.lib VIEW_DRIVER_LIB='$(filter %INVBUF_RVT_$*_nldm_220122.lib.gz,$(call kit_libs,$*))' VIEW_OUT=$@ $(CHECK_LAYOUT) checks/view_ports.tcl > $(CHECKS)/view_ports_driven_$*.log 2>&1)
# The same figures from the flat check's worst port paths, which the own
# flat timing check writes (make check-flat-timing). Figures only.
flat-port-figures:
	$(CHECK_PYTHON) checks/flat_port_figures.py --flat $(CHECKS)/flat_timing > $(CHECKS)/flat_port_figures.txt
	@cat $(CHECKS)/flat_port_figures.txt
.PHONY: view-ports flat-port-figures

# ALL CHECKS
own-checks: $(foreach check,$(TILE_CHECKS) $(TOP_CHECKS),$(call own_target,$(check)))
	@$(CHECK_PYTHON) checks/summary.py $(CHECKS) $(TILE_CHECKS) $(TOP_CHECKS)

own-checks-tile: $(foreach check,$(TILE_CHECKS),$(call own_target,$(check)))
	@$(CHECK_PYTHON) checks/summary.py $(CHECKS) $(TILE_CHECKS)

own-checks-report:
	@$(CHECK_PYTHON) checks/summary.py $(CHECKS) $(TILE_CHECKS) $(TOP_CHECKS)

# SELF-TESTS
# Each check runs on a small fixture with a known fault, and must fail on
# that fault's figure with exit status 1.
SELFTEST := $(CHECKS)/selftest

# $(call expect_failure,NAME,COMMAND,FAILING LINE)
define expect_failure
	@mkdir -p $(SELFTEST)
	@$(2) > $(SELFTEST)/$(1).txt 2>&1; status=$$?; cat $(SELFTEST)/$(1).txt; \
	test $$status -eq 1 && grep -q '^FAIL $(3)' $(SELFTEST)/$(1).txt \
	    || { echo "selftest $(1): the check did not catch the fault in its fixture"; exit 1; }
	@echo "selftest $(1): caught"
endef

# $(call only_failure,NAME,FIGURE)
# Fails the selftest when any other figure than FIGURE failed as well
define only_failure
	@! grep '^FAIL ' $(SELFTEST)/$(1).txt | grep -v ' [a-z_]*$(2) ' \
	    || { echo "selftest $(1): a figure besides $(2) failed"; exit 1; }
endef

FIXTURE_NETLIST := tests/fixtures/netlist_faults.v
TIMING_FIXTURE  := --netlist tests/fixtures/timing_skewed.v --mode func=tests/fixtures/timing_skewed.sdc
ANNOTATION_FIXTURE := --netlist tests/fixtures/timing_unannotated.v --mode func=tests/fixtures/timing_unannotated.sdc

selftest-scan-shift:
	@mkdir -p $(SELFTEST)
	$(CHECK_PYTHON) checks/scan_chains.py trace $(CHECK_LIBS) --netlist $(FIXTURE_NETLIST) --top fixture_tile --out $(SELFTEST)/chains.json
	$(CHECK_PYTHON) checks/cell_models.py $(CHECK_LIBS) --netlist $(FIXTURE_NETLIST) --out $(SELFTEST)/cells.v
	$(call check_scan_shift,$(SELFTEST)/cells.v $(FIXTURE_NETLIST),fixture_tile,2,$$($(CHECK_PYTHON) checks/scan_chains.py cycles --trace $(SELFTEST)/chains.json),$(SELFTEST)/scan_shift.log,)
	$(call expect_failure,scan_shift,$(CHECK_PYTHON) checks/scan_chains.py judge --trace $(SELFTEST)/chains.json --log $(SELFTEST)/scan_shift.log --chains 2 --name scan_shift_fixture,scan_in\[1\])

selftest-clock-gating:
	$(call expect_failure,clock_gating,$(CHECK_PYTHON) checks/clock_gating.py $(CHECK_LIBS) --netlist $(FIXTURE_NETLIST) --top fixture_tile --min-pct $(MIN_GATED_PCT),clock_gating_fixture_tile gated_flops_pct)

selftest-threshold-share:
	$(call expect_failure,threshold_share,$(CHECK_PYTHON) checks/threshold_share.py $(CHECK_LIBS) --netlist $(FIXTURE_NETLIST) --top fixture_tile --max-pct $(MAX_SLVT_PCT),threshold_share_fixture_tile slvt_pct)

selftest-reset-x:
	@mkdir -p $(SELFTEST)
	$(call check_simulation,+define+RESET_X_PORTS_ONLY tests/fixtures/reset_x_unreset_read.sv checks/reset_x_tb.sv,reset_x_tb,$(SELFTEST)/reset_x.log)
	$(call expect_failure,reset_x,$(CHECK_PYTHON) checks/sim_figures.py --log $(SELFTEST)/reset_x.log --figure unknown_after_reset --max 0 --done 'RESETX DONE' --detail UNKNOWN --name reset_x_fixture,reset_x_fixture unknown_after_reset)

# A cfg_clk of 500 MHz, twice the rated one, leaves the crossing too few
# cfg_clk edges, so every handshake misses its bounds.
selftest-handshake:
	@mkdir -p $(SELFTEST)
	$(call check_simulation,+define+HANDSHAKE_CFG_PERIOD=2.0 -f tb/files.f checks/handshake_tb.sv,handshake_tb,$(SELFTEST)/handshake.log)
	$(call expect_failure,handshake,$(CHECK_PYTHON) checks/sim_figures.py --log $(SELFTEST)/handshake.log --figure handshake_misses --max 0 --done 'HANDSHAKE DONE' --detail 'HANDSHAKE ' --name handshake_fixture,handshake_fixture handshake_misses)

# Each reset passes one more flop of its own clock before the block.
selftest-reset-timing:
	@mkdir -p $(SELFTEST)
	$(call check_simulation,+define+RESET_TIMING_LATE -f tb/files.f checks/reset_timing_tb.sv,reset_timing_tb,$(SELFTEST)/reset_timing.log)
	$(call expect_failure,reset_timing,$(CHECK_PYTHON) checks/sim_figures.py --log $(SELFTEST)/reset_timing.log --figure reset_timing_misses --max 0 --done 'RESETTIMING DONE' --detail 'RESETTIMING ' --name reset_timing_fixture,reset_timing_fixture reset_timing_misses)

selftest-utilization:
	$(call expect_failure,utilization,$(CHECK_PYTHON) checks/floorplan_figures.py utilization --def tests/fixtures/utilization_over.def $(LEF_FILES) --max-pct $(MAX_UTIL_PCT) --name utilization_fixture,utilization_fixture utilization_pct)

selftest-channels:
	$(call expect_failure,channels,$(CHECK_PYTHON) checks/floorplan_figures.py channels --def tests/fixtures/channels_wide.def --lef tests/fixtures/tile_outline.lef --cell longan_tile --count 16 --max-um $(MAX_CHANNEL_UM),channels_top channel_max_um)

selftest-clock:
	$(call expect_failure,clock,$(LEVEL_TIMING) clock --name clock_fixture --top skew_block $(TIMING_FIXTURE) --libs 'slow=$(SLOW_LIBS)' --spef slow=tests/fixtures/timing_skewed.spef --max-latency-ps $(MAX_TILE_LATENCY_PS) --max-skew-ps $(MAX_TILE_SKEW_PS) --work $(SELFTEST)/clock,clock_fixture skew_ps)
	$(call expect_failure,clock_unannotated,$(LEVEL_TIMING) clock --name clock_fixture --top unannotated_block $(ANNOTATION_FIXTURE) --libs 'slow=$(SLOW_LIBS)' --spef slow=tests/fixtures/timing_unannotated_block.spef --max-latency-ps $(MAX_TILE_LATENCY_PS) --max-skew-ps $(MAX_TILE_SKEW_PS) --work $(SELFTEST)/clock_unannotated,clock_fixture unannotated_loaded_drivers)
	$(call only_failure,clock_unannotated,unannotated_loaded_drivers)

selftest-flat-timing:
	$(call expect_failure,flat_timing,$(LEVEL_TIMING) flat --name flat_fixture --top skew_top $(TIMING_FIXTURE) --libs 'slow=$(SLOW_LIBS)' --libs 'fast=$(FAST_LIBS)' --spef slow=tests/fixtures/timing_skewed.spef --spef fast=tests/fixtures/timing_skewed.spef --block-instance u_block_0 --block-instance u_block_1 --block-spef slow=tests/fixtures/timing_skewed.spef --block-spef fast=tests/fixtures/timing_skewed.spef --work $(SELFTEST)/flat,flat_fixture func_slow_setup_wns_ps)
	$(call expect_failure,flat_timing_unannotated,$(LEVEL_TIMING) flat --name flat_fixture --top unannotated_top $(ANNOTATION_FIXTURE) --libs 'slow=$(SLOW_LIBS)' --libs 'fast=$(FAST_LIBS)' --spef slow=tests/fixtures/timing_unannotated_top.spef --spef fast=tests/fixtures/timing_unannotated_top.spef --block-instance u_block_0 --block-instance u_block_1 --block-spef slow=tests/fixtures/timing_unannotated_block.spef --block-spef fast=tests/fixtures/timing_unannotated_block.spef --work $(SELFTEST)/flat_unannotated,flat_fixture func_slow_unannotated_loaded_drivers)
	$(call only_failure,flat_timing_unannotated,unannotated_loaded_drivers)

selftest-isolation:
	$(call expect_failure,isolation,$(CHECK_PYTHON) checks/isolation.py $(CHECK_LIBS) --netlist tests/fixtures/isolation_leak.v --top fixture_lane --units lane --lane-activity tests/fixtures/isolation_leak.saif --work $(SELFTEST)/isolation,isolation_tile error_unit_toggles)

selftest-power-ratio:
	$(call expect_failure,power_ratio,$(CHECK_PYTHON) checks/power_ratio.py --reports tests/fixtures/power_idle_busy.json --idle-max-pct $(MAX_IDLE_PCT) --half-max-pct $(MAX_HALF_PCT),power_ratio_tile idle_to_full_pct)

# Every tile meets both limits alone, but the top's own cells keep drawing
# full power in idle, and the sum must fail
selftest-power-ratio-block:
	$(call expect_failure,power_ratio_block,$(CHECK_PYTHON) checks/power_ratio.py --level block --reports tests/fixtures/power_block_top_awake.json --idle-max-pct $(MAX_IDLE_PCT) --half-max-pct $(MAX_HALF_PCT),power_ratio_block idle_to_full_pct)

# The block of the annotation fixture has no wire for its loaded output q
selftest-net-parasitics:
	$(call expect_failure,net_parasitics,$(CHECK_PYTHON) checks/net_parasitics.py $(CHECK_LIBS) --netlist tests/fixtures/timing_unannotated.v --top unannotated_block --spef SS=tests/fixtures/timing_unannotated_block.spef --name net_parasitics_fixture,net_parasitics_fixture SS_loaded_nets_without_parasitics)
	$(call only_failure,net_parasitics,SS_loaded_nets_without_parasitics)
	@grep -q '^note: SS: without parasitics: q$$' $(SELFTEST)/net_parasitics.txt \
	    || { echo "selftest net_parasitics: the missing net is not q alone"; exit 1; }

OWN_SELFTESTS := selftest-scan-shift selftest-clock-gating selftest-threshold-share selftest-reset-x selftest-handshake selftest-reset-timing \
    selftest-utilization selftest-channels selftest-clock selftest-flat-timing selftest-isolation selftest-power-ratio \
    selftest-power-ratio-block selftest-net-parasitics

own-checks-selftest: $(OWN_SELFTESTS)
	@echo "own-checks-selftest: $(words $(OWN_SELFTESTS)) faults caught"

.PHONY: CHECK_ALWAYS own-checks own-checks-tile own-checks-report own-checks-selftest $(OWN_SELFTESTS) \
    $(foreach check,$(TILE_CHECKS) $(TOP_CHECKS),$(call own_target,$(check)))
