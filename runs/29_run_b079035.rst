Run of record at b079035 (release 2.1)
======================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` ran in a fresh clone of commit b079035 with an empty
build folder, and nothing changed during the run. It is the run of record of release 2.1, the
die signed off at 120 MHz in ``func`` and at 132 MHz in ``func132`` (*Rumba-RX implementation
plan*, Speed grade). It took 123 minutes (flow to GDS 29, ECO stage with its final report and
GDS 33, seal ring and fill 2, sign-off and own checks side by side 56, then hold cells, hand-off,
worst paths, chain links and the power breakdown)::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The commit holds measures S1 to S6 of the plan and the ECO stage of commit 23eda29, and
``runs/signoff.csv`` as renewed with ``--record`` before the run on the database of the second
132 MHz trial after that ECO stage. The flow repeats exactly at eight threads: the routed netlist
and DEF of the base are those of the second trial (commit e96dd0b), and the final netlist and DEF
after the ECO stage are those of the ECO test at commit 23eda29 on that trial's database (equal
SHA-256). The own checks ran at both reference periods, 33.333 ns and 30.303 ns, as listed below.

Attempts before this run
------------------------

*First 132 MHz trials at 3f04d9d and e96dd0b* gives the two trials and the ECO tests. The first
trial left hold to the ECO stage and failed setup in ``func132`` at -0.763 ns after the ECO stage
had buffered ``u_afe/clk_out``. The second added the hold session, the clock output's spacing and
the ECO setup margin, and failed only parasitics (two spare tie nets split by extraction) and
record. This run's ECO stage, as in the ECO test, found nets open in extraction after four of its
five routings (3, 4, 1 and 2 nets), routed them again, and moved cut-off spare pins three times
(``spare_col3_2_tie0_net`` to ``spare_col3_2_tie2``, ``spare_pixel_6_tie2_net`` to
``spare_pixel_6_tie4`` and that net in turn to ``spare_pixel_6_tie5``). No net is open after its
last round, and sign-off's parasitics check passes.

Timing
------

``signoff`` slack, worst of each mode and corner, in ns. Release 2.0 in ``func132`` is its run
of record's final database read with the ``func132`` constraints (plan, Speed grade).

.. csv-table::
   :header: mode and corner, "setup 2.0", "setup 2.1", "hold 2.0", "hold 2.1"

   "func132, slow", -0.508, +0.727, +0.062, +0.071
   "func132, typ", +1.744, +1.894, +0.064, +0.056
   "func132, fast", +2.395, +2.489, +0.046, +0.031
   "func, slow", +0.249, +1.180, +0.062, +0.071
   "func, typ", +2.123, +2.272, +0.064, +0.056
   "func, fast", +2.773, +2.868, +0.046, +0.031
   "shift, slow", +1.559, +1.546, +0.062, +0.071
   "shift, typ", +4.058, +4.051, +0.064, +0.056
   "shift, fast", +5.312, +5.310, +0.046, +0.031

Setup and hold are met in all three modes at every corner. The worst setup path of ``func132``
at slow is the lane enable, ``u_clk_rst.lane_on_q[3]`` to ``u_afe/lane_en[3]`` (+0.727 ns,
-0.312 ns in 2.0). In ``func`` the worst is the forwarded clock's enable,
``u_col3.clock_run_q`` to ``u_col3.u_fwd.clk_out`` (+1.180 ns).

Three figures move the wrong way and stay met:

- Hold at fast, +0.046 to +0.031 ns, at ``u_col0.u_bank0.u_mem/A_ADDR[6]``, an SRAM address
  input with no hold cell. The ECO stage repaired hold to its 0.05 ns margin (+0.050 ns at fast
  after repair) and then routed every net again, after which one endpoint read -0.006 ns and got a
  delay cell; the final figure is +0.031 ns in the ECO stage's timing and in sign-off's alike.
- Hold at typical, +0.064 to +0.056 ns, at ``u_col3.u_bank1.u_mem/A_DIN[25]``, an SRAM data
  input behind a hold cell of 0.365 ns at typical. The ECO stage repairs hold at typical to its
  0.05 ns margin as well, and this path ends 6 ps above it.
- Setup in ``shift`` at slow, +1.559 to +1.546 ns, on the ``fault`` output (``clk_ref``), whose
  path is not touched by the measures; 13 ps, within the spread of routing.

Crossing paths and clock arrivals
---------------------------------

``make grade-census`` on this run's final database with the sign-off parasitics, one corner a
session. Arrivals are the mean clock arrivals at the launching and capturing registers.

.. csv-table::
   :header: figure, "2.0, ``func132``", "2.1, ``func132``"

   "worst ``clk_core`` to ``clk_port`` setup path, slow", "``u_col2.queue_count_q[2]`` to ``u_col2.data[1]``, -0.508 ns, four hold cells (2.73 ns)", "``u_col1.queue_count_q[0]`` to ``u_col1.data[1]``, +0.884 ns, no hold cell"
   "its launch and capture clock, slow", "2.455, 2.336 ns", "2.344, 2.532 ns"
   "worst ``clk_core`` to ``clk_port`` hold without a hold cell, fast", "+0.399 ns, ``u_col3.queue_q[39]`` to ``u_col3.data[9]``", "+0.053 ns, ``u_col2.queue_q[41]`` to ``u_col2.idle`` (scan input)"
   "hold cells on the crossing", 186, 2
   "launch and capture of the hold cells' paths at fast (mean)", "0.912, 1.175 ns", "0.894, 1.196 ns"

The crossing now captures 0.19 ns after its launch at slow, where 2.0 launched 0.12 ns after its
capture, and its worst setup path carries no hold cell, as S2 aimed. Its worst hold without a hold
cell falls from +0.399 to +0.053 ns at fast, on a scan input that a crossing register feeds,
and stays positive with no hold cell on it. The two cells left on the crossing sit on
paths whose fast hold slack is +0.156 and +0.185 ns without them: the hold session put them in on
placement parasitics, and extraction gave the paths more delay.

Column ports, port skew and the receiver macro
-----------------------------------------------

.. csv-table::
   :header: figure, "2.0, ``func``", "2.0 at 132 MHz", "2.1, ``func``", "2.1, ``func132``"

   "column pins, setup at slow (7.5 ns, 10 pF)", "+2.758 ns (``col1_data[0]``)", "+1.622 ns (``col1_data[0]``)", "+2.798 ns (``col1_data[1]``)", "+1.662 ns (``col1_data[1]``)"
   "column pins, hold at slow", +4.131 ns, +3.752 ns, +4.149 ns, +3.771 ns
   "port skew, ``clk_port``, slow (bar 0.5 ns)", 0.349 ns, 0.349 ns, 0.402 ns, 0.402 ns
   "port skew, ``clk_scan`` (shift), slow (bar 1 ns)", 0.584 ns, , 0.652 ns,
   "lane enables, setup at slow (``make macro-timing``)", +0.657 ns, -0.100 ns, +1.663 ns, +0.906 ns

The port skew of ``clk_port`` moves the wrong way, 0.349 to 0.402 ns, within the 0.5 ns bar and
within 3% of the 66 MHz period (0.455 ns). Its latest register is ``u_col1.data[0]`` in both
releases, at the far end of the longest ``clk_port`` branch. The mean of the 41 port registers
comes 0.037 ns earlier (2.264 against 2.301 ns), because the receiver's clock output carries
0.167 pF against 0.194 pF with its double spacing (S5) and the root mux and trunk switch
earlier. ``u_col1.data[0]`` itself comes 0.015 ns later (2.666 against 2.651 ns): its clock
buffer, which the ECO stage adds for a slow clock pin, drives 0.026 pF in 0.285 ns against
0.022 pF in 0.213 ns in 2.0. ``clk_scan`` grows in the same way, 0.584 to 0.652 ns, within 1 ns.

Clock insertion
---------------

``make clock-tree`` on the final database and its SPEF at slow:

.. csv-table::
   :header: sinks, "2.0 (6813a1c)", "2.1, ``func``", "2.1, ``func132``"

   ``clk_core`` flops, 2.453 ns, 2.380 ns, 2.380 ns
   ``clk_core`` SRAMs, 2.452 ns, 2.455 ns, 2.455 ns
   ``clk_port`` flops, 2.713 ns, 2.720 ns, 2.720 ns
   ``clk_port`` SRAMs, 2.506 ns, 2.498 ns, 2.498 ns
   macro interface, 2.218 ns, 2.163 ns, 2.163 ns

Every class is within 3 ns in both modes; the clock edges are the same in both, so the check
gives the same arrivals. The latest ``clk_core`` flop comes 0.07 ns earlier, with the lighter
clock output (S5) and the trunk's spacing (S4). Two classes move the wrong way by a few
picoseconds: the latest ``clk_port`` flop is ``u_col1.data[0]`` behind its ECO clock buffer
(above), and the latest SRAM clock pin, ``u_col1.u_bank1.u_mem/A_CLK``, comes 3 ps later.

``make macro-timing`` on the final database with the flow's SPEF, worst of each pin group:

.. csv-table::
   :header: pin group, "2.0, ``func``", "2.1, ``func``", "2.1, ``func132``"

   "sample bus, setup at slow", +5.86 ns, +5.809 ns, +5.052 ns
   "sample bus, hold at fast", +0.26 ns, +0.237 ns, +0.237 ns
   "lane enables, setup at slow", +0.657 ns, +1.663 ns, +0.906 ns
   "lane enables, hold at fast", +1.14 ns, +1.019 ns, +1.019 ns
   "trim, setup at slow", +2.20 ns, +2.159 ns, +1.402 ns
   "trim, hold at fast", +0.97 ns, +0.980 ns, +0.980 ns

The interface meets its 2.9 ns budgets at slow and fast in both modes. The sample bus's hold at
fast moves the wrong way, +0.26 to +0.237 ns, on lane 1: the tree step put two delay buffers on
the branch of ``u_cdr1``'s capture registers where 2.0 had one, so ``u_cdr1.capture_q[3]`` gets
its clock at 0.946 ns at fast against 0.904 ns for the worst register of 2.0. The lane enables'
setup at slow gains 1.0 ns because their worst path no longer carries the 0.67 ns hold cell of
2.0 (census: no hold cell on it); their hold at fast loses 0.12 ns, most likely for the same
reason (not traced).

Hold and repair buffers
-----------------------

``make grade-census`` books each buffer to the flow session whose database first holds it, and
times each hold cell at fast in ``func132`` and ``shift`` with and without the cells' delay.

.. csv-table:: Hold and repair buffers by cause
   :header: cause, 2.0, 2.1

   fanout, "2,312", "2,278"
   "slew, capacitance or wire length", 704, 696
   "pad-net split and setup", 45, 49
   "hold, ``clk_core`` to ``clk_port``", 186, 2
   "hold, scan links", 263, 106
   "hold, within ``clk_core`` (at the sample bus)", 471, 396 (12)
   "hold, within ``clk_port`` or ``clk_scan``", 109, 67
   "hold, reset release", 3, 2
   total, "4,093", "3,596"

.. csv-table:: Hold and repair buffers by the session that put them in
   :header: session, 2.0, 2.1

   global placement, "2,031", "1,996"
   placement repair, 967, 964
   tree step (repair after the tree), 745, 7
   hold session after the tree, , 486
   global routing, 251, 56
   ECO stage, 99, 87
   total, "4,093", "3,596"

The hold cells fall from 1,032 to 573, and those whose worst path at fast is positive without
their delay from 466 to 152 (130 of the hold session's 486, 22 of the ECO stage's 87; 49 of them
by more than the 0.05 ns repair margin). The 152 are 70 within ``clk_core``, 62 on scan links,
12 at the sample bus, 5 within ``clk_scan``, 2 on the crossing and 1 within ``clk_port``. The
twelve cells at the receiver's sample bus are positive without their delay at every corner
(+0.26 ns at fast); the hold session put them in on placement parasitics, and the cause is not
traced. The tree step's repair now fixes setup only and put in 7 cells; global routing put in 56
buffers for slew and wire length and no hold cell.

Power and IR drop
-----------------

``make power`` and ``make power-breakdown`` on the final database, typical corner, routed netlist
with the flow's SPEF, at each reference period (``POWER_PERIOD``):

.. csv-table::
   :header: figure, "2.0 at 33.333 ns", "2.1 at 33.333 ns", "2.0 at 30.303 ns", "2.1 at 30.303 ns", target

   full-load standard cells, 23.505 mW, 23.402 mW, 25.854 mW, 25.742 mW, "at most 23.60 mW at 120 MHz; reported at 132 MHz"
   "standby, whole window", 3.539 mW, 3.482 mW, 3.891 mW, 3.830 mW, "at most 3.68 mW at 120 MHz"
   "standby, lane 0 on TRAIN only", 3.519 mW, 3.464 mW, 3.870 mW, 3.809 mW, "at most 3.68 mW at 120 MHz"
   standby of full load, 15.1%, 14.9%, 15.1%, 14.9%, at most 18% at both speeds
   "static IR drop, VDD and VSS", "0.28%, 0.30%", "0.27%, 0.25%", "0.31%, 0.33%", "0.30%, 0.27%", at most 3% per rail

.. csv-table:: Full load and standby by class, mW (``make power-breakdown`` at each period)
   :header: class, "2.0 full, 120 MHz", "2.1 full, 120 MHz", "2.1 full, 132 MHz", "2.0 standby, 120 MHz", "2.1 standby, 120 MHz", "2.1 standby, 132 MHz"

   "root mux, root driver", 0.023, 0.023, 0.025, 0.023, 0.023, 0.025
   trunk buffers, 5.329, 5.275, 5.803, 0.441, 0.422, 0.464
   branch gates, 0.047, 0.047, 0.052, 0.026, 0.026, 0.029
   register gates, 0.563, 0.563, 0.619, 0.054, 0.054, 0.060
   leaf buffers, 2.508, 2.525, 2.777, 0.420, 0.420, 0.462
   clock wires, 2.054, 2.049, 2.253, 0.423, 0.386, 0.424
   register clock pins, 5.493, 5.492, 6.041, 1.055, 1.055, 1.161
   register data, 4.479, 4.457, 4.903, 0.695, 0.689, 0.757
   hold and repair buffers, 1.399, 1.360, 1.496, 0.105, 0.109, 0.120
   combinational logic, 1.609, 1.611, 1.772, 0.295, 0.297, 0.327
   total, 23.505, 23.402, 25.742, 3.539, 3.482, 3.830
   "SRAMs, OpenSTA (estimate, not in the total)", 0.365, 0.365, 0.401, , 0.003, 0.003

Every target is met: 23.402 mW at full load against 23.60 mW, 3.482 and 3.464 mW in standby
against 3.68 mW, and 14.9% of full load at both speeds against 18%. At 132 MHz each class draws
10% more, as the clock rate does, so the share stays 14.9%. Against 2.0 the trunk buffers and
the clock wires draw less, with the lighter receiver clock output and the trunk spacing (S4, S5),
and the hold and repair buffers 39 uW less at full load with 497 fewer cells. Two classes move the
wrong way by a few microwatts, the leaf buffers at full load (+17 uW) and the hold and repair
buffers in standby (+4 uW); neither is traced to its cells.

The IR drop rises with the current at 132 MHz, from 0.27% to 0.30% on VDD, and stays a tenth of
its 3% limit.

Other figures
-------------

.. csv-table::
   :header: figure, 2.0, 2.1

   wire length, "1,556,625 um", "1,543,605 um"
   "placed cells (spares included)", "23,920 (1,456 spares in 52 groups)", "23,413 (1,512 spares in 54 groups)"
   cell area, "500,060 um2", "492,379 um2"
   utilization, 33.4%, 33.3%
   "synthesized cells", "16,908", "16,908"
   DRC and LVS, "3 of 3, 26 of 26", "3 of 3, 26 of 26"

The synthesized netlist is that of 2.0 but for source paths in its attributes, because ABC maps
for area and does not read the period (S1). The cells and area fall with the hold cells (563
fewer cells other than spares), while the spare field, placed again by the plan's rule on the new
placement, has two groups more.

Own checks and other checks
---------------------------

- ``signoff``: DRC 3 of 3, LVS 26 of 26, slack 57 of 57 (``func``, ``func132`` and ``shift`` at
  three corners), clocks 15 of 15, electrical 28 of 28, crossings 10 of 10, parasitics 3 of 3,
  constrained, exceptions, sdc, equivalence, rtl, mutants (100%, control 100%), coverage (lines
  99.5%, branches 99.2%), antenna, grid, macros, goals and record pass. The four ``tool:`` rows
  fail as in 2.0, each seen again with ``signoff`` 1.6d: gatesim, power and ir on the analog pad
  model (``flat.sv:30643:15: Wire inputs its own output``), and routing top_layer on the 62
  bond-pad terminals.
- ``make gatesim-final``: every run of the testbench on the routed netlist with the bench's SRAM
  model, 13 of 13 with ``corrected``, at 33.333 ns and at 30.303 ns; the workload's line takes
  2,666 cycles at both periods.
- ``make bench-rtl`` in the same clone after the run: 12 of 12 runs at RTL at 30.303 ns and at
  33.333 ns.
- Own checks (``make final-checks``): reset (four-state, routed netlist), phase loop (2 cycles on
  every lane), scan shift (1,504, 1,479 and 1,479 flops at 30 MHz), floorplan (54 spare groups,
  1,512 spares, every register within 280 um of a group), layers, strict antenna deck (no
  marker), spares, and in each grade macro timing, clock tree, IR drop, power and the gate-level
  runs: all pass. ``make hold-buffers`` ran in ``func`` within the run and in ``func132`` after
  it.

Record and hand-off
-------------------

The run passed ``record`` 15 of 15 against ``runs/signoff.csv`` as renewed before it. ``make
handoff`` wrote the 2.1 views with their manifest, kept as ``releases/rumba_rx_2.1.tsv``, with an
SDC for each of ``func``, ``func132`` and ``shift``; ``make release-check CHECK_RELEASE=2.1`` on
this run's netlist and sign-off parasitics passes, and the same check against 2.0 fails, as it
should. The layout picture ``runs/rumba_rx_2.1_clocks.png`` (``make image-clocks``) is of this
run's final database, and ``runs/worst_paths_b079035.txt`` holds the worst setup and hold path of
each mode at slow and fast (``make worst-paths``).

Release 2.0 was rebuilt from its commit e36d74b in a fresh clone with an empty build folder, after
this run (``make gds NUM_CORES=8``, ``make eco NUM_CORES=8``, ``make finish`` and ``signoff run
--only parasitics``, 48 minutes). ``make release-check CHECK_RELEASE=2.0`` finds its final netlist
and its sign-off SPEF at the three corners equal to ``releases/rumba_rx_2.0.tsv``, and the same
check against 2.1 fails, so the 2.0 figures above belong to the released 2.0 chip.

Not checked or still open
-------------------------

- The four ``tool:`` rows (gatesim, power, ir, routing top_layer) fail as in 2.0, each seen
  again with ``signoff`` 1.6d with the same lines; their stand-ins pass in both grades.
- The twelve hold cells at the receiver's sample bus are not needed at any corner by the census;
  why the hold session put them in is not traced.
- The lane enables' hold at fast fell by 0.12 ns; its cause is not traced.
- The receiver macro at 792 Mbps and the column drivers at 66 MHz are outside this block
  (*Rumba-RX integration notes*, Speed grades).
- The forwarded-clock taps of ports 0 and 2 stay on the gate output, and the longest
  ``clk_port`` branch is not rebuilt (plan, Speed grade, left as they are).
- The CDR window sums are not gated (RTL restructure left out, as in 2.0).
