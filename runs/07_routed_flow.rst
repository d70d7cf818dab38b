Flow of record through routing
==============================

The flow with the route trial's fixes was run once from a clean build folder through synthesis,
placement, clock tree, repair, global and detailed routing and the final report
(``make gds BUILD=build/route1 NUM_CORES=8``, 46 minutes), on the RTL at a 42 UI window. The
figures below are the flow's own reports, with both corners in one session and placement or
routing parasitics. Sign-off was not run on this database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold
     - overflow
     - router DRC
   * - clock tree and repair
     - -4.43 / -1624.6 (flow report after repair)
     - 1,107 hold buffers added
     -
     -
   * - global route and repair
     - -0.30 / -1.90
     - -0.581 ns (``u_col2.data[2]``)
     - 0 (5.1% of resources)
     -
   * - detailed route, final report
     - -0.11 / -0.11
     - 23 endpoints miss
     -
     - 0

The pre-CTS step, the forwarded-clock latencies after the tree, the port terminals on the bond
pads, the tie and fan-out net names and the fill cells all worked as in the trial: the tree built
without a crash, global route had no overflow, detailed route ended with no violation and no
antenna violation. The design holds 22,476 standard cells after routing (fill excluded), close to
the 21,000 that the corrected plan estimates. The flow's own static drop figure, with its default
activity, is 1.29%.

Every report's worst path is the port reset into the forwarded-clock toggle flops::

    Startpoint: u_clk_rst.u_sync_port.stage2_q$_DFF_PN0_
    Endpoint: u_col2.u_fwd.clk_out$_DFFE_NN0P_
    worst slack max -0.11

The toggle flops are clocked on the falling edge and were fixed at their pads in the run *Column
outputs at their pads*, so the reset's recovery check has half a core period across the chip. It
read -4.43 ns after the tree and was buffered to -0.11 ns by the routing repairs. A reset stage
that releases the toggle flops on the falling edge close to the pads would give it a full period,
which is an RTL change for the next pass. The 23 hold misses were not analysed, and neither the
shift mode nor the GDS has been checked.
