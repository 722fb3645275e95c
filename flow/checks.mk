# own checks on netlists and layouts: flat timing, scan shift and reset of the netlist.
# Inputs are variables, so that a later layout of the top can be named.
CHECKS ?= build/checks
FLAT_TIMING = $(PNR) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the routed tile
TILE_NETLIST ?= $(TILE)/6_final.v
TILE_SPEF ?= $(TILE)/6_final.spef
TILE_STITCHED ?= $(TILE)/4_1_stitch.def

# the top as far as it is built: placed until its routed netlist and parasitics exist
TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/6_final.v) $(TOP)/5_place.v)
TOP_PLACED ?= $(TOP)/5_place.def
TOP_SPEF ?= $(wildcard $(TOP)/6_final.spef)
TOP_STITCHED ?= $(firstword $(wildcard $(TOP)/4_1_stitch.def) $(TOP_PLACED))
TOP_CHAIN_LISTING ?= $(wildcard $(TOP)/scan_chains.txt)
TOP_SCAN_CHAINS ?= $(if $(TOP_CHAIN_LISTING),72,64)
TOP_CONSTRAINTS ?= constraints
TOP_REPORTS ?= $(TOP)/reports

# bench and design description that the netlist runs take, so that a patched copy can be named
NETLIST_DESIGN ?= designs/che_top.json
NETLIST_BENCH ?= model/che_model.sv tb/che_bench_pkg.sv tb/che_top_tb.sv
NETLIST_RESET_LIST ?= tb/che_reset_check_netlist.f
TOP_MACRO_VIEWS = $(TILE_VIEWS)/che_tile.lef $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
TOP_MACRO_LIBS_SS = $(TILE_VIEWS)/che_tile_ss.lib $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram_256x128.lib

.PHONY: own-checks-tile own-checks-top test-own-checks

# a check's findings and verdict from its log, with its exit status
verdict = status=$$?; grep -E '^(PASS|FAIL|note|setup|hold|pins|drivers|registers|che_[a-z]+:)' $(1); exit $$status

# flat timing: the tile alone, and the top with every tile linked from its netlist
FLAT_CASES := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)-$(corner)))
.PHONY: $(addprefix flat-timing-,$(FLAT_CASES)) $(addprefix flat-timing-tile-,$(FLAT_CASES))

$(addprefix flat-timing-tile-,$(FLAT_CASES)): flat-timing-tile-%:
	mkdir -p $(CHECKS)/tile/flat
	DESIGN=che_tile NETLISTS="$(TILE_NETLIST)" SPEF=$(TILE_SPEF) SDC=constraints/che_tile_$(word 1,$(subst -, ,$*)).sdc \
	  CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(CHECKS)/tile/flat/$* \
	  $(FLAT_TIMING) > $(CHECKS)/tile/flat/$*.log 2>&1; $(call verdict,$(CHECKS)/tile/flat/$*.log)

# Until the top is routed, its wires are estimated from placement and its clocks are ideal.
$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%:
	mkdir -p $(CHECKS)/top/flat
	$(if $(TOP_SPEF),,@echo "note: the top is placed, not routed: wires estimated from $(TOP_PLACED)$(comma) clocks ideal")
	$(if $(TOP_SPEF),,DEF=$(TOP_PLACED) SDC=$(TOP_CONSTRAINTS)/che_top_func.sdc SPEF=$(CHECKS)/top/flat/$*.estimated.spef \
	  MACRO_LEFS="$(TOP_MACRO_VIEWS)" MACRO_LIBS="$(TOP_MACRO_LIBS_SS)" $(OPENROAD) scripts/estimated_spef.tcl \
	  > $(CHECKS)/top/flat/$*.estimated.log 2>&1 || (tail -20 $(CHECKS)/top/flat/$*.estimated.log; echo "FAIL: no estimate of the top's wires"; false))
	DESIGN=che_top NETLISTS="$(TILE_NETLIST) $(TOP_NETLIST)" BLOCK=che_tile BLOCK_SPEF=$(TILE_SPEF) \
	  SPEF=$(or $(TOP_SPEF),$(CHECKS)/top/flat/$*.estimated.spef) CLOCK_TREE=$(if $(TOP_SPEF),1,0) \
	  $(if $(TOP_SPEF),REFERENCES=$(TOP_REPORTS)/6_final_$(subst -,_,$*).reference) \
	  SDC=$(TOP_CONSTRAINTS)/che_top_$(word 1,$(subst -, ,$*)).sdc CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(CHECKS)/top/flat/$* \
	  $(FLAT_TIMING) > $(CHECKS)/top/flat/$*.log 2>&1; $(call verdict,$(CHECKS)/top/flat/$*.log)

# cell models for simulation, from the Liberty functions and the project's clock gate
$(CHECKS)/models/cells.v: flow/common/platform.tcl scripts/cell_models.tcl tb/models/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(dir $@)
	MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(CHECKS)/models/cells.log 2>&1 || (tail -20 $(CHECKS)/models/cells.log; false)

# scan shift through every chain, with the order and polarity traced from the stitched layout
.PHONY: check-scan-shift-tile check-scan-shift-top

# trace_chains LEVEL DEF [BLOCK_CHAINS MACRO_LEFS]
define trace_chains
	mkdir -p $(CHECKS)/$(1)
	DEF=$(2) CHAINS=$(CHECKS)/$(1)/scan_chains.txt BLOCK_CHAINS=$(3) MACRO_LEFS="$(4)" \
	  $(OPENROAD) scripts/scan_chains.tcl > $(CHECKS)/$(1)/scan_chains.log 2>&1 \
	  || (grep -E '^(chain|FAIL|Error)' $(CHECKS)/$(1)/scan_chains.log; false)
endef

# scan_shift LEVEL DESIGN NETLISTS CHAIN_FILES CLOCKS CHAIN_COUNT
define scan_shift
	python3 scripts/scan_shift_bench.py $(2) $(lastword $(3)) $(CHECKS)/$(1)/scan_shift_tb.sv $(4) --clocks $(5) --expect $(6)
	printf '%s\n' $(CHECKS)/models/cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
	  $(3) $(CHECKS)/$(1)/scan_shift_tb.sv > $(CHECKS)/$(1)/scan_shift.f
	$(call simulate,$(CHECKS)/$(1)/scan_shift.f,$(2)_scan_shift_tb,$(CHECKS)/$(1)/scan_shift.log,)
	@grep '^PASS' $(CHECKS)/$(1)/scan_shift.log
endef

check-scan-shift-tile: SIM := $(SIM)
check-scan-shift-tile: SIM_DIR := $(CHECKS)/sim
check-scan-shift-tile: $(CHECKS)/models/cells.v
	$(call trace_chains,tile,$(TILE_STITCHED))
	$(call scan_shift,tile,che_tile,$(TILE_NETLIST),$(CHECKS)/tile/scan_chains.txt,clk,4)

# The tiles' chains are joined to the scan ports in the RTL. The top's own chains, 64 to 71,
# come with its stitch stage, and are checked from then on.
check-scan-shift-top: SIM := $(SIM)
check-scan-shift-top: SIM_DIR := $(CHECKS)/sim
check-scan-shift-top: $(CHECKS)/models/cells.v
	$(call trace_chains,tile,$(TILE_STITCHED))
	$(call trace_chains,top,$(TOP_STITCHED),$(CHECKS)/tile/scan_chains.txt,$(TOP_MACRO_VIEWS))
	$(if $(filter 64,$(TOP_SCAN_CHAINS)),@echo "note: the top is not stitched yet: the tiles' $(TOP_SCAN_CHAINS) chains only")
	$(call scan_shift,top,che_top,$(TILE_NETLIST) $(TOP_NETLIST),$(CHECKS)/top/scan_chains.txt $(TOP_CHAIN_LISTING),clk$(comma)hclk,$(TOP_SCAN_CHAINS))

# the reset check of the rtl on the top's netlist with the tiles' netlist, with AHB transfers after each reset
.PHONY: check-reset-netlist
check-reset-netlist: SIM := $(SIM)
check-reset-netlist: SIM_DIR := $(CHECKS)/sim
check-reset-netlist: $(CHECKS)/models/cells.v
	mkdir -p $(CHECKS)/top
	printf '%s\n' $(CHECKS)/models/cells.v $(TILE_NETLIST) $(TOP_NETLIST) '-f $(NETLIST_RESET_LIST)' > $(CHECKS)/top/reset_check.f
	$(call simulate,$(CHECKS)/top/reset_check.f,che_reset_check_netlist_tb,$(CHECKS)/top/reset_check.log,)
	@echo "PASS: no control output of $(TOP_NETLIST) and no st_valid of $(TILE_NETLIST) is unknown after reset, and every transfer after each reset ended as expected"

# the bench's reset runs on the netlists of the top and the tiles, in four states. The top's
# netlist is the routed one here, never the placed one, and a missing netlist fails.
NETLIST_RUNS := $(shell python3 -c 'import json; print(*[i for i, a in enumerate(json.load(open("$(NETLIST_DESIGN)"))["bench"]["plusargs"]) if "reset" in a])')
netlist_plusargs = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[2]))["bench"]["plusargs"][int(sys.argv[1])])' $(1) $(NETLIST_DESIGN))
NETLIST_LOGS = $(foreach run,$(NETLIST_RUNS),$(CHECKS)/netlist/run_$(run).log)
NETLIST_TIME_LIMIT ?= 3600
.PHONY: simulate-netlist $(NETLIST_LOGS)

simulate-netlist: TOP_NETLIST = $(TOP)/6_final.v
simulate-netlist: $(NETLIST_LOGS)
	$(if $(NETLIST_RUNS),,@echo "FAIL: no reset run among the bench's plusargs"; exit 1)
	@echo "PASS: bench runs $(NETLIST_RUNS) on $(TOP_NETLIST) with $(TILE_NETLIST)"

$(NETLIST_LOGS): SIM := timeout $(NETLIST_TIME_LIMIT) $(SIM)
$(NETLIST_LOGS): SIM_DIR := $(CHECKS)/sim
$(NETLIST_LOGS): $(CHECKS)/netlist/run_%.log: $(CHECKS)/models/cells.v
	@for netlist in $(TOP_NETLIST) $(TILE_NETLIST); do test -s $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; done
	mkdir -p $(CHECKS)/netlist
	printf '%s\n' $(CHECKS)/models/cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
	  $(TILE_NETLIST) $(TOP_NETLIST) $(NETLIST_BENCH) > $(CHECKS)/netlist/run_$*.f
	$(call simulate,$(CHECKS)/netlist/run_$*.f,che_top_tb,$@,$(call netlist_plusargs,$*))

own-checks-tile: $(addprefix flat-timing-tile-,$(FLAT_CASES)) check-scan-shift-tile
own-checks-top: $(addprefix flat-timing-,$(FLAT_CASES)) check-scan-shift-top check-reset-netlist simulate-netlist

# Each check fails on its bad case with its own verdict, not a crash. The bad netlists and
# parasitics are made from the good ones, one connection or one net left out.
BAD := $(CHECKS)/bad
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
expect_fail = if $(1) > $(2) 2>&1; then echo "$(3) passed its bad case"; exit 1; fi; \
  grep -q $(4) $(2) || { tail -20 $(2); echo "$(3) broke on its bad case"; exit 1; }; \
  echo "$(3) fails on its bad case: $$(grep -m1 $(4) $(2))"

test-own-checks: $(CHECKS)/models/cells.v
	mkdir -p $(BAD)
	$(call trace_chains,tile,$(TILE_STITCHED))
	$(call expect_fail,$(CHECK_MAKE) flat-timing-tile-func-ss \
	  TILE_SPEF=tests/cases/missing.spef CHECKS=$(BAD),$(BAD)/flat_missing.out,flat timing,'^FAIL: cannot read')
	mkdir -p $(BAD)/tile/flat
	$(call expect_fail,DESIGN=che_tile NETLISTS="$(TILE_NETLIST)" SPEF=$(TILE_SPEF) SDC=tests/cases/che_tile_tight_clock.sdc \
	  CORNER=ss REPORTS=$(BAD)/tile/flat/tight $(FLAT_TIMING),$(BAD)/flat_tight.out,flat timing,'^FAIL: .*setup slack')
	python3 scripts/drop_spef_net.py $(TILE_SPEF) lane_valid $(BAD)/che_tile_no_lane_valid.spef
	$(call expect_fail,$(CHECK_MAKE) flat-timing-tile-func-ss TILE_SPEF=$(BAD)/che_tile_no_lane_valid.spef \
	  CHECKS=$(BAD),$(BAD)/flat_unannotated.out,flat timing,'^FAIL: .*drivers without parasitics')
	$(call expect_fail,$(CHECK_MAKE) flat-timing-func-ss TILE_SPEF=$(BAD)/che_tile_no_lane_valid.spef \
	  CHECKS=$(BAD),$(BAD)/flat_cut.out,flat timing,'^FAIL: .*edge pins missing from the parasitics')
	$(call expect_fail,DESIGN=che_tile NETLISTS="$(TILE_NETLIST)" SPEF=$(TILE_SPEF) SDC=constraints/che_tile_func.sdc CORNER=ss \
	  REFERENCES=tests/cases/che_tile_missing_reference.txt REPORTS=$(BAD)/tile/flat/reference $(FLAT_TIMING),$(BAD)/flat_reference.out,flat timing,'^FAIL: the reference register')
	python3 scripts/open_input.py $(TILE_NETLIST) "$$(awk '$$1 == "flop" && $$2 == 2 && $$3 == 300 {print $$5}' $(CHECKS)/tile/scan_chains.txt)" \
	  SI $(BAD)/che_tile_cut_chain.v
	$(call expect_fail,$(CHECK_MAKE) check-scan-shift-tile TILE_NETLIST=$(BAD)/che_tile_cut_chain.v \
	  CHECKS=$(BAD),$(BAD)/scan_shift.out,scan shift,'^FAIL')
	python3 scripts/open_input.py $(TOP_NETLIST) 'ls_ready$$_*' D $(BAD)/che_top_open_ready.v
	$(call expect_fail,$(CHECK_MAKE) check-reset-netlist TOP_NETLIST=$(BAD)/che_top_open_ready.v CHECKS=$(BAD),$(BAD)/reset.out,reset check,'FAIL idle')
	python3 scripts/open_input.py $(TOP_NETLIST) 'u_ahb_port.fabric_rst_n$$_DFF_P_' D $(BAD)/che_top_open_fabric_reset.v
	$(call expect_fail,$(CHECK_MAKE) check-reset-netlist TOP_NETLIST=$(BAD)/che_top_open_fabric_reset.v CHECKS=$(BAD),$(BAD)/reset_fabric.out,reset check,'FAIL transfer after')
	$(call expect_fail,($(CHECK_MAKE) -k simulate-netlist TOP_NETLIST=$(BAD)/che_top_open_fabric_reset.v CHECKS=$(BAD); \
	  status=$$?; cat $(BAD)/netlist/run_*.log; exit $$status),$(BAD)/netlist.out,netlist bench,'^BENCH FAIL')

# the worst setup slack from each group of the top's registers that the fanout check lists
# off the broadcast paths with more than 24 sinks, flat in func mode at SS (a report, with
# the func SS flat-timing check's own verdict)
.PHONY: report-fanout-slack
report-fanout-slack:
	@test -f $(TOP)/logs/check_register_fanout.log || { echo "FAIL: no $(TOP)/logs/check_register_fanout.log"; exit 1; }
	groups="$$(sed -n 's/^note: off the broadcast paths, \([^:]*\):.*/\1/p' $(TOP)/logs/check_register_fanout.log)"; \
	test -n "$$groups" || { echo "FAIL: the fanout check lists no register off the broadcast paths"; exit 1; }; \
	REGISTER_GROUPS="$$groups" $(CHECK_MAKE) flat-timing-func-ss
