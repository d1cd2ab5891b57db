THREADS ?= 8
BUILD_DIR ?= build/nvc
FLOW_WORK = $(BUILD_DIR)/flow
STAMPS = $(BUILD_DIR)/stamps
RESULTS = $(FLOW_WORK)/results/asap7/nvc/base
EQUIVALENCE_SECONDS ?= 1800

include tools/tools.mk

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC = constraints/nvc_func.sdc
MODE_SDCS = constraints/nvc_func.sdc constraints/nvc_shift.sdc

SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/nvc.v
PLACED = $(BUILD_DIR)/placed
FINAL = $(BUILD_DIR)/final

FLOW_SETTINGS = flow/config.mk $(FLOW_SDC) tools/tools.mk =$(TOOL_VERSIONS) =$(THREADS)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/post_floorplan.tcl flow/scan_swap.tcl tools/scan_clock_gates.tcl
GLOBAL_PLACE_INPUTS = flow/scan_stitch.tcl
CTS_INPUTS = flow/post_cts.tcl flow/cts_sram_clock.tcl

.PHONY: all ci picture mutants model-tests synth place ci-flow ci-checks ci-checks-bad-case floorplan-bad-case equivalence early bench route gds signoff clean FORCE

all: place

# synthesis
$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	@scripts/stamp.sh $@ $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) =$(TOOL_VERSIONS) =$(THREADS)

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES))
	@grep -h "FLOW-040\|^cells\|^registers\|^worst" $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/synth_results.txt

synth: $(NETLIST)

# floorplan, with the scan swap
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@scripts/stamp.sh $@ $(NETLIST) $(FLOORPLAN_INPUTS) $(FLOW_SETTINGS)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	rm -rf $(FLOW_WORK)
	$(call layout_flow,do-yosys do-1_synth do-floorplan)
	touch $@

# global placement, with scan stitching
$(STAMPS)/global_place.sha: FORCE
	@scripts/stamp.sh $@ $(GLOBAL_PLACE_INPUTS) $(FLOW_SETTINGS)

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/global_place.sha
	$(call layout_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	mkdir -p $(PLACED)
	NVC_ODB=$(RESULTS)/3_3_place_gp.odb NVC_OUT=$(PLACED) \
	  $(call layout_script,scripts/export_placed.tcl,$(PLACED)/export.log) || { tail -30 $(PLACED)/export.log; exit 1; }
	touch $@

# detailed placement
$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(call layout_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $@

place: $(STAMPS)/place.done

# checks on the global placement
# $(1) constraints, $(2) 1 to hold every endpoint constrained, $(3) log name, $(4) environment
ci_check = ( $(4) NVC_ODB=$(RESULTS)/3_3_place_gp.odb NVC_CHECK_SDC=$(1) NVC_CHECK_ENDPOINTS=$(2) NVC_CHECK_MODE=$(3) \
  NVC_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(call layout_script,scripts/ci_checks.tcl,$(PLACED)/ci_checks_$(3).log); \
  status=$$?; grep "^ci check\|^  \|^Error" $(PLACED)/ci_checks_$(3).log; exit $$status )

ci-checks: $(STAMPS)/global_place.done
	@$(call ci_check,$(FLOW_SDC),1,flow,NVC_SCAN_EN_FREE=1)
	@$(call ci_check,constraints/nvc_func.sdc,1,func,)
	@$(call ci_check,constraints/nvc_shift.sdc,0,shift,)
	@NVC_ODB=$(RESULTS)/3_3_place_gp.odb $(call layout_script,scripts/check_floorplan.tcl,$(PLACED)/check_floorplan.log); \
	  status=$$?; grep "^PASS\|^FAIL\|^Error" $(PLACED)/check_floorplan.log; exit $$status

# The checks must fail on constraints that name a port the design lacks.
ci-checks-bad-case: $(STAMPS)/global_place.done
	@if $(call ci_check,tests/cases/sdc_unknown_port.sdc,1,bad_case,) ; then \
	  echo "ci checks passed a constraint file that names a missing port" >&2; exit 1; \
	else \
	  echo "ci checks failed on the bad case, as they must"; \
	fi

# The floorplan check must fail on a copy with one bank half a track off.
floorplan-bad-case: $(STAMPS)/global_place.done
	NVC_ODB=$(RESULTS)/3_3_place_gp.odb NVC_OFFTRACK=$(PLACED)/offtrack.odb \
	  $(call layout_script,tests/cases/floorplan_offtrack.tcl,$(PLACED)/offtrack.log) || { tail -30 $(PLACED)/offtrack.log; exit 1; }
	@if NVC_ODB=$(PLACED)/offtrack.odb $(call layout_script,scripts/check_floorplan.tcl,$(PLACED)/check_offtrack.log); then \
	  echo "the floorplan check passed a bank that is off track" >&2; exit 1; \
	else \
	  grep "^FAIL" $(PLACED)/check_offtrack.log; \
	  echo "the floorplan check failed on the bad case, as it must"; \
	fi

ci-flow: ci-checks

equivalence: $(STAMPS)/global_place.done
	$(call equivalence,$(BUILD_DIR)/equivalence,$(PLACED)/nvc_no_scan_out.v,$(RTL_FILES),$(SYNTH_DIR)/hints)

early: $(STAMPS)/global_place.done
	signoff run signoff/nvc.toml --early $(PLACED)/nvc.def --out build/signoff/nvc.early

# testbench, design rules and mutants on the RTL
bench:
	signoff run signoff/nvc.toml --only lock,design,bench --out build/signoff/nvc.bench

mutants:
	signoff run signoff/nvc.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/nvc.mutants

model-tests:
	OPENBLAS_NUM_THREADS=1 python3 tests/model/test_model.py

# everything CI runs
ci: model-tests mutants ci-flow ci-checks-bad-case floorplan-bad-case equivalence early

# clock tree, routing and the final views
$(STAMPS)/cts.sha: FORCE
	@scripts/stamp.sh $@ $(CTS_INPUTS) $(MODE_SDCS) $(FLOW_SETTINGS)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(call layout_flow,do-cts)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/cts.done
	$(call layout_flow,do-route)
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/route.done
	$(call layout_flow,do-finish)
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(FINAL)/
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/finish.done
	$(call layout_flow,do-gds)
	cp $(RESULTS)/6_final.gds $(FINAL)/
	touch $@

# layout picture for the documents
picture: $(STAMPS)/gds.done
	NVC_DEF=$(FINAL)/6_final.def NVC_PICTURE=$(abspath doc/nvc_layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1 || { tail -20 $(FINAL)/picture.log; exit 1; }

route: $(STAMPS)/route.done

gds: $(STAMPS)/gds.done

signoff: $(STAMPS)/gds.done
	signoff run signoff/nvc.toml

clean:
	rm -rf $(BUILD_DIR)
