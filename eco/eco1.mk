# release 1.3, functional ECO 1 (front-face select), made on the finished database of release 1.2
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_BUILD := $(ECO1)/flow
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_TREES := rtl model tb tests
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NAME := $(TOP)_eco1
ECO1_SLOW_NAME := $(TOP)_1100mhz_eco1

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-views eco1-release-views eco1-picture eco1-checks eco1-model-check eco1-ci

eco1-src: $(ECO1_SRC)/patched.txt
eco1-synth: $(ECO1_BUILD)/synth.v
eco1: $(ECO1_BUILD)/final.def
eco1-gds: $(ECO1_BUILD)/final.gds

# the frozen sources are copied and patched, and the patched model writes its cases beside the released ones
$(ECO1)/src.sha: $(ECO1_PATCHES) $(shell find $(ECO1_TREES) -type f -not -name '*.pyc' 2>/dev/null | sort) FORCE
	$(stamp)
$(ECO1_SRC)/patched.txt: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && $(PYTHON) model/gen_vectors.py tests/cases > gen_vectors.log
	cd $(ECO1_SRC) && find $(ECO1_TREES) -type f -not -name '*.pyc' | sort | xargs sha256sum > patched.txt
$(ECO1_RTL) $(ECO1_SRC)/tb/utiel_tsu_tb.sv: $(ECO1_SRC)/patched.txt ;

# the patched RTL through the frozen synthesis script, the netlist that equivalence holds the ECO layout to
$(ECO1_BUILD)/synth.sha: $(ECO1_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk tools/builds.mk FORCE
	$(stamp)
$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.sha
	$(call run_stage,synth,$(call synthesize_sources,$(ECO1_BUILD),$(ECO1_RTL)),$(ECO1_BUILD))

# cells of the change on release 1.2's finished database, every start cell locked
# this file is read before the Makefile sets its own lists, so the layout's common files are named here
ECO1_COMMON := flow/settings.tcl flow/common.tcl flow/eco1_common.tcl tools/tools.mk tools/builds.mk
$(ECO1_BUILD)/place.sha: $(BUILD)/final.def $(ECO1_BUILD)/synth.v $(SDC_FUNC) flow/eco1_place.tcl $(ECO1_COMMON) FORCE
	$(stamp)
$(ECO1_BUILD)/placed.odb: $(ECO1_BUILD)/place.sha
	$(call run_stage,eco1_place,$(call place_and_route_in,$(ECO1_BUILD),flow/eco1_place.tcl,ECO1_START=$(BUILD)),$(ECO1_BUILD))

# the nets whose pins changed, routed again
$(ECO1_BUILD)/route.sha: $(ECO1_BUILD)/placed.odb $(SDC_FUNC) flow/eco1_route.tcl $(ECO1_COMMON) FORCE
	$(stamp)
$(ECO1_BUILD)/routed.odb: $(ECO1_BUILD)/route.sha
	$(call run_stage,eco1_route,$(call place_and_route_in,$(ECO1_BUILD),flow/eco1_route.tcl,,$(LAYOUT_THREADS)),$(ECO1_BUILD))

# the block's repair round on extracted wires, on the new paths alone
$(ECO1_BUILD)/repair.sha: $(ECO1_BUILD)/routed.odb $(SDC_FUNC) flow/eco1_repair.tcl $(ECO1_COMMON) FORCE
	$(stamp)
$(ECO1_BUILD)/repaired.odb: $(ECO1_BUILD)/repair.sha
	$(call run_stage,eco1_repair,$(call place_and_route_in,$(ECO1_BUILD),flow/eco1_repair.tcl,,$(LAYOUT_THREADS)),$(ECO1_BUILD))

# fill back where the new cells left room, and the hand-off files
$(ECO1_BUILD)/finish.sha: $(ECO1_BUILD)/repaired.odb $(SDC_FUNC) flow/eco1_finish.tcl $(ECO1_COMMON) FORCE
	$(stamp)
$(ECO1_BUILD)/final.def: $(ECO1_BUILD)/finish.sha
	$(call run_stage,eco1_finish,$(call place_and_route_in,$(ECO1_BUILD),flow/eco1_finish.tcl,ECO1_START=$(BUILD)),$(ECO1_BUILD))

# the ECO block's views, named after its sign-off configurations; its abstract views are released under views/eco1
eco1-views: $(ECO1_SRC)/patched.txt
	$(MAKE) views VIEWS_BUILD=$(ECO1_BUILD) VIEWS_GRADE_FAST=$(ECO1_NAME) VIEWS_GRADE_SLOW=$(ECO1_SLOW_NAME) VIEWS_RTL="$(ECO1_RTL)"

eco1-release-views: eco1-views
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1_BUILD)/views/,$(RELEASED_VIEWS)) $(ECO1_BUILD)/scan_chains.tsv views/eco1/

# the routed ECO block
eco1-picture: $(ECO1_BUILD)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< IMAGE=$(ECO1_BUILD)/routed.png openroad -no_splash -exit flow/picture.tcl
	convert $(ECO1_BUILD)/routed.png -resize 760x -colors 32 doc/images/eco1_routed.png

# the project's own checks on the ECO block, every one run even after one fails
ECO1_FAILED := build/eco1-failed.txt
ECO1_BENCH_PLUSARGS := +cases=$(ECO1_SRC)/tests/cases
eco1_power = $(MAKE) power POWER_PERIOD_PS=$(1) POWER_NETLIST=$(ECO1_BUILD)/final.v POWER_DEF=$(ECO1_BUILD)/final.def \
  POWER_SPEF=$(ECO1_BUILD)/final.spef POWER_DIR=build/power/eco1/k$(K) POWER_TB=$(ECO1_SRC)/tb POWER_PLUSARGS="$(ECO1_BENCH_PLUSARGS)"
eco1-checks: $(ECO1_BUILD)/final.def
	@rm -f $(ECO1_FAILED)
	STAGE_DIR=$(BUILD) CHECK_DEF=$(ECO1_BUILD)/final.def openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  || echo eco1-checks >> $(ECO1_FAILED)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO1_BUILD)/final.v SCAN_CHAINS=$(ECO1_BUILD)/scan_chains.tsv TB_BUILD=build/eco1/tb \
	  || echo eco1-scan-shift >> $(ECO1_FAILED)
	sh tools/xcheck.sh $(ECO1_RTL) || echo eco1-xcheck >> $(ECO1_FAILED)
	$(MAKE) vt-check VT_NETLIST=$(ECO1_BUILD)/final.v || echo eco1-vt-check >> $(ECO1_FAILED)
	$(call eco1_power,$(CLK_PERIOD_PS)) || echo eco1-power-$(CLK_PERIOD_PS) >> $(ECO1_FAILED)
	$(call eco1_power,$(SLOW_PERIOD_PS)) || echo eco1-power-$(SLOW_PERIOD_PS) >> $(ECO1_FAILED)
	@if [ -s $(ECO1_FAILED) ]; then echo "failed: $$(cat $(ECO1_FAILED) | tr '\n' ' ')"; exit 1; fi

# the patched model's own checks, in the copy
eco1-model-check: $(ECO1_SRC)/patched.txt
	cd $(ECO1_SRC) && $(PYTHON) model/check_model.py

# the landing checks of the ECO's fast grade, on the patched sources
eco1-ci: eco1-model-check
	signoff run signoff/$(ECO1_NAME).toml --only lock,design,bench --out build/signoff-ci-eco1
