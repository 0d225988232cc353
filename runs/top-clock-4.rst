Top clock: a corridor through the route table, and the register tree's leaves
==============================================================================

Runs: scratch global routes of the clock tree database of variant ``p1``
(commit ``8e9005c``'s flow, record *Top clock: balance on the global route,
and the ECO routed again*), each 30 rounds with ``-allow_congestion`` at 4
threads, with arrivals at ss and the late derate on the global route's
parasitics. Then scratch variants of the top's flow with the changes
below: ``q1`` and ``q7`` from ``p1``'s placement, ``q2`` and ``r1`` to
``r3`` from ``p1``'s synthesis, ``q3`` to ``q6`` from ``q2``'s placement,
at 2 to 10 threads to the global route and 14 for detailed routes.
Arrivals in the flow's own log lines (``FLW-0931`` to ``FLW-0940``) are
midway between early and late, as the project's flat clock report takes
them.

Where the time goes
-------------------

On ``p1``'s route the flat clock report put the latest register at
6.554 ns at ss. Traced stage by stage on sign-off's extraction (late
derate):

* The east slices' feed lines set the common arrival. ``u_slice1``'s line
  had no delay stage and still reached its pin at 3.347 ns: ``clock_root``
  0.42 ns, then a first segment planned 1,475 um long and routed 3,600 um
  round the south slice (960 ohm, 664 fF, 1.19 ns of slew at its end),
  which slowed the next buffer to 0.96 ns. With the slice's insertion of
  3.176 ns its registers came last, and every other group was padded to
  meet them.
* The top's register tree spread over 0.88 ns by itself: its 696 leaves
  (nets of the tree that drive registers) lay between 5.60 and 6.49 ns,
  free leaves near the root early and the route table's gated entries late.

Why the lines go round
----------------------

A global route of ``p1``'s clock tree database took 13 of the 20 lines'
first segments round a slice (2,760 to 4,145 um for about 1,500). Each
trial below changed one thing:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - segments routed round
     - ``u_slice1``, ``u_slice3`` pins (ns, no stages)
   * - as routed
     - 535
     - 13
     - 3.156, 2.775
   * - a repeater every 600 um (54 more)
     - 234
     - 7, segments of 430 to 500 um routed 858 to 4,576 um
     - 3.572, 3.659
   * - no reserve on met3 and met5
     - 138
     - 11
     - 2.721, 3.082
   * - clock nets on met1 to met5
     - 160
     - 9
     - 3.647, 2.735
   * - clock nets on met2 to met5, no reserve on met3 and met5
     - 71
     - 8
     - 2.729, 3.154
   * - the slices' lines along the gaps under the slices
     - 238
     - the gap segments 3,170 and 3,239 um for 997
     - 3.874, 3.902
   * - the slices' lines along the die's edge strips
     - 423
     - 2,890 and 3,360 um for about 930
     - 4.003, 4.120
   * - one trunk for the 12 lines that go east
     - 354
     - the trunk, 3,754 um for 1,479
     - 3.261, 3.376
   * - the trunk and the slices' lines from the port itself
     - 359
     - the trunk, 3,671 um
     - 3.013, 3.141
   * - the lines' first buffers spread over the channel's height
     - 128
     - 11
     - 3.184, 3.141
   * - the lines routed alone first, the rest incrementally
     - 
     - 
     - the global router crashed (signal 11) marking the other nets

Lower overflow did not bring the lines back: a net that the router moves
round a slice in its early rounds is not routed again once its detour has
no overflow. The nets' bounding boxes show where every east-west wire
meets: the channel's 300 um height is crossed by 147 nets at x = 100 um,
404 at 800, 689 at 1,250, 764 at 1,380, 756 at 1,600 and 231 at 1,900 um.
The route table's fence spanned 1,211 to 2,095 um over the whole channel,
so each wire between the west half and the spine crossed the table; at
1,380 um, 326 of the 764 were the table's own nets, 107 the scrubber's
(the queue macros' read data) and 62 the registers'.

The flow's changes, as first run (``q2``)
-----------------------------------------

* A corridor 40 um high, at the clock port's height (878.6 to 918.6 um),
  crosses the route table's fence with no cell in it
  (``flow/xbar_top/floorplan.tcl``): the fence is two boxes either side of
  it, widened to keep 3.2 times the table's cell area (1,147.7 to
  2,158.8 um), and the corridor is kept clear like the narrow channels.
* The slices' feed lines leave from the port net itself, ahead of
  ``clock_root`` (``flow/xbar_top/clock.tcl``), which took 0.42 ns.
* The register tree's leaves are balanced on placement estimates
  (``flow/xbar_top/clock_balance.tcl``): a leaf that arrives more than
  0.185 ns before the latest gets a ``clkbuf_2`` in front of its buffer,
  or a ``clkbuf_4`` in front of its registers where its buffer also drives
  the tree. On the global route the leaves are reported only.
* The balance takes each arrival midway between early and late, as the
  flat clock report does; before, the late arrivals of the top's pins (5%
  derate) were set against the slice's insertion without derate, so the
  slices' registers came about 0.18 ns after the top's.

``q1`` (``p1``'s placement, no corridor) also balanced the leaves on the
global route: its leaves lay between 5.509 and 6.321 ns there, and each
round put stages in front of 645 to 677 of the 680 while the latest moved
to 6.465 ns; it was stopped after three rounds.

``q2`` is the flow of commit ``5226555`` from ``p1``'s synthesis. On
placement estimates the leaves came within 0.19 ns in three rounds (541
stages) and the lines' balance met at its floor, 5.676 ns (the slice's
stated pin arrival, 2.5 ns, and its insertion, 3.176 ns), with the slices'
pins at 2.29 to 2.39 ns and the macro pins at 5.46 to 5.56 ns. The global
route overflowed 256 before the balance. On its parasitics:

.. list-table::
   :header-rows: 1

   * - group
     - ``p1`` (record above)
     - ``q2``
   * - register tree leaves
     - 
     - 5.576 to 5.947 ns
   * - slices' pins
     - 3.12 to 3.33 ns (late derate)
     - 2.317, 2.527, 2.344, 2.491 ns
   * - common arrival
     - 6.509 ns
     - 5.676 ns (the floor)
   * - macro pins after the balance
     - 6.29 to 6.48 ns
     - 5.515 to 5.945 ns
   * - stages in and out
     - 31 in, 1 out
     - 29 out

Hold across the lane ports
--------------------------

After its global route and repairs ``q2`` missed hold by 0.593 ns at
``tx0_data[18]`` (322 endpoints before repair, TNS -61.2 ns after 171 hold
buffers), where ``p1``'s stage had missed by 0.064 ns on a lane input. The
lane ports drive the slices' pins 20 um away and the flow leaves their nets
alone (``clock.tcl``), so no buffer can take up a miss there. Both checks
carry the 5% derate on about 5.6 ns of clock that a slice and the ports'
reference register (``at_mean_arrival``, the top register nearest the
mean) do not share: a lane output at ss needs the slice's registers later
than the reference, a lane input at ff needs them not much later. On
``p1``'s route the slices' registers stood 0.23 to 0.44 ns after the top's
at ss (mean against mean, flat) and 0.06 to 0.13 ns at ff; the outputs
passed at ss and the inputs missed by up to 0.047 ns at ff where the slice
was 0.13 ns later. In ``q2`` the balance, now without derate on both
sides, put the slices about 0.15 ns before the top's registers.

The balance now sets the slices 0.25 ns after the others at ss
(``clock_balance.tcl``). ``q3`` stopped on ``EST-0104`` (inconsistent
parasitics state) in a round of the global route's balance that took a
stage out before putting one in: ``insert_buffer`` refuses once a removal
has left parasitics to update, so removals now come last in each round.
``q4`` (without the offset) and ``q5`` (with it) ran from ``q2``'s
placement, and ``q6`` from the same placement with each group rounded to
within about 0.1 ns of the target either way (a stage goes in where the gap
exceeds its delay less 0.08 ns; before, a ``clkbuf_2`` went in only past
0.22 ns) and the leaves balanced for two rounds on the global route, each
round's target kept from its first:

.. list-table::
   :header-rows: 1

   * - global route stage
     - ``q2``
     - ``q4``
     - ``q5``
     - ``q6``
   * - leaves before the lines' balance (ns)
     - 5.576 to 5.947
     - 5.604 to 5.974
     - 5.359 to 5.695
     - 5.501 to 5.782 (after two rounds: 376 stages in, 10 out)
   * - registers' arrival after it (ns)
     - 5.736 (mean)
     - 5.672 (middle of the leaves)
     - 5.411
     - 5.451
   * - slices' pins (ns)
     - 2.317 to 2.527
     - 2.317 to 2.457
     - 2.317 to 2.532
     - 2.409 to 2.472
   * - macro pins (ns)
     - 5.515 to 5.945
     - 5.500 to 5.762
     - 5.209 to 5.499
     - 5.357 to 5.506
   * - setup after repair (ns)
     - -2.804 (``u_slice1/inject_arm``)
     - stopped during repair
     - -1.380 (``u_slice3/inject_arm``)
     - -1.528 (``u_slice1/inject_arm``), 34 endpoints
   * - hold after repair (ns)
     - -0.593 (``tx0_data[18]``)
     - 
     - -0.189 (``tx0_data[18]``)
     - -0.135 (``tx2_data[18]``), TNS -12.5

With the slices' insertion of 3.08 to 3.37 ns past their pins, ``q6``'s
global route puts every sink between about 5.27 and 5.84 ns, against 6.0
and 0.7. ``q2``'s and ``q5``'s detailed routes were stopped for ``q6``'s
(``q5`` had 19,627 violations after five passes, against ``p1``'s 1,460).

The corridor's detailed route
-----------------------------

``q6``'s detailed route (14 threads) left 64,056, 47,189, 46,219, 33,277,
29,113 and 27,460 violations after its first six passes, against 35,810,
22,533, 21,265, 6,672, 2,841 and 1,460 for ``p1``'s, and 25,423 after
eight, when it was stopped; ``q2``'s and ``q5``'s
had gone the same way. By the report after the sixth pass, 15,539 of the
violations lay in 100 um squares at x 1,200 to 1,799 um and y 700 to
999 um, spread over y 820 to 980 um, the corridor (878.6 to 918.6 um) and
the route table's cells either side of it: met1 shorts 4,792, met2 shorts
3,918, met2 spacing 2,408, met1 spacing 2,029. ``p1``'s worst square there
held 388. The global route's last congestion report agreed: 637 gcells
overflowed on ``q6`` against 144 on ``p1``, most of them at x 1,200 to
1,600 um in the channel and at the spine's south mouth.

The corridor gives the global router free met1 as well as met3 and met5
where it crosses the table, and the nets that cross the table gather
there; the detailed router then meets them at the edges of the table's
cells. The corridor's height is a setting of the flow
(``TABLE_CORRIDOR``; 0 gives ``p1``'s floorplan) so that its trade-off
between the clock's detours and the detailed route can be set by runs.

Without the corridor, ``q6``'s balance from ``p1``'s placement (``q7``)
brought the leaves within 0.2 ns on placement estimates, but on its global
route they spread from 5.297 to 6.122 ns, and the two rounds there each put
a stage in front of 679 of the 680 leaves while the latest stayed at
6.122 ns; it was stopped then.

The corridor's height
---------------------

``q6``'s flow was run again from ``p1``'s synthesis with other corridors,
to the end of the global route stage, 4 threads each (the fence keeps 3.2
times the table's cell area, so a taller corridor makes the table wider):

.. list-table::
   :header-rows: 1

   * - variant
     - corridor
     - fence (um)
     - first global route overflow
     - leaves on the global route (ns)
     - slices' pins (ns)
     - overflowed gcells at the stage's end
   * - ``q6``
     - 40 um
     - 1,147.7 to 2,158.8
     - 294
     - 5.501 to 5.782 after two rounds
     - 2.409 to 2.472
     - 637
   * - ``r1``
     - 80 um
     - 1,063.5 to 2,243.0
     - 3,119
     - 5.682 to 6.294 before the rounds (stopped)
     - 
     - 
   * - ``r2``
     - 40 um, met1 blocked in it
     - 1,147.7 to 2,158.8
     - 921
     - 5.537 to 5.807 after two rounds
     - 2.585 to 2.682 (stopped)
     - 
   * - ``r3``
     - 20 um
     - 1,181.7 to 2,124.7
     - 507
     - 5.447 to 5.662 after two rounds
     - 2.454 to 2.501
     - 355
   * - ``p1`` (no corridor)
     - 
     - 1,211.2 to 2,095.3
     - 287
     - 
     - 
     - 144

``r3``'s balance on its global route put the macro pins at 5.354 to
5.568 ns and the registers' middle at 5.459 ns, about 5.33 to 5.87 ns for
every sink with the slices' insertion. Its stage ended at setup -2.988 ns
(``u_slice1/fault_row[0]``, 24 endpoints) and hold -0.134 ns
(``tx2_data[18]``).

``r3``'s detailed route (14 threads) left 47,490, 32,021, 29,975, 15,790,
11,010, 9,061, 7,739 and 6,702 violations after its first eight passes,
between ``p1``'s and ``q6``'s. By the report after its sixth pass, the
squares at x 1,300 to 1,699 um and y 800 to 999 um held about 7,200 of the
9,061, met1 and met2 shorts again, where ``p1``'s worst square held 388:
the table's west part on either side of the corridor. It had 5,603 after
nine passes and was stopped after ten at 4,256 violations (70 minutes) for
this record, so no route of the current flow has been measured flat or
signed off.

The placed top of ``r3`` (``images/xbar_top_placed_corridor.png``, drawn
by ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py`` from its
``3_place.odb``, as ``make images`` draws the flow's own) shows the
corridor is not clear once placed: a row of the registers' cells (yellow)
and buffers lies along it through the table. The corridor is kept clear
as a region with no group, which holds global placement only, and the
regions are removed before legalization and repair (``setup.tcl``). That
may add to the detailed router's trouble there, and was not examined
further.

.. image:: images/xbar_top_placed_corridor.png

