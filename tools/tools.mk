SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

SLVT ?= 0

# synthesis: output folder, K, threads, SLVT allowed, constraints, sources; the constraints at the period that synthesis aims at
synthesize = CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH) tools/synth.tcl $(1) $(K) $(THREADS) $(SLVT) $(SDC_FUNC) $(RTL_FILES) $(SRAM_MODELS)

# one layout stage: the script runs from the root and finds its checkpoints in STAGE_DIR
# optional arguments: settings for the script's environment, and a thread count in place of THREADS
place_and_route = STAGE_DIR=$(BUILD) SDC_FILE=$(SDC_FUNC) $(2) $(PNR) -exit -no_splash -threads $(or $(3),$(THREADS)) $(1)

# a report script on the flow's databases, which only the layout tool reads
# optional argument: settings for the script's environment
layout_report = STAGE_DIR=$(BUILD) $(2) $(PNR) -exit -no_splash -threads 1 $(1)

# equivalence of the placed netlist with the RTL, scan_en held low and scan_out taken off both sides
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
define equivalence_check
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIB_FILES)) --blackbox fakeregfile_128x64 --blackbox fakeregfile_64x64 -G CYCLES_PER_TRIANGLE=$(K) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) $(SRAM_MODELS) > $(EQUIV_DIR)/reference.log 2>&1
	STAGE_DIR=$(BUILD) EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v $(PNR) -exit -no_splash tools/eqcheck_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(realpath $(BUILD))/stages $(EQUIV_DIR)/in/stages
	# the stage netlists name the SRAMs but do not declare them, and eqcheck drops every stage that it cannot read
	for stage in $(EQUIV_DIR)/in/stages/*.v; do cat $(EQUIV_DIR)/in/reference.v.boxes >> $$stage; done
	sed -e 's|@LIBS@|$(EQUIV_LIBS)|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
EQUIV_LIB_FILES = $(filter-out %SRAM_SS_nldm_220122.lib.gz %SRAM_SS_nldm_211120.lib.gz %SRAM_SS_nldm_220123.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))
EQUIV_LIBS = $(subst $(eval) ,$(comma),$(patsubst %,"%",$(EQUIV_LIB_FILES)))
comma := ,
SRAM_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
