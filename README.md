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

The layout figures come from one layout, the one that `make` builds at
b29b05e: both levels laid out from an empty `build/` on the flow of
b838e8a, the top through `make eco-top`'s single round, and both levels'
final GDS with their pin shapes drawn on their metal (run records
*Antennas: block pins joined on their own layer, and receivers at slice
outputs* and *Top: ECO rounds on routed wires, diode banks and pin
metal*). On that layout each level's whole `signoff run`, `make handoff`
and the own checks ran at b29b05e. `make` at the current commit runs the
same flow, since `make eco-top` runs the first round alone. Built again
from an empty `build/` twice since, on 6d668da's flow and on b3bf3d5's
(the same flow), the slice's `signoff run` gave the same figures and the
top's stages up to the ECO's first round's route the same counts, but the
top's detailed route took a different number of passes on each build, so
a new build's wires need not be those signed off (records *Top: repair
rounds on the ECO's routed wires* and *Top: repair rounds on the ECO's
routed wires, second build*); the top's sign-off did not run on either
build. The RTL and the bench are those of
2e2bee5, and the model figures those of e715928 (run record *Reference
model: uniform workload below 3.6 words per cycle*).

* The slice signs off: `SIGNOFF PASS`, 28 checks passed, its figures in
  `runs/signoff.csv`.
* The top: `SIGNOFF OPEN`, 26 checks passed, DRC, LVS, routing, IR drop,
  hold and the clocks' items among them. Open, each with its figure in
  `signoff/pending`: setup at ss (-0.361 ns on the slices' `active` lines
  into the top's gate controller, and -0.899 ns at the output
  `scan_out[15]`), one net over the slew and capacitance limits, antennas
  (198 nets), flat setup in func, throughput, the die outline and the
  record, which waits for the top to sign off.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 12.121 ns | slice +0.085 ns; top -0.361 ns on 19 endpoints, the slices' `active` lines into the top's gate controller, and output setup -0.899 ns at `scan_out[15]`; flat -0.996 ns in func at `scan_out[15]` and -0.402 ns on the `active` lines, +8.890 ns in shift with `scan_en` timed | sign-off and `make flat-timing` |
| hold at ff | no negative slack | slice +0.026 ns; top +0.052 ns; flat +0.026 ns in func and shift; `scan_en` to the `pclk` scan flops in shift timed in both, +1.903 ns flat | sign-off and `make flat-timing` |
| sustained throughput, uniform workload | at least 3.6 words per cycle | 3.20 (bench, one 4,000-cycle window at seed 1); 3.35 (reference model, 100,000 cycles at seed 1, which follows the RTL word for word on the bench's traffic) | bench and model runs of the record *Reference model: uniform workload below 3.6 words per cycle* |
| each port, permutation | 1.0 word per cycle | 1.0 | bench |
| idle first word in to first word out | at most 15 cycles | 12 | bench |
| credit loop | at most 12 cycles | 8 | bench |
| size | estimate about 66,000 cells; plan 80,020 (the specification's cell budget, from the measured synthesis) | 80,020 synthesized at `XP_DEPTH` 12 (slice 16,200, top 15,220) at 2e2bee5 | the flow's synthesis |
| partition starting utilization | 50% | slice 40% (1601.2 x 263.0 um): at 50% no global route on met1 to met4 ended clean, the best with 154 overflow | `make floorplan-check` |
| die | outline at 50% utilization: 3,306.4 x 1,652.8 um | 3,306.4 x 1,787.0 um, since the slice stands at 40% | sign-off |
| channels between partitions | at most 35 um | 34.7 um widest | `make floorplan-check` |
| clock insertion, skew (flat) | 6.0 ns, 0.7 ns | at ss 5.256 to 5.900 ns, skew 0.644 ns; at ff skew 0.242 ns | `make clock-report`, sign-off |
| slice clock latency, SDC against flat | within 0.3 ns | ss -0.046 to -0.215 ns, ff -0.148 to -0.215 ns | `make latency-check` |
| static IR drop | 3% per rail (top 2.0%, slice 1.0%) | slice 0.010%; top 0.169% | sign-off |
| idle standard-cell power | at most 15% of full load | 0.083 (idle 8.37 mW, busy 100.36 mW) | `make idle-power` |
| hold buffers | under 8% of cell area | slice 0.20% (35 buffers); top 0.17% (47) | `make hold-area` |
| DRC, LVS, antennas | clean | slice clean, also in the GDS antenna check; top DRC and LVS clean, 198 nets over the antenna ratio by sign-off's check and 188 by the GDS antenna check with the slices' and macros' own metal and gates | sign-off and `make gds-antenna` |
| slew and capacitance | the kit's and the SDC's limits | slice met; top one net over both at every corner (`wire11021`, 288.8 fF and 5.354 ns at ss) | sign-off |
| scan shift, four-state reset | every chain flushes, no unknown control output | the slice's four chains and the top's 19 chains (16,205 flops, slices included) flush on their sign-off netlists; the reset check passes | `make reset-check scan-flush` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, slice 28 of 30 and 18 of 20 | sign-off |

![routed slice](runs/images/xbar_slice_routed.png)

![routed top](runs/images/xbar_top_routed_gated.png)

The routed slice and top are the flow's final pictures of the layout
above; `runs/images/xbar_top_routed.png` is the routed top of the RTL
before the clock gates (8c91374).

## State

Closed: specification, interface, review table, reference model and Murphi
models of the credit protocol, the full RTL, the self-checking testbench
(twelve runs, one of which runs the faults test and the route table sweep,
passing on RTL and on both levels' synthesized netlists from random starts),
coverage in CI, scan replacement and stitching by location, the slice of
the current RTL, signed off, both levels through clock trees, routing and
GDS by `make`, and the project's own checks, which `make signoff` runs
after the command (its steps last run at b29b05e, each level's `signoff run`, `make handoff` and the own checks).

The RTL was frozen at 2f2fcd9. It has changed since only for reasons
from a report, a review or a failing target (run record *Top clock gates
and registered settings in the RTL*):

* the settings from the top's registers are registered in each slice on its
  free-running branch, each slice has its own reset stage at the top, and
  the error counters' clears are registered, since the top's worst setup
  paths crossed the die into clock gate enables;
* the top's own sinks stand behind six clock gates near the root of its
  tree, opened one cycle ahead by registered enables, for the idle power
  limit; the review of that change (rows G1 to G5 of the review table)
  found that free-count reports kept an idle router awake, and the report
  timer now counts only the slice's own activity;
* the arbiters see another output's lock two edges after it, as the
  specification states, for the throughput target.
* a queue entry carries two more copies of the end flag, and every packet
  boundary after the ingress takes the vote of the three, and a fault-map
  mark cuts the ingress's open packet even while its lane pauses, for two
  defects found against the interface's error and fault map rules (2e2bee5,
  run record *Packet boundaries and port budgets: both levels laid out
  again*); the same change gave the slices' lock pins a budget of their own
  and timed `scan_en` in the shift mode.

The bench (twelve runs, and a probe of the top's gates from inside, `make
gate-probe`), coverage and mutants pass on the current RTL (`make test`).

The flows changed too (run records *Slice closure: the slice at 50%*,
*Top closure: long nets and port buffers*, *Top clock: a trunk and an H
behind six gates* and *Slice of the gated RTL through sign-off*):

* slice: a diode beside each input pin, its area in the slice's abstract,
  the route, configuration and event pins on the overhang, and four ECO
  rounds, whose repairs route again a net whose global route misses the
  diodes added after it; the slice of the current RTL signs off;
* top: a buffer at every port, the lane buffers in rows kept in the lane
  strips, whose VDD rails now meet a met4 VDD strap in each margin and
  between the slices, met5 straps to the die's edges, repairs that keep a
  cell's footprint, slew and capacitance margins and repeaters on detoured
  nets after the global route;
* top clock: a hand-built trunk and H with the six gates at their branch
  points and every delay stage behind a gate, each slice's reset stage on
  a local root at its pin, clock_free's feed and the arms' gates behind
  buffers of their own;
* top routing: layer assignment by resistance in the first global route,
  setup repair to 0.3 ns after it, and a buffer at each queue macro's read
  data pin (run record *Top: long nets by resistance, the reset stages'
  clock and clock pin slew*).

Open, each with its figure in `signoff/pending`:

* The top's setup misses by 0.361 ns at ss on 19 endpoints, the slices'
  `active` lines into the top's gate controller, whose logic stands between
  the slices' pins and the APB side and the scrubber, against the 2.18 ns
  that the slice's budget leaves. A fence that put the gate controller's
  registers into the route table's fence was worse at global route
  (record *Top: the slices' clock lines, serial buffers and slow nets in
  the ECO*). DRC, LVS and routing are clean; no port is unbuffered.
* One net over the slew and capacitance limits at every corner and output
  setup -0.899 ns at `scan_out[15]`, both on `u_slice3/scan_out[3]`'s
  net: the ECO's repairs time the nets that its antenna step changes
  without wires, and put a `buf_1` (`wire11021`) in front of the step's
  receiver there, which drives 288.8 fF of routed wire. Rounds of repairs
  alone on the last round's extraction, until one finds nothing to repair,
  mend that for every net the ECO makes or changes (`make eco-top
  TOP_ECO_ROUNDS=4`). On two builds from an empty `build/` they did not
  end: on the second, round 1's route ended with 2 shorts and round 2
  stopped on a kept slice receiver (`ODB-0370`, a fault of the recipe not
  yet fixed), and every ECO route on the top begins near 57,000
  violations, since each net keeps its global-route guides. So `make
  eco-top` runs the first round alone (records *Top: repair rounds on the
  ECO's routed wires* and its second build).
* Antennas at the top: 198 nets over the ratio by sign-off's check and
  188 by the GDS antenna check, every one of which sign-off also finds;
  the worst is `_0114_` into `u_top_activity.qmem_enable[0]`, 5,321
  against 400 on met3. Most are top cells with less than 1 ns of setup
  slack, which took one diode; banks of diodes for such pins
  (`ECO_DIODE_BANK`) ran only in a second ECO round at a6afa19, whose
  detailed route ended with 8 violations after 30 passes. The slices' pins were joined to the top's wiring
  only on pin-purpose shapes at about 1,940 pins, which no mask layer
  carries; each level's final GDS now draws its pin shapes on their metal
  (`scripts/pin_metal.py`), and the kit's pin-shape check passes on both.
* Flat: func setup -0.996 ns at ss at `scan_out[15]` (the net above) and
  -0.402 ns on the same `active` lines. Shift setup with `scan_en` timed
  (+8.890 ns), hold, the clock report (every pin within 6.0 ns, skew
  0.644 ns at ss), the slices' clock latency, hold buffers, the reset
  check, the scan flush and idle power (0.083) pass.
* The slice starts at 40% utilization against the specification's 50%,
  so the die is taller than the outline that 50% gives. Three attempts at
  50% (units fenced by data flow, padding of the crosspoints' storage with
  pins ordered by unit, and that with met3 unreserved) left 154 overflow at
  best: only met1 and met3 run east to west, and the slice at 50% needs
  70% or more of them.
* Sustained throughput is 3.20 words per cycle in the bench's window and
  3.35 in the reference model against 3.6, with four fixed queues of 128
  entries per input as the requirements state; one shared pool per input
  reaches about 3.55 in the model. At an offered load of 0.9 words per cycle
  per input the model carries 3.37 and the lanes' backlog keeps growing.

## Use

The project needs the tools installed on its machine: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, by default
`/opt/orfs/flow`), OpenSTA, Verilator, Icarus Verilog, KLayout, the sky130A
kit with its SRAM macros (`PDK_ROOT`, by default `/opt/pdk`), a Python
with KLayout's `klayout` module (`PYTHON_EXE`), and the `signoff` command,
which is the project's sign-off. Make and pytest come
from the distribution and pip, as `.ci/run` installs them:

```
apt-get install make python3-pip
python3 -m pip install pytest
```

From a fresh clone, the test command and the slice's placed picture are:

```
make test
make NUM_CORES=3 build/xbar_slice/placed.png
```

On a clone at f05d786, on a machine loaded by other jobs, `make test`
passed in 37 minutes on two cores, most of it in the two levels' mutant
checks, and the slice's synthesis, floorplan, placement and picture took 5
minutes at one thread.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the reference model's tests, and the GDS antenna check's selftest |
| `make gds-slice eco-slice cts-top grt-top gds-top eco-top` | each level through its stages, under `build/` (also `synth-*`, `place-*`, `cts-*`, `grt-*`, `route-*`) |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below |
| `make handoff` | the hand-off views of both levels from their ECO results: in `build/handoff/xbar_top/` the GDS `xbar_top.gds`, the LEF `xbar_top.lef` (with each pin's antenna gate and diffusion areas), Liberty `xbar_top_slow.lib`, `_typical.lib` and `_fast.lib` (from the top's own extraction, one session a corner), the netlist `xbar_top.v` (with the antenna diodes), SPEF `xbar_top_max.spef`, `_nom.spef` and `_min.spef`, and the SDC `xbar_top_func.sdc` and `_shift.sdc` (written by OpenROAD with every figure resolved); the same for the slice in `build/handoff/xbar_slice/`. It fails if a pin of the top's LEF stands off its edge (lanes 0 and 1 north, 2 and 3 south, the rest west), or if an SDC does not read back alone on its netlist with the same worst slack at ss, and shows each check refusing a bad copy (a lane pin moved west, an SDC that names a register the netlist lacks) |
| `make simchecks stachecks idle-power` | own checks: four-state reset, the gate probe and scan flush; flat timing, flat clock report, latency agreement, hold-buffer area; idle power ratio (each but the gate probe has a `*-selftest` that shows it refusing a bad input; the gate probe failed on the RTL before the report timer fix, run record *Top clock gates and registered settings in the RTL*) |
| `make floorplan-check` | holds the placed levels to the floorplan and scan targets |
| `make gdschecks` | own checks on both levels' final GDS: the antenna side-area ratio of li1 and met1 to met5 with the slices' and queue macros' own metal and gates (`gds-antenna`, reports in `build/gds_antenna/`), and the kit's check that every pin shape stands on drawn metal (`gds-pins`, which also runs it on the slice as the flow streamed it and must see it fail); `make gds-antenna-selftest` shows the antenna check refusing a long met3 wire on a flop's `D` and a diode joined only through met4 |
| `make ci-early ci-flow` | early sign-off of both levels, and the slice through global placement |
| `make images` | the layout pictures of both placed levels, `build/LEVEL/placed.png`; the top is placed on the routed slice's views, so this first takes the slice through its whole flow (about two hours), while `make build/xbar_slice/placed.png` draws the slice alone and `make SLICE_VIEW_SOURCE=3_3_place_gp images` places the top on the views of the slice's global placement, as CI does (on the same clone, 11 minutes at three threads after the slice's picture) |
| `make model` | the Murphi models of the credit protocol (needs the `rumur` package) |

Three ECO options are not part of `make eco-top`. The repair rounds that
follow the first round (`TOP_ECO_ROUNDS`, above 1) are the mend of the
open electrical and `scan_out[15]` items and have not yet ended on a
layout. The in-session antenna rounds of `flow/xbar_top/antenna_eco.tcl`
(`ECO_ANTENNA_ROUNDS`) last ran on 5e71789's flow, in variant d of the
record *Top: the slices' clock lines, serial buffers and slow nets in the
ECO*, and were stopped in their first route. A second antenna step with
banks of diodes (`ECO_DIODE_BANK`) ran at a6afa19, whose Makefile holds
its recipe, and its detailed route ended with 8 violations after 30
passes (record *Top: ECO rounds on routed wires, diode banks and pin
metal*).

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The slice's flow runs at 8 threads
(`NUM_CORES`) and the top's flow and ECO at 10 (`TOP_CORES`), each pinned.
The slice's routed database was the same byte for byte at 4 and 8
threads on one machine, and its sign-off figures the same on each build;
the top's detailed route did not repeat its passes between the builds of
6d668da and b3bf3d5, on different machines. From an empty
`build/` the slice took 1 h 46 to 1 h 48 min to its views at 8 threads,
with its four ECO rounds, and the top 1 h 43 to 1 h 48 min from synthesis
to its flow's GDS; the ECO's first round took 1 h 55 min at b838e8a, had
not ended after four hours on the build of 6d668da, and took 3 h 18 min
on that of b3bf3d5 (records *Top:
repair rounds on the ECO's routed wires* and its second build); the
slice's `signoff run` took 10 minutes.
`make signoff`
runs the slice's `signoff run`, then the top's, which reads the slice's
report, then the own checks side by side.
