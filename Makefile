K ?= 4
THREADS ?= 4
PYTHON ?= python3
TOP := utiel_tsu
BUILD := build/flow/k$(K)
SDC_FUNC := constraints/utiel_tsu_func.sdc
SDC_SHIFT := constraints/utiel_tsu_shift.sdc

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif

include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard */*.mk))

.PHONY: all synth floorplan global place early eqcheck checks picture clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/stitched.odb
place: $(BUILD)/placed.def

# a stage runs again only when the contents of its inputs change: each stamp holds their sums and is rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "K=$(K)"; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# runs one stage into its log and keeps its wall time
define run_stage
	@echo "$(1): $(BUILD)"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt
endef

$(BUILD)/synth.sha: design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.sha
	$(call run_stage,synth,$(call synthesize,$(BUILD)))

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl tools/tools.mk

$(BUILD)/floorplan.sha: $(BUILD)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	$(call run_stage,floorplan,$(call place_and_route,flow/floorplan.tcl))

$(BUILD)/scan.sha: $(BUILD)/floorplan.odb flow/scan_replace.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan.sha
	$(call run_stage,scan_replace,$(call place_and_route,flow/scan_replace.tcl))

$(BUILD)/global.sha: $(BUILD)/scan.odb $(SDC_FUNC) flow/place_global.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/global.odb: $(BUILD)/global.sha
	$(call run_stage,place_global,$(call place_and_route,flow/place_global.tcl))

$(BUILD)/stitched.sha: $(BUILD)/global.odb $(SDC_FUNC) flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/stitched.odb: $(BUILD)/stitched.sha
	$(call run_stage,scan_stitch,$(call place_and_route,flow/scan_stitch.tcl))

$(BUILD)/placed.sha: $(BUILD)/stitched.odb $(SDC_FUNC) flow/place_repair.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/placed.def: $(BUILD)/placed.sha
	$(call run_stage,place_repair,$(call place_and_route,flow/place_repair.tcl))

early: $(BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.def --out build/signoff-early

eqcheck: $(BUILD)/placed.def
	$(equivalence_check)

checks: $(BUILD)/placed.def
	STAGE_DIR=$(BUILD) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

picture: $(BUILD)/placed.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(BUILD) IMAGE=$(CURDIR)/doc/images/placed.png openroad -no_splash -exit flow/picture.tcl

clean:
	rm -rf build/flow

FORCE:
