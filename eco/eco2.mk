# release 1.6, metal-only ECO 2 (culling off at reset, metal revision), made on the finished database of release 1.5
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_BUILD := $(ECO2)/flow
ECO2_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO2_TREES := rtl model tb tests
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_NAME := $(TOP)_eco2
ECO2_SLOW_NAME := $(TOP)_1100mhz_eco2
ECO2_SCRIPT := eco/culling_off.tcl

.PHONY: eco2-src eco2-synth eco2 eco2-gds eco2-views eco2-signoff-views eco2-release-views eco2-picture eco2-checks eco2-model-check eco2-ci \
  eco2-signoff eco2-release

eco2-src: $(ECO2_SRC)/patched.txt
eco2-synth: $(ECO2_BUILD)/synth.v

# the frozen sources are copied and patched, and the patched model writes its cases over the copied ones
$(ECO2)/src.sha: $(ECO2_PATCHES) $(shell find $(ECO2_TREES) -type f -not -name '*.pyc' 2>/dev/null | sort) FORCE
	$(stamp)
$(ECO2_SRC)/patched.txt: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREES) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	cd $(ECO2_SRC) && $(PYTHON) model/gen_vectors.py tests/cases > gen_vectors.log
	cd $(ECO2_SRC) && find $(ECO2_TREES) -type f -not -name '*.pyc' | sort | xargs sha256sum > patched.txt
$(ECO2_RTL) $(ECO2_SRC)/tb/utiel_tsu_tb.sv: $(ECO2_SRC)/patched.txt ;

# the patched RTL through the frozen synthesis script, the netlist that equivalence holds the ECO layout to
$(ECO2_BUILD)/synth.sha: $(ECO2_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk tools/builds.mk FORCE
	$(stamp)
$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.sha
	$(call run_stage,synth,$(call synthesize_sources,$(ECO2_BUILD),$(ECO2_RTL)),$(ECO2_BUILD))

# the change stages on release 1.5's finished database, under the metal-only rules
ECO2_CHANGE := CHANGE_DIR=$(ECO2_BUILD) CHANGE_SCRIPT=$(ECO2_SCRIPT) CHANGE_KIND=metal
eco2: $(ECO2_BUILD)/synth.v
	$(MAKE) change $(ECO2_CHANGE)
eco2-gds: eco2
	$(MAKE) change-gds $(ECO2_CHANGE)

# the ECO block's views, named after its sign-off configurations; its Liberty models are released under views/eco2,
# and its LEF and chain table are held equal to release 1.5's
eco2-views: $(ECO2_SRC)/patched.txt eco2-gds
	$(MAKE) views VIEWS_BUILD=$(ECO2_BUILD) VIEWS_GRADE_FAST=$(ECO2_NAME) VIEWS_GRADE_SLOW=$(ECO2_SLOW_NAME) VIEWS_RTL="$(ECO2_RTL)"

# the ECO's constraints and SPEF from its own sign-off runs, as for the base
eco2-signoff-views:
	$(MAKE) signoff-views VIEWS_BUILD=$(ECO2_BUILD) VIEWS_GRADE_FAST=$(ECO2_NAME) VIEWS_GRADE_SLOW=$(ECO2_SLOW_NAME) \
	  VIEWS_SIGNOFF_FAST=build/signoff-eco2 VIEWS_SIGNOFF_SLOW=build/signoff-eco2-$(SLOW_PERIOD_PS)

eco2-release-views: eco2-views
	@mkdir -p views/eco2
	cp $(ECO2_BUILD)/views/$(TOP)_SS.lib $(ECO2_BUILD)/views/$(TOP)_FF.lib views/eco2/

# the routed ECO block, with the nets that the change touched
eco2-picture: eco2
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_BUILD)/final.def IMAGE=$(ECO2_BUILD)/routed.png HIGHLIGHT_NETS=$(ECO2_BUILD)/change_touched.txt \
	  openroad -no_splash -exit flow/picture.tcl
	convert $(ECO2_BUILD)/routed.png -resize 760x -colors 32 doc/images/eco2_routed.png

# the project's own checks on the ECO block, every one run even after one fails
ECO2_FAILED := build/eco2-failed.txt
ECO2_BENCH_PLUSARGS := +cases=$(ECO2_SRC)/tests/cases
eco2_power = $(MAKE) power POWER_PERIOD_PS=$(1) POWER_NETLIST=$(ECO2_BUILD)/final.v POWER_DEF=$(ECO2_BUILD)/final.def \
  POWER_SPEF=$(ECO2_BUILD)/final.spef POWER_DIR=build/power/eco2/k$(K) POWER_TB=$(ECO2_SRC)/tb POWER_PLUSARGS="$(ECO2_BENCH_PLUSARGS)"
eco2-checks: eco2-gds
	@rm -f $(ECO2_FAILED)
	STAGE_DIR=$(BUILD) CHECK_DEF=$(ECO2_BUILD)/final.def openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  || echo eco2-checks >> $(ECO2_FAILED)
	$(PYTHON) scripts/eco_report.py $(BUILD)/final.def $(ECO2_BUILD)/final.def $(ECO2_BUILD)/change_touched.txt \
	  > $(ECO2)/change_report.txt || echo eco2-report >> $(ECO2_FAILED)
	cat $(ECO2)/change_report.txt
	cmp $(BUILD)/final_chains.tsv $(ECO2_BUILD)/scan_chains.tsv || echo eco2-chains >> $(ECO2_FAILED)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_BUILD)/final.v SCAN_CHAINS=$(ECO2_BUILD)/scan_chains.tsv TB_BUILD=$(ECO2)/tb \
	  || echo eco2-scan-shift >> $(ECO2_FAILED)
	sh tools/xcheck.sh $(ECO2_RTL) || echo eco2-xcheck >> $(ECO2_FAILED)
	$(MAKE) vt-check VT_NETLIST=$(ECO2_BUILD)/final.v || echo eco2-vt-check >> $(ECO2_FAILED)
	$(MAKE) gds-layers GDS_BASE=$(BUILD)/final.gds GDS_CHANGED=$(ECO2_BUILD)/final.gds GDS_REPORT=$(ECO2)/gds_layers.txt \
	  || echo eco2-gds-layers >> $(ECO2_FAILED)
	$(call eco2_power,$(CLK_PERIOD_PS)) || echo eco2-power-$(CLK_PERIOD_PS) >> $(ECO2_FAILED)
	$(call eco2_power,$(SLOW_PERIOD_PS)) || echo eco2-power-$(SLOW_PERIOD_PS) >> $(ECO2_FAILED)
	@if [ -s $(ECO2_FAILED) ]; then echo "failed: $$(cat $(ECO2_FAILED) | tr '\n' ' ')"; exit 1; fi

# the patched model's own checks, in the copy
eco2-model-check: $(ECO2_SRC)/patched.txt
	cd $(ECO2_SRC) && $(PYTHON) model/check_model.py

# the landing checks of both grades on the patched sources
eco2-ci: eco2-model-check
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco2
	signoff run signoff/$(ECO2_SLOW_NAME).toml --only lock,design,bench --out build/signoff-ci-eco2-1100mhz
