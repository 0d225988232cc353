# flat timing, clock report, latency agreement and hold-buffer area, on what
# sign-off and the flow leave for each level

FLAT_DIR ?= build/flat
FLAT_SLICE_NETLIST ?= build/signoff/xbar_slice/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/xbar_top/layout/final.v
FLAT_SLICE_PARASITICS ?= build/signoff/xbar_slice/parasitics
FLAT_TOP_PARASITICS ?= build/signoff/xbar_top/parasitics
HOLD_SLICE_ODB ?= build/xbar_slice/results/sky130hd/xbar_slice/eco/6_final.odb
HOLD_TOP_ODB ?= build/xbar_top/results/sky130hd/xbar_top/eco/6_final.odb
HOLD_SLICE_LOGS ?= build/xbar_slice/logs/sky130hd/xbar_slice/base
HOLD_TOP_LOGS ?= build/xbar_top/logs/sky130hd/xbar_top/base

# one session a mode and corner, each given an hour
STA_SESSION ?= timeout 3600 sta -no_init -no_splash -exit
spef_slow := ss_100C_1v60
spef_fast := ff_n40C_1v95
# The corner may be a shell variable of the recipe's loop, so its SPEF is
# named by the shell.
spef_of = $$(if [ $(1) = slow ]; then echo $(spef_slow); else echo $(spef_fast); fi)
flat_inputs = PDK_ROOT=$(PDK_ROOT) SRAM_LIB=$(SRAM_LIB) FLAT_CORNER=$(1) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$(call spef_of,$(1)).spef FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(call spef_of,$(1)).spef

.PHONY: stachecks flat-timing clock-report latency-check hold-area stachecks-selftest
stachecks: flat-timing clock-report latency-check hold-area

flat-timing:
	@mkdir -p $(FLAT_DIR)/timing
	@rm -f $(FLAT_DIR)/timing/*.row
	@set -o pipefail; status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(call flat_inputs,$$corner) FLAT_MODE=$$mode FLAT_SDC=constraints/xbar_top_$$mode.sdc \
				FLAT_REPORT=$(FLAT_DIR)/timing/$${mode}_$$corner.rpt \
				$(STA_SESSION) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/timing/$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	table=$(FLAT_DIR)/flat_timing.rst; \
	rule="======  ======  ==============  ==============  =============  ============="; \
	{ echo "Flat timing of xbar_top and its slices on extracted parasitics"; echo; echo "$$rule"; \
		echo "mode    corner  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)"; echo "$$rule"; } > $$table; \
	for mode in func shift; do \
		for corner in slow fast; do \
			row=$(FLAT_DIR)/timing/$${mode}_$$corner.row; \
			if [ -f $$row ]; then read -r -a figures < $$row; else figures=($$mode $$corner "not run" - - -); status=1; fi; \
			printf "%-6s  %-6s  %14s  %14s  %13s  %13s\n" "$${figures[@]}" >> $$table; \
		done; \
	done; \
	echo "$$rule" >> $$table; \
	cat $$table; \
	exit $$status

clock-report:
	@mkdir -p $(FLAT_DIR)/clock
	@rm -f $(FLAT_DIR)/clock/*.rst
	@set -o pipefail; status=0; \
	for corner in slow fast; do \
		$(call flat_inputs,$$corner) FLAT_SDC=constraints/xbar_top_func.sdc FLAT_REPORT=$(FLAT_DIR)/clock/$$corner.rst \
			$(STA_SESSION) scripts/clock_report.tcl 2>&1 | tee $(FLAT_DIR)/clock/$$corner.log || status=1; \
		[ -f $(FLAT_DIR)/clock/$$corner.rst ] || status=1; \
	done; \
	for corner in slow fast; do cat $(FLAT_DIR)/clock/$$corner.rst; done > $(FLAT_DIR)/clock_report.rst; \
	exit $$status

# The slice's own constraints are read in a session of the slice alone,
# whose figures the flat session then compares.
latency-check:
	@mkdir -p $(FLAT_DIR)/latency
	@rm -f $(FLAT_DIR)/latency/*.rst $(FLAT_DIR)/latency/*.txt
	@set -o pipefail; status=0; \
	for corner in slow fast; do \
		figures=$(FLAT_DIR)/latency/slice_$$corner.txt; \
		$(call flat_inputs,$$corner) LATENCY_STAGE=slice LATENCY_FIGURES=$$figures SLICE_SDC=constraints/xbar_slice_func.sdc \
			$(STA_SESSION) scripts/latency_check.tcl 2>&1 | tee $(FLAT_DIR)/latency/slice_$$corner.log || status=1; \
		$(call flat_inputs,$$corner) LATENCY_STAGE=flat LATENCY_FIGURES=$$figures FLAT_SDC=constraints/xbar_top_func.sdc \
			FLAT_REPORT=$(FLAT_DIR)/latency/$$corner.rst \
			$(STA_SESSION) scripts/latency_check.tcl 2>&1 | tee $(FLAT_DIR)/latency/flat_$$corner.log || status=1; \
		[ -f $(FLAT_DIR)/latency/$$corner.rst ] || status=1; \
	done; \
	for corner in slow fast; do cat $(FLAT_DIR)/latency/$$corner.rst; echo; done > $(FLAT_DIR)/latency_check.rst; \
	exit $$status

hold-area:
	@mkdir -p $(FLAT_DIR)/hold
	@rm -f $(FLAT_DIR)/hold/*.row
	@set -o pipefail; status=0; \
	for level in slice top; do \
		if [ $$level = slice ]; then odb=$(HOLD_SLICE_ODB); logs=$(HOLD_SLICE_LOGS); else odb=$(HOLD_TOP_ODB); logs=$(HOLD_TOP_LOGS); fi; \
		HOLD_LEVEL=xbar_$$level HOLD_ODB=$$odb HOLD_LOGS=$$logs HOLD_RESULT=$(FLAT_DIR)/hold/$$level.row \
			timeout 1800 openroad -exit -no_init -no_splash scripts/hold_area.tcl 2>&1 | tee $(FLAT_DIR)/hold/$$level.log || status=1; \
	done; \
	table=$(FLAT_DIR)/hold_area.rst; \
	rule="==========  ==============  ===================  ============  ===============  =========  =============="; \
	{ echo "Hold buffers against the standard-cell area (fill, decap, taps and macros left out)"; echo; echo "$$rule"; \
		echo "level       standard cells  standard area (um2)  hold buffers  hold area (um2)  share (%)  logged by flow"; echo "$$rule"; } > $$table; \
	for level in slice top; do \
		row=$(FLAT_DIR)/hold/$$level.row; \
		if [ -f $$row ]; then read -r -a figures < $$row; else figures=(xbar_$$level "not run" - - - - -); status=1; fi; \
		printf "%-10s  %14s  %19s  %12s  %15s  %9s  %14s\n" "$${figures[@]}" >> $$table; \
	done; \
	echo "$$rule" >> $$table; \
	cat $$table; \
	exit $$status

# $(call refuses,command,log,verdict): the check must fail on the bad input,
# with its own verdict rather than another error
define refuses
	if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed a bad input: $(2)"; exit 1; fi
	grep -q -e "$(3)" $(2) || { tail -5 $(2); echo "the check failed for another reason than the bad input: $(2)"; exit 1; }
	grep -m1 -e "$(3)" $(2)
endef

SELFTEST_DIR = $(FLAT_DIR)/selftest
stachecks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@echo "flat timing without the top's parasitics"
	@$(call refuses,$(call flat_inputs,slow) FLAT_TOP_SPEF=$(SELFTEST_DIR)/none.spef FLAT_MODE=func FLAT_SDC=constraints/xbar_top_func.sdc \
		FLAT_REPORT=$(SELFTEST_DIR)/no_spef.rpt $(STA_SESSION) scripts/flat_timing.tcl,$(SELFTEST_DIR)/no_spef.log,missing file $(SELFTEST_DIR)/none.spef)
	@echo "flat timing with an uncertainty that no path meets"
	@$(call refuses,$(call flat_inputs,slow) FLAT_MODE=func FLAT_SDC=tests/cases/flat_uncertainty.sdc \
		FLAT_REPORT=$(SELFTEST_DIR)/uncertainty.rpt $(STA_SESSION) scripts/flat_timing.tcl,$(SELFTEST_DIR)/uncertainty.log,FAIL: negative slack)
	@echo "flat timing in shift mode with the scan enable's hold to the pclk flops left out"
	@sed -f tests/cases/shift_scan_enable_hold.sed constraints/xbar_top_shift.sdc > $(SELFTEST_DIR)/shift_scan_enable_hold.sdc
	@$(call refuses,$(call flat_inputs,fast) FLAT_MODE=shift FLAT_SDC=$(SELFTEST_DIR)/shift_scan_enable_hold.sdc \
		FLAT_REPORT=$(SELFTEST_DIR)/scan_enable_hold.rpt $(STA_SESSION) scripts/flat_timing.tcl,$(SELFTEST_DIR)/scan_enable_hold.log,no hold path from scan_en to pclk)
	@echo "clock report with a delay chain spliced into one macro clock pin"
	@python3 tests/cases/clock_delay_chain.py $(FLAT_TOP_NETLIST) $(FLAT_TOP_PARASITICS)/$(spef_slow).spef \
		$(SELFTEST_DIR)/top_delay_chain.v $(SELFTEST_DIR)/top_delay_chain.spef u_qmem0.u_a/u_macro/clk0
	@$(call refuses,$(call flat_inputs,slow) FLAT_TOP_NETLIST=$(SELFTEST_DIR)/top_delay_chain.v FLAT_TOP_SPEF=$(SELFTEST_DIR)/top_delay_chain.spef \
		FLAT_SDC=constraints/xbar_top_func.sdc FLAT_REPORT=$(SELFTEST_DIR)/delay_chain.rst $(STA_SESSION) scripts/clock_report.tcl,$(SELFTEST_DIR)/delay_chain.log,FAIL: clock report.*latest u_qmem0.u_a/u_macro/clk0)
	@echo "latency check with a slice SDC that states a wrong latency"
	@$(call flat_inputs,slow) LATENCY_STAGE=slice LATENCY_FIGURES=$(SELFTEST_DIR)/late_latency.txt SLICE_SDC=tests/cases/slice_late_latency.sdc \
		$(STA_SESSION) scripts/latency_check.tcl > $(SELFTEST_DIR)/late_latency_slice.log 2>&1 || { cat $(SELFTEST_DIR)/late_latency_slice.log; exit 1; }
	@$(call refuses,$(call flat_inputs,slow) LATENCY_STAGE=flat LATENCY_FIGURES=$(SELFTEST_DIR)/late_latency.txt FLAT_SDC=constraints/xbar_top_func.sdc \
		FLAT_REPORT=$(SELFTEST_DIR)/late_latency.rst $(STA_SESSION) scripts/latency_check.tcl,$(SELFTEST_DIR)/late_latency.log,FAIL: clock latency)
	@echo "hold area on a copy of the top's database with extra hold buffers"
	@HOLD_ODB=$(HOLD_TOP_ODB) BROKEN_ODB=$(SELFTEST_DIR)/extra_hold.odb openroad -exit -no_init -no_splash tests/cases/extra_hold_buffers.tcl \
		> $(SELFTEST_DIR)/extra_hold_copy.log 2>&1 || { cat $(SELFTEST_DIR)/extra_hold_copy.log; exit 1; }
	@$(call refuses,HOLD_LEVEL=xbar_top HOLD_ODB=$(SELFTEST_DIR)/extra_hold.odb HOLD_LOGS=$(HOLD_TOP_LOGS) HOLD_RESULT=$(SELFTEST_DIR)/extra_hold.row \
		openroad -exit -no_init -no_splash scripts/hold_area.tcl,$(SELFTEST_DIR)/extra_hold.log,FAIL: hold buffers)
