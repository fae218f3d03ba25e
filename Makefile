K ?= 4
THREADS ?= 4
PYTHON ?= python3
TOP := utiel_tsu
BUILD := build/flow/k$(K)
SDC_FUNC := constraints/utiel_tsu_func.sdc
SDC_SHIFT := constraints/utiel_tsu_shift.sdc

# the flow closes the 1.2 GHz grade, and the same build is signed off at 1.1 GHz as well
CLK_PERIOD_PS ?= 833
SLOW_PERIOD_PS := 909
export CLK_PERIOD_PS
# synthesis aims at the 1.1 GHz grade's period and the layout's repairs take the paths that need it to 833 ps; aimed at
# 833 ps, synthesis had built faster adder and compare structures throughout, 110 um2 and about 0.3 mW more (run record 024)
SYNTH_PERIOD_PS ?= $(SLOW_PERIOD_PS)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif

include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard */*.mk))

.PHONY: all synth floorplan global place cts route eco finish gds views release-views signoff release early equivalence checks picture clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/stitched.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# a stage runs again only when the contents of its inputs change: each stamp holds their sums and is rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "K=$(K) CLK_PERIOD_PS=$(CLK_PERIOD_PS) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)"; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# runs one stage into its log and keeps its wall time, in the build folder unless another is given
define run_stage
	@echo "$(1): $(or $(3),$(BUILD))"
	@start=$$(date +%s); $(2) > $(or $(3),$(BUILD))/$(1).log 2>&1 || { tail -30 $(or $(3),$(BUILD))/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(or $(3),$(BUILD))/runtimes.txt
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

$(BUILD)/global.sha: $(BUILD)/scan.odb $(SDC_FUNC) flow/place_global.tcl flow/spare_cells.tcl $(LAYOUT_COMMON) FORCE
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

# clock trees, routing and the ECO round use up to eight threads
LAYOUT_THREADS ?= 8

$(BUILD)/cts.sha: $(BUILD)/placed.def $(SDC_FUNC) flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.sha
	$(call run_stage,cts,$(call place_and_route,flow/cts.tcl,,$(LAYOUT_THREADS)))

$(BUILD)/route.sha: $(BUILD)/cts.odb $(SDC_FUNC) flow/route.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/routed.odb: $(BUILD)/route.sha
	$(call run_stage,route,$(call place_and_route,flow/route.tcl,,$(LAYOUT_THREADS)))

# ECO=1 finishes the database of the ECO round, which repairs the routed one on extracted wires, and ECO=0 the routed
# database as it is; the round mends the hold misses that extraction finds, on long port wires mostly, and keeps the
# reserve inside the block for a parent that times it flat
ECO ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),eco2,routed)

$(BUILD)/eco.sha: $(BUILD)/routed.odb $(SDC_FUNC) flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/eco.odb: $(BUILD)/eco.sha
	$(call run_stage,eco,$(call place_and_route,flow/eco.tcl,ECO_ROUND=1,$(LAYOUT_THREADS)))

# a second round repairs hold alone, where the first round's wires left it under its margin
$(BUILD)/eco2.sha: $(BUILD)/eco.odb $(SDC_FUNC) flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/eco2.odb: $(BUILD)/eco2.sha
	$(call run_stage,eco2,$(call place_and_route,flow/eco.tcl,ECO_ROUND=2,$(LAYOUT_THREADS)))

$(BUILD)/finish.sha: $(BUILD)/$(FINISH_FROM).odb $(SDC_FUNC) flow/finish.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(BUILD)/final.def: $(BUILD)/finish.sha
	$(call run_stage,finish,$(call place_and_route,flow/finish.tcl,FINISH_FROM=$(FINISH_FROM)))

# the stream keeps every cell as an instance of the platform's GDS, and the SRAMs, which have none, as empty cells
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
STREAM_GDS := $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)
%/final.gds: %/final.def
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM)/KLayout/</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM)/KLayout/asap7.lyt > $(@D)/stream.lyt
	@echo "gds: $(@D)"
	@start=$$(date +%s); GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/stream.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(@D)/runtimes.txt

# hand-off views, each corner and mode in a session of its own, of the flow's build unless another is given
VIEWS_BUILD ?= $(BUILD)
VIEWS := $(VIEWS_BUILD)/views
# constraints for each speed grade, named after its sign-off configuration; the models serve both
SLOW_GRADE := $(TOP)_1100mhz
VIEWS_GRADE_FAST ?= $(TOP)
VIEWS_GRADE_SLOW ?= $(SLOW_GRADE)
define grade_views
$(call view_session,$(1)_func_ss,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=func VIEW_CORNER=SS VIEW_SDC=$(SDC_FUNC))
$(call view_session,$(1)_func_ff,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=func VIEW_CORNER=FF VIEW_SDC=$(SDC_FUNC))
$(call view_session,$(1)_shift_ss,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=shift VIEW_CORNER=SS VIEW_SDC=$(SDC_SHIFT))
$(call view_session,$(1)_shift_ff,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=shift VIEW_CORNER=FF VIEW_SDC=$(SDC_SHIFT))
endef
view_session = $(call run_stage,views_$(1),$(call place_and_route_in,$(VIEWS_BUILD),flow/views.tcl,$(2)),$(VIEWS_BUILD))
views: $(VIEWS_BUILD)/final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC_FUNC) > $(VIEWS)/view_constraints.sdc
	$(call view_session,model_ss,VIEW_KIND=model VIEW_CORNER=SS VIEW_SDC=$(VIEWS)/view_constraints.sdc)
	$(call view_session,model_ff,VIEW_KIND=model VIEW_CORNER=FF VIEW_SDC=$(VIEWS)/view_constraints.sdc)
	$(call grade_views,$(VIEWS_GRADE_FAST),$(CLK_PERIOD_PS))
	$(call grade_views,$(VIEWS_GRADE_SLOW),$(SLOW_PERIOD_PS))
	cp $(VIEWS_BUILD)/final.gds $(VIEWS_BUILD)/final.v $(VIEWS_BUILD)/final.spef $(VIEWS)/
	$(MAKE) views-check VIEWS_DIR=$(VIEWS) VIEWS_DEF=$(VIEWS_BUILD)/final.def
	$(MAKE) views-check VIEWS_DIR=$(VIEWS) VIEWS_DEF=$(VIEWS_BUILD)/final.def CLK_PERIOD_PS=$(SLOW_PERIOD_PS)

# the constraints again, once make signoff has run, on the extraction of each grade's sign-off run at each corner, which
# then also stands for the handed-over SPEF; the flow's own extraction puts the clock tree about 3 ps earlier than
# sign-off's, and the port delays count from a register's arrival (run record 026)
# these sessions run in OpenROAD on the DEF, because the layout tool's session picks another reference register than
# sign-off does on the same extraction (up to 1 ps apart); the models and the LEF keep the flow's extraction, since the
# committed ones are held equal to a fresh build
VIEWS_SIGNOFF_FAST ?= build/signoff-full
VIEWS_SIGNOFF_SLOW ?= build/signoff-$(SLOW_PERIOD_PS)
signoff_view_session = $(call run_stage,views_signoff_$(1),STAGE_DIR=$(VIEWS_BUILD) VIEW_DEF=$(VIEWS_BUILD)/final.def $(2) \
  openroad -exit -no_splash -threads $(THREADS) flow/views.tcl,$(VIEWS_BUILD))
define signoff_grade_views
$(call signoff_view_session,$(1)_func_ss,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=func VIEW_CORNER=SS VIEW_SDC=$(SDC_FUNC) VIEW_SPEF=$(3)/parasitics/SS.spef)
$(call signoff_view_session,$(1)_func_ff,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=func VIEW_CORNER=FF VIEW_SDC=$(SDC_FUNC) VIEW_SPEF=$(3)/parasitics/FF.spef)
$(call signoff_view_session,$(1)_shift_ss,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=shift VIEW_CORNER=SS VIEW_SDC=$(SDC_SHIFT) VIEW_SPEF=$(3)/parasitics/SS.spef)
$(call signoff_view_session,$(1)_shift_ff,VIEW_KIND=constraints VIEW_GRADE=$(1) CLK_PERIOD_PS=$(2) VIEW_MODE=shift VIEW_CORNER=FF VIEW_SDC=$(SDC_SHIFT) VIEW_SPEF=$(3)/parasitics/FF.spef)
endef
.PHONY: signoff-views
signoff-views:
	$(call signoff_grade_views,$(VIEWS_GRADE_FAST),$(CLK_PERIOD_PS),$(VIEWS_SIGNOFF_FAST))
	$(call signoff_grade_views,$(VIEWS_GRADE_SLOW),$(SLOW_PERIOD_PS),$(VIEWS_SIGNOFF_SLOW))
	cp $(VIEWS_SIGNOFF_FAST)/parasitics/SS.spef $(VIEWS)/final.spef

# the released abstract views, committed under views/ and held equal to a fresh build by sign-off
RELEASED_VIEWS := $(TOP).lef $(TOP)_SS.lib $(TOP)_FF.lib
release-views: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(RELEASED_VIEWS)) views/
	cp $(VIEWS_BUILD)/final_chains.tsv views/scan_chains.tsv

# the whole sign-off, from a clean checkout to GDS, then the project's own checks on the final layout and netlist; every step runs even after one fails, and the target fails at the end if any did
FAILED := build/signoff-failed.txt
signoff:
	$(MAKE) clean
	$(MAKE) views
	@rm -f $(FAILED)
	signoff run signoff/$(TOP).toml --out build/signoff-full -j 8 --record || echo signoff >> $(FAILED)
	signoff run signoff/$(SLOW_GRADE).toml --out build/signoff-$(SLOW_PERIOD_PS) -j 8 --record || echo signoff-$(SLOW_PERIOD_PS) >> $(FAILED)
	$(MAKE) signoff-views || echo signoff-views >> $(FAILED)
	STAGE_DIR=$(BUILD) CHECK_DEF=$(BUILD)/final.def openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  || echo checks >> $(FAILED)
	$(MAKE) xcheck || echo xcheck >> $(FAILED)
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v SCAN_CHAINS=$(BUILD)/final_chains.tsv || echo scan-shift >> $(FAILED)
	$(MAKE) vt-check VT_NETLIST=$(BUILD)/final.v || echo vt-check >> $(FAILED)
	$(MAKE) vt-report || echo vt-report >> $(FAILED)
	$(MAKE) power POWER_PERIOD_PS=$(CLK_PERIOD_PS) POWER_NETLIST=$(BUILD)/final.v POWER_DEF=$(BUILD)/final.def POWER_SPEF=$(BUILD)/final.spef \
	  || echo power-$(CLK_PERIOD_PS) >> $(FAILED)
	$(MAKE) power POWER_PERIOD_PS=$(SLOW_PERIOD_PS) POWER_NETLIST=$(BUILD)/final.v POWER_DEF=$(BUILD)/final.def POWER_SPEF=$(BUILD)/final.spef \
	  || echo power-$(SLOW_PERIOD_PS) >> $(FAILED)
	STAGE_DIR=$(BUILD) HOLD_MODE=func openroad -exit -no_splash -threads $(THREADS) scripts/hold_cells.tcl > build/hold_cells.txt 2>&1 || echo hold-cells >> $(FAILED)
	sh scripts/worst_paths.sh build/signoff-full > build/worst_paths.txt || echo worst-paths >> $(FAILED)
	sh scripts/worst_paths.sh build/signoff-$(SLOW_PERIOD_PS) > build/worst_paths_$(SLOW_PERIOD_PS).txt || echo worst-paths-$(SLOW_PERIOD_PS) >> $(FAILED)
	sh scripts/unit_slacks.sh build/signoff-full/timing/func/SS/sta.tsv max > build/unit_slacks.txt || echo unit-slacks >> $(FAILED)
	sh scripts/unit_slacks.sh build/signoff-full/timing/func/FF/sta.tsv min > build/unit_hold_slacks.txt || echo unit-hold-slacks >> $(FAILED)
	@if [ -s $(FAILED) ]; then echo "failed: $$(cat $(FAILED) | tr '\n' ' ')"; exit 1; fi

# the release bars of both grades, on the layouts that make signoff built
release:
	@rm -f $(FAILED)
	signoff run signoff/$(TOP).toml --release --out build/signoff-release || echo release >> $(FAILED)
	signoff run signoff/$(SLOW_GRADE).toml --release --out build/signoff-release-$(SLOW_PERIOD_PS) || echo release-$(SLOW_PERIOD_PS) >> $(FAILED)
	@if [ -s $(FAILED) ]; then echo "failed: $$(cat $(FAILED) | tr '\n' ' ')"; exit 1; fi

early: $(BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.def --out build/signoff-early

equivalence: $(BUILD)/placed.def
	$(equivalence_check)

checks: $(BUILD)/placed.def
	STAGE_DIR=$(BUILD) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

picture: $(BUILD)/placed.def $(BUILD)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placed.png openroad -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/final.def IMAGE=$(BUILD)/routed.png openroad -no_splash -exit flow/picture.tcl
	convert $(BUILD)/placed.png -resize 760x -colors 32 doc/images/placed.png
	convert $(BUILD)/routed.png -resize 760x -colors 32 doc/images/routed.png

clean:
	rm -rf build/flow build/change

FORCE:
