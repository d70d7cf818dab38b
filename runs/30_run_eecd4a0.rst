Run of record at eecd4a0
========================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` ran in a fresh clone of commit eecd4a0 with an empty
build folder, and nothing changed during the run. The commit adds the timing of reset assertions
through the clear pins of registers to the ECO stage and to the own checks, and reads the
macro-interface report from sign-off's parasitics (*Rumba-RX design review*, TR-1 and TR-2). The
RTL, constraints, flow up to the ECO stage and ``signoff`` configuration are those of release 2.1.
It took 120 minutes (flow to GDS 25, ECO stage with its final report and GDS 28, seal ring and
fill 2, sign-off and own checks side by side 59, then the checks on sign-off's parasitics, hold
cells, hand-off, worst paths, chain links and the power breakdown)::

    SIGNOFF OPEN rumba_rx (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

The flow repeats exactly at eight threads on this machine. The routed base is that of the 2.1
flow rebuilt here before the change (netlist and DEF equal by SHA-256), and the final netlist and
DEF are those of the second ECO test below.

The 2.1 flow rebuilt on this machine
------------------------------------

Before the change, ``make signoff`` ran in the main checkout at 23fbf75, whose flow, scripts and
constraints are those of commit b079035. Its timing equals the run of record of 2.1 (setup
+0.727 ns in ``func132`` at slow, hold +0.031 ns at fast, power 23.402 mW), but its final
netlist is not the released one (SHA-256 9969fe73 against d8a1a390, the same size), so ``make
release-check CHECK_RELEASE=2.1`` fails on it. Sign-off's parasitics check failed on two spare tie
nets that extraction finds open::

    fail slow_1p08V_125C: 2 of 21852 loaded nets have no or partial parasitics (unrouted or open?): spare_col3_2_tie0_net, spare_pixel_6_tie2_net

The ECO stage had moved none of their pins ("0 pins of spare_col3_2_tie0_net moved to
spare_col3_2_tie2" in four rounds), where the 2.1 run moved them. The cause is not traced.

On that database the new check fails in both grades at slow and passes at typ and fast::

    paths through clear and preset pins in mode func132 at slow
    setup      -1.653  u_clk_rst.port_run_q$_DFFE_PN0P_/Q           _24190_/GATE
    clear_paths: FAIL, 11 endpoints with negative slack or checks without a path in func132 at slow
    paths through clear and preset pins in mode func at slow
    setup      -0.896  u_clk_rst.port_run_q$_DFFE_PN0P_/Q           _24190_/GATE
    clear_paths: FAIL, 6 endpoints with negative slack or checks without a path in func at slow

Every miss starts at ``port_run_q``. The assertion passes two hold cells (1.5 ns) into the clear
pins of ``u_sync_port``, the port reset's tree across the die, a column register's clear pin and
its logic back to the core, 8.4 ns from the clock pin of ``port_run_q`` to the standby sequencer's
clock gate ``_24190_``. The other ends are the clock gates of ``u_cfg_dec`` and
``u_cfg_regs.cause``, ``u_cfg_dec.q_wr``, ``wrote`` and ``blocked``, ``u_clk_rst.state_q[1:0]`` and
``u_cfg_regs.cause[4]`` and ``[9]``.

ECO tests
---------

Both ran ``make eco`` on the base above with the ECO stage of the commit.

The first enabled the clear arcs in every mode and left the stage as it was. Its first setup
repair resized 15 cells and reached +0.241 ns in ``func132`` at slow, but the full reroute took
0.43 ns from a reset-assertion path, and the stage stopped::

    eco: func132 slow setup  -0.188 ns  hold   0.074 ns (0 endpoints)
    Error: eco.tcl, 703 eco: slow setup misses by 0.188 ns after routing

The second resizes cells for setup in each round after routing, without new cells or pin swaps,
so that only the nets of the resized cells are routed again. Its first round after routing
resized 11 cells and gave one hold endpoint a delay cell, the second moved six pins of a spare tie
net that extraction found open, and the stage ended at +0.459 ns with no net open. Sign-off's parasitics and slack and the record
check passed on it, so ``runs/signoff.csv`` was not renewed.

Timing
------

``signoff`` slack, worst of each mode and corner, in ns, for the 2.1 flow rebuilt here and for
this run. The worst setup path at slow in ``func132`` is still the lane enable
(``u_afe/lane_en[3]``).

.. csv-table::
   :header: mode and corner, "setup 2.1", "setup", "hold 2.1", "hold"

   "func132, slow", +0.727, +0.733, +0.071, +0.074
   "func132, typ", +1.894, +1.894, +0.056, +0.069
   "func132, fast", +2.489, +2.489, +0.031, +0.032
   "func, slow", +1.180, +1.180, +0.071, +0.074
   "func, typ", +2.272, +2.272, +0.056, +0.069
   "func, fast", +2.868, +2.868, +0.031, +0.032
   "shift, slow", +1.546, +1.546, +0.071, +0.074
   "shift, typ", +4.051, +4.051, +0.056, +0.069
   "shift, fast", +5.310, +5.310, +0.031, +0.032

Paths through clear and preset pins, ``make clear-paths`` on sign-off's SPEF, worst setup and hold
slack in ns. 1,308 endpoints are timed for setup and 1,307 for hold in each mode and corner. In
``shift`` every clear pin is held by case analysis (``rst_n`` at 1), so there is no assertion to
time.

.. csv-table::
   :header: mode and corner, "setup 2.1", "setup", "hold 2.1", "hold"

   "func132, slow", -1.653, +0.459, +0.823, +0.832
   "func132, typ", +2.026, +2.067, +0.479, +0.479
   "func132, fast", +2.599, +2.599, +0.214, +0.214
   "func, slow", -0.896, +1.216, +0.823, +0.832
   "func, typ", +2.446, +2.445, +0.479, +0.479
   "func, fast", +2.978, +2.977, +0.214, +0.214

The worst setup path now ends at the clock gate of ``u_cfg_regs.cause`` through
``u_col0.ecc_uncorrectable``. The repair upsized ``port_run_q`` and the port reset's first gates
and replaced the second hold cell on the path (``hold7539``, ``sg13g2_dlygate4sd3_1``, 0.79 ns)
by an ``sg13g2_buf_2`` (0.23 ns). The removal check at ``u_sync_port`` that the cell served stays
met in sign-off. The worst hold path is the forwarded clock's release register of port 3 into the
scan input of ``u_col3.data[9]``. The check fails with 1 pF added to the port reset after its
synchronizer (``CLEAR_EXTRA=scripts/clear_paths/port_reset_load.tcl``), -1.735 ns at slow in
``func132`` at 25 endpoints.

Macro interface
---------------

``make macro-timing`` on the 2.1 flow rebuilt here, with the flow's nominal SPEF as before and
with sign-off's SPEF of each corner, and on this run, in ns.

.. csv-table::
   :header: figure, "2.1, flow's SPEF", "2.1, sign-off's SPEF", this run

   "lane enables, setup at slow, ``func132``", +0.906, +0.727, +0.733
   "lane enables, setup at slow, ``func``", +1.663, +1.484, +1.490
   "sample bus, hold at fast", +0.237, +0.266, +0.266

The lane-enable figure on sign-off's SPEF equals sign-off's worst setup path of the mode.

Own checks and other figures
----------------------------

Every own check passed in both grades, and ``make parasitic-checks`` passed::

    own checks passed: reset-x-final phase-loop-final scan-shift check-floorplan check-layers antenna-strict spares, and clock-tree ir power gatesim-final in func:33.333 func132:30.303
    own checks passed on sign-off parasitics: macro-timing in func:33.333 func132:30.303, clear-paths

.. csv-table::
   :header: figure, 2.1 rebuilt here, this run

   "sign-off: DRC, LVS, record", "3 of 3, 26 of 26, 15 of 15 (parasitics failed)", "3 of 3, 26 of 26, 15 of 15"
   "port skew ``clk_port`` at slow, ``clk_scan`` in shift", "0.402, 0.652 ns", "0.400, 0.650 ns"
   "insertion at slow: ``clk_core`` flops, SRAMs, ``clk_port`` flops, SRAMs, macro pins", "2.380, 2.455, 2.720, 2.498, 2.163 ns", "2.382, 2.456, 2.717, 2.491, 2.172 ns"
   "full load and standby power, 120 MHz", "23.402, 3.482 mW", "23.394, 3.483 mW"
   "full load and standby power, 132 MHz", "25.742, 3.830 mW", "25.732, 3.830 mW"
   "IR drop VDD and VSS, 120 and 132 MHz", "0.27, 0.25; 0.30, 0.27%", "the same"
   "placed cells, cell area, wire", "23,413, 492,379 um2, 1,543,591 um", "23,414, 492,557 um2, 1,543,605 um"
   "buffers and hold cells (``make grade-census``)", "3,596 and 573 in 2.1", "3,596 and 573"
   "testbench on the routed netlist", "13 of 13 at both periods", "13 of 13 at both periods"

The RTL runs (``make bench-rtl``) passed 12 of 12 at both periods on the same commit with the
receiver macro model that compares periods in whole picoseconds. The worst scan link at fast is
within port 0 at +0.049 ns hold (``make chain-links``). The hand-off holds 16 views, with the
four macro-interface reports.

Not done or still open
----------------------

- The four ``tool:`` rows (gatesim, power, ir, routing) fail with the same lines as in 2.1.
- The 2.1 flow does not repeat on this machine: its final netlist differs from the release, and
  its parasitics check fails on two spare tie nets. Release 2.1 cannot be rebuilt here to its
  manifest.
- No release is cut from this run, so no hand-off manifest is kept in ``releases/``.
- Paths from a reset source to a register that the same assertion clears are left untimed by
  construction, as are the assertions of ``rst_n`` and the clock monitor's core hold. The fictitious
  falls of ``u_sync_port`` on its own clock are timed, which can only be pessimistic.
- ``make clock-tree`` still reads the flow's nominal SPEF.
