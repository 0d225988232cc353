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
