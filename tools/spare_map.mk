# the change on record mapped onto the spare gate types
# The change's cells are built anew from the cells' own models, with every cell but the spare types barred.
# A plain area mapping puts 69 of its 127 gates on NOR2, which would take 35 groups at the register port, so
# copies of the libraries weight the areas of NOR2, INV and OAI21 up to spread the change over the five types.
# The mapper also needs a buffer that it may use, although the change maps to none.
SPARE_CHANGE = eco/stopped_change.v
SPARE_MAP = $(BUILD_DIR)/spare_map
SPARE_MAPPED = $(SPARE_MAP)/stopped_change_spares.v
SPARE_MAP_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
SPARE_MAP_WEIGHTS = NOR2x1_ASAP7_75t_R=2.0 INVx1_ASAP7_75t_R=2.5 OAI21x1_ASAP7_75t_R=1.5
SPARE_MAP_LIBS = $(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(family)_RVT_SS_nldm_*.lib*))

.PHONY: spare-map
spare-map: $(SPARE_MAPPED)

$(SPARE_MAPPED): $(SPARE_CHANGE) tools/spare_map.mk scripts/spare_map_library.py
	rm -rf $(SPARE_MAP)
	mkdir -p $(SPARE_MAP)/lib
	python3 scripts/spare_map_library.py $(SPARE_MAP)/lib $(SPARE_MAP_WEIGHTS) -- $(SPARE_MAP_LIBS)
	$(GATESYN) models $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) -o $(SPARE_MAP)/cell_models.v > $(SPARE_MAP)/models.log 2>&1 || \
	  { tail -20 $(SPARE_MAP)/models.log; exit 1; }
	@printf '%s\n' \
	  'foreach lib [lsort [glob $(abspath $(SPARE_MAP))/lib/*.lib]] { read_liberty $$lib }' \
	  'set spare_cells {$(SPARE_MAP_CELLS)}' \
	  'set_dont_use [lmap cell [get_lib_cells *] {expr {[get_name $$cell] in $$spare_cells ? [continue] : $$cell}}]' \
	  'set_design_rules -rebuild cells' \
	  'read_rtl -build_library cells -library cells $(abspath $(SPARE_MAP))/cell_models.v' \
	  'read_rtl -top stopped_change -library_order cells $(abspath $(SPARE_CHANGE))' \
	  'synthesize -goal area' \
	  'report_cell_usage' \
	  'write_verilog $(abspath $(SPARE_MAPPED)).tmp' > $(SPARE_MAP)/map.tcl
	$(GATESYN) $(SPARE_MAP)/map.tcl > $(SPARE_MAP)/map.log 2>&1 || { tail -20 $(SPARE_MAP)/map.log; exit 1; }
	@grep -q "PROOF-001.* proved" $(SPARE_MAP)/map.log || { echo "the mapped change was not proved equal to the change" >&2; exit 1; }
	@sed -n '/^=== stopped_change/,/Chip area/p' $(SPARE_MAP)/map.log
	mv $(SPARE_MAPPED).tmp $(SPARE_MAPPED)
