# Layout of Functional ECO 1, from the routed top of release 1.3. The release's files are named
# by their full paths, which no rule makes, so that nothing of the release is built again here.
ECO1_START := $(abspath $(TOP)/6_final.odb)
ECO1_TIMING_VIEWS := $(abspath $(TILE_VIEWS)/che_tile_ss.lib $(TILE_VIEWS)/che_tile_ff.lib)
ECO1_MACRO_LEFS := $(abspath $(TOP_MACRO_LEFS))
ECO1_TILE_GDS := $(abspath $(TILE)/6_final.gds)
ECO1_SETTINGS := flow/common/platform.tcl flow/common/rc.tcl flow/top/plan.tcl flow/top/libraries.tcl

.PHONY: eco1-layout eco1-gds eco1-timing eco1-image
eco1-layout: $(ECO1)/6_final.odb
eco1-gds: $(ECO1)/6_final.gds
eco1-timing: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO1)/reports/6_final_$(mode)_$(corner).txt))
eco1-image: $(ECO1)/che_top_routed.png

# the stages read and write the ECO's own folder
$(ECO1)/%: export TOP_BUILD = $(ECO1)
$(ECO1)/%: export ECO1_START := $(ECO1_START)

# gates, reset buffers and their global routes
$(ECO1)/1_gates.odb: $(ECO1_START) flow/eco/eco1_gates.tcl $(ECO1_SETTINGS) $(TOP_SDC) $(ECO1_TIMING_VIEWS)
	$(call layout,flow/eco/eco1_gates.tcl,$(ECO1)/logs/1_gates.log)

$(ECO1)/2_route.odb $(ECO1)/2_route.def &: $(ECO1)/1_gates.odb flow/eco/eco1_route.tcl
	$(call layout,flow/eco/eco1_route.tcl,$(ECO1)/logs/2_route.log)

# extraction of a routed stage from its DEF, as sign-off extracts it
$(ECO1)/%.spef: export LAYOUT = $*
$(ECO1)/%.spef: export TOP_SCRIPT = flow/top/extract.tcl
$(ECO1)/%.spef: $(ECO1)/%.def flow/top/extract.tcl flow/eco/eco1_threads.tcl $(ECO1_MACRO_LEFS)
	$(OPENROAD) flow/eco/eco1_threads.tcl > $(ECO1)/logs/$*_extract.log 2>&1 || (tail -30 $(ECO1)/logs/$*_extract.log; false)

# hold and setup of the new paths on the extracted wires
$(ECO1)/3_repair.odb $(ECO1)/3_repair.def &: $(ECO1)/2_route.odb $(ECO1)/2_route.spef flow/eco/eco1_repair.tcl $(ECO1_TIMING_VIEWS) $(TOP_SDC)
	$(call layout,flow/eco/eco1_repair.tcl,$(ECO1)/logs/3_repair.log)

$(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v &: $(ECO1)/3_repair.odb flow/eco/eco1_final.tcl
	$(call layout,flow/eco/eco1_final.tcl,$(ECO1)/logs/6_final.log)

# extracted timing by mode and corner, as for the top
$(ECO1)/reports/6_final_%.txt: export MODE = $(word 1,$(subst _, ,$*))
$(ECO1)/reports/6_final_%.txt: export CORNER = $(word 2,$(subst _, ,$*))
$(ECO1)/reports/6_final_%.txt: export TOP_SCRIPT = flow/top/final_timing.tcl
$(ECO1)/reports/6_final_%.txt: $(ECO1)/6_final.spef $(ECO1)/6_final.odb flow/top/final_timing.tcl flow/eco/eco1_threads.tcl \
  $(TOP_SDC) $(ECO1_TIMING_VIEWS)
	$(call layout,flow/eco/eco1_threads.tcl,$(ECO1)/logs/6_timing_$*.log)

$(ECO1)/6_final.gds: $(ECO1)/6_final.def flow/top/merge_gds.py $(ECO1_TILE_GDS) $(ECO1_MACRO_LEFS)
	klayout -zz -r flow/top/merge_gds.py -rd def_file=$(ECO1)/6_final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs="$(ECO1_MACRO_LEFS)" \
	  -rd macro_gds="$(ECO1_TILE_GDS)" -rd allow_empty='fakeram_.*' > $(ECO1)/logs/6_gds.log 2>&1 || (tail -30 $(ECO1)/logs/6_gds.log; false)

$(ECO1)/che_top_routed.png: $(ECO1)/6_final.gds $(ECO1)/6_final.def flow/top/layout_image.py $(ECO1_MACRO_LEFS)
	klayout -zz -r flow/top/layout_image.py -rd gds=$< -rd def_file=$(ECO1)/6_final.def -rd lefs="$(ECO1_MACRO_LEFS)" \
	  -rd png=$@ -rd width=1400 > $(ECO1)/logs/image_routed.log 2>&1 || (tail -20 $(ECO1)/logs/image_routed.log; false)
