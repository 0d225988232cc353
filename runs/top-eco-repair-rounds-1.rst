Top: repair rounds on the ECO's routed wires
============================================

Runs: both levels built again from an empty ``build/`` at 6d668da's flow
(slice at 8 threads, top at 10), then ``make eco-top`` with the repair
rounds of this record (``TOP_ECO_ROUNDS`` 4), started on that build.

Cause
-----

The top's ECO puts antenna receivers and diodes on the routed wires and
then repairs slew, capacitance, setup and hold in the same round, on the
route's extraction. The nets that the antenna step and the repairs have
just made or changed have no wires yet, so the repairs time them with pin
loads alone (``EST-0027``). On ``u_slice3/scan_out[3]``'s net this left a
``buf_1`` (``wire11021``) in front of the step's receiver, which drives
288.8 fF of routed wire at 5.354 ns of slew and makes ``scan_out[15]``
miss its 4.8 ns budget by 0.899 ns (record *Top: ECO rounds on routed
wires, diode banks and pin metal*). Any net that the round makes is open
to the same fault.

Change
------

``make eco-top`` writes the first round to ``eco1`` and can follow it by
rounds of repairs alone, each on the extraction of the round before:
slew, capacitance and hold (``ECO_SETUP_REPAIR`` 0), and the nets over
1.35 ns of slew, with no antenna step, no clock trim and no setup repair.
The rounds go on until one finds nothing to repair (``FLW-0944``), and the
database that round read is copied to ``eco`` for the flow's report, GDS
and sign-off. If round ``TOP_ECO_ROUNDS`` still changes cells, the recipe
fails. Round 1 has a stage and stamp of its own, so a change of the
rounds does not run it again. ``flow/common/eco.tcl`` is unchanged.

``TOP_ECO_ROUNDS`` stays at 1 in the Makefile until the rounds have ended
and their result has been signed off, so ``make eco-top`` builds the
layout of b29b05e.

The build from an empty ``build/``
----------------------------------

=========================================  ============  ===============
stage                                      time          figures
=========================================  ============  ===============
slice, synthesis to routed GDS             59 min
slice, four ECO rounds and views           49 min
slice ``signoff run``                      10 min        ``SIGNOFF PASS``, 28 passed,
                                                         setup +0.085 ns,
                                                         hold +0.026 ns
top, synthesis to placement                7 min
top, clock tree stage                      12 min        306 receivers (137 at
                                                         slice pins)
top, global route                          21 min        442 nets over the
                                                         antenna ratio, setup
                                                         -0.37 ns
top, detailed route                        61 min        0 violations at
                                                         the 17th
                                                         optimization pass
top, ECO round 1                           unfinished    488 antenna pins,
                                                         178 receivers, 310
                                                         diodes, 809 cells
=========================================  ============  ===============

Round 1's detailed route stood at 177 violations after its 14th
optimization pass, 1 h 40 min after the round began, and at 2 in its
25th pass four hours after it began, when the session closed; the
same round at b838e8a ended clean after 19 passes.

The slice's sign-off figures and the top's counts are those of the
records *Antennas: block pins joined on their own layer, and receivers at
slice outputs* and *Top: ECO rounds on routed wires, diode banks and pin
metal*, so as far as it ran the build repeats the layout that ``make``
built at b29b05e.

What was not run
----------------

The repair rounds did not start: round 1 had not ended. Their result, the
top's ``signoff run``, ``make flat-timing``, ``make handoff`` and the own
checks on it are still to run, and the electrical, output setup and flat
timing items stay open with the figures of b29b05e's layout. The top's
sign-off was not run on this build, whose route, as far as it ran, gave
the counts above.
