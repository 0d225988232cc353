# Atyrau-XBAR

Atyrau-XBAR is the switch core of a four-port SpaceFibre router for a
spacecraft: a buffered crossbar with input queues, built on sky130 with the
`sky130_fd_sc_hd` cells. Four port slices (one hardened partition placed four
times) take 36-bit words from their lanes, look up each packet's route, add
SEC-DED check bits and queue the words in virtual output queues held in eight
512x32 SRAM macros at the top. Each slice also owns one output column: four
crosspoint buffers, a triplicated packet-locked round-robin arbiter and the
transmit port. The core runs at 82.5 MHz, with an APB register slave on its
own 25 MHz clock.

![placed top level](runs/images/xbar_top_placed_small.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and
the notes for chip integration in `doc/integration.rst`.

## Targets and results

Figures come from the runs in `runs/` (table and records there), at the
commits named. The slice is signed off (`SIGNOFF PASS` at 3f8ad7a, its
figures in `runs/signoff.csv`). The top has reached GDS and whole
`signoff run`s, on detailed routes stopped early (violations over its route
table) and without repair; it is far from signed off, and its figures below
are not final.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 12.121 ns | slice +0.081 ns (sign-off, extracted); top -7.33 ns on an unrepaired route (sign-off and flat) | slice 3f8ad7a; top 85da807 (scratch route) |
| hold at ff | no negative slack | slice +0.036 ns (sign-off); top +0.027 ns (sign-off), -0.041 ns flat | 3f8ad7a; top 85da807 (scratch route) |
| sustained throughput, uniform workload | at least 3.6 words per cycle | 3.24 (bench); 3.37 (reference model) | bench 1d697f1; model 62e7852 |
| each port, permutation | 1.0 word per cycle | 1.0 | bench 1d697f1 |
| idle first word in to first word out | at most 15 cycles | 12 | bench 1d697f1 |
| credit loop | at most 12 cycles | 8 | bench 1d697f1 |
| size | about 66,000 cells | 88,683 synthesized at `XP_DEPTH` 12 (slice 15,969 at the last synthesis) | synthesis 1ae7917, 028d1d5 |
| partition starting utilization | 50% | slice 40% (1601.2 x 257.5 um): at 50% it does not route on met1 to met4 | 42198ae |
| channels between partitions | at most 35 um | 34.7 um widest (floorplan check) | floorplan 6268cb6 |
| clock insertion, skew (flat) | 6.0 ns, 0.7 ns | flat on an unrepaired route: at ss 619 pins later than 6.0 ns (latest 6.214 ns), skew 1.631 ns; at ff within 6.0 ns, skew 0.553 ns; slice pins within 0.21 ns of their stated latency | `make clock-report latency-check`, top 85da807 (scratch route) |
| static IR drop | 3% per rail (top 2.0%, slice 1.0%) | slice 0.014%; top 0.127% | 3f8ad7a; top 85da807 (scratch route) |
| idle standard-cell power | at most 15% of full load | not measured on the final layout; 0.112 on development netlists (placed top, slice after its tree) | `make idle-power` at 1d697f1 |
| hold buffers | under 8% of cell area | slice 0.22% (41 buffers, `scripts/hold_area.tcl`); top 0.17% before any ECO | 3f8ad7a; top 85da807 (scratch route) |
| DRC, LVS, antennas | clean | slice clean; top not (unfinished route: 7,580 DRC violations, 769 shorts, 1,419 antenna nets) | 3f8ad7a; top 85da807 (scratch route) |
| scan shift, four-state reset | every chain flushes, no unknown control output | slice's four chains flush (812, 812, 812, 810) on its sign-off netlist; the top's chains flush (15,688 flops, slices included) on its scratch route's netlist; reset check passes | `make scan-flush` at 3f8ad7a and 85da807; reset 028d1d5 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, 98958f2 |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, slice 27 of 30 and 18 of 20 | signoff mutants, 1d697f1 |

![routed slice](runs/images/xbar_slice_routed.png)

![first route of the top, stopped after five passes](runs/images/xbar_top_routed.png)

## State

Closed: specification, interface, review table, reference model and Murphi
models of the credit protocol, the full RTL, the self-checking testbench
(twelve runs, passing on RTL and on both levels' synthesized netlists from
random starts), coverage in CI, scan replacement and stitching by location,
the slice, signed off, and the project's own checks (`make signoff` runs
them after the command; each has now run on a routed top's netlist).

Open:

* The top does not route yet. Its detailed route does not converge over
  the route table (7,491 violations after eight passes, nearly all on the
  table's met1 and met2), whose 256 entries are read through five
  256-to-1 selectors at once. Its sign-off runs so far were on routes
  stopped after a few passes and without the ECO, so setup (-7.33 ns),
  slew, clock-pin slew, antennas, DRC and LVS fail there. The first one
  showed two faults of the top's clock script, now fixed: 242 of the route
  table's clock gates had no clock, and clock feed nets shared their
  buffers' names. The top's clock tree is therefore not closed either: on
  the unrepaired route its flat skew at ss is 1.631 ns. The idle power
  ratio still needs a repaired top. The top's scratch routes were made with
  the detailed router's passes capped on the command line
  (`DETAILED_ROUTE_END_ITERATION`), which `make` does not do.
* Six reserved write-data bits (21 to 16) that sign-off found unread are
  allowed in `signoff/xbar_top.toml` with their reason; no run has checked
  that entry yet.
* The slice starts at 40% utilization against the specification's 50%.
* Sustained throughput is 3.24 words per cycle against 3.6 with four fixed
  queues of 128 entries per input, as the requirements state; one shared
  pool per input reaches about 3.55 in the reference model.
* The size is 88,683 cells against the planned 66,000 at the smallest
  accepted `XP_DEPTH`, 12.
* The RTL is not frozen, and the die outline is not derived yet: both wait
  for a top that routes, and the route table's read ports may need an RTL
  change.
* `signoff/pending` lists every miss with its figure.

## Use

The project needs the tools installed on its machine: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA,
Verilator, KLayout, the sky130A kit with its SRAM macros (`$PDK_ROOT`), and
the `signoff` command, which is the project's sign-off. `.ci/run` installs
the rest (make, pytest).

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, and the reference model's tests |
| `make gds-slice eco-slice cts-top grt-top gds-top eco-top` | each level through its stages, under `build/` (also `synth-*`, `place-*`, `cts-*`, `grt-*`, `route-*`) |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below |
| `make handoff` | the slice's GDS, LEF, Liberty by corner, netlist, SPEF and SDC under `build/handoff/` |
| `make simchecks stachecks idle-power` | own checks: four-state reset and scan flush; flat timing, flat clock report, latency agreement, hold-buffer area; idle power ratio (each has a `*-selftest` that shows it refusing a bad input) |
| `make floorplan-check` | holds the placed levels to the floorplan and scan targets |
| `make ci-early ci-flow` | early sign-off of both levels, and the slice through global placement |
| `make images` | the layout pictures of the placed levels |
| `make model` | the Murphi models of the credit protocol (needs the `rumur` package) |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
