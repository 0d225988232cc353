Scan enable: hold at the APB side's scan flops
==============================================

Runs: a whole ``signoff run`` of the top, ``make handoff``, ``make
flat-timing`` and ``make stachecks-selftest`` on the shift constraints of
78ce203, on the layout of ``make signoff`` of 2e2bee5 (record *Packet
boundaries and port budgets: both levels laid out again*); no layout stage
ran again. One-off OpenSTA sessions read the same netlists and parasitics
before and after the change (below).

Cause
-----

The shift constraints give ``scan_en`` its input delay on ``clk``, so every
path from it is launched by ``clk``. Its setup to the 85 scan flops of
chain 18, on ``pclk``, was bounded by one shift period, but the hold false
path from ``clk`` to ``pclk``, written for the functional crossings,
matched its paths as well. In an OpenSTA session on the flat netlists and
parasitics at ff with the constraints of cadf761, ``report_checks
-path_delay min -from scan_en -to pclk`` found no path. With that false
path taken out, the paths timed from ``clk`` to ``pclk`` for hold were
exactly the 85 from ``scan_en`` to the flops' ``SCE`` pins and 34 functional
crossings from ``clk`` flops to ``D`` pins (``u_apb.response_data`` to
``u_apb.apb_rdata``, ``u_apb.ack`` to ``u_apb.u_ack_sync.first``).

Change
------

The false path from ``clk`` to ``pclk`` for hold now ends at the data pins
of the ``pclk`` registers other than their ``SCE`` pins (255 pins on the
routed top), so the functional crossings keep no hold check and
``scan_en`` keeps its 0.0 ns minimum on ``clk`` at chain 18, as at every
``clk`` flop. Flat timing in shift mode now reports the worst setup and
hold from ``scan_en`` to each clock and fails where one is not timed; the
self-test runs it on the old false path and sees ``no hold path from
scan_en to pclk is timed in shift at fast``.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (constraints of cadf761)
     - 78ce203
   * - top sign-off
     - ``SIGNOFF OPEN``, 27 passed
     - ``SIGNOFF OPEN``, 27 passed; open antenna, slack, goals, record, as
       before
   * - top shift hold, worst (ff, ss)
     - +0.046, +0.361 ns
     - +0.046, +0.361 ns (``u_regs/counter_clear_q[4]`` to
       ``u_top_activity.hold[3]``, not a ``scan_en`` path)
   * - top excepted endpoints
     - 6,107 of 23,905
     - 6,022 of 23,905 (the 85 ``SCE`` pins of chain 18 now timed)
   * - ``scan_en`` to chain 18, hold, top netlist with the slice's views
     - not timed
     - +1.854 ns at ff, +5.308 ns at ss (``u_apb.apb_slverr``), an
       OpenSTA session on sign-off's netlist and parasitics
   * - ``scan_en`` to chain 18, hold, flat
     - not timed
     - +1.916 ns at ff, +5.413 ns at ss (``u_apb.apb_slverr``)
   * - ``scan_en`` to chain 18, setup, flat
     - +36.364 ns at ff (ss not read)
     - +36.364 ns at ff, +30.279 ns at ss
   * - ``scan_en`` to ``clk`` flops, flat
     - not reported
     - hold +0.519 ns at ff, +1.909 ns at ss; setup +33.201 ns at ff,
       +21.989 ns at ss
   * - flat timing, worst
     - func -0.549 ns at ss, shift +8.491 ns; hold +0.032 ns
     - the same
   * - ``make handoff`` read-back of the top's shift SDC at ss
     - setup +8.4905 ns, hold +0.3614 ns
     - the same, ``SDC PASS``

The hold of ``scan_en`` at chain 18 is met with margin at both corners, so
no ECO or layout run was needed. The ``clk`` arrival that its input delay
counts from is that of the reference register (about 2.0 ns at ff), while
``pclk`` reaches the APB side's flops after about 0.29 ns.
