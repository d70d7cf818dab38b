Clean-checkout run at 93aa798
=============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 93aa798, with nothing
changed during the run: the flow to GDS, the ECO stage, seal ring and fill, then ``signoff run``
and the own checks side by side, and ``make handoff``. Its flow inputs are those of 7657b17 (the
diodes beside the SRAM inputs), and the gate-level runs on the routed netlist have 3,600 s each.
It was to be the run of record of release 1.0, but it was stopped before its DRC ended, and the
run at 71e2453, with the same flow inputs, took its place (*Run of record at 71e2453*). It had run for more than 150 minutes when it was stopped, and its first 45 minutes shared the
machine with the sign-off of the run at 7657b17.

The flow repeats exactly: the final netlist is the same file as in the run at 7657b17 (at 6
threads), and every timing report below reads the same to the last digit.

Sign-off
--------

The verdict line::

    (none: the run was stopped while DRC was still running)

Every check except DRC, goals and record had finished. Passed: lock, design, size, structure,
equiv, placement, bench, antenna, crossings, coverage, parasitics, electrical, slack (36 of 36),
corners, constrained, exceptions, clocks (10 of 10), sdc, grid, macros, LVS (26 of 26), mutants
and rtl. Open on the four ``tool:`` rows, on the same lines as before: gatesim, power, ir and
routing ``top_layer``. Two of the DRC decks were still running after 60 minutes on a machine
shared with another run's sign-off. The run at 7657b17, whose final netlist and timing reports are
the same, passed DRC 3 of 3 and record 15 of 15; that does not stand in for this run's DRC.

First path of each sign-off report (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. csv-table::
   :header: mode, corner, check, slack (ns), startpoint, endpoint

   func, slow, setup, 2.220, ``u_col3.u_fwd.release_q``, ``u_col3.u_fwd.clk_out``
   func, slow, hold, 0.438, ``u_clk_rst.lane_run_q[3]``, ``u_cdr3.picks[2]``
   func, fast, setup, 3.288, ``u_col3.u_fwd.release_q``, ``u_col3.u_fwd.clk_out``
   func, fast, hold, 0.103, ``u_clk_rst.lane_run_q[3]``, ``u_cdr3.picks[2]``
   shift, slow, setup, 1.254, ``u_clk_mon.fault``, ``fault``
   shift, slow, hold, 0.064, ``u_col3.write_data_q[27]``, ``u_col3.u_bank1.u_mem``
   shift, fast, setup, 5.219, ``u_clk_mon.fault``, ``fault``
   shift, fast, hold, 0.013, ``u_col0.line_done``, ``u_col1.cfg_q``

The func reports list the forwarded-clock group first. The command's worst figures are setup
+0.612 ns (func, slow) and hold +0.013 ns (func and shift, fast), the latter on the scan data input
where the chain passes from port 0 to port 1. Column pins: worst setup +2.684 ns
(``col2_data[0]``, slow), worst hold +3.753 ns (``col_load``, slow) and +3.781 ns (fast). Port skew
is 0.594 ns for ``clk_scan`` in shift at slow and 0.107 ns for ``clk_port`` in func.

Own checks
----------

.. csv-table::
   :header: check, result

   ``reset-x-final``, "pass, core reset released 4,349 ns after ``rst_n``"
   ``phase-loop-final``, "pass, 2 cycles on every lane (limit 4)"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops"
   ``macro-timing``, "pass: sample bus setup +5.78 ns and hold +0.37 ns, lane_en and trim setup +1.14 ns and hold +0.96 ns (worst of slow and fast)"
   ``check-floorplan``, "pass, die 3,100 x 3,100 um, utilization 33.6%"
   ``check-layers``, "pass, no signal or clock wire above Metal5"
   ``clock-tree``, "fail at slow, pass at fast"
   ``power``, "pass, standby 4.052 mW of 26.167 mW, 15.5% (limit 18%)"
   ``ir``, "pass, 0.36% on VDD and 0.31% on VSS (limit 3%)"
   ``gatesim-final``, "pass, 6 of 6 runs on the routed netlist (resets 1,106 s and standby 964 s, over the old 900 s limit)"
   ``antenna-strict``, "fail, one SRAM input at 222.7 (220 may stand)"

Clock insertion at slow with the routed SPEF::

    clock     sinks         count     min    mean     max    skew  latest sink
    clk_core  flops          3669   1.201   2.412   3.356   2.155  u_col1.write_data_q[20]$_DFFE_PN0P_/CLK
    clk_core  SRAMs             8   2.582   2.958   3.367   0.786  u_col1.u_bank0.u_mem/A_CLK
    clk_core  macro interface     87   1.210   1.949   2.207   0.997  u_cfg_regs.trim[11]$_DFFE_PN0P_/CLK
    clk_port  flops           733   2.646   2.970   3.314   0.669  u_col1.idle$_DFFE_PN1P_/CLK
    clk_port  SRAMs             8   2.759   2.968   3.169   0.410  u_col3.u_bank1.u_mem/B_CLK

Insertion is 0.05 to 0.1 ns later than in the run at 723ac9a, where the tree reached 3.276 ns
without the SRAM-input diodes. The row in ``signoff/pending`` stands with its four attempts.

The strict antenna deck::

    FAIL  Ant.b_Metal2 at (791.53,2504.745): sum_m1_m2 222.7 against 200, at most 220 may stand
    antenna_strict: 12 failures

All 12 markers are the ``A_ADDR[3]`` input of ``u_col0.u_bank0.u_mem``, as in the run at 7657b17,
whose record gives the cause. The row in ``signoff/pending`` stands with its three attempts.

Power at the typical corner from the testbench's activity on the routed netlist:

.. csv-table::
   :header: part, full load (mW), standby (mW)

   always-on standard cells, 4.143, 3.917
   gated standard cells, 22.024, 0.135
   standard cells in all, 26.167, 4.052
   SRAMs (kit's Liberty), 1.181, 0.003

The receiver macro's own supplies are in neither figure.

Hand-off
--------

``make handoff`` runs after the sign-off and did not run, since the run was stopped first.
