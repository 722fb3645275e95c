# hand-off views of both levels, read back in the timer and the placer, and the top's models
# against its routed layout
export HANDOFF ?= build/handoff
# the top that ships: the database of Functional ECO 2, made from that of Functional ECO 1
# on the routed top of release 1.3
HANDOFF_LAYOUT ?= $(ECO2)
HANDOFF_TILE := $(HANDOFF)/che_tile
HANDOFF_TOP := $(HANDOFF)/che_top
HANDOFF_CASES := func_ss func_ff shift_ss shift_ff
HANDOFF_TOP_LIBS := $(HANDOFF_CASES:%=$(HANDOFF_TOP)/che_top_%.lib)
HANDOFF_TILE_LIBS := $(HANDOFF_TILE)/che_tile_ss.lib $(HANDOFF_TILE)/che_tile_ff.lib
HANDOFF_STA = sta -no_init -no_splash -threads $(THREADS) -exit

HANDOFF_FILES := $(HANDOFF_TILE)/che_tile.lef $(HANDOFF_TILE_LIBS) $(HANDOFF_TILE)/che_tile.v $(HANDOFF_TILE)/che_tile.spef \
  $(HANDOFF_TOP)/che_top.gds $(HANDOFF_TOP)/che_top.lef $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP)/che_top.v $(HANDOFF_TOP)/che_top.spef \
  $(HANDOFF_CASES:%=$(HANDOFF_TOP)/che_top_%.sdc)
HANDOFF_READBACK := $(patsubst %,$(HANDOFF)/readback/%.txt,che_tile.lef che_top.lef $(notdir $(HANDOFF_TILE_LIBS) $(HANDOFF_TOP_LIBS)))

# The layouts are brought up to date first, and each view is then made from them. Each input
# is stood for by a stamp that takes its time, so that a newer layout remakes the views.
HANDOFF_INPUTS = $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/6_final.def \
  $(TILE_VIEWS)/che_tile.lef $(TILE_VIEWS)/che_tile_ss.lib $(TILE_VIEWS)/che_tile_ff.lib \
  $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_LAYOUT)/6_final.def $(HANDOFF_LAYOUT)/6_final.v $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_LAYOUT)/6_final.spef
input = $(HANDOFF)/inputs/$(subst /,_,$(1))

.PHONY: handoff handoff-views test-handoff-checks
handoff:
	$(MAKE) --no-print-directory gds-tile views-tile gds-top timing-final-top
	$(MAKE) --no-print-directory eco1-sources eco1-layout eco2-sources synth-eco2 eco2-layout eco2-gds eco2-timing
	mkdir -p $(HANDOFF)/inputs
	for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "no $$file to make the views from"; exit 1; }; \
	  stamp=$(HANDOFF)/inputs/$$(echo $$file | tr / _); \
	  if [ ! -e $$stamp ] || [ $$file -nt $$stamp ] || [ $$file -ot $$stamp ]; then touch -r $$file $$stamp; fi; \
	done
	for file in $(TILE_VIEWS)/che_tile.lef $(TILE_VIEWS)/che_tile_ss.lib $(TILE_VIEWS)/che_tile_ff.lib; do \
	  if [ $$file -nt $(TOP)/6_final.odb ]; then echo "note: $$file is newer than the routed top, which was built with an earlier view"; fi; \
	done > $(HANDOFF)/inputs/notes.txt
	$(MAKE) --no-print-directory handoff-views
	@cat $(HANDOFF)/inputs/notes.txt $(HANDOFF_READBACK)
	@cat $(HANDOFF)/port_timing.txt

handoff-views: $(HANDOFF_FILES) $(HANDOFF_READBACK) $(HANDOFF)/port_timing.txt

# tile: the views that the top was built with, its netlist and parasitics
$(HANDOFF_TILE)/che_tile.lef $(HANDOFF_TILE_LIBS): $(HANDOFF_TILE)/%: $(call input,$(TILE_VIEWS)/%)
	mkdir -p $(dir $@)
	cp $(TILE_VIEWS)/$* $@

$(HANDOFF_TILE)/che_tile.v: $(call input,$(TILE)/6_final.v)
	mkdir -p $(dir $@)
	cp $(TILE)/6_final.v $@

$(HANDOFF_TILE)/che_tile.spef: $(call input,$(TILE)/6_final.spef)
	mkdir -p $(dir $@)
	cp $(TILE)/6_final.spef $@

# top: layout, netlist and parasitics as routed; one set of extraction rules serves both corners
$(HANDOFF_TOP)/che_top.gds: $(call input,$(HANDOFF_LAYOUT)/6_final.gds)
	mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/6_final.gds $@

$(HANDOFF_TOP)/che_top.v: $(call input,$(HANDOFF_LAYOUT)/6_final.v)
	mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/6_final.v $@

$(HANDOFF_TOP)/che_top.spef: $(call input,$(HANDOFF_LAYOUT)/6_final.spef)
	mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/6_final.spef $@

# top: abstract and timing models, one mode and one corner a session
HANDOFF_MODEL_INPUTS = $(call input,$(HANDOFF_LAYOUT)/6_final.odb) $(call input,$(HANDOFF_LAYOUT)/6_final.spef) \
  $(call input,$(TILE_VIEWS)/che_tile_ss.lib) $(call input,$(TILE_VIEWS)/che_tile_ff.lib) flow/handoff/model.tcl $(TOP_SDC)

$(HANDOFF_TOP)/reports/che_top_abstract.lef $(HANDOFF_TOP_LIBS): export TOP_BUILD = $(HANDOFF_LAYOUT)
$(HANDOFF)/port_timing/che_top_%: export TOP_BUILD = $(HANDOFF_LAYOUT)
$(HANDOFF_TOP)/che_top_%.sdc: export TOP_BUILD = $(HANDOFF_LAYOUT)
$(HANDOFF_TOP)/reports/che_top_abstract.lef $(HANDOFF_TOP)/che_top_func_ss.lib: export MODE = func
$(HANDOFF_TOP)/reports/che_top_abstract.lef $(HANDOFF_TOP)/che_top_func_ss.lib: export CORNER = ss
$(HANDOFF_TOP)/reports/che_top_abstract.lef $(HANDOFF_TOP)/che_top_func_ss.lib &: $(HANDOFF_MODEL_INPUTS)
	$(call layout,flow/handoff/model.tcl,$(HANDOFF)/logs/model_func_ss.log)

$(HANDOFF_TOP)/che_top_%.lib: export MODE = $(word 1,$(subst _, ,$*))
$(HANDOFF_TOP)/che_top_%.lib: export CORNER = $(word 2,$(subst _, ,$*))
$(filter-out %_func_ss.lib,$(HANDOFF_TOP_LIBS)): $(HANDOFF_TOP)/che_top_%.lib: $(HANDOFF_MODEL_INPUTS)
	$(call layout,flow/handoff/model.tcl,$(HANDOFF)/logs/model_$*.log)

# the M9 straps alone as the supply pins
$(HANDOFF_TOP)/che_top.lef: $(HANDOFF_TOP)/reports/che_top_abstract.lef flow/handoff/supply_pins.py
	python3 flow/handoff/supply_pins.py $< $@ M9

# a copy of each block in a netlist of its own, for the read-back and the port timing
$(HANDOFF)/readback/che_tile_wrapper.v: $(HANDOFF_TILE)/che_tile.v flow/handoff/wrapper.py
	mkdir -p $(dir $@)
	python3 flow/handoff/wrapper.py $< che_tile $@

$(HANDOFF)/readback/che_top_wrapper.v: $(HANDOFF_TOP)/che_top.v flow/handoff/wrapper.py
	mkdir -p $(dir $@)
	python3 flow/handoff/wrapper.py $< che_top $@

# every Liberty read back in the timer, every abstract in the placer; a failed read fails the target
# readback_liberty DESIGN LIB
define readback_liberty
	mkdir -p $(HANDOFF)/readback $(HANDOFF)/logs
	LIB=$(2) DESIGN=$(1) WRAPPER=$(HANDOFF)/readback/$(1)_wrapper.v REPORT=$(HANDOFF)/readback/$(notdir $(2)).rpt \
	  $(HANDOFF_STA) flow/handoff/read_liberty.tcl > $(HANDOFF)/logs/readback_$(notdir $(2)).log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/readback_$(notdir $(2)).log; false)
	grep -E '^(PASS|note|$(notdir $(2)):)' $(HANDOFF)/logs/readback_$(notdir $(2)).log > $@
endef

# readback_lef DESIGN LEF DEF SUPPLY_LAYER
define readback_lef
	mkdir -p $(HANDOFF)/readback $(HANDOFF)/logs
	LEF=$(2) DESIGN=$(1) WRAPPER=$(HANDOFF)/readback/$(1)_wrapper.v SUPPLY_LAYER=$(4) REPORT=$(HANDOFF)/readback/$(notdir $(2)).floorplan \
	  SIZE="$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(3))" \
	  $(OPENROAD) flow/handoff/read_lef.tcl > $(HANDOFF)/logs/readback_$(notdir $(2)).log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/readback_$(notdir $(2)).log; false)
	grep -E '^(PASS|note|$(notdir $(2)):)' $(HANDOFF)/logs/readback_$(notdir $(2)).log > $@
endef

$(HANDOFF)/readback/che_tile_%.lib.txt: $(HANDOFF_TILE)/che_tile_%.lib $(HANDOFF)/readback/che_tile_wrapper.v flow/handoff/read_liberty.tcl
	$(call readback_liberty,che_tile,$<)

$(HANDOFF)/readback/che_top_%.lib.txt: $(HANDOFF_TOP)/che_top_%.lib $(HANDOFF)/readback/che_top_wrapper.v flow/handoff/read_liberty.tcl
	$(call readback_liberty,che_top,$<)

$(HANDOFF)/readback/che_tile.lef.txt: $(HANDOFF_TILE)/che_tile.lef $(HANDOFF)/readback/che_tile_wrapper.v flow/handoff/read_lef.tcl \
    $(call input,$(TILE)/6_final.def)
	$(call readback_lef,che_tile,$<,$(TILE)/6_final.def,M5)

$(HANDOFF)/readback/che_top.lef.txt: $(HANDOFF_TOP)/che_top.lef $(HANDOFF)/readback/che_top_wrapper.v flow/handoff/read_lef.tcl \
    $(call input,$(HANDOFF_LAYOUT)/6_final.def)
	$(call readback_lef,che_top,$<,$(HANDOFF_LAYOUT)/6_final.def,M9)

# port timing from the routed layouts and from the models under the same constraints; the layout's
# session of the top also writes the constraints of its mode as the timer resolved them at that corner
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(basename $(basename $(word 2,$(subst _, ,$(1)))))

$(HANDOFF)/port_timing/che_top_%: export DESIGN = che_top
$(HANDOFF)/port_timing/che_top_%: export MODE = $(call handoff_mode,$*)
$(HANDOFF)/port_timing/che_top_%: export CORNER = $(call handoff_corner,$*)
$(HANDOFF)/port_timing/%.layout.tsv: export VIEW = layout
$(HANDOFF)/port_timing/%.model.tsv: export VIEW = model
$(HANDOFF_TOP)/che_top_%.sdc: export DESIGN = che_top
$(HANDOFF_TOP)/che_top_%.sdc: export MODE = $(call handoff_mode,$*)
$(HANDOFF_TOP)/che_top_%.sdc: export CORNER = $(call handoff_corner,$*)
$(HANDOFF_TOP)/che_top_%.sdc: export VIEW = layout

$(HANDOFF)/port_timing/che_top_%.layout.tsv $(HANDOFF_TOP)/che_top_%.sdc: $(call input,$(HANDOFF_LAYOUT)/6_final.v) $(call input,$(HANDOFF_LAYOUT)/6_final.spef) \
    $(call input,$(TILE_VIEWS)/che_tile_ss.lib) $(call input,$(TILE_VIEWS)/che_tile_ff.lib) flow/handoff/port_timing.tcl $(TOP_SDC)
	$(call layout,flow/handoff/port_timing.tcl,$(HANDOFF)/port_timing/che_top_$*.layout.log)

$(HANDOFF)/port_timing/che_top_%.model.tsv: $(HANDOFF_TOP)/che_top_%.lib $(HANDOFF)/readback/che_top_wrapper.v flow/handoff/port_timing.tcl
	$(call layout,flow/handoff/port_timing.tcl,$(HANDOFF)/port_timing/che_top_$*.model.log)

$(HANDOFF)/port_timing/che_tile_func_%: export DESIGN = che_tile
$(HANDOFF)/port_timing/che_tile_func_%: export MODE = func
$(HANDOFF)/port_timing/che_tile_func_%: export CORNER = $(basename $(basename $*))

$(HANDOFF)/port_timing/che_tile_func_%.layout.tsv: $(call input,$(TILE)/6_final.v) $(call input,$(TILE)/6_final.spef) \
    flow/handoff/port_timing.tcl constraints/che_tile_func.sdc
	$(call layout,flow/handoff/port_timing.tcl,$(HANDOFF)/port_timing/che_tile_func_$*.layout.log)

$(HANDOFF)/port_timing/che_tile_func_%.model.tsv: $(HANDOFF_TILE)/che_tile_%.lib $(HANDOFF)/readback/che_tile_wrapper.v flow/handoff/port_timing.tcl
	$(call layout,flow/handoff/port_timing.tcl,$(HANDOFF)/port_timing/che_tile_func_$*.model.log)

HANDOFF_COMPARED := $(HANDOFF_CASES:%=che_top_%) che_tile_func_ss che_tile_func_ff
$(HANDOFF)/port_timing.txt: flow/handoff/port_timing.py \
    $(foreach case,$(HANDOFF_COMPARED),$(HANDOFF)/port_timing/$(case).layout.tsv $(HANDOFF)/port_timing/$(case).model.tsv)
	python3 flow/handoff/port_timing.py $@ $(addprefix $(HANDOFF)/port_timing/,$(HANDOFF_COMPARED))

# each read-back fails on its bad case
test-handoff-checks:
	mkdir -p $(HANDOFF)/tests
	python3 flow/handoff/wrapper.py tests/cases/handoff_block.v che_block $(HANDOFF)/tests/che_block_wrapper.v
	for lib in handoff_no_arcs handoff_truncated; do \
	  LIB=tests/cases/$$lib.lib DESIGN=che_block WRAPPER=$(HANDOFF)/tests/che_block_wrapper.v REPORT=$(HANDOFF)/tests/$$lib.rpt \
	    $(HANDOFF_STA) flow/handoff/read_liberty.tcl > $(HANDOFF)/tests/$$lib.log 2>&1 && { echo "read-back passed $$lib.lib"; exit 1; }; \
	  grep '^FAIL' $(HANDOFF)/tests/$$lib.log || { echo "read-back broke on $$lib.lib"; exit 1; }; \
	done
	for lef in handoff_no_supply handoff_supply_off_layer; do \
	  LEF=tests/cases/$$lef.lef DESIGN=che_block WRAPPER=$(HANDOFF)/tests/che_block_wrapper.v SUPPLY_LAYER=M5 SIZE="10.8 10.8" \
	    REPORT=$(HANDOFF)/tests/$$lef $(OPENROAD) flow/handoff/read_lef.tcl > $(HANDOFF)/tests/$$lef.log 2>&1 \
	    && { echo "read-back passed $$lef.lef"; exit 1; }; \
	  grep '^FAIL' $(HANDOFF)/tests/$$lef.log || { echo "read-back broke on $$lef.lef"; exit 1; }; \
	done
