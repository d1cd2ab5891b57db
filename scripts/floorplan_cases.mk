# The floorplan check must fail on each bad case of the variant with the item that names the fault. Any
# other item that fails on a case must fail on the unchanged layout too, or the case tests something else.
# $(1) case, $(2) script, $(3) failing item, $(4) words of its line
define floorplan_case
	NVC_ODB=$(RESULTS)/3_3_place_gp.odb NVC_OFFTRACK=$(PLACED)/$(1).odb NVC_BAD_ODB=$(PLACED)/$(1).odb \
	  $(call layout_script,$(2),$(PLACED)/$(1).log) || { tail -30 $(PLACED)/$(1).log; exit 1; }
	@if NVC_ODB=$(PLACED)/$(1).odb $(call layout_script,scripts/check_floorplan.tcl,$(PLACED)/check_$(1).log); then \
	  echo "the floorplan check passed the bad case $(1)" >&2; exit 1; \
	fi; \
	grep "^FAIL\|^Error" $(PLACED)/check_$(1).log; \
	grep -q "^FAIL $(3): .*$(4)" $(PLACED)/check_$(1).log || { echo "the floorplan check failed on $(1) without '$(3): $(4)'" >&2; exit 1; }; \
	others=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(PLACED)/check_$(1).log | grep -vxF "$(3)" | grep -vxF -f $(PLACED)/check_floorplan_items.txt); \
	if [ -n "$$others" ]; then echo "the floorplan check also failed on $(1) for: $$others" >&2; exit 1; fi; \
	echo "the floorplan check failed on $(1), as it must"
endef

floorplan-bad-case: $(STAMPS)/global_place.done
	@NVC_ODB=$(RESULTS)/3_3_place_gp.odb $(call layout_script,scripts/check_floorplan.tcl,$(PLACED)/check_floorplan_unchanged.log); \
	  sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(PLACED)/check_floorplan_unchanged.log > $(PLACED)/check_floorplan_items.txt
	$(call floorplan_case,offtrack,tests/cases/floorplan_offtrack.tcl,macro pins on M4 tracks,u_group1.u_bank1.u_ram has M4 pins 0.024 um off)
ifeq ($(VARIANT),sq)
	$(call floorplan_case,sq_east_pin_north,tests/cases/floorplan_sq_east_pin_north.tcl,pin sides,feat_valid is not on the east edge)
	$(call floorplan_case,sq_draft,tests/cases/floorplan_sq_draft.tcl,macro orientation,u_emb.u_ram has its pins within 10.0 um of)
endif

# The floorplan check on the global placement alone, and a fault for sign-off that moves an east pin of the placed
# square to the north edge in place, on which the check must fail.
.PHONY: floorplan-check floorplan-fault-east-pin-north
floorplan-check: $(STAMPS)/global_place.done
	@NVC_ODB=$(RESULTS)/3_3_place_gp.odb $(call layout_script,scripts/check_floorplan.tcl,$(PLACED)/check_floorplan.log); \
	  status=$$?; grep "^PASS\|^FAIL\|^Error" $(PLACED)/check_floorplan.log; exit $$status

floorplan-fault-east-pin-north: $(STAMPS)/global_place.done
	NVC_ODB=$(RESULTS)/3_3_place_gp.odb NVC_BAD_ODB=$(RESULTS)/3_3_place_gp.odb \
	  $(call layout_script,tests/cases/floorplan_sq_east_pin_north.tcl,$(PLACED)/fault_east_pin_north.log) || \
	  { tail -30 $(PLACED)/fault_east_pin_north.log; exit 1; }
