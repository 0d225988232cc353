Top clock tree: from the stock builder to balanced lines
=========================================================

Runs: the top's clock tree step (``do-4_1_cts``) on the placed top of the
first placement, with the slice's timing views taken after its clock tree
(slow view: clock tree path 3.13 to 3.45 ns). Figures are clock arrivals at
the slow corner with placement parasitics, read with
``get_property PIN arrival_max_rise``. The flow files are those of commit
``799ccbd`` and the trial scripts that preceded them.

Stock tree builder
------------------

With every clock pin on the net, the builder found 310 "macro" sinks (the
four slices, the sixteen queue macro pins and 290 clock gates of the route
table and the error counters) and 795 registers, and built a macro tree and
a register tree. To balance them against the slices' clock tree path it put
16 ``clkbuf_16`` in series ahead of the register tree, and more chains ahead
of the gates::

    top registers on clk   2639  min 3.940  mean 8.544  max 9.521
    u_slice0/clk  3.947    u_qmem3.u_a/u_macro/clk0  9.425

    0.682    1.749 ^ delaybuf_258_clk/X (sky130_fd_sc_hd__clkbuf_16)
    ...      (fifteen more delay buffers)
    0.210    5.314 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

With ``-no_insertion_delay`` the builder left the gates on a chain of
``buf_16`` that ``repair_clock_nets`` laid along the middle channel (mean
5.73 ns, worst 8.91 ns). Neither is near the 6.0 ns cap.

Registers alone
---------------

``flow/xbar_top/clock_split.tcl`` takes the macro, slice and gate clock pins
off the net first, so that the builder sees the 795 registers alone. Its root
then stood in the middle of the die, fed by the port's own driver over
1.5 mm (root output at 2.0 ns), and the registers arrived between 3 and
4.5 ns.

Balanced lines
--------------

``flow/xbar_top/clock.tcl`` puts a buffer at the port, hangs the gates one
level above the leaves, gives every macro and slice pin a line of its own
and adds delay stages in front of what arrives early. Three trials decided
its settings:

.. list-table::
   :header-rows: 1

   * - trial
     - target (ns)
     - cause found in the paths
   * - repeaters every 500 um, one feed buffer for all lines
     - 6.90
     - the feed buffer drove 20 lines (slew 0.48 ns); every ``clkbuf_16``
       stage took 0.35 to 0.45 ns whatever its wire
   * - gates on the nets above the leaves without a limit
     - 6.96
     - 31 loads on one such net, slew 0.91 ns
   * - one buffer a line at the port, repeaters every 1,500 um, six gates at
       most a net
     - 5.80
     - set by the slices: pin 2.44 to 2.49 ns plus 3.29 ns inside

In the last trial the mean of the top's registers was 5.67 ns, the sixteen
macro pins lay between 5.64 and 5.80 ns, and the slices' pins between 2.44
and 2.49 ns, which agrees with the 2.5 ns that the slice's SDC assumes at the
slow corner. With the slice's own spread of 3.13 to 3.45 ns its latest
registers come to about 5.94 ns, close to the cap.

Open after these trials: the fast corner, the registers' own spread and the
flat figures on extracted parasitics, which ``make clock-report`` measures on
the routed levels.
