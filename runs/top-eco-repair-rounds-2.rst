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
1 h 40 min in; this one stood at 181 after iteration 12, 1 h 35 min in.
It ended at the router's limit of 30 iterations with 2 met2 shorts
(``u_station.xi_code[70]`` against ``[72]`` at (1598.2, 1502.4) um, and
``net7734`` against ``net7727`` at (1755.5, 1502.4) um), after 3 h 12 min
of detailed route, so this build's round 1 is not clean, where that of
b838e8a was.

Round 2
-------

``make``'s round 2 stopped at once with ``ODB-0370``:
``buffer_slow_nets`` (``flow/xbar_top/eco_repairs.tcl``) read
``u_slice2/ev_discard[3]`` at 1.36 ns on round 1's wires and tried to move
the input of that pin's slice receiver, which is kept (dont_touch). The
receiver is already that pin's buffer; the recipe has to leave such a net
as it is. The fix is not in the tree.

A scratch copy of the flow with that fix ran round 2 outside ``make``: it
read ``net11020``, the net of ``wire11021``, at 5.05 ns and ``net10688`` at
1.38 ns, put a ``buf_8`` in front of the far loads of each, and found
nothing else to repair (3 cells). Its detailed route began at 56,674
violations after iteration 0, against 57,712 for round 1's 809 cells and
68,907 for a6afa19's second round; it was stopped.

Cause of the long ECO routes
----------------------------

Every net keeps its global route's guides in the database. The router's
track assignment lays wires along all of them over the existing wires;
its first three iterations, in incremental mode, keep both, and the later
ones route most of the top again, for hours, whatever the size of the
change. A scratch test on round 1's result, with the guides removed
(``clearGuides``) from every net that keeps its wire and one net's wire
removed, ended iteration 0 at 110 violations in 40 s, then stopped on
``DRT-1231`` (no access point on ``u_station.xi_code[149]``'s
``RESET_B``), the case that ``eco.tcl`` meets by routing that cell's nets
again. With the guides of every net removed, the router stops at once
(``DRT-0626``). No whole ECO round has run with the guides removed.

What was not run
----------------

The repair rounds did not end, and the top's ``signoff run``, ``make
flat-timing``, ``make handoff`` and the own checks did not run on any
result of the mend. The electrical, output setup
and flat timing items stay open with the figures of b29b05e's layout,
which ``make eco-top`` (one round) still builds.
