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
figures in `runs/signoff.csv`, and again on the current RTL at 2c8780e).
The top routes clean to GDS with the flow of 872fb34, and a whole
`signoff run` of that route (scratch variant `n10` of the flow, 8 threads to
global routing and 14 after it, where `make` uses 4) passes DRC, LVS,
routing, clocks, equivalence, IR drop and more; it misses setup, hold at
ff on ten lane inputs, slew, antennas and the throughput goal, so the top
is not signed off. The table gives that run's figures. The current flow
(8e9005c, `scan_mode` left free in the flow) was run once more from
synthesis (`p1`): its sign-off repairs `scan_mode`'s slew and gains 0.2 ns
of setup, but misses hold at tt on two lane inputs and one clock pin's
slew, and its flat skew is 1.219 ns; `signoff/pending` gives its figures
(run record *Top clock: balance on the global route, and the ECO routed
again*).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 12.121 ns | slice +0.081 ns (sign-off, extracted); top -3.735 ns (sign-off and flat, queue macro read data to the scrubber) | slice 3f8ad7a; top 872fb34 (`n10`) |
| hold at ff | no negative slack | slice +0.036 ns (sign-off); top -0.029 ns at ff on ten lane inputs of `u_slice3`, ss and tt pass (sign-off); flat -0.075 ns at fast | 3f8ad7a; top 872fb34 (`n10`) |
| sustained throughput, uniform workload | at least 3.6 words per cycle | 3.24 (bench); 3.37 (reference model) | bench 1d697f1; model 62e7852 |
| each port, permutation | 1.0 word per cycle | 1.0 | bench 1d697f1 |
| idle first word in to first word out | at most 15 cycles | 12 | bench 1d697f1 |
| credit loop | at most 12 cycles | 8 | bench 1d697f1 |
| size | about 66,000 cells | 78,691 synthesized at `XP_DEPTH` 12 (slice 15,969, top 14,815) | synthesis 2f2fcd9 |
| partition starting utilization | 50% | slice 40% (1601.2 x 257.5 um): at 50% it does not route on met1 to met4 | 42198ae |
| die | outline at 50% utilization: 3,306.4 x 1,652.8 um | 3,306.4 x 1,776.1 um, since the slice stands at 40% | floorplan 6268cb6 |
| channels between partitions | at most 35 um | 34.7 um widest (floorplan check) | floorplan 6268cb6 |
| clock insertion, skew (flat) | 6.0 ns, 0.7 ns | at ss 14,779 pins later than 6.0 ns (latest 6.628 ns), skew 1.047 ns; at ff within 6.0 ns, skew 0.301 ns; the slices' clocks 0.33 to 0.59 ns later at ss than their constraints state, within 0.05 ns at ff | `make clock-report latency-check`, top 872fb34 (`n10`) |
| static IR drop | 3% per rail (top 2.0%, slice 1.0%) | slice 0.014%; top 0.143% | 3f8ad7a; top 872fb34 (`n10`) |
| idle standard-cell power | at most 15% of full load | 0.209 (idle 20.7 mW, busy 99.0 mW) | `make idle-power`, top 872fb34 (`n10`) |
| hold buffers | under 8% of cell area | slice 0.22% (41 buffers, `scripts/hold_area.tcl`); top 0.14% (37 buffers) | 3f8ad7a; top 872fb34 (`n10`) |
| DRC, LVS, antennas | clean | slice clean; top DRC, LVS and routing clean, 896 nets over the antenna ratio | 3f8ad7a; top 872fb34 (`n10`) |
| scan shift, four-state reset | every chain flushes, no unknown control output | the slice's four chains and the top's 19 chains (15,688 flops, slices included) flush on their sign-off netlists; reset check passes | `make scan-flush` at 3f8ad7a and 872fb34 (`n10`); reset 028d1d5 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, 2c8780e; again on the top at 8e9005c (`p1`) |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, slice 27 of 30 and 18 of 20 | signoff mutants, 2c8780e; again on the top at 8e9005c (`p1`) |

![routed slice](runs/images/xbar_slice_routed.png)

![routed top](runs/images/xbar_top_routed.png)

The routed top above is the route of 8e9005c's flow (scratch `p1`). The
current flow (3d07b31) has not been routed to the end, since its detailed
route converges far more slowly (below).

## State

Closed: specification, interface, review table, reference model and Murphi
models of the credit protocol, the full RTL, the self-checking testbench
(twelve runs, one of which runs the faults test and the route table sweep,
passing on RTL and on both levels' synthesized netlists from random starts),
coverage in CI, scan replacement and stitching by location, the slice,
signed off, a routed top with no routing or DRC violation (8e9005c's
flow), and the
project's own checks (`make signoff` runs them after the command).

The RTL is frozen at 2f2fcd9. The last change read the route table through
trees of kit 4:1 mux cells instead of the 14,776 small cells that synthesis
made of its five read ports, which the top's detailed router could not
route. From now on an RTL change needs a reason from a report, a review or
a failing test.

Open:

* The top's clock. On the routes of 872fb34's and 8e9005c's flows the
  feed lines crossed the route table, where every wire between the middle
  channel's west half and the spine crosses, and the global router took
  many of their segments round a slice. The latest line then set the
  common arrival (insertion 6.55 to 6.63 ns at ss against 6.0), and the
  register tree's leaves spread over 0.88 ns (skew 1.047 and 1.219 ns
  against 0.7). The current flow (3d07b31) runs the slices' lines from the
  port itself, balances the register tree's leaves, keeps the slices'
  registers 0.25 ns after the top's for hold at the lane ports, and leaves
  a cell-free corridor 20 um high through the route table's fence at the
  clock port's height (`TABLE_CORRIDOR`). On its global route (scratch
  `r3`) the common arrival stands at its floor, with the slices' pins at
  2.45 to 2.50 ns, the macro pins at 5.35 to 5.57 ns and the leaves within
  0.22 ns. With the slices' insertion that puts every sink between about
  5.3 and 5.9 ns at ss, an estimate from the balance's own figures and not
  a flat measurement. The corridor slows the detailed route, with met1
  and met2 shorts in the route table on either side of it. At 40 um
  (468b25c, scratch `q6`) 25,423 violations were left after eight passes,
  where 8e9005c's flow had 1,460 after six. At 20 um the detailed route still had 4,256
  after ten passes (70 minutes at 14 threads) when it was stopped for this
  state, so the current flow's route has no flat clock report, latency
  agreement or sign-off yet. Its placed picture
  (`runs/images/xbar_top_placed_corridor.png`) shows cells along the
  corridor, which is kept clear for global placement only (run record *Top clock: a corridor through the route table, and the register
  tree's leaves*).
* Hold at the lane ports: the lanes' nets take no hold buffer, and the 5%
  derate on about 5.6 ns of clock that a slice and the ports' reference
  register do not share leaves no margin both ways: the current flow's
  global route stage misses by 0.134 ns on a lane output after repair,
  8e9005c's route by 0.047 ns at ff on lane inputs.
* Setup at the top misses by 3.5 to 3.7 ns at ss on the queue macros' read
  data into the scrubber (a half-cycle path with slow, long nets that also
  cross the route table), then on the registered injection settings from
  `u_regs` to the slices (-3.33 ns), and 544 pins miss slew at ss on the
  route of 8e9005c's flow. The current flow's global route stage ends at
  -2.988 ns on a fault map bit into `u_slice1` (-1.528 ns with the 40 um
  corridor). The `scan_mode` net, worst before, is repaired since the
  flow's constraints leave the pin free with no path timed from it.
  The ECO on the routed top (`make eco-top`) now routes the whole top again
  after its repairs; tried on an earlier route it ended with 12 met5 shorts
  to the supply straps, so sign-off reads the flow's route.
* 888 nets break the antenna rule. Jumpers after global routing leave them;
  diodes, after global or detailed routing, crowded the spine's mouths and
  kept the detailed route from converging.
* The idle power ratio is 0.209 against 0.15, mostly the top's
  free-running clock network.
* The slice starts at 40% utilization against the specification's 50%,
  so the die is taller than the outline that 50% gives.
* Sustained throughput is 3.24 words per cycle against 3.6 with four fixed
  queues of 128 entries per input, as the requirements state; one shared
  pool per input reaches about 3.55 in the reference model.
* The size is 78,691 cells against the planned 66,000 at the smallest
  accepted `XP_DEPTH`, 12.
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
