# threshold mix of a netlist; CI checks the placed one, make signoff the routed one
VT_NETLIST ?= $(BUILD)/placed.v

.PHONY: vt-check
vt-check:
	$(PYTHON) scripts/check_vt.py $(VT_NETLIST)

# hand-off LEF and Liberty against the RTL's ports, the routed die and the port budgets
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DEF ?= $(BUILD)/final.def
VIEWS_WORK ?= build/views
VIEWS_RTL ?= $(RTL_FILES)
# the clock gate cell and the SRAMs are read as blackboxes from their Liberty, which is all a port list needs
VIEWS_LIBS = $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: views-check
views-check:
	@mkdir -p $(VIEWS_WORK)
	yosys -q -p "read_liberty -lib $(VIEWS_LIBS); read_slang --top $(TOP) -G CYCLES_PER_TRIANGLE=$(K) $(VIEWS_RTL); tee -q -o $(VIEWS_WORK)/rtl_ports.txt portlist $(TOP)"
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(VIEWS_DEF) VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC=$(SDC_FUNC) \
	  openroad -exit -no_splash -threads 1 scripts/check_views.tcl

# threshold flavours of the finished block by unit and by the stage that chose them, from every stage database
VT_STAGES ?= stitched placed cts routed $(if $(filter eco2,$(FINISH_FROM)),eco eco2) final

.PHONY: vt-report
vt-report: $(BUILD)/final.def
	$(call layout_report,scripts/vt_report.tcl,VT_STAGES="$(VT_STAGES)")
	cat $(BUILD)/vt_report/vt_report.txt

# masks that differ between two GDS files, by an XOR per layer; only metal and via masks may differ
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_REPORT ?= build/gds_layers.txt

.PHONY: gds-layers
gds-layers:
	@test -n "$(GDS_BASE)" && test -n "$(GDS_CHANGED)" || { echo "gds-layers: give GDS_BASE and GDS_CHANGED"; exit 1; }
	@mkdir -p $(dir $(GDS_REPORT))
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(GDS_BASE) $(GDS_CHANGED) $(PLATFORM)/KLayout/asap7.lyp $(PLATFORM)/KLayout/asap7.lyt \
	  > $(GDS_REPORT); status=$$?; cat $(GDS_REPORT); exit $$status
