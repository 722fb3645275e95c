# Functional ECO 1: est_data cleared by a compute reset. The frozen sources stay as they
# are; the patches of eco/eco1 are applied to a copy under ECO1/src, and the ECO layout is
# made from the routed top of release 1.3.
ECO1 ?= build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)) model/che_model.sv

.PHONY: eco1-sources synth-eco1 simulate-eco1 reset-check-eco1 test-taps-eco1

# patched copy; each file list is rewritten to name the copy
eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(ECO1_FROZEN)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for list in $(ECO1_SRC)/tb/*.f; do sed -i 's#^\([^-]\)#$(ECO1_SRC)/\1#' $$list; done
	touch $@

ECO1_RTL = $(call design_files,designs/che_top_eco1.json)

# synthesis of the patched rtl, the reference for equivalence with the ECO netlist
synth-eco1: $(ECO1)/synth/che_top.v

$(ECO1)/synth/che_top.v: $(ECO1_SRC)/patched $(TOP_SDC) $(TOP_SETTINGS) $(TOP_MACRO_LIBS) tools/synth.tcl
	$(call synthesize,che_top,$(ECO1)/synth,constraints/che_top_func.sdc,$(ECO1_RTL),$(TOP_MACRO_LIBS))

# the patched bench in the four-state simulator, one run for each plusargs entry
eco1_plusargs = $(shell python3 -c 'import json, sys; print(json.load(open("designs/che_top_eco1.json"))["bench"]["plusargs"][int(sys.argv[1])])' $(1))
ECO1_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("designs/che_top_eco1.json"))["bench"]["plusargs"]))')
ECO1_RUNS := $(shell seq 0 $$(($(ECO1_RUN_COUNT) - 1)))
simulate-eco1: $(foreach run,$(ECO1_RUNS),$(ECO1)/sim/top/run_$(run).log)

$(ECO1)/sim/top/run_%.log: SIM_DIR := $(ECO1)/sim
$(ECO1)/sim/top/run_%.log: $(ECO1_SRC)/patched designs/che_top_eco1.json
	$(call simulate,$(ECO1_SRC)/tb/che_top_tb.f,che_top_tb,$@,$(call eco1_plusargs,$*))

reset-check-eco1: $(ECO1)/sim/reset_check.log

$(ECO1)/sim/reset_check.log: SIM_DIR := $(ECO1)/sim
$(ECO1)/sim/reset_check.log: $(ECO1_SRC)/patched
	$(call simulate,$(ECO1_SRC)/tb/che_reset_check_tb.f,che_reset_check_tb,$@,)

test-taps-eco1: $(ECO1)/sim/taps.log

$(ECO1)/sim/taps.log: SIM_DIR := $(ECO1)/sim
$(ECO1)/sim/taps.log: $(ECO1_SRC)/patched
	$(call simulate,$(ECO1_SRC)/tb/che_tile_taps_tb.f,che_tile_taps_tb,$@,)

# own checks on the ECO database, with the patched bench for the netlist runs; the placement
# checks of the routed tile go with those of the ECO
ECO1_CHECKS ?= build/checks_eco1
ECO1_CHECK_VARS = CHECKS=$(ECO1_CHECKS) TOP_NETLIST=$(ECO1)/6_final.v TOP_SPEF=$(ECO1)/6_final.spef TOP_REPORTS=$(ECO1)/reports \
  NETLIST_DESIGN=designs/che_top_eco1.json NETLIST_RESET_LIST=$(ECO1_SRC)/tb/che_reset_check_netlist.f \
  NETLIST_BENCH="$(ECO1_SRC)/model/che_model.sv $(ECO1_SRC)/tb/che_bench_pkg.sv $(ECO1_SRC)/tb/che_top_tb.sv"
.PHONY: own-checks-eco1 checks-routed-eco1 test-own-checks-eco1

own-checks-eco1: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory -k own-checks-top $(ECO1_CHECK_VARS)

checks-routed-eco1:
	$(MAKE) --no-print-directory -k checks-top check-top-register_fanout check-top-slvt_share TOP_CHECKED=$(ECO1)/6_final.def
	$(MAKE) --no-print-directory -k $(addprefix check-tile-,$(TILE_CHECKS)) TILE_PLACED=$(TILE)/6_final.def

# the patched reset check fails on the netlist of release 1.3, whose output registers keep
# their data through a reset
test-own-checks-eco1: $(ECO1_SRC)/patched
	mkdir -p $(ECO1_CHECKS)/bad
	$(call expect_fail,$(CHECK_MAKE) check-reset-netlist $(ECO1_CHECK_VARS) TOP_NETLIST=$(TOP)/6_final.v CHECKS=$(ECO1_CHECKS)/bad,$(ECO1_CHECKS)/bad/reset.out,ECO reset check,'FAIL estimate outputs')
