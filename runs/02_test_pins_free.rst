Test pins free in the flow
==========================

The flow's constraints now leave ``test_mode`` free as well as ``scan_en``
and the scan inputs, each bounded at 8 ns like an asynchronous input, and cut
the root mux select from the clock tree. The signoff modes still hold both
pins by case analysis. Shift mode times ``rst_n`` against the scan clock with
the scan pins' 10 ns budget, because the synchronizers are bypassed in test
mode and the tester drives the reset.

Results
-------

Placement at the slow corner with ideal clocks, before any setup or hold
repair (the flow repairs timing after the clock tree):

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - ``test_mode`` slew at the clock gates
     - 16.8 ns
     - within limits
   * - shift, worst setup slack
     - -4.382 ns
     - -1.112 ns
   * - shift, TNS
     - -1863.2 ns
     - -1.423 ns
   * - func, worst slack of register and macro paths
     - 1.352 ns
     - 1.502 ns
   * - func, worst slack of the column outputs
     - -1.575 ns
     - -2.236 ns
   * - hold, slow and fast
     - -0.401 and -0.169 ns
     - -0.407 and -0.169 ns
   * - standard cells (without buffers)
     - 17,727 (14,967)
     - 17,796 (14,967)
   * - utilization
     - 31.6%
     - 31.6%

In func, every register and macro path meets the clock with 1.5 ns to spare.
The worst core path is in the line writer's SEC-DED encoder,
``u_line_wr.slot_q[1]`` to ``u_line_wr.wb_data[89]``, 14 stages and
5.87 ns::

    Startpoint: u_line_wr.slot_q[1]$_DFFE_PN0P_
    Endpoint: u_line_wr.wb_data[89]$_DFFE_PN0P_
       1.631   slack (MET)

The negative func figure belongs to the column outputs only, which are timed
against the forwarded clock at its pin. That clock is ideal until the tree is
built, while the data path already carries the 30 mA pad into 10 pF
(4.4 ns), so the figure is not a real miss.

Open points
-----------

- In shift, the forwarded clock pins launch on the falling edge of the scan
  clock, so they have half a period less the 10 ns budget (6.7 ns) for the
  toggle flop, the wire and the pad::

      u_col3.u_fwd.clk_out$_DFFE_NN0P_/Q   1.436   18.103
      u_pad_col3_clk/pad                   5.167   24.195
      -1.112   slack (VIOLATED)

  The toggle flops sit far from their pads and drive 0.29 pF unbuffered. The
  flow repairs only func, so shift needs its own repair pass after the tree,
  or the ``u_fwd`` flops placed at their pads.
- The shared tie cells on the macros' byte-mask pins give 1.3 to 1.6 ns of
  slew against the macro's 0.6 ns limit. Groups of 4, or ties placed at the
  pins, are the next change.
- The column pads' outside pins exceed the pad Liberty's slew and
  capacitance limits at 10 pF (2.55 ns and 10 pF), as expected. They are to
  be listed as macro pins in the sign-off configuration.
- Hold is not repaired before the tree, so the hold figures are for
  information only.
- The AVDD and AVSS straps from the analog pads to the receiver macro are not
  drawn yet, and no static IR-drop analysis has been run.
