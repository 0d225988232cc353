Top: the slices' clock lines, serial buffers and slow nets in the ECO
=====================================================================

Runs: ECO variants on run i1's routed top (record *Top: the scrubber's
reads, slice output buffers and the reset bound in shift*), each from i1's
routed database in main's ``build/`` with ``make eco-top``'s settings, run
by script at 5 threads, two or three side by side; each variant's
``signoff run`` under its own name (``-j 5``) and ``make stachecks`` on its
sign-off netlist and parasitics. A trial of the top's flow from its
floorplan to its global route in a scratch worktree at 5 threads. The
slice is that of the make run of 5e8d29b throughout. Each figure names the
run or the session that read it.

What run i1's top showed
------------------------

Read on i1's ECO result (``eco``, make eco-top's recipe of 2bfa048), its
sign-off reports, its flat timing (``make stachecks``, folder ``flat_a``)
and OpenROAD and OpenSTA sessions of this record on its databases.

* Setup, -0.604 ns on the ECO's extraction (-0.615 ns at sign-off) at
  ``u_top_activity.station_enable``: on the path from ``u_slice0/active``
  four ``buf_6`` (``rebuffer10438``, ``rebuffer10407``, ``rebuffer9927``,
  ``rebuffer9923``) stood within 6 um of one another, each driving only the
  next, 0.86 ns at ss; hold through them at ff had 1.78 ns to spare. The
  ECO's ``repair_timing``, whose buffer removal was on, left them.
* The slices' clock lines: the balance on the first global route took a
  ``clkbuf_8`` in and out of ``u_slice0``'s and ``u_slice2``'s lines for
  all twelve rounds of its slices' phase and ended with it in (``FLW-0931``:
  two added in each odd round, two removed in each even one). On the
  extraction those pins stood at 2.759 and 2.754 ns against the 2.500 ns
  that the slice's constraints state (u_slice1 and u_slice3: 2.557 and
  2.568 ns); flat, their registers reached 6.123 ns against the cap of 6.0.
* Flat recovery into ``u_slice1``, -0.271 ns at ss (the asynchronous
  group of the flat report, which ``flat_a`` lists after its setup figure):
  the ECO's trim had put two ``clkbuf_2`` (0.34 ns) in front of
  ``clock_u_slice1_reset``, the slice's reset register's root, and its
  output runs 3.6 ns across the top and 7 ns through the slice's own reset
  tree. ``u_slice3``'s reset stood at +0.012 ns, ``u_slice0``'s at
  +0.583, ``u_slice2``'s at +1.275 (a flat session of this record).
* Slew, 16 pins on the ECO's extraction: nets that slice outputs drive
  (14), and ``u_slice2/inject_bit_a[3]``, a net from the register
  ``u_regs/inject_bit_a[3]`` (a ``sdfrtp_4``) to four pins beside it and
  two 600 um away at ``u_slice2``'s pin, whose loads' middle lay 219 um
  from the driver, under the 250 um from which the ECO splits a net.

Changes
-------

* ``flow/xbar_top/clock_balance.tcl`` (the ECO's trim): a slice's line
  over 0.15 ns later than its stated arrival loses its stage nearest the
  pin where that stage is shorter than twice the lateness, as the
  balance's own rule on the global route has it; the stages come out after
  the trim's insertions, and the goal reckons with their removal. The
  slices' reset registers take no stage. The registers that the slices'
  ``active`` lines reach (the gate controller's 24) join the late
  captures with the scrubber's half-cycle reads: their own leaf buffer and
  stages up to the latest sink less 0.15 ns.
* ``flow/xbar_top/eco_repairs.tcl`` (new), called by ``flow/common/eco.tcl``
  on the top: serial buffers on the paths within the setup margin are
  removed ahead of the incremental route (a buffer whose only load is
  another buffer within 20 um, with at least 0.3 ns of hold slack at its
  input; removed inside the incremental route, the removal stopped on
  GRT-0703), and each net over 1.35 ns of slew on the extraction takes a
  buffer: a ``buf_6`` at a slice output pin, else a ``buf_8`` at the driver
  in front of the loads over 150 um away.
* ``flow/xbar_top/rows.tcl``: ``pin_buffer`` and ``pin_reach``, moved from
  ``macro_pins.tcl`` so that the ECO can use them, with a master and the
  loads as options.

The ECO variants
----------------

Each from i1's routed database (``base``) with ``make eco-top``'s settings
(``ECO_ANTENNA_ROUNDS=0 ECO_REROUTE=changed ECO_CLOCK_TRIM=1 ECO_REPAIRS=1
ECO_MAX_WIRE=2500``), at 5 threads; the files named are those that
differ from 2bfa048's.

* ``c``: the slices' lines, the reset registers left out of the trim,
  serial buffers, slice outputs over 1.35 ns buffered. The trim took
  ``clock_stage10152`` and ``clock_stage10153`` (``clkbuf_8``, 0.274 and
  0.271 ns) out of ``u_slice0``'s and ``u_slice2``'s lines (``FLW-0995``);
  4 serial buffers came off (``FLW-0997``), 17 slice outputs took a
  buffer. A first attempt removed the buffers inside the incremental
  global route and stopped on GRT-0703; they now come out ahead of it.
* ``e``: ``c`` and the buffer at the driver of other nets over 1.35 ns,
  which took 4 nets (``inject_bit_a[3]`` among them, ``FLW-0998``).
* ``f``: ``e`` and the gate controller's 24 registers among the late
  captures (19 capture buffers against 9). This is the ECO of this
  record's commit, and its result became ``make eco-top``'s (copied to
  ``eco/``, the stage's stamp written again); the stages of i1 before the
  ECO behave as this commit's flow (the changed procedures of
  ``clock_balance.tcl``, ``rows.tcl`` and ``macro_pins.tcl`` run only in
  the ECO, or as before).
* ``d``: ``c`` with the antenna steps (``ECO_ANTENNA_DIODES=1
  ECO_ANTENNA_ROUNDS=2``). The step found 468 pins within 30% of their
  limits on the routed wires and put in 166 receivers and 301 diodes
  (``FLW-0982``); its detailed route reached 0 after 22 passes, about
  2 h 20 min after the ECO began. Round 1: 165 nets over the ratio by
  OpenROAD's check, 201 pins, 29 receivers and 170 diodes, one pin left
  as it was (``u_top_activity.qmem_enable[3]``'s ``D``, the same Tcl
  error as on i1's first trial, ``FLW-0994``; in a session of this record
  on the database that ``d`` saved before its rounds, a receiver and a
  diode went in front of that pin without an error, with and without
  another diode on its net first, so the round's state that stops it was
  not found); 228 cells new, 163 nets
  routed again; the round's detailed route began at 65,606 violations and
  stood at 5,517 after its seventh pass (65,606, 49,481, 48,439, 16,669,
  8,914, 6,736, 5,517), about 100 minutes into the round, when the run
  was stopped for the landing.
* ``g``: ``f`` with the antenna step alone (``ECO_ANTENNA_DIODES=1
  ECO_ANTENNA_ROUNDS=0``), started once ``e`` had ended, beside ``d`` and
  ``f``; its step chose the same 166 receivers and 301 diodes as ``d``'s, and its
  detailed route stood at 6,694 violations after five passes (56,198,
  41,082, 38,389, 13,253, 6,694) when it was stopped for the landing.

=====================================  ==============  ==============  ==============  ==============
figure                                 i1, 2bfa048     c               e               f (make)
=====================================  ==============  ==============  ==============  ==============
cells new, resized or moved            134             118             122             130
detailed route passes to 0             12              13              10              13
checks passed (own name: FAIL)         26              26              27              27
setup at ss, ns                        -0.615 (7)      -0.459 (4)      -0.492 (4)      -0.251 (5)
slew pins at ss                        18              2               0               0
nets over the antenna ratio            377             391             366             384
hold at ff, ns                         +0.031                                          +0.029
flat setup func at slow, ns            -1.014          -0.857          -0.892          -0.646
flat TNS func at slow, ns              -11.399         -3.798          -3.708          -3.061
flat recovery at slow, worst, ns       -0.271          +0.006          -0.007          -0.021
flat clock at ss: latest, skew, ns     6.123, 0.683    5.903, 0.562    5.904, 0.565    5.901, 0.560
=====================================  ==============  ==============  ==============  ==============

Endpoints that miss setup in brackets. DRC, LVS, routing, IR drop and the
clocks' items pass on each. On ``f``: hold at ff +0.029 ns (a scan path
into ``u_top_activity.hold[14]``'s ``SCD``, whose clock the trim now
delays), flat hold +0.029 ns; the slices' latency against their
constraints -0.078 to -0.093 ns at ss and -0.165 to -0.174 ns at ff;
clock at ff 1.976 to 2.205 ns, skew 0.228 ns; hold buffers 0.18% at the
top (49); the reset check, the gate probe (gates open in 2.86% of the idle
cycles), the scan flush (15,789 flops on the chains) and idle power
(0.0856: idle 8.380 mW, busy 97.944 mW) pass on its sign-off netlists.

* The slices' lines: all four slices' registers now lie within 5.45 to
  5.90 ns flat at ss, and the latest sink of the domain at 5.901 ns.
* The worst path on ``f`` is still ``u_slice0/active`` into
  ``u_top_activity.regs_enable``: from the slice's pin at (1,438.7,
  1,499.1) um, ``_1335_`` and ``_1338_`` at (1,472, 714), then
  ``place6398`` (a ``buf_12`` driving 0.162 pF) to ``_1370_`` (a
  ``nor4_4``, 0.75 ns) and ``_1373_`` at (992, 884), then
  ``rebuffer9921`` (a ``buf_16`` driving 0.180 pF) to the register at
  (1,662, 879): about 2,100 um, of which some 960 um run west past the
  slices' pins and back. The gate controller's logic for the registers'
  gate also takes the APB side's and the scrubber's busy lines, which
  come from the west and have slack to spare; the placer put it between
  them. The flat figure is 0.4 ns worse than the top's on the slice's
  views, which is the difference between the slice's view and the flat
  path inside the slice from ``u_scheduler/voq_wr_ptr[10]`` to its pin.
* Flat recovery into ``u_slice1``'s crosspoint pointers, from its reset
  register: -0.271 ns on i1, +0.006 ns on ``c``, -0.007 on ``e`` and
  -0.021 on ``f``; the path runs 3.6 ns across the top and about 7 ns in
  the slice (a 1.59 ns hold buffer on the slice's ``rst_n`` among them).
  On the slice's views the top reads this path, and the ``active`` lines,
  0.3 to 0.4 ns better than flat timing does. The top's sign-off derates
  the slice's arc as flat timing derates the slice's cells (``clk`` to
  ``active`` 11.293 ns at the top against the slow view's 10.755 ns at
  that load); flat, the same arc takes 11.684 ns on ``f`` (the slice's
  pin at 2.691 ns, ``active`` at 14.375 ns), of which 3.20 ns to the
  register's clock pin and 8.48 ns from it. The views are written from
  the flow's own extraction of the slice and flat timing reads
  sign-off's; which part of the 0.39 ns lies where was not isolated.

A trial: the gate controller in the route table's fence
------------------------------------------------------

``fences.tcl`` with ``u_top_activity.*`` added to the route table's fence,
the top's flow from its floorplan to its global route in a scratch
worktree (5 threads), on i1's synthesis. Global placement put the gate
controller's registers at the fence's edges: ``regs_enable`` at its west
edge (1,207, 906) and ``station_enable`` at its east edge (2,083, 900),
``hold[15..17]`` beside the first, so that the east slices' pins lie
about 1,290 um from the first and the west slices' about 1,290 um from the
second. At global route (the route's parasitics, a session of this
record): setup -0.94 ns at ``station_enable`` (-0.32 ns on i1's global
route), TNS -5.48 ns, eight of the gate controller's registers among the
misses; overflow 21 (0 on i1's), wire 3,447,205 um (3,368,373). The trial
was stopped there and the change left out.

Open
----

* Setup on the slices' ``active`` lines, -0.251 ns at sign-off and
  -0.646 ns flat. Two ways remain: a placement of the gate controller's
  logic between the four slices' pins, which the route table's exclusive
  fence at the die's middle keeps out (a region of its own carved out of
  the middle of that fence), or a change of the slice's budget for
  ``active`` (a new slice and top).
* Antennas: the ECO's antenna step is slow on this top (the step's route
  alone took 22 passes); its rounds are not yet seen to converge.
