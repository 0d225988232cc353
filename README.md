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
commits named. Nothing here is signed off: the design has reached placement,
and `signoff run` has run only its lock, design, bench and mutant checks and
its early checks of constraints and taps.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 12.121 ns, WNS no worse than -0.6 ns at placement | slice -0.08 ns, top -0.57 ns, placed, ideal clocks | placement, 240c39d |
| sustained throughput, uniform workload | at least 3.6 words per cycle | 3.18 (bench); 3.37 (reference model) | bench 41fd592; model |
| each port, permutation | 1.0 word per cycle | 1.0 | bench 41fd592 |
| idle first word in to first word out | at most 15 cycles | 12 | bench 41fd592 |
| credit loop | at most 12 cycles | 8 | bench 41fd592 |
| size | about 66,000 cells | 88,683 synthesized at `XP_DEPTH` 12 (slice 15,893, top 25,111) | synthesis 1ae7917 |
| partition starting utilization | 50% | slice outline sized for 50%, 56% after placement | placement 240c39d |
| channels between partitions | at most 35 um | 33.9 um widest | floorplan check 240c39d |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 19 of 20, slice 27 of 30 and 18 of 20 | bench 41fd592 and this landing |
| clock insertion, skew (flat) | 6.0 ns, 0.7 ns | not built yet | |
| static IR drop | 3% per rail (top 2.0%, slice 1.0%) | not measured yet | |
| idle standard-cell power | at most 15% of full load | not measured yet | |
| hold buffers | under 8% of cell area | not measured yet | |
| hold at ff, flat timing in func and shift | no negative slack | not measured yet | |

## State

Closed: specification, interface, review table, reference model and Murphi
models of the credit protocol, the full RTL at full size, the self-checking
testbench (eleven runs, all passing, with FIGURE lines) and its mutants,
constraints by mode and level, floorplan, power grid and scan replacement
scripts, and both levels placed at 82.5 MHz within the target.

Open:

* Sustained throughput is 3.18 words per cycle against 3.6. Each input's
  512 entries are split into four fixed queues of 128, as the requirements
  state, and a lane stalls whenever the queue of its current packet is full.
  One shared pool per input reaches about 3.55 in the reference model. It is
  listed in `signoff/pending`.
* The size is 88,683 cells against the planned 66,000, at the smallest
  accepted `XP_DEPTH`, 12: the flow maps for speed, and the route table and
  error counters are larger than their estimates.
* Scan chains are swapped in but not stitched; no clock tree, routing, GDS or
  full sign-off yet. A trial global route of the top overflows (66,112), over
  the macro and slice rows.
* Coverage is not yet in CI; it joins at RTL freeze.
* No bench run yet forces a scrubber write-back onto a scheduler read of the
  same entry (review finding R6).
* `signoff/pending` lists every miss: the throughput goal, the cell count and
  the missing collision test.
* The reference model's 3.6 check stays in its tests as a strict expected
  failure (`model/test_model.py`).

## Use

The project needs the tools installed on its machine: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA,
Verilator, KLayout, the sky130A kit with its SRAM macros (`$PDK_ROOT`), and
the `signoff` command, which is the project's sign-off. `.ci/run` installs
the rest (make, pytest).

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants` on both levels, and the reference model's tests |
| `make synth-slice place-slice synth-top place-top` | synthesis and placement of each level, under `build/` |
| `make floorplan-check` | holds the placed levels to the floorplan and scan targets |
| `make ci-early ci-flow` | early sign-off of both levels, and the slice through global placement |
| `make images` | the layout pictures of the placed levels |
| `make model` | the Murphi models of the credit protocol (needs the `rumur` package) |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.
