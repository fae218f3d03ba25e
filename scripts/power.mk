POWER_NETLIST ?= $(BUILD)/placed.v
POWER_DEF ?= $(BUILD)/placed.def
POWER_DIR ?= build/power/k$(K)
POWER_SPEF ?=

.PHONY: power

# standard-cell power at full, quarter and idle load, on the placed netlist unless told otherwise;
# POWER_SPEF gives extracted parasitics in place of the placement estimate
power: $(or $(POWER_DEF),$(POWER_NETLIST))
	POWER_SPEF=$(POWER_SPEF) THREADS=$(THREADS) sh scripts/power/measure.sh $(POWER_NETLIST) "$(POWER_DEF)" $(K) $(TB_PERIOD_NS) $(POWER_DIR)
