# thread count for every tool
THREADS ?= 4

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES[,EXTRA_LIBS])
SYNTH := gatesyn
define synthesize
	mkdir -p $(2)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) "$(strip $(5))" $(4) > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; false)
endef

# place and route: $(call layout,SCRIPT,LOG)
PNR := laypnr
define layout
	mkdir -p $(dir $(2))
	$(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); false)
endef

# a constraint that names nothing, as the layout log words it
PNR_UNMATCHED := 'STA-[0-9]+\] .*(not found|does nothing)'

# equivalence of a netlist with the rtl, held in functional mode with the scan ports taken off:
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES,LIBS,REMOVED_PORTS,HELD_INPUTS)
# the checker refuses links and inputs in its own folder, so it runs in the real folder with the inputs below it.
EQCHECK := eqcheck
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(6)) $(addprefix --remove-port ,$(7)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.found $(5) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	python3 tools/remove_ports.py $(3) $(2)/in/net.v $(7)
	cp -r $(4) $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(6)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {$(8)}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; false)
	grep -h "Verdict" $(2)/eqcheck.log
endef
comma := ,

# simulation
SIM := poppy

# simulation of a bench in four states: $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
# a run passes when the simulator exits 0 and the bench's last word is BENCH PASS
define simulate
	mkdir -p $(dir $(3)) $(SIM_DIR)/cache
	$(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
	  --cache $(SIM_DIR)/cache $(4) --seed 1 > $(3) 2>&1 || (tail -30 $(3); false)
	grep -v '^-' $(3) | tail -1 | grep -q '^BENCH PASS' || (tail -30 $(3); false)
endef
