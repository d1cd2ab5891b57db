# clock arrival and slack of the register port's registers, one corner a session
# By default on the first clock tree with the placement's parasitics, as the flow estimates them there. With
# PORT_BRANCH_ODB and PORT_BRANCH_SPEF, on a routed database with its parasitics, where a % in PORT_BRANCH_SPEF
# stands for the corner. PORT_BRANCH_DELIVERED_SS, _TT and _FF each give the delivered mean early and late clock
# arrival in ps at that corner; without them the figures come from scripts/delivered_arrival.tcl.
.PHONY: port-branch-record port-branch-table-bad-case
PORT_BRANCH = $(BUILD_DIR)/port_branch
PORT_BRANCH_ODB ?= $(RESULTS)/4_cts.odb
PORT_BRANCH_SPEF ?=
PORT_BRANCH_DONE ?= $(if $(filter $(RESULTS)/4_cts.odb,$(PORT_BRANCH_ODB)),$(STAMPS)/cts.done,$(PORT_BRANCH_ODB))

# Sign-off's register of the port budgets serves a routed database only, and only where sign-off has judged this
# build's layout. The tree gets the register nearest the mean arrival in its own session.
port_branch_reference = $(if $(PORT_BRANCH_SPEF),$(call signoff_reference,$(1)))

# The delivered figures, unless given, are those that scripts/delivered_arrival.tcl computes in a session of its
# own on the same database and parasitics. $(1) corner
port_branch_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NVC_ODB=$(PORT_BRANCH_ODB) NVC_LIBS="$(call corner_libs,$(1))" \
  NVC_CORNER=$(1) NVC_SDC=constraints/nvc_func.sdc $(if $(PORT_BRANCH_SPEF),NVC_SPEF="$(subst %,$(1),$(PORT_BRANCH_SPEF))")
port_branch_run = $(if $(PORT_BRANCH_DELIVERED_$(1)),echo "delivered $(1) clk early $(word 1,$(PORT_BRANCH_DELIVERED_$(1))) late $(word 2,$(PORT_BRANCH_DELIVERED_$(1)))" > $(PORT_BRANCH)/delivered_$(1).txt,\
  $(call port_branch_session,$(1)) NVC_OUT=$(PORT_BRANCH)/delivered_$(1).txt \
  timeout $(CHECK_SECONDS) $(call layout_script,scripts/delivered_arrival.tcl,$(PORT_BRANCH)/delivered_$(1).log) || \
  { status=$$?; tail -20 $(PORT_BRANCH)/delivered_$(1).log; echo "FAIL port branch record $(1): the delivered figures' session ended with status $$status"; exit 1; }) && \
  $(call port_branch_session,$(1)) NVC_SPEF="$(subst %,$(1),$(PORT_BRANCH_SPEF))" \
  NVC_REFERENCE="$(call port_branch_reference,$(1))" NVC_DELIVERED="$$(awk '$$1 == "delivered" && $$3 == "clk" {print $$5, $$7}' $(PORT_BRANCH)/delivered_$(1).txt)" \
  NVC_OUT=$(PORT_BRANCH)/$(1).txt timeout $(CHECK_SECONDS) $(call layout_script,scripts/port_branch_record.tcl,$(PORT_BRANCH)/$(1).log) || \
  { status=$$?; tail -20 $(PORT_BRANCH)/$(1).log; echo "FAIL port branch record $(1): the session ended with status $$status"; exit 1; }

port-branch-record: $(PORT_BRANCH_DONE)
	@rm -rf $(PORT_BRANCH)
	@mkdir -p $(PORT_BRANCH)
	@date +%s > $(PORT_BRANCH)/start
	@$(call port_branch_run,SS)
	@$(call port_branch_run,TT)
	@$(call port_branch_run,FF)
	@python3 scripts/port_branch_table.py $(PORT_BRANCH)
	@echo "port branch record took $$(( $$(date +%s) - $$(cat $(PORT_BRANCH)/start) )) s"

# The table must refuse a record that lacks a section and one with a line that it can't read.
PORT_BRANCH_BAD = $(BUILD_DIR)/port_branch_bad
port-branch-table-bad-case:
	@rm -rf $(PORT_BRANCH_BAD)
	@mkdir -p $(PORT_BRANCH_BAD)/missing $(PORT_BRANCH_BAD)/unparsed
	@cp $(PORT_BRANCH)/SS.txt $(PORT_BRANCH)/TT.txt $(PORT_BRANCH)/FF.txt $(PORT_BRANCH_BAD)/missing/
	@cp $(PORT_BRANCH)/SS.txt $(PORT_BRANCH)/TT.txt $(PORT_BRANCH)/FF.txt $(PORT_BRANCH_BAD)/unparsed/
	@sed -i '/^port_skew register_port /d' $(PORT_BRANCH_BAD)/missing/TT.txt
	@sed -i 's/^\(path read_data setup [-0-9.]*\) from /\1 ps from /' $(PORT_BRANCH_BAD)/unparsed/SS.txt
	@$(call expect_failure,python3 scripts/port_branch_table.py $(PORT_BRANCH_BAD)/missing,$(PORT_BRANCH_BAD)/missing.log,^FAIL port branch table: .*TT.txt: no register_port port skew)
	@$(call expect_failure,python3 scripts/port_branch_table.py $(PORT_BRANCH_BAD)/unparsed,$(PORT_BRANCH_BAD)/unparsed.log,^FAIL port branch table: .*SS.txt:[0-9]*: unparsed line)
