Clean-checkout run at 75284c6
=============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 75284c6, with nothing
changed during the run: the flow to GDS, the ECO stage, seal ring and fill, then ``signoff run``
and the own checks side by side, and ``make handoff``. It took 89 minutes in all.

Sign-off
--------

The verdict line::

    SIGNOFF FAIL rumba_rx (not signed off): 25 passed; failed: clocks; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The one failed item is the pending row for port skew in shift, which the run no longer needed::

    fail pending/port_skew/shift/slow_1p08V_125C/clk_scan: nothing fails under the pending row
         rumba_rx:clocks:port_skew/shift/slow_1p08V_125C/clk_scan: remove the row

The port skew items themselves pass in both modes at every corner::

    port_skew/shift/slow_1p08V_125C/clk_scan  0.57784 ns (at most 0.99999), u_col1.data[0]$_DFF_PN0_/CLK at 3.852, mean 3.274; 0 of 45 port registers over
    port_skew/shift/typ_1p20V_25C/clk_scan    0.36903 ns
    port_skew/shift/fast_1p32V_m40C/clk_scan  0.26765 ns
    port_skew/func/slow_1p08V_125C/clk_port   0.12076 ns (at most 0.5)

Against 1.0912 ns in the run at c995acb, the falling-edge taps of 9427056 bring the shift skew to
0.58 ns, inside the 0.8 ns aimed at. The farthest port register is now a data flop, no longer a
forwarded-clock toggle flop. The row was removed from ``signoff/pending`` after this run; the
verdict of a run with the same flow inputs is then SIGNOFF OPEN on the four ``tool:`` rows, which
a clean-checkout run of that commit has still to show. ``signoff run --only clocks`` at that
commit on this run's final database gave ``PASS  clocks  10 of 10 items passed``.

DRC passed (3 of 3, 2812 s), LVS 26 of 26, slack 36 of 36 (worst setup +0.305 ns, worst hold
+0.028 ns), electrical 19 of 19, antenna 1 of 1, mutants 2 of 2, record 15 of 15. gatesim,
power, ir and routing ``top_layer`` stopped as in the run at c995acb, on the same lines, quoted
in ``signoff/pending``.

First path of each sign-off report (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. csv-table::
   :header: mode, corner, check, slack (ns), startpoint, endpoint

   func, slow, setup, 2.052, ``u_col3.u_fwd.release_q``, ``u_col3.u_fwd.clk_out``
   func, slow, hold, 0.411, ``u_clk_rst.lane_run_q[3]``, ``u_cdr3.picks[2]``
   func, fast, setup, 3.240, ``u_col3.u_fwd.release_q``, ``u_col3.u_fwd.clk_out``
   func, fast, hold, 0.094, ``u_clk_rst.lane_run_q[3]``, ``u_cdr3.picks[2]``
   shift, slow, setup, 1.254, ``u_clk_mon.fault``, ``fault``
   shift, slow, hold, 0.121, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem``
   shift, fast, setup, 5.219, ``u_clk_mon.fault``, ``fault``
   shift, fast, hold, 0.028, ``u_col0.line_done``, ``u_col1.cfg_q``

The func reports list the forwarded-clock group first; the worst func setup figure of the run
(+0.305 ns) is the command's own ``setup_slack_ns``. Hold at fast is again on the scan data
input where the chain passes from port 0 to port 1.

Own checks
----------

.. csv-table::
   :header: check, result

   ``reset-x-final``, pass
   ``phase-loop-final``, "pass, 2 cycles on every lane (limit 4)"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops"
   ``macro-timing``, "pass: sample bus setup +5.77 ns and hold +0.38 ns, lane_en and trim setup +1.23 ns and hold +0.94 ns (worst of slow and fast)"
   ``check-floorplan``, "pass, die 3,100 x 3,100 um, utilization 33.6%"
   ``check-layers``, "pass, no signal or clock wire above Metal5"
   ``clock-tree``, "fail at slow, pass at fast"
   ``power``, "pass, standby 4.042 mW of 26.125 mW, 15.5% (limit 18%)"
   ``ir``, "pass, 0.36% on VDD and 0.31% on VSS (limit 3%)"
   ``gatesim-final``, "pass, 6 of 6 runs on the routed netlist"
   ``antenna-strict``, "fail, one SRAM input at 222.1"

Clock insertion at slow with the routed SPEF::

    clock     sinks         count     min    mean     max    skew  latest sink
    clk_core  flops          3669   1.191   2.388   3.276   2.085  u_col1.write_data_q[18]$_DFFE_PN0P_/CLK
    clk_core  SRAMs             8   2.530   2.921   3.299   0.769  u_col1.u_bank0.u_mem/A_CLK
    clk_core  macro interface     87   1.198   1.934   2.182   0.984  u_cdr3.capture_q[15]$_DFF_PN0_/CLK
    clk_port  flops           733   2.588   2.912   3.247   0.660  u_col1.idle$_DFFE_PN1P_/CLK
    clk_port  SRAMs             8   2.691   2.887   3.121   0.429  u_col3.u_bank1.u_mem/B_CLK

The strict antenna deck::

    FAIL  Ant.b_Metal2 at (791.53,2278.68): sum_m1_m2 222.1 against 200, at most 220 may stand
    antenna_strict: 12 failures

All 12 markers are the same gate, the SRAM ``u_col0.u_bank1.u_mem`` input ``A_ADDR[3]``, counted
once for each layer and for two shapes of the pin. The trim-net gate of the run at c995acb (289.9)
is gone with the diodes on the receiver's input nets. The SRAM input keeps the same ratio as
before: the run-time SRAM view with the gate area on every layer did not make the flow's antenna
repair act on it, and the cause is not yet found.

Hand-off
--------

``make handoff`` collected the 11 views with their manifest.

Not done
--------

A clean-checkout run of the commit that removes the port skew row, and the strict antenna deck's
last SRAM input. The README's figures stay those of the run at c995acb where this record gives
no newer one.
