Top routing: the spine's mouths
===============================

Runs: the top from its floorplan through the clock tree, judged by a trial
global route of the clock tree's database (``scripts/trial_grt.tcl``: the
clock nets' non-default rules removed, the level's ``route.tcl``, 10 rip-up
rounds unless given) and by the flow's own global route (30 rounds and its
repairs). The slice views were those of the routed slice at commit 028d1d5
(1551.2 x 265.7 um) unless a row names placed views, which
``do-generate_abstract`` wrote from the slice's detailed placement (their
pins are final, their timing is not). Overflow figures come from the
congestion report's boxes; trial figures are noisy, so each decision rests
on the map of where the overflow stands, not on the total alone.

Starting point
--------------

The flow's global route at commit 1647bf4 ended with 9,670 overflow, and a
trial of its clock tree's database with 8,059. The map of the report's boxes
over the placement showed three causes:

* Twelve lane nets of slices 1 and 3 had hold buffers. The lane strips have
  no rows, so each buffer stood behind its slice, and each net crossed the
  slice twice where no vertical track is free (about 2,000 of the
  overflow). Their hold slack without the buffer is +0.04 ns at the fast
  corner, under the flow's margin of 0.05 ns.
* The middle channel jammed along the west edge of the route table's block,
  where the scrubber, the registers and the table meet (3,767 horizontal).
* Wires to the slices' route, configuration and event pins, which stood
  over macro ``b``, and the crossbar pins, the first of which stood 15 um
  short of the spine, met where the gaps under the slices join the spine.

Changes and their trials
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - rounds
     - overflow
     - worst functional setup at the trial (ns)
   * - e1
     - lane nets kept out of hold repair; no routability-driven placement
     - 10
     - 5,424
     - -3.37 (lock summary into a slice)
   * - e2
     - e1, route table fence 3.2 times the table's area (2.2 before)
     - 10
     - 2,580
     - -5.30 (a queue macro's select)
   * - e3
     - e1, the stations' lookup registers in the table's fence
     - 10
     - 3,795
     - -2.49 (apb read data)
   * - e4
     - e2 and e3
     - 10
     - 2,602
     - -2.32 (scrubber)
   * - e4, 30 rounds
     - same database
     - 30
     - 5,915
     - -3.36
   * - e4, reserve 0.1
     - same database, met2 to met5 at 0.1
     - 10
     - 1,486
     - -2.51
   * - e5
     - e4, macros flush with the core's west and east edges
     - 10
     - 3,809
     - -2.25
   * - e6
     - e4, no rows in the gaps under the slices and beside them
     - 10
     - 3,028
     - -5.82 (apb read data)
   * - e7
     - e4, placement density 0.45
     - 10
     - 3,087
     - -1.86 (route table)
   * - e8
     - e4 and reserve 0.1, stations kept 60 um below the slices
     - 10
     - 1,486 (the same boxes as e4 at 0.1: no effect)
     -

The lookup registers left the worst paths once they stood in the table's
fence (e3). The macros flush with the core's edges (e5) sent a dozen nets
straight across macro ``a``, which had used the west margin. Rows cut out of
the gaps (e6) pushed their repair buffers into the middle channel and the
apb read path. More rounds did not help (e4 at 30 rounds). Kept: e4 with a
reserve of 0.1 on met2 to met5 (commit dd048b3).

The flow's own global route of the kept setup ended with 3,973 overflow
(met2 2,344). The map put most of it where the gaps under the north slices
meet the spine, and in vertical detours over the north slices and macros
near the spine, taken by the wires from the registers in the spine to the
configuration pins of the slices over macro ``b``.

The slice's pins
----------------

*Every inner-edge pin that meets the spine's logic on a 200 um overhang*
(1601.2 x 257.5 um, placed views). The crossbar group and the 72 route,
configuration and event pins, 377 in all, took 407 slots from the spine's
edge on. The flow's global route overflowed 10,094 (met2 6,534), jammed at
the mouths with wires spilling over the slices and macros beside them.
This run does not judge the pins: the placed slice's fast view made the
top's hold repair after the clock tree insert 3,727 hold buffers (33 with
the routed slice's views) and its slow view gave -4.45 ns at the slice's
ports, so the placement and its repair buffers differ from the kept
setup's in more than the pins.

*Crossbar group spread over the 200 um overhang from the spine's edge, the
rest over macro b as before* (placed views). The flow's global route
overflowed 9,223, with the same 3,727-buffer confound. This is the layout
now in the slice's floorplan (commit of this record): it keeps the pin
order of the run with 3,973 overflow, moves the crossbar group off the
corner, and widens the spine from 336 to 434 um. It is judged once the
routed slice's views exist.

The slice itself: with every pin at the overhang and the placement density
at 0.60, global placement left the west eighth of the slice empty and a
trial global route overflowed 918 across the crosspoints' storage; at a
density of 0.50 it had none.

The routed slice's views
-------------------------

The slice with the crossbar group spread over the 200 um overhang routed
(below), and the top ran on its views from commit 428bcc0 on. The top's
clock tree then needed 41 hold buffers (33 before), and:

* the flow's global route ended with 891 overflow, against 3,973 with the
  old slice: the mouths' corners were nearly clear, and 763 of the report's
  boxes stood in the north gaps only. The north gaps had come out at 27.9 um
  against 34.1 um in the south, since each macro row snaps to a 6.9 um grid
  from its slice and the north row was rounded towards its slice;
* with each macro row as far from its slice as the 35 um limit allows (north
  gaps 34.8 um, commit 6268cb6), it ended with 189 (met3 135), 24
  in the report's boxes, scattered along the spine's west edge. The flow now
  leaves that to the detailed router (``-allow_congestion``) and goes on to
  its repairs after global routing: ``repair_design`` found 258 slew and 63
  capacitance misses and inserted 303 buffers, and the incremental global
  route that follows, which the flow runs without ``-allow_congestion``,
  stopped after 40 minutes with ``GRT-0232`` (routing congestion too high).

The slice on the 200 um overhang
--------------------------------

With every spine pin on the overhang, the slice's placement at a density of
0.60 left its west eighth empty, and a trial global route overflowed 918
across the crosspoints' storage; at 0.50 it had none. With the crossbar
group spread over the overhang and the other pins over macro ``b``, the
flow's global route overflowed 52 (met1 reserve 0.3), then 9 (0.2) after
relaxing the clock tree's non-default rule net by net, and none with that
rule taken off the clock nets ahead of global routing. Detailed routing then
took about 20 minutes at 8 threads. The sign-off runs of its ECO are in the
run record *Slice routing: the east-west wiring sets the slice's height*.

Open after these runs
---------------------

* The top has not been routed in detail. Its global route needs no
  overflow at all before the flow's repairs can run, or the repairs must
  move to a stage of their own that allows it.
* The trial's setup slack (-2.3 to -2.5 ns before any repair after global
  routing) rested on congested routes; the top's timing after its own
  repairs on the kept floorplan is not yet known.
