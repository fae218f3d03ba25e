# threshold mix of a netlist; CI checks the placed one, make signoff the routed one
VT_NETLIST ?= $(BUILD)/placed.v

.PHONY: vt-check
vt-check:
	$(PYTHON) scripts/check_vt.py $(VT_NETLIST)
