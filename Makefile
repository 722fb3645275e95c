SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
LIBS_SS = $(shell echo 'source flow/common/platform.tcl; puts $$libs(ss)' | tclsh)

# tile
SIM_DIR ?= build/sim

TILE ?= build/che_tile
export TILE_BUILD = $(TILE)
TILE_RTL ?= $(call design_files,designs/che_tile.json)
TILE_SDC := constraints/che_tile_func.sdc constraints/che_tile_shift.sdc constraints/che_tile_synth.sdc
TILE_SETTINGS := flow/common/platform.tcl flow/common/rc.tcl flow/common/derates.sdc flow/tile/plan.tcl
TILE_PLACED ?= $(TILE)/4_place.def

.PHONY: synth-tile floorplan-tile scan-tile pdn-tile place-tile timing-tile views-tile \
  checks-tile test-tile-checks early-tile equivalence-tile ci-flow

synth-tile: $(TILE)/synth/che_tile.v
floorplan-tile: $(TILE)/1_floorplan.odb
scan-tile: $(TILE)/2_scan.odb
pdn-tile: $(TILE)/3_pdn.odb
place-tile: $(TILE)/4_place.odb
views-tile: $(TILE)/views/che_tile.lef $(TILE)/views/che_tile_ss.lib $(TILE)/views/che_tile_tt.lib $(TILE)/views/che_tile_ff.lib

$(TILE)/synth/che_tile.v: $(TILE_RTL) $(TILE_SDC) $(TILE_SETTINGS) tools/synth.tcl
	$(call synthesize,che_tile,$(TILE)/synth,constraints/che_tile_synth.sdc,$(TILE_RTL))

$(TILE)/1_floorplan.odb: $(TILE)/synth/che_tile.v flow/tile/floorplan.tcl $(TILE_SETTINGS)
	$(call layout,flow/tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log)

$(TILE)/2_scan.odb: $(TILE)/1_floorplan.odb flow/tile/scan_swap.tcl
	$(call layout,flow/tile/scan_swap.tcl,$(TILE)/logs/2_scan.log)

$(TILE)/3_pdn.odb: $(TILE)/2_scan.odb flow/tile/pdn.tcl
	$(call layout,flow/tile/pdn.tcl,$(TILE)/logs/3_pdn.log)

$(TILE)/4_place.odb $(TILE)/4_place.def $(TILE)/4_place.v &: $(TILE)/3_pdn.odb flow/tile/place.tcl flow/tile/stages.tcl tools/hooks.tcl
	$(call layout,flow/tile/place.tcl,$(TILE)/logs/4_place.log)

# scan chains, clock tree, routing and the final layout
.PHONY: stitch-tile cts-tile route-tile gds-tile
stitch-tile: $(TILE)/4_1_stitch.odb
cts-tile: $(TILE)/4_2_cts.odb
route-tile: $(TILE)/5_route.odb
gds-tile: $(TILE)/6_final.gds

$(TILE)/4_1_stitch.odb $(TILE)/4_1_stitch.def &: $(TILE)/4_place.odb flow/tile/scan_stitch.tcl
	$(call layout,flow/tile/scan_stitch.tcl,$(TILE)/logs/4_1_stitch.log)

$(TILE)/4_2_cts.odb $(TILE)/4_2_cts.def &: $(TILE)/4_1_stitch.odb flow/tile/cts.tcl flow/tile/stages.tcl tools/hooks.tcl $(TILE_SDC)
	$(call layout,flow/tile/cts.tcl,$(TILE)/logs/4_2_cts.log)

$(TILE)/5_route.odb $(TILE)/5_route.def &: $(TILE)/4_2_cts.odb flow/tile/route.tcl
	$(call layout,flow/tile/route.tcl,$(TILE)/logs/5_route.log)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v &: $(TILE)/5_route.odb flow/tile/final.tcl
	$(call layout,flow/tile/final.tcl,$(TILE)/logs/6_final.log)

$(TILE)/6_final.gds: $(TILE)/6_final.def flow/tile/merge_gds.py
	klayout -zz -r flow/tile/merge_gds.py -rd def_file=$(TILE)/6_final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(TILE)/logs/6_gds.log 2>&1 || (tail -30 $(TILE)/logs/6_gds.log; false)

# placed timing by mode and corner
timing-tile: $(foreach mode,func shift,$(foreach corner,ss ff,$(TILE)/reports/4_place_$(mode)_$(corner).txt))

$(TILE)/reports/4_place_%.txt: export MODE = $(word 1,$(subst _, ,$*))
$(TILE)/reports/4_place_%.txt: export CORNER = $(word 2,$(subst _, ,$*))
$(TILE)/reports/4_place_%.txt: $(TILE)/4_place.odb flow/tile/timing.tcl $(TILE_SDC)
	$(call layout,flow/tile/timing.tcl,$(TILE)/logs/4_timing_$*.log)

# abstract and timing views for the top, one corner a session
# each timing view takes the scan ports' pins from a second model, timed with scan_en free
TILE_VIEW_PINS := scan_en 'scan_in[*]' 'scan_out[*]'
TILE_VIEW_INPUTS := $(TILE)/6_final.odb flow/tile/views.tcl constraints/che_tile_func.sdc scripts/merge_scan_arcs.py

$(TILE)/views/che_tile.lef $(TILE)/views/che_tile_ss.lib: export CORNER = ss
$(TILE)/views/che_tile.lef $(TILE)/views/che_tile_ss.lib &: $(TILE_VIEW_INPUTS)
	$(call layout,flow/tile/views.tcl,$(TILE)/logs/5_views_ss.log)
	python3 scripts/merge_scan_arcs.py $(TILE)/views/che_tile_ss_func.lib $(TILE)/views/che_tile_ss_scan.lib \
	  $(TILE)/views/che_tile_ss.lib $(TILE_VIEW_PINS)

$(TILE)/views/che_tile_%.lib: export CORNER = $*
$(TILE)/views/che_tile_tt.lib $(TILE)/views/che_tile_ff.lib: $(TILE)/views/che_tile_%.lib: $(TILE_VIEW_INPUTS)
	$(call layout,flow/tile/views.tcl,$(TILE)/logs/5_views_$*.log)
	python3 scripts/merge_scan_arcs.py $(TILE)/views/che_tile_$*_func.lib $(TILE)/views/che_tile_$*_scan.lib \
	  $@ $(TILE_VIEW_PINS)

# the merge refuses a scan model that lacks the scan arcs
.PHONY: test-view-merge
test-view-merge:
	mkdir -p $(TILE)/logs
	python3 scripts/merge_scan_arcs.py tests/cases/che_tile_view_no_scan_arcs.lib tests/cases/che_tile_view_no_scan_arcs.lib \
	  $(TILE)/logs/test_view_merge.lib $(TILE_VIEW_PINS) > $(TILE)/logs/test_view_merge.log 2>&1; test $$? -eq 1
	grep -q 'lacks 3 scan arcs' $(TILE)/logs/test_view_merge.log
	@echo "view merge fails on tests/cases/che_tile_view_no_scan_arcs.lib"

# the tile's own checks on the placed design, one target each
TILE_CHECKS := floorplan slack_spread register_fanout slvt_share
checks-tile: $(addprefix check-tile-,$(TILE_CHECKS))

check-tile-%: $(TILE_PLACED)
	mkdir -p $(TILE)/logs
	DEF=$(TILE_PLACED) $(OPENROAD) $(firstword $(wildcard scripts/che_tile_$*.tcl scripts/$*.tcl)) > $(TILE)/logs/check_$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error|note)|^  |^(stage|spread|SLVT|registers|die|utilization|scan) ' $(TILE)/logs/check_$*.log; \
	exit $$status

# each check fails on its bad case
test-tile-checks:
	mkdir -p $(TILE)/logs
	for pair in che_tile_floorplan:bad_floorplan che_tile_slack_spread:unbalanced_stages register_fanout:wide_fanout slvt_share:slvt_heavy; do \
	  check=$${pair%%:*}; \
	  if DEF=tests/cases/che_tile_$${pair##*:}.def $(OPENROAD) scripts/$$check.tcl > $(TILE)/logs/test_$$check.log 2>&1; then \
	    echo "check $$check passed its bad case"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(TILE)/logs/test_$$check.log || { echo "check $$check broke on its bad case"; exit 1; }; \
	  echo "check $$check fails on tests/cases/che_tile_$${pair##*:}.def"; \
	done
	grep -q '^FAIL: .* above 24 sinks' $(TILE)/logs/test_register_fanout.log
	DEF=tests/cases/che_tile_slvt_heavy.def $(OPENROAD) scripts/register_fanout.tcl > $(TILE)/logs/test_register_fanout_missing.log 2>&1; test $$? -eq 1
	grep -q '^FAIL: no register of' $(TILE)/logs/test_register_fanout_missing.log
	@echo "check register_fanout fails on a layout without its registers (tests/cases/che_tile_slvt_heavy.def)"

# constraints and taps of the placed tile, by the sign-off command
early-tile: $(TILE_PLACED)
	signoff run signoff/che_tile.toml -j $(THREADS) --out $(TILE)/signoff/early --early $(TILE_PLACED)

# the placed, scan-swapped netlist against the rtl, with shift held off
equivalence-tile: $(TILE)/4_place.v
	$(call equivalence,che_tile,$(TILE)/equivalence,$(TILE)/4_place.v,$(TILE)/synth/stages,$(TILE_RTL),$(LIBS_SS),scan_out,scan_en: 0)

# the tile through placement, failing on open ends, unmatched constraints, illegal cells or open supplies
ci-flow: place-tile
	status=0; grep -E -h $(PNR_UNMATCHED) $(TILE)/logs/[1-4]_*.log || status=$$?; [ $$status -eq 1 ]
	test ! -s $(TILE)/reports/4_place_check_setup.rpt || { cat $(TILE)/reports/4_place_check_setup.rpt; false; }
	DEF=$(TILE_PLACED) $(OPENROAD) scripts/che_tile_floorplan.tcl > $(TILE)/logs/check_floorplan.log 2>&1 || { tail -25 $(TILE)/logs/check_floorplan.log; false; }

-include flow/top/top.mk
include flow/checks.mk
include flow/eco/eco1.mk
include flow/eco/eco1_layout.mk
include flow/eco/eco2.mk
include flow/eco/eco2_layout.mk
include flow/handoff/handoff.mk

# function checks by the sign-off command, each in its own folder; coverage and mutants
# are taken over both levels by the top's bench
.PHONY: function-top function-eco1 function-eco2 function-tile ci tools-present simulate-top test-taps reset-check
function-top:
	signoff run signoff/che_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/function_top

function-eco1: eco1-sources
	signoff run signoff/che_top_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_eco1

function-eco2: eco2-sources
	signoff run signoff/che_top_eco2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_eco2

function-tile:
	signoff run signoff/che_tile.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_tile

# continuous integration, the test command; the function checks of the top, the longest
# step, run beside the others
CI_STEPS := function-top function-eco2 function-tile simulate-top simulate-eco2 test-taps reset-check reset-check-eco2 test-tile-checks test-top-checks ci-flow \
  $(addprefix check-tile-,$(TILE_CHECKS)) equivalence-tile views-tile test-view-merge test-handoff-checks early-tile own-checks-tile \
  place-top checks-top check-top-register_fanout check-top-slvt_share early-top check-reset-netlist test-own-checks
ci:
	scripts/run_steps.sh --background function-top --background function-eco2 $(filter-out function-top function-eco2,$(CI_STEPS))

tools-present:
	for tool in signoff verilator openroad klayout python3 tclsh $(SYNTH) $(PNR) $(EQCHECK) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# the bench in the four-state simulator, one run for each plusargs entry of the design
bench_plusargs = $(shell python3 -c 'import json, sys; print(json.load(open("designs/che_top.json"))["bench"]["plusargs"][int(sys.argv[1])])' $(1))
TOP_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("designs/che_top.json"))["bench"]["plusargs"]))')
TOP_RUNS := $(shell seq 0 $$(($(TOP_RUN_COUNT) - 1)))
simulate-top: $(foreach run,$(TOP_RUNS),$(SIM_DIR)/top/run_$(run).log)

$(SIM_DIR)/top/run_%.log: $(TOP_RTL) tb/che_top_tb.f tb/che_top_tb.sv tb/che_bench_pkg.sv model/che_model.sv designs/che_top.json
	$(call simulate,tb/che_top_tb.f,che_top_tb,$@,$(call bench_plusargs,$*))

# the tile at three, four and five taps against the model
test-taps: $(SIM_DIR)/taps.log

$(SIM_DIR)/taps.log: $(TILE_RTL) tb/che_tile_taps_tb.f tb/che_tile_taps_tb.sv tb/che_bench_pkg.sv model/che_model.sv
	$(call simulate,tb/che_tile_taps_tb.f,che_tile_taps_tb,$@,)

# four states from power-up: no control output is unknown in reset or after it
reset-check: $(SIM_DIR)/reset_check.log

$(SIM_DIR)/reset_check.log: $(TOP_RTL) tb/che_reset_check_tb.f tb/che_reset_check_tb.sv
	$(call simulate,tb/che_reset_check_tb.f,che_reset_check_tb,$@,)

# The release runs, the tile's first and into the folder that the top's levels check reads,
# so that the ECO finds a tile run on the same GDS and counts the tiles' power.
.PHONY: release-runs
release-runs:
	signoff run signoff/che_tile.toml -j $(THREADS) --release --out build/signoff/che_tile
	signoff run signoff/che_top_eco2.toml -j $(THREADS) --release --out build/signoff/che_top_eco2_release

# every level from the sources to GDS: release 1.3, the database of its first ECO and the
# second ECO on that, judged by the sign-off command and by the own checks on the database of
# ECO 2; every step runs, and the target fails if any of them failed. ECO 1 is judged too with
# SIGNOFF_ECO1=1, and the top of release 1.3 with SIGNOFF_TOP=1.
# (SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv)
SIGNOFF_ARGS ?=
SIGNOFF_ECO1 ?=
SIGNOFF_TOP ?=
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) gds-tile views-tile || status=1; \
	signoff run signoff/che_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/che_tile || status=1; \
	$(MAKE) gds-top timing-final-top || status=1; \
	$(MAKE) eco1-sources eco1-layout || status=1; \
	$(MAKE) eco2-sources synth-eco2 eco2-layout eco2-gds eco2-timing eco2-image || status=1; \
	$(MAKE) -k checks-routed-eco2 own-checks-tile own-checks-eco2 simulate-eco2 reset-check-eco2 test-taps-eco2 test-own-checks-eco2 || status=1; \
	signoff run signoff/che_top_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/che_top_eco2 || status=1; \
	if [ -n "$(SIGNOFF_ECO1)" ]; then \
	  $(MAKE) synth-eco1 eco1-gds eco1-timing eco1-image || status=1; \
	  $(MAKE) -k checks-routed-eco1 own-checks-eco1 simulate-eco1 reset-check-eco1 test-taps-eco1 test-own-checks-eco1 || status=1; \
	  signoff run signoff/che_top_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/che_top_eco1 || status=1; \
	fi; \
	if [ -n "$(SIGNOFF_TOP)" ]; then \
	  $(MAKE) -k checks-routed own-checks-top image-routed-top || status=1; \
	  signoff run signoff/che_top.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/che_top || status=1; \
	fi; \
	exit $$status
