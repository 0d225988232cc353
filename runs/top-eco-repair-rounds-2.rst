Top: repair rounds on the ECO's routed wires, second build
==========================================================

Runs: both levels built again from an empty ``build/`` at b3bf3d5 (whose
flow is that of c5973a2 and 3277df2; b3bf3d5 changed documents alone),
slice at 8 threads and top at 10, by one command, ``make eco-top
TOP_ECO_ROUNDS=4``, on a machine new to the project; the slice's ``signoff
run`` beside the top's flow. The mend under test and its cause are those
of the record *Top: repair rounds on the ECO's routed wires*.

The build from an empty ``build/``
----------------------------------

=========================================  ============  ===============
stage                                      time          figures
=========================================  ============  ===============
slice, synthesis to routed GDS             60 min
slice, four ECO rounds and views           46 min
slice ``signoff run``                      10 min        ``SIGNOFF PASS``, 28 passed,
                                                         setup +0.085 ns,
                                                         hold +0.026 ns
top, synthesis to placement                8 min
top, clock tree stage                      11 min        306 receivers (137 at
                                                         slice pins)
top, global route                          18 min        442 nets over the
                                                         antenna ratio, setup
                                                         -0.37 ns
top, detailed route                        68 min        0 violations after
                                                         the router's
                                                         iteration 19
top, final report, GDS, extraction         3 min
top, ECO round 1, to its detailed route    12 min        122 clock stages,
                                                         488 antenna pins,
                                                         178 receivers, 310
                                                         diodes, 809 cells
=========================================  ============  ===============

The slice's sign-off figures and the top's counts before and in round 1
are those of the first build. The top's detailed route was not: the first
build's record has it clean at the 17th pass after 61 minutes, this one
was clean after iteration 19 (the router counts from 0) after 68, from
the same counts at global route. So the
router does not repeat its passes from one build to the next here, and a
route's time on one build does not tell its time on the next.

Round 1's detailed route
------------------------

Violations after each of the router's iterations (counted from 0, as the
router counts them), with the time at which each ended; the round began
at 09:55:

=========  ===========  =========
iteration  violations   ended
=========  ===========  =========
0          57,712       10:07
1          43,842       10:14
2          40,063       10:21
3          13,167       10:31
4          6,779        10:38
5          4,977        10:43
6          3,980        10:47
7          3,001        10:51
8          1,818        10:57
9          1,552        11:01
10         532          11:10
11         378          11:17
12         181          11:30
=========  ===========  =========

The first build's round 1 stood at 177 violations after its 14th pass,
1 h 40 min in; this one, at 181 after iteration 12, 1 h 35 min in, is on
a like course. Round 1 went on after this record's commit; the repair
rounds wait for it.

What was not run
----------------

The repair rounds, the top's ``signoff run``, ``make flat-timing``,
``make handoff`` and the own checks on the mend's result did not run by
this record's commit: round 1 had not ended. The electrical, output setup
and flat timing items stay open with the figures of b29b05e's layout,
which ``make eco-top`` (one round) still builds.
