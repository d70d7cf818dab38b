Run at 5a0803f (spare cells)
============================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 5a0803f, the first full run
with the spare stage (*Rumba-RX implementation plan*, section Spare cells). It took 191 minutes,
99 of them in DRC. It is not the run of record of release 1.1, because three faults of the
project's own files showed in it, each fixed after it (see Outcome).

Sign-off
--------

The verdict line::

    SIGNOFF FAIL rumba_rx (not signed off): 25 passed; failed: record; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

DRC (3 of 3, 5,964 s), LVS (26 of 26), slack (36 of 36), clocks (10 of 10), structure,
equivalence, crossings, grid, placement, antenna and the rest pass with the 1,512 spare cells in.
The four open checks are the ``tool:`` rows of 1.0, on the same lines. ``record`` failed::

    FAIL  record       14 of 15 items passed, 0 s
            fail cell_area_um2: 5.3267e+05, recorded as 5.1268e+05 (within 1.03e+04)

``runs/signoff.csv`` still held the figures of 1.0, and the spares add 3.9% of cell area against
the check's 2%. The file was renewed from this run's database with ``signoff run --only
lock,design,size,bench,placement,routing,parasitics,slack,exceptions,constrained,record
--record`` (commit 70acbba). The figures line::

    figures: bench_line_cycles=2666 synth_cells=16820 die_area_um2=9.61e+06 core_area_um2=5.7094e+06 cell_area_um2=5.3267e+05 wire_length_um=1.6003e+06 period_ns=33.333 setup_slack_ns=0.64659 hold_slack_ns=0.001538 timed_endpoints=23641 exceptions=18 excepted_endpoints=250 max_delays_ns=8

Against release 1.0
-------------------

Slack is sign-off's, with extracted parasitics and 5% OCV. Power is ``make power`` at the typical
corner, and drop is ``make ir``.

.. csv-table::
   :header: figure, 1.0 (71e2453), this run (5a0803f), change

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
   placed cells (limit 42,000), "22,957", "24,468", "+1,511"
   cell area (um2), "512,677", "532,673", "+19,997"
   utilization (%), 33.64, 33.99, +0.35
   wire length (um), "1,583,933", "1,600,333", "+16,399"
   DRC and LVS, "pass, pass", "pass, pass",

Three figures moved the wrong way. Hold at fast fell from +0.013 to +0.002 ns on the same path as
in 1.0, the scan data input of ``u_col1.cfg_q`` from ``u_col0.line_done`` (a link between two
chains, with no hold cell). Its capture flop hangs from ``eco_clkbuf_19091``, a buffer that the ECO
stage adds for clock-pin slew, and the rebuilt tree puts the capture clock pin at 1.494 ns against
1.207 ns at launch, so the ECO's hold margin of 0.05 ns, met before its final routing, is not met
after it. Standby rose by 21 uW, of which the clock tree of ``clk_core`` gives 17 uW (1.838 to
1.855 mW, built again over the re-placed cells); the spares' own leakage is 0.25 uW and the power
check puts their 1,521 cells at 0.000 mW. One ``clk_core`` SRAM clock pin reaches 3.407 ns (3.367
ns in 1.0), while the ``clk_port`` flops above 3 ns fell from 355 to 3.

Own checks
----------

.. csv-table::
   :header: check, result

   ``reset-x-final``, pass
   ``phase-loop-final``, "pass, 2 cycles on every lane"
   ``scan-shift``, "fail: the chain trace counted the 108 spare flops as scan flops (4,564 against 4,456 in chains)"
   ``macro-timing``, pass at slow and fast
   ``check-floorplan``, "pass, every spare rule included, farthest register 281 um from a group"
   ``check-layers``, pass
   ``clock-tree``, "fail: every spare flop's clock pin has no clock, and the insertion limit as in 1.0"
   ``power``, "pass, 15.6%"
   ``ir``, "pass, 0.35% and 0.32%"
   ``gatesim-final``, "pass, 6 of 6 runs in 2,317 s"
   ``antenna-strict``, pass with no marker
   ``spares``, "1,512 spares in 54 groups"

An excerpt of the spare table::

    instance,cell,x_um,y_um,group,nearest_region,register_distance_um,status,dont_touch
    spare_clock_0_aoi0,sg13g2_a21oi_1,1524.00,1077.30,clock_0,clock,5.2,PLACED,1
    spare_clock_0_aoi1,sg13g2_a21oi_1,1523.04,1069.74,clock_0,clock,11.8,PLACED,1

The scan and clock checks were fixed in commit 291e826. On this run's database the scan shift
simulation then passes (3 chains of 1,485, 1,485 and 1,486 flops, 6,072 cycles) and the clock
check fails only on the insertion limit (``clk_core`` flops to 3.337 ns, SRAMs to 3.407 ns,
``clk_port`` flops to 3.205 ns). The worst paths of this run are the
same, line for line, as those of the run of record at 3d4ec6a in ``runs/worst_paths_3d4ec6a.txt``, and ``make hold-buffers`` counts 1,714 hold cells from the flow
(27,909 um2) and 78 from the ECO stage (1,274 um2).

Strict antenna deck
-------------------

The deck passed here with no marker. On the database of 1.0 the marker at (791.53, 2504.745) um
was traced on clips of the GDS: it is the gate of ``A_BIST_ADDR[7]`` of ``u_col0.u_bank0``, not
``A_ADDR[3]`` as the pending row of 1.0 says. ``A_BIST_ADDR[1]`` to ``[3]`` and ``[7]`` share a tie
net, the kit's view puts the gates of ``[2]`` and ``[3]`` on Metal3, and the router had joined
``[2]``, ``[3]`` and ``[7]`` with Metal2 jogs under the pin row, so the deck divides the macro's own
Metal2 of three inputs (42.5 um2) and 2.07 um2 of routed Metal2 by the one gate. With the tie
net's wire removed the gate reads 81.5. The pass in this run is therefore a routing choice and can
come back on any SRAM. A Metal2 keep-out band (the fourth attempt) cleared it on one SRAM, but
with bands on all eight the router stayed at 27 to 29 violations and was stopped. Giving each tied
SRAM input whose gate is on Metal3 a tie cell of its own cleared it on a rerouted copy of the 1.0
database (0 markers on the whole chip, every SRAM gate at 104 or less but one at 182 on another
net). It is not yet in the flow.

Trial of the spare stage
------------------------

The spare stage was first run from the working tree of 802b33a (where the pixel path's groups
were still named ``datapath``), in a build of its own, through the
flow to GDS, the ECO stage and seal ring and fill, and then through ``signoff run --only`` with
every check but bench, coverage, mutants, gatesim, power, ir and DRC. It placed the 54 groups
exactly as a session on the global placement of the run at 71e2453 had (the stage reads only the
placed design, and the flow before it is unchanged). Global routing ended with no overflow and
2,108,728 um of wire (2,096,460 um in 1.0), and detailed routing with no violation. The trial
found two faults of the stage, each fixed before the run of record.

The tie nets carried the names of their tie cells. The ECO stage's extracted SPEF then named a node
of such a net ``spare_datapath_1_tie3:52``, which the timer read as a pin of the instance, and
sign-off's netlist could not be built::

    [WARNING STA-1652] .../eco_slow.spef line 308646, pin spare_datapath_1_tie3:52 not found.
    ERROR structure    0 of 1 items passed, 17 s
            error run: yosys exited with 1: .../layout/final.v:74224: ERROR: Cannot add cell `\spare_clock_0_tie0' because a signal with the same name was already created

The tie nets are now named ``spare_<group>_tie<n>_net`` (commit 6617cfc).

The stage set the spare gates and ties dont_touch before ``global_connect``, which leaves a
dont_touch cell's pins alone, so every spare except the flops had no supply connection::

    FAIL  grid         14 of 15 items passed, 432 s
            fail pins: 2808 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_col2_3_nand0/VDD, ...

The stage now joins the supplies first (commit 5a0803f), and the floorplan check holds every spare
supply pin to its net. On the trial database with the nets renamed and the supplies joined by a
session of its own, grid passed (15 of 15) and LVS passed (26 of 26 items, 1,687 s). Structure,
equivalence, crossings, placement, antenna, parasitics, electrical, slack (36 of 36), corners,
constrained, clocks, exceptions, sdc and macros had passed on the trial before. DRC was not run on
the trial.

The floorplan check was seen to fail on a spare database that was broken on purpose (one input
left open, one output loaded, one gate moved into an SRAM keep-out, one flop clocked from a clock
net, and dont_touch cleared on one gate and on the edited group)::

    FAIL  no spare in a halo or keep-out (1 found: ['spare_col0_0_xor0'])
    FAIL  every spare input tied to a tie cell of its group (3 not: ['spare_col0_0_nand2/B', 'spare_col0_0_nand0/A', 'spare_col0_0_flop0/CLK'])
    FAIL  no spare output loaded (1 loaded: ['spare_col0_0_inv0/Y'])
    FAIL  spares dont_touch, flops once the tree is built (27 not: ['spare_col1_0_buf0', ...])
    FAIL  no spare flop on a clock net (1 found: ['spare_col0_0_flop0'])

and the supply rule failed on the stage's first form (2,808 pins not on their net).

Paths behind the worst figures of 1.0
-------------------------------------

The record of 1.0 lists the first path of each sign-off report, and those reports are ordered by
path group, so the paths behind the worst figures did not appear there. ``make worst-paths``
reports the single worst setup and hold path over all groups, for each mode at slow and fast, with
every cell, every net delay (the input pin lines) and the clock arrival at both ends. On the
database and parasitics of the run of record at 71e2453 its eight slacks equal the sign-off
figures to the last digit, and the reports are kept in ``runs/worst_paths_71e2453.txt``.

.. csv-table::
   :header: mode, corner, check, slack (ns), startpoint, endpoint

   func, slow, setup, +0.612, ``u_col1.queue_q[101]`` (``clk_core``), ``u_col1.data[1]`` (``clk_port``)
   func, slow, hold, +0.064, ``u_col3.write_data_q[27]``, ``u_col3.u_bank1.u_mem/A_DIN[27]``
   func, fast, setup, +2.964, ``u_col2.clock_run_q``, ``u_col2.u_fwd.clk_out`` (falling edge)
   func, fast, hold, +0.013, ``u_col0.line_done``, ``u_col1.cfg_q/SCD``
   shift, slow, setup, +1.254, ``u_clk_mon.fault``, port ``fault`` (maximum delay 8 ns)
   shift, slow, hold, +0.064, ``u_col3.write_data_q[27]``, ``u_col3.u_bank1.u_mem/A_DIN[27]``
   shift, fast, setup, +5.219, ``u_clk_mon.fault``, port ``fault``
   shift, fast, hold, +0.013, ``u_col0.line_done``, ``u_col1.cfg_q/SCD``

The worst setup path is launched on ``clk_core`` behind ``u_gate_col1`` and an inferred gate, with
the launch clock at 3.372 ns after the edge, and is captured on ``clk_port`` behind
``u_gate_port`` at 2.865 ns. Seven hold cells lie on it, six ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_buf_1`` that drives 232 fF at a 1.19 ns slew, and they take 5.05 ns of its 6.47 ns from
clock pin to data pin::

    11.7052 ^ u_col1.queue_q[101]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    12.0204 v u_col1.queue_q[101]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    12.6508 v hold8603/X (sg13g2_dlygate4sd3_1)
    ...
    18.0820 v hold7571/X (sg13g2_buf_1)
    18.1727 v u_col1.data[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    19.5307 ^ u_col1.data[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    18.7850   data required time
     0.6123   slack (MET)

The worst hold path at fast is a scan data input between the chains of ports 0 and 1, in both
modes. It carries no hold cell. Its capture flop hangs from ``eco_clkbuf_19082``, which the ECO
stage added for clock-pin slew and which puts 0.16 ns more on the capture clock (clock pins at
1.272 ns launch and 1.552 ns capture).

Hold buffers of 1.0
-------------------

``make hold-buffers`` counts the hold cells of the final database and those that the ECO stage
added (the ``hold<n>`` cells missing from the database that it started from), and times the worst
hold path through each one. A register's clock branch is the outermost named clock gate above it.
On the run of record at 71e2453:

.. csv-table::
   :header: inserted by, cells, area (um2), masters

   flow (tree and global route stages), "1,711", "27,884", "``sg13g2_dlygate4sd3_1`` 1,704, ``buf_1`` 6, ``buf_4`` 1"
   ECO stage, 96, "1,568", ``sg13g2_dlygate4sd3_1`` 96
   in all, "1,807", "29,452", 5.7% of the cell area

The largest groups sit in the column ports' channels and along the write buses: 137 in the 200 um
square at (1800, 2000) um (port 3), 118 at (1600, 2000) (port 1), 112 at (1800, 1200) (port 2)
and 101 at (2000, 1200) (port 2 and the line writer). By the region of the nearest register, the
pixel path holds 332, the four ports 251 to 328 each, the receiver 255, configuration 57 and clock
and reset 35.

Most of them balance branches that the tree builder left unequal. At fast, 1,348 of the 1,804
timed cells sit on paths that cross from one branch to another, with a median capture-minus-launch
clock difference of 0.265 ns, against 0.169 ns for paths within one branch. The branch insertions
at fast (mean at the register clock pins) explain the pattern:

.. csv-table::
   :header: branch, registers, mean insertion at fast (ns), hold cells it captures, main launching branches

   ``u_gate_port``, 741, 1.291, 870, "``u_gate_port`` 193, ``u_gate_col2`` 171, ``u_gate_col0`` 158"
   ``u_gate_pix``, "1,153", 1.130, 180, "ungated leaves 47, lanes 3 and 1"
   ``u_gate_wr``, 281, 1.127, 166, ``u_gate_pix`` 128
   ``u_gate_col1``, 212, 1.353, 158, "``u_gate_col1`` 72, ``u_gate_wr`` 48"
   ``u_gate_col3``, 212, 1.209, 131, "``u_gate_col3`` 78, ``u_gate_wr`` 39"
   ``u_gate_col2``, 212, 1.183, 108, "``u_gate_col2`` 63, ``u_gate_wr`` 34"
   ``u_gate_lane1`` to ``lane3``, 275 each, 0.95 to 0.97, 106, "always-on registers, the receiver's sample bus"

The port branch ``u_gate_port`` captures almost half of them. Its registers are clocked 0.1 to
0.3 ns after the column branches that launch into them, and the branch itself spans 0.66 ns at
slow (2.59 to 3.25 ns), so 193 more balance paths inside it. The lane branches are late against
the always-on registers and the macro's sample bus by 0.5 to 1.0 ns at fast, which is intended:
the post-tree hook removes the always-on delay buffers to keep the sample-bus capture early, and
hold repair takes up that skew. The 128 cells from ``u_gate_pix`` to ``u_gate_wr`` (0.11 ns) are
short data paths rather than skew.

Outcome
-------

The run decided the fixes in 70acbba (record file) and 291e826 (scan and clock checks). Release 1.1
is not tagged yet: its run of record must be a clean ``make signoff`` of a commit that holds them.


The run of record of release 1.1 is *Run of record at 3d4ec6a (release 1.1)*, whose databases
are the same files as this run's.
