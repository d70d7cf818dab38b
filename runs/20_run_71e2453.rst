Run of record at 71e2453
========================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 71e2453, with nothing
changed during the run and no other run on the machine: the flow to GDS, the ECO stage, seal ring
and fill, then ``signoff run`` and the own checks side by side, and ``make handoff``. Its flow
inputs are those of 93aa798, whose run lost its DRC when it was stopped (*Clean-checkout run at
93aa798*); commits after 93aa798 change only ``README.md``, ``doc/``, ``runs/`` and
``signoff/pending``. It is the run of record of release 1.0. It took 193 minutes, 101 of them in
DRC, whose largest deck ran beside the gate-level runs of the own checks.

The flow repeats exactly: the final netlist is the same file as in the runs at 7657b17 and
93aa798, and every timing report below reads the same to the last digit.

Sign-off
--------

The verdict line::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, equiv, placement, bench, antenna, crossings, coverage,
parasitics, electrical, slack (36 of 36), corners, constrained, exceptions, clocks (10 of 10),
sdc, grid, macros, LVS (26 of 26), DRC (3 of 3, 6,073 s), mutants, rtl, goals and record (15 of
15). Open only on the four ``tool:`` rows, each tried again with ``signoff`` 1.6d and failing on
the same line as before, quoted in ``signoff/pending``: gatesim and power (the command's model of
the analog pad does not build), ir (needs the power figure) and routing ``top_layer`` (the bond
pads' TopMetal2 counted as routing). DRC's note::

    PASS  drc          3 of 3 items passed, 6073 s
            note: not counted: 1345 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The command's figures line::

    figures: bench_line_cycles=2666 synth_cells=16820 die_area_um2=9.61e+06 core_area_um2=5.7094e+06 cell_area_um2=5.1268e+05 wire_length_um=1.5839e+06 period_ns=33.333 setup_slack_ns=0.61233 hold_slack_ns=0.01282 timed_endpoints=23641 exceptions=18 excepted_endpoints=250 max_delays_ns=8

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

The func reports list the forwarded-clock group first. The command's worst figures per mode and
corner:

.. csv-table::
   :header: mode, corner, worst setup (ns), worst hold (ns)

   func, slow, +0.612, +0.064
   func, typical, +2.409, +0.068
   func, fast, +2.964, +0.013
   shift, slow, +1.254, +0.064
   shift, typical, +3.884, +0.068
   shift, fast, +5.219, +0.013

Column pins: worst setup +2.684 ns (``col2_data[0]``, slow) and +3.814 ns (fast), worst hold
+3.753 ns (``col_load``, slow) and +3.781 ns (fast). Port skew is 0.594 ns for ``clk_scan`` in
shift at slow and 0.107 ns for ``clk_port`` in func. Placed cells 22,957 (16,820 synthesized),
cell area 512,677 um2, utilization 33.6%, 1,584 mm of wire.

Own checks
----------

``make final-checks`` ended with ``own checks failed: clock-tree antenna-strict``; both stand in
``signoff/pending`` with their attempts, best figure and cause.

.. csv-table::
   :header: check, result

   ``reset-x-final``, "pass, core reset released 4,349 ns after ``rst_n``, no unknown output or macro control"
   ``phase-loop-final``, "pass, 2 cycles on every lane (limit 4)"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops"
   ``macro-timing``, "pass: sample bus setup +5.78 ns and hold +0.37 ns, lane_en and trim setup +1.14 ns and hold +0.96 ns (worst of slow and fast)"
   ``check-floorplan``, "pass, die 3,100 x 3,100 um, utilization 33.6%"
   ``check-layers``, "pass, no signal or clock wire above Metal5"
   ``clock-tree``, "fail at slow, pass at fast"
   ``power``, "pass, standby 4.052 mW of 26.167 mW, 15.5% (limit 18%)"
   ``ir``, "pass, 0.36% on VDD and 0.31% on VSS (limit 3%)"
   ``gatesim-final``, "pass, 6 of 6 runs on the routed netlist in 2,427 s"
   ``antenna-strict``, "fail, one SRAM input at 222.7 (220 may stand)"

The gate-level runs::

    PASS workload, random start (seed 3): 303us simulated in 684 s, line_cycles 2666
    PASS standby, random start (seed 2): 433us simulated in 1038 s
    PASS resets, random start (seed 1): 554us simulated in 1279 s
    PASS workload, ones start: 303us simulated in 620 s, line_cycles 2666
    PASS port_timing, random start (seed 5): 272us simulated in 387 s
    PASS registers, random start (seed 6): 289us simulated in 630 s
    gatesim: PASS, 6 of 6 runs passed, build 518 s, total 2427 s

Clock insertion at slow with the routed SPEF::

    clock     sinks         count     min    mean     max    skew  latest sink
    clk_core  flops          3669   1.201   2.412   3.356   2.155  u_col1.write_data_q[20]$_DFFE_PN0P_/CLK
    clk_core  clock gates     172   1.011   1.984   2.815   1.804  _24037_/CLK
    clk_core  SRAMs             8   2.582   2.958   3.367   0.786  u_col1.u_bank0.u_mem/A_CLK
    clk_core  macro interface     87   1.210   1.949   2.207   0.997  u_cfg_regs.trim[11]$_DFFE_PN0P_/CLK
    clk_port  flops           733   2.646   2.970   3.314   0.669  u_col1.idle$_DFFE_PN1P_/CLK
    clk_port  SRAMs             8   2.759   2.968   3.169   0.410  u_col3.u_bank1.u_mem/B_CLK

208 of 3,669 ``clk_core`` flops, 2 of its 8 SRAM clock pins and 355 of 733 ``clk_port`` flops
lie above 3 ns; the registers at the receiver macro's pins, which design review DR-13 protects,
reach at most 2.21 ns. The fast corner passes.

The strict antenna deck::

    FAIL  Ant.b_Metal2 at (791.53,2504.745): sum_m1_m2 222.7 against 200, at most 220 may stand
    antenna_strict: 12 failures

All 12 markers are the ``A_ADDR[3]`` input of ``u_col0.u_bank0.u_mem``, as in the runs at
7657b17 and 93aa798; *Clean-checkout run at 7657b17* gives the cause.

Power at the typical corner from the testbench's activity on the routed netlist:

.. csv-table::
   :header: part, full load (mW), standby (mW)

   always-on standard cells, 4.143, 3.917
   gated standard cells, 22.024, 0.135
   standard cells in all, 26.167, 4.052
   SRAMs (kit's Liberty), 1.181, 0.003

The receiver macro's own supplies are in neither figure.

Record
------

``runs/signoff.csv`` is renewed from this run's database with ``signoff run --only
lock,design,size,bench,placement,routing,parasitics,slack,exceptions,constrained,record --record``,
the checks that give its 13 figures; each equals the full run's figures line above. The full run
had passed ``record`` against the figures of the run at c995acb (cell area 509,679 um2, setup
+0.303 ns, hold +0.032 ns), which the renewed file replaces.

Hand-off
--------

``make handoff`` collected the 11 views into ``build/handoff`` with their sizes and SHA-256 sums
in ``manifest.tsv``:

.. csv-table::
   :header: view, bytes, SHA-256 (first 16 digits)

   ``rumba_rx.gds``, "149,289,706", e6a5df1da61a2012
   ``rumba_rx.v``, "3,019,619", 934f9fdf87df3e9d
   ``rumba_rx.lef``, "30,406", 55e1114b741771ee
   ``rumba_rx_slow.lib``, "21,184", 82cf9f29ede747a0
   ``rumba_rx_typ.lib``, "21,174", f18512e207ba1d70
   ``rumba_rx_fast.lib``, "21,175", 186f1789dac35a5f
   ``rumba_rx_slow_1p08V_125C.spef``, "29,454,968", 5950454cd7c29176
   ``rumba_rx_typ_1p20V_25C.spef``, "29,454,965", fbbb63d1e4001719
   ``rumba_rx_fast_1p32V_m40C.spef``, "29,454,968", 36451551d5703119
   ``rumba_rx_func.sdc``, "4,730", 72e8881a7d405494
   ``rumba_rx_shift.sdc``, "4,206", c16bd0c54a88c97f

The chip's timing views are written one corner a session; the fast view's clock-to-output at
``col0_clk`` (2.45 to 3.82 ns over its table) lies below the slow view's (5.49 to 8.39 ns). The
layout picture ``runs/rumba_rx_final.png`` is ``make image`` of this run's final database, the
same image as that of the run at 93aa798.
