POWER_NETLIST ?= $(BUILD)/placed.v
POWER_DEF ?= $(BUILD)/placed.def
POWER_DIR ?= build/power/k$(K)
POWER_SPEF ?=
# the testbench folder and extra plusargs, for a bench other than the released one
POWER_TB ?= tb
POWER_PLUSARGS ?=

.PHONY: power

# standard-cell power at full, quarter and idle load, on the placed netlist unless told otherwise;
# POWER_SPEF gives extracted parasitics in place of the placement estimate
# the period is given for each run, since the bench's own default is the 1.1 GHz grade's and the flow's is 1.2 GHz;
# it sets both the simulated clock and the constraints that the power analysis reads
power: $(or $(POWER_DEF),$(POWER_NETLIST))
	@test -n "$(POWER_PERIOD_PS)" || { echo "power: give the clock period, POWER_PERIOD_PS=833 or 909"; exit 1; }
	POWER_SPEF=$(POWER_SPEF) THREADS=$(THREADS) CLK_PERIOD_PS=$(POWER_PERIOD_PS) TB_DIR=$(POWER_TB) BENCH_PLUSARGS="$(POWER_PLUSARGS)" \
	  sh scripts/power/measure.sh $(POWER_NETLIST) "$(POWER_DEF)" $(K) \
	  $$(awk 'BEGIN { printf "%.3f", $(POWER_PERIOD_PS) / 1000 }') $(POWER_DIR)/$(POWER_PERIOD_PS)
