# setup at SS and hold at FF of each port group, against the register port's margin and zero
.PHONY: port-groups port-groups-bad-case handoff-slack-bad-case
PORT_GROUPS = $(OWN)/port_groups

# sign-off's register of the port budgets at a corner, where its report names this layout: $(1) corner
signoff_reference = $$(sed -n 's/.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $(call signoff_file,$(SIGNOFF_OUT)/timing/func/$(1)/effective.sdc,/dev/null) | head -n 1)

# one corner a session, whose status the judge reads: $(1) folder, $(2) corner, $(3) constraints
# Then the same groups with the delivered figures: the hand-off's writer turns the constraints into delivered
# ones in a session of its own, and another session times those.
port_group_session = NVC_ODB=$(RESULTS)/6_final.odb NVC_LIBS="$(call corner_libs,$(1))" NVC_CORNER=$(1) \
  NVC_SPEF=$(call signoff_file,$(SIGNOFF_OUT)/parasitics/$(1).spef,$(RESULTS)/6_final.spef)
port_group_run = NVC_REFERENCE="$(call signoff_reference,$(2))" $(call port_group_session,$(2)) NVC_SDC=$(3) NVC_OUT=$(1)/$(2).txt \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/port_group_slack.tcl,$(1)/$(2).log); echo $$? > $(1)/$(2).status; \
  $(call port_group_session,$(2)) NVC_SDC=$(3) NVC_OUT=$(1)/$(2).delivered.sdc \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/handoff_sdc.tcl,$(1)/$(2).delivered_sdc.log) && \
  NVC_SDC_DELIVERED=1 $(call port_group_session,$(2)) NVC_SDC=$(1)/$(2).delivered.sdc NVC_OUT=$(1)/$(2).delivered.txt \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/port_group_slack.tcl,$(1)/$(2).delivered.log); echo $$? > $(1)/$(2).delivered.status

# $(1) folder, $(2) constraints
port_group_measure = rm -rf $(1) && mkdir -p $(1) && $(call port_group_run,$(1),SS,$(2)); $(call port_group_run,$(1),FF,$(2))

port-groups: $(CHECK_DONE)
	@$(call port_group_measure,$(PORT_GROUPS),constraints/nvc_func.sdc)
	@python3 scripts/check_port_groups.py $(PORT_GROUPS)

# The check must fail where the register port's output delay is 60 ps higher, and the read data path must lose
# exactly that much against the own constraints. It must also fail on a delivered figure that it cannot read.
port-groups-bad-case: $(CHECK_DONE)
	@rm -rf $(OWN)/port_groups_bad
	@mkdir -p $(OWN)/port_groups_bad
	python3 tests/cases/port_groups_late_fabric.py sdc constraints/nvc_func.sdc $(OWN)/port_groups_bad/late_fabric.sdc
	@$(call port_group_measure,$(OWN)/port_groups_bad/late_fabric,$(OWN)/port_groups_bad/late_fabric.sdc)
	@$(call expect_failure,python3 scripts/check_port_groups.py $(OWN)/port_groups_bad/late_fabric,$(OWN)/port_groups_bad/check.log,^FAIL port groups: register_port_out setup at SS)
	@mkdir -p $(OWN)/port_groups_bad/own
	@$(call port_group_run,$(OWN)/port_groups_bad/own,SS,constraints/nvc_func.sdc)
	@test "$$(cat $(OWN)/port_groups_bad/own/SS.status)" = 0 || { tail -20 $(OWN)/port_groups_bad/own/SS.log; exit 1; }
	python3 tests/cases/port_groups_late_fabric.py compare $(OWN)/port_groups_bad/own/SS.txt $(OWN)/port_groups_bad/late_fabric/SS.txt
	python3 tests/cases/port_groups_delivered_garbled.py $(OWN)/port_groups_bad/late_fabric $(OWN)/port_groups_bad/garbled
	@$(call expect_failure,python3 scripts/check_port_groups.py $(OWN)/port_groups_bad/garbled,$(OWN)/port_groups_bad/garbled.log,^FAIL port groups: .*SS.delivered.txt:[0-9]*: unreadable line 'group register_port_out setup .* ps from)

# The hand-off constraint check must fail on delivered constraints that leave feat_ready 300 ps less of the cycle.
handoff-slack-bad-case: handoff-views
	rm -rf $(HANDOFF_WORK)/bad_slack
	mkdir -p $(HANDOFF_WORK)/bad_slack
	python3 tests/cases/handoff_sdc_late_output.py $(HANDOFF)/nvc_func_SS.sdc $(HANDOFF_WORK)/bad_slack/late_output.sdc
	@$(call expect_failure,$(call handoff_sdc_check,SS,$(HANDOFF_WORK)/bad_slack/late_output.log,NVC_SDC=$(HANDOFF_WORK)/bad_slack/late_output.sdc \
	  NVC_REFERENCE=$(HANDOFF_WORK)/nvc_func_SS.own),$(HANDOFF_WORK)/bad_slack/check.log,^FAIL late_output.sdc port setup slack at SS: -[0-9.]* ps at feat_ready)
