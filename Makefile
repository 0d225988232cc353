SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-slice

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# a Python with the klayout module
PYTHON_EXE ?= python3
# Threads of the flow's and the ECO's tools: 8 for the slice, 10 for the
# top, each pinned, since a run repeats exactly at a fixed count. The
# results did not follow the count as far as compared: make signoff at 4
# threads (bf5d0d5) had the same violation counts after each of its
# detailed route's first passes as scratch run u2, at 6 threads to global
# routing and 8 after it; the slice's make run at 8 threads from an empty
# build/ gave the same routed database, byte for byte, and the same timing
# views as at 4, in 96 minutes against 164 (run record Top: the scrubber's
# reads, slice output buffers and the reset bound in shift).
NUM_CORES ?= 8
TOP_CORES ?= 10
level_cores = $(if $(filter xbar_top,$(1)),$(TOP_CORES),$(NUM_CORES))
export TMPDIR := /tmp

# sources of a level: the files of its design description, else all of rtl/
design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null),$(wildcard rtl/*.sv))

# The top reads the slice as a hardened block, through its Liberty view.
rtl_xbar_slice := $(call design_files,xbar_slice)
rtl_xbar_top := $(filter-out rtl/xbar_slice.sv,$(call design_files,xbar_top))

# OpenROAD-flow-scripts on one level, with its results under build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) NUM_CORES=$(call level_cores,$(1)) \
	VERILOG_FILES="$(rtl_$(1))"
results = build/$(1)/results/sky130hd/$(1)/base

# A stamp holds the hash of a stage's inputs (files, then settings) and is
# rewritten only when that hash changes, so dates alone never rerun a stage.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum /dev/null $(1); echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# settings of config.mk that synthesis reads, those that the clock tree and
# routing read, and the rest, which the floorplan and placement read
synth_settings = $(shell grep -E '^export (DESIGN_NAME|SYNTH_|ABC_|ADDER_|SDC_FILE|ADDITIONAL_LIBS)' flow/$(1)/config.mk)
late_names := SKIP_CTS_REPAIR_TIMING|POST_CTS_TCL|LEVEL_SDC|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|SKIP_REPORT_METRICS|CTS_[A-Z_]*|[A-Z_]*ROUTE[A-Z_]*|[A-Z_]*ANTENNA[A-Z_]*|[A-Z_]*FILL[A-Z_]*
late_settings = $(shell grep -E '^export ($(late_names)) ' flow/$(1)/config.mk)
early_settings = $(shell grep -vE '^export ($(late_names)) ' flow/$(1)/config.mk | grep '^export')

.PHONY: FORCE
FORCE:

# queue macro views for the flow
# The kit's LEF has no antenna figures, so each input gets a gate area and
# the flow repairs the nets into it. The kit's Liberty limits address and
# mask slew to 0.04 ns, which no cell meets; the SDC's limit stands instead.
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF := build/sram/$(SRAM).lef
SRAM_LIB := build/sram/$(SRAM).lib

$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin = 1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; pin = 0; next} /DIRECTION/{pin = 0} {print}' $< > $@

$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# slice
SLICE := $(call results,xbar_slice)
SLICE_CONFIG := flow/xbar_slice/setup.tcl flow/xbar_slice/scan.tcl flow/xbar_slice/diodes.tcl flow/common/scan_stitch.tcl

build/xbar_slice/stamp/synth: FORCE
	$(call stamp,$(rtl_xbar_slice) constraints/xbar_slice_func.sdc flow/xbar_slice/synth.tcl,$(call synth_settings,xbar_slice))

$(SLICE)/1_synth.odb: build/xbar_slice/stamp/synth
	$(call orfs,xbar_slice) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf results/sky130hd/xbar_slice/base/1_2_yosys.v build/xbar_slice/synth.v

build/xbar_slice/stamp/floorplan: FORCE | $(SLICE)/1_synth.odb
	$(call stamp,$(SLICE)/1_2_yosys.v $(SLICE)/1_synth.sdc $(SLICE_CONFIG) flow/xbar_slice/floorplan.tcl flow/xbar_slice/pdn.tcl flow/common/scan_replace.tcl,$(call early_settings,xbar_slice))

$(SLICE)/2_floorplan.odb: build/xbar_slice/stamp/floorplan
	$(call orfs,xbar_slice) do-floorplan

build/xbar_slice/stamp/gpl: FORCE | $(SLICE)/2_floorplan.odb
	$(call stamp,build/xbar_slice/stamp/floorplan $(SLICE_CONFIG),$(call early_settings,xbar_slice))

$(SLICE)/3_3_place_gp.odb: build/xbar_slice/stamp/gpl
	$(call orfs,xbar_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -sf results/sky130hd/xbar_slice/base/3_3_place_gp.odb build/xbar_slice/gpl.odb

build/xbar_slice/stamp/place: FORCE | $(SLICE)/3_3_place_gp.odb
	$(call stamp,build/xbar_slice/stamp/gpl $(SLICE_CONFIG) flow/common/repair_setup.tcl,$(call early_settings,xbar_slice))

$(SLICE)/3_place.odb: build/xbar_slice/stamp/place
	$(call orfs,xbar_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -sf results/sky130hd/xbar_slice/base/3_place.odb build/xbar_slice/placed.odb

# extraction of a routed database at the kit's maximum and minimum RC, the
# slow and fast corners' parasitics as sign-off reads them:
# $(call extract,RESULTS,EXTRA_LIBS)
define extract
	for rc in max min; do \
		EXTRACT_DB=$(1)/6_1_fill.odb EXTRACT_RC=$$rc EXTRACT_SPEF=$(1)/6_final_$$rc.spef EXTRACT_LIBS="$(2)" \
			openroad -exit -no_init flow/common/extract.tcl > $(1)/extract_$$rc.log || exit 1; \
	done
endef

# One round of flow/common/eco.tcl on a routed level, on that level's
# extraction: $(call eco_round,LEVEL,IN,OUT,SLOW_LIBS,FAST_LIBS,TYPICAL_LIBS,ENV).
# A second round sees the wires of the first round's buffers, which the
# first timed without wires.
define eco_round
	@mkdir -p $(3)
	$(call extract,$(2),$(6))
	ECO_IN=$(2) ECO_OUT=$(3) LEVEL=$(1) LEVEL_SDC=constraints/$(1)_func.sdc ECO_SLOW_LIBS="$(4)" ECO_FAST_LIBS="$(5)" $(7) \
		openroad -exit -no_init -threads $(call level_cores,$(1)) flow/common/eco.tcl > build/$(1)/eco_$(notdir $(3)).log
endef

# ECO on the routed slice in four rounds, then the flow's final report and
# GDS on its database, as the flow variant eco. After two rounds the slice
# of the gated RTL missed setup by 0.067 ns at sign-off on one arbiter path,
# and after a third by 0.032 ns, where the round's own timing had read
# +0.132 ns; the fourth repairs setup to a margin of 0.3 ns, removing no
# buffer (run record Slice of the gated RTL through sign-off).
SLICE_ECO1 := build/xbar_slice/results/sky130hd/xbar_slice/eco1
SLICE_ECO2 := build/xbar_slice/results/sky130hd/xbar_slice/eco2
SLICE_ECO3 := build/xbar_slice/results/sky130hd/xbar_slice/eco3
SLICE_ECO := build/xbar_slice/results/sky130hd/xbar_slice/eco
build/xbar_slice/stamp/eco: FORCE | $(SLICE)/6_final.gds
	$(call stamp,build/xbar_slice/stamp/final flow/common/eco.tcl flow/xbar_slice/repairs.tcl flow/xbar_slice/route.tcl flow/common/extract.tcl constraints/xbar_slice_func.sdc)

$(SLICE_ECO)/6_final.gds: build/xbar_slice/stamp/eco
	$(call eco_round,xbar_slice,$(SLICE),$(SLICE_ECO1))
	$(call eco_round,xbar_slice,$(SLICE_ECO1),$(SLICE_ECO2))
	$(call eco_round,xbar_slice,$(SLICE_ECO2),$(SLICE_ECO3))
	$(call eco_round,xbar_slice,$(SLICE_ECO3),$(SLICE_ECO),,,,ECO_SETUP_MARGIN=0.3 ECO_KEEP_BUFFERS=1)
	$(call orfs,xbar_slice) FLOW_VARIANT=eco do-6_report do-gds
	$(PYTHON_EXE) scripts/pin_metal.py $@ xbar_slice
	$(call extract,$(@D))

.PHONY: eco-slice
eco-slice: $(SLICE_ECO)/6_final.gds

# Timing and abstract views of the slice for the top, one corner per session,
# so that each view keeps its own corner's clock-to-output. They come from the
# routed slice; CI takes them from global placement instead
# (SLICE_VIEW_SOURCE=3_3_place_gp). The routed slice's abstract gets the
# antenna figures of its pins as the top's hand-off abstract does
# (flow/common/views.py): the gate area of the cells behind each input and
# the diffusion area of its diodes, and of the driver behind each output,
# each counted only where the slice's wiring joins it to the pin on the
# pin's layer or below; an input with no gate so joined takes 0.06 um2.
# From global placement, which has neither, each input gets the gate area
# that the queue macros' pins get, and each input but the clock the
# diffusion area of the diode that stands beside it
# (flow/xbar_slice/diodes.tcl), as the kit's cell LEF gives it.
SLICE_VIEWS := build/xbar_slice/views
DIODE_AREA := $(shell awk '/^MACRO sky130_fd_sc_hd__diode_2/{cell = 1} cell && /ANTENNADIFFAREA/{print $$2; exit}' $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef)
SLICE_VIEW_SOURCE ?= 6_final
slice_view_stage = $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),$(SLICE_ECO)/6_final.gds,$(SLICE)/$(SLICE_VIEW_SOURCE).odb)
build/xbar_slice/stamp/views: FORCE | $(slice_view_stage)
	$(call stamp,$(slice_view_stage) flow/xbar_slice/views.tcl flow/common/views.py constraints/xbar_slice_func.sdc,$(SLICE_VIEW_SOURCE))

$(SLICE_VIEWS)/xbar_slice.lef: build/xbar_slice/stamp/views
	@mkdir -p $(@D)
ifeq ($(SLICE_VIEW_SOURCE),6_final)
	for corner in slow fast typical; do \
		VIEW_LEVEL=xbar_slice VIEW_CORNER=$$corner VIEW_RESULTS=$(SLICE_ECO) VIEW_DIR=$(@D) \
			openroad -python -exit -no_init flow/common/views.py > build/xbar_slice/views_$$corner.log \
			|| { tail -3 build/xbar_slice/views_$$corner.log; rm -f $@; exit 1; }; \
	done
	grep -A3 '^antenna figures' build/xbar_slice/views_slow.log
else
	$(call orfs,xbar_slice) ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) CORNERS=slow do-generate_abstract
	$(call orfs,xbar_slice) ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) CORNERS=fast do-generate_abstract
	$(call orfs,xbar_slice) ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) CORNERS=typical do-generate_abstract
	cp $(SLICE)/xbar_slice.lef $(SLICE)/xbar_slice_slow.lib $(SLICE)/xbar_slice_fast.lib $(SLICE)/xbar_slice_typical.lib $(@D)
	test -n "$(DIODE_AREA)"
	awk '/^ *PIN /{pin = $$2} pin != "" && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; if (pin != "clk") print "      ANTENNADIFFAREA $(DIODE_AREA) ;"; pin = ""; next} /DIRECTION/{pin = ""} {print}' $@ > $@.new
	mv $@.new $@
	echo '# written by the Makefile: no routed wire behind the pins of this abstract' > $(SLICE_VIEWS)/xbar_slice_pin_wire.txt
endif

# the side area of the slice's own wire behind each output pin, layer by
# layer, written with the abstract (flow/common/views.py)
$(SLICE_VIEWS)/xbar_slice_pin_wire.txt: $(SLICE_VIEWS)/xbar_slice.lef ;

# top
TOP := $(call results,xbar_top)
TOP_CONFIG := flow/xbar_top/setup.tcl flow/xbar_top/fences.tcl $(wildcard flow/xbar_top/scan.tcl) flow/common/scan_stitch.tcl \
	flow/xbar_top/reset.tcl flow/xbar_top/ports.tcl flow/xbar_top/rows.tcl flow/xbar_top/macro_pins.tcl
TOP_VIEWS := $(SRAM_LEF) $(SRAM_LIB) $(SLICE_VIEWS)/xbar_slice.lef $(SLICE_VIEWS)/xbar_slice_pin_wire.txt

build/xbar_top/stamp/synth: FORCE | $(TOP_VIEWS)
	$(call stamp,$(rtl_xbar_top) constraints/xbar_top_func.sdc $(SRAM_LIB) $(SLICE_VIEWS)/xbar_slice_slow.lib,$(call synth_settings,xbar_top))

$(TOP)/1_synth.odb: build/xbar_top/stamp/synth
	$(call orfs,xbar_top) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf results/sky130hd/xbar_top/base/1_2_yosys.v build/xbar_top/synth.v

build/xbar_top/stamp/floorplan: FORCE | $(TOP)/1_synth.odb
	$(call stamp,$(TOP)/1_2_yosys.v $(TOP)/1_synth.sdc $(TOP_CONFIG) $(TOP_VIEWS) flow/xbar_top/floorplan.tcl flow/xbar_top/pdn.tcl flow/common/scan_replace.tcl,$(call early_settings,xbar_top))

$(TOP)/2_floorplan.odb: build/xbar_top/stamp/floorplan
	$(call orfs,xbar_top) do-floorplan

build/xbar_top/stamp/gpl: FORCE | $(TOP)/2_floorplan.odb
	$(call stamp,build/xbar_top/stamp/floorplan $(TOP_CONFIG),$(call early_settings,xbar_top))

$(TOP)/3_3_place_gp.odb: build/xbar_top/stamp/gpl
	$(call orfs,xbar_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -sf results/sky130hd/xbar_top/base/3_3_place_gp.odb build/xbar_top/gpl.odb

build/xbar_top/stamp/place: FORCE | $(TOP)/3_3_place_gp.odb
	$(call stamp,build/xbar_top/stamp/gpl $(TOP_CONFIG) flow/common/repair_setup.tcl,$(call early_settings,xbar_top))

$(TOP)/3_place.odb: build/xbar_top/stamp/place
	$(call orfs,xbar_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ln -sf results/sky130hd/xbar_top/base/3_place.odb build/xbar_top/placed.odb

# clock tree, routing, fill and GDS of a level, each stage from the last
# one's database
define back_end
build/$(1)/stamp/cts: FORCE | $(2)/3_place.odb
	$$(call stamp,build/$(1)/stamp/place flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_*.tcl flow/$(1)/repairs.tcl flow/$(1)/rows.tcl flow/$(1)/antenna_diodes.tcl flow/$(1)/route_settings.tcl) constraints/$(1)_func.sdc,$$(call late_settings,$(1)))

$(2)/4_cts.odb: build/$(1)/stamp/cts
	$$(call orfs,$(1)) do-4_1_cts do-4_cts

build/$(1)/stamp/grt: FORCE | $(2)/4_cts.odb
	$$(call stamp,build/$(1)/stamp/cts flow/$(1)/route.tcl $$(wildcard flow/$(1)/clock_balance.tcl flow/$(1)/route_repair.tcl flow/$(1)/route_settings.tcl) flow/common/antenna.tcl,$$(call late_settings,$(1)))

$(2)/5_1_grt.odb: build/$(1)/stamp/grt
	$$(call orfs,$(1)) do-5_1_grt

build/$(1)/stamp/route: FORCE | $(2)/5_1_grt.odb
	$$(call stamp,build/$(1)/stamp/grt,$$(call late_settings,$(1)))

$(2)/5_route.odb: build/$(1)/stamp/route
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

build/$(1)/stamp/final: FORCE | $(2)/5_route.odb
	$$(call stamp,build/$(1)/stamp/route,$$(call late_settings,$(1)))

$(2)/6_final.gds: build/$(1)/stamp/final
	$$(call orfs,$(1)) do-finish do-gds
	ln -sf results/sky130hd/$(1)/base/6_final.odb build/$(1)/final.odb
endef
$(eval $(call back_end,xbar_slice,$(SLICE)))
$(eval $(call back_end,xbar_top,$(TOP)))

# ECO on the routed top in one round, on its extraction, with the queue
# macros and the slice's views at each corner, then the flow's final report
# and GDS; the top's sign-off reads its result. It trims the clock
# (ECO_CLOCK_TRIM): early register leaves and macro pins take delay stages
# up to the median sink or the latest slice's registers less their offset,
# and the changed nets are routed again (ECO_REROUTE changed). On the route
# of scratch run u2 that took the flat skew at ss from 0.918 to 0.536 ns.
# It also repairs slew, capacitance, setup and hold (ECO_REPAIRS): the
# flow's route repair left 8 slew pins on the global route of d140843's
# flow (the slices' credit_peak outputs into u_regs, up to 1.66 ns against
# 1.5). repair_design's wire limit is 2,500 um there (ECO_MAX_WIRE): the
# top's clock lines and the scrubber's reads run about 2,000 um by design,
# and with the ECO's 600 um an earlier trial of the repairs changed 2,074
# cells (run record Slice of the gated RTL through sign-off). It reads the
# constraints as the flow does (SCAN_PINS_FREE). Ahead of the repairs it
# removes serial buffers on setup misses and buffers the nets over 1.35 ns
# of slew that the resizer leaves (flow/xbar_top/eco_repairs.tcl); the trim
# also shortens a slice's line that the extraction finds late, and gives
# the gate controller's registers their own late stages (run record Top:
# the slices' clock lines, serial buffers and slow nets in the ECO). Its
# antenna step (ECO_ANTENNA_DIODES) puts receivers and diodes on the pins
# that the check finds on the detailed route's own wires, in the same
# incremental route as the repairs.
# The ECO's repairs time the nets that its own antenna step and repairs
# make or change without wires (the resizer warns EST-0027): the first
# round's repair put a buf_1 in front of an antenna receiver on
# u_slice3/scan_out[3]'s net, which drove 288.8 fF of routed wire at
# 5.354 ns of slew, so that scan_out[15] missed its 4.8 ns budget (run
# record Top: ECO rounds on routed wires, diode banks and pin metal).
# Rounds of repairs alone can follow the first (TOP_ECO_ROUNDS above 1),
# each on the extraction of the round before: slew, capacitance and hold
# (ECO_SETUP_REPAIR 0) and the nets over 1.35 ns of slew, with no antenna
# step and no clock trim. They go on until a round finds nothing to repair
# (FLW-0944), so that every net that a round made or changed is repaired
# on its routed wire, and the database that round read is the ECO's
# result; if the last round still changes cells, the recipe fails. Until
# those rounds have run to their end and the result has been signed off,
# make eco-top runs the first round alone (run record Top: repair rounds
# on the ECO's routed wires). A second antenna step with banks of diodes
# (ECO_DIODE_BANK) is not among the rounds: on the first round's route its
# detailed route ended with 8 violations after 30 passes.
TOP_ECO := build/xbar_top/results/sky130hd/xbar_top/eco
TOP_ECO_ROUNDS ?= 1
top_eco_settings := ECO_ANTENNA_ROUNDS=0 ECO_REROUTE=changed ECO_REPAIRS=1 ECO_MAX_WIRE=2500 SCAN_PINS_FREE=1 SLICE_SLOW_LIB=$(SLICE_VIEWS)/xbar_slice_slow.lib SLICE_SDC=constraints/xbar_slice_func.sdc
top_libs = $(SRAM_LIB) $(SLICE_VIEWS)/xbar_slice_$(1).lib
build/xbar_top/stamp/eco1: FORCE | $(TOP)/6_final.gds
	$(call stamp,build/xbar_top/stamp/final flow/common/eco.tcl flow/xbar_top/route.tcl flow/xbar_top/clock_balance.tcl flow/xbar_top/antenna_diodes.tcl flow/xbar_top/antenna_eco.tcl flow/xbar_top/eco_repairs.tcl flow/xbar_top/rows.tcl flow/common/extract.tcl constraints/xbar_top_func.sdc $(SLICE_VIEWS)/xbar_slice_slow.lib $(SLICE_VIEWS)/xbar_slice_fast.lib,$(top_eco_settings))

$(TOP_ECO)1/6_1_fill.odb: build/xbar_top/stamp/eco1
	$(call eco_round,xbar_top,$(TOP),$(TOP_ECO)1,$(call top_libs,slow),$(call top_libs,fast),$(call top_libs,typical),ECO_ANTENNA_DIODES=1 ECO_CLOCK_TRIM=1 $(top_eco_settings))

build/xbar_top/stamp/eco: FORCE | $(TOP_ECO)1/6_1_fill.odb
	$(call stamp,build/xbar_top/stamp/eco1,repair rounds to $(TOP_ECO_ROUNDS))

$(TOP_ECO)/6_final.gds: build/xbar_top/stamp/eco
	result=$(if $(filter 1,$(TOP_ECO_ROUNDS)),$(TOP_ECO)1); in=$(TOP_ECO)1; \
	for round in $$(seq 2 $(TOP_ECO_ROUNDS)); do \
		out=$(TOP_ECO)$$round; mkdir -p $$out; \
		for rc in max min; do \
			EXTRACT_DB=$$in/6_1_fill.odb EXTRACT_RC=$$rc EXTRACT_SPEF=$$in/6_final_$$rc.spef EXTRACT_LIBS="$(call top_libs,typical)" \
				openroad -exit -no_init flow/common/extract.tcl > $$in/extract_$$rc.log; \
		done; \
		ECO_IN=$$in ECO_OUT=$$out LEVEL=xbar_top LEVEL_SDC=constraints/xbar_top_func.sdc \
			ECO_SLOW_LIBS="$(call top_libs,slow)" ECO_FAST_LIBS="$(call top_libs,fast)" \
			ECO_ANTENNA_DIODES=0 ECO_CLOCK_TRIM=0 ECO_SETUP_REPAIR=0 $(top_eco_settings) \
			openroad -exit -no_init -threads $(TOP_CORES) flow/common/eco.tcl > build/xbar_top/eco_eco$$round.log; \
		grep 'FLW-0942' build/xbar_top/eco_eco$$round.log || true; \
		if grep -q 'FLW-0944' build/xbar_top/eco_eco$$round.log; then result=$$in; break; fi; \
		in=$$out; \
	done; \
	if [ -z "$$result" ]; then echo "eco-top: round $(TOP_ECO_ROUNDS) still changed cells"; exit 1; fi; \
	echo "eco-top: the ECO's result is $$result"; \
	mkdir -p $(TOP_ECO); cp $$result/6_1_fill.odb $$result/6_1_fill.sdc $(TOP_ECO)/
	$(call orfs,xbar_top) FLOW_VARIANT=eco do-6_report do-gds
	$(PYTHON_EXE) scripts/pin_metal.py $@ xbar_top
	$(call extract,$(@D),$(call top_libs,typical))

.PHONY: eco-top
eco-top: $(TOP_ECO)/6_final.gds

# stage targets
.PHONY: synth-slice gpl-slice place-slice cts-slice grt-slice route-slice gds-slice
.PHONY: synth-top place-top cts-top grt-top route-top gds-top
synth-slice: $(SLICE)/1_synth.odb
gpl-slice: $(SLICE)/3_3_place_gp.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_route.odb
gds-slice: $(SLICE)/6_final.gds
synth-top: $(TOP)/1_synth.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb
gds-top: $(TOP)/6_final.gds

# floorplan and scan targets on each placed level, and once on a broken copy,
# which the check must refuse
.PHONY: floorplan-check
floorplan-check: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	for level in xbar_slice xbar_top; do \
		CHECK_LEVEL=$$level CHECK_ODB=build/$$level/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl; \
		CHECK_LEVEL=$$level CHECK_ODB=build/$$level/placed.odb BROKEN_ODB=build/$$level/broken.odb \
			openroad -exit -no_init tests/cases/broken_floorplan.tcl > build/$$level/broken.log; \
		if CHECK_LEVEL=$$level CHECK_ODB=build/$$level/broken.odb openroad -exit -no_init scripts/check_floorplan.tcl; then \
			echo "the floorplan check passed a broken $$level"; exit 1; \
		fi; \
	done

# pictures of the placed levels, coloured by unit
define picture
build/$(1)/placed.png: $(call results,$(1))/3_place.odb scripts/layout_boxes.tcl scripts/layout_image.py
	BOXES_ODB=$$< BOXES_TXT=build/$(1)/placed.boxes openroad -exit -no_init scripts/layout_boxes.tcl > /dev/null
	klayout -zz -r scripts/layout_image.py -rd boxes=build/$(1)/placed.boxes -rd png=$$@
endef
$(eval $(call picture,xbar_slice))
$(eval $(call picture,xbar_top))

.PHONY: images
images: build/xbar_slice/placed.png build/xbar_top/placed.png

# Early sign-off holds each level's constraints to its limits: the slice on
# its globally placed database, the top on its synthesized netlist.
.PHONY: ci-early ci-flow
ci-early: $(SLICE)/3_3_place_gp.odb
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=3_3_place_gp synth-top
	signoff run signoff/xbar_slice.toml --early build/xbar_slice/gpl.odb
	signoff run signoff/xbar_top.toml --early build/xbar_top/synth.v

ci-flow: $(SLICE)/3_3_place_gp.odb
	CHECK_LEVEL=xbar_slice CHECK_ODB=build/xbar_slice/gpl.odb openroad -exit -no_init scripts/check_floorplan.tcl

# tests
.PHONY: test
test:
	python3 -m pytest -q model/test_model.py
	$(MAKE) --no-print-directory gds-antenna-selftest
	signoff run signoff/xbar_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/xbar_slice.test
	signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/xbar_top.test

# hand-off views of both levels: layout, abstract, timing by corner,
# netlist, parasitics at nominal, maximum and minimum RC, and constraints
# by mode
HANDOFF := build/handoff

# The top's timing views come from its own extraction at each corner's RC,
# with the queue macro and the slice's view of that corner, one corner per
# session, and its abstract from the slow corner's session, which adds the
# antenna figures of its pins (flow/common/views.py, in Python, since
# odb's Tcl commands give no antenna areas).
TOP_HANDOFF := $(HANDOFF)/xbar_top
build/xbar_top/stamp/views: FORCE | $(TOP_ECO)/6_final.gds $(SLICE_VIEWS)/xbar_slice.lef $(SRAM_LIB)
	$(call stamp,$(TOP_ECO)/6_final.gds flow/xbar_top/views.tcl flow/common/views.py constraints/xbar_top_func.sdc $(SRAM_LIB) \
		$(SLICE_VIEWS)/xbar_slice.lef $(SLICE_VIEWS)/xbar_slice_slow.lib $(SLICE_VIEWS)/xbar_slice_typical.lib $(SLICE_VIEWS)/xbar_slice_fast.lib)

$(TOP_HANDOFF)/xbar_top.lef: build/xbar_top/stamp/views
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
		start=$$SECONDS; \
		VIEW_LEVEL=xbar_top VIEW_CORNER=$$corner VIEW_RESULTS=$(TOP_ECO) VIEW_DIR=$(@D) VIEW_LIBS="$(call top_libs,$$corner)" \
			openroad -python -exit -no_init -threads $(TOP_CORES) flow/common/views.py > build/xbar_top/views_$$corner.log \
			|| { tail -3 build/xbar_top/views_$$corner.log; rm -f $@; exit 1; }; \
		echo "xbar_top $$corner view: $$((SECONDS - start)) s"; \
	done
	grep -A2 '^antenna figures' build/xbar_top/views_slow.log

# Self-contained SDCs of a level, written in one session a mode on its
# routed database and its extraction at ss, which also writes the level's
# netlist (flow/common/handoff.tcl). Each SDC must read back alone on the
# handed-off netlist and maximum RC parasitics with no message and the
# same worst setup and hold slack: $(call handoff_sdc,LEVEL,RESULTS,LIBS)
KIT_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
readback = READBACK_LIBS="$(KIT_SLOW_LIB) $(3)" READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v READBACK_DESIGN=$(1) \
	READBACK_SPEF=$(HANDOFF)/$(1)/$(1)_max.spef READBACK_SDC=$(2) READBACK_SLACK=$(4) sta -no_init -no_splash -exit scripts/sdc_readback.tcl
define handoff_sdc
	for mode in func shift; do \
		HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_RESULTS=$(2) HANDOFF_LIBS="$(3)" HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
			HANDOFF_SLACK=build/$(1)/handoff_$$mode.slack HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
			openroad -exit -no_init -threads $(call level_cores,$(1)) flow/common/handoff.tcl > build/$(1)/handoff_$$mode.log \
			|| { tail -3 build/$(1)/handoff_$$mode.log; exit 1; }; \
		$(call readback,$(1),$(HANDOFF)/$(1)/$(1)_$$mode.sdc,$(3),build/$(1)/handoff_$$mode.slack) > build/$(1)/readback_$$mode.log 2>&1 \
			|| { tail -1 build/$(1)/readback_$$mode.log; exit 1; }; \
		tail -1 build/$(1)/readback_$$mode.log; \
	done
endef

# The top's abstract must have its pins on the edges of the specification's
# floorplan, and the check must refuse a copy with a lane pin moved west.
# The SDC read-back must refuse an SDC that names a register the netlist
# lacks.
.PHONY: handoff
handoff: $(SLICE_ECO)/6_final.gds $(SLICE_VIEWS)/xbar_slice.lef $(TOP_ECO)/6_final.gds $(TOP_HANDOFF)/xbar_top.lef
	@mkdir -p $(HANDOFF)/xbar_slice $(HANDOFF)/selftest
	cp $(SLICE_ECO)/6_final.gds $(HANDOFF)/xbar_slice/xbar_slice.gds
	cp $(SLICE_ECO)/6_final.spef $(HANDOFF)/xbar_slice/xbar_slice_nom.spef
	cp $(SLICE_ECO)/6_final_max.spef $(HANDOFF)/xbar_slice/xbar_slice_max.spef
	cp $(SLICE_ECO)/6_final_min.spef $(HANDOFF)/xbar_slice/xbar_slice_min.spef
	cp $(SLICE_VIEWS)/xbar_slice.lef $(SLICE_VIEWS)/xbar_slice_slow.lib $(SLICE_VIEWS)/xbar_slice_typical.lib \
		$(SLICE_VIEWS)/xbar_slice_fast.lib $(HANDOFF)/xbar_slice
	$(call handoff_sdc,xbar_slice,$(SLICE_ECO),)
	cp $(TOP_ECO)/6_final.gds $(TOP_HANDOFF)/xbar_top.gds
	cp $(TOP_ECO)/6_final.spef $(TOP_HANDOFF)/xbar_top_nom.spef
	cp $(TOP_ECO)/6_final_max.spef $(TOP_HANDOFF)/xbar_top_max.spef
	cp $(TOP_ECO)/6_final_min.spef $(TOP_HANDOFF)/xbar_top_min.spef
	$(call handoff_sdc,xbar_top,$(TOP_ECO),$(SRAM_LIB) $(HANDOFF)/xbar_slice/xbar_slice_slow.lib)
	sed -f tests/cases/sdc_missing_register.sed $(HANDOFF)/xbar_slice/xbar_slice_func.sdc > $(HANDOFF)/selftest/missing_register.sdc
	$(call refuses,$(call readback,xbar_slice,$(HANDOFF)/selftest/missing_register.sdc,,build/xbar_slice/handoff_func.slack),$(HANDOFF)/selftest/missing_register.log,SDC FAIL: .*pin .u_missing/)
	tclsh scripts/check_pin_edges.tcl $(TOP_HANDOFF)/xbar_top.lef
	awk -f tests/cases/lef_pin_moved.awk $(TOP_HANDOFF)/xbar_top.lef > $(HANDOFF)/selftest/pin_moved.lef
	$(call refuses,tclsh scripts/check_pin_edges.tcl $(HANDOFF)/selftest/pin_moved.lef,$(HANDOFF)/selftest/pin_moved.log,PINS FAIL: 1 of .* rx0_valid .west)

# Full sign-off: both levels to GDS, the command on each, then the project's
# own checks. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
# Each step runs whatever the steps before it gave, and each own check runs
# even where one before it failed (make -k): at 4 threads on bf5d0d5 the
# flat timing's miss had left the clock report, latency and hold-buffer
# checks unrun. The top's sign-off reads the slice's (its report on the
# slice as a black box), so the levels go one after the other; the own
# checks, which read the netlists and parasitics that sign-off writes, then
# run side by side (scripts/run_steps.sh, logs in build/signoff-steps).
signoff: $(SLICE_ECO)/6_final.gds $(SLICE_VIEWS)/xbar_slice.lef $(TOP_ECO)/6_final.gds handoff
	@failed=0; \
	signoff run signoff/xbar_slice.toml || failed=1; \
	signoff run signoff/xbar_top.toml || failed=1; \
	scripts/run_steps.sh build/signoff-steps/own "$(MAKE) --no-print-directory floorplan-check" \
		"$(MAKE) --no-print-directory -k simchecks" "$(MAKE) --no-print-directory -k stachecks" \
		"$(MAKE) --no-print-directory idle-power" "$(MAKE) --no-print-directory -k gdschecks" || failed=1; \
	exit $$failed

# the project's own sign-off scripts
include mk/simchecks.mk
include mk/stachecks.mk
include mk/power.mk
include mk/gds.mk

# protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing, so no model ran" >&2
	@exit 1
endif
