Top routing: mux trees in the route table, gates on the tree, antennas first
============================================================================

Runs: the top from synthesis (scratch variants ``m1``, ``k1`` and ``k2`` of
the flow, the slice views of 3f8ad7a), 8 threads to the clock tree and 14
from global routing on. Clock figures are at the clock tree stage with
placement parasitics (``get_property PIN arrival_max_rise`` and
``slew_max``), routing figures from the flow's logs.

Route table as mux trees
------------------------

The record *Top routing: detailed routing over the route table* left the
top's detailed route jammed over the route table, whose five read ports
synthesized to 14,776 cells, mostly ``nand2_1`` (5,115) and ``nand3_1``
(4,142). Those cells carry about three pins for every 1.4 um of row, and
the router's shorts were on met1 and met2 between them. Each port is now a
tree of 85 kit ``mux4_2`` cells (``rtl/xbar_table_read.sv``, four levels of
two address bits), so the table has 4,141 cells (88,198 um2 against
98,117). A ``mux4_2`` has seven pins over 18 sites.

.. list-table::
   :header-rows: 1

   * - run
     - table cells
     - global route overflow
     - first detailed pass
     - passes to no violation
   * - base (nand trees, record above)
     - 14,776
     - 189
     - 57,707
     - not reached, 7,491 after eight passes
   * - ``k1`` (mux trees, gates on the tree)
     - 4,141
     - 202
     - 34,234
     - 17 (29.9 minutes)

The passes of ``k1`` left 34,234, 19,884, 19,049, 6,783, 2,781, 1,467,
1,008, 823, 535, 486, 187, 108, 87, 37, 25, 25 and 0 violations, about two
minutes a pass. After pass 5 the rest lay at the table's west edge (795 in
one 200 um square), where the spine's mouth and the fence meet. The global
route of ``m1`` (mux trees, the old clock script) overflowed 481, mostly on
met3 beside the spine, against 202 in ``k1``.

The sign-off mutation run then found the bench blind to one inverted select
line of one leaf mux. The bench's route sweep (every entry written and read
back, one packet to every address from every input, with the fault map
clear and set) now catches it, and 600 of 600 such faults injected at
random in a scratch copy of the RTL.

Clock gates on the tree
-----------------------

The top's clock script hung the 290 clock gates of the route table and the
error counters on the nets above the leaf buffers, 46 to a net, after the
tree was built. On the second sign-off route those nets had up to 0.83 ns
of slew at tt, and the gated nets, which no tree served, up to 0.40 ns, so
1,741 of 2,704 clock pins were over the 150 ps limit. The clock tree stage
showed the same (2,001 pins over 150 ps). With the gates left on the clock
net for the tree builder (the macros and slices are still set aside, as the
record *Top clock tree: from the stock builder to balanced lines* requires),
the builder takes them as sinks of the register tree and builds a small
tree below each:

.. list-table::
   :header-rows: 1

   * - clock tree stage, same placement
     - gates hung by hand (``m1``)
     - gates on the tree (``k1``)
   * - clock pins over 150 ps at tt
     - 2,001
     - 0
   * - top registers' arrival at ss, 1st to 99th percentile
     - 4.96 to 6.28 ns
     - 5.61 to 6.08 ns
   * - latest register
     - 6.282 ns
     - 6.124 ns
   * - setup, hold at ss (placement)
     - +0.064, +0.223 ns
     - +0.029, +0.268 ns

The latest registers are now the route table's, 0.25 ns behind the mean:
the builder puts two ``clkbuf_16`` below each gate, since an entry's five
flops stand up to 50 um apart beside their select trees. That leaves the
latest pin 0.12 ns over the 6.0 ns insertion limit at ss on placement
estimates.

Antennas before detailed routing
--------------------------------

After the clean detailed route of ``k1`` the flow's antenna repair found
1,366 nets over the ratio, inserted 5,770 diodes and moved 3,605 cells to
place them. The next detailed route started from 83,723 violations (48,004
and 41,330 after two more passes), and was stopped.

The repair now runs after global routing, where it can also move a net's
wires to another layer (jumpers), and before any detailed wire exists. Its
incremental route had stopped with ``GRT-0232`` on the global route's last
overflow, so ``flow/xbar_top/route.tcl`` gives it ``-allow_congestion``, as
the flow's other incremental routes already had, and a margin of 30% on the
ratio. In ``k2`` (7.3 minutes for the global route step):

.. list-table::
   :header-rows: 1

   * - round
     - nets over
     - jumpers
     - nets over after jumpers
     - diodes
   * - 1
     - 1,655
     - 1,402
     - 924
     - 3,632
   * - 2
     - 396
     - 263
     - 246
     - 2,156
   * - 3
     - 249
     - 106
     - 190
     - 1,644
   * - 4
     - 183
     - 70
     - 148
     - 1,418
   * - 5
     - 147
     - 54
     - 115
     - 1,233

92 nets stayed over the ratio with its margin (``ANT-0002``). The queue
macros' inputs, whose run-time LEF gives each pin a gate area of 0.06 um2,
take diodes in every round.

The detailed route of ``k2`` then left 51,737, 36,125, 34,863, 19,965,
13,497, 11,548 and 10,745 violations after its first seven passes, about
five minutes a pass, and was stopped. After pass 5, 6,676 of the 11,548 lay
in the spine's north mouth (x 1,400 to 2,000 um, y 1,400 to 1,600 um), 1,294
in its south mouth and 1,407 at the table's west edge: the diodes crowd the
cells that drive the slices' and the macros' pins, where the tracks were
already fewest.

Jumpers only
------------

The repair after global routing now inserts jumpers alone
(``-jumper_only``), and the flow's repair after detailed routing is off
(``SKIP_ANTENNA_REPAIR_POST_DRT``), as is the ECO's antenna round on the
top (``ECO_ANTENNA_ROUNDS`` 0). Nets that stay over the ratio are left to
sign-off's antenna check. Variant ``k3`` runs from the clock tree database
of ``k1``.

The detailed route of ``k3`` left 37,682, 23,645, 22,829, 7,182, 3,555,
1,759, 1,124, 728, 573, 426, 80, 53, 25, 17, 17, 17, 1, 1, 1 and 0
violations: no violation after 20 passes, 26.5 minutes at 14 threads.
Jumpers took 1,430 nets in the first two rounds and none after, so 658 nets
stay over the ratio (``ANT-0002`` after global routing).

ECO on the routed top
---------------------

The first round of ``flow/common/eco.tcl`` on ``k3`` read the maximum- and
minimum-RC extractions and found 421 slew and 119 capacitance misses, 958
long wires and setup at -2.916 ns on 84 endpoints (the scrubber's read data
from the queue macros). Its repairs inserted 1,256 buffers in 1,211 nets,
resized 444 cells and left setup at -0.388 ns before routing; hold stayed at
-0.375 ns on the slices' lane inputs, whose nets it may not touch. Its
incremental global route then took 16 minutes, and the detailed route that
followed started from 185,290 violations on every layer (met3 shorts
55,983), with 3.95 m of wire against 3.11 m before: far more nets were
routed again than the ECO had touched. It was stopped after 126,552
violations at the third pass; the cause is open. The route of ``k3`` went
to sign-off without the ECO.

Sign-off of the clean route
---------------------------

A whole ``signoff run`` on the route of ``k3`` (no ECO, no repair after
global routing) passed routing, DRC, LVS, clocks (clock-pin slew and port
skew at the top's registers), structure (with the six allowed write-data
bits), equivalence, crossings, gate-level simulation, parasitics, power, IR
drop, rtl, coverage and mutants. It failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -7.028 ns at ss (``u_regs/inject_source[1]`` to
       ``u_regs/inject_arm``), 192 endpoints; hold -0.386 ns at ss, -0.233
       ns at ff, on the lane inputs of the east slices (``rx3_data[30]``)
   * - electrical
     - 1,130 slew and 224 capacitance pins over at ss (worst the slices'
       ``scan_mode`` pins, 12.35 ns)
   * - antenna
     - 888 nets over the ratio (worst a queue macro's ``csb1`` on met3)
   * - levels
     - the slice's sign-off report predates the route table's RTL change
   * - goals, record
     - throughput 3.24 words per cycle; no sign-off row for the top

The project's own checks on its netlists and extraction: flat timing func
setup -7.028 ns at slow, hold -0.319 ns at slow and -0.220 ns at fast;
the top's scan chains flush; hold buffers 0.14% of the top's cell area.
The flat clock report at slow found the east slices and the east queue
macros late: whole domain 5.159 to 6.812 ns, skew 1.653 ns, and the latency
check put ``u_slice1`` and ``u_slice3`` at 3.360 and 3.446 ns against the
2.5 ns that the slice's constraints state (+0.69 and +0.77 ns), the west
slices within 0.2 ns. At fast the skew is 0.512 ns. The feed lines to the
east pins have a ``clkbuf_16`` every 1,500 um. Extracted at maximum RC, one
such segment to ``u_slice3`` took 0.45 ns of wire and arrived with 1.48 ns
of slew, and the next buffer then took 0.99 ns; on placement estimates,
where ``clock.tcl`` balances, the same line was 0.7 ns faster. The late
east slices are also what breaks hold at their lane inputs, whose input
delay counts from the mean arrival of the top's registers.

On the route of ``k4`` the first segment of that line, between buffers
1,495 um apart in the middle channel, has 3,505 um of wire (met3 1,782 um,
met4 1,723 um): the router took it round the channel's crowded
horizontal tracks. With a buffer every 500 um instead, the clock tree stage
(not routed) put the slices' pins at 3.48 to 3.65 ns and the balance target
at 6.82 ns, over the 6.0 ns insertion limit, so that run was stopped. The
lines need tracks of their own (met5 is 11% used) rather than more
buffers.

Repairs after global routing
----------------------------

With the ECO out of reach, the flow's own repairs after global routing were
switched back on (``SKIP_INCREMENTAL_REPAIR`` 0), their incremental routes
allowed the congestion as before. On the clock tree database of ``k1``
(variant ``k4``) they repaired 193 slew and 67 capacitance misses with 249
buffers and took setup from -2.9 to -0.966 ns on global-route parasitics;
the step took 8.2 minutes in all, and its incremental routes 12 seconds.
The detailed route left 37,967, 22,958, 22,276, 7,184, 3,263, 1,707, 1,266,
1,022, 703, 526, 158, 77, 57, 57 and 0 violations (15 passes, 27.9
minutes). Jumpers left 675 nets over the ratio.

.. list-table::
   :header-rows: 1

   * - sign-off
     - ``k3``
     - ``k4``
   * - setup at ss
     - -7.028 ns, 192 endpoints
     - -3.740 ns, 238 endpoints
   * - worst setup path
     - ``u_regs/inject_source[1]`` to ``inject_arm``
     - queue macro ``dout0`` to ``u_scrubber/read_code``
   * - hold at ss, ff
     - -0.386, -0.233 ns
     - -0.383, -0.234 ns
   * - slew, capacitance pins over at ss
     - 1,130, 224
     - 561, 37
   * - clock-pin slew at tt
     - passes
     - 153.8 ps on 1 pin (limit 150)
   * - antenna nets
     - 888
     - 884
   * - DRC, routing
     - pass
     - pass
   * - flat clock skew at ss, ff
     - 1.653, 0.512 ns
     - 1.649, 0.525 ns
   * - IR drop (VDD)
     - 
     - 0.153%

The worst remaining setup paths are the queue macros' read data into the
scrubber, timed on the macros' typical-only view with its 10% derate, and
the slices' ``scan_mode`` pins carry the worst slew (12.32 ns), since the
port reaches all four slices unbuffered. The top's LVS on ``k4`` ran while
the slice's sign-off was being repeated for the new RTL, and found no
report of the slice; repeated on its own (``--only lvs,levels``) once the
slice had passed again, LVS and the levels check passed.

The slice's own sign-off was repeated on the frozen RTL, whose bench now
names the route table's new files and runs the route sweep (until then its
bench did not build, ``sky130_fd_sc_hd__mux4_2`` unresolved): ``SIGNOFF
PASS``, setup +0.081 ns and hold +0.036 ns as at 3f8ad7a.
