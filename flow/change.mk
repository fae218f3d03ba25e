# stages of a later functional or metal-only ECO on the finished block: make change CHANGE_SCRIPT=FILE, where FILE edits
# the netlist by query (flow/change/place.tcl says what it must set) and CHANGE_DIR holds the ECO's own netlist as synth.v
CHANGE_DIR ?= build/change
CHANGE_COMMON := flow/settings.tcl flow/common.tcl flow/change/common.tcl tools/tools.mk $(CHANGE_DIR)/kind.txt
# metal for a metal-only change on the spare cells, cells for one that may add and size cells
CHANGE_KIND ?= cells

.PHONY: change change-gds

$(CHANGE_DIR)/kind.txt: FORCE
	@test "$(CHANGE_KIND)" = metal || test "$(CHANGE_KIND)" = cells || { echo "change: CHANGE_KIND is metal or cells"; exit 1; }
	@mkdir -p $(@D)
	@echo $(CHANGE_KIND) | cmp -s - $@ || echo $(CHANGE_KIND) > $@

change: $(CHANGE_DIR)/final.def
change-gds: $(CHANGE_DIR)/final.gds

# new cells and spare cells in use, with every start cell locked
$(CHANGE_DIR)/place.sha: $(BUILD)/final.def $(CHANGE_SCRIPT) $(SDC_FUNC) flow/change/place.tcl $(CHANGE_COMMON) FORCE
	@test -n "$(CHANGE_SCRIPT)" || { echo "change: CHANGE_SCRIPT names no file"; exit 1; }
	$(stamp)
$(CHANGE_DIR)/placed.odb: $(CHANGE_DIR)/place.sha
	$(call run_stage,change_place,$(call place_and_route_in,$(CHANGE_DIR),flow/change/place.tcl,CHANGE_START=$(BUILD) CHANGE_SCRIPT=$(CHANGE_SCRIPT) CHANGE_KIND=$(CHANGE_KIND)),$(CHANGE_DIR))

# the change's lists, written with its database
$(CHANGE_DIR)/change_touched.txt $(CHANGE_DIR)/change_cells.tsv $(CHANGE_DIR)/change_fill.tsv: $(CHANGE_DIR)/placed.odb ;
$(CHANGE_DIR)/repair_touched.txt $(CHANGE_DIR)/repair_cells.tsv: $(CHANGE_DIR)/repaired.odb ;

# the nets whose pins changed, routed again
$(CHANGE_DIR)/route.sha: $(CHANGE_DIR)/placed.odb $(CHANGE_DIR)/change_touched.txt $(SDC_FUNC) flow/change/route.tcl $(CHANGE_COMMON) FORCE
	$(stamp)
$(CHANGE_DIR)/routed.odb: $(CHANGE_DIR)/route.sha
	$(call run_stage,change_route,$(call place_and_route_in,$(CHANGE_DIR),flow/change/route.tcl,,$(LAYOUT_THREADS)),$(CHANGE_DIR))

# the block's repair round on extracted wires, held to the change's cells
$(CHANGE_DIR)/repair.sha: $(CHANGE_DIR)/routed.odb $(CHANGE_DIR)/change_touched.txt $(CHANGE_DIR)/change_cells.tsv $(SDC_FUNC) flow/change/repair.tcl $(CHANGE_COMMON) FORCE
	$(stamp)
$(CHANGE_DIR)/repaired.odb: $(CHANGE_DIR)/repair.sha
	$(call run_stage,change_repair,$(call place_and_route_in,$(CHANGE_DIR),flow/change/repair.tcl,CHANGE_KIND=$(CHANGE_KIND),$(LAYOUT_THREADS)),$(CHANGE_DIR))

# fill back by name where the new cells left room, and the hand-off files
$(CHANGE_DIR)/finish.sha: $(CHANGE_DIR)/repaired.odb $(CHANGE_DIR)/change_cells.tsv $(CHANGE_DIR)/repair_cells.tsv \
  $(CHANGE_DIR)/change_fill.tsv $(SDC_FUNC) flow/change/finish.tcl $(CHANGE_COMMON) FORCE
	$(stamp)
$(CHANGE_DIR)/final.def: $(CHANGE_DIR)/finish.sha
	$(call run_stage,change_finish,$(call place_and_route_in,$(CHANGE_DIR),flow/change/finish.tcl),$(CHANGE_DIR))
