Runs
====

One row for each run that decided something. WNS and TNS are setup slack at
the slow corner; hold, overflow and DRC count are given once the stage that
measures them has run. Records of each run are beside this table, and the
layout pictures in ``images/``: the placed levels copied from the
``build/LEVEL/placed.png`` that ``make images`` draws with
``scripts/layout_image.py`` (the slice from ``make eco-slice`` at 3f79617;
and, the same way, the placed top of the flow of 3d07b31,
``xbar_top_placed_corridor.png`` from scratch variant ``r3``, and the
placed slice at 50% of scratch variant ``a2``,
``xbar_slice_placed_50.png``), the routed top of the RTL before the gates
(the ECO result of ``make signoff``'s steps at 8c91374) from the flow's own final
picture (``final_all.webp.png``) reduced by ImageMagick to 2,400 pixels and
64 colours (``convert -resize 2400x -colors 64``). The README's small
copy of the placed top is that picture at half size, made by ImageMagick's
``convert -filter point -resize 1200x600 -colors 16``. The top of the
gated RTL at its global route with the new clock flow (record *Top clock: a
trunk and an H behind six gates*, run ``f`` of 9984dcc's flow on b046752's
placement) is ``xbar_top_grt_gated.png``, drawn the same way from that
database. The routed slice and the routed top after ``make eco-top``, both of the layout
that ``make`` builds at b29b05e (``xbar_slice_routed.png`` and
``xbar_top_routed_gated.png``, record *Top: ECO rounds on routed wires,
diode banks and pin metal*), come from their flow's final pictures,
reduced the same way.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - reference model, plan's arbiter
     - 62e7852
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - *Reference model: uniform workload below 3.6 words per cycle*
   * - reference model, matched to the RTL's word streams
     - 6b1f1c6
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - *Reference model: uniform workload below 3.6 words per cycle*
   * - slice and top, ``XP_DEPTH`` 16
     - 8f9cfc3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 156,983
     - *Crosspoint depth from the first synthesis*
   * - slice and top, ``XP_DEPTH`` 12
     - 1ae7917
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 135,223
     - *Crosspoint depth from the first synthesis*
   * - top, route table guide
     - flow files not committed
     - detailed placement
     - -4.62
     - -69.13
     - 
     - 
     - 
     - 
     - *First placement of both levels at 82.5 MHz*
   * - slice
     - 240c39d
     - detailed placement
     - -0.08
     - -0.19
     - -0.21 (ideal clocks)
     - 78 (trial global route)
     - 
     - 173,986
     - *First placement of both levels at 82.5 MHz*
   * - top
     - 240c39d
     - detailed placement
     - -0.57
     - -4.16
     - 
     - 66,112 (trial global route)
     - 
     - 3,862,465 with macros and slices
     - *First placement of both levels at 82.5 MHz*
   * - testbench and mutants
     - 41fd592
     - bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - *Testbench on the RTL*
   * - slice, 50% start, kit's routing reserve
     - 107ef55
     - global route (trial)
     - +0.03 (after the tree)
     - 0.00
     - +0.05 (after the tree)
     - 2,097 after two passes
     - 
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, 50% start, no reserve on met1 and met3
     - 3c468cf
     - detailed route, first pass
     - 
     - 
     - 
     - 0
     - 46,216 (stopped)
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, 40% start
     - 028d1d5
     - GDS, whole sign-off run
     - +0.080 (sign-off, all modes and corners)
     - 0.00
     - +0.013 (ff)
     - 0
     - 0 (sign-off DRC, LVS clean)
     - 183,257 cells in 412,123 die
     - *Slice routing: the east-west wiring sets the slice's height*
   * - top, stock clock tree
     - 107ef55
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - *Top clock tree: from the stock builder to balanced lines*
   * - top, balanced clock lines, compact route table
     - 1647bf4
     - global route (failed)
     - -0.09 (after the tree, placement parasitics)
     - -0.09
     - 
     - 9,670 (met2 5,837)
     - 
     - 
     - *Top floorplan and placement against global route overflow*
   * - top, trial e1 (lane hold buffers off, no routability mode)
     - dd048b3 (trial files)
     - global route (trial, 10 rounds)
     - -3.37 (trial, no repair)
     - -104.8
     - 
     - 5,424
     - 
     - 
     - *Top routing: the spine's mouths*
   * - top, trial e4 (wider table fence, lookup registers in it)
     - dd048b3 (trial files)
     - global route (trial, 10 rounds)
     - -2.32 (trial, no repair)
     - 
     - 
     - 2,602; 1,486 at a 0.1 reserve
     - 
     - 
     - *Top routing: the spine's mouths*
   * - top, kept setup, routed slice views of 028d1d5
     - dd048b3
     - global route (failed)
     - 
     - 
     - 
     - 3,973 (met2 2,344)
     - 
     - 
     - *Top routing: the spine's mouths*
   * - top, every spine pin on a 200 um overhang, placed slice views
     - 4cf30ba
     - global route (failed)
     - -4.45 (after the tree, placed views)
     - 
     - 
     - 10,094 (met2 6,534)
     - 
     - 
     - *Top routing: the spine's mouths*
   * - top, crossbar pins spread over a 200 um overhang, placed slice views
     - 428bcc0
     - global route (failed)
     - 
     - 
     - 
     - 9,223
     - 
     - 
     - *Top routing: the spine's mouths*
   * - slice, every spine pin on a 200 um overhang, density 0.60
     - 4cf30ba
     - global route (trial, 30 rounds)
     - -1.66 (trial, no repair)
     - -156.8
     - 
     - 918
     - 
     - 
     - *Top routing: the spine's mouths*
   * - slice, 200 um overhang, ECO on placement estimates
     - 428bcc0
     - GDS, whole sign-off run
     - -0.397 (sign-off)
     - 
     - 
     - 0
     - 0 (sign-off DRC, LVS clean)
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, ECO on the flow's extraction (kept)
     - 42198ae, rerun at fe67b93
     - GDS, whole sign-off run (25 checks pass)
     - -0.044 (sign-off, 5 endpoints)
     - -0.10
     - +0.038 (ff)
     - 0
     - 0 (sign-off DRC, LVS clean)
     - 187,387 cells in 412,340 die
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, ECO margins 20% and 0.15 ns
     - 6268cb6
     - GDS, whole sign-off run
     - -0.268 (sign-off)
     - -0.38
     - 
     - 0
     - 0
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, ECO slew limit 1.35 ns, setup margin 0.1 ns
     - 0b3c3ff (scratch)
     - GDS, whole sign-off run
     - -0.334 (sign-off)
     - -0.91
     - +0.035 (ff)
     - 0
     - 0
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - top on the routed slice's views
     - 428bcc0
     - global route (failed)
     - 
     - 
     - 
     - 891
     - 
     - 
     - *Top routing: the spine's mouths*
   * - top, macro rows 34.7 um from their slices
     - 6268cb6
     - global route, then repairs (stopped, GRT-0232)
     - 
     - 
     - 
     - 189 (met3 135)
     - 
     - 
     - *Top routing: the spine's mouths*
   * - slice, ECO round 1 on maximum- and minimum-RC extraction
     - b233d52's extraction, scratch
     - GDS, whole sign-off run
     - -0.035 (sign-off, 3 endpoints)
     - -0.09
     - +0.037 (ff)
     - 0
     - 0
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, ECO round 2, long slow nets split
     - b233d52's extraction, scratch
     - GDS, whole sign-off run
     - -0.047 (sign-off, 1 endpoint)
     - -0.05
     - 
     - 0
     - 0
     - 
     - *Slice routing: the east-west wiring sets the slice's height*
   * - slice, two-round ECO of b233d52 (kept)
     - 3f8ad7a
     - GDS, ``SIGNOFF PASS``
     - +0.081 (sign-off)
     - 0
     - +0.036 (ff)
     - 0
     - 0 (sign-off DRC, LVS clean)
     - 187,589 cells in 412,341 die
     - *Slice routing: the east-west wiring sets the slice's height*
   * - top, no repairs after global routing, antenna repair there
     - 6268cb6's placement, b233d52's flow
     - global route (stopped, GRT-0232 behind 3,682 diodes)
     - 
     - 
     - 
     - 189 (met3 135)
     - 
     - 
     - *Top routing: detailed routing over the route table*
   * - top, antenna repair left to detailed routing
     - 6268cb6's placement, b233d52's flow
     - detailed route, stopped after pass 8
     - -4.39 (global route, no repair)
     - -57.4
     - +0.117 (ss, global route)
     - 189 (met3 135)
     - 7,491 after pass 8
     - 
     - *Top routing: detailed routing over the route table*
   * - top, placement density 0.42
     - 6268cb6's floorplan, scratch
     - detailed route, stopped after pass 1
     - 
     - 
     - 
     - 191
     - 59,060 after pass 0
     - 
     - *Top routing: detailed routing over the route table*
   * - top, route table region keeps back 0.6 of met1 and 0.45 of met2
     - 6268cb6's placement, scratch
     - detailed route, stopped after pass 0
     - 
     - 
     - 
     - 19,352 (met2 9,193)
     - 119,302 after pass 0
     - 
     - *Top routing: detailed routing over the route table*
   * - top, detailed route stopped after five passes, no ECO
     - fdcb97d's flow, scratch
     - GDS, whole sign-off run
     - -8.07 (sign-off, 123 endpoints)
     - -203.5
     - -0.161 (ss)
     - 189 (met3 135)
     - 13,720 after pass 5
     - 228,748 standard cells
     - *Top routing: detailed routing over the route table*
   * - top, clock.tcl of 85da807, detailed route stopped after two passes, no ECO
     - 85da807's flow, scratch
     - GDS, whole sign-off run
     - -7.33 (sign-off, 95 endpoints)
     - -160.5
     - +0.027
     - 162
     - 46,719 after pass 1
     - 228,627 standard cells
     - *Top routing: detailed routing over the route table*
   * - top, route table as mux trees, gates hung by hand (``m1``)
     - 2f2fcd9
     - global route
     - +0.064 (clock tree stage)
     - 
     - +0.223 (clock tree stage)
     - 481 (met3 409)
     - 
     - 
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - top, gates on the tree, antennas after detailed routing (``k1``)
     - 9fa180c
     - detailed route clean after 17 passes; antenna repair's route stopped
     - +0.029 (clock tree stage)
     - 
     - +0.268 (clock tree stage)
     - 202
     - 0, then 41,330 after the diodes
     - 
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - top, diodes and jumpers after global routing (``k2``)
     - ebfea36
     - detailed route stopped after seven passes
     - 
     - 
     - 
     - 202
     - 10,745 after pass 6
     - 
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - top, jumpers only, no repair after global routing (``k3``)
     - 75b0c64
     - GDS, whole sign-off run; ECO stopped
     - -7.028 (sign-off, 192 endpoints)
     - -140.6
     - -0.386 (ss, lane inputs)
     - 202
     - 0 after 20 passes; DRC and LVS pass
     - 250,400 standard cells
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - top, flow's repairs after global routing (``k4``)
     - 2c8780e
     - GDS, whole sign-off run
     - -3.740 (sign-off, 238 endpoints)
     - -238.9
     - -0.383 (ss, lane inputs)
     - 202
     - 0 after 15 passes; DRC passes
     - 256,950 standard cells
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - top, clock feed lines with a buffer every 500 um (``k5``)
     - 2c8780e's flow with ``clock.tcl`` changed, scratch
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - slice, sign-off repeated on the frozen RTL
     - 2c8780e
     - whole sign-off run, ``SIGNOFF PASS``
     - +0.081
     - 0
     - +0.036
     - 
     - 0
     - 187,590 standard cells
     - *Top routing: mux trees in the route table, gates on the tree, antennas first*
   * - top, clock line plans, global routes only (``n1`` to ``n6`` and
       trials on ``k4``'s and ``n3``'s clock tree databases)
     - 07adfe5's flow with scratch changes to ``clock.tcl`` and ``route.tcl``
     - global route
     - -0.92 to -3.22 (global route parasitics, before repair)
     - 
     - 
     - 94 to 5,652
     - 
     - 
     - *Top clock: balance on the global route, and the ECO routed again*
   * - top ECO on the route of ``k4``, whole level routed again
     - bf244c8's ``eco.tcl`` (600 um, then 1500 um)
     - detailed route: 8,321 after pass 10 (stopped); 12 after 64 passes
     - -1.274 (ECO repairs, on sign-off's extraction)
     - 
     - -0.384 (lanes)
     - 4,515; 931
     - 12 met5 shorts
     - 
     - *Top clock: balance on the global route, and the ECO routed again*
   * - top, second balance on the global route, stages added only (``n8``)
     - 68d403f
     - global route (detailed route stopped)
     - -1.104 (global route stage)
     - 
     - -0.006
     - 416
     - 
     - 
     - *Top clock: balance on the global route, and the ECO routed again*
   * - top, balance on the global route that also takes stages out
       (``n10``)
     - 872fb34
     - GDS, whole sign-off run
     - -3.735 (sign-off, 221 endpoints)
     - -102.5
     - -0.029 (ff, lane inputs); ss passes
     - 416
     - 0 after 27 passes; DRC and LVS pass
     - 257,470 standard cells
     - *Top clock: balance on the global route, and the ECO routed again*
   * - top, the flow from synthesis with ``scan_mode`` free (``p1``)
     - 8e9005c
     - GDS, whole sign-off run
     - -3.531 (sign-off, 122 endpoints)
     - -82.03
     - -0.047 (ff, lane inputs), -0.027 (tt)
     - 287
     - 0 after 17 passes; DRC and LVS pass
     - 258,480 standard cells
     - *Top clock: balance on the global route, and the ECO routed again*
   * - top, corridor through the route table, leaves balanced, slices' lines
       from the port (``q2``, from ``p1``'s synthesis)
     - 5226555
     - global route (detailed route stopped after six passes at 18,697)
     - -2.804 (global route stage, ``u_slice1/inject_arm``)
     - -182.0
     - -0.593 (``tx0_data[18]``)
     - 256
     - 
     - 
     - *Top clock: a corridor through the route table, and the register
       tree's leaves*
   * - top, slices 0.25 ns after the top's registers (``q5``, ``q2``'s
       placement)
     - e610fba
     - global route (detailed route stopped after five passes at 19,627)
     - -1.380 (global route stage, ``u_slice3/inject_arm``)
     - -149.5
     - -0.189 (``tx0_data[18]``)
     - 514
     - 
     - 
     - *Top clock: a corridor through the route table, and the register
       tree's leaves*
   * - top, groups within 0.1 ns, leaves balanced on the global route too
       (``q6``, ``q2``'s placement)
     - 468b25c
     - global route (detailed route stopped after eight passes at 25,423)
     - -1.528 (global route stage, ``u_slice1/inject_arm``)
     - -151.6
     - -0.135 (``tx2_data[18]``)
     - 294
     - 
     - 
     - *Top clock: a corridor through the route table, and the register
       tree's leaves*
   * - top, corridor 20 um (``r3``, from ``p1``'s synthesis)
     - 3d07b31
     - global route (detailed route stopped after ten passes at 4,256)
     - -2.988 (global route stage, ``u_slice1/fault_row[0]``)
     - -155.7
     - -0.134 (``tx2_data[18]``)
     - 507
     - 
     - 
     - *Top clock: a corridor through the route table, and the register
       tree's leaves*
   * - top, corridor's rows cut (``t1``, ``r3``'s synthesis)
     - 74fc7a9 (scratch copy)
     - global route (stopped in the stage's clock balance)
     - 
     - 
     - 
     - 937
     - 
     - 
     - *Top: the route table spread over its fence*
   * - top, rows cut, placement density 0.38 (``t2``)
     - 74fc7a9 (scratch copy)
     - GDS (clock balanced on mixed corners)
     - -1.624 (global route stage, ``u_slice1/inject_arm``)
     - -151.4
     - -0.146 (``tx0_data[18]``)
     - 199
     - 0 after 14 passes
     - 
     - *Top: the route table spread over its fence*
   * - top, no corridor, placement density 0.38 (``t3``)
     - 74fc7a9
     - GDS, whole sign-off (clock balanced on mixed corners)
     - -1.357 (sign-off, ``u_apb.acc_addr[4]`` to ``u_apb.response_data[3]``); -1.226 at the global route stage
     - -25.27 (sign-off)
     - -0.012 at ff (sign-off, ``tx3_data[18]``)
     - 149
     - 0 after 18 passes; DRC and LVS pass
     - 267,150 standard cells
     - *Top: the route table spread over its fence*
   * - top, clock balanced on the slow corner (``u1``)
     - 09ab18c (scratch copy of ``t3``'s placement)
     - GDS, whole sign-off
     - -0.864 (sign-off, ``u_apb.acc_addr[3]`` to ``u_apb.response_data[2]``); -0.102 at the global route stage
     - 
     - +0.042 at ff (sign-off)
     - 
     - 0 after 12 passes; DRC and LVS pass
     - 
     - *Top: the route table spread over its fence*
   * - ``u1`` with the ECO's repairs and clock trim (``u1e``)
     - 09ab18c (scratch copy)
     - GDS, whole sign-off
     - -16.2 (sign-off, a scan chain through an output port's buffer)
     - 
     - 
     - 
     - 0 after 8 passes; 85 opens (port buffers outside the incremental route)
     - 
     - *Top: the route table spread over its fence*
   * - top, ports buffered, leaf stages at their registers (``u2``)
     - bf5d0d5 (scratch copy of ``u1``'s placement)
     - GDS
     - +0.015 (global route stage)
     - 
     - +0.042 (global route stage)
     - 
     - 0 after 10 passes
     - 
     - *Top: the route table spread over its fence*
   * - ``u2`` with the ECO's repairs and clock trim (``u2e``)
     - 4bbb75e (scratch copy)
     - detailed route of the ECO, stopped
     - 
     - 
     - 
     - 
     - 2,780 after 10 passes
     - 
     - *Top: the route table spread over its fence*
   * - ``u2`` with the ECO's clock trim alone (``u2t``)
     - b7e1ccc (scratch copy)
     - GDS of the ECO; flat clock skew 0.536 ns at ss
     - 
     - 
     - 
     - 
     - 0 after 12 passes
     - 
     - *Top: the route table spread over its fence*
   * - ``make signoff`` on a fresh clone, 4 threads
     - bf5d0d5
     - both levels to GDS, whole sign-off of both, own checks
     - slice met (SIGNOFF PASS); top -2.224 (sign-off, ``u_slice0/voq_rd_addr[4]`` to ``u_scrubber/due``)
     - 
     - -0.0127 at ff (top sign-off, ``rx3_data[30]``)
     - 
     - 0; DRC and LVS pass at both levels
     - 
     - *Top: the route table spread over its fence*
   * - ``make signoff``'s steps on an empty ``build/`` (slice 4 threads, top 10)
     - 8c91374
     - both levels to GDS, the top's ECO (clock trim), whole sign-off of both, own checks
     - slice +0.081 (sign-off); top -1.509 (sign-off, ``u_regs/inject_dest[1]`` to ``u_slice1/inject_arm``), -0.669 at the global route stage, -2.179 flat
     - top -22.73 (sign-off)
     - slice +0.036, top +0.035 at ff (sign-off); -0.040 flat at fast (``rx1_data[29]``)
     - top 163
     - 0 at both levels; DRC and LVS pass
     - slice 187,589; top 268,699 standard cells
     - *Make signoff on the current flow*
   * - bench and gate probe on the gated top
     - 5a680f8 to 5bb89c3
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - *Top clock gates and registered settings in the RTL*
   * - slice and top synthesis of the gated RTL
     - ec8a9f8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 16,004 cells, 135,480 um2; top 15,092 cells
     - *Top clock gates and registered settings in the RTL*
   * - top to the global route: footprint kept, slew and capacitance margins, port buffers in the lane strips (``b``)
     - 029d2d3 without the detour repeaters
     - global route stage
     - -0.516 (``u_slice1/inject_arm``), -0.669 for the last full build
     - -1.006
     - +0.072
     - 346 after the first route
     - 
     - 
     - *Top closure: long nets and port buffers*
   * - the same with repeaters along the detour into ``u_slice1/inject_arm`` (``e``)
     - 3043e3e
     - global route stage
     - -0.642 (``u_slice1/inject_arm``, its slew 0.49 ns against 1.74)
     - -1.10
     - +0.07
     - 346 after the first route
     - 
     - 
     - *Top closure: long nets and port buffers*
   * - top, gated at 5a680f8's RTL: ``clkbuf_16`` trunk and H, gates at their branch points (``a``, ``b``)
     - b046752's placement, scratch flow
     - clock tree step
     - 
     - 
     - 
     - 
     - 
     - 
     - *Top clock: a trunk and an H behind six gates*
   * - the same, ``clkbuf_16`` lines, balanced on the global route (``c``)
     - b046752's placement, scratch flow
     - global route
     - -2.6 (flow's repair, at slice and lane boundaries of the placement views)
     - 
     - 
     - 80
     - 
     - 
     - *Top clock: a trunk and an H behind six gates*
   * - the same, inverter lines (``d``, ``e``)
     - b046752's placement, scratch flow
     - global route
     - 
     - 
     - 
     - 53 (``e``)
     - 
     - 
     - *Top clock: a trunk and an H behind six gates*
   * - the same, lines balanced first (``f``)
     - b046752's placement, 9984dcc's flow
     - global route; clock 5.056 to 5.839 ns at ss (skew 0.783, 0.683 with the routed slice's pin load), 1.972 to 2.271 ns at ff
     - -1.889 (177 endpoints at slices and lanes); -1.216 inside the top
     - 
     - -1.708 at ss, -0.571 at ff (lane outputs); +0.051 inside the top at ff
     - 49
     - 
     - 
     - *Top clock: a trunk and an H behind six gates*
   * - slice at 50%, the flow of 637edd0 (``a0``)
     - 637edd0 (scratch copy)
     - global route (failed)
     - +0.011 (clock tree stage)
     - 
     - +0.050 (clock tree stage)
     - 810 (met1 267, met3 408)
     - 
     - 
     - *Slice closure: the slice at 50%*
   * - slice at 50%, units fenced in the order of the data flow (``a1``)
     - scratch files, not kept
     - global route (failed)
     - +0.013 (clock tree stage)
     - 
     - +0.051 (clock tree stage)
     - 10,402 (met1 4,818, met3 5,141)
     - 
     - 
     - *Slice closure: the slice at 50%*
   * - slice at 50%, storage flops padded, pins in the order of their units (``a2``)
     - scratch files, not kept
     - global route (failed)
     - -0.041 (clock tree stage)
     - 
     - +0.057 (clock tree stage)
     - 445 (met1 198, met3 212)
     - 
     - 
     - *Slice closure: the slice at 50%*
   * - ``a2`` with no reserve on met3 (``a3``)
     - scratch, ``a2``'s clock tree database
     - global route (failed); with its congestion allowed, four detailed passes
     - -1.744 (global route, before repair)
     - -155.6
     - +0.055 (global route)
     - 154 (met1 69, met3 76)
     - 30,556, 21,912, 20,687, 9,967 after passes 0 to 3
     - 
     - *Slice closure: the slice at 50%*
   * - slice at 50%, the kept pins, padding, no reserve on met3 (``t3``)
     - 3f79617 with ``SLICE_UTILIZATION`` 50 (scratch)
     - global route (failed)
     - +0.007 (clock tree stage)
     - 
     - +0.050 (clock tree stage)
     - 354 (met1 143, met3 152)
     - 
     - 
     - *Slice closure: the slice at 50%*
   * - slice at 40%, input diodes, route and event pins on the overhang
     - 3f79617 (``make eco-slice``)
     - GDS and the ECO's first round; its second round stopped in its route
     - +0.098 after ECO round 1 (from -0.321 on its extraction); +0.118 in round 2's repair
     - 
     - +0.043 (ECO round 1)
     - 0
     - 0 after seven passes; 0 after each antenna round
     - 1,473 antenna cells, 344 of them at the inputs
     - *Slice closure: the slice at 50%*
   * - slice of the gated RTL to the global route, ``active`` budgeted at 7.0 ns
     - 7299273
     - global route stage
     - -1.656 (the output ``active``)
     - -96.6
     - 
     - 0
     - 
     - 
     - *Slice closure: the slice at 50%*
   * - the same with ``active`` budgeted at 3.0 ns
     - 56c7446
     - global route stage
     - -0.251 (``u_output.u_arbiter.ev_vote``)
     - -8.4
     - +0.009 after the tree's repair
     - 0
     - 
     - 
     - *Slice closure: the slice at 50%*
   * - slice of the gated RTL: detailed route and ECO rounds 1 and 2
     - 30a9963
     - sign-off
     - -0.067 (``u_output.u_arbiter.ev_vote``)
     - -0.067
     - +0.043 (ff)
     - 0
     - 0
     - 
     - *Slice of the gated RTL through sign-off*
   * - the same with ECO round 3 (``scan_out[2]`` buffered)
     - 05ba772
     - sign-off
     - -0.032 (``u_output.u_arbiter.ev_vote``)
     - -0.032
     - +0.043 (ff)
     - 0
     - 0
     - 
     - *Slice of the gated RTL through sign-off*
   * - the same with ECO round 4 (setup margin 0.3 ns)
     - 4fd7e1c
     - sign-off
     - +0.109
     - 0
     - +0.044 (ff)
     - 0
     - 0
     - 190,445 cells, 412,341 die
     - *Slice of the gated RTL through sign-off*
   * - top of the gated RTL on those views, no top ECO
     - 30a9963
     - detailed route; partial sign-off
     - -1.142 (``u_scrubber/read_code[26]``)
     - -13.61
     - +0.027
     - 0 after detailed route
     - 0 (router)
     - 274,570 cells
     - *Slice of the gated RTL through sign-off*
   * - new-user trial on a fresh clone: ``make test``, the slice's picture, the top's on the slice's placed views
     - f05d786
     - bench, coverage and mutants on RTL; detailed placement of both levels
     - 
     - 
     - 
     - 
     - 
     - slice 42% utilization at placement
     - *New-user trial: from a clone to the test and the placed pictures*
   * - top, layers by resistance in every global route, reset stages, clock feeds
     - 0f350d5 to a2d5003
     - global route, stopped in the flow's ``repair_design`` (``EST-0104``), three runs
     - 
     - 
     - 
     - 0
     - 
     - 
     - *Top: long nets by resistance, the reset stages' clock and clock pin slew*
   * - top, layers by resistance in the first global route alone
     - f3273be
     - global route
     - -0.70 (``u_scrubber/read_code[23]``)
     - -1.40
     - +0.05
     - 0
     - 
     - 
     - *Top: long nets by resistance, the reset stages' clock and clock pin slew*
   * - the same with no flag (control, scratch folder)
     - f3273be
     - global route
     - -0.90
     - -4.02
     - +0.05
     - 0
     - 
     - 
     - *Top: long nets by resistance, the reset stages' clock and clock pin slew*
   * - top, a buffer at each queue macro's read data pin
     - d140843
     - global route
     - +0.13
     - 0
     - +0.06
     - 0
     - 
     - 
     - *Top: long nets by resistance, the reset stages' clock and clock pin slew*
   * - the same, detailed route (``make gds-top``), no top ECO; partial sign-off and own checks
     - d140843
     - detailed route; partial sign-off; flat timing, clock report, latency, hold buffers
     - -0.586 (``u_apb.response_data[10]``)
     - -0.93
     - +0.022
     - 0 after global route
     - 0 (router, 13 passes)
     - 20,447 cells
     - *Top: long nets by resistance, the reset stages' clock and clock pin slew*
   * - slice by ``make`` from an empty ``build/`` on a clean clone, then ``signoff run``
     - 5e8d29b (slice inputs as at this record's commit)
     - sign-off (``SIGNOFF PASS``, 27 checks)
     - +0.125
     - 0
     - +0.041 (ff)
     - 0
     - 0
     - 190,206 cells
     - *Slice of the current RTL by make from an empty build/*
   * - the same with the top's ECO (clock trim and repairs), whole sign-off and own checks
     - 02464d2 (recipe) on d140843's route
     - sign-off (``SIGNOFF OPEN``, 25 checks passed); flat timing, clock report, latency, hold buffers
     - -0.063 (``u_scrubber/read_code[23]``)
     - -0.06
     - +0.027
     - 0 after global route
     - 0 (router, 10 passes); DRC and LVS clean
     - 20,526 cells
     - *Top: long nets by resistance, the reset stages' clock and clock pin slew*
   * - top on the slice's own antenna figures, slice output buffers, finer line stage, antenna trial in the clock tree stage
     - ce129c2 (flow; the trial as it stood before the split for the ECO)
     - global route
     - -0.20 (``u_top_activity.hold[15]``)
     - -0.51
     - +0.07
     - 12
     - 
     - 
     - *Top: antennas by class, the slice's antenna figures, and the top's open classes*
   * - the same, detailed route and the top's ECO (recipe of 02464d2), whole sign-off and own checks
     - ce129c2
     - sign-off (``SIGNOFF FAIL``, 23 checks passed); flat timing, clock report, latency, hold buffers
     - -0.576 (``u_scrubber/read_code[15]``)
     - -2.16
     - +0.063 (ff)
     - 12 after global route
     - 0 (router, 13 passes, and 13 in the ECO); 4 DRC markers (m4.2, m5.2)
     - 21,696 cells
     - *Top: antennas by class, the slice's antenna figures, and the top's open classes*
   * - slice by ``make NUM_CORES=8`` from an empty ``build/`` on a clean clone, then ``signoff run``
     - 100b05a (slice inputs as at 2bfa048)
     - sign-off (``SIGNOFF PASS``, 27 checks); routed database the same byte for byte as at 4 threads
     - +0.125
     - 0
     - +0.041 (ff)
     - 0
     - 0
     - 190,206 cells
     - *Top: the scrubber's reads, slice output buffers and the reset bound in shift*
   * - top's global route stage with ``-critical_nets_percentage 10``, trial on ce129c2's clock tree database
     - ce129c2
     - first global route (stopped)
     - 
     - 
     - 
     - 12 (the same route as without the option)
     - 
     - 
     - *Top: the scrubber's reads, slice output buffers and the reset bound in shift*
   * - top run i1: capture stages for the scrubber's reads, slice output buffers from 200 um
     - 2bfa048 (flow)
     - global route
     - -0.32 (``u_top_activity.hold[15]``)
     - -1.28
     - +0.06
     - 0
     - 
     - 
     - *Top: the scrubber's reads, slice output buffers and the reset bound in shift*
   * - the same, ECO with the antenna steps (``ECO_ANTENNA_DIODES=1 ECO_ANTENNA_ROUNDS=2``)
     - 2bfa048 (flow, before the failure handling)
     - ECO, first antenna round stopped on a Tcl error
     - 
     - 
     - 
     - 
     - 0 (router, 20 passes) before the round
     - 
     - *Top: the scrubber's reads, slice output buffers and the reset bound in shift*
   * - the same, detailed route and the top's ECO by ``make eco-top``'s recipe, whole sign-off and own checks
     - 2bfa048
     - sign-off (``SIGNOFF OPEN``, 26 checks passed); flat timing, clock report, latency, hold buffers, scan flush, reset check, idle power
     - -0.615 (``u_top_activity.station_enable``)
     - -2.83
     - +0.031 (ff)
     - 0 after global route
     - 0 (router, 11 passes, and 12 in the ECO); DRC clean
     - 21,707 cells
     - *Top: the scrubber's reads, slice output buffers and the reset bound in shift*
   * - run i1's route, ECO variants c and e: the slices' late lines shortened, reset registers out of the trim, serial buffers removed, slow nets buffered
     - this record's commit (flow, before the gate controller's late captures)
     - sign-off under another name, flat timing
     - -0.459 (c), -0.492 (e) (``u_top_activity.regs_enable``)
     - 
     - 
     - 
     - 0 (router, 13 and 10 passes); DRC clean
     - 
     - *Top: the slices' clock lines, serial buffers and slow nets in the ECO*
   * - run i1's route, ECO variant f: as e, with the gate controller's registers among the late captures; ``make eco-top``'s result
     - this record's commit
     - sign-off (``SIGNOFF OPEN``, 27 checks passed); flat timing, clock report, latency, hold buffers, scan flush, reset check, gate probe, idle power
     - -0.251 (``u_top_activity.regs_enable``); flat -0.646
     - -0.67
     - +0.029 (ff)
     - 
     - 0 (router, 13 passes); DRC clean
     - 21,701 cells
     - *Top: the slices' clock lines, serial buffers and slow nets in the ECO*
   * - run i1's route, ECO variant d: c with the antenna step and rounds
     - this record's commit (flow, before the other slow nets' buffers and the late captures)
     - ECO, first antenna round's detailed route; stopped for the landing
     - 
     - 
     - 
     - 
     - 0 (router, 22 passes) after the step
     - 
     - *Top: the slices' clock lines, serial buffers and slow nets in the ECO*
   * - the gate controller's registers in the route table's fence (trial, i1's synthesis)
     - this record's commit, with the fence change that it left out
     - global route
     - -0.94 (``u_top_activity.station_enable``)
     - -5.48
     - +0.43
     - 21
     - 
     - 
     - *Top: the slices' clock lines, serial buffers and slow nets in the ECO*
   * - testbench: end marks upset in stored queue entries, mutants on both levels
     - this record's commit
     - bench and mutants on RTL; the new test on the slice's synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - *Testbench: end marks upset in stored queue entries*
   * - make signoff, packet boundaries and port budgets (both levels)
     - 2e2bee5, top sign-off at 395b57c
     - slice signed off; top through its ECO and sign-off
     - slice +0.085; top -0.509
     - top -1.378
     - slice +0.026
     - 0
     - 0
     - 
     - *Packet boundaries and port budgets: both levels laid out again*
   * - top sign-off and flat timing, scan enable's hold at the APB side's scan flops
     - 78ce203, layout of 2e2bee5
     - top sign-off, handoff, flat timing
     - top -0.509
     - 
     - top +0.046; ``scan_en`` to chain 18 +1.916 flat
     - 
     - 0
     - 
     - *Scan enable: hold at the APB side's scan flops*
   * - both levels from an empty ``build/``: abstract figures by the joining layer, receivers at slice outputs, the ECO's antenna step
     - b838e8a
     - slice sign-off; top ECO and sign-off
     - slice +0.085; top -0.361
     - 
     - slice +0.026; top +0.052
     - 0
     - 0
     - 
     - *Antennas: block pins joined on their own layer, and receivers at slice outputs*
   * - top ECO in three rounds on routed wires with diode banks (trial); pin shapes drawn; GDS checks
     - a6afa19 (trial), b29b05e (make signoff's steps on the single round)
     - second round's detailed route unfinished; both levels' sign-off, handoff and own checks on the single round
     - slice +0.085; top -0.361
     - top -2.209
     - slice +0.026; top +0.052
     - 0
     - 0
     - 
     - *Top: ECO rounds on routed wires, diode banks and pin metal*
   * - both levels from an empty ``build/`` again; ``make eco-top`` with repair rounds on the routed wires (``TOP_ECO_ROUNDS`` 4)
     - 6d668da (build), c5973a2 (rounds)
     - slice sign-off; top's ECO round 1 in detailed route when the session ended
     - slice +0.085; top at global route -0.37
     - 
     - slice +0.026
     - 0
     - slice 0
     - 
     - *Top: repair rounds on the ECO's routed wires*
   * - both levels from an empty ``build/`` a second time; ``make eco-top TOP_ECO_ROUNDS=4`` as one command
     - b3bf3d5
     - slice sign-off; top's ECO round 1 ended with 2 shorts, round 2 stopped (ODB-0370)
     - slice +0.085; top at global route -0.37
     - 
     - slice +0.026
     - 0
     - slice 0
     - 
     - *Top: repair rounds on the ECO's routed wires, second build*
