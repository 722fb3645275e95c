# top level
TOP ?= build/che_top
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

$(TOP)/synth/che_top.v: $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) tools/synth.tcl
	$(call synthesize,che_top,$(TOP)/synth,constraints/che_top_func.sdc,$(TOP_RTL),$(TOP_MACRO_LIBS))

$(TOP)/1_floorplan.odb: $(TOP)/synth/che_top.v $(TILE_VIEWS)/che_tile.lef flow/top/floorplan.tcl flow/top/macros.tcl flow/top/blockages.tcl $(TOP_SETTINGS)
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_scan.odb: $(TOP)/1_floorplan.odb flow/top/scan_swap.tcl
	$(call layout,flow/top/scan_swap.tcl,$(TOP)/logs/2_scan.log)

$(TOP)/3_pins.odb: $(TOP)/2_scan.odb flow/top/pins.tcl
	$(call layout,flow/top/pins.tcl,$(TOP)/logs/3_pins.log)

$(TOP)/4_pdn.odb: $(TOP)/3_pins.odb flow/top/pdn.tcl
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
	python3 scripts/check_top_floorplan.py $(TOP)/5_place.def $(TILE_VIEWS)/che_tile.lef
	python3 scripts/check_port_registers.py $(TOP)/5_place.def $(TILE_VIEWS)/che_tile.lef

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

# SLVT share of the top's own cells, and fanout of the registers on the broadcast paths:
# the coefficient word, the beat control and valid, the lane feeds and the tile reset
TOP_MACRO_LEFS = $(TILE_VIEWS)/che_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
BROADCAST_REGISTERS := u_coef_store.* u_bcast.* u_hdr_seq.* g_tile*
.PHONY: check-top-register_fanout check-top-slvt_share
check-top-register_fanout: $(TOP)/5_place.odb
	MACRO_LEFS="$(TOP_MACRO_LEFS)" REGISTERS="$(BROADCAST_REGISTERS)" DEF=$(TOP)/5_place.def \
	  $(OPENROAD) scripts/register_fanout.tcl > $(TOP)/logs/check_register_fanout.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)|^  |^registers' $(TOP)/logs/check_register_fanout.log; exit $$status

check-top-slvt_share: $(TOP)/5_place.odb
	MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$(TOP)/5_place.def \
	  $(OPENROAD) scripts/slvt_share.tcl > $(TOP)/logs/check_slvt_share.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)|^SLVT' $(TOP)/logs/check_slvt_share.log; exit $$status

# IR feed points of the sign-off configuration, from the die of the floorplan
.PHONY: bumps-top
bumps-top: $(TOP)/1_floorplan.odb
	python3 scripts/bump_sources.py $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(TOP)/1_floorplan.def) > signoff/che_top.bumps.toml
