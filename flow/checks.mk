# own checks on netlists and layouts: flat timing, scan shift, reset of the netlist and
# port-register skew. Inputs are variables, so that a later layout of the top can be named.
CHECKS ?= build/checks
STA := sta -no_init -no_splash -threads $(THREADS) -exit
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the routed tile
TILE_NETLIST ?= $(TILE)/6_final.v
TILE_ROUTED ?= $(TILE)/6_final.def
TILE_SPEF ?= $(TILE)/6_final.spef
TILE_STITCHED ?= $(TILE)/4_1_stitch.def

# the top as far as it is built: placed until its routed netlist and parasitics exist
TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/6_final.v) $(TOP)/5_place.v)
TOP_ROUTED ?= $(TOP)/6_final.def
TOP_PLACED ?= $(TOP)/5_place.def
TOP_SPEF ?= $(wildcard $(TOP)/6_final.spef)
TOP_STITCHED ?= $(firstword $(wildcard $(TOP)/4_1_stitch.def) $(TOP_PLACED))
TOP_CHAIN_LISTING ?= $(wildcard $(TOP)/scan_chains.txt)
TOP_SCAN_CHAINS ?= $(if $(TOP_CHAIN_LISTING),72,64)
TOP_CONSTRAINTS ?= constraints
TOP_MACRO_VIEWS = $(TILE_VIEWS)/che_tile.lef $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef
TOP_MACRO_LIBS_SS = $(TILE_VIEWS)/che_tile_ss.lib $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram_256x128.lib

.PHONY: own-checks-tile own-checks-top test-own-checks

# a check's findings and verdict from its log, with its exit status
verdict = status=$$?; grep -E '^(PASS|FAIL|note|setup|hold|nets|drivers|clk|hclk|che_[a-z]+:)' $(1); exit $$status

# flat timing: the tile alone, and the top with every tile linked from its netlist
FLAT_CASES := $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)-$(corner)))
.PHONY: $(addprefix flat-timing-,$(FLAT_CASES)) $(addprefix flat-timing-tile-,$(FLAT_CASES))

$(addprefix flat-timing-tile-,$(FLAT_CASES)): flat-timing-tile-%:
	mkdir -p $(CHECKS)/tile/flat
	DESIGN=che_tile NETLISTS="$(TILE_NETLIST)" TOP_SPEF=$(TILE_SPEF) SDC=constraints/che_tile_$(word 1,$(subst -, ,$*)).sdc \
	  CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(CHECKS)/tile/flat/$* \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/tile/flat/$*.log 2>&1; $(call verdict,$(CHECKS)/tile/flat/$*.log)

# Until the top is routed, its wires are estimated from placement and its clocks are ideal.
$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%:
	mkdir -p $(CHECKS)/top/flat
	$(if $(TOP_SPEF),,@echo "note: the top is placed, not routed: wires estimated from $(TOP_PLACED)$(comma) clocks ideal")
	$(if $(TOP_SPEF),,DEF=$(TOP_PLACED) SDC=$(TOP_CONSTRAINTS)/che_top_func.sdc SPEF=$(CHECKS)/top/flat/$*.estimated.spef \
	  MACRO_LEFS="$(TOP_MACRO_VIEWS)" MACRO_LIBS="$(TOP_MACRO_LIBS_SS)" $(OPENROAD) scripts/estimated_spef.tcl \
	  > $(CHECKS)/top/flat/$*.estimated.log 2>&1 || (tail -20 $(CHECKS)/top/flat/$*.estimated.log; echo "FAIL: no estimate of the top's wires"; false))
	DESIGN=che_top NETLISTS="$(TILE_NETLIST) $(TOP_NETLIST)" BLOCK=che_tile BLOCK_SPEF=$(TILE_SPEF) \
	  TOP_SPEF=$(or $(TOP_SPEF),$(CHECKS)/top/flat/$*.estimated.spef) CLOCK_TREE=$(if $(TOP_SPEF),1,0) \
	  SDC=$(TOP_CONSTRAINTS)/che_top_$(word 1,$(subst -, ,$*)).sdc CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(CHECKS)/top/flat/$* \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/top/flat/$*.log 2>&1; $(call verdict,$(CHECKS)/top/flat/$*.log)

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
	$(if $(TOP_CHAIN_LISTING),,@echo "note: the top is not stitched yet: the tiles' $(TOP_SCAN_CHAINS) chains only")
	$(call scan_shift,top,che_top,$(TILE_NETLIST) $(TOP_NETLIST),$(CHECKS)/top/scan_chains.txt $(TOP_CHAIN_LISTING),clk$(comma)hclk,$(TOP_SCAN_CHAINS))

# the reset check of the rtl on the top's netlist with the tiles' netlist
.PHONY: check-reset-netlist
check-reset-netlist: SIM := $(SIM)
check-reset-netlist: SIM_DIR := $(CHECKS)/sim
check-reset-netlist: $(CHECKS)/models/cells.v
	mkdir -p $(CHECKS)/top
	printf '%s\n' $(CHECKS)/models/cells.v $(TILE_NETLIST) $(TOP_NETLIST) '-f tb/che_reset_check_netlist.f' > $(CHECKS)/top/reset_check.f
	$(call simulate,$(CHECKS)/top/reset_check.f,che_reset_check_netlist_tb,$(CHECKS)/top/reset_check.log,)
	@echo "PASS: no control output of $(TOP_NETLIST) and no st_valid of $(TILE_NETLIST) is unknown after reset"

# clock arrival at the port registers, at each corner
.PHONY: check-port-register-skew-tile check-port-register-skew-top
check-port-register-skew-tile: check-port-register-skew-tile-ss check-port-register-skew-tile-ff
check-port-register-skew-top: check-port-register-skew-top-ss check-port-register-skew-top-ff

check-port-register-skew-tile-%:
	mkdir -p $(CHECKS)/tile
	DEF=$(TILE_ROUTED) SDC=constraints/che_tile_func.sdc SPEF=$(TILE_SPEF) CORNER=$* SPEF_REPORT=$(CHECKS)/tile/port_register_skew_$*.annotation.rpt \
	  $(OPENROAD) scripts/port_register_skew.tcl > $(CHECKS)/tile/port_register_skew_$*.log 2>&1; \
	  $(call verdict,$(CHECKS)/tile/port_register_skew_$*.log)

check-port-register-skew-top-%:
	mkdir -p $(CHECKS)/top
	DEF=$(TOP_ROUTED) SDC=$(TOP_CONSTRAINTS)/che_top_func.sdc SPEF=$(TOP_SPEF) CORNER=$* MACRO_LEFS="$(TOP_MACRO_VIEWS)" \
	  SPEF_REPORT=$(CHECKS)/top/port_register_skew_$*.annotation.rpt \
	  MACRO_LIBS="$(TILE_VIEWS)/che_tile_$*.lib $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram_256x128.lib" \
	  $(OPENROAD) scripts/port_register_skew.tcl > $(CHECKS)/top/port_register_skew_$*.log 2>&1; \
	  $(call verdict,$(CHECKS)/top/port_register_skew_$*.log)

own-checks-tile: $(addprefix flat-timing-tile-,$(FLAT_CASES)) check-scan-shift-tile check-port-register-skew-tile
own-checks-top: $(addprefix flat-timing-,$(FLAT_CASES)) check-scan-shift-top check-reset-netlist check-port-register-skew-top

# Each check fails on its bad case with its own verdict, not a crash. The bad netlists and the
# bad layout are made from the good ones, one connection or one cell changed.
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
	$(call expect_fail,DESIGN=che_tile NETLISTS="$(TILE_NETLIST)" TOP_SPEF=$(TILE_SPEF) SDC=tests/cases/che_tile_tight_clock.sdc \
	  CORNER=ss REPORTS=$(BAD)/tile/flat/tight $(STA) scripts/flat_timing.tcl,$(BAD)/flat_tight.out,flat timing,'^FAIL: .*setup slack')
	python3 scripts/open_input.py $(TILE_NETLIST) "$$(awk '$$1 == "flop" && $$2 == 2 && $$3 == 300 {print $$5}' $(CHECKS)/tile/scan_chains.txt)" \
	  SI $(BAD)/che_tile_cut_chain.v
	$(call expect_fail,$(CHECK_MAKE) check-scan-shift-tile TILE_NETLIST=$(BAD)/che_tile_cut_chain.v \
	  CHECKS=$(BAD),$(BAD)/scan_shift.out,scan shift,'^FAIL')
	python3 scripts/open_input.py $(TOP_NETLIST) 'ls_ready$$_*' D $(BAD)/che_top_open_ready.v
	$(call expect_fail,$(CHECK_MAKE) check-reset-netlist TOP_NETLIST=$(BAD)/che_top_open_ready.v CHECKS=$(BAD),$(BAD)/reset.out,reset check,'FAIL idle')
	DEF=$(TILE_ROUTED) OUTPUT=$(BAD)/che_tile_slow_port_clock.def $(OPENROAD) tests/cases/che_tile_slow_port_clock.tcl > $(BAD)/slow_port_clock.log 2>&1
	$(call expect_fail,$(CHECK_MAKE) check-port-register-skew-tile-ss TILE_ROUTED=$(BAD)/che_tile_slow_port_clock.def CHECKS=$(BAD),$(BAD)/skew.out,port-register skew,'^FAIL')
