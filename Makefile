THREADS ?= 8
PYTHON  ?= python3

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_libs      = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                  $(firstword $(filter-out %250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))))
SLOW_LIBS    := $(call kit_libs,SS)

include tools/tools.mk

# A stage that fails leaves no output behind to be taken as done
.DELETE_ON_ERROR:

# SOURCES
RTL_DIR ?= rtl
RTL     := $(RTL_DIR)/lgn_pkg.sv $(filter-out $(RTL_DIR)/lgn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
BUILD   ?= build
TILE    := $(BUILD)/tile
TOP     := $(BUILD)/top

# CONTENT STAMPS
# A stage depends on the hashes of its inputs, and a hash file is rewritten
# only when the content differs, so an edit that changes nothing or a fresh
# checkout redoes no stage. Each level keeps its own stamps.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
$(TILE)/hash/%.sha256: % FORCE
	$(content_stamp)
$(TOP)/hash/%.sha256: % FORCE
	$(content_stamp)
.PRECIOUS: $(TILE)/hash/%.sha256 $(TOP)/hash/%.sha256
FORCE:
tile_hashes = $(addprefix $(TILE)/hash/,$(addsuffix .sha256,$(1)))
top_hashes = $(addprefix $(TOP)/hash/,$(addsuffix .sha256,$(1)))

LAYOUT_COMMON := flow/common.tcl

# TILE
TILE_SETTINGS := flow/tile.tcl
TILE_SDC      := constraints/longan_tile_func.sdc
tile_stage     = $(call tile_hashes,$(1) $(LAYOUT_COMMON) $(TILE_SETTINGS) $(2))

$(TILE)/synth.v: $(call tile_hashes,$(RTL) $(TILE_SDC) tools/synth.tcl)
	$(call synthesize,longan_tile,$(TILE),$(TILE_SDC),$(RTL),$(SLOW_LIBS),,,rst_n)

$(TILE)/1_floorplan.odb: $(call tile_stage,flow/floorplan.tcl,$(TILE)/synth.v $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/floorplan.tcl,1_floorplan)

$(TILE)/2_pdn.odb: $(call tile_stage,flow/pdn.tcl,$(TILE)/1_floorplan.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/pdn.tcl,2_pdn)

$(TILE)/3_scan_swap.odb: $(call tile_stage,flow/scan_swap.tcl,$(TILE)/2_pdn.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/scan_swap.tcl,3_scan_swap)

$(TILE)/4_global_place.odb: $(call tile_stage,flow/global_place.tcl,$(TILE)/3_scan_swap.odb $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/global_place.tcl,4_global_place)

$(TILE)/5_scan_stitch.odb: $(call tile_stage,flow/scan_stitch.tcl,$(TILE)/4_global_place.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/scan_stitch.tcl,5_scan_stitch)

$(TILE)/6_detail_place.odb: $(call tile_stage,flow/detail_place.tcl,$(TILE)/5_scan_stitch.odb $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/detail_place.tcl,6_detail_place)

$(TILE)/reports/placed_timing.txt: $(call tile_stage,flow/placed_timing.tcl,$(TILE)/6_detail_place.odb $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/placed_timing.tcl,placed_timing)
	cat $@

$(TILE)/targets.json: $(call tile_stage,flow/dump_targets.tcl,$(TILE)/6_detail_place.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/dump_targets.tcl,dump_targets)

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-pdn: $(TILE)/2_pdn.odb
tile-scan-swap: $(TILE)/3_scan_swap.odb
tile-global-place: $(TILE)/4_global_place.odb
tile-scan-stitch: $(TILE)/5_scan_stitch.odb
tile-place: $(TILE)/6_detail_place.odb
tile-timing: $(TILE)/reports/placed_timing.txt
tile-check-targets: $(TILE)/targets.json
	$(PYTHON) flow/check_targets.py $< $(TILE_SETTINGS)

$(TILE)/prove/prove.log: $(call tile_hashes,$(TILE)/synth.v $(RTL))
	$(call prove_netlist,longan_tile,$(TILE),$(RTL),$(SLOW_LIBS))
tile-equivalence: $(TILE)/prove/prove.log

# TILE BACK END
# Stages after placement time the slow and the fast corner together
TILE_CORNERS := flow/corners.tcl

$(TILE)/7_cts.odb: $(call tile_stage,flow/cts.tcl $(TILE_CORNERS) tools/layout_tile.tcl,$(TILE)/6_detail_place.odb $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/cts.tcl,7_cts,LAYOUT_HOOK='tools/layout_tile.tcl')

$(TILE)/8_global_route.odb: $(call tile_stage,flow/route.tcl $(TILE_CORNERS),$(TILE)/7_cts.odb $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/route.tcl,8_global_route,ROUTE_STEP=global)

$(TILE)/9_route.odb: $(call tile_stage,flow/route.tcl $(TILE_CORNERS),$(TILE)/8_global_route.odb $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/route.tcl,9_route,ROUTE_STEP=detail)

$(TILE)/10_fill.odb: $(call tile_stage,flow/fill.tcl,$(TILE)/9_route.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/fill.tcl,10_fill)

$(foreach corner,SS TT FF,$(TILE)/spef/10_fill_$(corner).spef) &: $(call tile_stage,flow/extract.tcl,$(TILE)/10_fill.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/extract.tcl,extract_10_fill,EXTRACT_STAGE=10_fill)

# The ECO stage runs on every build and its database is the final one
$(TILE)/11_eco.odb: $(call tile_stage,flow/eco.tcl $(TILE_CORNERS),$(TILE)/10_fill.odb $(TILE)/spef/10_fill_SS.spef $(TILE)/spef/10_fill_FF.spef $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/eco.tcl,11_eco)

$(foreach corner,SS TT FF,$(TILE)/spef/11_eco_$(corner).spef) &: $(call tile_stage,flow/extract.tcl,$(TILE)/11_eco.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/extract.tcl,extract_11_eco,EXTRACT_STAGE=11_eco)

$(TILE)/final.def $(TILE)/final.odb $(TILE)/final.v $(TILE)/reports/final_summary.txt &: \
    $(call tile_stage,flow/finish.tcl $(TILE_CORNERS),$(TILE)/11_eco.odb $(TILE)/spef/11_eco_SS.spef $(TILE)/spef/11_eco_FF.spef $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/finish.tcl,final)
	cat $(TILE)/reports/final_timing.txt $(TILE)/reports/final_summary.txt

$(TILE)/final.gds: $(call tile_hashes,flow/gds.py $(TILE)/final.def)
	$(PYTHON) flow/gds.py $(PLATFORM_DIR) $(TILE)/final.def $@ > $(TILE)/logs/gds.log 2>&1 \
	    || { tail -5 $(TILE)/logs/gds.log; exit 1; }

# VIEWS
# The abstract and the timing models for the top and for hand-off, from the
# final database. Each Liberty file is written with only its own corner loaded.
TILE_VIEWS := $(TILE)/views/longan_tile.lef $(foreach corner,SS TT FF,$(TILE)/views/longan_tile_$(corner).lib)
TILE_HANDOFF := $(TILE_VIEWS) $(TILE)/views/longan_tile.gds $(TILE)/views/longan_tile.v \
    $(foreach corner,SS TT FF,$(TILE)/views/longan_tile_$(corner).spef) \
    $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TILE)/views/longan_tile_$(mode)_$(corner).sdc))

$(TILE)/views/longan_tile.lef: $(call tile_stage,flow/views.tcl,$(TILE)/final.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/views.tcl,views_lef,VIEW=lef)
$(TILE)/views/longan_tile_%.lib: $(call tile_stage,flow/views.tcl,$(TILE)/final.odb $(TILE)/views/longan_tile_%.spef $(TILE_SDC))
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/views.tcl,views_$*,VIEW=$*)
$(TILE)/views/longan_tile_%.spef: $(TILE)/spef/11_eco_%.spef
	@mkdir -p $(@D)
	cp $< $@
$(TILE)/views/longan_tile.v: $(TILE)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(TILE)/views/longan_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(TILE)/views/longan_tile_func_%.sdc: flow/handoff_sdc.tcl constraints/longan_tile_func.sdc \
    $(TILE)/views/longan_tile.v $(TILE)/views/longan_tile_%.spef
	$(call handoff_sdc,$(TILE),longan_tile,func,$*)
$(TILE)/views/longan_tile_shift_%.sdc: flow/handoff_sdc.tcl constraints/longan_tile_shift.sdc \
    $(TILE)/views/longan_tile.v $(TILE)/views/longan_tile_%.spef
	$(call handoff_sdc,$(TILE),longan_tile,shift,$*)

tile-cts: $(TILE)/7_cts.odb
tile-route: $(TILE)/9_route.odb
tile-eco: $(TILE)/11_eco.odb
tile-final: $(TILE)/final.def
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_VIEWS)
tile-handoff: $(TILE_HANDOFF)

# TOP
TOP_SETTINGS := flow/top.tcl
TOP_SDC      := constraints/longan_func.sdc
TOP_ENV      := BLOCK_LEFS='$(TILE)/views/longan_tile.lef' BLOCK_LIBS='$(TILE)/views/longan_tile_SS.lib' \
    LAYOUT_HOOK='tools/layout_top.tcl'
top_stage     = $(call top_hashes,$(1) $(LAYOUT_COMMON) $(TOP_SETTINGS) tools/layout_top.tcl $(TILE_VIEWS) $(2))

$(TOP)/synth.v: $(call top_hashes,$(RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/views/longan_tile_SS.lib)
	$(call synthesize,longan,$(TOP),$(TOP_SDC),$(RTL),$(SLOW_LIBS),$(TILE)/views/longan_tile_SS.lib,longan_tile,rst_n cfg_rst_n)

$(TOP)/1_floorplan.odb: $(call top_stage,flow/floorplan.tcl,$(TOP)/synth.v $(TOP_SDC))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/floorplan.tcl,1_floorplan,$(TOP_ENV))

$(TOP)/2_pdn.odb: $(call top_stage,flow/pdn.tcl,$(TOP)/1_floorplan.odb)
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/pdn.tcl,2_pdn,$(TOP_ENV))

$(TOP)/3_scan_swap.odb: $(call top_stage,flow/scan_swap.tcl,$(TOP)/2_pdn.odb)
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/scan_swap.tcl,3_scan_swap,$(TOP_ENV))

$(TOP)/4_global_place.odb: $(call top_stage,flow/global_place.tcl,$(TOP)/3_scan_swap.odb $(TOP_SDC))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/global_place.tcl,4_global_place,$(TOP_ENV))

$(TOP)/5_scan_stitch.odb: $(call top_stage,flow/scan_stitch.tcl,$(TOP)/4_global_place.odb)
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/scan_stitch.tcl,5_scan_stitch,$(TOP_ENV))

$(TOP)/6_detail_place.odb: $(call top_stage,flow/detail_place.tcl,$(TOP)/5_scan_stitch.odb $(TOP_SDC))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/detail_place.tcl,6_detail_place,$(TOP_ENV))

$(TOP)/reports/placed_timing.txt: $(call top_stage,flow/placed_timing.tcl,$(TOP)/6_detail_place.odb $(TOP_SDC))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/placed_timing.tcl,placed_timing,$(TOP_ENV))
	cat $@

$(TOP)/targets.json: $(call top_stage,flow/dump_targets.tcl,$(TOP)/6_detail_place.odb)
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/dump_targets.tcl,dump_targets,$(TOP_ENV))

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-scan-swap: $(TOP)/3_scan_swap.odb
top-global-place: $(TOP)/4_global_place.odb
top-scan-stitch: $(TOP)/5_scan_stitch.odb
top-place: $(TOP)/6_detail_place.odb
top-timing: $(TOP)/reports/placed_timing.txt
top-check-targets: $(TOP)/targets.json
	$(PYTHON) flow/check_targets.py $< $(TOP_SETTINGS)

# TOP BACK END
# Stages after placement time the slow and the fast corner, each with the
# tile's view of that corner. The tree allows for the latency that the
# tile's own routed run measured.
TOP_BACK_ENV := $(TOP_ENV) BLOCK_LIBS_FAST='$(TILE)/views/longan_tile_FF.lib' \
    TILE_SUMMARY='$(TILE)/reports/final_summary.txt' TILE_NETLIST='$(TILE)/views/longan_tile.v' \
    TILE_SPEF_SS='$(TILE)/views/longan_tile_SS.spef' TILE_SPEF_FF='$(TILE)/views/longan_tile_FF.spef'
# The port windows count from the flat block's reference, measured in a flat
# session of the stage's netlist beside the tiles' routed netlists
TOP_PORT_SCRIPTS := flow/top_ports.tcl flow/port_reference.tcl flow/reference_arrival.tcl
TOP_FLAT_INPUTS  := $(TILE)/views/longan_tile.v $(TILE)/views/longan_tile_SS.spef $(TILE)/views/longan_tile_FF.spef

$(TOP)/7_cts.odb: $(call top_stage,flow/top_cts.tcl flow/top_corners.tcl flow/sweep_dead.tcl $(TOP_PORT_SCRIPTS),$(TOP)/6_detail_place.odb $(TOP_SDC) $(TILE)/reports/final_summary.txt $(TOP_FLAT_INPUTS))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/top_cts.tcl,7_cts,$(TOP_BACK_ENV))
	cat $(TOP)/reports/clock_tree.txt

$(TOP)/8_global_route.odb: $(call top_stage,flow/top_route.tcl flow/top_corners.tcl flow/corners.tcl $(TOP_PORT_SCRIPTS),$(TOP)/7_cts.odb $(TOP_SDC))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/top_route.tcl,8_global_route,$(TOP_BACK_ENV) ROUTE_STEP=global)

$(TOP)/9_route.odb $(TOP)/9_route.def &: $(call top_stage,flow/top_route.tcl flow/top_corners.tcl flow/corners.tcl,$(TOP)/8_global_route.odb $(TOP_SDC))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/top_route.tcl,9_route,$(TOP_BACK_ENV) ROUTE_STEP=detail)

# The top is extracted from its DEF as sign-off extracts it (flow/extract_def.tcl)
# $(call extract_top,STAGE)
define extract_top
	mkdir -p $(TOP)/logs
	PLATFORM_DIR='$(PLATFORM_DIR)' BLOCK_LEFS='$(TILE)/views/longan_tile.lef' EXTRACT_DEF='$(TOP)/$(1).def' \
	EXTRACT_RULES=rcx_patterns.rules EXTRACT_STAGE=$(1) EXTRACT_DIR='$(TOP)/spef' \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract_def.tcl > $(TOP)/logs/extract_$(1).log 2>&1 \
	    || { tail -20 $(TOP)/logs/extract_$(1).log; exit 1; }
endef

$(foreach corner,SS TT FF,$(TOP)/spef/9_route_$(corner).spef) &: $(call top_hashes,flow/extract_def.tcl $(TOP)/9_route.def $(TILE)/views/longan_tile.lef)
	$(call extract_top,9_route)

$(TOP)/final.def $(TOP)/final.odb $(TOP)/final.v &: \
    $(call top_stage,flow/top_eco.tcl flow/top_corners.tcl flow/corners.tcl $(TOP_PORT_SCRIPTS),$(TOP)/9_route.odb $(TOP)/spef/9_route_SS.spef $(TOP)/spef/9_route_FF.spef $(TOP_SDC) constraints/longan_shift.sdc $(TOP_FLAT_INPUTS))
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/top_eco.tcl,10_eco,$(TOP_BACK_ENV))

top-cts: $(TOP)/7_cts.odb
top-global-route: $(TOP)/8_global_route.odb
top-route: $(TOP)/9_route.odb
top-final: $(TOP)/final.def

# Parasitics of the final top, for flat timing and the own checks
$(foreach corner,SS TT FF,$(TOP)/spef/final_$(corner).spef) &: $(call top_hashes,flow/extract_def.tcl $(TOP)/final.def $(TILE)/views/longan_tile.lef)
	$(call extract_top,final)
top-spef: $(TOP)/spef/final_SS.spef

# The tile's own GDS goes into the top's, each copy by its LEF abstract
$(TOP)/final.gds: $(call top_stage,flow/gds.py,$(TOP)/final.def $(TILE)/views/longan_tile.lef $(TILE)/final.gds)
	$(PYTHON) flow/gds.py $(PLATFORM_DIR) $(TOP)/final.def $@ $(TILE)/views/longan_tile.lef $(TILE)/final.gds \
	    > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }
top-gds: $(TOP)/final.gds

# TOP VIEWS
# The block's abstract and timing models from the routed top, each corner
# with the tiles' models of that corner alone.
TOP_VIEWS := $(TOP)/views/longan.lef $(foreach corner,SS TT FF,$(TOP)/views/longan_$(corner).lib)
TOP_HANDOFF := $(TOP_VIEWS) $(TOP)/views/longan.gds $(TOP)/views/longan.v \
    $(foreach corner,SS TT FF,$(TOP)/views/longan_$(corner).spef) \
    $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP)/views/longan_$(mode)_$(corner).sdc))

$(TOP)/views/longan.lef: $(call top_stage,flow/top_views.tcl,$(TOP)/final.odb)
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/top_views.tcl,views_lef,VIEW=lef)
$(TOP)/views/longan_%.lib: $(call top_stage,flow/top_views.tcl,$(TOP)/final.odb $(TOP)/spef/final_%.spef $(TOP_SDC) $(TILE)/views/longan_tile_%.lib)
	$(call layout,$(TOP),$(TOP_SETTINGS),flow/top_views.tcl,views_$*,BLOCK_LIBS='$(TILE)/views/longan_tile_$*.lib' VIEW=$*)
$(TOP)/views/longan_%.spef: $(TOP)/spef/final_%.spef
	@mkdir -p $(@D)
	cp $< $@
$(TOP)/views/longan.v: $(TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(TOP)/views/longan.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(TOP)/views/longan_func_%.sdc: flow/handoff_sdc.tcl constraints/longan_func.sdc \
    $(TOP)/views/longan.v $(TOP)/views/longan_%.spef $(TILE)/views/longan_tile_%.lib
	$(call handoff_sdc,$(TOP),longan,func,$*,$(TILE)/views/longan_tile_$*.lib)
$(TOP)/views/longan_shift_%.sdc: flow/handoff_sdc.tcl constraints/longan_shift.sdc \
    $(TOP)/views/longan.v $(TOP)/views/longan_%.spef $(TILE)/views/longan_tile_%.lib
	$(call handoff_sdc,$(TOP),longan,shift,$*,$(TILE)/views/longan_tile_$*.lib)

top-views: $(TOP_VIEWS)
top-handoff: $(TOP_HANDOFF)

# CHECKS
# Both levels' placed databases against their settings and the specification,
# with every rule of the target check
check-targets: tile-check-targets top-check-targets

# The target check runs every rule on each fixture and must fail on its one
# fault, for that reason alone: a tile's pin on the wrong edge, and at the top
# a tile left unmirrored where its ring runs west.
TILE_TARGETS_FAULT := pin in_data\[5\] on the north edge, planned south
TOP_TARGETS_FAULT  := u_tile_5 is R0, planned MY

# $(call targets_selftest,FIXTURE,SETTINGS,OUTPUT,FAILING LINE)
define targets_selftest
	@mkdir -p $(dir $(3))
	@$(PYTHON) flow/check_targets.py $(1) $(2) > $(3); status=$$?; cat $(3); \
	test $$status -eq 1 \
	    && test "$$(grep -c '^FAIL' $(3))" -eq 1 \
	    && grep -q '^FAIL $(4)$$' $(3) \
	    && grep -q ' not run: none$$' $(3) \
	    || { echo "check-targets-selftest: the checker did not catch the fault of $(1)"; exit 1; }
endef

check-targets-selftest:
	$(call targets_selftest,tests/fixtures/targets_pin_on_wrong_edge.json,$(TILE_SETTINGS),$(TILE)/check_targets_selftest.txt,$(TILE_TARGETS_FAULT))
	$(call targets_selftest,tests/fixtures/targets_tile_not_mirrored.json,$(TOP_SETTINGS),$(TOP)/check_targets_selftest.txt,$(TOP_TARGETS_FAULT))
	@echo "check-targets-selftest: 2 passed, 0 failed"

# BUMP MAP
# The [power] sources of the top's sign-off configuration must be the ones
# that flow/bumps.py writes from the top's straps.
check-bumps:
	@set -e; scratch=$$(mktemp /tmp/bumps.XXXXXX); trap 'rm -f $$scratch' EXIT; \
	$(PYTHON) flow/bumps.py flow/top.tcl > $$scratch; \
	test -s $$scratch; \
	awk '/^sources.VDD = \[/,/^\]$$/; /^sources.VSS = \[/,/^\]$$/' signoff/longan.toml | diff -q - $$scratch > /dev/null \
	    || { echo "check-bumps: signoff/longan.toml's sources differ from flow/bumps.py"; exit 1; }
	@echo "check-bumps: sources match the straps"

.PHONY: check-bumps

# PLACED NETLIST
$(TILE)/6_detail_place.v: $(call tile_stage,flow/write_netlist.tcl,$(TILE)/6_detail_place.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/write_netlist.tcl,write_netlist,STAGE=6_detail_place)

$(TILE)/prove_placed/prove.log: $(call tile_hashes,$(TILE)/6_detail_place.v $(RTL))
	$(call prove_placed,longan_tile,$(TILE),$(RTL),$(SLOW_LIBS),$(TILE)/6_detail_place.v,$(TILE)/prove_placed)
tile-equivalence-placed: $(TILE)/prove_placed/prove.log

# CONTINUOUS INTEGRATION
# The tile is placed and its netlist proved against the RTL, and both levels'
# constraints are held to their limits before routing. The top is judged on
# a netlist synthesized with the tile as a black box, so that no tile needs
# routing first.
SIGNOFF ?= signoff
CI      := $(BUILD)/ci

ci-flow: tile-equivalence-placed tile-check-targets check-targets-selftest ci-top-targets ci-early-tile ci-early-top
	@echo "ci-flow: placed, proved and checked"

ci-early-tile: $(TILE)/6_detail_place.odb
	$(SIGNOFF) run signoff/longan_tile.toml --early $(TILE)/6_detail_place.def --out $(CI)/early_tile -j $(THREADS)

$(CI)/top/synth.v: $(call top_hashes,$(RTL) $(TOP_SDC) tools/synth.tcl)
	$(call synthesize,longan,$(CI)/top,$(TOP_SDC),$(RTL),$(SLOW_LIBS),,longan_tile,rst_n cfg_rst_n)

ci-early-top: $(CI)/top/synth.v
	$(SIGNOFF) run signoff/longan.toml --early $< --out $(CI)/early_top -D tile=$(CI)/no_tile -j $(THREADS)

# The top's floorplan and power grid on that netlist, around an abstract of
# the placed tile, which already has the tile's final outline and pins. This
# database answers the target check's rules on pins, layers, keep-outs, the
# tiles and the settings. Its cells are not placed and not yet in chains, so
# the rules on utilization, cells in the halo, regions, chains and
# synchronizers are left to check-targets on the placed top, in make signoff
# and make release.
CI_TOP       := $(CI)/top
CI_TILE_LEF  := $(CI)/tile/longan_tile.lef
CI_TOP_RULES := pins,layers,keepouts,macros,plan
CI_TOP_ENV   := BLOCK_LEFS='$(CI_TILE_LEF)'
ci_top_stage  = $(call top_hashes,$(1) $(LAYOUT_COMMON) $(TOP_SETTINGS) $(2))

$(CI_TILE_LEF): $(call tile_stage,flow/abstract.tcl,$(TILE)/6_detail_place.odb)
	$(call layout,$(TILE),$(TILE_SETTINGS),flow/abstract.tcl,abstract,ABSTRACT_STAGE=6_detail_place ABSTRACT_OUT='$@')

$(CI_TOP)/1_floorplan.odb: $(call ci_top_stage,flow/floorplan.tcl,$(CI_TOP)/synth.v $(TOP_SDC) $(CI_TILE_LEF))
	$(call layout,$(CI_TOP),$(TOP_SETTINGS),flow/floorplan.tcl,1_floorplan,$(CI_TOP_ENV))

$(CI_TOP)/2_pdn.odb: $(call ci_top_stage,flow/pdn.tcl,$(CI_TOP)/1_floorplan.odb)
	$(call layout,$(CI_TOP),$(TOP_SETTINGS),flow/pdn.tcl,2_pdn,$(CI_TOP_ENV))

$(CI_TOP)/targets.json: $(call ci_top_stage,flow/dump_targets.tcl,$(CI_TOP)/2_pdn.odb)
	$(call layout,$(CI_TOP),$(TOP_SETTINGS),flow/dump_targets.tcl,dump_targets,$(CI_TOP_ENV) STAGE=2_pdn)

ci-top-targets: $(CI_TOP)/targets.json
	$(PYTHON) flow/check_targets.py $< $(TOP_SETTINGS) --rules $(CI_TOP_RULES)
	@echo "ci-top-targets: the rules not run here need the placed top, and make check-targets runs them in make signoff and make release"

.PHONY: FORCE check-targets check-targets-selftest ci-flow ci-early-tile ci-early-top ci-top-targets \
    tile-equivalence-placed \
    tile-synth tile-floorplan tile-pdn tile-scan-swap tile-global-place tile-scan-stitch tile-place \
    tile-timing tile-views tile-check-targets tile-equivalence \
    tile-cts tile-route tile-eco tile-final tile-gds tile-handoff \
    top-synth top-floorplan top-pdn top-scan-swap top-global-place top-scan-stitch top-place \
    top-timing top-check-targets top-cts top-global-route top-route top-final top-gds top-spef \
    top-views top-handoff

# TESTBENCH AND MODEL
-include tb/bench.mk
-include model/model.mk
-include checks/checks.mk

# TEST COMMAND
# The cases must be current, the model's own tests pass, the design and the
# bench pass sign-off with coverage and the mutants, the tile's flow places,
# proves and checks, and the top's floorplan is checked. The steps run in
# three lanes side by side, and the steps of a lane one after another, each
# on its lane's threads. The lanes' threads add up to the 15 cores of the CI
# machine.

# The mutants set the CI's length. The sign-off command builds their proof
# model on one core for ten to twelve minutes and judges the survivors one
# after another, and only the bench runs in between use many cores. Their
# lane gets all cores but the two that the other lanes need to end well
# within that time.
CI_STEPS := $(CI)/steps.txt
CI_LANES := ci-lane-function ci-lane-layout ci-lane-checks

# A step is a make of its own, serial and with its lane's thread count,
# which then holds for every tool in it. Its line in CI_STEPS gives the
# name, threads, start and end in seconds after the CI's start, and status.
# $(call ci_step,NAME,THREADS,TARGETS)
define ci_step
	@start=$$(date +%s); \
	MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' \
	    $(MAKE) --no-print-directory THREADS=$(2) CHECK_THREADS=$(2) $(3); status=$$?; \
	origin=$$(cat $(CI)/start); \
	echo "$(1) $(2) $$((start - origin)) $$(($$(date +%s) - origin)) $$status" >> $(CI_STEPS); \
	exit $$status
endef

ci-lane-function:
	$(call ci_step,function,13,ci-function)

# The top's steps share this lane with the tile's, because the top's floorplan
# needs the placed tile, and two lanes must never stamp the same inputs at once.
ci-lane-layout:
	$(call ci_step,tile_place,1,tile-place)
	$(call ci_step,tile_proof,1,tile-equivalence-placed)
	$(call ci_step,target_check,1,tile-check-targets check-targets-selftest)
	$(call ci_step,top_synthesis,1,$(CI)/top/synth.v)
	$(call ci_step,top_targets,1,ci-top-targets)
	$(call ci_step,early_tile,1,ci-early-tile)
	$(call ci_step,early_top,1,ci-early-top)

ci-lane-checks:
	$(call ci_step,cases,1,check-cases)
	$(call ci_step,bump_map,1,check-bumps)
	$(call ci_step,model_tests,1,model-test)
	$(call ci_step,handshake,1,check-handshake)
	$(call ci_step,reset_timing,1,check-reset-timing)
	$(call ci_step,check_selftests,1,own-checks-selftest)

# Every lane runs to its end, so that the summary lists all failures.
ci:
	@mkdir -p $(CI) && rm -f $(CI_STEPS) && date +%s > $(CI)/start
	@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(CI_LANES); status=$$?; \
	origin=$$(cat $(CI)/start); total=$$(($$(date +%s) - origin)); \
	echo; echo "step              threads  start s  end s  wall s  result"; \
	sort -n -k3 $(CI_STEPS) | while read name threads begin end result; do \
	    if test $$result -eq 0; then verdict=pass; else verdict=FAIL; fi; \
	    printf '%-17s %7d %8d %6d %7d  %s\n' $$name $$threads $$begin $$end $$((end - begin)) $$verdict; \
	done; \
	printf '%-17s %7s %8d %6d %7d\n' total '' 0 $$total $$total; \
	passed=$$(grep -c ' 0$$' $(CI_STEPS)); failed=$$(grep -vc ' 0$$' $(CI_STEPS)); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# The tile has a bench of its own, which replays traces recorded from the
# block's bench, so both levels' function checks run here.
ci-function: tile-traces
	status=0; \
	$(SIGNOFF) run signoff/longan.toml --only lock,design,bench,coverage,mutants --out $(CI)/function -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/longan_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/function_tile -j $(THREADS) || status=1; \
	exit $$status

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on the tile and
# then the top, the own checks, and the target check of both placed levels
# with every rule. A failure here is the next work.
# Each part runs even when one before it fails, so that one run gives
# every verdict, and the target fails if any part failed.
signoff: tile-handoff top-gds top-spef tile-traces
	status=0; \
	$(SIGNOFF) run --record signoff/longan_tile.toml || status=1; \
	$(SIGNOFF) run --record signoff/longan.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k check-targets || status=1; \
	exit $$status

.PHONY: ci ci-function signoff $(CI_LANES)

# HAND-OFF
# The views of the block and of its tile, with the register map, as chip
# integration takes them. The checksums let a copy be compared with its source.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(addprefix $(HANDOFF)/longan_tile/,$(notdir $(TILE_HANDOFF))) \
    $(addprefix $(HANDOFF)/longan/,$(notdir $(TOP_HANDOFF))) $(HANDOFF)/interface.rst $(HANDOFF)/report.rst \
    $(HANDOFF)/longan_tile/signoff_report.json $(HANDOFF)/longan/signoff_report.json

$(HANDOFF)/longan_tile/%: $(TILE)/views/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/longan/%: $(TOP)/views/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/interface.rst: doc/interface.rst
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/report.rst: doc/report.rst
	@mkdir -p $(@D)
	cp $< $@
# The sign-off command's own report of each level, with its verdict, so the
# hand-off is built once both levels have one
$(HANDOFF)/%/signoff_report.json: $(BUILD)/signoff/%/report.json
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# STANDALONE SDC
# The hand-off SDC of each mode and corner holds, as figures, the clock
# arrival that the project's constraints take from the sign-off command's procedures,
# so that it reads in a timer without them. The arrival is measured on
# the level's own views, one corner per session. The comment names the commit.
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_STA ?= sta -threads $(THREADS) -no_splash -exit
# $(call handoff_sdc,LEVEL_DIR,DESIGN,MODE,CORNER,BLOCK_LIBS)
define handoff_sdc
	@mkdir -p $(1)/logs
	@test -n '$(HANDOFF_RUN)' || { echo "$@: no commit to name, set HANDOFF_RUN"; exit 1; }
	HANDOFF_LIBS='$(call kit_libs,$(4)) $(5)' HANDOFF_NETLIST=$(1)/views/$(2).v HANDOFF_TOP=$(2) \
	HANDOFF_SPEF=$(1)/views/$(2)_$(4).spef HANDOFF_CONSTRAINTS=constraints/$(2)_$(3).sdc \
	HANDOFF_CORNER=$(4) HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_OUT=$@ \
	$(HANDOFF_STA) flow/handoff_sdc.tcl > $(1)/logs/handoff_sdc_$(3)_$(4).log 2>&1 \
	    || { tail -20 $(1)/logs/handoff_sdc_$(3)_$(4).log; exit 1; }
endef

# Each level of the hand-off is timed from its own files in a clean session,
# once with the project's constraints and those procedures and once with the
# standalone SDC, and every port group's worst slack must agree within 1 ps
# at both corners. The self-test must see a moved arrival and a file that
# still sources them fail.
HANDOFF_CHECK = $(PYTHON) -B checks/handoff_sdc.py --handoff $(HANDOFF) --constraints constraints \
    --libs 'SS=$(call kit_libs,SS)' --libs 'FF=$(call kit_libs,FF)' --sta '$(HANDOFF_STA)'

check-handoff-sdc:
	@mkdir -p $(BUILD)/checks
	$(HANDOFF_CHECK) --work $(BUILD)/checks/handoff_sdc --jobs 2 > $(BUILD)/checks/handoff_sdc.txt; \
	status=$$?; cat $(BUILD)/checks/handoff_sdc.txt; exit $$status

check-handoff-sdc-selftest:
	$(HANDOFF_CHECK) --work $(BUILD)/checks/handoff_sdc_selftest --jobs 2 --selftest

.PHONY: check-handoff-sdc check-handoff-sdc-selftest

# RELEASE
# Every level from its sources, then the sign-off command under the release
# bars on the tile, with the own checks beside it, the target check of both
# placed levels, and the sign-off command on the top, which reads the tile's
# verdict. The figures are compared with
# runs/signoff.csv, which a release cannot write. The hand-off is built from
# the same layouts whatever the verdicts, and the target fails if any part
# failed.
release: tile-handoff top-gds top-spef tile-traces
	status=0; \
	$(MAKE) -k -j2 release-tile own-checks || status=1; \
	$(MAKE) -k check-targets || status=1; \
	$(SIGNOFF) run --release signoff/longan.toml || status=1; \
	$(MAKE) release-handoff || status=1; \
	exit $$status

release-tile:
	$(SIGNOFF) run --release signoff/longan_tile.toml

release-handoff: handoff
	$(MAKE) check-handoff-sdc

.PHONY: handoff release release-tile release-handoff

# SIZE BY UNIT
# The top synthesized with its units kept whole, for the plan's size table.
# The counts differ a little from the flat netlist's, which the layout takes.
TOP_UNITS := lgn_sync port_in_bank port_out_bank port_win_wrap ctrl_reduce ctrl_matrix ctrl_phase \
    ctrl_sincos ctrl_broadcast cfg_regs cfg_bridge
$(TOP)/size/synth.v: private export SYNTH_KEEP = $(TOP_UNITS)
$(TOP)/size/synth.v: $(call top_hashes,$(RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/views/longan_tile_SS.lib)
	$(call synthesize,longan,$(TOP)/size,$(TOP_SDC),$(RTL),$(SLOW_LIBS),$(TILE)/views/longan_tile_SS.lib,longan_tile,rst_n cfg_rst_n)
top-size: $(TOP)/size/synth.v
	$(PYTHON) tools/size_by_unit.py $(TOP)/size/synth.log
.PHONY: top-size

# PICTURES
# Small pictures of the routed levels for the documents, drawn by OpenROAD.
OPENROAD ?= openroad
$(TILE)/tile.png: $(TILE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR='$(TILE)' LEVEL_SETTINGS='$(TILE_SETTINGS)' \
	PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=640 $(OPENROAD) -no_splash -exit flow/picture.tcl > $(TILE)/logs/picture.log 2>&1

$(TOP)/top.png: $(TOP)/final.def $(TILE)/views/longan_tile.lef flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR='$(TOP)' LEVEL_SETTINGS='$(TOP_SETTINGS)' \
	BLOCK_LEFS='$(TILE)/views/longan_tile.lef' PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=640 \
	$(OPENROAD) -no_splash -exit flow/picture.tcl > $(TOP)/logs/picture.log 2>&1

pictures: $(TILE)/tile.png $(TOP)/top.png
	cp $(TILE)/tile.png doc/tile.png
	cp $(TOP)/top.png doc/top.png

.PHONY: pictures

# PORT REFERENCE
# The flat reference that the top's ECO stage set its port windows from,
# against the one that the own flat timing check finds on the finished top
port-reference-table:
	$(PYTHON) flow/port_reference_table.py --used $(TOP)/reports/port_windows_10_eco.txt \
	    --checked slow=$(BUILD)/checks/flat_timing/func_slow/reference.txt \
	    --checked fast=$(BUILD)/checks/flat_timing/func_fast/reference.txt | tee $(TOP)/reports/port_reference_table.txt
.PHONY: port-reference-table
