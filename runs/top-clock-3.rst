Top clock: balance on the global route, and the ECO routed again
==================================================================

Runs: scratch variants of the top's flow from the placed database of the
route of commit ``2c8780e``'s flow (variant ``k4`` of the record *Top
routing: mux trees in the route table, gates on the tree, antennas first*),
at 8 threads to global routing and 10 to 12 after it. Clock arrivals are at
the slow corner, read with ``get_property PIN arrival_max_rise``: on
placement estimates in the clock tree step, or on the global route's
parasitics (``estimate_parasitics -global_routing``) in a scratch session
that loads the global route database. Global routes in this record ran 30
rounds with ``-allow_congestion``, as the flow's own.

Where the east lines go
-----------------------

On the route of ``k4`` the east slices' pins arrived 0.7 to 0.8 ns late at
ss (record above). A global route of ``k4``'s clock tree database alone
shows the same: the east slices' pins at 3.36 and 3.35 ns against 2.68 and
2.55 ns for the west ones, and each east line's first segment (buffers
1,495 um apart along the middle channel) 3,500 to 3,700 um long, round the
north slice. The final congestion report of such a route (``n4`` below)
places every horizontal overflow in the middle channel's west half at x
1,318 to 1,435 um, most at 1,352 to 1,373 um, the route table's west edge:
from y 731 to 1,035 um the channel's horizontal tracks are full where the
traffic between the west half and the spine crosses.

Trials, each a global route of a clock tree database of this flow
(``k4``'s unless named), arrivals on its parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - east slices' pins (ns)
     - latest pin or register (ns)
     - finding
   * - lines as in ``k4`` (met3 to met5 for the clock nets above the leaves)
     - 180
     - 3.36, 3.35
     - 7.02
     - the first segment of each east line 3,600 um long
   * - clock nets above the leaves on met4 and met5
     - 4,273
     - 2.96, 2.96
     - 6.55
     - met5 overflow 4,150; with the register tree's nets routed as
       signals, the lines alone still overflowed it by 3,959
   * - lines over the macro rows, met4 and met5 (``n1``)
     - 4,591
     - 
     - 
     - met5 overflow 4,428, at most 7 lines over a track
   * - the same, each line on its own lane 20 um apart (``n2``)
     - 4,731
     - 3.09, 3.65
     - 6.96
     - met5 overflow 4,596: the lanes did not help
   * - lines over the macro rows, met3 to met5 (``n3``)
     - 185
     - 3.57, 4.32
     - 7.63
     - segments planned over a macro (about 920 um) 2,970 to 3,900 um
       long, round it
   * - ``n3`` with signals on met1 to met4
     - 3,990
     - 3.48, 2.91
     - 7.29
     - met5's original resources 249,516 against 56,876; met1 and met3
       overflow
   * - ``n3`` with the met5 supply straps taken out of the global route
     - 168
     - 3.46, 4.33
     - 7.67
     - met5's original resources 74,165: the straps are not what
       removes them
   * - lines along the middle channel, each on its own lane 12 um apart
       (``n4``)
     - 157
     - 3.75, 3.36
     - 6.96
     - first segments still 3,400 to 3,600 um
   * - east lines from a hub in the spine, fed by one trunk (``n6``)
     - 94
     - 3.78, 3.79
     - 7.03
     - the segments east of the hub went round instead (2,900 um for
       1,520)

The global router gives met5 about a quarter of its tracks whenever met5
is a signal layer (56,876 original resources against 249,516 with signals
on met1 to met4, the supply straps counting for a tenth of the difference);
the
cause was not found. Over the macros and slices, where met5 is the only
layer, it then has almost no capacity, so lines planned over them went
round. None of the line plans gave the east slices' pins the 2.5 ns that
the slice's constraints state; every plan left some segment routed round
the crossing. The line plan of commit ``07adfe5`` stays.

Balance on the global route
---------------------------

``flow/xbar_top/clock_balance.tcl`` holds the balance that ``clock.tcl``
ran on placement estimates, and ``route.tcl`` runs it again after the
flow's first global route (``CLOCK_BALANCE_ON_ROUTE``), on that route's
parasitics, with the new stages routed incrementally in each round and the
constraints read again at the end. The common arrival is at least the
slice's stated pin arrival at ss (2.5 ns) plus its insertion (3.176 ns).
On the clock tree database the refactored script gave the same arrivals as
before it, line by line (variant ``n8``).

A first version inserted its stages on global-route parasitics, where each
``insert_buffer`` reroutes its nets at once: one round had not ended after
fifteen minutes. The stages now go in on placement estimates between the
incremental route's start and end.

In ``n8`` the first round on the global route found the latest group at
6.957 ns and the registers at 5.937 ns, and added 20 stages; four more
rounds added 12, 4, 2 and 0, and the registers then stood at 6.885 ns. A
balance that only adds delay makes the latest line's arrival the common
one: 6.96 ns, over the 6.0 ns insertion limit, which puts each slice's pin
at about 3.8 ns against the 2.5 ns that its constraints state. The latest
group was a queue macro pin (``u_qmem3.u_b/u_macro/clk1``) that the
placement's balance had given delay stages, whose line the global router
took round.

So on the global route the balance also takes stages out: the common
arrival is the latest that any group reaches with all of its own stages
out, and a late group loses its nearest stage that is shorter than twice
its lateness (``n10``; ``n9`` removed only stages shorter than the
lateness, and no ``clkdlybuf4s50_2`` qualified). On placement estimates it
still only adds, so the clock tree step is unchanged. In ``n10`` the common
arrival fell to 6.504 ns: one stage out and 13 in, then 11, 7, 1 and 0 in.
On the global route's parasitics every group then lay between 6.29 and
6.48 ns (registers' mean 6.437 ns), the slices' pins at 3.12 to 3.33 ns.

.. list-table::
   :header-rows: 1

   * - global route stage
     - common arrival (ns)
     - setup after its repairs (ns)
     - hold after its repairs (ns)
   * - ``k4`` (no second balance)
     - 
     - -0.966
     - 
   * - ``n8`` (stages added only)
     - 6.957
     - -1.104 (``u_slice1/rst_n``), 8 endpoints
     - -0.006 (``u_slice1/rx_data[30]``)
   * - ``n10`` (stages added and taken out)
     - 6.504
     - -0.645 (``u_scrubber/read_code[29]``), 8 endpoints
     - -0.018 (``u_slice1/rx_data[30]``)

Port buffers
------------

``route.tcl`` puts a ``buf_8`` at each input port, other than the lanes
and clocks, whose loads stand over 200 um away and which drives no buffer
yet: ``scan_mode`` (loads up to 3,315 um away) and nine ``scan_in`` ports
(258 to 969 um). The flow's repairs after global routing then buffer their
nets like any other.

The ECO routed again
--------------------

The ECO's incremental route had started from 185,290 violations (record
above). Tried on the route of ``k4`` with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - ECO
     - repairs
     - nets routed again
     - global route overflow
     - detailed route violations by pass
   * - incremental global route started after the repairs
     - 1,814 cells new, resized or moved
     - 3,101
     - 
     - 128,838, 92,821, 87,412 (stopped)
   * - whole level routed again, wires over 600 um buffered
     - 1,559 buffers (1,131 long wires)
     - all
     - 4,515
     - 59,587, 35,339, 33,580, 17,393, 12,142, 10,243, 9,382, 8,934,
       8,663, 8,321 (stopped)
   * - whole level routed again, wires over 1500 um buffered
     - 156 buffers
     - all
     - 931
     - 41,442, 25,735, 23,856, 8,824, 4,428, 2,758, 1,997, 1,690, 1,449,
       1,114, 896, 615, 486, 438, 389, 262, 225, ..., 55 (pass 21), then
       between 12 and 16 from pass 33 to the last (64)

The flow's own detailed route of ``k4`` left 37,967, 22,958, 22,276, 7,184
and 3,263 violations after its first five passes. The last twelve
violations of the ECO's route are met5 shorts between three signal nets
and the supply straps, where the global route had put a vertical stretch
of those nets on met5 over a slice and a queue macro (met5 runs across;
below it the slice and the macro leave no layer). Its repairs, on sign-off's
extraction of ``k4``, had left setup at -1.274 ns (``u_scrubber``'s read
data, 34 endpoints) and hold at -0.384 ns on the lanes, which the ECO may
not touch. ``flow/common/eco.tcl``
now takes ``ECO_REROUTE`` (``changed``, the slice's way and the default, or
``all``) and ``ECO_MAX_WIRE`` (600 unless set); the Makefile's top ECO is
one round with ``all`` and 1500.

Route and sign-off of ``n10``
-----------------------------

``n10`` is commit ``872fb34``'s flow from the clock tree database of
``n8`` (the same flow to that stage), 14 threads from detailed routing on.
Its global route overflowed 416 before the balance; the detailed route left
37,419, 23,170, 21,264, 7,102, 3,122, 2,005, 1,616, 1,036, 712, 400, 183,
171, 101, 27, 18, 18 and then 1 violation for ten passes, and none after
pass 27 (34 minutes). A whole ``signoff run`` of that route passed 26
checks, DRC, LVS, routing, clocks (clock-pin slew now within 150 ps at tt),
levels, IR drop (0.143%) and power among them, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - ``k4`` (record *Top routing: mux trees ...*)
     - ``n10``
   * - setup at ss
     - -3.740 ns, 238 endpoints
     - -3.735 ns, 221 endpoints (the scrubber's read data)
   * - setup at tt
     - 
     - -0.316 ns, 2 endpoints
   * - hold
     - -0.383 ns at ss, -0.234 ns at ff
     - passes at ss and tt; -0.029 ns at ff on 10 lane inputs of
       ``u_slice3``
   * - output setup at ss
     - -0.451 ns (``scan_out[7]``)
     - -0.184 ns (``scan_out[7]``)
   * - slew, capacitance pins over at ss
     - 561, 37
     - 669, 42 (worst ``u_slice3/scan_mode``, 10.42 ns)
   * - clock-pin slew at tt
     - 153.8 ps on 1 pin
     - passes
   * - antenna nets
     - 884
     - 896

The scrubber's worst path is a half-cycle path from the queue macro's read
data: a ``buf_16`` drives an 861 fF net whose far end's slew makes the next
buffer take 4.05 ns. ``scan_mode`` keeps its slew although ``route.tcl``
now buffers its port: the flow's constraints hold it at 0 by case
analysis, and the flow's repairs leave a constant net alone. The power
check's total rose from 98.53 to 144.9 mW, all of it in the macros' share
(76.76 to 123.1 mW; the top's own cells 58.5 mW in both); the slices'
share comes from their own sign-off run, which was not analysed further.

The project's own checks on that sign-off's netlist and extraction:

.. list-table::
   :header-rows: 1

   * - check
     - ``k4``
     - ``n10``
   * - flat clock at ss: latest pin, skew
     - 6.822 ns, 1.649 ns
     - 6.628 ns, 1.047 ns
   * - flat clock at ff: skew
     - 0.525 ns
     - 0.301 ns
   * - slices' clock latency against their constraints at ss
     - +0.67 and +0.78 ns (east), west within 0.24 ns
     - +0.33 to +0.59 ns, all four
   * - flat timing: func setup at slow, hold at slow and fast
     - -3.740, -0.316, -0.220 ns
     - -3.735, +0.170, -0.075 ns
   * - scan chains, hold buffers
     - flush; 0.14%
     - flush; 0.14%
   * - idle power ratio (idle, busy)
     - 0.210 (20.74, 98.92 mW)
     - 0.209 (20.66, 98.96 mW), the clock network 15.79 mW of it idle

At ss the slices' registers stood at 6.21 to 6.47 ns (means), the queue
macro pins at 5.67 to 6.47 ns and the top's registers at 5.58 to 6.37 ns:
the top's own register tree, with its gated branches, spreads over 0.79 ns
by itself, and is what remains of the skew once the lines are balanced.

The flow from synthesis with ``scan_mode`` free (``p1``)
--------------------------------------------------------

Commit ``8e9005c``'s flow (the flow's constraints leave ``scan_mode`` free
with no path timed from it) ran from synthesis to global routing in 13
minutes at 10 threads. The placement's repair buffered ``scan_mode``'s net,
so ``route.tcl`` found no port left to buffer there but nine ``scan_in``
ports; on placement estimates of the global route database the slices'
``scan_mode`` pins then stood at 0.26 to 0.35 ns of slew (3.1 to 3.5 ns on
``n10``'s). The global route overflowed 287 before the balance, which met at
6.509 ns (12 stages in and one out, then 12, 7 and 0 in), and the stage's
repairs ended at -1.034 ns of setup (``u_slice3/inject_arm``, 9 endpoints)
and -0.064 ns of hold on a lane input (``u_slice1/rx_data[30]``).

The detailed route of ``p1`` left 35,810, 22,533, 21,265, 6,672, 2,841,
1,460, 1,188, 792, 673, 534, 129, 26, 18, 18, 2, 2 and 0 violations (17
passes, 30 minutes at 14 threads). A whole ``signoff run`` of that route
passed DRC, LVS, routing, IR drop (0.158%) and 21 more checks, and failed:

.. list-table::
   :header-rows: 1

   * - check
     - ``n10`` (872fb34)
     - ``p1`` (8e9005c)
   * - setup at ss, tt
     - -3.735 ns (221 endpoints), -0.316 ns
     - -3.531 ns (122 endpoints), -0.535 ns, both the scrubber's read data
   * - hold at tt, ff
     - passes, -0.029 ns (10 lane inputs)
     - -0.027 ns (2), -0.047 ns (10), lane inputs of ``u_slice1``
   * - slew, capacitance pins over at ss
     - 669, 42 (worst ``scan_mode``, 10.42 ns)
     - 544, 35 (worst ``u_scrubber/_3623_/B2``, 7.40 ns; ``scan_mode``
       repaired)
   * - clock-pin slew at tt
     - passes
     - 290.3 ps on 1 pin (``u_scrubber/capture_touched``)
   * - ports with no buffer
     - 355
     - 353
   * - antenna nets
     - 896
     - 888

Own checks on it: flat func setup -3.832 ns at slow, hold -0.082 ns at
fast, and shift setup -0.268 ns at slow (``rst_n`` to the egress registers
of ``u_slice1`` under the reset ports' 12.121 ns bound, +1.553 ns on
``n10``); clock at slow latest 6.554 ns, skew 1.219 ns, at fast skew
0.384 ns; the slices' clocks +0.31 to +0.52 ns against their constraints at
slow, within 0.06 ns at fast; scan chains flush; hold buffers 0.15% of the
top's cell area. The idle power check had not ended when this record was
written.
