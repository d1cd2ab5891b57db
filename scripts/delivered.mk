# delivered clock arrival estimated on the clock tree's database, with the placement's parasitics
# The hand-off delivers the mean early and late arrival over the flops on the routed layout. This estimate is
# made after the tree, one corner a session. Only the phony targets wait for it, so that the route's stamps and
# the final layout never depend on it.
.PHONY: delivered-estimate handoff-delivered-bad-case
DELIVERED_ESTIMATE = $(BUILD_DIR)/delivered_estimate

# $(1) corner
delivered_estimate_run = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NVC_ODB=$(RESULTS)/4_cts.odb NVC_LIBS="$(call corner_libs,$(1))" \
  NVC_SDC=constraints/nvc_func.sdc NVC_CORNER=$(1) NVC_OUT=$(DELIVERED_ESTIMATE)/$(1).txt \
  $(call layout_script,scripts/delivered_arrival.tcl,$(DELIVERED_ESTIMATE)/$(1).log) || { tail -20 $(DELIVERED_ESTIMATE)/$(1).log; exit 1; }

$(STAMPS)/delivered_estimate.sha: FORCE
	@scripts/stamp.sh $@ scripts/delivered_arrival.tcl constraints/nvc_func.sdc tools/tools.mk =$(TOOL_VERSIONS)

$(STAMPS)/delivered_estimate.done: $(STAMPS)/cts.done $(STAMPS)/delivered_estimate.sha
	rm -rf $(DELIVERED_ESTIMATE)
	mkdir -p $(DELIVERED_ESTIMATE)
	@$(call delivered_estimate_run,SS)
	@$(call delivered_estimate_run,TT)
	@$(call delivered_estimate_run,FF)
	@cat $(DELIVERED_ESTIMATE)/SS.txt $(DELIVERED_ESTIMATE)/TT.txt $(DELIVERED_ESTIMATE)/FF.txt
	touch $@

delivered-estimate: $(STAMPS)/delivered_estimate.done

gds: $(STAMPS)/delivered_estimate.done

# The hand-off constraint check must fail on delivered constraints that carry the estimate after the tree in
# place of the mean arrival on the routed layout.
handoff-delivered-bad-case: handoff-views $(STAMPS)/delivered_estimate.done
	rm -rf $(HANDOFF_WORK)/bad_arrival
	mkdir -p $(HANDOFF_WORK)/bad_arrival
	python3 tests/cases/handoff_sdc_other_arrival.py $(HANDOFF)/nvc_func_SS.sdc $(DELIVERED_ESTIMATE)/SS.txt $(HANDOFF_WORK)/bad_arrival/estimate_arrival.sdc
	@$(call expect_failure,$(call handoff_sdc_check,SS,$(HANDOFF_WORK)/bad_arrival/estimate_arrival.log,NVC_SDC=$(HANDOFF_WORK)/bad_arrival/estimate_arrival.sdc \
	  NVC_REFERENCE=$(HANDOFF_WORK)/nvc_func_SS.own),$(HANDOFF_WORK)/bad_arrival/check.log,^FAIL estimate_arrival.sdc delivered arrival: clk .* over 0.05 ps$$)
