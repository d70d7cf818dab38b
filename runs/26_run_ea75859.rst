First 2.0 run at ea75859
========================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` ran in a fresh clone of commit ea75859 with an empty
build folder, 110 minutes from start to end (flow to GDS 33, ECO stage and finish 14, sign-off and
own checks side by side 60). The commit holds cause 9 in the RTL, the power measures P1 to P3 of
*Rumba-RX implementation plan*, Power, with P1 as the sizing of every clock buffer of the 1.2 tree
to the smallest size whose input is at least an eighth of its load, the scan chains by region and
a tie cell of its own for each Metal3-gate SRAM input. The run meets the power targets and fails
``clocks``, so it is not a release::

    SIGNOFF FAIL rumba_rx (not signed off): 24 passed; failed: clocks, record; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The layout picture ``runs/rumba_rx_ea75859_clocks.png`` (``make image-clocks`` on the final
database of this run) draws every clock net in magenta over the cell density, with the spare
groups in orange.

Power
-----

``make power`` and ``make power-breakdown`` on the final database, against the rebuild of 1.2
(*Power analysis of release 1.2*):

.. csv-table::
   :header: figure, 1.2, 2.0 at ea75859, target

   full-load standard cells, 26.220 mW, 20.546 mW (-21.6%), at most 23.60 mW
   "standby, whole window", 4.089 mW, 3.580 mW (-12.4%), at most 3.68 mW
   "standby, lane 0 on TRAIN only", 4.067 mW, 3.560 mW (-12.5%), at most 3.68 mW
   standby of full load, 15.6%, 17.4%, at most 18%
   "SRAMs, OpenSTA (estimate)", 1.181 mW, 0.365 mW, reported
   "SRAMs, counted accesses at the Liberty's energies (estimate)", 6.8 mW, 6.8 mW, reported

.. csv-table:: Full load and standby by class, mW
   :header: class, "1.2 full", "2.0 full", "1.2 standby", "2.0 standby"

   trunk buffers, 5.833, 2.671, 0.603, 0.449
   leaf buffers, 4.406, 2.119, 0.728, 0.413
   clock wires, 2.158, 2.072, 0.435, 0.455
   register gates, 0.527, 0.562, 0.054, 0.054
   register clock pins, 5.517, 5.483, 1.069, 1.055
   register data, 4.443, 4.472, 0.684, 0.693
   hold and repair buffers, 1.656, 1.486, 0.180, 0.115
   combinational logic, 1.609, 1.611, 0.286, 0.296
   "root, branch gates", 0.071, 0.071, 0.049, 0.049
   total, 26.220, 20.546, 4.089, 3.580

The clock buffers account for the whole saving at full load (-5.45 mW) and in standby
(-0.47 mW). The estimate of the plan was -5.6 and -0.74 mW: the standby figure was a third too
high, because the trial's clock figure counts every gate open and the always-on tree kept more
of its ``buf_16`` cells than the gated branches. The SRAM gates and the fewer balancing buffers
took the register gates up by 35 uW. OpenSTA's SRAM figure falls with the gated SRAM clocks,
though the accesses are the same 960 writes and 960 reads, so only the counted figure stands for
the SRAMs.

Clocks
------

``signoff`` clocks failed on three items::

    fail port_skew/func/slow_1p08V_125C/clk_port: 0.55718 ns (at most 0.5), u_col1.data[0]$_DFF_PN0_/CLK at 3.486, mean 2.929; 2 of 41 port registers over
    fail slew/func/typ_1p20V_25C: 158.88 ps (at most 150), u_col1.sending_q$_DFF_PN0_/CLK; 1 of 4462 pins over
    fail slew/shift/typ_1p20V_25C: 158.88 ps (at most 150), u_col1.sending_q$_DFF_PN0_/CLK; 1 of 4462 pins over

``make clock-tree`` at slow with the flow's SPEF gave the latest sinks later than in 1.2:

.. csv-table::
   :header: sinks, 1.2, 2.0 at ea75859

   ``clk_core`` flops, 3.336 ns, 3.744 ns (``u_col1.queue_ready_q``)
   ``clk_core`` SRAMs, 3.407 ns, 3.726 ns
   ``clk_port`` flops, 3.207 ns, 3.537 ns (``u_col1.data[0]``)
   ``clk_port`` SRAMs, 3.013 ns, 3.225 ns
   macro interface, 2.174 ns, 2.266 ns

The path to ``u_col1.queue_ready_q`` against the same register of 1.2 shows where the time went.
The trunk above port 1's branch gate reached the gate 0.23 ns later, because its two upper
buffers were sized down to ``buf_8`` on long wires, and the gate itself drives 0.13 pF at a slew of
0.79 ns, as in 1.2. Behind the gate the tree builder's six delay buffers, sized to ``buf_4``, take
0.12 to 0.14 ns each where the ``buf_16`` chain of 1.2 took 0.09::

    1.2   10.040 ^ u_clk_rst.u_gate_col1.u_icg/GCLK   11.064 ^ clkbuf_regs_9_clk_core/X   11.348 CLK
    2.0   10.288 ^ u_clk_rst.u_gate_col1.u_icg/GCLK   11.421 ^ clkbuf_regs_9_clk_core/X   11.715 CLK

The placement figure with wires had moved the latest sink by only 0.03 ns, so it does not predict
a tree's routed insertion to a few tenths. The port skew fault is the same late port 1 branch,
and the slew fault a ``buf_4`` leaf whose routed wire is longer than its placement estimate. The
sizing therefore must keep the delay buffers and the trunk above the branch gates, and use
``buf_4`` only on light loads.

Other checks
------------

- Setup and hold pass in both modes at every corner: worst setup +0.187 ns at slow (1.2: +0.617),
  worst hold +0.041 ns (slow, on an SRAM data input).
- DRC 3 of 3 and LVS 26 of 26 pass; electrical, crossings, equivalence, rtl, mutants (100%) and
  coverage (lines 99.5%, branches 99.2%) pass.
- ``record`` fails on the cell area (502,745 against 532,673 um2, the smaller clock buffers) and on
  252 excepted endpoints against 250 (the sixteen SRAM gates). The record is renewed with the
  release.
- The four ``tool:`` rows fail as in 1.2, each seen again with ``signoff`` 1.6d: gatesim and power
  on the analog pad model (``flat.sv:30575:16: Wire inputs its own output``), ir behind power, and
  routing top_layer on the 62 bond-pad terminals. ``make gatesim-final`` passed every run of the
  testbench, 13 of 13 with ``corrected``, on the routed netlist.
- Own checks: reset, phase loop (2 cycles), scan shift (1,504, 1,479 and 1,479 flops), macro
  timing, floorplan (52 spare groups; no chain link between regions outside the nine planned
  ones; 48 Metal3-gate SRAM inputs on ties of their own), layers, IR drop (0.30% and 0.29%) and
  spares pass. ``clock-tree`` fails as above.
- ``make antenna-strict`` fails with 18 markers on two gates: the hold cells ``hold8911`` and
  ``hold8927`` that repair put on ``sample[59]`` and ``sample[67]`` at the receiver's edge, with no
  diode, since only the receiver's inputs got diodes. The ECO stage now gives every gate that the
  receiver drives a diode beside it unless one lies within 5 um; on this database it placed 72.
- The worst scan chain link at fast is +0.052 ns inside port 1 (``make chain-links``); the worst
  link between regions is +0.141 ns. The +0.0015 ns link of 1.1 is gone.

Trials after the run
--------------------

Three flows ran to the final database from the same commit with other sizing rules, 4 threads
each, to find what made the tree late. Insertion is the latest sink at slow on the flow's SPEF
before the ECO stage (``make clock-tree``), in the order ``clk_core`` flops, ``clk_core`` SRAMs,
``clk_port`` flops, ``clk_port`` SRAMs and the macro interface.

.. csv-table::
   :header: flow, sizing, insertion (ns)

   1.2 (d3a771f), none, "3.34, 3.41, 3.21, 3.01, 2.17"
   ea75859 (this run), "every clock buffer, at 8 times", "3.77, 3.75, 3.36, 3.23, 2.27"
   trial at ad381e6, "none; the tree builder's root buffer buf_8, buf_4 and buf_8 below", "3.43, 3.44, 3.38, 3.24, 2.21"
   leaf trial, "buffers that drive clock pins, buf_4 to buf_16 at 8 times", "3.74, 3.76, 3.20, 3.16, 2.35"
   leaf trial, "buffers that drive clock pins, buf_8 or buf_16", "3.67, 3.68, 3.23, 3.13, 2.36"
   kept rule, "clock-pin drivers, and the always-on tree; delay buffers kept; buf_4 up to 4 times", "3.64, 3.68, 3.21, 3.12, 2.29"

With only the leaves sized the ``clk_core`` sinks still come 0.3 ns later than in 1.2. On the
latest path of the buf_8 leaf trial every buffer up to the last is a ``buf_16``: the tree's upper
buffer above port 1's gate drives seven loads (0.25 pF) where 1.2 had four, and the branch gate,
an ``sg13g2_slgcp_1``, drives 0.15 pF at a slew of 0.93 ns and takes 0.86 ns. The later insertion
therefore comes with the tree that the 2.0 placement gives, and a buffer after each branch gate is
the next thing to try. The trial with buf_8 as the tree builder's root buffer, in which the tree
is balanced with the small buffers, came nearest to 1.2, and drew 21.112 mW at full load and
3.337 mW in standby.

After the ECO stage the three trials measured, against the targets of 23.60 and 3.68 mW:

.. csv-table::
   :header: flow, full load (mW), standby (mW), TRAIN only (mW), ``signoff`` clocks and slack
   :widths: 40, 15, 15, 15, 25

   "leaf trial, buf_4 to buf_16", 22.955, 3.729, 3.710, not run
   "leaf trial, buf_8 or buf_16", 23.578, 3.750, 3.730, not run
   kept rule, 23.420, 3.618, 3.599, "pass (setup +0.345 ns, hold +0.023 ns)"

Sizing the leaves alone saves too little in standby, because the always-on tree above them keeps
its ``buf_16`` cells. The kept rule meets both power targets with 0.18 and 0.06 mW to spare and
passes ``signoff`` clocks, slack and electrical on its database (``--only`` with its own
parasitics), but its far sinks stay 0.3 ns later than in 1.2. It is the rule in ``flow/post_cts.tcl``
for the next run.

The ECO stage's new diode rule was run on this run's routed database: it placed 72 diodes, one
beside each sample-bus gate that had none.
