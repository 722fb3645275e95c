# top level
TOP ?= build/che_top
# the layout that the top's own checks read: the placed one, or the routed one when named
TOP_CHECKED ?= $(TOP)/5_place.def
export TOP_BUILD = $(TOP)
TOP_RTL ?= $(call design_files,designs/che_top.json)
TOP_SDC := constraints/che_top_func.sdc constraints/che_top_shift.sdc
TOP_SETTINGS := flow/common/platform.tcl flow/common/rc.tcl flow/common/derates.sdc flow/top/plan.tcl flow/top/libraries.tcl
TILE_VIEWS ?= $(TILE)/views
TOP_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(wildcard $(TILE_VIEWS)/che_tile_ss.lib)
export TILE_VIEWS

.PHONY: synth-top floorplan-top place-top timing-top image-top checks-top early-top test-top-checks

synth-top: $(TOP)/synth/che_top.v
floorplan-top: $(TOP)/4_pdn.odb
place-top: $(TOP)/5_place.odb
image-top: $(TOP)/che_top.png

# the tile's slow timing view enters the top's synthesis, so a new view synthesizes it again
$(TOP)/synth/che_top.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_MACRO_LIBS) tools/synth.tcl
	$(call synthesize,che_top,$(TOP)/synth,constraints/che_top_func.sdc,$(TOP_RTL),$(TOP_MACRO_LIBS))

$(TOP)/1_floorplan.odb: $(TOP)/synth/che_top.v $(TILE_VIEWS)/che_tile.lef flow/top/floorplan.tcl flow/top/macros.tcl flow/top/blockages.tcl $(TOP_SETTINGS)
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_scan.odb: $(TOP)/1_floorplan.odb flow/top/scan_swap.tcl
	$(call layout,flow/top/scan_swap.tcl,$(TOP)/logs/2_scan.log)

$(TOP)/3_pins.odb: $(TOP)/2_scan.odb flow/top/pins.tcl
	$(call layout,flow/top/pins.tcl,$(TOP)/logs/3_pins.log)

$(TOP)/4_pdn.odb: $(TOP)/3_pins.odb flow/top/pdn.tcl flow/top/grid.tcl
	$(call layout,flow/top/pdn.tcl,$(TOP)/logs/4_pdn.log)

$(TOP)/5_place.odb: $(TOP)/4_pdn.odb flow/top/place.tcl flow/top/port_registers.tcl
	$(call layout,flow/top/place.tcl,$(TOP)/logs/5_place.log)

# placed timing by mode, at the slow corner
timing-top: $(TOP)/reports/5_timing_func_ss.rpt $(TOP)/reports/5_timing_shift_ss.rpt

$(TOP)/reports/5_timing_%_ss.rpt: export MODE = $*
$(TOP)/reports/5_timing_%_ss.rpt: $(TOP)/5_place.odb flow/top/timing.tcl constraints/che_top_%.sdc
	$(call layout,flow/top/timing.tcl,$(TOP)/logs/5_timing_$*.log)

$(TOP)/che_top.png: $(TOP)/5_place.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/image.tcl > $(TOP)/logs/image.log 2>&1

# the placed top against its plan
checks-top: $(TOP)/5_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_CHECKED) $(TILE_VIEWS)/che_tile.lef
	python3 scripts/check_port_registers.py $(TOP_CHECKED) $(TILE_VIEWS)/che_tile.lef

early-top: $(TOP)/5_place.odb
	signoff run signoff/che_top.toml -j $(THREADS) --early $(TOP)/5_place.def --out $(TOP)/signoff_early

# each check must fail on its bad case, with its own verdict and not a crash
test-top-checks:
	mkdir -p $(TOP)/tests
	python3 scripts/check_top_floorplan.py tests/cases/che_top_bad_floorplan.def tests/cases/che_top_tile.lef > $(TOP)/tests/floorplan.log; test $$? -eq 1
	grep -q '^FAIL: [0-9]* departures from the floorplan' $(TOP)/tests/floorplan.log
	grep -q 'stands in W, turned' $(TOP)/tests/floorplan.log
	python3 scripts/check_port_registers.py tests/cases/che_top_far_registers.def tests/cases/che_top_tile.lef > $(TOP)/tests/port_registers.log; test $$? -eq 1
	grep -q '^FAIL: [0-9]* port registers are out of place' $(TOP)/tests/port_registers.log
	python3 scripts/check_top_floorplan.py tests/cases/missing.def tests/cases/che_top_tile.lef > $(TOP)/tests/unreadable.log; test $$? -eq 1
	grep -q '^FAIL: cannot read' $(TOP)/tests/unreadable.log
	DEF=tests/cases/che_top_far_registers.def MACRO_LEFS=tests/cases/che_top_tile.lef \
	  $(OPENROAD) scripts/register_fanout.tcl > $(TOP)/tests/register_fanout.log 2>&1; test $$? -eq 1
	grep -q '^FAIL: no register of u_coef_store' $(TOP)/tests/register_fanout.log

# SLVT share of the top's own cells, and fanout of the registers on the broadcast paths
TOP_MACRO_LEFS = $(TILE_VIEWS)/che_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
.PHONY: check-top-register_fanout check-top-slvt_share
check-top-register_fanout: $(TOP)/5_place.odb
	MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$(TOP_CHECKED) \
	  $(OPENROAD) scripts/register_fanout.tcl > $(TOP)/logs/check_register_fanout.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error|note)|^  |^registers' $(TOP)/logs/check_register_fanout.log; exit $$status

check-top-slvt_share: $(TOP)/5_place.odb
	MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$(TOP_CHECKED) \
	  $(OPENROAD) scripts/slvt_share.tcl > $(TOP)/logs/check_slvt_share.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)|^SLVT' $(TOP)/logs/check_slvt_share.log; exit $$status

# IR feed points of the sign-off configuration, from the die of the floorplan and the M9
# strap group of plan.tcl
.PHONY: bumps-top
M9_STRAPS = $(shell sed -n 's/^set m9_strap_width \([0-9.]*\)$$/\1/p; s/^set m9_strap_offsets {\(.*\)}$$/\1/p' flow/top/plan.tcl)
bumps-top: $(TOP)/1_floorplan.odb
	python3 scripts/bump_sources.py $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(TOP)/1_floorplan.def) \
	  $(M9_STRAPS) > signoff/che_top.bumps.toml

# scan chains, clock tree, hold passes, routing and the final layout
.PHONY: stitch-top clock-top cts-top route-top final-top timing-final-top gds-top
stitch-top: $(TOP)/4_1_stitch.odb
clock-top: $(TOP)/4_2_clock.odb
cts-top: $(TOP)/4_6_hold_shift_ff.odb
route-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.odb
timing-final-top: $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP)/reports/6_final_$(mode)_$(corner).txt))
gds-top: $(TOP)/6_final.gds

$(TOP)/4_1_stitch.odb $(TOP)/4_1_stitch.def $(TOP)/scan_chains.txt &: $(TOP)/5_place.odb flow/top/scan_stitch.tcl
	$(call layout,flow/top/scan_stitch.tcl,$(TOP)/logs/4_1_stitch.log)

$(TOP)/4_2_clock.odb $(TOP)/4_2_clock.def &: $(TOP)/4_1_stitch.odb flow/top/clock.tcl $(TILE_VIEWS)/che_tile_ss.lib
	$(call layout,flow/top/clock.tcl,$(TOP)/logs/4_2_clock.log)

$(TOP)/4_3_cts.odb $(TOP)/4_3_cts.def &: $(TOP)/4_2_clock.odb flow/top/cts.tcl $(TOP_SDC)
	$(call layout,flow/top/cts.tcl,$(TOP)/logs/4_3_cts.log)

# hold, one mode and one corner a pass, each from the pass before
TOP_HOLD = flow/top/hold.tcl $(TOP_SDC) $(TILE_VIEWS)/che_tile_ss.lib $(TILE_VIEWS)/che_tile_ff.lib
$(TOP)/4_4_hold_func_ff.odb: export MODE = func
$(TOP)/4_4_hold_func_ff.odb: export CORNER = ff
$(TOP)/4_4_hold_func_ff.odb: $(TOP)/4_3_cts.odb $(TOP_HOLD)
	$(call layout,flow/top/hold.tcl,$(TOP)/logs/4_4_hold_func_ff.log)

$(TOP)/4_5_hold_shift_ss.odb: export MODE = shift
$(TOP)/4_5_hold_shift_ss.odb: export CORNER = ss
$(TOP)/4_5_hold_shift_ss.odb: $(TOP)/4_4_hold_func_ff.odb $(TOP_HOLD)
	$(call layout,flow/top/hold.tcl,$(TOP)/logs/4_5_hold_shift_ss.log)

$(TOP)/4_6_hold_shift_ff.odb: export MODE = shift
$(TOP)/4_6_hold_shift_ff.odb: export CORNER = ff
$(TOP)/4_6_hold_shift_ff.odb: $(TOP)/4_5_hold_shift_ss.odb $(TOP_HOLD)
	$(call layout,flow/top/hold.tcl,$(TOP)/logs/4_6_hold_shift_ff.log)

$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP)/4_6_hold_shift_ff.odb flow/top/route.tcl
	$(call layout,flow/top/route.tcl,$(TOP)/logs/5_route.log)

# extraction of a routed layout from its DEF, as sign-off extracts it
$(TOP)/%.spef: export LAYOUT = $*
$(TOP)/%.spef: $(TOP)/%.def flow/top/extract.tcl $(TOP_MACRO_LEFS)
	$(OPENROAD) flow/top/extract.tcl > $(TOP)/logs/$*_extract.log 2>&1 || (tail -30 $(TOP)/logs/$*_extract.log; false)

# hold at the fast corner on the extracted routes, for the few ends that the estimates missed
$(TOP)/5_eco.odb $(TOP)/5_eco.def &: $(TOP)/5_route.odb $(TOP)/5_route.spef flow/top/eco.tcl $(TILE_VIEWS)/che_tile_ff.lib
	$(call layout,flow/top/eco.tcl,$(TOP)/logs/5_eco.log)

# setup at the slow corner on the extracted routes, for the few stream inputs that the hold
# passes padded past it
$(TOP)/reports/5_eco_setup_hold.tsv: export CORNER = ff
$(TOP)/reports/5_eco_setup_hold.tsv: $(TOP)/5_eco.odb $(TOP)/5_eco.spef flow/top/eco_setup.tcl $(TILE_VIEWS)/che_tile_ff.lib $(TOP_SDC)
	$(call layout,flow/top/eco_setup.tcl,$(TOP)/logs/5_eco_setup_ff.log)

$(TOP)/5_eco_setup.odb $(TOP)/5_eco_setup.def: export CORNER = ss
$(TOP)/5_eco_setup.odb $(TOP)/5_eco_setup.def &: $(TOP)/reports/5_eco_setup_hold.tsv $(TILE_VIEWS)/che_tile_ss.lib
	$(call layout,flow/top/eco_setup.tcl,$(TOP)/logs/5_eco_setup.log)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/5_eco_setup.odb flow/top/final.tcl
	$(call layout,flow/top/final.tcl,$(TOP)/logs/6_final.log)

# extracted timing by mode and corner
$(TOP)/reports/6_final_%.txt: export MODE = $(word 1,$(subst _, ,$*))
$(TOP)/reports/6_final_%.txt: export CORNER = $(word 2,$(subst _, ,$*))
$(TOP)/reports/6_final_%.txt: $(TOP)/6_final.spef flow/top/final_timing.tcl $(TOP_SDC)
	$(call layout,flow/top/final_timing.tcl,$(TOP)/logs/6_timing_$*.log)

# the tiles' own GDS goes in whole; the fakerams have none in the kit and stay empty cells
$(TOP)/6_final.gds: $(TOP)/6_final.def flow/top/merge_gds.py $(TILE)/6_final.gds $(TOP_MACRO_LEFS)
	klayout -zz -r flow/top/merge_gds.py -rd def_file=$(TOP)/6_final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs="$(TOP_MACRO_LEFS)" \
	  -rd macro_gds="$(TILE)/6_final.gds" -rd allow_empty='fakeram_.*' > $(TOP)/logs/6_gds.log 2>&1 || (tail -30 $(TOP)/logs/6_gds.log; false)

# picture of the routed top from its GDS, routing layers only
.PHONY: image-routed-top
image-routed-top: $(TOP)/che_top_routed.png
$(TOP)/che_top_routed.png: $(TOP)/6_final.gds $(TOP)/6_final.def flow/top/layout_image.py $(TOP_MACRO_LEFS)
	klayout -zz -r flow/top/layout_image.py -rd gds=$< -rd def_file=$(TOP)/6_final.def -rd lefs="$(TOP_MACRO_LEFS)" \
	  -rd png=$@ -rd width=1400 > $(TOP)/logs/image_routed.log 2>&1 || (tail -20 $(TOP)/logs/image_routed.log; false)

# the placement checks again on the routed layouts
.PHONY: checks-routed
checks-routed: $(TOP)/6_final.def $(TILE)/6_final.def
	$(MAKE) --no-print-directory -k checks-top check-top-register_fanout check-top-slvt_share TOP_CHECKED=$(TOP)/6_final.def
	$(MAKE) --no-print-directory -k $(addprefix check-tile-,$(TILE_CHECKS)) TILE_PLACED=$(TILE)/6_final.def
