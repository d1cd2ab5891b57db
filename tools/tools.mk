empty =
space = $(empty) $(empty)
comma = ,

GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= $(shell command -v poppy)
EQCHECK ?= $(shell command -v eqcheck)

TOOL_VERSIONS := $(subst $(space),_,$(shell $(GATESYN) --version | head -1; $(LAYPNR) --version | head -1; $(EQCHECK) --version | head -1))

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32,$(ASAP7_LIBS)/$(macro).lib)

# synthesis: $(1) output folder, $(2) constraints, $(3) sources
synthesize = NVC_SCAN_EN_FREE=1 $(GATESYN) tools/synth.tcl $(abspath $(1)) $(abspath $(2)) $(THREADS) $(abspath $(3)) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# the size and the clock estimate of a synthesis run: $(1) its output folder
synthesis_summary = grep -h "FLOW-040\|^cells\|^registers\|^worst" $(1)/synth.log $(1)/synth_results.txt

# layout flow: $(1) the flow's targets
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) NVC_BUILD=$(abspath $(BUILD_DIR)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(1)

# a script in the layout tool on a saved database: $(1) script, $(2) log
layout_script = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# simulation: $(1) file list, $(2) top, $(3) further options
simulate = $(POPPY) sim -f $(1) --top $(2) $(3)

# equivalence of a layout netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down. Scan outputs go from both sides, and scan_en is held low.
# $(1) folder, $(2) netlist without scan outputs, $(3) sources, $(4) synthesis hints
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(4) $(1)/in/hints
	$(GATESYN) ref --top nvc $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'nvc'" \
	  "verilog_design2_top: 'nvc'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_SECONDS)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" \
	  > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# the four programs of the flow must be installed
tool-check:
	@test -x "$(GATESYN)" -a -x "$(LAYPNR)" -a -x "$(POPPY)" -a -x "$(EQCHECK)" || { echo "a program of the flow is not installed" >&2; exit 1; }
