# how often each unit clock gate opens and how long it stays closed, in every bench run
ACTIVITY_BUILD ?= build/activity
ACTIVITY_COUNTER := scripts/tsu_gate_activity.sv
ACTIVITY_GATES := u_setup.u_front_unit_gate u_setup.u_frame_unit_gate u_setup.u_depth_unit_gate u_setup.u_result_unit_gate \
  u_attr_buffer.u_read_unit_gate u_result_queue.u_queue_unit_gate u_counter_unit_gate
# this file is read before tb/tb.mk, so the prerequisites are listed here and the bench's own lists serve only the recipe
ACTIVITY_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/models/*.v tb/*.svh) tb/utiel_tsu_tb.sv $(ACTIVITY_COUNTER)

.PHONY: gate-activity gate-activity-table

$(ACTIVITY_BUILD)/utiel_tsu_tb: $(ACTIVITY_SOURCES)
	@mkdir -p $(ACTIVITY_BUILD)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --Mdir $(ACTIVITY_BUILD)/obj -o ../utiel_tsu_tb \
	  $(TB_MODELS) $(TB_RTL) tb/utiel_tsu_tb.sv $(ACTIVITY_COUNTER) > $(ACTIVITY_BUILD)/build.log 2>&1 \
	  || { tail -40 $(ACTIVITY_BUILD)/build.log; exit 1; }

# table of the GATE lines in the run logs of one folder, with a line per gate over all runs
activity_table = awk -v gates="$(ACTIVITY_GATES)" -f scripts/gate_activity.awk $(foreach run,$(TB_RUNS),$(1)/$(run).log) \
	  > $(1)/gate_activity.tsv.new && mv $(1)/gate_activity.tsv.new $(1)/gate_activity.tsv \
	  && grep '^all' $(1)/gate_activity.tsv && echo "gate-activity: $(1)/gate_activity.tsv" \
	  || { rm -f $(1)/gate_activity.tsv.new; echo "gate-activity: no table from $(1)"; false; }

# the table is written even after a failed run, and the target fails after it
gate-activity: $(ACTIVITY_BUILD)/utiel_tsu_tb
	@failed=0; \
	$(call tb_runs,$(ACTIVITY_BUILD),,); \
	$(call activity_table,$(ACTIVITY_BUILD)) || failed=1; \
	exit $$failed

# the table alone, from the logs in ACTIVITY_LOGS
ACTIVITY_LOGS ?= $(ACTIVITY_BUILD)

gate-activity-table:
	@$(call activity_table,$(ACTIVITY_LOGS))
