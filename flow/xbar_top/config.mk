export DESIGN_NAME = xbar_top
export PLATFORM = sky130hd

# sources and constraints, from the repository's root
export VERILOG_FILES ?= $(wildcard rtl/*.sv)
export SDC_FILE = constraints/xbar_top_func.sdc
export SCAN_PINS_FREE = 1

# The placed slice and the queue macros, as views that the repository's
# Makefile writes under build/.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SLICE_VIEWS = build/xbar_slice/views
export ADDITIONAL_LEFS = build/sram/$(SRAM).lef $(SLICE_VIEWS)/xbar_slice.lef
export SLICE_PIN_WIRE = $(SLICE_VIEWS)/xbar_slice_pin_wire.txt
export ADDITIONAL_LIBS = build/sram/$(SRAM).lib $(SLICE_VIEWS)/xbar_slice_slow.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds \
	build/xbar_slice/results/sky130hd/xbar_slice/eco/6_final.gds

# analysis corners
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib build/sram/$(SRAM).lib $(SLICE_VIEWS)/xbar_slice_slow.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib build/sram/$(SRAM).lib $(SLICE_VIEWS)/xbar_slice_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12121

# floorplan: the outline, partitions, macros, pins, channels and fences are
# set by floorplan.tcl, which replaces this first estimate
export CORE_UTILIZATION = 5
export FOOTPRINT_TCL = flow/xbar_top/floorplan.tcl
# height in um of a cell-free corridor through the route table's fence at
# the clock port's height (floorplan.tcl); 0 leaves it out. With the table
# spread over its fence (PLACE_DENSITY below) the slices' feed lines take
# no detour without it, and the global route overflowed less (run record
# Top: the route table spread over its fence).
export TABLE_CORRIDOR = 0
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export PDN_TCL = flow/xbar_top/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met5

# placement, with setup.tcl around each step
# The route table's fence holds 3.2 times its cells' area (about 31%). At
# a density of 0.60 global placement packed the table into the fence's west
# 60%, where every wire between the middle channel's west half and the
# spine crosses it, and the detailed route there converged slowly; at 0.38
# the table spreads over about 80% of its fence (run record Top: the route
# table spread over its fence).
export PLACE_DENSITY = 0.38
# Routability-driven placement counts every tile over a macro or slice as
# overflowed (58% of the tiles, where only met5 is free), and its cell
# inflation then follows that noise rather than the real congestion. Without
# it, and with the lane nets left out of hold repair (clock.tcl), a trial
# global route of the clock tree's database overflowed 5,424 against 8,059
# (10 rounds each).
export GPL_ROUTABILITY_DRIVEN = 0
# The flow's own port buffers stand wherever the legalizer finds room:
# ports.tcl places the lane and shared output ports' buffers at their pins
# after global placement, and route.tcl buffers the rest.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = flow/xbar_top/setup.tcl
export POST_GLOBAL_PLACE_TCL = flow/xbar_top/scan.tcl
export PRE_RESIZE_TCL = flow/xbar_top/setup.tcl
export POST_RESIZE_TCL = flow/common/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = flow/xbar_top/setup.tcl
# Slew and capacitance margins of repair_design at placement and after
# global routing. Sign-off's extraction of the routed top of 637edd0's flow
# gave 1.32 times the slew that the global route's parasitics gave, at the
# median of the 158 nets over the limit (1.82 at the 90th percentile), and
# 154 of them were over 0.9 ns there.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = flow/xbar_top/setup.tcl

# clock tree: the trunk, arms, slices' lines, gates and roots by hand
# (clock_split.tcl), the trees below the roots by the tree builder, then
# the delay stages behind the gates (clock.tcl) and timing repair against
# the propagated clock
export PRE_CTS_TCL = flow/xbar_top/clock_split.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/xbar_top/clock.tcl
export LEVEL_SDC = constraints/xbar_top_func.sdc
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/xbar_slice_slow.lib
# The slice's insertion at ss where its views carry no clock tree (views
# from its global placement): the mean of the routed slice's shortest and
# longest clock tree paths, 3.035 and 3.318 ns (run record Make signoff on
# the current flow).
export CTS_SLICE_INSERTION = 3.18
# Such a view loads the slice's clock pin with 0.181 pF against the routed
# slice's 0.051, and the clkinv_16 that drives the pin then comes 0.10 ns
# later at ss (run record Top clock: a trunk and an H behind six gates).
# The balance takes the slices' pins that much earlier.
export CTS_SLICE_PIN_LATE = 0.10
export SLICE_SDC = constraints/xbar_slice_func.sdc
# the clock balanced again on the first global route (route.tcl)
export CLOCK_BALANCE_ON_ROUTE = 1
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/xbar_top/route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/xbar_top/route_repair.tcl
# After 30 rounds the last overflow (202, at the spine's mouths and the
# route table's west edge) is left to the detailed router, which clears it;
# the flow goes on to its repairs after global routing instead of stopping.
# The first global route assigns layers by resistance: long nets go up to
# the upper layers. On the route of 30a9963's flow the global router left
# the top's long nets on met1 and met2 (906,457 and 941,454 um against
# 339,948 on met4), and the scrubber's read of u_qmem1, half a cycle from
# the macro, ran 3,091 um from one buffer, 2,146 um of it on met1: 2.3 ns of
# wire at sign-off's slow corner and -1.142 ns of setup. The incremental
# routes after it run without the flag: with it in every route
# (ENABLE_RESISTANCE_AWARE, commit 0f350d5 and the two after it) the flow's
# repair_design after the clock's balance on the global route stopped on
# EST-0104 (inconsistent parasitics state) three times; which route's flag
# caused it was not isolated.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion -resistance_aware
# The repairs after global routing hold setup to 0.3 ns: on the same route
# the paths that missed at sign-off had read +0.08 to +0.29 ns on the global
# route's parasitics (the scrubber's read, the APB read data, the activity
# enables), 0.46 to 1.22 ns better than sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.3
# The flow's repairs after global routing run with the incremental routes
# allowed that congestion (route.tcl). Without them the routed top missed
# setup by 7.0 ns on weak drivers of long nets. The ECO on the routed top
# (make eco-top, flow/common/eco.tcl) trims the clock alone, and the top's
# sign-off reads its result.
export SKIP_INCREMENTAL_REPAIR = 0
# The flow's antenna repair after detailed routing put 5,770 diodes into the
# routed top and moved 3,605 cells for them, and its route restarted from
# 83,723 violations. Nets still over the ratio stay to sign-off's antenna
# check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
