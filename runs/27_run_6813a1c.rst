Run of record at 6813a1c (release 2.0)
======================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` ran in a fresh clone of commit 6813a1c with an empty
build folder, nothing changed during the run and no other run on the machine after the first
minutes. It is the run of record of release 2.0, the new base with all layers. It took 111
minutes (flow to GDS 26, ECO stage, seal ring and fill 14, sign-off and own checks side
by side 57, then hold cells, hand-off, worst paths, chain links and the power breakdown)::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The commit holds cause 9 in the RTL and the power measures P1 to P4 of *Rumba-RX implementation
plan*, Power: P1 as the sizing of the clock buffers that drive clock pins and of the always-on
tree, P2 the SRAM clock gates, P3 the scan chains by region, and P4 a buffer after each branch gate
with a trunk of two buffers from the root buffer to the ten gates. The ECO stage feeds a buffer for
slow register clock pins from the leaf's input (commit 1f2c82f), and ``runs/signoff.csv`` holds
the figures of this database, renewed with ``--record`` before the run (commit 6813a1c).

Attempts before this run
------------------------

Three full runs of 2.0 came before, each from a fresh clone with the same settings.

.. csv-table::
   :header: commit, change, result

   ea75859, "P1 as a sizing of every clock buffer", "clocks failed (port skew 0.557 ns, one leaf slew 159 ps); latest sinks 3.74 and 3.73 ns"
   e6cd15a, "P1 limited to clock-pin drivers and the always-on tree", "25 passed, record failed on the 1.2 figures; latest sinks 3.66 ns (flops) and 3.70 ns (SRAMs); own check clock-tree failed"
   704ff84, "P4 added", "clocks failed on the port skew of ``clk_port`` (0.512 ns against 0.5); stopped at DRC"

At 704ff84 the ECO stage had given ``u_col1.data[0]``, a port register on the longest branch of
the port clock, a buffer in series behind its leaf for a slow clock pin, which put it at
2.809 ns against the port registers' mean of 2.297 ns. Fed from the leaf's input instead, the same
buffer leaves it at 2.651 ns, and ``signoff`` clocks, slack, parasitics and electrical passed on
that run's routed database with the new ECO stage before this run was started. The run at
e6cd15a is the measure of P1 to P3 without P4 in the tables below.

Power
-----

``make power`` and ``make power-breakdown`` on the final database, typical corner, routed netlist
with the flow's SPEF, against the rebuild of 1.2 (*Power analysis of release 1.2*):

.. csv-table::
   :header: figure, 1.2, "P1 to P3 (e6cd15a)", "2.0 (this run)", target

   full-load standard cells, 26.220 mW, 23.425 mW, 23.505 mW, at most 23.60 mW
   "standby, whole window", 4.089 mW, 3.624 mW, 3.539 mW, at most 3.68 mW
   "standby, lane 0 on TRAIN only", 4.067 mW, 3.604 mW, 3.519 mW, at most 3.68 mW
   standby of full load, 15.6%, 15.5%, 15.1% (15.0% on TRAIN only), at most 18%
   "SRAMs, OpenSTA (estimate)", 1.181 mW, 0.365 mW, 0.365 mW, reported
   "SRAMs, counted accesses at the Liberty's energies (estimate)", 6.8 mW, 6.8 mW, 6.8 mW, reported

.. csv-table:: Full load and standby by class, mW
   :header: class, "1.2 full", "2.0 full", "1.2 standby", "2.0 standby"

   "root mux, root driver", 0.023, 0.023, 0.023, 0.023
   trunk buffers, 5.833, 5.329, 0.603, 0.441
   branch gates, 0.048, 0.047, 0.026, 0.026
   register gates, 0.527, 0.563, 0.054, 0.054
   leaf buffers, 4.406, 2.508, 0.728, 0.420
   clock wires, 2.158, 2.054, 0.435, 0.423
   register clock pins, 5.517, 5.493, 1.069, 1.055
   register data, 4.443, 4.479, 0.684, 0.695
   hold and repair buffers, 1.656, 1.399, 0.180, 0.105
   combinational logic, 1.609, 1.609, 0.286, 0.295
   total, 26.220, 23.505, 4.089, 3.539

.. csv-table:: Full load and standby by clock domain, mW
   :header: domain, "1.2 full", "2.0 full", "1.2 standby", "2.0 standby"

   ``clk_core`` (always on), 3.814, 3.355, 3.759, 3.332
   ``clk_ref``, 0.148, 0.133, 0.146, 0.131
   "lanes 1, 2 and 3", 9.172, 8.028, 0.096, 0.012
   pixel path, 2.824, 2.547, 0.047, 0.028
   line writer, 2.273, 2.004, 0.003, 0.003
   column ports (core side), 4.272, 3.759, 0.012, 0.012
   ``clk_port``, 3.570, 3.561, 0.005, 0.004
   several or none, 0.147, 0.118, 0.021, 0.015

The leaf buffers (P1) give most of the saving in both states. The trunk buffers of 2.0 keep their
``buf_16`` size on the gated branches, so their saving comes from the always-on tree. The hold and
repair buffers fall from 4,816 to 4,093 cells, because P4 brought the gated branches nearer the
always-on tree and the tree step drew 501 hold buffers where it drew 1,152. Register gates rise by
36 uW with the sixteen SRAM gates (P2). Against the run at e6cd15a, P4 costs 0.08 mW at full load
(the estimate was -0.1 mW) and saves 0.09 mW in standby (estimate +0.1 mW): the two trunk nets and
ten branch buffers draw more at full load than the hold buffers saved, and in standby the root
tree lost its branches to the gates and was sized as always-on.

Clock insertion
---------------

``make clock-tree`` at slow on the final database and its SPEF:

.. csv-table::
   :header: sinks, "1.2 (d3a771f)", "P1 to P3 (e6cd15a)", "2.0 (this run)"

   ``clk_core`` flops, 3.336 ns, 3.662 ns, 2.453 ns
   ``clk_core`` SRAMs, 3.407 ns, 3.701 ns, 2.452 ns
   ``clk_port`` flops, 3.207 ns, 3.379 ns, 2.713 ns
   ``clk_port`` SRAMs, 3.013 ns, 3.129 ns, 2.506 ns
   macro interface, 2.174 ns, 2.29 ns, 2.218 ns

Every class is within 3 ns, and the latest sink of each class comes earlier than in 1.2, so the
insertion limit of DR-13 is met for the first time. The registers at the receiver macro's pins
are the exception to the second half of the target: their latest, ``u_cfg_regs.trim[4]``, comes
0.04 ns later than the latest of 1.2, because they stay on the root tree, which P1 sizes as
always-on. The branch gates' clock pins now see the edge 0.74 to 0.83 ns after ``clk_out`` (1.06
to 1.40 ns on the routed trial of P1 alone), and the gates of ports 0 and 2, which also drive a
forwarded-clock tap, switch with a slew of 0.23 ns.

Timing
------

``signoff`` slack, worst of each mode and corner, in ns:

.. csv-table::
   :header: mode and corner, "setup 1.2", "setup 2.0", "hold 1.2", "hold 2.0"

   "func, slow", +0.617, +0.249, +0.077, +0.062
   "func, typ", +2.416, +2.123, +0.059, +0.064
   "func, fast", +2.931, +2.773, +0.0035, +0.046
   "shift, slow", +1.261, +1.559, +0.077, +0.062
   "shift, typ", +3.887, +4.058, +0.059, +0.064
   "shift, fast", +5.219, +5.312, +0.0035, +0.046

Setup at slow in func moves the wrong way, from +0.617 to +0.249 ns. The worst path runs from
``u_col2.queue_count_q[2]`` (``clk_core``, behind port 2's branch gate) to the port register
``u_col2.data[1]`` (``clk_port``) through four hold cells of 0.65 to 0.73 ns each and an
``sg13g2_o21ai_1`` that drives 100 fF at a slew of 1.03 ns. The launch comes 0.12 ns after the
capture, where 1.2's branches were balanced later as a whole. It passes with the 250 ps
uncertainty. Hold at fast improves from +0.0035 to +0.046 ns, the 1.x scan link between two ports'
regions being gone (``make chain-links``: worst link +0.051 ns inside the pixel path, worst link between regions +0.161 ns).

At the receiver macro (``make macro-timing``) two figures also move the wrong way and stay met.
The lane enables' setup at slow falls from +1.25 to +0.66 ns: the path from
``u_clk_rst.lane_on_q[3]`` to ``u_afe/lane_en[3]`` now holds a hold cell of 0.67 ns ahead of an
``sg13g2_buf_1`` and an ``sg13g2_inv_1`` that each drive eight loads, the register's other loads
being the lane gates' enables. The sample bus's hold at fast falls from +0.40 to +0.26 ns,
because its capture registers stay on the root tree, which P1 sizes as always-on, so their clock
comes later.

.. csv-table:: Other figures
   :header: figure, 1.2, 2.0

   "port skew, ``clk_port`` (func, slow)", 0.141 ns, 0.349 ns
   "port skew, ``clk_scan`` (shift, slow)", 0.540 ns, 0.584 ns
   "clock slew, worst register pin (typ)", 123 ps, 108 ps
   "static IR drop, VDD and VSS", "0.35%, 0.32%", "0.28% on VDD and 0.30% on VSS"
   wire length, "1,613,634 um", "1,556,625 um"
   "placed cells (spares included)", "24,468", "23,920"
   cell area, "532,673 um2", "500,060 um2"
   utilization, 34.0%, 33.4%
   DRC and LVS, "3 of 3, 26 of 26", "pass: DRC 3 of 3 items, LVS 26 of 26"

The port skew of ``clk_port`` rises from 0.14 to 0.349 ns, still within 0.5 ns. Its latest
register, ``u_col1.data[0]``, is the far end of the longest branch of the port clock (eleven
``buf_16`` stages from the port gate), which P4 leaves as the tree builder made it, while the mean
of the 41 port registers moved 0.47 ns earlier. The wire length, cells and area fall with the
smaller clock buffers, fewer hold cells and 56 fewer spare cells (52 groups against 54).

Own checks and other checks
---------------------------

- ``signoff``: DRC 3 of 3, LVS 26 of 26, slack 36 of 36, clocks 10 of 10, electrical 19 of 19,
  crossings, equivalence, rtl, mutants (100%), coverage (lines 99.5%, branches 99.2%), antenna, grid, macros and
  record pass. The four ``tool:`` rows fail as in 1.2, each seen again with ``signoff`` 1.6d:
  gatesim, power and ir on the analog pad model (``flat.sv:30575:16: Wire inputs its own
  output``), and routing top_layer on the 62 bond-pad terminals.
- ``make gatesim-final`` passed every run of the testbench on the routed netlist with the bench's
  SRAM model, 13 of 13 with ``corrected``.
- Own checks: reset, phase loop (2 cycles on every lane), scan shift (1,504, 1,479 and 1,479
  flops), macro timing, floorplan (52 spare groups, the spare flops dont_touch after the tree, 48
  Metal3-gate SRAM inputs on ties of their own, no chain link between regions outside the nine
  planned ones), layers, clock tree, power, IR drop and spares pass.
- ``make antenna-strict`` passes with no marker. The ECO stage put 72 diodes beside the gates
  that the receiver drives, where the first 2.0 run had 18 markers on two hold cells of the sample
  bus; the run at e6cd15a passed the same way.

Record and hand-off
-------------------

The run passed ``record`` 15 of 15 against ``runs/signoff.csv`` as renewed before it. ``make handoff`` wrote the 2.0 views with their manifest, kept as ``releases/rumba_rx_2.0.tsv``. The layout picture ``runs/rumba_rx_2.0_clocks.png`` (``make image-clocks``) is of this run's final database.

Not checked or still open
-------------------------

- The four ``tool:`` rows (gatesim, power, ir, routing top_layer) fail as in 1.2, each seen again
  with ``signoff`` 1.6d, with the same lines; their stand-ins pass. ``signoff run --only
  gatesim,power,ir,routing`` on this run's final database, run once more after the release, gave
  the same four lines (gatesim 12 of 13 items, the synthesized netlist's runs passing; routing 5
  of 6 items).
- The placement-stage figures of P4 were 0.1 to 0.3 ns below the routed ones; only routed
  figures are quoted for the targets.
- The trunk nets of P4 carry no non-default rule and the taps of ports 0 and 2 stay on the gate
  output (design review P-4 and P-6).
- The CDR window sums are not gated (RTL restructure left out).
