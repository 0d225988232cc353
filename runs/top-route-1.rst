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
wiring. Its four lookups each compare their address against every entry
and select the answer in parallel. The next step is an RTL change that
takes the stations' lookups through one shared comparator bank in turn, or
a fence sized from the table's wiring rather than its cell area; both are
open.

For a first sign-off of the top, the detailed route of the base global
route was run again with five passes at most and no antenna repair
(scratch variant, 14 threads), and taken through fill and GDS as it stood.
