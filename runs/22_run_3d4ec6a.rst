Run of record at 3d4ec6a (release 1.1)
=======================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 3d4ec6a, with nothing
changed during the run and no other run on the machine: the flow to GDS, the ECO stage, seal ring
and fill, then ``signoff run`` and the own checks side by side, ``make handoff``, ``make
worst-paths`` and ``make hold-buffers``. It is the run of record of release 1.1. It took 198
minutes, 102 of them in DRC.

Commit 3d4ec6a holds the fixes found in the run at 5a0803f (*Run at 5a0803f (spare cells)*):
the renewed ``runs/signoff.csv`` (70acbba) and the scan shift and clock tree checks with the spare
flops counted apart (b95f207, 291e826). Its flow inputs are those of 5a0803f, and the flow
repeats exactly: the routed database (``base/6_final.odb``), the final database after the ECO
stage (``eco/6_final.odb``) and the final netlist are the same files as in the run at 5a0803f.
A run of 291e826 started before this one was stopped in DRC and gave no verdict; its databases
were also the same files.

Sign-off
--------

The verdict line::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, equiv, crossings, antenna, bench, placement, coverage,
parasitics, electrical, slack (36 of 36), corners, macros, constrained, clocks (10 of 10),
exceptions, sdc, grid, LVS (26 of 26, 2,387 s), mutants, rtl, DRC (3 of 3, 6,110 s), goals and
record (15 of 15). The open checks are the four rows that were open in 1.0, each a fault of the
command that fails on the same line as before and is quoted in ``signoff/pending``: gatesim and
power (the command's model of the analog pad does not build), ir (needs the power figure) and
routing ``top_layer`` (the bond pads' TopMetal2 counted as routing). DRC's note::

    PASS  drc          3 of 3 items passed, 6110 s
            note: not counted: 1345 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

``make signoff`` ended with exit code 2 because one own check, ``clock-tree``, failed on the
insertion limit (see Own checks); every step after it (``make handoff``, ``make worst-paths``,
``make hold-buffers``) ran.

The command's figures line::

    figures: bench_line_cycles=2666 synth_cells=16820 die_area_um2=9.61e+06 core_area_um2=5.7094e+06 cell_area_um2=5.3267e+05 wire_length_um=1.6003e+06 period_ns=33.333 setup_slack_ns=0.64659 hold_slack_ns=0.001538 timed_endpoints=23641 exceptions=18 excepted_endpoints=250 max_delays_ns=8

Against release 1.0
-------------------

Slack is sign-off's, with extracted parasitics and 5% OCV. Power is ``make power`` at the typical
corner, and drop is ``make ir``.

.. csv-table::
   :header: figure, 1.0 (71e2453), 1.1 (3d4ec6a), change

   "setup slack, func, slow (ns)", +0.612, +0.647, +0.034
   "hold slack, func, slow (ns)", +0.064, +0.077, +0.013
   "setup slack, func, typ (ns)", +2.409, +2.419, +0.010
   "hold slack, func, typ (ns)", +0.068, +0.066, -0.002
   "setup slack, func, fast (ns)", +2.964, +2.933, -0.031
   "hold slack, func, fast (ns)", +0.013, +0.002, -0.011
   "setup slack, shift, slow (ns)", +1.254, +1.261, +0.007
   "hold slack, shift, slow (ns)", +0.064, +0.077, +0.013
   "setup slack, shift, typ (ns)", +3.884, +3.887, +0.003
   "hold slack, shift, typ (ns)", +0.068, +0.066, -0.002
   "setup slack, shift, fast (ns)", +5.219, +5.219, 0.000
   "hold slack, shift, fast (ns)", +0.013, +0.002, -0.011
   "port skew, ``clk_scan`` in shift at slow (ns)", 0.594, 0.537, -0.057
   standby of full load (%), 15.5, 15.6, +0.1
   "standby, full load (mW)", "4.052, 26.167", "4.073, 26.180",
   IR drop VDD / VSS (%), 0.36 / 0.31, 0.35 / 0.32,
   "clock insertion at slow, worst sink (ns)", 3.37, 3.41, +0.04
   placed cells (limit 42,000), "22,957", "24,468", "+1,511"
   cell area (um2), "512,677", "532,673", "+19,997"
   utilization (%), 33.64, 33.99, +0.35
   wire length (um), "1,583,933", "1,600,333", "+16,399"
   DRC and LVS, "pass, pass", "pass, pass",

Setup at fast (-0.031 ns) and hold at typ (-0.002 ns) moved a little with the re-placed cells
and the rebuilt tree, far from their limits. Three figures moved the wrong way by more, each with
the cause found in the run at 5a0803f, whose database this run repeats:

- Hold at fast fell from +0.013 to +0.002 ns, on the same path as in 1.0: the scan data input of
  ``u_col1.cfg_q`` from ``u_col0.line_done``, a link between two chains with no hold cell. Its
  capture flop hangs from ``eco_clkbuf_19091``, a buffer that the ECO stage adds for clock-pin
  slew, and the rebuilt tree puts the capture clock pin at 1.494 ns against 1.207 ns at launch.
  The ECO's hold margin of 0.05 ns, met before its final routing, is not met after it. The path
  still meets hold with the 50 ps uncertainty in it.
- Standby rose by 21 uW (15.5 to 15.6% of full load). The clock tree of ``clk_core``, built again
  over the re-placed cells, gives 17 uW of it (1.838 to 1.855 mW); the spares' own leakage is
  0.25 uW, and the power check puts their cells at 0.000 mW.
- One ``clk_core`` SRAM clock pin reaches 3.407 ns at slow (3.367 ns in 1.0), in the insertion
  row that was already open in 1.0; the ``clk_port`` flops above 3 ns fell from 355 to 3.

Placed cells, cell area and wire length grow by the spares, as planned: 1,512 spare cells in 54
groups (20,200 um2, 3.9% of the cell area of 1.0).

Own checks
----------

.. csv-table::
   :header: check, result

   ``reset-x-final``, pass
   ``phase-loop-final``, "pass, 2 cycles on every lane"
   ``scan-shift``, "pass, chains of 1,485, 1,485 and 1,486 flops (as in 1.0), 6,072 cycles"
   ``macro-timing``, pass at slow and fast
   ``check-floorplan``, "pass, every spare rule included, farthest register 281 um from a group"
   ``check-layers``, pass
   ``clock-tree``, "fail at slow on the insertion limit, pass at fast: ``clk_core`` flops 1.151 to 3.337 ns (208 of 3,669 above 3 ns), SRAMs to 3.407 ns; ``clk_port`` flops 2.755 to 3.205 ns (3 of 733 above), SRAMs to 3.012 ns (2 of 8 above)"
   ``power``, "pass, 15.6%"
   ``ir``, "pass, 0.35% and 0.32%"
   ``gatesim-final``, "pass, 6 of 6 runs in 2,316 s"
   ``antenna-strict``, pass with no marker
   ``spares``, "1,512 spares in 54 groups, every one placed and dont_touch"

The spare groups by region: receiver 10, pixel path 11, port 0 6, port 1 6, port 2 7, port 3 9,
configuration 3, clock and reset 2. The cells by master: ``sg13g2_nand2_1``, ``nor2_1`` and
``inv_1`` 216 each, ``a21oi_1``, ``mux2_1``, ``xor2_1``, ``buf_4`` and ``sdfrbp_1`` 108 each, and
``tielo`` 324.

An excerpt of the spare table (``make spares``, 1,512 rows)::

    instance,cell,x_um,y_um,group,nearest_region,register_distance_um,status,dont_touch
    spare_clock_0_aoi0,sg13g2_a21oi_1,1524.00,1077.30,clock_0,clock,5.2,PLACED,1
    spare_clock_0_aoi1,sg13g2_a21oi_1,1523.04,1069.74,clock_0,clock,11.8,PLACED,1
    spare_col0_0_flop0,sg13g2_sdfrbp_1,888.00,2388.96,col0_0,col0,14.8,PLACED,1
    spare_receiver_0_buf0,sg13g2_buf_4,997.92,653.94,receiver_0,receiver,3.8,PLACED,1

Worst paths
-----------

``make worst-paths`` on this run's final database and sign-off parasitics; the eight reports, with
every cell, every net delay and the clock arrival at both ends, are in
``runs/worst_paths_3d4ec6a.txt``. Their slacks equal the sign-off figures.

.. csv-table::
   :header: mode, corner, check, slack (ns), startpoint, endpoint

   func, slow, setup, +0.647, ``u_col2.queue_q[35]`` (``clk_core``), ``u_col2.data[5]`` (``clk_port``)
   func, slow, hold, +0.077, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem/A_DIN[26]``
   func, fast, setup, +2.933, ``u_col2.clock_run_q``, ``u_col2.u_fwd.clk_out`` (falling edge)
   func, fast, hold, +0.002, ``u_col0.line_done``, ``u_col1.cfg_q/SCD``
   shift, slow, setup, +1.261, ``u_clk_mon.fault``, port ``fault`` (maximum delay 8 ns)
   shift, slow, hold, +0.077, ``u_col3.write_data_q[26]``, ``u_col3.u_bank1.u_mem/A_DIN[26]``
   shift, fast, setup, +5.219, ``u_clk_mon.fault``, port ``fault``
   shift, fast, hold, +0.002, ``u_col0.line_done``, ``u_col1.cfg_q/SCD``

The worst setup path is launched on ``clk_core`` behind ``u_gate_col2`` and captured on
``clk_port`` behind ``u_gate_port``, as in 1.0 (where it was port 1), with seven hold cells on it.
The worst hold path at fast is the chain link described above.

Hold cells
----------

``make hold-buffers`` on this run's final database, at fast:

.. csv-table::
   :header: inserted by, cells, area (um2), masters

   flow (tree and global route stages), "1,714", "27,909", "``sg13g2_dlygate4sd3_1`` 1,704, ``buf_1`` 7, ``buf_2`` 2, ``buf_4`` 1"
   ECO stage, 78, "1,274", ``sg13g2_dlygate4sd3_1`` 78
   in all, "1,792", "29,183", 5.5% of the cell area

Against 1.0 (1,711 and 96 cells, 29,452 um2) the count is 15 lower. The largest groups again sit
in the ports' channels: 141 in the 200 um square at (1800, 2000) um (port 3), 124 at (1600,
2000) (port 1), 121 at (1800, 1200) (port 2) and 95 at (2000, 1200) (port 2).

As in 1.0, most of them balance branches that the tree builder left unequal: 1,326 of the
1,789 timed cells sit on paths from one branch to another, with a median capture-minus-launch
difference of 0.239 ns, against 0.170 ns within one branch. The port branch
``u_gate_port`` captures 863 of them, mostly from the column branches.

Hand-off
--------

``make handoff`` wrote the views into ``build/handoff`` with their sizes and SHA-256 sums in
``manifest.tsv``:

.. csv-table::
   :header: view, bytes, SHA-256 (first 16 digits)

   ``rumba_rx.gds``, "150,179,856", 389ed4dc88cfeda5
   ``rumba_rx.v``, "3,173,847", 1412d84d266d2eb2
   ``rumba_rx.lef``, "30,406", 55e1114b741771ee
   ``rumba_rx_slow.lib``, "21,184", f4f85ca4ecdf03d2
   ``rumba_rx_typ.lib``, "21,174", 9ca97ee29ff958e7
   ``rumba_rx_fast.lib``, "21,175", e1f393da918d9fc0
   ``rumba_rx_slow_1p08V_125C.spef``, "30,100,779", 74789ec097304ee9
   ``rumba_rx_typ_1p20V_25C.spef``, "30,100,776", a898ea97797779ac
   ``rumba_rx_fast_1p32V_m40C.spef``, "30,100,779", b3555de154e29794
   ``rumba_rx_func.sdc``, "4,730", 72e8881a7d405494
   ``rumba_rx_shift.sdc``, "4,206", c16bd0c54a88c97f

Against the views of the run at 5a0803f, made from the same database by the same scripts, the
netlist, the LEF, the typical Liberty, the three SPEF files and the two SDC files have the same
checksums. The slow and fast Liberty files differ only in the arcs of the forwarded clock pins
``col<k>_clk`` (all four at slow, ``col0_clk`` at fast), which *Rumba-RX integration notes*
already marks as unfit for board timing. The GDS files differ byte for byte, and ``strmxor`` of
KLayout over every layer of the two reported no difference.

``signoff run --only lock,design,size,bench,placement,routing,parasitics,slack,exceptions,constrained,record
--record`` on this run's database wrote ``runs/signoff.csv`` again with the same content as the
file renewed from the run at 5a0803f.

Open rows
---------

``signoff/pending`` names this run in each row: the four ``tool:`` rows of 1.0 (gatesim, power,
ir, routing ``top_layer``), each failing on the same line as before, ``clock_tree`` (insertion
above 3 ns at slow) and ``antenna_strict``. The strict antenna deck passed in this run with no
marker, as in the run at 5a0803f; since the pass on the one SRAM input of 1.0 comes from a routing
choice and not from a change of the design, the row stays open with its four attempts and the
untried fifth (a tie cell of its own for each tied SRAM input whose gate is on Metal3), which is
not in the flow of 1.1.
