THREADS ?= 8

# layout variant: 1g25 is release 1.4's 1.5:1 die, sq the square derivative; each builds in its own folder
VARIANT ?= 1g25
VARIANTS = 1g25 sq
BUILD_NAME_1g25 = nvc
BUILD_NAME_sq = nvc_sq
export NVC_VARIANT := $(VARIANT)
export NVC_VARIANT_TCL := $(abspath flow/variants/$(VARIANT).tcl)
BUILD_DIR ?= build/$(BUILD_NAME_$(VARIANT))
SIGNOFF_CONFIG = signoff/nvc_$(VARIANT).toml
FLOW_WORK = $(BUILD_DIR)/flow
STAMPS = $(BUILD_DIR)/stamps
RESULTS = $(FLOW_WORK)/results/asap7/nvc/base
EQUIVALENCE_SECONDS ?= 1800

include tools/tools.mk
include tools/checks.mk
include tools/handoff.mk
include tools/spare_map.mk
include scripts/release_1_3.mk
include scripts/trace.mk
include scripts/port_groups.mk
include scripts/floorplan_cases.mk
include scripts/delivered.mk
include scripts/staged_write_proof.mk
include scripts/commands.mk
include scripts/port_branch.mk

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC = constraints/nvc_func.sdc
MODE_SDCS = constraints/nvc_func.sdc constraints/nvc_shift.sdc

SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/nvc.v
PLACED = $(BUILD_DIR)/placed
FINAL = $(BUILD_DIR)/final

FLOW_SETTINGS = flow/config.mk flow/variants/$(VARIANT).tcl $(FLOW_SDC) tools/tools.mk =$(TOOL_VERSIONS) =$(THREADS)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/post_floorplan.tcl flow/scan_swap.tcl tools/scan_clock_gates.tcl flow/register_port_region.tcl
GLOBAL_PLACE_INPUTS = flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_INPUTS = flow/post_cts.tcl flow/cts_sram_clock.tcl flow/clock_leaves.tcl flow/register_port_clock.tcl flow/scan_order.tcl flow/clock_edges.tcl

.PHONY: all ci picture mutants model-tests synth place ci-flow ci-checks ci-checks-bad-case floorplan-bad-case equivalence early bench route gds signoff clean FORCE
.PHONY: handoff handoff-bad-case
.PHONY: own-checks own-bad-cases scan-shift scan-shift-bad-case reset-x reset-x-bad-case reset-random reset-random-bad-case vt-share vt-share-bad-case fetch-latency fetch-latency-bad-case idle-ratio idle-ratio-bad-case idle-ratio-windows clock-slew clock-slew-bad-case

all: place

# synthesis
$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	@scripts/stamp.sh $@ $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) =$(TOOL_VERSIONS) =$(THREADS)

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES))
	@$(call synthesis_summary,$(SYNTH_DIR))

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

# placed timing by class of path, setup at SS and hold at FF, ideal clocks and the placement's wires
.PHONY: placed-timing
placed-timing: $(STAMPS)/place.done
	@mkdir -p $(BUILD_DIR)/placed_timing
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NVC_ODB=$(RESULTS)/3_place.odb NVC_LIBS="$$( [ $$corner = SS ] && echo $(SLOW_CELL_LIBS) || echo $(FAST_CELL_LIBS)) $(MACRO_LIBS)" \
	    NVC_SDC=constraints/nvc_func.sdc NVC_CORNER=$$corner NVC_OUT=$(BUILD_DIR)/placed_timing/$$corner.txt \
	    $(call layout_script,scripts/placed_timing.tcl,$(BUILD_DIR)/placed_timing/$$corner.log) || { tail -20 $(BUILD_DIR)/placed_timing/$$corner.log; exit 1; }; \
	  grep "^CLASS\|^BANK" $(BUILD_DIR)/placed_timing/$$corner.txt | sed "s/^/$$corner /"; \
	done

# checks on the global placement
# $(1) constraints, $(2) 1 to hold every endpoint constrained, $(3) log name, $(4) environment
ci_check = ( $(4) NVC_ODB=$(RESULTS)/3_3_place_gp.odb NVC_CHECK_SDC=$(1) NVC_CHECK_ENDPOINTS=$(2) NVC_CHECK_MODE=$(3) \
  NVC_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(call layout_script,scripts/ci_checks.tcl,$(PLACED)/ci_checks_$(3).log); \
  status=$$?; grep "^ci check\|^  \|^Error" $(PLACED)/ci_checks_$(3).log; exit $$status )

ci-checks: $(STAMPS)/global_place.done
	@$(call ci_check,$(FLOW_SDC),1,flow,NVC_SCAN_EN_FREE=1)
	@$(call ci_check,constraints/nvc_func.sdc,1,func,)
	@$(call ci_check,constraints/nvc_shift.sdc,1,shift,)
	@NVC_ODB=$(RESULTS)/3_3_place_gp.odb $(call layout_script,scripts/check_floorplan.tcl,$(PLACED)/check_floorplan.log); \
	  status=$$?; grep "^PASS\|^FAIL\|^Error" $(PLACED)/check_floorplan.log; exit $$status

# The checks must fail on constraints that name a port the design lacks.
ci-checks-bad-case: $(STAMPS)/global_place.done
	@if $(call ci_check,tests/cases/sdc_unknown_port.sdc,1,bad_case,) ; then \
	  echo "ci checks passed a constraint file that names a missing port" >&2; exit 1; \
	else \
	  echo "ci checks failed on the bad case, as they must"; \
	fi

ci-flow: ci-checks

equivalence: $(STAMPS)/global_place.done
	$(call equivalence,$(BUILD_DIR)/equivalence,$(PLACED)/nvc_no_scan_out.v,$(RTL_FILES),$(SYNTH_DIR)/hints)

early: $(STAMPS)/global_place.done
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)/nvc.def --out build/signoff/nvc_$(VARIANT).early

# testbench, design rules and mutants on the RTL
bench:
	signoff run signoff/nvc_1g25.toml --only lock,design,bench --out build/signoff/nvc_1g25.bench

mutants:
	signoff run signoff/nvc_1g25.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/nvc_1g25.mutants

model-tests:
	OPENBLAS_NUM_THREADS=1 python3 tests/model/test_model.py

# everything CI runs
ci: model-tests mutants trace-compare trace-compare-bad-case
	for variant in $(VARIANTS); do $(MAKE) --no-print-directory VARIANT=$$variant ci-layout || exit 1; done

.PHONY: ci-layout
ci-layout: ci-flow ci-checks-bad-case floorplan-bad-case equivalence early

# clock tree, routing and the final views
$(STAMPS)/cts.sha: FORCE
	@scripts/stamp.sh $@ $(CTS_INPUTS) $(MODE_SDCS) $(FLOW_SETTINGS)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(call layout_flow,do-cts)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/cts.done
	$(call layout_flow,do-route)
	touch $@

# threshold voltage recovery on the routed database
# Logic cells with setup slack to spare move to a higher threshold voltage, and cells on paths below the target
# move to a lower one. Flavours share their footprints and pins, so no wire changes. The targets are the flow's
# extraction at the slow corner, which read within about 1.5 ps of sign-off's either way (runs r18 and r19): a
# few ps over the grade's zero, and 3 ps over the register port's +35 ps.
# Where the variant judges the ports against the delivered figures, the targets are 15 ps for the other ports,
# 38 ps for the register port's inputs, and 27 ps for its read data, which sign-off's reference gives
# reconvergence credit: 15 to 18 ps in runs r37 and r38, but 11.2 ps on the reset synchronizer's path into
# reg_ack in run r47d, which the target of 20 ps left at +30.5 ps.
RECOVERY_SETUP_TARGET = 5
RECOVERY_REGISTER_PORT_TARGET = 38
RECOVERY_DELIVERED_TARGETS = 15 38 27
$(STAMPS)/recovery.sha: FORCE
	@scripts/stamp.sh $@ flow/vt_recovery.tcl scripts/delivered_arrival.tcl constraints/nvc_func.sdc =$(RECOVERY_SETUP_TARGET) =$(RECOVERY_REGISTER_PORT_TARGET) "=$(RECOVERY_DELIVERED_TARGETS)" $(FLOW_SETTINGS)

$(STAMPS)/recovery.done: $(STAMPS)/route.done $(STAMPS)/recovery.sha
	NVC_ODB=$(RESULTS)/5_3_fillcell.odb NVC_OUT=$(RESULTS)/5_4_recovery.odb NVC_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	  NVC_SDC=constraints/nvc_func.sdc NVC_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  NVC_SETUP_TARGET=$(RECOVERY_SETUP_TARGET) NVC_REGISTER_PORT_TARGET=$(RECOVERY_REGISTER_PORT_TARGET) \
	  NVC_DELIVERED_TCL=scripts/delivered_arrival.tcl NVC_DELIVERED_TARGETS="$(RECOVERY_DELIVERED_TARGETS)" $(call layout_script,flow/vt_recovery.tcl,$(BUILD_DIR)/recovery.log) || \
	  { tail -30 $(BUILD_DIR)/recovery.log; exit 1; }
	@grep "^threshold recovery\|^FAIL" $(BUILD_DIR)/recovery.log
	touch $@

# hold ECO on the recovered database
# Cells that the recovery made faster take hold slack from the paths that they start, and the flow's repair
# aims at its own estimate, so endpoints under the target at FF or TT by this extraction get a delay cell at their
# pin, in front of the last gate on their path whose setup slack at SS allows it. Only the touched nets are routed
# again. Paths from the register port's inputs aim at 10 ps: they earn no reconvergence credit, and each ps of hold
# delay there costs about 2 ps of the port's setup. Their hold counts from the earliest register that sign-off may
# take as the ports' reference, any within 0.25 ps of the mean midpoint.
HOLD_ECO_TARGET = 14
HOLD_ECO_PORT_TARGET = 10
HOLD_ECO_REFERENCE_WINDOW = 0.25
HOLD_ECO = $(BUILD_DIR)/hold_eco
$(STAMPS)/hold_eco.sha: FORCE
	@scripts/stamp.sh $@ flow/hold_eco.tcl flow/port_reference.tcl scripts/delivered_arrival.tcl constraints/nvc_func.sdc =$(HOLD_ECO_TARGET) =$(HOLD_ECO_PORT_TARGET) =$(HOLD_ECO_REFERENCE_WINDOW) =$(RECOVERY_REGISTER_PORT_TARGET) $(FLOW_SETTINGS)

# the mean early and late arrival at SS, one corner a session, which the ECO counts setup at the ports from
hold_eco_delivered = NVC_ODB=$(RESULTS)/5_4_recovery.odb NVC_SPEF=$(RESULTS)/5_4_recovery.odb.spef NVC_SDC=constraints/nvc_func.sdc \
  NVC_LIBS="$(2) $(MACRO_LIBS)" NVC_CORNER=$(1) NVC_OUT=$(HOLD_ECO)/delivered_$(1).txt \
  $(call layout_script,scripts/delivered_arrival.tcl,$(HOLD_ECO)/delivered_$(1).log) || { tail -20 $(HOLD_ECO)/delivered_$(1).log; exit 1; }

# the earliest and latest arrival among the registers that sign-off may count the ports from, at TT and FF, one
# corner a session, which the ECO counts hold at the ports from
hold_eco_reference = NVC_ODB=$(RESULTS)/5_4_recovery.odb NVC_SPEF=$(RESULTS)/5_4_recovery.odb.spef NVC_SDC=constraints/nvc_func.sdc \
  NVC_LIBS="$(2) $(MACRO_LIBS)" NVC_CORNER=$(1) NVC_REFERENCE_WINDOW=$(HOLD_ECO_REFERENCE_WINDOW) NVC_OUT=$(HOLD_ECO)/reference_$(1).txt \
  $(call layout_script,flow/port_reference.tcl,$(HOLD_ECO)/reference_$(1).log) || { tail -20 $(HOLD_ECO)/reference_$(1).log; exit 1; }

$(STAMPS)/hold_eco.done: $(STAMPS)/recovery.done $(STAMPS)/hold_eco.sha
	rm -rf $(HOLD_ECO)
	mkdir -p $(HOLD_ECO)
	$(call hold_eco_delivered,SS,$(SLOW_CELL_LIBS))
	$(call hold_eco_reference,TT,$(TYPICAL_CELL_LIBS))
	$(call hold_eco_reference,FF,$(FAST_CELL_LIBS))
	@cat $(HOLD_ECO)/delivered_SS.txt $(HOLD_ECO)/reference_TT.txt $(HOLD_ECO)/reference_FF.txt
	NVC_ODB=$(RESULTS)/5_4_recovery.odb NVC_OUT=$(RESULTS)/5_route.odb NVC_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	  NVC_TYPICAL_LIBS="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" \
	  NVC_FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" NVC_SDC=constraints/nvc_func.sdc NVC_SPEF=$(RESULTS)/5_4_recovery.odb.spef \
	  NVC_DELIVERED_SLOW=$(HOLD_ECO)/delivered_SS.txt NVC_REFERENCE_TYPICAL=$(HOLD_ECO)/reference_TT.txt \
	  NVC_REFERENCE_FAST=$(HOLD_ECO)/reference_FF.txt \
	  NVC_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  NVC_HOLD_TARGET=$(HOLD_ECO_TARGET) NVC_HOLD_PORT_TARGET=$(HOLD_ECO_PORT_TARGET) NVC_REGISTER_PORT_RESERVE=$(RECOVERY_REGISTER_PORT_TARGET) $(call layout_script,flow/hold_eco.tcl,$(HOLD_ECO)/hold_eco.log) || \
	  { tail -30 $(HOLD_ECO)/hold_eco.log; exit 1; }
	@grep "^hold eco\|^FAIL" $(HOLD_ECO)/hold_eco.log | grep -v "^hold eco: left" | head -20
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/hold_eco.done
	$(call layout_flow,do-finish)
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(FINAL)/
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/finish.done
	$(call layout_flow,do-gds)
	cp $(RESULTS)/6_final.gds $(FINAL)/
	touch $@

# layout picture for the documents
LAYOUT_PICTURE_1g25 = doc/nvc_layout.png
LAYOUT_PICTURE_sq = doc/nvc_sq_layout.png
picture: $(FINAL)/6_final.def
	NVC_DEF=$(FINAL)/6_final.def NVC_PICTURE=$(abspath $(LAYOUT_PICTURE_$(VARIANT))) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1 || { tail -20 $(FINAL)/picture.log; exit 1; }

.PHONY: floorplan-picture power-table power-table-bad-case power-compare

# floorplan picture: macros, and the standard cells shaded by unit
# This target and the power table take the layout as it stands and never start the flow, whose stamps
# also record the thread count.
FLOORPLAN_PICTURE_1g25 = doc/nvc_floorplan.png
FLOORPLAN_PICTURE_sq = doc/nvc_sq_floorplan.png
FLOORPLAN_PICTURE ?= $(FLOORPLAN_PICTURE_$(VARIANT))

floorplan-picture: $(FINAL)/6_final.def
	python3 scripts/floorplan_picture.py $(FINAL)/6_final.def $(FLOORPLAN_PICTURE) $(CHECK_LEFS)

# power by corner and state over the windows of the idle-ratio check, one corner a session
# $(1) corner, $(2) cell libraries
POWER_ACTIVITY ?= $(OWN)/idle_ratio
POWER_RUN ?= $(BUILD_DIR)
POWER_SESSIONS = $(OWN)/power_table
power_session = NVC_ODB=$(RESULTS)/6_final.odb NVC_LIBS="$(2) $(MACRO_LIBS)" NVC_SDC=constraints/nvc_func.sdc \
  NVC_SCOPE=nvc_tb/dut NVC_WINDOWS="active $(POWER_ACTIVITY)/active_pins.saif idle $(POWER_ACTIVITY)/idle_pins.saif" \
  NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/$(1).spef,$(RESULTS)/6_final.spef) \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/window_power.tcl,$(POWER_SESSIONS)/$(1).log); \
  echo $$? > $(POWER_SESSIONS)/$(1).status

power-table: $(FINAL)/6_final.v
	@test $(words $(TYPICAL_CELL_LIBS)) -eq $(words $(SLOW_CELL_LIBS)) -a $(words $(FAST_CELL_LIBS)) -eq $(words $(SLOW_CELL_LIBS)) || \
	  { echo "FAIL power table: a corner lacks some of the cell libraries"; exit 1; }
	@python3 scripts/power_table.py activity $(POWER_ACTIVITY)
	@rm -rf $(POWER_SESSIONS)
	@mkdir -p $(POWER_SESSIONS)
	@date +%s > $(POWER_SESSIONS)/start
	@$(call power_session,SS,$(SLOW_CELL_LIBS))
	@$(call power_session,TT,$(TYPICAL_CELL_LIBS))
	@$(call power_session,FF,$(FAST_CELL_LIBS))
	@python3 scripts/power_table.py table $(POWER_ACTIVITY) $(POWER_SESSIONS) $(FINAL)/6_final.v "$(POWER_RUN)" $(OWN)/power_table.rst
	@echo "power table took $$(( $$(date +%s) - $$(cat $(POWER_SESSIONS)/start) )) s"

# The table must refuse a window whose run ended early, a session that did not finish and a session whose
# cells do not add up to the standard cells' total.
power-table-bad-case: $(FINAL)/6_final.v
	@rm -rf $(OWN)/power_table_bad
	@mkdir -p $(OWN)/power_table_bad/activity $(OWN)/power_table_bad/sessions
	@ln -s $(abspath $(POWER_ACTIVITY))/* $(OWN)/power_table_bad/activity/
	@rm $(OWN)/power_table_bad/activity/active.end
	@cp tests/cases/power_table_ended_early.end $(OWN)/power_table_bad/activity/active.end
	@$(call expect_failure,python3 scripts/power_table.py activity $(OWN)/power_table_bad/activity,$(OWN)/power_table_bad/activity.log,FAIL power table: the active run ended early)
	@for corner in SS TT FF; do \
	  cp tests/cases/power_table_cut_session.log $(OWN)/power_table_bad/sessions/$$corner.log; \
	  echo 0 > $(OWN)/power_table_bad/sessions/$$corner.status; \
	done
	@$(call expect_failure,python3 scripts/power_table.py table $(POWER_ACTIVITY) $(OWN)/power_table_bad/sessions $(FINAL)/6_final.v bad $(OWN)/power_table_bad/table.rst,$(OWN)/power_table_bad/sessions.log,FAIL power table: the power session .* did not finish)
	@for corner in SS TT FF; do \
	  cp tests/cases/power_table_parts_short.log $(OWN)/power_table_bad/sessions/$$corner.log; \
	done
	@$(call expect_failure,python3 scripts/power_table.py table $(POWER_ACTIVITY) $(OWN)/power_table_bad/sessions $(FINAL)/6_final.v bad $(OWN)/power_table_bad/table.rst,$(OWN)/power_table_bad/parts.log,FAIL power table: the parts' .* power adds up to)

# two power tables side by side, from the JSON records that POWER_BEFORE and POWER_AFTER name
power-compare:
	@python3 scripts/power_table.py compare $(POWER_BEFORE) $(POWER_AFTER)

# standard-cell leakage at SS in the idle window, from the power table, against release 1.1's
.PHONY: leakage leakage-bad-case
leakage: power-table
	@python3 scripts/check_leakage.py $(OWN)/power_table.json

# The check must fail on a copy of the table with the leakage doubled.
leakage-bad-case: power-table
	python3 tests/cases/leakage_doubled.py $(OWN)/power_table.json $(OWN)/power_table_doubled.json
	@$(call expect_failure,python3 scripts/check_leakage.py $(OWN)/power_table_doubled.json,$(OWN)/leakage_bad.log,^FAIL leakage: .* limit)

route: $(STAMPS)/route.done

gds: $(STAMPS)/gds.done

# own checks
# The specification's targets that sign-off does not measure, on the layout of $(BUILD_DIR).
# CHECK_DONE is the layout that the checks wait for; a caller that has built it already can leave it empty.
# RTL_DIR holds the sources that RTL_FILES name, which the bad cases copy and patch.
CHECK_DONE ?= $(STAMPS)/finish.done
RTL_DIR ?= rtl
OWN_CHECKS = scan-shift reset-x reset-random enable-checks enable-proofs staged-write-proof command-tests vt-share fetch-latency idle-ratio clock-slew spare-cells hold-fix insertion-delay leakage port-groups
OWN = $(BUILD_DIR)/own_checks
CHECK_SECONDS ?= 1800
MACROS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))
MACRO_MODELS = $(foreach macro,$(MACROS),macros/$(macro).v)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) \
  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
WORKLOAD_PLUSARGS = $(shell python3 -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=workload" in run))' $(DESIGN_JSON))

# Sign-off's parasitics and slack serve where its report names a DEF equal to this build's present one. Elsewhere
# the parasitics come from the flow's final report. $(1) sign-off's file, $(2) the file to take in its place
SIGNOFF_OUT ?= build/signoff/nvc_$(VARIANT)
signoff_file = $$(if python3 scripts/judged_layout.py $(SIGNOFF_OUT)/report.json $(FINAL)/6_final.def && [ -f $(1) ]; then echo $(1); else echo $(2); fi)

# a check must fail on its bad case, with a line that names the fault: $(1) command, $(2) log, $(3) expected text
expect_failure = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "the check passed its bad case" >&2; exit 1; fi; \
  cat $(2); grep -q "$(3)" $(2) || { echo "the check failed on its bad case for another reason" >&2; exit 1; }; \
  echo "the check failed on its bad case, as it must"

# A check that fails while signoff/pending lists it under its name and the variant's is open, not failed.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    if grep -q "^$$check-$(VARIANT) " signoff/pending 2>/dev/null; then echo "OPEN $$check on $(VARIANT): listed in signoff/pending"; else status=1; fi; \
	  fi; \
	  echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

own-bad-cases:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-bad-case || status=1; \
	done; \
	exit $$status

# scan shift through every chain of the final netlist, then the hand-off's scan chain description of the same
# netlist against what the shift showed: $(1) netlist, $(2) folder, $(3) a command that alters the description
scan_shift = rm -rf $(2) && mkdir -p $(2) && \
  python3 scripts/cell_models.py $(CELL_MODELS) $(2)/cells && \
  python3 scripts/check_scan_shift.py prepare $(1) $(2) $(CHECK_LEFS) && \
  printf '%s\n' $(1) $(2)/cells/cells_R.v $(2)/cells/cells_L.v $(2)/cells/cells_SL.v $(MACRO_MODELS) tb/nvc_scan_tb.sv > $(2)/files.f && \
  { timeout $(CHECK_SECONDS) $(call simulate_netlist,$(2)/files.f,nvc_scan_tb,-f $(2)/run.f) > $(2)/simulation.log 2>&1; \
    python3 scripts/check_scan_shift.py judge $(2) $(2)/simulation.log $$?; } && \
  python3 scripts/scan_chains.py $(1) $(2)/nvc_scan_chains $(CHECK_LEFS) && $(3) \
  python3 scripts/check_scan_shift.py compare $(2) $(2)/simulation.log $(2)/nvc_scan_chains

scan-shift: $(CHECK_DONE)
	@$(call scan_shift,$(FINAL)/6_final.v,$(OWN)/scan_shift)

scan-shift-bad-case: $(CHECK_DONE)
	@mkdir -p $(OWN)/scan_shift_bad
	python3 tests/cases/scan_chain_break.py $(FINAL)/6_final.v $(OWN)/scan_shift_bad/broken.v $(CHECK_LEFS)
	@$(call expect_failure,$(call scan_shift,$(OWN)/scan_shift_bad/broken.v,$(OWN)/scan_shift_bad/run),$(OWN)/scan_shift_bad/check.log,^chain 5: ends after)
	@$(call expect_failure,$(call scan_shift,$(FINAL)/6_final.v,$(OWN)/scan_shift_bad/description,python3 tests/cases/scan_chains_flip_parity.py \
	  $(OWN)/scan_shift_bad/description/nvc_scan_chains &&),$(OWN)/scan_shift_bad/description.log,^chain 7: the description gives)

# hold-fix cells of the final netlist: the repair's hold buffers, those whose path ends at a scan input, and the
# lockup latches of the scan chains
.PHONY: hold-fix hold-fix-bad-case insertion-delay insertion-delay-bad-case
hold-fix: $(CHECK_DONE)
	@python3 scripts/check_hold_fix.py $(FINAL)/6_final.v $(CHECK_LEFS)

# The check must fail on a copy of the netlist with a hold buffer in front of 101 more scan inputs.
hold-fix-bad-case: $(CHECK_DONE)
	@mkdir -p $(OWN)/hold_fix_bad
	python3 tests/cases/hold_fix_scan_padding.py $(FINAL)/6_final.v $(OWN)/hold_fix_bad/padded.v $(CHECK_LEFS)
	@$(call expect_failure,python3 scripts/check_hold_fix.py $(OWN)/hold_fix_bad/padded.v $(CHECK_LEFS),$(OWN)/hold_fix_bad/check.log,^FAIL hold buffers at scan inputs)

# mean clock arrival at the registers at SS, TT and FF, one corner a session: $(1) folder
# A session that stops early leaves its status, and the judge fails on it.
INSERTION_DELAY = $(OWN)/insertion_delay
insertion_delay_run = NVC_ODB=$(RESULTS)/6_final.odb NVC_LIBS="$(call corner_libs,$(2))" NVC_SDC=constraints/nvc_func.sdc \
  NVC_CORNER=$(2) NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/$(2).spef,$(RESULTS)/6_final.spef) \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/insertion_delay.tcl,$(1)/$(2).log); echo $$? > $(1)/$(2).status
insertion_delay_measure = rm -rf $(1) && mkdir -p $(1) && $(foreach corner,SS TT FF,$(call insertion_delay_run,$(1),$(corner));) true

insertion-delay: $(CHECK_DONE)
	@$(call insertion_delay_measure,$(INSERTION_DELAY))
	@python3 scripts/check_insertion_delay.py $(INSERTION_DELAY)

# The check must fail on a copy whose FF session lost its measurement.
insertion-delay-bad-case: $(CHECK_DONE)
	@$(call insertion_delay_measure,$(OWN)/insertion_delay_measured)
	python3 tests/cases/insertion_delay_cut_session.py $(OWN)/insertion_delay_measured $(OWN)/insertion_delay_bad
	@$(call expect_failure,python3 scripts/check_insertion_delay.py $(OWN)/insertion_delay_bad,$(OWN)/insertion_delay_bad/check.log,^FAIL insertion delay: .*FF.log holds 0 measurements)

# control outputs after a reset from an unknown state, four-state RTL: $(1) sources, $(2) folder
reset_x = mkdir -p $(2) && \
  printf '%s\n' $(1) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/nvc_reset_x_tb.sv > $(2)/files.f && \
  { timeout $(CHECK_SECONDS) $(call simulate,$(2)/files.f,nvc_reset_x_tb,) > $(2)/simulation.log 2>&1; \
    python3 scripts/check_reset_x.py $(2)/simulation.log $$?; }

reset-x:
	@rm -rf $(OWN)/reset_x
	@$(call reset_x,$(RTL_FILES),$(OWN)/reset_x)

reset-x-bad-case:
	@rm -rf $(OWN)/reset_x_bad
	@mkdir -p $(OWN)/reset_x_bad
	cp -r $(RTL_DIR) $(OWN)/reset_x_bad/
	patch -s -p1 -d $(OWN)/reset_x_bad < tests/cases/reset_x_pcm_full.patch
	@$(call expect_failure,$(call reset_x,$(patsubst $(RTL_DIR)/%,$(OWN)/reset_x_bad/rtl/%,$(RTL_FILES)),$(OWN)/reset_x_bad),$(OWN)/reset_x_bad/check.log,pcm_valid x)

# reset runs of the bench from random start states
# Every register of the design starts at a random value, so that a register that the reset misses shows up in
# the bench's checks. $(1) sources, $(2) folder
RANDOM_STARTS = 1 2 3
RANDOM_START_RUNS = test=reset_load+seed=6 test=reset_traffic+seed=1 test=reset_traffic+seed=7
reset_random = mkdir -p $(2) && \
  printf '%s\n' $(1) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) > $(2)/files.f && \
  status=0; \
  for start in $(RANDOM_STARTS); do \
    for run in $(RANDOM_START_RUNS); do \
      log=$(2)/start$$start.$$run.log; \
      timeout $(CHECK_SECONDS) $(call simulate_random_start,$(2)/files.f,$$start,$$(echo +$$run | sed 's/+seed/ +seed/') +period_ns=0.8) > $$log 2>&1; \
      if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "start $$start, $$run: BENCH PASS"; \
      else echo "start $$start, $$run: $$(grep -m1 'BENCH FAIL\|Error\|error' $$log || tail -n 1 $$log)"; status=1; fi; \
    done; \
  done; \
  if [ $$status -eq 0 ]; then echo "PASS random start: $(words $(RANDOM_STARTS)) starts x $(words $(RANDOM_START_RUNS)) reset runs"; \
  else echo "FAIL random start: a reset run failed from a random start state"; fi; \
  exit $$status

reset-random:
	@rm -rf $(OWN)/reset_random
	@$(call reset_random,$(RTL_FILES),$(OWN)/reset_random)

reset-random-bad-case:
	@rm -rf $(OWN)/reset_random_bad
	@mkdir -p $(OWN)/reset_random_bad
	cp -r $(RTL_DIR) $(OWN)/reset_random_bad/
	patch -s -p1 -d $(OWN)/reset_random_bad < tests/cases/reset_x_pcm_full.patch
	@$(call expect_failure,$(call reset_random,$(patsubst $(RTL_DIR)/%,$(OWN)/reset_random_bad/rtl/%,$(RTL_FILES)),$(OWN)/reset_random_bad),$(OWN)/reset_random_bad/check.log,FAIL random start)

# clock-gate enables against the specification, in every run of the bench, in the simulator and in Verilator
# The checker is bound into the RTL and reads it by hierarchical names, so it stays out of the bench that
# sign-off runs, which must not reach inside the design. $(1) sources, $(2) folder
.PHONY: enable-checks enable-checks-bad-case
ENABLE_CHECKER = tb/nvc_enable_check.sv
enable_runs = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
  print("\n".join("%s +period_ns=%g" % (run, period) for run in design["bench"]["plusargs"]))' $(DESIGN_JSON)
enable_check = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(1) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) $(ENABLE_CHECKER) > $(2)/files.f && \
  $(enable_runs) > $(2)/runs.txt && \
  { timeout $(CHECK_SECONDS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(2)/verilator \
      --top-module nvc_tb -o bench -f $(2)/files.f > $(2)/verilator.log 2>&1 || echo "the Verilator build failed" >> $(2)/verilator.log; } && \
  status=0; runs=0; \
  while read -r run; do \
    name=$$(echo "$$run" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
    for tool in simulator verilator; do \
      log=$(2)/$$tool.$$name.log; \
      if [ $$tool = simulator ]; then \
        timeout $(CHECK_SECONDS) $(call simulate,$(2)/files.f,nvc_tb,$$run +enable_summary) < /dev/null > $$log 2>&1; \
      else \
        timeout $(CHECK_SECONDS) $(2)/verilator/bench +verilator+seed+1 $$run +enable_summary < /dev/null > $$log 2>&1; \
      fi; \
      code=$$?; runs=$$((runs + 1)); \
      if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && \
        grep -q "^enable checks armed" $$log && grep -qx "enable checks: [0-9]* cycles, 0 wrong" $$log; then \
        echo "$$tool, $$name: $$(grep -x 'enable checks: [0-9]* cycles, 0 wrong' $$log)"; \
      else \
        echo "$$tool, $$name: $$(grep -m1 'BENCH FAIL\|Error\|error' $$log || tail -n 1 $$log) (exit $$code)"; status=1; \
      fi; \
    done; \
  done < $(2)/runs.txt; \
  if [ $$status -eq 0 ] && [ $$runs -gt 0 ]; then echo "PASS enable checks: $$runs runs with every enable as specified"; \
  else echo "FAIL enable checks: a run failed, or none ran"; status=1; fi; \
  exit $$status

enable-checks:
	@$(call enable_check,$(RTL_FILES),$(OWN)/enable_checks)

# Each case must fail in both programs, on the gate that it breaks.
ENABLE_BAD_CASES = enable_xbar_stage3_inverted:u_clock_xbar enable_xbar_stages_inverted:u_clock_xbar \
  enable_sampler_result_inverted:u_clock_sampler enable_group0_held:u_clock_group0 enable_act0_read_held:u_act0
enable-checks-bad-case:
	@for entry in $(ENABLE_BAD_CASES); do \
	  case=$${entry%%:*}; gate=$${entry#*:}; folder=$(OWN)/enable_checks_bad/$$case; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(RTL_DIR) $$folder/ && patch -s -p1 -d $$folder < tests/cases/$$case.patch || exit 1; \
	  if ( $(call enable_check,$(patsubst $(RTL_DIR)/%,$$folder/rtl/%,$(RTL_FILES)),$$folder/check) ) > $$folder/check.log 2>&1; then \
	    cat $$folder/check.log; echo "the enable checks passed their bad case $$case" >&2; exit 1; \
	  fi; \
	  for tool in simulator verilator; do \
	    grep -q "^$$tool, .*BENCH FAIL .*$$gate.* enable is 1, expected 0" $$folder/check.log || \
	      { cat $$folder/check.log; echo "the enable checks failed on $$case for another reason" >&2; exit 1; }; \
	  done; \
	  echo "$$case: $$(grep -m1 "^simulator, .*BENCH FAIL" $$folder/check.log)"; \
	  echo "$$case: $$(grep -m1 "^verilator, .*BENCH FAIL" $$folder/check.log)"; \
	done; \
	echo "the enable checks failed on each bad case, as they must"

# proofs that a moved load enable changes no output, from a start of zeros, by induction
# A proof reads the RTL and a patched copy of one module, renamed with the suffix _mutant, and runs in a folder
# laid out as its .sby file expects. $(1) proof, $(2) module, $(3) patch, $(4) folder
.PHONY: enable-proofs enable-proofs-bad-case
enable_proof = rm -rf $(4) && mkdir -p $(4)/mutant/copy $(4)/formal $(4)/cells && \
  cp -r $(RTL_DIR) $(4)/ && cp -r $(RTL_DIR) $(4)/mutant/copy/ && cp tests/formal/* $(4)/formal/ && \
  cp tb/cells/ICGx1_ASAP7_75t_R.sv $(4)/cells/ && cp tests/formal/$(1).sby $(4)/ && \
  patch -s -p1 -d $(4)/mutant/copy < tests/cases/$(3).patch && \
  sed 's/^module $(2)$$/module $(2)_mutant/' $(4)/mutant/copy/rtl/$(2).sv > $(4)/mutant/$(2)_mutant.sv && \
  grep -q "^module $(2)_mutant$$" $(4)/mutant/$(2)_mutant.sv && \
  ( cd $(4) && timeout $(CHECK_SECONDS) sby -f $(1).sby > sby.log 2>&1 ); \
  if grep -q "DONE (PASS, rc=0)" $(4)/sby.log; then echo "PASS proof $(1) with $(3): $$(grep -m1 'successful proof' $(4)/sby.log | sed 's/.*summary: //')"; \
  else echo "FAIL proof $(1) with $(3): $$(grep -m1 'failed assertion\|ERROR' $(4)/sby.log | sed 's/.*summary: *//') $$(tail -n 1 $(4)/sby.log | sed 's/.*\] //')"; exit 1; fi

enable-proofs:
	@$(call enable_proof,draw_multiplier,nvc_sampler,draw_multiplier_idle,$(OWN)/enable_proofs/draw_multiplier)

enable-proofs-bad-case:
	@mkdir -p $(OWN)/enable_proofs_bad
	@$(call expect_failure,$(call enable_proof,draw_multiplier,nvc_sampler,draw_multiplier_unstepped,$(OWN)/enable_proofs_bad/draw_multiplier),$(OWN)/enable_proofs_bad/check.log,FAIL proof draw_multiplier with draw_multiplier_unstepped: failed assertion nvc_draw_miter)

# SLVT share of the standard cells
vt-share: $(CHECK_DONE)
	@python3 scripts/check_vt_share.py $(FINAL)/6_final.def

vt-share-bad-case:
	@mkdir -p $(OWN)
	@$(call expect_failure,python3 scripts/check_vt_share.py tests/cases/vt_share_slvt_heavy.def,$(OWN)/vt_share_bad.log,FAIL SLVT share: 50)

# fetch latency of every bank on the routed netlist, and the slack of its stages
fetch_trace = rm -rf $(2) && mkdir -p $(2) && python3 scripts/check_fetch_latency.py trace $(1) $(2) $(CHECK_LEFS)

fetch-latency: $(CHECK_DONE)
	@$(call fetch_trace,$(FINAL)/6_final.v,$(OWN)/fetch_latency)
	@table=$(call signoff_file,$(SIGNOFF_OUT)/timing/func/SS/sta.tsv,none); \
	if [ $$table != none ]; then \
	  python3 scripts/check_fetch_latency.py judge $(OWN)/fetch_latency $$table 0; \
	else \
	  NVC_ODB=$(RESULTS)/6_final.odb NVC_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" NVC_SDC=constraints/nvc_func.sdc \
	    NVC_STAGES=$(OWN)/fetch_latency/stages.tcl NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/SS.spef,$(RESULTS)/6_final.spef) \
	    timeout $(CHECK_SECONDS) $(call layout_script,scripts/fetch_stage_slack.tcl,$(OWN)/fetch_latency/timing.log); \
	  python3 scripts/check_fetch_latency.py judge $(OWN)/fetch_latency $(OWN)/fetch_latency/timing.log $$?; \
	fi

# The faulty netlist has no layout, so only its structure is judged.
fetch-latency-bad-case: $(CHECK_DONE)
	@mkdir -p $(OWN)/fetch_latency_bad
	python3 tests/cases/fetch_extra_register.py $(FINAL)/6_final.v $(OWN)/fetch_latency_bad/faulty.v
	@$(call expect_failure,$(call fetch_trace,$(OWN)/fetch_latency_bad/faulty.v,$(OWN)/fetch_latency_bad/trace) && \
	  python3 scripts/check_fetch_latency.py judge $(OWN)/fetch_latency_bad/trace - 0,$(OWN)/fetch_latency_bad/check.log,not at edge 5 alone)

# idle power ratio over the workload run's windows: $(1) file of FIGURE lines, $(2) folder
define idle_ratio
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/cell_models.py $(CELL_MODELS) $(2)/cells
	python3 scripts/check_idle_ratio.py windows $(1) $(2)
	printf '%s\n' $(FINAL)/6_final.v $(2)/cells/cells_R.v $(2)/cells/cells_L.v $(2)/cells/cells_SL.v $(MACRO_MODELS) $(BENCH_FILES) > $(2)/netlist.f
	for window in active idle; do \
	  read start end < $(2)/$$window.window; \
	  ( timeout $(CHECK_SECONDS) $(call simulate_window,$(2)/netlist.f,nvc_tb,$(2)/$$window,nvc_tb.dut,$$start,$$end,$(WORKLOAD_PLUSARGS)) ) & \
	done; \
	wait
	python3 scripts/check_idle_ratio.py pins $(FINAL)/6_final.v $(2)/active.saif $(2)/active_pins.saif $(CHECK_LEFS)
	python3 scripts/check_idle_ratio.py pins $(FINAL)/6_final.v $(2)/idle.saif $(2)/idle_pins.saif $(CHECK_LEFS)
	NVC_ODB=$(RESULTS)/6_final.odb NVC_LIBS="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)" NVC_SDC=constraints/nvc_func.sdc \
	  NVC_SCOPE=nvc_tb/dut NVC_WINDOWS="active $(2)/active_pins.saif idle $(2)/idle_pins.saif" \
	  NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/TT.spef,$(RESULTS)/6_final.spef) \
	  timeout $(CHECK_SECONDS) $(call layout_script,scripts/window_power.tcl,$(2)/power.log); \
	  python3 scripts/check_idle_ratio.py judge $(2) $(2)/power.log $$?
endef

# The windows are those that the workload run prints on the RTL, which keeps the netlist's cycle timing.
idle-ratio: $(CHECK_DONE)
	@mkdir -p $(OWN)/idle_ratio_rtl
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) > $(OWN)/idle_ratio_rtl/files.f
	@timeout $(CHECK_SECONDS) $(call simulate,$(OWN)/idle_ratio_rtl/files.f,nvc_tb,$(WORKLOAD_PLUSARGS)) > $(OWN)/idle_ratio_rtl/workload.log 2>&1 || \
	  { tail -5 $(OWN)/idle_ratio_rtl/workload.log; echo "FAIL idle power ratio: the workload run failed on the RTL"; exit 1; }
	@$(call idle_ratio,$(OWN)/idle_ratio_rtl/workload.log,$(OWN)/idle_ratio)

idle-ratio-bad-case: $(CHECK_DONE)
	@$(call expect_failure,$(MAKE) --no-print-directory idle-ratio-windows WINDOWS=tests/cases/idle_ratio_busy_windows.txt,$(OWN)/idle_ratio_bad.log,FAIL idle power ratio: [0-9.]*% )

idle-ratio-windows: $(CHECK_DONE)
	@$(call idle_ratio,$(WINDOWS),$(OWN)/idle_ratio_bad)

# slew at every pin of the clock tree, in each mode at each corner, against the constraints' clock-path limit
CLOCK_SLEW = $(OWN)/clock_slew
corner_libs = $(if $(filter SS,$(1)),$(SLOW_CELL_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_CELL_LIBS),$(FAST_CELL_LIBS))) $(MACRO_LIBS)

# one mode at one corner: $(1) mode, $(2) corner, $(3) folder
# The judge reads the log, so a session that stops early fails there.
clock_slew_run = NVC_ODB=$(RESULTS)/6_final.odb NVC_LIBS="$(call corner_libs,$(2))" NVC_SDC=constraints/nvc_$(1).sdc \
  NVC_MODE=$(1) NVC_CORNER=$(2) NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/$(2).spef,$(RESULTS)/6_final.spef) \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/clock_tree_slew.tcl,$(3)/$(1)_$(2).log) || true

clock-slew: $(CHECK_DONE)
	@rm -rf $(CLOCK_SLEW)
	@mkdir -p $(CLOCK_SLEW)
	@$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call clock_slew_run,$(mode),$(corner),$(CLOCK_SLEW));))
	@python3 scripts/check_clock_tree_slew.py $(CLOCK_SLEW) $(CLOCK_SLEW)/summary.tsv \
	  func=constraints/nvc_func.sdc shift=constraints/nvc_shift.sdc SS TT FF

# The check must fail on a limit that the tree does not meet.
clock-slew-bad-case: $(CHECK_DONE)
	@rm -rf $(OWN)/clock_slew_bad
	@mkdir -p $(OWN)/clock_slew_bad
	@$(call clock_slew_run,func,SS,$(OWN)/clock_slew_bad)
	@$(call expect_failure,python3 scripts/check_clock_tree_slew.py $(OWN)/clock_slew_bad $(OWN)/clock_slew_bad/summary.tsv \
	  func=tests/cases/sdc_clock_path_slew_tight.sdc SS,$(OWN)/clock_slew_bad/check.log,FAIL clock-tree slew: [0-9]* pin readings over)

# spare groups of the final layout, and their room for the change on record at the register port
.PHONY: spare-cells spare-cells-bad-case
spare-cells: $(CHECK_DONE) $(SPARE_MAPPED)
	@python3 scripts/check_spare_cells.py --variant flow/variants/$(VARIANT).tcl $(FINAL)/6_final.def $(SPARE_MAPPED) $(CHECK_LEFS)

# The check must fail on a copy without the group nearest the register port, and on variant settings that give
# no make-up for the grid's groups.
spare-cells-bad-case: $(CHECK_DONE) $(SPARE_MAPPED)
	@mkdir -p $(OWN)/spare_cells_bad
	python3 tests/cases/spare_group_removed.py $(FINAL)/6_final.def $(OWN)/spare_cells_bad/group_removed.def
	@$(call expect_failure,python3 scripts/check_spare_cells.py --variant flow/variants/$(VARIANT).tcl $(OWN)/spare_cells_bad/group_removed.def $(SPARE_MAPPED) \
	  $(CHECK_LEFS),$(OWN)/spare_cells_bad/check.log,^FAIL register port: .* short of)
	@$(call expect_failure,python3 scripts/check_spare_cells.py --variant tests/cases/variant_without_spare_counts.tcl $(FINAL)/6_final.def \
	  $(SPARE_MAPPED) $(CHECK_LEFS),$(OWN)/spare_cells_bad/settings.log,^FAIL spare cells: cannot read the inputs (.* sets no spare_grid_counts))

# windows that sign-off's DRC draws held on the final layout, and the signal wire in them
# Each draw is sign-off's DRC alone with a seed of its own, in a folder of its own, on few threads so that
# draws can run side by side (make -j). The record takes the full sign-off run and the draws.
.PHONY: drc-draws drc-draws-record drc-draws-bad-case
DRC_SEEDS = 31 32 33 34 35 36 39 40
DRC_DRAW_OUT = build/signoff/nvc_$(VARIANT).drc
DRC_DRAWS ?= $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),$(DRC_DRAW_OUT)$(seed))
DRC_DRAWS_MIN ?= 8
DRC_DRAW_THREADS ?= 3

$(foreach seed,$(DRC_SEEDS),drc-draw-$(seed)): drc-draw-%: $(CHECK_DONE)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --only drc --seed $* --out $(DRC_DRAW_OUT)$* -j $(DRC_DRAW_THREADS) > $(BUILD_DIR)/drc_draw_$*.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^SIGNOFF" $(BUILD_DIR)/drc_draw_$*.log; exit $$status

drc-draws: $(foreach seed,$(DRC_SEEDS),drc-draw-$(seed))
	@$(MAKE) --no-print-directory drc-draws-record

drc-draws-record:
	@mkdir -p $(OWN)
	@python3 scripts/drc_draws.py $(FINAL)/6_final.def $(DRC_DRAWS) --min-draws $(DRC_DRAWS_MIN) --table $(OWN)/drc_draws.rst

# copies of the first draw whose report says that the drc check failed, or that another DEF was judged
drc-draws-bad-case:
	@rm -rf $(OWN)/drc_draws_bad
	@mkdir -p $(OWN)/drc_draws_bad
	python3 tests/cases/drc_draws_bad_report.py $(firstword $(DRC_DRAWS)) $(OWN)/drc_draws_bad/failed drc_failed
	python3 tests/cases/drc_draws_bad_report.py $(firstword $(DRC_DRAWS)) $(OWN)/drc_draws_bad/other_def other_def
	@$(call expect_failure,python3 scripts/drc_draws.py $(FINAL)/6_final.def $(DRC_DRAWS) $(OWN)/drc_draws_bad/failed,$(OWN)/drc_draws_bad/failed.log,^FAIL drc draws: .*failed: the drc check did not pass)
	@$(call expect_failure,python3 scripts/drc_draws.py $(FINAL)/6_final.def $(DRC_DRAWS) $(OWN)/drc_draws_bad/other_def,$(OWN)/drc_draws_bad/other_def.log,^FAIL drc draws: .*other_def judged another DEF)

# hand-off views for chip integration
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work

# a timing view in a session of its own corner: $(1) corner, $(2) cell libraries
# With several corners loaded, every view would get the slow corner's clock to output. scan_en stays free, as in
# the layout flow, so that the scan ports get arcs too.
timing_view = NVC_SCAN_EN_FREE=1 NVC_LIBS="$(2) $(MACRO_LIBS)" NVC_ODB=$(RESULTS)/6_final.odb NVC_SDC=$(HANDOFF_WORK)/nvc_func_model.sdc \
  NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/$(1).spef,$(RESULTS)/6_final.spef) NVC_LIBRARY=nvc_$(1) NVC_OUT=$(HANDOFF)/nvc_$(1).lib \
  $(call layout_script,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$(1).log) || { tail -30 $(HANDOFF_WORK)/timing_$(1).log; exit 1; }

# a session of the check of the chip's constraints on the delivered netlist and parasitics: $(1) corner, $(2) log,
# $(3) environment
handoff_sdc_check = ( $(3) NVC_LIBS="$(call corner_libs,$(1))" NVC_NETLIST=$(HANDOFF)/nvc.v NVC_SPEF=$(HANDOFF)/nvc.spef \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/check_handoff_sdc.tcl,$(2)); status=$$?; grep "^PASS\|^FAIL\|^RECORDED\|^  \|^Error" $(2); exit $$status )

# constraints for the chip, one mode at one corner: $(1) mode, $(2) corner
# The block's own constraints are read on the routed layout with the corner's libraries and parasitics, and
# written out with the port delays counted from the corner's mean clock arrival at the registers. The written
# file is then checked in a fresh session against what the block's own constraints give there.
handoff_sdc = NVC_LIBS="$(call corner_libs,$(2))" NVC_ODB=$(RESULTS)/6_final.odb NVC_SDC=constraints/nvc_$(1).sdc \
  NVC_CORNER=$(2) NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/$(2).spef,$(RESULTS)/6_final.spef) NVC_OUT=$(HANDOFF)/nvc_$(1)_$(2).sdc \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2).log) || { tail -30 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }; \
  grep -h "^MEAN ARRIVAL\|^REFERENCE\|^CARRIED" $(HANDOFF_WORK)/sdc_$(1)_$(2).log && \
  $(call handoff_sdc_check,$(2),$(HANDOFF_WORK)/own_$(1)_$(2).log,NVC_SDC=constraints/nvc_$(1).sdc NVC_RECORD=$(HANDOFF_WORK)/nvc_$(1)_$(2).own) && \
  $(call handoff_sdc_check,$(2),$(HANDOFF_WORK)/check_$(1)_$(2).log,NVC_SDC=$(HANDOFF)/nvc_$(1)_$(2).sdc NVC_REFERENCE=$(HANDOFF_WORK)/nvc_$(1)_$(2).own)

# The timing model would count the clock port's driving cell into every arc, so its constraints have none. Only
# outputs that drive nothing and the unread feature bits go without parasitics, 98 drivers with sign-off's
# extraction besides the open outputs of the spare cells, so a view with more than 100 others was made from a
# file that does not fit the layout.
HANDOFF_DONE ?= $(STAMPS)/gds.done
HANDOFF_TOP_RTL ?= rtl/nvc.sv
HANDOFF_REGISTERS ?= u_regs.stopped
handoff-views: $(HANDOFF_DONE)
	@test $(words $(TYPICAL_CELL_LIBS)) -eq $(words $(SLOW_CELL_LIBS)) -a $(words $(FAST_CELL_LIBS)) -eq $(words $(SLOW_CELL_LIBS)) || \
	  { echo "hand-off: a corner lacks some of the cell libraries" >&2; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	cp $(FINAL)/6_final.gds $(HANDOFF)/nvc.gds
	cp $(FINAL)/6_final.v $(HANDOFF)/nvc.v
	cp $(call signoff_file,$(SIGNOFF_OUT)/parasitics/SS.spef,$(RESULTS)/6_final.spef) $(HANDOFF)/nvc.spef
	NVC_ODB=$(RESULTS)/6_final.odb NVC_LEF=$(HANDOFF)/nvc.lef \
	  $(call layout_script,scripts/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log) || { tail -30 $(HANDOFF_WORK)/lef.log; exit 1; }
	sed '/^set_driving_cell/d' constraints/nvc_func.sdc > $(HANDOFF_WORK)/nvc_func_model.sdc
	@! grep -n set_driving_cell $(HANDOFF_WORK)/nvc_func_model.sdc || { echo "hand-off: a driving cell is left in the model's constraints" >&2; exit 1; }
	@$(call timing_view,SS,$(SLOW_CELL_LIBS))
	@$(call timing_view,TT,$(TYPICAL_CELL_LIBS))
	@$(call timing_view,FF,$(FAST_CELL_LIBS))
	@grep -h "^PARASITICS\|unannotated drivers" $(HANDOFF_WORK)/timing_*.log
	@awk 'FNR == 1 { files++; listing = 0 } /^Found [0-9]+ unannotated drivers/ { found++; listing = 1; next } \
	  /^Found [0-9]+ partially/ { listing = 0 } listing && $$1 !~ /^spare_/ { others[FILENAME]++ } \
	  END { for (file in others) if (others[file] > 100) bad = 1; exit bad || found != files }' \
	  $(HANDOFF_WORK)/timing_*.log || { echo "hand-off: a timing view lacks the parasitics of some nets" >&2; exit 1; }
	@( $(call handoff_sdc,func,SS) ) || echo func_SS >> $(HANDOFF_WORK)/sdc_failed
	@( $(call handoff_sdc,func,TT) ) || echo func_TT >> $(HANDOFF_WORK)/sdc_failed
	@( $(call handoff_sdc,func,FF) ) || echo func_FF >> $(HANDOFF_WORK)/sdc_failed
	@( $(call handoff_sdc,shift,SS) ) || echo shift_SS >> $(HANDOFF_WORK)/sdc_failed
	@( $(call handoff_sdc,shift,TT) ) || echo shift_TT >> $(HANDOFF_WORK)/sdc_failed
	@( $(call handoff_sdc,shift,FF) ) || echo shift_FF >> $(HANDOFF_WORK)/sdc_failed
	python3 scripts/scan_chains.py $(HANDOFF)/nvc.v $(HANDOFF)/nvc_scan_chains $(CHECK_LEFS)
	@python3 scripts/check_handoff.py nvc $(HANDOFF_TOP_RTL) $(HANDOFF) $(HANDOFF_REGISTERS)
	@$(call handoff_sdc_judge,$(HANDOFF_WORK),signoff/pending)
	@echo "hand-off views took $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# Every mode and corner is written and checked before the constraints are judged, so that a miss reads at each
# corner. A mode and corner fails unless its delivered file was checked and port slack is all that it missed;
# such a miss is open, not failed, where the list of open items names the hand-off under the variant's key.
# $(1) folder of the checks, $(2) list of open items
handoff_sdc_judge = \
  test -f $(1)/sdc_failed || exit 0; \
  status=0; \
  for failed in $$(cat $(1)/sdc_failed); do \
    log=$(1)/check_$$failed.log; \
    if ! grep -q "^FAIL .* port \(setup\|hold\) slack at " $$log 2>/dev/null || \
       grep "^FAIL" $$log | grep -qv "^FAIL .* port \(setup\|hold\) slack at " || \
       grep -q "^FAIL" $(1)/own_$$failed.log; then \
      echo "FAIL hand-off constraints $$failed: not written or not checked, or missed more than port slack"; status=1; \
    elif grep -q "^handoff-$(VARIANT) " $(2); then \
      echo "OPEN hand-off constraints $$failed on $(VARIANT): port slack, listed in signoff/pending"; \
    else \
      echo "FAIL hand-off constraints $$failed: port slack"; status=1; \
    fi; \
  done; \
  exit $$status

# The hand-off checks must fail on an abstract that lacks a port, on constraints that name a port the block
# lacks, and on constraints that leave an output without its delays.
handoff-views-bad-case: handoff-views
	rm -rf $(HANDOFF_WORK)/bad
	mkdir -p $(HANDOFF_WORK)/bad
	ln -s $(abspath $(HANDOFF))/* $(HANDOFF_WORK)/bad/
	rm $(HANDOFF_WORK)/bad/nvc.lef
	python3 tests/cases/lef_drop_pin.py $(HANDOFF)/nvc.lef $(HANDOFF_WORK)/bad/nvc.lef
	@$(call expect_failure,python3 scripts/check_handoff.py nvc rtl/nvc.sv $(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad_case.log,FAIL nvc.lef pins: missing reg_ack$$)
	cat $(HANDOFF)/nvc_func_SS.sdc tests/cases/handoff_sdc_unknown_port.sdc > $(HANDOFF_WORK)/bad/unknown_port.sdc
	@$(call expect_failure,$(call handoff_sdc_check,SS,$(HANDOFF_WORK)/bad/unknown_port.log,NVC_SDC=$(HANDOFF_WORK)/bad/unknown_port.sdc \
	  NVC_REFERENCE=$(HANDOFF_WORK)/nvc_func_SS.own),$(HANDOFF_WORK)/bad_case_unknown_port.log,^FAIL unknown_port.sdc read)
	python3 tests/cases/handoff_sdc_drop_delay.py $(HANDOFF)/nvc_func_SS.sdc $(HANDOFF_WORK)/bad/dropped_delay.sdc
	@$(call expect_failure,$(call handoff_sdc_check,SS,$(HANDOFF_WORK)/bad/dropped_delay.log,NVC_SDC=$(HANDOFF_WORK)/bad/dropped_delay.sdc \
	  NVC_REFERENCE=$(HANDOFF_WORK)/nvc_func_SS.own),$(HANDOFF_WORK)/bad_case_dropped_delay.log,^FAIL dropped_delay.sdc unconstrained endpoint:)
	@if [ -n "$(HANDOFF_REGISTERS)" ]; then \
	  rm -rf $(HANDOFF_WORK)/bad_release && mkdir -p $(HANDOFF_WORK)/bad_release && \
	  ln -s $(abspath $(HANDOFF))/* $(HANDOFF_WORK)/bad_release/ && rm $(HANDOFF_WORK)/bad_release/nvc.v $(HANDOFF_WORK)/bad_release/nvc_scan_chains && \
	  sed 's/u_regs\.stopped/u_regs.renamed/g' $(FINAL)/6_final.v > $(HANDOFF_WORK)/bad_release/nvc.v && \
	  python3 scripts/scan_chains.py $(HANDOFF_WORK)/bad_release/nvc.v $(HANDOFF_WORK)/bad_release/nvc_scan_chains $(CHECK_LEFS) && \
	  $(call expect_failure,python3 scripts/check_handoff.py nvc $(HANDOFF_TOP_RTL) $(HANDOFF_WORK)/bad_release $(HANDOFF_REGISTERS),$(HANDOFF_WORK)/bad_case_release.log,^FAIL register .*: 0 instances in nvc.v); \
	fi

# pin access of the abstract, routed from the edge of a wrapper die to every signal pin
.PHONY: abstract-access abstract-access-bad-case
ABSTRACT_ACCESS ?= $(BUILD_DIR)/abstract_access

# $(1) abstract, $(2) folder
abstract_access = mkdir -p $(2) && NVC_LEF=$(1) NVC_CASE=tests/cases/abstract_access NVC_OUT=$(2) \
  $(call layout_script,scripts/abstract_access.tcl,$(2)/access.log); \
  status=$$?; grep "^abstract access\|^unrouted\|^violation\|^FAIL\|^PASS\|^Error" $(2)/access.log; exit $$status

abstract-access: $(STAMPS)/finish.done
	rm -rf $(ABSTRACT_ACCESS)
	mkdir -p $(ABSTRACT_ACCESS)
	@date +%s > $(ABSTRACT_ACCESS)/start
	NVC_ODB=$(RESULTS)/6_final.odb NVC_LEF=$(ABSTRACT_ACCESS)/nvc.lef \
	  $(call layout_script,scripts/handoff_lef.tcl,$(ABSTRACT_ACCESS)/lef.log) || { tail -30 $(ABSTRACT_ACCESS)/lef.log; exit 1; }
	@$(call abstract_access,$(ABSTRACT_ACCESS)/nvc.lef,$(ABSTRACT_ACCESS)/route)
	@echo "abstract access took $$(( $$(date +%s) - $$(cat $(ABSTRACT_ACCESS)/start) )) s"

# The route must fail on an abstract whose clock pin lies under the obstruction, 5 um inside the edge.
abstract-access-bad-case: abstract-access
	python3 tests/cases/abstract_access/pin_under_obstruction.py $(ABSTRACT_ACCESS)/nvc.lef $(ABSTRACT_ACCESS)/bad.lef
	@$(call expect_failure,$(call abstract_access,$(ABSTRACT_ACCESS)/bad.lef,$(ABSTRACT_ACCESS)/bad),$(ABSTRACT_ACCESS)/bad_case.log,^\(violation .* of clk on \|unrouted: .*clk\))

SIGNOFF_FLAGS ?= --release

clean:
	rm -rf $(BUILD_DIR)

# Sign-off of both variants with the release bars, each followed by its own checks, which run even where
# sign-off fails. Each variant's frozen check starts from its previous release's layout, rebuilt from its commit:
# release 1.4 for the 1.5:1 layout and release 1.5 for the square.
signoff:
	status=0; for variant in $(VARIANTS); do $(MAKE) --no-print-directory VARIANT=$$variant signoff-variant || status=1; done; exit $$status

# The command stands on a line of its own, so that make -n only prints it.
signoff-variant: $(STAMPS)/gds.done signoff-start-$(VARIANT)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) -j $(THREADS); echo $$? > $(BUILD_DIR)/signoff.status
	@$(MAKE) --no-print-directory own-checks
	@exit $$(cat $(BUILD_DIR)/signoff.status)

.PHONY: signoff-variant signoff-start-1g25 signoff-start-sq
signoff-start-1g25:
	$(MAKE) --no-print-directory release-layout RELEASE=1.4

signoff-start-sq:
	$(MAKE) --no-print-directory release-layout RELEASE=1.5

handoff: handoff-views

handoff-bad-case: handoff-views-bad-case handoff-slack-bad-case handoff-verdict-bad-case handoff-delivered-bad-case

# The verdict on the delivered constraints must fail on a port slack miss that no open item lists, and on a
# check log with a failure other than port slack, though the list names the hand-off.
.PHONY: handoff-verdict-bad-case
handoff-verdict-bad-case: handoff-views
	rm -rf $(HANDOFF_WORK)/bad_verdict
	mkdir -p $(HANDOFF_WORK)/bad_verdict
	cp $(HANDOFF_WORK)/check_func_SS.log $(HANDOFF_WORK)/own_func_SS.log $(HANDOFF_WORK)/bad_verdict/
	echo func_SS > $(HANDOFF_WORK)/bad_verdict/sdc_failed
	cat tests/cases/handoff_port_slack_miss.txt >> $(HANDOFF_WORK)/bad_verdict/check_func_SS.log
	: > $(HANDOFF_WORK)/bad_verdict/pending
	@$(call expect_failure,$(call handoff_sdc_judge,$(HANDOFF_WORK)/bad_verdict,$(HANDOFF_WORK)/bad_verdict/pending),$(HANDOFF_WORK)/bad_verdict/unlisted.log,^FAIL hand-off constraints func_SS: port slack$$)
	echo "handoff-$(VARIANT)   listed for the bad case" > $(HANDOFF_WORK)/bad_verdict/pending
	echo "FAIL nvc_func_SS.sdc read: a warning" >> $(HANDOFF_WORK)/bad_verdict/check_func_SS.log
	@$(call expect_failure,$(call handoff_sdc_judge,$(HANDOFF_WORK)/bad_verdict,$(HANDOFF_WORK)/bad_verdict/pending),$(HANDOFF_WORK)/bad_verdict/other.log,^FAIL hand-off constraints func_SS: not written or not checked)

# earlier releases, each rebuilt from its commit in a work tree under build/
# Tags do not travel with the repository, so a release is named by its commit. The rebuilt final DEF must equal the
# one of the release's sign-off run (r13 for 1.0, r16 for 1.1, r20 for 1.2, r23 for 1.3, r29 for 1.4, r37 for release 1.5's square). The release's own make runs at the thread count
# that its runs used, since the layout repeats exactly only at that count.
.PHONY: release release-layout
RELEASE ?= 1.1
RELEASE_COMMIT_1.0 = e067964
RELEASE_COMMIT_1.1 = 96908c1
RELEASE_COMMIT_1.2 = 8cd0527
RELEASE_COMMIT_1.3 = a5722c7
RELEASE_COMMIT_1.4 = 270fbf5
RELEASE_COMMIT_1.5 = d923505
RELEASE_LAYOUT_1.0 = gds
RELEASE_LAYOUT_1.1 = eco
RELEASE_LAYOUT_1.2 = gds
RELEASE_LAYOUT_1.3 = eco-layout
RELEASE_LAYOUT_1.4 = gds
RELEASE_LAYOUT_1.5 = VARIANT=sq gds
RELEASE_DEF_1.0 = build/nvc/final/6_final.def
RELEASE_DEF_1.1 = build/nvc/eco/final/6_final.def
RELEASE_DEF_1.2 = build/nvc/final/6_final.def
RELEASE_DEF_1.3 = build/nvc/feat_late/final/6_final.def
RELEASE_DEF_1.4 = build/nvc/final/6_final.def
RELEASE_DEF_1.5 = build/nvc_sq/final/6_final.def
RELEASE_SHA_1.0 = 98c40755fb0f6810189b235bb3de3f4230f09d393a0fa56d1d281db3c9653690
RELEASE_SHA_1.1 = 36aedb11c0cff02d9b814768e93fc1d4c3f0f8bdc7051264d94c3f7556a54bdf
RELEASE_SHA_1.2 = be7c0d77e80e79131c0255803a6b64d74b82a8176cb49e626b6cc5c6d77a06fd
RELEASE_SHA_1.3 = eb1aa1aa9f1156055eee51494737538ca0d5d54f6476b1bb993a43085e4f4dfe
RELEASE_SHA_1.4 = ae65a372e89da38e3dc28861d86e23f4c62cf701973178ea0f17ccd6bbb4e6f8
RELEASE_SHA_1.5 = 9ab514de1ef5c02122e894fd655f03bf680c706ffaa2b08c13be57546b526983
RELEASE_TREE = build/release-$(RELEASE)
release_make = cd $(RELEASE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make THREADS=8

release-layout:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: no release $(RELEASE); there are 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5" >&2; exit 1; }
	git worktree prune
	@if [ -e $(RELEASE_TREE)/.git ]; then \
	  git -C $(RELEASE_TREE) checkout -q --detach $(RELEASE_COMMIT_$(RELEASE)) && \
	  test -z "$$(git -C $(RELEASE_TREE) status --porcelain --untracked-files=no)"; \
	else \
	  git worktree add -f --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE)); \
	fi
	$(release_make) $(RELEASE_LAYOUT_$(RELEASE))
	@echo "release $(RELEASE) at $$(git -C $(RELEASE_TREE) rev-parse --short HEAD): final DEF $$(sha256sum < $(RELEASE_TREE)/$(RELEASE_DEF_$(RELEASE)) | cut -c1-16)"
	@echo "$(RELEASE_SHA_$(RELEASE))  $(RELEASE_TREE)/$(RELEASE_DEF_$(RELEASE))" | sha256sum --quiet -c || \
	  { echo "FAIL release $(RELEASE): the rebuilt final DEF differs from the released one ($(RELEASE_SHA_$(RELEASE)))" >&2; exit 1; }
	@echo "PASS release $(RELEASE): the rebuilt final DEF equals the released one"

# the release's own sign-off and hand-off, in its work tree
release: release-layout
	( $(release_make) signoff ); echo $$? > $(RELEASE_TREE)/signoff.status
	( $(release_make) handoff ); echo $$? > $(RELEASE_TREE)/handoff.status
	@echo "release $(RELEASE): make signoff exit $$(cat $(RELEASE_TREE)/signoff.status), make handoff exit $$(cat $(RELEASE_TREE)/handoff.status)"
	@test "$$(cat $(RELEASE_TREE)/signoff.status)$$(cat $(RELEASE_TREE)/handoff.status)" = 00

# two releases' hand-off views: every arc of the timing views by corner, and the abstract
# By default the grade's views (make handoff) against release 1.3's, which release-handoff builds in release
# 1.3's work tree. Those take sign-off's parasitics where that release's sign-off has run there (make release),
# and the flow's own extraction otherwise.
.PHONY: release-handoff handoff-compare
HANDOFF_RELEASE ?= 1.3
HANDOFF_BEFORE ?= build/release-1.3/build/nvc/feat_late/handoff
HANDOFF_AFTER ?= $(HANDOFF)
release-handoff:
	$(MAKE) --no-print-directory release-layout RELEASE=$(HANDOFF_RELEASE)
	cd build/release-$(HANDOFF_RELEASE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make THREADS=8 handoff

handoff-compare:
	@test -f $(HANDOFF_BEFORE)/nvc.lef -a -f $(HANDOFF_AFTER)/nvc.lef || { echo "FAIL hand-off comparison: build the hand-off views of both releases first" >&2; exit 1; }
	@for corner in SS TT FF; do \
	  echo "timing view $$corner:"; \
	  python3 scripts/liberty_changes.py $(HANDOFF_BEFORE)/nvc_$$corner.lib $(HANDOFF_AFTER)/nvc_$$corner.lib || exit 1; \
	done
	@if cmp -s $(HANDOFF_BEFORE)/nvc.lef $(HANDOFF_AFTER)/nvc.lef; then echo "abstract: equal to the earlier release's byte for byte"; \
	  else echo "abstract: differs from the earlier release's:"; diff $(HANDOFF_BEFORE)/nvc.lef $(HANDOFF_AFTER)/nvc.lef | head -40; fi
