Antennas: block pins joined on their own layer, and receivers at slice outputs
=============================================================================

Runs: both levels from an empty ``build/`` on the flow of this record's
commits (1521360 to b838e8a, whose flow made every layout figure here; the
record itself landed in the commit after): the slice by ``make`` through its views
(8 threads), its whole ``signoff run``, the top by ``make gds-top`` and
``make eco-top`` (10 threads), then the top's whole ``signoff run``. One-off
OpenROAD sessions read the routed slice's wiring and the routed top's
antenna reports (below).

Cause
-----

The GDS of ba1d8f4 breaks the side-area rule on nets that cross a slice's
edge, on which OpenROAD's check had passed. Two things in the slice's
abstract were wrong.

* A cell counted at a pin however the slice's wiring reached it. The
  router often leaves a pin's layer for the one above within a few
  microns of the pin: ``active`` leaves its met2 pin, drops to met1, climbs
  to met3 and only then reaches its driver. While met2 is etched, the
  top's met2 wire at that pin reaches no diffusion, so its limit is 400,
  but the abstract declared the driver's 0.795 um2 of diffusion and the
  check judged it against about 2,778. Inputs declared the gate area of
  cells that their wiring reached only over met3 in the same way.
* Behind an output, the slice's own wire joins the top's wire and the
  top's gates on that net share its charge. ``voq_wr_data[9]`` has
  902 um2 of met3 side area of its own, which no antenna figure of a LEF
  pin that OpenROAD reads can carry. On the GDS of ba1d8f4 the top's
  ``place8867/A`` on that net reads 5,694 against 2,778.

Changes
-------

* ``flow/common/views.py`` (both levels' abstracts) rebuilds each pin's
  net from the router's wire, layer by layer, and counts a cell's gate or
  diffusion only where the wiring joins it to the pin on the pin's layer
  or below. An input with no gate so joined gets the stand-in 0.06 um2,
  and an output with no driver so joined declares no diffusion. A table
  beside the abstract (``xbar_slice_pin_wire.txt``) gives, for each output,
  the side area of the slice's own wire joined to the pin on each layer
  and the diffusion joined there.
* ``flow/xbar_top/macro_pins.tcl``: a receiver, a ``buf_8`` with a diode at
  its input, at each slice output whose own wire would take a register's
  ``D`` pin (0.126 um2) past 70% of its limit on some layer. Receivers are
  marked to keep their size, after ``global_connect``, which skips a
  marked cell: the first attempt marked them before it and left their
  supply pins open (``ODB-0383``), and was stopped at global route.
* ``make eco-top`` takes the ECO's antenna step (``ECO_ANTENNA_DIODES``),
  which puts receivers and diodes on the pins that the check finds on the
  routed wires, in the ECO's own incremental route. Its rounds stay out.

On the routed slice of this flow (the same slice as before: its sign-off
gives setup +0.085 ns and hold +0.026 ns):

==========================================  ==========  ==========
figure                                      before      now
==========================================  ==========  ==========
inputs with the cells' gate area            all 345     212 of 355
inputs with the stand-in 0.06 um2           0           143
outputs declaring diffusion                 227         149 of 231
outputs with a receiver at the top (each)   0           61
==========================================  ==========  ==========

The 61 outputs include every slice output named among the GDS faults of
ba1d8f4 (``voq_wr_data[7]``, ``[9]`` and ``[26]``, ``xo_dest[1]``,
``xo_code[5]`` and ``[23]``); the largest wire behind one is
``voq_wr_data[37]``'s, 904 um2 of met3.

The top
-------

The clock tree stage's trial route, on the stricter abstract, found 1,295
nets over the ratio before its jumpers and 679 after them, and put in 306
receivers (137 at slice pins) and 233 diodes (``FLW-0984``, ``FLW-0989``).
The flow's global route ended with no overflow, 442 nets over the ratio by
its own check and setup -0.37 ns on its parasitics; the detailed route
reached 0 violations.

``make eco-top``: the antenna step found 488 pins within 30% of their
limits on the routed wires and put in 178 receivers and 310 diodes (21
pins with less than 1 ns of slack took a diode only, ``FLW-0982``); with
the clock trim's 122 stages, 809 cells were new, resized or moved. The
detailed route started from 56,879 violations and reached 0 after 19
passes; the ECO took about 1 h 55 min at 10 threads.

``check_antennas`` on the routed top, in a session of this record:

=========================================  ======================  ======================
nets over the ratio                        flow's route (base)     after the ECO
=========================================  ======================  ======================
all                                        415                     198
worst pin a top cell                       364                     178
worst pin a slice pin                      41                      10
worst pin a slice receiver                 2                       9
worst pin a queue macro pin                8                       1
=========================================  ======================  ======================

The worst after the ECO is ``_0114_`` into
``u_top_activity.qmem_enable[0]``'s ``D``, 5,321 against 400 on met3, as on
the earlier layout: pins with little setup slack take a diode, which cannot
bring such a wire under.

``signoff run signoff/xbar_top.toml`` on that result: ``SIGNOFF FAIL``, 26
checks passed; failed: electrical; open: antenna, slack, goals, record.

================================  ==========================  ==========================
check                             78ce203, earlier layout     this record's layout
================================  ==========================  ==========================
nets over the antenna ratio       379                         198
setup at ss, ns (endpoints)       -0.509 (8)                  -0.361 (19), TNS -2.209
output setup in func, ns          met                         -0.899 at ``scan_out[15]``
hold at ff, ns                    +0.046                      +0.052
slew and capacitance              met                         one net over at every corner
DRC, LVS, routing, IR drop        clean                       clean
================================  ==========================  ==========================

* Electrical: ``wire11021`` drives ``antenna_eco_receiver11014/A`` and its
  diode over 288.8 fF at ss against 81.49 (5.354 ns of slew). The receiver
  comes from the ECO's antenna step, whose nets the ECO's repairs time
  without wires.
* Output setup: ``u_slice3/scan_out[3]`` now reaches the port
  ``scan_out[15]`` through its receiver, 0.899 ns over the port's 4.8 ns
  functional budget.
* Setup on the slices' ``active`` lines is as before.

Both new misses stand in ``signoff/pending``. The own checks (flat timing,
clock report, power, scan flush) and ``make handoff`` were not run on this
layout, and neither were the ECO's antenna rounds.

The routed picture ``images/xbar_top_routed_gated.png`` is this ECO
result's final picture, reduced as the run table's notes say.

What was not run
----------------

No GDS-level antenna check was run here: sign-off's check reads the
abstracts, and the queue macro's own wiring behind its pins is known to
the flow only through the stand-in gate area. A one-off session on the
routed top estimated each slice receiver's ratio as the check's partial
ratio at its input plus the slice's own wire from the table over the
receiver's gate; the worst was ``voq_wr_data[37]``, 0.41 of its limit
(1,218 against 2,952), on every slice.
