Top routing: detailed routing over the route table
==================================================

Runs: the top from its clock tree's database (commit 6268cb6's floorplan
and placement, the slice views of that time) through global and detailed
routing, straight through the flow at 8 threads unless given.

Global routing and its repairs
------------------------------

The flow's global route ends with 189 overflow (met3 135) after 30 rounds,
as in the record *Top routing: the spine's mouths*. Three steps that follow
it in the flow then stopped on that overflow:

* the repairs after global routing, whose incremental route stopped with
  ``GRT-0232`` after 40 minutes;
* with those repairs skipped, the incremental route behind the power
  recovery, which changes nothing here, stopped at once with ``GRT-0116``,
  since the flow runs it without ``-allow_congestion``;
* with that flag added to the flow's incremental routes
  (``flow/xbar_top/route.tcl``), antenna repair found 1,431 nets over the
  ratio, inserted 3,682 diodes and 1,267 jumpers, and its own incremental
  route stopped with ``GRT-0232`` after 40 minutes (48 minutes for the
  step).

The top now skips the repairs after global routing and the antenna repair
there (``flow/xbar_top/config.mk``). Slew, capacitance, setup and hold are
repaired on the routed top by the ECO stage, as in the slice, and antennas
by the flow after detailed routing and by the ECO.

A static timing run on that global route (its stored routes, slow corner)
read -4.39 ns of setup, at a slice's ``own_locks[0]`` input: a ``buf_2``
drives 0.66 pF to it, with a slew of 4.98 ns. After the clock tree, on
placement estimates, the worst setup had been -0.033 ns. Such nets are what
the ECO's slew and capacitance repair takes first.

Detailed routing
----------------

The flow's detailed route of that global route left these violations after
each pass (about 8 to 16 minutes a pass at 8 threads):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 57,707
     - 45,677
     - 42,757
     - 25,550
     - 17,483
     - 13,720
     - 10,637
     - 9,101
     - 7,491

The report after pass 5 placed them in the route table: 12,321 of its
13,611 violations were on the table's nets, 10,260 on met1 and 3,048 on
met2, 9,977 of them shorts between two nets, and 6,252 in one 200 um square
at the table's centre. Global routing had found no overflow there. The
table's comparators and select trees need more local wiring on met1 and met2
than the global router counts at the kit's reserve of 0.2, and at a
placement density of 0.60 its 15,000 cells fill the middle of its fence.
The run was stopped after pass 8, since at that rate it would not have
ended within the session.

Two changes were tried against it:

* placement density 0.42 (from global placement on, 6 threads): the global
  route overflowed 191 and the first detailed pass left 59,060 violations,
  no fewer; the run was stopped;
* over the table's cells (the middle 96% of them each way, 1,178.5 to
  1,878.2 um by 745.3 to 1,025.4 um) the global router keeps back 0.6 of
  met1 and 0.45 of met2 (``flow/xbar_top/route.tcl``), so that the table's
  nets take the upper layers or go round. Its first global route went on
  to relax the clock tree's non-default rule net by net, each time with 30
  more rounds (22 minutes before it was stopped); the top's clock nets now
  route without that rule, as the slice's do. The global route then ended
  with 19,352 overflow (met2 9,193, met1 5,442) against 189, and the first
  detailed pass left 119,302 violations against 57,707: the table's wiring
  does not leave its area on other layers. The adjustment was taken out
  again.

Neither change helps, so the route table needs either more room or less
wiring. Its 256 entries of 5 bits are read through five 256-to-1 selectors
at once (the four stations' lookups and the APB read), so every entry bit
feeds five select trees that span the whole table. The next step is either
an RTL change that reads the table through fewer ports, taking the
stations' lookups in turn, or a fence and density sized from the table's
wiring rather than its cell area; both are open.

For a first sign-off of the top, the detailed route of the base global
route was run again with five passes at most and no antenna repair
(scratch variant, 14 threads), and taken through fill and GDS as it stood.

First sign-off of the top
-------------------------

That route (13,720 violations after five passes, no antenna repair, no
ECO) was filled, taken to GDS with the slice's and the macros' layouts, and
given a whole ``signoff run``. The picture is ``images/xbar_top_routed.png``
(the flow's final picture of that route, 64 colours): the white crosses are
the router's violations, nearly all of them over the route table.

Passed: lock, design, size, placement, grid, bench, corners, macros,
coverage, exceptions, SDC, mutants. The throughput goal failed as before
(3.24 words per cycle). Results of the rest:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - rtl, structure, equiv, crossings, gatesim, power, ir
     - error: Yosys refuses the netlist (``Cannot add cell `\clock_root'
       because a signal with the same name was already created``)
     - ``clock.tcl`` gave each clock feed's buffers and nets the same names
   * - parasitics
     - 39 of 29,199 nets without full parasitics, all clock feeds
     - the same names
   * - constrained
     - 1,210 registers without a clock, all in the route table
     - 242 of its 290 clock gates found no feed net (six at most on each of
       the tree's 8 feed nets), and ``clock.tcl`` went on silently
   * - clocks
     - clock-pin slew 512 ps at tt on 616 of 1,494 pins (at most 150)
     - unrepaired route
   * - slack
     - setup -8.07 ns at ss on 123 endpoints, hold -0.188 ns at ff on 38,
       output hold -0.116 ns at ff on 72 of the 205 lane outputs
     - no repair after global routing and no ECO: a ``buf_2`` drives a slice
       pin 3 mm away, and so on; the lane nets are kept out of hold repair
       by ``clock.tcl``, so their output hold needs a fix of its own
   * - electrical
     - 2,797 slew and 327 capacitance pins over at ss
     - the same
   * - antenna
     - 1,412 nets over the ratio
     - no antenna repair in this run
   * - routing, DRC, LVS
     - the router's violations; 2,809 violations of the kit's rules (m1.2
       1,890, m2.2 641); 199 shorts
     - the route was stopped

``clock.tcl`` now names the feed nets apart from their buffers, gives each
feed net its share of the gates and a quarter more (at most 46 of 290 on 7
nets), and stops with an error if a gate finds no net; the clock tree step
of the same placement then clocked every gate, and its timing on placement
estimates, with the route table's registers now clocked, was +0.007 ns of
setup and +0.320 ns of hold at ss. That clock tree has not been routed yet.

The project's own checks on this run: flat timing, the flat clock report
and the latency check each stopped, as they must, on the partially
annotated clock feeds; the top's scan flush stopped since its netlist does
not compile; the idle power ratio was not run for the same reason. The
hold-buffer share of the top was 0.21% (48 buffers). A slip in the flat
checks' recipes also came to light: they named each corner's SPEF from the
shell's loop variable in make, which gave an empty name, so every session
stopped on a missing file; the recipes now name it in the shell.

Second sign-off of the top
--------------------------

With ``clock.tcl`` of 85da807 (every gate clocked, feed nets named apart)
the top ran again from its placement: the clock tree, the global route (162
overflow, the clock nets without their non-default rule) and a detailed
route stopped after two passes (46,719 violations), then fill, GDS and a
whole ``signoff run`` (scratch variant, 14 threads).

Now passed as well: rtl, structure apart from six unread inputs, equiv,
crossings, gatesim, parasitics, constrained, power, IR drop (0.127%) and
hold at every corner (+0.027 ns). Failed: setup -7.33 ns at ss on 95
endpoints, 2,632 slew and 318 capacitance pins at ss, clock-pin slew at tt
on 1,741 of 2,704 pins and port skew 1.08 ns at one APB register, 1,419
antenna nets, 7,580 violations of the kit's rules, 769 shorts, and the
throughput goal. The six unread inputs are write data bits 21 to 16, which
no register takes; the sign-off configuration now allows them with that
reason, not yet rerun.

The project's own checks on that run's netlists and extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func setup -7.329 ns at slow (TNS -2,227.2), hold -0.041 ns at
       fast; shift setup +1.040 ns at slow
   * - clock report
     - fails at slow: 619 pins later than 6.0 ns (latest 6.214 ns), skew
       1.631 ns; at fast every pin within 6.0 ns, skew 0.553 ns
   * - latency agreement
     - passes: the flat arrival at each slice pin lies 0.044 to 0.144 ns
       under the slice's stated 2.5 ns at slow and 0.172 to 0.213 ns under
       1.1 ns at fast
   * - scan flush of the top
     - passes: 15,688 scan flops, all on the chains
   * - hold-buffer share
     - 0.17% (38 buffers)

None of these figures is final: the route was unrepaired and unfinished.
