# release 1.3 own checks
# FINAL, RESULTS, SIGNOFF_OUT and OWN give the layout of the change, and BASE_* release 1.2's, which the change
# started from. CHANGE_DRAWS are sign-off's DRC draws on the change's layout, by default its sign-off run and the
# folders beside it named after it with .drc and a seed.
.PHONY: release-1-3-checks release-1-3-bad-cases masks masks-bad-case change-windows change-windows-bad-case
.PHONY: spare-cells-1-3 spare-cells-1-3-bad-case untouched-slack untouched-slack-bad-case
RELEASE_1_3_CHECKS = masks change-windows spare-cells-1-3 untouched-slack
BASE_FINAL ?= build/nvc/final
BASE_RESULTS ?= build/nvc/flow/results/asap7/nvc/base
BASE_SIGNOFF_OUT ?= build/signoff/nvc
CHANGE_LIST ?= $(FINAL)/change_list.txt
CHANGE_DRAWS ?= $(SIGNOFF_OUT) $(sort $(wildcard $(SIGNOFF_OUT).drc*))
MASK_THREADS ?= 4
KIT_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

release-1-3-checks:
	@status=0; \
	for check in $(RELEASE_1_3_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

release-1-3-bad-cases:
	@status=0; \
	for check in $(RELEASE_1_3_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-bad-case || status=1; \
	done; \
	exit $$status

# the GDS layer by layer against release 1.2's
masks: $(CHECK_DONE)
	@python3 scripts/check_masks.py $(BASE_FINAL)/6_final.gds $(FINAL)/6_final.gds $(KIT_LAYERS) --threads $(MASK_THREADS)

# The check must fail on a copy with one logic cell moved by a site and an active shape added.
masks-bad-case: $(CHECK_DONE)
	@rm -rf $(OWN)/masks_bad
	@mkdir -p $(OWN)/masks_bad
	python3 tests/cases/gds_cell_moved.py $(FINAL)/6_final.gds $(OWN)/masks_bad/cell_moved.gds
	@$(call expect_failure,python3 scripts/check_masks.py $(BASE_FINAL)/6_final.gds $(OWN)/masks_bad/cell_moved.gds \
	  $(KIT_LAYERS) --threads $(MASK_THREADS),$(OWN)/masks_bad/check.log,^FAIL masks: .*11/0 Active drawing (front end))

# every spare cell taken and every net edited inside the windows of passing DRC draws on this layout
change-windows: $(CHECK_DONE)
	@python3 scripts/check_change_windows.py $(BASE_FINAL)/6_final.def $(FINAL)/6_final.def $(CHANGE_LIST) $(CHANGE_DRAWS)

# The check must fail without the draws that reach one changed object, and with a draw whose report failed.
change-windows-bad-case: $(CHECK_DONE)
	@rm -rf $(OWN)/change_windows_bad
	@mkdir -p $(OWN)/change_windows_bad
	python3 tests/cases/change_windows_drop_draws.py $(FINAL)/6_final.def $(CHANGE_LIST) $(CHANGE_DRAWS) > $(OWN)/change_windows_bad/kept
	@$(call expect_failure,python3 scripts/check_change_windows.py $(BASE_FINAL)/6_final.def $(FINAL)/6_final.def $(CHANGE_LIST) \
	  $$(cat $(OWN)/change_windows_bad/kept),$(OWN)/change_windows_bad/dropped.log,^FAIL change windows: .* not wholly inside)
	python3 tests/cases/drc_draws_bad_report.py $(firstword $(CHANGE_DRAWS)) $(OWN)/change_windows_bad/failed drc_failed
	@$(call expect_failure,python3 scripts/check_change_windows.py $(BASE_FINAL)/6_final.def $(FINAL)/6_final.def $(CHANGE_LIST) \
	  $(OWN)/change_windows_bad/failed $(wordlist 2,$(words $(CHANGE_DRAWS)),$(CHANGE_DRAWS)),$(OWN)/change_windows_bad/failed.log,^FAIL change windows: .*failed: the drc check did not pass)

# the spare cells after the change: those taken as the change list gives them, the others untouched, what is
# left by type, and its coverage
spare-cells-1-3: $(CHECK_DONE)
	@python3 scripts/check_spare_use.py $(FINAL)/6_final.def $(CHANGE_LIST) $(CHECK_LEFS)

# The check must fail on a copy whose unused spare has an input off its tie net, and on a change list that takes
# a spare cell which the layout leaves unconnected.
spare-cells-1-3-bad-case: $(CHECK_DONE)
	@rm -rf $(OWN)/spare_cells_1_3_bad
	@mkdir -p $(OWN)/spare_cells_1_3_bad
	python3 tests/cases/spare_input_untied.py $(FINAL)/6_final.def $(CHANGE_LIST) $(OWN)/spare_cells_1_3_bad/untied.def
	@$(call expect_failure,python3 scripts/check_spare_use.py $(OWN)/spare_cells_1_3_bad/untied.def $(CHANGE_LIST) \
	  $(CHECK_LEFS),$(OWN)/spare_cells_1_3_bad/untied.log,^  spare_g[0-9]*_nand2_0 A is on .*not on the tie net)
	python3 tests/cases/change_list_unwired_cell.py $(CHANGE_LIST) $(OWN)/spare_cells_1_3_bad/change_list.txt
	@$(call expect_failure,python3 scripts/check_spare_use.py $(FINAL)/6_final.def $(OWN)/spare_cells_1_3_bad/change_list.txt \
	  $(CHECK_LEFS),$(OWN)/spare_cells_1_3_bad/unwired.log,^  spare_g[0-9]*_nor2_[01] A is on .* in the layout$(comma) on eco_unwired_a in the change list)

# Slack of every endpoint, setup at SS and hold at FF, one corner a session, on both layouts with parasitics of one
# source: sign-off's where its reports name both DEFs, else the flow's own extraction of each, with a note.
# $(1) folder
untouched_source = if [ -z "$(UNTOUCHED_SOURCE)" ] && python3 scripts/judged_layout.py $(BASE_SIGNOFF_OUT)/report.json $(BASE_FINAL)/6_final.def && \
  [ -f $(BASE_SIGNOFF_OUT)/parasitics/SS.spef ] && python3 scripts/judged_layout.py $(SIGNOFF_OUT)/report.json $(FINAL)/6_final.def && \
  [ -f $(SIGNOFF_OUT)/parasitics/SS.spef ]; then echo signoff > $(1)/source; else echo flow > $(1)/source; \
  echo "note: sign-off's parasitics of both layouts are not at hand, so the flow's extraction of each serves"; fi

# $(1) folder, $(2) sign-off folder, $(3) corner, $(4) results
parasitics_of = $$(if [ "$$(cat $(1)/source)" = signoff ]; then echo $(2)/parasitics/$(3).spef; else echo $(4)/6_final.spef; fi)

# $(1) folder, $(2) session, $(3) database, $(4) corner, $(5) slack, $(6) parasitics, $(7) register of the port budgets
endpoint_slack = NVC_ODB=$(3) NVC_LIBS="$(call corner_libs,$(4))" NVC_SDC=constraints/nvc_func.sdc NVC_SPEF=$(6) \
  NVC_SLACK=$(5) NVC_NETS=$(1)/nets.txt NVC_REFERENCE="$(7)" NVC_OUT=$(1)/$(2).txt timeout $(CHECK_SECONDS) \
  $(call layout_script,scripts/endpoint_slack.tcl,$(1)/$(2).log) || { tail -20 $(1)/$(2).log; exit 1; }; \
  grep "^endpoint slack" $(1)/$(2).log

# the register of release 1.2's port budgets in a session: $(1) its file
reference_of = $$(awk '$$2 == "reference" { print $$3 }' $(1))

# Release 1.3 is timed twice, with the port budgets of its own constraints and with those of release 1.2.
# $(1) folder, $(2) setup parasitics of the change's layout
untouched_sessions = rm -rf $(1) && mkdir -p $(1) && $(call untouched_source,$(1)) && \
  awk '$$1 == "net" { print $$2 }' $(CHANGE_LIST) > $(1)/nets.txt && \
  $(call endpoint_slack,$(1),base_setup,$(BASE_RESULTS)/6_final.odb,SS,slack_max,$(call parasitics_of,$(1),$(BASE_SIGNOFF_OUT),SS,$(BASE_RESULTS))) && \
  $(call endpoint_slack,$(1),base_hold,$(BASE_RESULTS)/6_final.odb,FF,slack_min,$(call parasitics_of,$(1),$(BASE_SIGNOFF_OUT),FF,$(BASE_RESULTS))) && \
  $(call untouched_setup,$(1),$(2)) && \
  $(call endpoint_slack,$(1),hold,$(RESULTS)/6_final.odb,FF,slack_min,$(call parasitics_of,$(1),$(SIGNOFF_OUT),FF,$(RESULTS))) && \
  $(call endpoint_slack,$(1),hold_held,$(RESULTS)/6_final.odb,FF,slack_min,$(call parasitics_of,$(1),$(SIGNOFF_OUT),FF,$(RESULTS)),$(call reference_of,$(1)/base_hold.txt))

# $(1) folder, $(2) setup parasitics of the change's layout
untouched_setup = $(call endpoint_slack,$(1),setup,$(RESULTS)/6_final.odb,SS,slack_max,$(2)) && \
  $(call endpoint_slack,$(1),setup_held,$(RESULTS)/6_final.odb,SS,slack_max,$(2),$(call reference_of,$(1)/base_setup.txt))

untouched_check = python3 scripts/check_untouched_slack.py $(BASE_FINAL)/6_final.def $(FINAL)/6_final.def $(CHANGE_LIST) $(1) $(CHECK_LEFS)

untouched-slack: $(CHECK_DONE)
	@$(call untouched_sessions,$(OWN)/untouched_slack,$(call parasitics_of,$(OWN)/untouched_slack,$(SIGNOFF_OUT),SS,$(RESULTS)))
	@$(call untouched_check,$(OWN)/untouched_slack) --table $(OWN)/untouched_slack/through.txt

# The check must fail where the net at one register outside the change carries 10 fF more at SS.
untouched-slack-bad-case: $(CHECK_DONE)
	@rm -rf $(OWN)/untouched_slack_bad
	@$(call untouched_sessions,$(OWN)/untouched_slack_bad,$(call parasitics_of,$(OWN)/untouched_slack_bad,$(SIGNOFF_OUT),SS,$(RESULTS)))
	@python3 tests/cases/spef_net_heavier.py $(call parasitics_of,$(OWN)/untouched_slack_bad,$(SIGNOFF_OUT),SS,$(RESULTS)) \
	  $(OWN)/untouched_slack_bad/heavy.spef $(BASE_FINAL)/6_final.def $(FINAL)/6_final.def $(CHANGE_LIST) \
	  $(OWN)/untouched_slack_bad/setup.txt $(CHECK_LEFS) > $(OWN)/untouched_slack_bad/endpoint
	@$(call untouched_setup,$(OWN)/untouched_slack_bad,$(OWN)/untouched_slack_bad/heavy.spef)
	@$(call expect_failure,$(call untouched_check,$(OWN)/untouched_slack_bad),$(OWN)/untouched_slack_bad/check.log,^FAIL untouched slack$(comma) setup at SS)
	@grep -qF "  $$(cat $(OWN)/untouched_slack_bad/endpoint): " $(OWN)/untouched_slack_bad/check.log || \
	  { echo "the check does not name $$(cat $(OWN)/untouched_slack_bad/endpoint)" >&2; exit 1; }
