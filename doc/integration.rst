Atyrau-XBAR integration notes
=============================

Atyrau-XBAR is handed to the chip as one hard block, ``xbar_top``, of
3,306.4 x 1,776.1 um on sky130 with the ``sky130_fd_sc_hd`` cells. It
contains four placed copies of the slice partition ``xbar_slice``, eight
queue SRAM macros and the top's logic. Its ports, registers and behaviour
are given in *Atyrau-XBAR interface*, and its structure, clocking and
floorplan in *Atyrau-XBAR specification*.

The block is not signed off. Every measured figure below names the run
record in ``runs/`` that gave it. Layout figures come from the last full build
(run record *Make signoff on the current flow*), which was made from the
RTL before the top's clock gates and registered settings were added (run
record *Top clock gates and registered settings in the RTL*). Tables whose
last column is headed "release run" are filled from the release's
``make signoff`` on the current RTL, and are empty until it has run.

Pins
----

The lane pins stand on the north and south edges, each straight over or
under the slice pin that it feeds, so each lane's pins lie within its own
slice's span. Every other signal pin is on the west edge. The east edge
carries no signal pin. The positions below are set by the floorplan
scripts (``flow/xbar_top/floorplan.tcl`` and
``flow/xbar_slice/floorplan.tcl``) and were read back from a placed top
(run record *New-user trial: from a clone to the test and the placed
pictures*). They are the pins' centres, measured from the die's south-west
corner and rounded to the micron.

.. list-table:: Pin map by edge
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - span
   * - north, west half
     - lane 0: ``rx0_data``, ``rx0_valid``, ``rx0_ready``
     - 38
     - met2
     - x 436 to 786 um, over ``u_slice0``
   * -
     - lane 0: ``tx0_data``, ``tx0_valid``, ``tx0_ready``
     - 38
     - met2
     - x 1,036 to 1,386 um
   * - north, east half
     - lane 1: ``tx1_*``
     - 38
     - met2
     - x 1,922 to 2,272 um, over ``u_slice1``
   * -
     - lane 1: ``rx1_*``
     - 38
     - met2
     - x 2,522 to 2,872 um
   * - south, west half
     - lane 2: ``rx2_*``, then ``tx2_*``
     - 76
     - met2
     - as lane 0, under ``u_slice2``
   * - south, east half
     - lane 3: ``tx3_*``, then ``rx3_*``
     - 76
     - met2
     - as lane 1, under ``u_slice3``
   * - west, middle channel
     - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata``, ``pclk``, ``presetn``, ``clk``, ``rst_n``,
       ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``scan_en``,
       ``scan_mode``, and the top's ``scan_in`` and ``scan_out`` bits 16 to
       18, in that order from south to north
     - 93
     - met3
     - y 730 to 1,045 um, between the macro rows
   * - west, south row
     - ``scan_in`` and ``scan_out`` bits 8 to 11 (``u_slice2``), then 12 to
       15 (``u_slice3``)
     - 16
     - met3
     - y 30 to 139 um and 159 to 268 um
   * - west, north row
     - ``scan_in`` and ``scan_out`` bits 0 to 3 (``u_slice0``), then 4 to
       7 (``u_slice1``)
     - 16
     - met3
     - y 1,509 to 1,617 um and 1,637 to 1,746 um
   * - west and east
     - ``VDD`` and ``VSS``, the met5 straps, which cross the whole width
     - 65 and 66
     - met5
     - y 16 to 1,771 um

Within a lane group the pins are spread evenly in bus order. ``u_slice1``
and ``u_slice3`` are mirrored, so their lanes' transmit pins lie west of
their receive pins and their buses run east to west.

Port timing
-----------

The constraints are ``constraints/xbar_top_func.sdc`` and
``constraints/xbar_top_shift.sdc``. Each delay is the part of the cycle
that the neighbour takes outside the block, counted from the mean arrival
of the clock at the block's own port registers, not from its clock pin
(see Clock). A minimum delay of 0.0 ns means that the neighbour must hold
an input until that edge and may capture an output at it. Every input is
driven by a ``buf_4`` and every output loads 10 fF. The clock uncertainty
is 0.36 ns for setup and 0.05 ns for hold, with 5% on-chip variation (10%
on the queue macros).

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - lanes
     - in: ``rxN_data``, ``rxN_valid``, ``txN_ready``; out:
       ``txN_data``, ``txN_valid``, ``rxN_ready``
     - ``clk``, 12.121 ns
     - 4.8, 0.0
     - 4.8, 0.0
   * - APB
     - ``apb_*``
     - ``pclk``, 40 ns
     - 22.0, 0.0
     - 22.0, 0.0
   * - scan chains 0 to 17, idle
     - ``scan_in``, ``scan_out`` bits 0 to 17
     - ``clk``
     - 4.8, 0.0
     - 4.8, 0.0
   * - scan chain 18, idle
     - ``scan_in[18]``, ``scan_out[18]``
     - ``pclk``
     - 4.8, 0.0
     - 4.8, 0.0
   * - test pins
     - ``scan_en``, ``scan_mode``
     -
     - held at 0
     -
   * - resets
     - ``rst_n``, ``presetn``
     -
     - at most 12.121 ns from the port to each flop that it reaches, no
       hold check
     -

.. list-table:: Scan shift mode (``shift``)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - core ports
     - lanes, ``scan_in`` and ``scan_out`` bits 0 to 17
     - ``clk``, 50 ns
     - 10.0, 0.0
     - 10.0, 0.0
   * - APB ports and chain 18
     - ``apb_*``, ``scan_in[18]``, ``scan_out[18]``
     - ``pclk``, 50 ns
     - 10.0, 0.0
     - 10.0, 0.0
   * - scan enable
     - ``scan_en``
     - ``clk``, 50 ns, at the flops of both clocks: setup within one shift
       period of the port at the ``pclk`` flops, hold from the 0.0 ns
       minimum at all
     - 10.0, 0.0
     -
   * - test mode
     - ``scan_mode``
     -
     - held at 1
     -
   * - resets
     - ``rst_n``, ``presetn``
     -
     - held high while the chains shift; at most 40.0 ns from the port to
       each flop that it reaches (one shift period less the tester's
       10.0 ns, as the slice's shift constraints give its ``rst_n``), no
       hold check
     -

The resets are asserted asynchronously and released through the block's
synchronizers, so they are bounded rather than timed to an edge. Paths
between ``clk`` and ``pclk`` are bounded by one ``clk`` period, as the
APB handshake holds its data until the other side has seen its level.

Lane PCS
~~~~~~~~

Each lane PCS connects to one slice through ``rxN`` and ``txN``, with
36-bit words on valid and ready. A word moves in a cycle in which both are
high, and the sender holds the word and its valid until then. The PCS must
present each input within 4.8 ns of the reference edge and capture each
output with at most 4.8 ns of its own input path. Its clock tree should
reach its port registers at the arrival that the clock report gives for the
block's sinks.

APB master
~~~~~~~~~~

The block is an APB slave on ``pclk``, 25 MHz and asynchronous to ``clk``.
It takes single transfers of whole words on a 12-bit byte address, inserts
wait states through ``apb_ready`` and reports errors on ``apb_slverr``. A
transfer crosses into ``clk`` and back, so it takes several ``pclk``
cycles. The master is distant, so its ports leave 22 ns of the 40 ns
period outside the block.

Resets
------

The block has two resets, one for each clock. They need no order between
them, and each may be asserted and released at any time.
The first access after a reset may start in the next cycle of its clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - synchronizers
     - minimum length
   * - ``rst_n``
     - the core domain: queues, crosspoints, schedulers, route table,
       fault map, counters, the core side of the APB handshake
     - two flops in ``clk`` (``xbar_reset_sync``), then one stage per slice
       (``g_slice_reset``) at the slice's ``rst_n`` pin; synchronizers in
       ``pclk`` that tell the APB side the core is in reset
     - 8 ``pclk`` periods and 16 ``clk`` cycles (320 ns at the functional
       clocks), both clocks running
   * - ``presetn``
     - the APB slave alone
     - two flops in ``pclk``
     - 8 ``pclk`` periods (320 ns), both clocks running

The minimum lengths cover the synchronizers, the slices' reset stage and
the handshake between the clocks. The top's logic leaves reset two ``clk``
edges after ``rst_n`` rises, and the four slices one edge later, all at the
same edge. The queue memories are then initialized, and ``STATUS.INIT_DONE``
is set 512 cycles after the reset ends. While ``rst_n`` is asserted and
until ``INIT_DONE``, ``rxN_ready`` and ``txN_valid`` are low. An APB transfer
that starts while ``rst_n`` is low, from the second ``pclk`` edge after its
fall, ends after one wait state with ``apb_slverr`` and has no effect. A
transfer that started earlier ends by the fourth ``pclk`` edge after the
fall, with ``apb_slverr`` unless the APB side had sampled the core's answer
before the fall. A transfer that starts after the reset is served normally,
also before ``INIT_DONE``. A reset of the APB side alone stops no traffic,
abandons a transfer in progress and holds ``apb_ready`` low while
``presetn`` is asserted. In ``scan_mode`` every
synchronizer and reset stage is bypassed, and the reset ports drive the
flops directly.

Lane contract on a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps no packet state through ``rst_n``. After a core reset it
takes the next received word as a header, and starts its transmit side
between packets. The PCS must therefore discard the rest of a receive
packet that the reset cut, and close a transmit packet that the reset cut
with an error end (flags ``0b0011``), before it transfers a new word.

Clock
-----

.. list-table:: Clock sources
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - requirement
   * - ``clk``
     - 82.5 MHz (12.121 ns)
     - 20 MHz (50 ns)
     - free-running while traffic is expected
   * - ``pclk``
     - 25 MHz (40 ns)
     - 20 MHz (50 ns)
     - asynchronous to ``clk``

The block has one ``clk`` domain. It holds four slice trees, sixteen macro
clock pins (``clk0`` and ``clk1`` of eight macros) and the top's stations
and registers. The root is the ``clk`` pin on the west edge. The top's tree
delivers each slice's clock pin early by the slice's insertion, so that
slice flops, top flops and macro pins are reached together. The block
gates its own clock (see Power), so the chip adds no clock gate for it.
``pclk`` has a separate tree in the APB slave and is not balanced with
``clk``.

The lane budgets count from the mean arrival at the block's port
registers. The chip's tree should therefore reach the PCS registers at the
same time as the block's sinks, whose arrival the clock report gives for
each corner.

.. list-table:: Clock insertion and skew, last measured flat (run record
   *Top: ECO rounds on routed wires, diode banks and pin metal*)
   :header-rows: 1

   * - item
     - limit
     - ss
     - ff
   * - insertion from ``clk`` to every flop and macro clock pin
     - at most 6.0 ns
     - 5.256 to 5.900 ns
     - within 6.0 ns
   * - skew across the domain
     - at most 0.7 ns
     - 0.644 ns
     - 0.242 ns
   * - top registers
     -
     - 5.256 to 5.855 ns
     -
   * - queue macro clock pins
     -
     - 5.418 to 5.773 ns
     -
   * - slice registers
     -
     - 5.470 to 5.900 ns
     -

.. list-table:: Clock report, filled from the release run
   :header-rows: 1

   * - sinks
     - ss insertion (ns)
     - ss skew (ns)
     - ff insertion (ns)
     - ff skew (ns)
   * - ``u_slice0`` registers
     -
     -
     -
     -
   * - ``u_slice1`` registers
     -
     -
     -
     -
   * - ``u_slice2`` registers
     -
     -
     -
     -
   * - ``u_slice3`` registers
     -
     -
     -
     -
   * - top registers
     -
     -
     -
     -
   * - ``u_qmem0`` macros a and b, ``clk0`` and ``clk1``
     -
     -
     -
     -
   * - ``u_qmem1`` macros a and b
     -
     -
     -
     -
   * - ``u_qmem2`` macros a and b
     -
     -
     -
     -
   * - ``u_qmem3`` macros a and b
     -
     -
     -
     -
   * - whole domain, against 6.0 ns and 0.7 ns
     -
     -
     -
     -

Supply and power grid
---------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are the top's met5 straps, 65 of ``VDD`` and 66 of ``VSS``, 1.6 um wide,
which run east to west over the whole block, ``VSS`` and ``VDD`` in turn
every five rows (13.6 um). The chip's ring must join every strap at both
its west and its east end. A strap fed at one end only has four times the drop at its far end,
and the drop limits below assume both ends.

Inside the block, the top has met1 rails, met4 straps in its channels and
the met5 straps over everything. Each slice has met1 rails and met4 straps,
which the top's met5 straps cross. The queue macros have vertical met4
supply rings (``vccd1`` and ``vssd1``), which the met5 straps cross, so the
macros are placed only in R0, MX, MY and R180.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.0% and each slice 1.0%. Each queue macro
is taken at 5 mW.

.. list-table:: Static IR drop, % of supply
   :header-rows: 1

   * - level
     - share of the limit
     - last measured (run record *Make signoff on the current flow*)
     - release run
   * - ``xbar_top``
     - 2.0%
     - 0.148%
     -
   * - ``xbar_slice``
     - 1.0%
     - 0.014%
     -

Power
-----

Both levels gate their own clocks near the root. Each slice has a root
clock gate right after its clock pin, and the top's own sinks stand behind
six gates at the branch points of its tree (*Atyrau-XBAR specification*,
section Clock gates of the top). While the router is idle, only the clock
lines to the slices' pins, the slices' small free-running branches, the
reset stages, the core side of the APB handshake, the scrubber's visit
timer, the gate controller and the APB slave on ``pclk`` are clocked.

The following wake the core:

* a valid word at a slice's receive register opens that slice for the
  next edge, and its ``active`` opens the stations, the route table and its
  queue pair for the edge after;
* a word on its way to a slice, or a scheduler waiting for credit from it,
  raises that slice's ``wake`` through the stations;
* a scrub visit opens the registers and the four queue pairs for about nine
  edges every ``SCRUB_INTERVAL`` cycles (256 after reset), about 3.5% of
  the idle cycles, and three more for a write-back;
* an APB access opens the registers on the core side until it is done;
* an armed fault of ``KIND`` 5 keeps the stations open until it fires.

Every gate stays open for four edges after its last term, and every gate is
open while ``rst_n`` is asserted and for four edges after its synchronized
release. No gate adds a cycle to the idle latency. In the bench's idle
window the top's gates were open in 2.85% of the cycles, the worst gate in
3.42% (run record *Top clock gates and registered settings in the RTL*).

Busy power is taken on the sustained uniform workload at full load, and
idle power with every port quiet, both at tt on the sign-off netlists and
parasitics (``make idle-power``). The limit is the standard-cell power in
idle at most 15% of the busy figure.

.. list-table:: Standard-cell power at tt
   :header-rows: 1

   * - figure
     - limit
     - last measured (run record *Top: ECO rounds on routed wires, diode
       banks and pin metal*)
     - release run
   * - busy, mW
     -
     - 100.36
     -
   * - idle, mW
     -
     - 8.37
     -
   * - idle over busy
     - at most 0.15
     - 0.083
     -

The last measured figures are those of the current RTL, with the top's
clock gates, on the layout that ``make`` builds at b29b05e. Before the
gates, with the top's clock network running free, the ratio was 0.215
(idle 21.45 mW, busy 99.76 mW; run record *Make signoff on the current
flow*).

Scan
----

Every flop of the block is a scan flop. The queue macros are not on the
chains. ``scan_mode`` bypasses the reset synchronizers and opens every clock
gate, and ``scan_en`` selects shift. Both are low in functional operation,
and ``scan_mode`` is held high for the whole test. In ``scan_mode`` the
reset ports drive the flops directly, so ``rst_n`` and ``presetn`` must be
held high while the chains shift. Each chain shifts on its own domain's
clock at 20 MHz, and no chain mixes clocks. A capture takes ``scan_en``
low with ``scan_mode`` still high. The constraints time the functional and
the shift mode only. The shift mode times ``scan_en`` as a tester input on
``clk``, 10.0 ns at most and 0.0 ns at least after the tester's edge, at the
scan enable pin of every scan flop on both clocks: its fall before a capture
edge as setup, at 50 ns, and its rise after it as hold, from its 0.0 ns
minimum. Between the two clocks' functional paths the shift mode checks no
hold, as the functional mode.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 12.121 ns, ``pclk`` 40 ns
   * - ``shift``
     - 1
     - timed, 10.0 ns from the tester
     - ``clk`` and ``pclk`` 50 ns

.. list-table:: Chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops, ``make signoff`` of 2e2bee5
   * - 0 to 15
     - four in each slice, slice ``s`` on bits ``4s`` to ``4s+3``
     - ``clk``
     - 840, 840, 840 and 838
   * - 16, 17
     - top core chains, west and east halves
     - ``clk``
     - 1,344 and 1,344
   * - 18
     - APB chain
     - ``pclk``
     - 85

All 16,205 flops of that build flushed through their chains (``make
scan-flush``, run record *Packet boundaries and port budgets: both levels
laid out again*). Its shift mode met setup flat at ss with +8.491 ns and
hold at ff with +0.032 ns; flat at ff, ``scan_en`` met hold with
+1.916 ns at chain 18's flops and with +0.519 ns at the ``clk`` flops (run
record *Scan enable: hold at the APB side's scan flops*).

Hand-off views
--------------

``make handoff`` builds the views of ``xbar_top``, which are the block's
abstract for the chip, and those of ``xbar_slice``, which a chip that times
the block flat needs as well. Each level's views come from its final routed
database, after its ECO, and land in ``build/handoff/xbar_top`` and
``build/handoff/xbar_slice``.

.. list-table::
   :header-rows: 1

   * - view
     - files (``LEVEL`` is ``xbar_top`` or ``xbar_slice``)
     - content
   * - GDS
     - ``LEVEL.gds``
     - full layout, at the top with the slices and macros merged; each pin
       shape is drawn on its metal as well as on the pin purpose
   * - LEF
     - ``LEVEL.lef``
     - outline, pins, supply pins, and an obstruction over the occupied
       area on every layer up to met5 at the top and met4 in the slice;
       each pin's antenna gate and diffusion areas
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the ports at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``
   * - netlist
     - ``LEVEL.v``
     - gate-level Verilog, in which the top instantiates the slice and the
       queue macros as cells, with the antenna diodes and without fill and
       tap cells
   * - SPEF
     - ``LEVEL_max.spef``, ``LEVEL_nom.spef``, ``LEVEL_min.spef``
     - extracted parasitics at maximum RC (ss), nominal RC (tt) and minimum
       RC (ff)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - clocks and port constraints of the ``func`` and ``shift`` modes,
       with every figure resolved

The top's pins stand on the edges of its floorplan (*Atyrau-XBAR
specification*, Floorplan): lanes 0 and 1 on the north edge, lanes 2 and 3
on the south edge, and APB, clocks, resets and scan on the west edge. ``make handoff`` checks every signal pin of the
top's LEF against these edges and fails if one stands elsewhere.

Each Liberty view is written in a separate OpenROAD session with one corner
loaded, because with several corners loaded each view gets the slow
corner's clock-to-output. The top's session reads its routed database, its
own extraction at the corner's RC, the cells of that corner, the queue
macro and the slice's view of the same corner. The views are written from
the functional SDC with no driving cell on the clock ports (``clk`` at both
levels, ``pclk`` at the top), since the timing model would otherwise add that
cell's delay to each arc.

Each signal pin of the top's LEF carries the antenna areas of the cell pins
on its net inside the block, as the cells' LEF gives them. An input has
``ANTENNAGATEAREA``, the sum of the gate areas of its loads, which is the
port buffer's input where the port has a buffer. An output has
``ANTENNADIFFAREA``, the diffusion area of the cell that drives it, and a
gate area as well where its net also feeds cells inside the block. A cell
counts only where the block's own wiring joins it to the pin on the pin's
layer or below. A driver or diode that the wiring reaches only over a
higher metal protects none of the outside wire on the pin's layer while
that layer is etched, and a gate reached that way takes no share of its
charge. An input with no gate joined so is given 0.06 um2, the stand-in
that the queue macros' inputs get, and an output with no driver joined so
declares no diffusion. The areas are read from the routed database in the
slow corner's session. The unused write data inputs
(``apb_wdata[21:16]``) reach no gate and carry the stand-in.

The slice's LEF carries the same figures from the routed slice
(``flow/common/views.py``), and the top's flow reads them. There an
input's gate area is declared less the share of the side-area limit that
the slice's own wire on the pin's net already takes on its worst layer,
as the antenna check of the slice alone reports it, since OpenROAD's
antenna check reads no metal area of a block's pin: the wire outside may
take only the rest.

The handed-off SDCs stand alone and need no script of the project. Each
mode's constraints are read in an OpenROAD session on the routed database
and its extraction at ss, as sign-off reads them, and written back by
``write_sdc``. In ``func`` they hold ``scan_en`` and ``scan_mode`` at 0, and
the clock ports keep their driving cell. Each port delay counts from the
clock arrival at a named register's clock pin (``-reference_pin``), the
register nearest the mean arrival of the level's registers at ss, so the
delay follows the clock tree of the netlist at every corner. The slice's SDCs
state the source latency of its clock pin at ss (2.5 ns), and a session at
ff must set that corner's figure (see Partition budgets) in its place.
``write_sdc`` keeps no comments, so the reason for each timing exception
is given only in the level's constraints in ``constraints/``.

``make handoff`` reads each SDC back in a new OpenSTA session on the
handed-off netlist and its maximum RC parasitics. It fails on any message
while the SDC is read, and where the worst setup or hold slack at ss differs
from that of the session that wrote the SDC. The netlist keeps the antenna
diodes, because the parasitics contain their pins.

The queue macro has a typical Liberty view only, which is used with a 10%
derate at all corners. Figures that rest on its paths are estimates.

Partition budgets
-----------------

The slice is hardened once and placed four times, so one set of budgets
serves all copies. Its port budgets are the delays outside the slice that
its SDC assumes, and its clock budget is the source latency at its clock
pin.

.. list-table:: Slice clock budget against the flat latency
   :header-rows: 1

   * - corner
     - arrival at the slice clock pin in the slice SDC
     - flat extracted, last measured (run record *Make signoff on the
       current flow*)
     - release run
   * - ss
     - 2.5 ns
     - 2.494 to 2.680 ns, -0.180 to +0.008 ns from the SDC
     -
   * - tt
     - 1.7 ns
     -
     -
   * - ff
     - 1.1 ns
     - 0.934 to 0.978 ns, -0.233 to -0.189 ns from the SDC
     -

The flat latency must agree with the SDC within 0.3 ns. The release column
gives the difference for each of ``u_slice0`` to ``u_slice3``.

.. list-table:: Slice port budgets, delay outside the slice in ns
   :header-rows: 1

   * - group
     - ports
     - in
     - out
   * - lane receive
     - ``rx_data``, ``rx_valid``, ``rx_ready``
     - 5.2
     - 5.2 (``rx_ready``)
   * - lane transmit
     - ``tx_data``, ``tx_valid``, ``tx_ready``
     - 5.2 (``tx_ready``)
     - 5.2
   * - crossbar words
     - ``xo_valid``, ``xo_dest``, ``xo_code``, ``xi_valid``, ``xi_code``
     - 2.5
     - 7.0
   * - locks
     - ``lock_valid``, ``lock_owner``, ``own_locks``
     - 2.5 (``own_locks``)
     - 8.5 (``lock_valid``, ``lock_owner``)
   * - other outputs' locks
     - ``held_elsewhere``
     - 6.0
     -
   * - credits and reports
     - ``credit_pulse``, ``report_*``, ``credit_in_pulse``,
       ``report_in_*``
     - 2.5
     - 7.0
   * - wake
     - ``credit_want``, ``wake``
     - 2.5 (``wake``)
     - 7.0 (``credit_want``)
   * - gate enable
     - ``active``
     -
     - 3.0
   * - route
     - ``route_req_*``, ``route_ans_*``
     - 2.5 (``route_ans_*``)
     - 7.0 (``route_req_*``)
   * - queue memory write and read address
     - ``voq_wr_*``, ``voq_rd_en``, ``voq_rd_addr``
     -
     - 7.0
   * - queue memory read data, half a cycle
     - ``voq_rd_data``
     - 7.3
     -
   * - registers, fault map and injection
     - ``init_done``, ``fault_*``, ``inject_*``, ``peak_clear``,
       ``inject_fired``, ``credit_peak``, ``ev_*``
     - 3.0
     - 7.0
   * - reset
     - ``rst_n``
     - 4.0
     -
   * - scan chains
     - ``scan_in``, ``scan_out``
     - 4.0
     - 7.0

The budgets are those of ``constraints/xbar_slice_func.sdc``, the same at
every corner and counted from the mean arrival of ``clk`` at the slice's
registers. Every port's smallest delay outside is 0.0 ns, so the slice
meets hold with no delay outside it. The lock pins pass no station. With
8.5 ns outside they settle by 3.261 ns after the clock (less the 0.36 ns
uncertainty), and ``held_elsewhere`` is taken by 6.0 ns, which leaves the
top 2.739 ns to decode three slices' lock pins and to cross from a north
slice's spine pins to a south slice's, about 1,220 um. In shift mode every
port takes 10.0 ns in and out at 50 ns, ``scan_en`` among them, and
``scan_mode`` is held at 1.

.. list-table:: Size, last full build (run record *Make signoff on the
   current flow*)
   :header-rows: 1

   * - item
     - limit
     - slice
     - top
   * - cells
     -
     - 15,969 synthesized, 19,099 placed with the tree, repairs and taps
     - 14,803 synthesized, 21,479 placed beside the slices and macros
   * - cell area, um2
     -
     - 187,589
     - 268,699
   * - starting utilization
     - 50%
     - 40% (43.1% with the repairs)
     - 11.4% of the core beside the macros and slices
   * - hold buffers, % of cell area
     - under 8%
     - 0.22% (41)
     - 0.12% (32)

The current RTL synthesizes to 16,200 cells per slice and 15,220 at the
top (run record *Packet boundaries and port budgets: both levels laid out
again*).

Not signed off
--------------

The following are open. Each stands in ``signoff/pending`` with its
figure from the whole ``signoff run`` of each level, ``make handoff`` and
the own checks at b29b05e, on the layout that ``make`` builds (run record
*Top: ECO rounds on routed wires, diode banks and pin metal*). The slice
signs off. The top's DRC, LVS and routing checks, IR drop, the clock pins'
slew, hold, the flat clock report (every pin within 6.0 ns, skew 0.644 ns
at ss), the slices' clock latency, flat shift setup with ``scan_en`` timed
(+8.890 ns), the hold of ``scan_en`` at the ``pclk`` scan flops (+1.903 ns
flat at ff), hold buffers, the reset check, the scan flush, the kit's
pin-shape check on both levels' GDS and idle power (0.083 of full load)
pass.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup at the top, ss
     - -0.361 ns on 19 of 7,659 endpoints; flat -0.402 ns in func
     - the slices' ``active`` lines into the top's gate controller, 2.18 ns
       of the cycle after the slice's budget, the capture register's setup
       time and uncertainty: the gate controller's logic stands between the
       slices' pins and the APB side and the scrubber
   * - output setup at ``scan_out[15]`` in func, and slew and capacitance
     - -0.899 ns (flat -0.996 ns); one net at 288.8 fF and 5.354 ns of slew
       at ss, over the limits at every corner
     - the ECO's repairs timed the net of ``u_slice3/scan_out[3]`` without
       its wire after the ECO's antenna step had put a receiver on it, and
       left a ``buf_1`` (``wire11021``) driving the routed wire; rounds
       of repairs alone on the routed wires, until one finds nothing to
       repair (``TOP_ECO_ROUNDS``), mend it and have not yet ended
   * - antennas at the top
     - 198 nets over the ratio by sign-off's check, 188 by the GDS antenna
       check (``make gds-antenna``), all of them also in sign-off's list;
       worst ``_0114_`` at ``u_top_activity.qmem_enable[0]``, 5,321 against
       400 on met3
     - pins with less than 1 ns of setup slack take one diode, which cannot
       bring a long wire under; banks of diodes for them
       (``ECO_DIODE_BANK``) ran only in a second ECO round at a6afa19,
       whose detailed route did not end clean
   * - slice starting utilization
     - 40% against 50%; die 3,306.4 x 1,787.0 um against 3,306.4 x
       1,652.8 um
     - at 50% no global route on met1 to met4 ended clean, the best with
       154 overflow (run record *Slice closure: the slice at 50%*)
   * - sustained throughput
     - 3.20 words per cycle in the bench, 3.35 in the reference model,
       against 3.6
     - the fixed split of each input's queue memory into four VOQs of 128
       entries (run record *Reference model: uniform workload below 3.6
       words per cycle*)
   * - sign-off record of the top
     - no row in ``runs/signoff.csv``
     - written once the top signs off
