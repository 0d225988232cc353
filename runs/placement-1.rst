First placement of both levels at 82.5 MHz
===========================================

Runs: ``make place-slice place-top images floorplan-check`` at commit
240c39d (``XP_DEPTH`` 12), slow corner with both corners
loaded, ideal clocks, scan flops and clock gates in, 5% derates and 360 ps of
setup uncertainty. Figures from the flow's ``3_detailed_place.rpt`` and
``3_5_place_dp.log``. The SRAM timing rests on its typical-only Liberty with
a 10% derate, so the top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - outline (um)
     - utilization after placement
     - WNS (ns)
     - TNS (ns)
   * - ``xbar_slice``
     - 15,893
     - 1551.2 x 214.0
     - 56%
     - -0.08
     - -0.19
   * - ``xbar_top``
     - 25,111 (slices and macros one each)
     - 3206.4 x 1469.1
     - 22.9% of the core beside the macros
     - -0.57
     - -4.16

Both levels lie within the target of -0.6 ns. The slice's worst path runs
from the ``inject_kind`` inputs (budget 3.0 ns) through an arbiter copy, the
vote and the egress correction into ``tx_data``, about 28 levels. The top's
worst paths start at ``scan_mode``, which the flow leaves free so that shift
paths get hold repair, and reach the asynchronous resets of the route table
through the reset bypass mux; in functional sign-off ``scan_mode`` is held
low and these paths vanish. The next are the injection decode into the
slices' ``inject_arm``.

An earlier run with a placement guide that kept the route table in the
middle of the spine placed at -4.62 ns, and the guide was removed. An earlier
RTL whose route table read 256-way muxes in one cycle placed at -3.35 ns.

Open after this run:

* A trial global route of the top gave 66,112 overflow at 80% usage (met2 at
  94%), almost all over the macro and slice rows, where only met5 is free.
  The east-west wiring between the west end, the middle channel and the spine
  is starved. This is the main risk of the next stage.
* Registering the ``inject_*`` inputs at the slice boundary would take both
  levels' worst functional paths out of the arbitration cycle.
* Hold is not repaired at this stage (slice worst hold -0.21 ns, ideal
  clocks). Scan chains are not stitched, and no clock tree is built.
* ``pdngen`` reports 59 missing met4 to met5 ground vias at the slice edges
  (PDN-0110).
