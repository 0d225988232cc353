# idle standard-cell power against the sustained workload, on the final layout

POWER_DIR ?= build/power
POWER_SLICE_NETLIST ?= build/signoff/xbar_slice/layout/final.v
POWER_TOP_NETLIST ?= build/signoff/xbar_top/layout/final.v
POWER_SLICE_SPEF ?= build/signoff/xbar_slice/parasitics/tt_025C_1v80.spef
POWER_TOP_SPEF ?= build/signoff/xbar_top/parasitics/tt_025C_1v80.spef

# the requirements' target: idle at most 15% of full load
IDLE_POWER_LIMIT := 0.15

idle_power = scripts/idle_power.sh -l $(IDLE_POWER_LIMIT)
power_parasitics = $(POWER_SLICE_SPEF) $(POWER_TOP_SPEF)
gate_open = $(POWER_DIR)/gate_open

.PHONY: idle-power power-selftest
idle-power:
	$(idle_power) -o $(POWER_DIR)/final $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(power_parasitics)

# A copy of the slice netlist with its root clock gate held open is
# simulated, and its activity read on the real netlist and parasitics. The
# check must fail on the ratio, and not for another reason.
power-selftest:
	@mkdir -p $(gate_open)
	sed -f tests/cases/power_gate_open.sed $(POWER_SLICE_NETLIST) > $(gate_open)/xbar_slice.v
	@changed=$$(diff $(POWER_SLICE_NETLIST) $(gate_open)/xbar_slice.v | grep -c '^>' || true); \
	  [ "$$changed" -eq 1 ] || { echo "tests/cases/power_gate_open.sed changed $$changed lines of the slice netlist, not 1"; exit 1; }
	@if $(idle_power) -o $(gate_open) -s $(gate_open)/xbar_slice.v $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(power_parasitics) \
	  > $(gate_open)/check.log 2>&1; then \
	  cat $(gate_open)/check.log; echo "the idle power check passed a slice whose root clock gate is held open"; exit 1; fi
	@grep -q "^IDLE POWER FAIL" $(gate_open)/check.log || { tail -20 $(gate_open)/check.log; echo "the idle power check failed for another reason than the open gate"; exit 1; }
	@grep -E "^(power, mW|clock network|registers|combinational|standard cells|IDLE POWER)" $(gate_open)/check.log
	@echo "the idle power check refused the slice whose root clock gate is held open"
