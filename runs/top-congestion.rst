Top floorplan and placement against global route overflow
=========================================================

Runs: the flow's stages from synthesis to global routing of ``xbar_top`` on
the working tree (commit 1647bf4), one stage sequence per floorplan,
with slice views of 1551.2 x 214.0 um. Each floorplan was judged by a trial
global route of its detailed placement (``global_route -allow_congestion``
with the kit's 0.2 layer adjustment, 2, 10 or 30 rip-up rounds), by the
boxes of its congestion report sorted by region and layer, by a picture of
the placement coloured by unit, and by slow-corner setup slack with
``scan_mode`` and ``scan_en`` held low (functional paths). Overflow figures
from different rip-up counts are not comparable, so each is labelled with
its count. The trial floorplans skipped the floorplan stage's setup repair
(``SETUP_SLACK_MARGIN=-30`` on the command line, which ends a repair loop
on the reset and scan paths); the kept floorplan ran the flow unchanged.

Starting point
--------------

The floorplan of *First placement of both levels at 82.5 MHz* gave 84,640
overflow after 2 rounds (66,112 in that record's longer route). The report's
boxes put most of it over the macros and slices, where only met5 is free,
and along the 100 um middle channel.

::

    met1  263032  189793  72.16%  7 / 1 / 23341
    met2  228539  169591  74.21%  1 / 10 / 34742
    Total 792401  549000  69.28%  18 / 18 / 84640

The placement showed the cause. Routability-driven placement inflated the
top's cells by 173% (``GPL-1012``) and spread them wherever there were
rows: the route table along the whole east half of the middle channel, and
about 1,600 cells of the error counters and registers and 500 of the route
table into the 20 um lane strips and the margins beside the slices, where
every wire to them has to cross a slice.

Decisions
---------

*Channels and lane strips kept clear, ports unbuffered, channel 140 um,
route table fenced into the spine* (30,648 after 2 rounds). The lane
strips, the margins and the gaps became regions without a group, which
global placement keeps clear, the lane ports drive the slice pins directly
(``DONT_BUFFER_PORTS``), and the route table got a fence in the middle of
the spine at about half utilization. Cells left the channels and the middle channel's overflow
fell, but the table's own vertical wires and the crossbar's through the
spine overflowed met2 and met4 there (about 5,600 in the spine across the
macro rows), and detours went over the macros next to it.

A soft blockage was the first tool for the channels, but this placer
counts every placement blockage against the free area of each fence
(``GPL-0302``, then ``GPL-0305`` at a negative target density), so the
channels are regions that hold no group instead. The fences guide global
placement only and are removed after it, since repair and clock buffers
join no group and the legalizer would push them out.

*Fence along the middle channel* (64,299 after 2 rounds) and *fence as a
cross in the 140 um channel* (57,757 after 2 rounds). Wherever the table
stood in the middle channel beside the spine, with macros above and below,
its wires had no way out but east or west, and the channel's horizontal
tracks overflowed (7,273 in the east half alone).

*Middle channel 320 um, route table fenced into it across the spine*
(14,754 after 2 rounds, 3,566 after 10, 6,323 after 30). The table is a
block of 662 x 326 um at the crossing of the spine and the channel, and
the spine's vertical overflow disappeared. The die grows from 1469.1 to
1689.1 um, 15% in area. This is the floorplan kept.

Four variants of it each routed worse and were dropped: the registers
fenced into the spine above and below the channel together with a larger
table fence (25,330 after 10 rounds), the same register fence alone
(19,458; this placer spreads a group over the bounding box of all its
fence boxes, so the registers stood inside the table's fence), the
registers in one box below the channel (8,191), and the table as a cross
reaching into the spine (12,517).

.. list-table:: Trial global routes, after the detailed placement
   :header-rows: 1

   * - floorplan
     - die (um)
     - utilization beside the macros
     - rounds
     - met1
     - met2
     - met3
     - met4
     - met5
     - total overflow
     - functional WNS at placement (ns)
   * - first placement
     - 3206.4 x 1469.1
     - 22.9%
     - 2
     - 23,341
     - 34,742
     - 8,389
     - 12,089
     - 6,079
     - 84,640
     - +0.10
   * - channels clear, table in the spine
     - 3206.4 x 1509.1
     - 18.9%
     - 2
     - 4,266
     - 17,868
     - 1,436
     - 7,026
     - 52
     - 30,648
     - +0.25
   * - 320 um channel, table across the spine
     - 3206.4 x 1689.1
     - 12.8%
     - 2
     - 4,078
     - 4,879
     - 1,737
     - 3,934
     - 126
     - 14,754
     - +0.03
   * - same
     -
     -
     - 10
     - 1,171
     - 1,437
     - 579
     - 326
     - 53
     - 3,566
     -
   * - same
     -
     -
     - 30
     - 1,347
     - 4,127
     - 410
     - 381
     - 58
     - 6,323
     -

Power grid
----------

``pdngen`` reported 57 missing vias between met4 and met5 on VSS at the
top edge of the southern slices (``PDN-0110``), and a floorplan of another
height moved them to other edges. The top's met4 straps stop at each
block's halo and are then trimmed to their outermost rail, and the met5
straps lie on every fifth rail. Where a block's halo ended just short of a
rail under a met5 strap, the strap covered too little of the met4 end for
a via. Each row of slices or macros now has its own halo, which ends
halfway across a row whose outer rail carries no met5 strap, and the met5
straps are shifted by whole rows to cross as few of the blocks' own met4
supply ends as possible. The lane strips lost their rows, whose rails
otherwise drew extra met5 straps that again crossed strap ends.

On the kept floorplan 8 warnings remain, at the top ends of the southern
queue macros' ``vccd1`` rings (``[INFO FLW-0928] power grid: met5 straps
from 2.72 um above the core, 8 met4 ends crossed``): every row shift
crosses the end of some block's own met4 on this floorplan. Each of those
rings has further met5 crossings. On the 140 um floorplan none remained.

Kept floorplan through the clock tree and global routing
--------------------------------------------------------

The flow ran from synthesis through the clock tree on the kept floorplan,
with the clock settings that ``config.mk`` held at the time (the registers'
tree, then separate feeds to the macros and slices). The tree's own report:

::

    [INFO FLW-0932] clock: u_qmem0.u_b/u_macro/clk0                 5.987 ns
    [INFO FLW-0932] clock: u_slice0/clk                             2.545 ns
    [INFO FLW-0933] clock: top registers 5.896 ns, slice insertion 3.290 ns
        final |      20 |      48 |       27 |     16 |     0 |    +0.0% |   -1.295 |     -137.9 |      -52.5 |     54 | u_slice1/scan_en

The flow's global route did not finish. After its 30 rounds it relaxed the
clock nets' non-default rules one net at a time and routed again
(``GRT-0273``), and it was stopped after 34 minutes in its third such
round, so there is no ``5_1_grt`` database or report. A trial global route
of the clock tree's database instead, with those rules removed from the
clock nets and 10 rounds, gave:

::

    met1            442316        197842           44.73%             7 /  1 / 2766
    met2            397443        161542           40.65%             2 /  8 / 2589
    met3            286860         99407           34.65%             5 /  1 / 1565
    met4            186312         51817           27.81%             1 /  3 / 1036
    met5             35279          7394           20.96%             2 /  0 / 103
    Total          1348210        518002           38.42%            17 / 13 / 8059

The overflow stands where the middle channel's east-west wires pass the
west edge of the route table's block (1,764 horizontal), in the southern
gaps beside the spine (about 300), and in vertical detours over the
southern macros and slices (about 2,300), which the router takes when the
gaps are full. With its parasitics the worst functional path is the route
table's lookup, from a station's ``lookup_addr`` register through the
table's select buffers to ``answer_miss``: -4.68 ns, TNS -136.7 ns, before
any repair after routing (the flow's repair there did not run). At
placement the same path had -0.25 ns in this run and +0.34 ns in the trial
placement of the same floorplan. The select lines' buffers drive up to 1 pF
across the 662 um wide block. The worst functional path at this run's
placement was another: a station's lock summary into ``u_slice2``'s
``own_locks`` at -2.20 ns, whose ``nor3_2`` drives the net up the spine with
a 5.7 ns slew that placement's repair left.

.. list-table:: First placement against the kept floorplan
   :header-rows: 1

   * - figure
     - first placement
     - kept floorplan
   * - die (um)
     - 3206.4 x 1469.1
     - 3206.4 x 1689.1
   * - utilization beside the macros
     - 22.9%
     - 12.7%
   * - trial overflow, 2 rounds after placement
     - 84,640
     - 14,754
   * - trial overflow, 10 rounds after the clock tree
     - not run
     - 8,059
   * - functional WNS at placement (ns)
     - +0.10
     - -2.20 (lock summary into a slice)
   * - functional WNS at the trial global route (ns)
     - not run
     - -4.68, no repair after routing
   * - ``PDN-0110`` warnings
     - 57
     - 8

Open after these runs
---------------------

* Global routing does not reach zero overflow, and the goal of about
  -0.6 ns at global route is not met (-4.68 ns before repair). The flow's
  own global route with its repair never finished.
* Every floorplan tried keeps the slices' pins and the 35 um gaps, so
  nets between the middle channel and the configuration and event pins
  over macro ``b`` must go round through the spine. Moving the registers
  and counters into the spine made the channel worse in every trial.
* The die is 1689.1 um high, 158 um more than the specification's estimate
  and 220 um more than the first placement. The specification's middle
  channel of 140 um and its route table at the spine's centre no longer
  hold, and its floorplan section needs the figures of this record once a
  floorplan routes.
* The floorplan check now fails one target: the ``scan_en`` buffer tree
  is 22 buffers deep at its deepest (8 in the first placement), and the
  check follows 20. The scan enable is timed at the core clock in the
  flow, so setup repair chains buffers on it.
* ``scan_mode`` and ``scan_en`` paths fail setup at every stage (-2.9 ns
  in the trial placements, -1.30 ns after the clock tree's repair); they
  are held low in functional sign-off and are left out of the functional
  figures.
* The trials used 2, 10 or 30 rip-up rounds and are noisy: the kept
  floorplan gave 3,566 after 10 rounds and 6,323 after 30. The middle
  channel was tried at 100, 140 and 320 um only.
* Detailed routing, hold, IR drop and the slice views of the taller slice
  (40% starting utilization) were not run or used.
