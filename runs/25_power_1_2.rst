Power analysis of release 1.2
=============================

Release 2.0 is to draw at least 10% less standard-cell power than release 1.2 at full load and in
standby. This record gives the baseline of 1.2, broken down by class, domain and unit, the
activity that the power figures rest on, and the tree trials that sized the first measure. The
measures themselves are in *Rumba-RX implementation plan*, Power.

Rebuild of 1.2
--------------

Commit d646b80 was cloned with an empty build folder and built as the README gives (``make gds``,
``make eco``, ``make finish``, ``make eco-1``, 8 threads, 53 minutes). ``signoff run
signoff/rumba_rx_eco1.toml --only parasitics`` at that commit extracted the three corners, and
``make release-check CHECK_RELEASE=1.2`` on this checkout compared the views with the 1.2 hand-off::

    the build equals release 1.2: netlist and SPEF at 3 corners

The final database is byte for byte the one of the run of record at d3a771f (sha256 54b77356...).
With the 1.1 manifest the same check fails, as it must. Every figure below is of this database.

Power check
-----------

``make power POWER_STAGE=6_final`` on the rebuilt database, with the testbench's SRAM model, gave
the figures of the run of record, which had the kit's SRAM model. The dumps and activity tables
of the two models are equal, because neither run writes a flipped bit. The new TRAIN-only
stretch starts where lane 0's framed symbol turns from IDLE to TRAIN and ends with the window::

    standby 4.089 mW of full load 26.220 mW: 15.6% (limit 18%)
    standby on TRAIN only 4.067 mW of full load 26.220 mW: 15.5% (limit 18%)

The stretch runs from 164.6 to 203.3 us and saves 22 uW against the whole window, mostly in the
pixel path's registers. The figures of the TRAIN-only stretch are made by
``scripts/power/standby_check.py``; the breakdown below by ``scripts/power/breakdown.py`` (``make
power-breakdown``), whose totals equal the power check's to 0.0001%.

Breakdown
---------

The class table is in the plan. By clock domain at full load, in mW:

.. csv-table::
   :header: domain, tree, registers, logic, total

   ``clk_core``, 1.87, 1.60, 0.36, 3.82
   ``clk_lane1`` to ``clk_lane3``, 1.17 to 1.29, 1.50, 0.31 to 0.39, 3.00 to 3.10
   ``clk_pix``, 1.51, 1.12, 0.20, 2.82
   ``clk_wr``, 0.88, 0.70, 0.70, 2.27
   ``clk_colw0`` to ``clk_colw3``, 0.75 to 1.03, 0.10, 0.04 to 0.09, 0.91 to 1.21
   ``clk_port``, 1.97, 0.99, 0.61, 3.57

The column branches spend nine tenths of their power in the tree, on 210 registers and two SRAM
clocks each. The 20 largest instances at full load and in standby are all ``sg13g2_buf_16`` clock
buffers, led by ``clkbuf_1_1_0_clk_wr_regs`` (81 uW) and in standby by the ``clk_core`` trunk
buffers between the die centre and the branch gates (``clkbuf_1_1_0_clk_core``, 65 uW). The
deepest ``clk_port`` register sits 16 buffer levels below ``u_afe/clk_out``, behind a delay buffer
after the port gate and a chain of nine tree levels. 1,361 of the clock cells are ``buf_16``, 6
are ``buf_8``, and the tree builder's 149 dummy loads take 0.13 mW.

Activity
--------

The dumps of the two runs were read flop by flop with a script outside the repository, which
agreed with the power check's toggle counts on all 23,304 nets.

- The ten branch gates pass every edge at full load (the port gate every second one) and none in
  standby. The 200 register gates pass 2.5% (CDR lock counters) to 19% (packet decoder) of their
  edges, and the registers they clock take new data on 85 to 91% of the passed edges.
- 946 registers sit on ungated clocks. The window sums of the four CDRs (``partial_q``, 84
  registers each) take new data on 13.6% of their edges and spend about 0.38 mW each on idle
  edges at full load. Lane 0's window logic draws 0.53 mW in standby. The sums are running totals
  with no enable.
- The SRAM write ports are enabled on 9.0% of their edges (960 writes) and the read ports on 18.0%
  of theirs (960 reads). The buffers that drive only SRAM clock pins take 0.79 mW at full load.
- In standby, 42 stopped registers have a toggling scan input from an always-on register ahead of
  them in the chain, 34 uW with 38 uW of buffers on those links.
- OpenSTA gives the SRAMs 1.18 mW at full load. The counted accesses at the Liberty's energies
  (42.3 pJ a write, 36.0 pJ a read) give 6.8 mW. OpenSTA treats the memory enable and the write or
  read enable as independent pins, though one net drives both, and a one-SRAM run with separate
  enable nets gave the same figure, which confirms the cause.

Tree trials
-----------

The clock tree step (``make do-cts`` of the flow, 3 or 4 threads, about a minute) was run on one
placed database of the 2.0 RTL before the SRAM gates, with the settings below. The clock power is
OpenSTA's clock group at the typical corner with placement parasitics and every gate open, a
working figure for comparing trees. Insertion is the latest sink at slow from ``u_afe/clk_out``
(``make clock-tree CLOCK_SPEF=placement``): ``clk_core`` flops, ``clk_core`` SRAMs, ``clk_port``
flops, ``clk_port`` SRAMs and the macro-interface registers. The first reading of insertion
estimated the parasitics before the clocks were propagated and so left every clock net without
wire (design review P-1); the figures below are read again with the wires.

.. csv-table::
   :header: trial, tree, clock mW, insertion (ns), hold endpoints, hold buffers

   t0, "1.2: no buffer list", 8.95, "3.01, 2.94, 3.45, 3.42, 2.38", "1,318", 89
   t1, "buf_4 and buf_8, root buffer buf_16", 8.09, "3.27, 3.26, 3.72, 3.71, 2.47", "1,353", 92
   t3, "as t1, no dummy loads", 8.01, "3.16, 3.21, 3.70, 3.69, 2.46", "1,337", 99
   t5, "buf_4 and buf_8, root buffer buf_8, no dummy loads", 5.71, "3.29, 3.30, 3.67, 3.60, 2.35", "1,338", 89
   t7, "as t5 with root buffer buf_4", 4.43, "3.56, 3.71, 3.86, 3.74, 2.59", "1,778", 72
   t8, "as t5 with dummy loads", 5.77, "3.34, 3.26, 3.68, 3.62, 2.35", "1,363", 76
   u5, "t0, then sized at 5 times the input", 6.31, "3.21, 3.08, 3.42, 3.47, 2.44", "1,318", 951
   u6, "t0, then sized at 6 times", 5.95, "3.21, 3.02, 3.46, 3.48, 2.36", "1,462", 8
   u8, "t0, then sized at 8 times (kept)", 5.25, "3.13, 3.06, 3.47, 3.46, 2.36", "1,377", 51
   u8n, "as u8, no dummy loads", 5.07, "3.13, 3.17, 3.47, 3.44, 2.36", "1,350", 49
   u12, "t0, then sized at 12 times", 4.61, "3.24, 3.17, 3.93, 3.61, 2.41", "1,377", 77
   u16, "t0, then sized at 16 times", 4.36, "3.18, 3.31, 4.06, 3.64, 2.46", "1,696", 20

The tree builder puts its root buffer at the root of every clock net's tree, 941 cells in t1, so a
buffer list alone changed only the 263 cluster buffers. A smaller root buffer puts the smaller
size on the long upper levels too, and the far sinks come 0.2 to 0.4 ns later. Sizing the 1.2 tree
afterwards, each buffer to the smallest size whose input is at least an eighth of its load, keeps
``buf_16`` on the long wires, saves 41% and moves the latest sink by 0.03 ns; u8 was taken and v1
confirmed it as written into ``flow/post_cts.tcl``. At 12 and 16 times the port flops come 0.5 to
0.6 ns later, and at 5 times hold repair drew 951 buffers. Placement figures and routed ones
differ by up to 0.25 ns either way (t0 against the routed 1.2).

A flow run to the final database with the t5 settings and the SRAM gates is described in the run
record of 2.0.

Not done
--------

The SRAM figures stay estimates on the kit's Liberty. The window sums were not restructured, and
no trial moved the root or the branch gates.
