# Layout of Functional ECO 2, from the routed database of Functional ECO 1. That database is
# named by its full path, which no rule makes, so that nothing of it is built again here.
ECO2_START := $(abspath $(ECO1)/6_final.odb)

.PHONY: eco2-layout eco2-gds eco2-timing eco2-image
eco2-layout: $(ECO2)/6_final.odb
eco2-gds: $(ECO2)/6_final.gds
eco2-timing: $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO2)/reports/6_final_$(mode)_$(corner).txt))
eco2-image: $(ECO2)/che_top_routed.png

# the stages read and write the ECO's own folder
$(ECO2)/%: export TOP_BUILD = $(ECO2)
$(ECO2)/%: export ECO2_START := $(ECO2_START)

# new registers and gates, rewired pins and their global routes
$(ECO2)/1_gates.odb: $(ECO2_START) flow/eco/eco2_gates.tcl $(ECO1_SETTINGS) $(TOP_SDC) $(ECO1_TIMING_VIEWS)
	$(call layout,flow/eco/eco2_gates.tcl,$(ECO2)/logs/1_gates.log)

# the routing stage of ECO 1 serves as it stands
$(ECO2)/2_route.odb $(ECO2)/2_route.def &: $(ECO2)/1_gates.odb flow/eco/eco1_route.tcl
	$(call layout,flow/eco/eco1_route.tcl,$(ECO2)/logs/2_route.log)

$(ECO2)/%.spef: export LAYOUT = $*
$(ECO2)/%.spef: export TOP_SCRIPT = flow/top/extract.tcl
$(ECO2)/%.spef: $(ECO2)/%.def flow/top/extract.tcl flow/eco/eco1_threads.tcl $(ECO1_MACRO_LEFS)
	$(OPENROAD) flow/eco/eco1_threads.tcl > $(ECO2)/logs/$*_extract.log 2>&1 || (tail -30 $(ECO2)/logs/$*_extract.log; false)

$(ECO2)/3_repair.odb $(ECO2)/3_repair.def &: $(ECO2)/2_route.odb $(ECO2)/2_route.spef flow/eco/eco2_repair.tcl $(ECO1_TIMING_VIEWS) $(TOP_SDC)
	$(call layout,flow/eco/eco2_repair.tcl,$(ECO2)/logs/3_repair.log)

$(ECO2)/6_final.odb $(ECO2)/6_final.def $(ECO2)/6_final.v &: $(ECO2)/3_repair.odb flow/eco/eco1_final.tcl
	$(call layout,flow/eco/eco1_final.tcl,$(ECO2)/logs/6_final.log)

$(ECO2)/reports/6_final_%.txt: export MODE = $(word 1,$(subst _, ,$*))
$(ECO2)/reports/6_final_%.txt: export CORNER = $(word 2,$(subst _, ,$*))
$(ECO2)/reports/6_final_%.txt: export TOP_SCRIPT = flow/top/final_timing.tcl
$(ECO2)/reports/6_final_%.txt: $(ECO2)/6_final.spef $(ECO2)/6_final.odb flow/top/final_timing.tcl flow/eco/eco1_threads.tcl \
  $(TOP_SDC) $(ECO1_TIMING_VIEWS)
	$(call layout,flow/eco/eco1_threads.tcl,$(ECO2)/logs/6_timing_$*.log)

$(ECO2)/6_final.gds: $(ECO2)/6_final.def flow/top/merge_gds.py $(ECO1_TILE_GDS) $(ECO1_MACRO_LEFS)
	klayout -zz -r flow/top/merge_gds.py -rd def_file=$(ECO2)/6_final.def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs="$(ECO1_MACRO_LEFS)" \
	  -rd macro_gds="$(ECO1_TILE_GDS)" -rd allow_empty='fakeram_.*' > $(ECO2)/logs/6_gds.log 2>&1 || (tail -30 $(ECO2)/logs/6_gds.log; false)

$(ECO2)/che_top_routed.png: $(ECO2)/6_final.gds $(ECO2)/6_final.def flow/top/layout_image.py $(ECO1_MACRO_LEFS)
	klayout -zz -r flow/top/layout_image.py -rd gds=$< -rd def_file=$(ECO2)/6_final.def -rd lefs="$(ECO1_MACRO_LEFS)" \
	  -rd png=$@ -rd width=1400 > $(ECO2)/logs/image_routed.log 2>&1 || (tail -20 $(ECO2)/logs/image_routed.log; false)
