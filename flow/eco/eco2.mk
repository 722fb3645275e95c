# Functional ECO 2: the AHB crossing and the statistics path around a short compute reset.
# The patches of eco/eco2 go on top of those of eco/eco1 in a copy under ECO2/src, and the
# ECO layout is made from the routed database of Functional ECO 1.
ECO2 ?= build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-sources synth-eco2 simulate-eco2 reset-check-eco2 test-taps-eco2

# patched copy; each file list is rewritten to name the copy
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: $(ECO2_PATCHES) $(ECO1_FROZEN)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for list in $(ECO2_SRC)/tb/*.f; do sed -i 's#^\([^-]\)#$(ECO2_SRC)/\1#' $$list; done
	touch $@

ECO2_RTL = $(call design_files,designs/che_top_eco2.json)

# synthesis of the patched rtl, the reference for equivalence with the ECO netlist
synth-eco2: $(ECO2)/synth/che_top.v

$(ECO2)/synth/che_top.v: $(ECO2_SRC)/patched $(TOP_SDC) $(TOP_SETTINGS) $(TOP_MACRO_LIBS) tools/synth.tcl
	$(call synthesize,che_top,$(ECO2)/synth,constraints/che_top_func.sdc,$(ECO2_RTL),$(TOP_MACRO_LIBS))

# the patched bench in the four-state simulator, one run for each plusargs entry
eco2_plusargs = $(shell python3 -c 'import json, sys; print(json.load(open("designs/che_top_eco2.json"))["bench"]["plusargs"][int(sys.argv[1])])' $(1))
ECO2_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("designs/che_top_eco2.json"))["bench"]["plusargs"]))')
ECO2_RUNS := $(shell seq 0 $$(($(ECO2_RUN_COUNT) - 1)))
simulate-eco2: $(foreach run,$(ECO2_RUNS),$(ECO2)/sim/top/run_$(run).log)

$(ECO2)/sim/top/run_%.log: SIM_DIR := $(ECO2)/sim
$(ECO2)/sim/top/run_%.log: $(ECO2_SRC)/patched designs/che_top_eco2.json
	$(call simulate,$(ECO2_SRC)/tb/che_top_tb.f,che_top_tb,$@,$(call eco2_plusargs,$*))

reset-check-eco2: $(ECO2)/sim/reset_check.log

$(ECO2)/sim/reset_check.log: SIM_DIR := $(ECO2)/sim
$(ECO2)/sim/reset_check.log: $(ECO2_SRC)/patched
	$(call simulate,$(ECO2_SRC)/tb/che_reset_check_tb.f,che_reset_check_tb,$@,)

test-taps-eco2: $(ECO2)/sim/taps.log

$(ECO2)/sim/taps.log: SIM_DIR := $(ECO2)/sim
$(ECO2)/sim/taps.log: $(ECO2_SRC)/patched
	$(call simulate,$(ECO2_SRC)/tb/che_tile_taps_tb.f,che_tile_taps_tb,$@,)

# own checks on the ECO database, with the patched bench for the netlist runs; the placement
# checks of the routed tile go with those of the ECO. The ECO puts five registers into the
# top's chains, so the chains are traced on its own database and the stitch stage's listing
# of release 1.3 is not read.
ECO2_CHECKS ?= build/checks_eco2
ECO2_CHECK_VARS = CHECKS=$(ECO2_CHECKS) TOP_NETLIST=$(ECO2)/6_final.v TOP_SPEF=$(ECO2)/6_final.spef TOP_REPORTS=$(ECO2)/reports \
  TOP_STITCHED=$(ECO2)/6_final.def TOP_CHAIN_LISTING= TOP_SCAN_CHAINS=72 \
  NETLIST_DESIGN=designs/che_top_eco2.json NETLIST_RESET_LIST=$(ECO2_SRC)/tb/che_reset_check_netlist.f \
  NETLIST_BENCH="$(ECO2_SRC)/model/che_model.sv $(ECO2_SRC)/tb/che_bench_pkg.sv $(ECO2_SRC)/tb/che_top_tb.sv"
.PHONY: own-checks-eco2 checks-routed-eco2 test-own-checks-eco2

own-checks-eco2: $(ECO2_SRC)/patched
	$(MAKE) --no-print-directory -k own-checks-top $(ECO2_CHECK_VARS)

checks-routed-eco2:
	$(MAKE) --no-print-directory -k checks-top check-top-register_fanout check-top-slvt_share TOP_CHECKED=$(ECO2)/6_final.def
	$(MAKE) --no-print-directory -k $(addprefix check-tile-,$(TILE_CHECKS)) TILE_PLACED=$(TILE)/6_final.def

# the patched bench on the routed netlist of release 1.4 fails in the statistics runs and in the
# refused writes
test-own-checks-eco2: $(ECO2_SRC)/patched
	mkdir -p $(ECO2_CHECKS)/bad
	$(call expect_fail,$(CHECK_MAKE) $(ECO2_CHECKS)/bad/netlist/run_1.log $(ECO2_CHECK_VARS) TOP_NETLIST=$(ECO1)/6_final.v \
	  CHECKS=$(ECO2_CHECKS)/bad,$(ECO2_CHECKS)/bad/run_1.out,ECO statistics runs on the netlist,'^BENCH FAIL')
	grep -m1 'FAIL cycle .*credit of port .* expected W' $(ECO2_CHECKS)/bad/netlist/run_1.log
	$(call expect_fail,$(CHECK_MAKE) $(ECO2_CHECKS)/bad/netlist/run_3.log $(ECO2_CHECK_VARS) TOP_NETLIST=$(ECO1)/6_final.v \
	  CHECKS=$(ECO2_CHECKS)/bad,$(ECO2_CHECKS)/bad/run_3.out,ECO bus runs on the netlist,'^BENCH FAIL')
	grep -m1 'FAIL cycle .*ended ERROR, yet' $(ECO2_CHECKS)/bad/netlist/run_3.log
