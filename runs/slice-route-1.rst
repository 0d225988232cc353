Slice routing: the east-west wiring sets the slice's height
===========================================================

Runs: ``make gds-slice`` from commit ``107ef55`` on, with the slice's clock
tree and timing repair of ``flow/xbar_slice/clock.tcl``, and trial global
routes of its ``4_cts.odb`` in a session of their own (``global_route
-congestion_iterations 2 -allow_congestion``, layer reserves as given).
Overflow and usage are the global router's final congestion report.

At 50% starting utilization the slice is 1,551.2 um wide and 214.0 um high,
seven times wider than tall. Its buses run east to west: read data from the
two macros, the outgoing word bus and the credits between the scheduler and
the spine, the route and control pins towards the spine, and the
crosspoints' own storage and selection. At the middle of the slice 683 nets
crossed a vertical cut, and the horizontal layers, met1 and met3, carried
almost all of the demand::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1             65693         58798           89.50%             5 /  0 / 998
    met2             73769         36415           49.36%             1 /  1 / 3
    met3             53280         44735           83.96%             6 /  1 / 1021
    met4             34050          8035           23.60%             0 /  5 / 75

.. list-table::
   :header-rows: 1

   * - run
     - starting utilization
     - reserve met1, met2, met3, met4
     - global route
     - detailed route
   * - kit's reserve
     - 50%
     - 0.2, 0.2, 0.2, 0.2
     - 2,097 overflow after two passes (met1 89%, met3 84%)
     - not started
   * - lower reserve on the horizontal layers
     - 50%
     - 0.1, 0.2, 0.05, 0.2
     - 156 after two passes; the full run swung between 570 and 1,400 over 30
       passes without settling, the hot spot moving with the transmit pins
     - not started
   * - no reserve on the horizontal layers
     - 50%
     - 0.0, 0.2, 0.0, 0.2
     - no overflow (met1 74%, met3 69%)
     - 46,216 violations after the first pass, 27,426 of them met1 shorts;
       stopped
   * - taller slice
     - 40%
     - 0.3, 0.2, 0.1, 0.2
     - no overflow (met1 73%, met3 62%, met4 7%)
     - see the table in ``runs/README.rst``

A trial at 36% used 56% of met1 and 49% of met3. The fence that was tried to
keep the output column in the east half failed in global placement
(``GPL-0301``, the placer counts a region as closed to every other cell), and
moving the transmit pins east only moved the hot spot.

Met1 also carries each cell's pin access, so a global route that fills it
does not survive detailed routing. The slice is therefore sized for 40%
starting utilization (265.7 um high) and the horizontal layers keep 0.3 and
0.1 in reserve. The miss against the specification's 50% is listed in
``signoff/pending``; the top's die grows by 2 x 51.7 um.

ECO on the routed slice
-----------------------

The whole sign-off run of the routed slice (commit ``028d1d5``) passed setup
(+0.080 ns) and hold (+0.013 ns) over both modes and corners, DRC, LVS,
antennas and IR drop, and failed on three layout items::

    fail port_skew/func/ss_100C_1v60/clk: 0.34337 ns (at most 0.3), u_ingress/fifo[43]$_DFFE_PP_/CLK at 5.397, mean 5.74
    fail slew/func/tt_025C_1v80: 254.18 ps (at most 150), u_ingress/fifo[43]$_DFFE_PP_/CLK; 6 of 3246 pins over
    fail slew/func/ss_100C_1v60: 173 pins over; worst xo_code[25] 2.726 ns (at most 1.5), output531/X 2.72 ns (at most 1.5)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_out[1]

The tree builder had left one register on ``clknet_3_0__leaf_gclk_regs``,
a net that drives 17 leaf buffers over 200 um, and the flow's repair after
routing does not see the slew of the long nets to the spine pins on
placement estimates. ``flow/xbar_slice/eco.tcl`` moved the register to the
net of its nearest leaf buffer, buffered the scan ports, and
``repair_design -max_wire_length 600`` inserted 168 buffers in 164 long
nets. Its first run (six threads) passed the incremental global route but
did not finish detailed routing within its hour and was stopped, so these
items stay open. The port check also buffered four scan ports that already
had a delay cell from hold repair.

Second ECO run and the repairs moved into the flow
--------------------------------------------------

A second run of the same ECO with locked cells also stopped at its limit
(90 minutes) inside detailed routing (a stack sample showed the router
searching, with no progress output at ``-verbose 0``). The repairs then moved
into the flow (``flow/xbar_slice/repairs.tcl``, called after the tree by
``clock.tcl``): the trunk-register move, scan-port buffers and
``repair_design -max_wire_length 600`` ahead of timing repair. The slice was
laid out again at 1601.2 x 257.5 um (run record *Top routing: the spine's
mouths*), routed in about 20 minutes of detailed routing at 8 threads, and
the ECO kept what the flow leaves. Each sign-off run below is whole, on the
ECO's database:

.. list-table::
   :header-rows: 1

   * - ECO
     - commit
     - setup at ss (ns)
     - slew at ss (pins over)
     - capacitance at ss (pins over)
     - clock-pin slew at tt
     - other fails
   * - placement estimates, margins 10% (7 buffers)
     - 428bcc0
     - -0.397 (30 endpoints, input ``route_ans_port[1]``)
     - 111, worst 1.96 ns
     - 26
     - 158.8 ps on 8 pins of one leaf net
     - none
   * - the flow's extraction, setup repair, far registers moved (25)
     - e11d7d3
     - -0.044 (5 endpoints)
     - 7, worst 1.568 ns
     - 2
     - passes
     - none
   * - same, margins 20% and 0.15 ns
     - 6268cb6
     - -0.268 (7 endpoints)
     - 53, worst 2.517 ns
     - 9
     - passes
     - none

The leaf net with the slow clock edge reached registers up to 358 um from
its buffer; ``recluster_far_sinks`` moves a register more than 100 um from
its leaf buffer to the nearest leaf buffer of the same tree. With larger
margins the ECO inserted more buffers, which the legalizer placed farther
from their loads among the locked cells, and the extracted nets read worse;
the margins went back to 10% and 0.05 ns. Gate-level simulation, port skew,
port buffers, DRC, LVS, antennas, equivalence and IR drop pass in all three.

A second round of the same ECO on the first round's database (scratch run,
not kept in the flow) changed 5 cells and left the same misses: setup
-0.048 ns on 4 endpoints, 7 slew and 2 capacitance misses at ss on the same
crosspoint nets (``u_output.g_crosspoint[3].u_crosspoint/_1166_/X``: 1.569 ns
against 1.495). The ECO's own extraction reads those nets under the limits,
so it does not touch them; the next step is to repair against sign-off's
slow-corner parasitics, or with a tighter slew limit in the ECO alone.

A tighter slew limit in the ECO alone (1.35 ns) with a setup margin of
0.1 ns (scratch run on 0b3c3ff's files, not kept) read 94 slew misses,
resized 82 cells and inserted 15 buffers, and sign-off then found more:
setup -0.334 ns on 12 endpoints, 33 slew misses at ss (worst 2.63 ns on a
net that a long-wire buffer, ``wire4044``, drives with 144.6 fF against
81.5 fF) and misses at typical too. As with the 20% margins, the added
buffers stood far from their loads once legalized among locked cells. The
ECO stays at 42198ae's settings; the next step is to place each added buffer
on its net's route, or to move these repairs ahead of detailed routing.


Extraction at sign-off's RC corners
-----------------------------------

Sign-off times the slow corner with the kit's maximum-RC extraction rules
and the fast corner with the minimum-RC rules, while the flow's own
extraction uses nominal rules. ``flow/common/extract.tcl`` extracts a routed
database with the kit's rules for either corner; on the ECO database of
fe67b93 its maximum-RC extraction gave exactly sign-off's figures (setup
-0.044 ns, the same 7 slew and 2 capacitance pins), where the nominal one
had read those nets under the limits. The ECO now reads the maximum-RC
extraction at the slow corner and the minimum-RC one at the fast corner,
and the slice's slow and fast timing views are written from them.

Scratch rounds with the ECO files of this record, each round on the last
one's database, each followed by a whole sign-off run:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup at ss (ns)
     - slew and capacitance at ss
   * - 1, on the routed slice
     - maximum and minimum RC
     - -0.035 (3 endpoints, ``route_ans_port[1]`` to the scheduler)
     - the same 7 and 2 pins: repair_design left the two 430 um nets from
       an ``xor2_4`` to a ``buf_4`` alone
   * - 2
     - long slow nets split: a ``buf_8`` halfway between driver and loads
       where the driver is over 250 um from its loads and its slew over
       1.3 ns (5 nets)
     - -0.047 (1 endpoint, the same input)
     - pass
   * - 3
     - setup margin 0.15 ns
     - pass
     - 13 pins over by up to 0.015 ns and one at the capacitance limit,
       behind 9 gates that the setup repair upsized

The input path of round 2 starts at a port whose input buffer the hold
repair had made a delay cell (``clkdlybuf4s15_1``, 0.78 ns), and the setup
repair at a 0.05 ns margin left it. The ECO now repairs setup at a 0.1 ns
margin and then slew and capacitance once more, ahead of hold, and the
flow runs it in two rounds, the second on the first round's extraction.

With those files the flow's two rounds from the routed slice (round 1: 52
slew and 10 capacitance misses repaired, 6 long nets split, 19 gates
upsized for setup; round 2: 3 gates resized, 1 net split, 4 gates upsized)
gave a sign-off run with setup +0.081 ns and hold +0.036 ns, no slew or
capacitance miss, and every other check as before.
