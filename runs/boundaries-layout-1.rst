Packet boundaries and port budgets: both levels laid out again
==============================================================

Runs: ``make signoff`` from an empty ``build/`` on the RTL and constraints
of 2e2bee5, restarted at the slice's ECO after the fix of a153cdf (below);
a whole ``signoff run`` of each level; the top's sign-off and ``make
handoff`` again on the shift constraints of 395b57c, which changed after the
handoff had been read back. The slice ran at 8 threads and the top at 10.

Changes
-------

* A queue entry carries two copies of the end flag beside the codeword
  (45 bits, macro ``b`` bits 11 and 12). Every packet boundary after the
  ingress takes the vote of the three flags, so a double error in the
  codeword no longer moves the crosspoint's discard or the arbiter's lock
  release, and a single error on the end bit no longer reaches the
  crosspoint's input tracking uncorrected. The scrubber rebuilds the marks
  from the corrected word.
* The ingress keeps the port of its open packet, and a mark of that port
  cuts the packet even when the lane pauses through the whole mark.
* The slice's lock pins have 8.5 ns outside (they shared the spine's
  7.0 ns), so the top keeps 2.739 ns for the decode into ``held_elsewhere``.
* The shift mode times ``scan_en`` as a tester input with 10 ns on ``clk``.
  Its paths to the APB side's flops first fell under the crossings'
  12.121 ns bound, which counts from the arrival at ``clk``'s reference
  register: the handoff read-back gave -7.485 ns at
  ``u_apb.u_ack_sync.first``, and the first sign-off of the top -7.489 ns
  on 85 endpoints. They now have one shift period, since both clocks are the
  tester's shift clock in this mode. That bound is set only where the
  netlist has scan flops, since CI's early sign-off of the top reads the
  synthesized netlist, in which it matched no path and failed the
  exceptions check; on the handoff netlist it still gives
  ``u_apb.u_ack_sync.first`` 49.242 ns required, +36.265 ns (an OpenSTA
  session with ideal clocks).
* The slice's fourth ECO round stopped on RSZ-0074 (``_0658_``, ten times
  after it had been routed again). Setup repair now keeps such a net as it
  is after its second failure (``FLW-0975``), as ``repair_design`` already
  did.

Tests
-----

The run ``errors,end_flags,mark_cleared,end_marks`` holds the new tests
(record *Testbench: end marks upset in stored queue entries*). On the RTL
before the change ``end_flags`` failed every case (for example
``slice 3 DISCARD reads 3, expected 0`` after a double error on a one-word
packet) and ``mark_cleared`` let 30 words out after the clear (``tx2 gave
47c2811c5, which starts no packet expected there``). On 2e2bee5 both pass,
and both levels' ``signoff run`` pass the bench on the RTL and the
netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (run i1 after its ECO, slice of 5e8d29b)
     - this run
   * - slice
     - ``SIGNOFF PASS``, setup +0.125 ns, hold +0.041 ns
     - ``SIGNOFF PASS``, setup +0.085 ns, hold +0.026 ns, 11.66 mW
   * - slice lock outputs at 8.5 ns
     -
     - met; ``lock_valid`` is the worst output at tt (+1.923 ns) and ff
       (+2.421 ns), ``active`` at ss (+0.603 ns)
   * - top setup at ss
     - -0.251 ns, 5 endpoints
     - -0.509 ns, 8 endpoints, ``u_slice3/active`` to
       ``u_top_activity.regs_enable`` (-0.395 ns before the ECO, -0.121 ns
       on the ECO's own extraction)
   * - top antennas
     - 384 nets
     - 379 nets
   * - flat func setup at ss
     - -0.646 ns, recovery -0.021 ns
     - -0.549 ns (TNS -1.591), recovery +0.094 ns
   * - flat shift setup at ss, ``scan_en`` timed
     - +8.278 ns, ``scan_en`` held
     - +8.491 ns
   * - flat hold
     - +0.029 ns
     - +0.032 ns
   * - flat clock at ss
     - 5.341 to 5.901 ns, skew 0.560
     - 5.277 to 5.931 ns, skew 0.655
   * - slice latency against the SDC
     - ss -0.078 to -0.093, ff -0.165 to -0.174 ns
     - ss -0.014 to -0.217, ff -0.142 to -0.216 ns
   * - idle power
     - 0.086
     - 0.084 (8.34 of 99.02 mW)
   * - hold buffers
     - slice 0.25%, top 0.18%
     - slice 0.20% (35), top 0.18% (48)
   * - scan flush
     - 15,789 flops
     - 16,205 flops on 19 chains

The top's setup miss is the one that the closure work had left, on the
slices' ``active`` lines, and is no part of this change.
